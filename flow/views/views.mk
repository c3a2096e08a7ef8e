# lsq_bank hand-off views: LEF abstract and one Liberty view per corner
#
#   make bank-views
#   make bank-views BANK_VIEW_SOURCE=build/lsq_bank/3_cts.odb

ifndef PNR_TOOL
include tools/tools.mk
endif
ifndef TECH_LEF
include flow/common/asap7.mk
endif
ifndef content_sum
include flow/common/stages.mk
endif

# The top is built on the routed bank's views.
BANK_VIEW_SOURCE ?= build/lsq_bank/final/lsq_bank.odb
BANK_VIEW_DIR    ?= build/lsq_bank/views
BANK_VIEW_SDC    ?= flow/constraints/lsq_bank.sdc

BANK_LEF       := $(BANK_VIEW_DIR)/lsq_bank.lef
BANK_VIEW_LIBS := $(foreach corner,slow fast typical,$(BANK_VIEW_DIR)/lsq_bank_$(corner).lib)
BANK_VIEW_CLOCKS := $(BANK_VIEW_LIBS:.lib=.clock)

# Each view's arcs would otherwise count the port driver's delay, which the top
# already has in its own cells.
VIEW_SDC_FILE := $(BANK_VIEW_DIR)/lsq_bank_views.sdc

# slow: SS with max RC, fast: FF with min RC, typical: TT. The kit has one RC set,
# so the three corners share it.
view_libs_slow    := $(SLOW_LIB_FILES)
view_libs_fast    := $(FAST_LIB_FILES)
view_libs_typical := $(call asap7_libs,TT,LVT RVT SLVT)

# The final bank is timed on the parasitics that sign-off extracts from its DEF, an earlier stage on estimates.
BANK_VIEW_SPEF ?= $(if $(filter $(BANK_FINAL_DIR)/%,$(BANK_VIEW_SOURCE)),$(BANK_FINAL_DIR)/lsq_bank.spef)

# the functional SDCs' load on every output, in fF, at which the clock-to-output arcs are set
VIEW_OUTPUT_LOAD := 10

# The harness that sets the view's arcs links a netlist without a layout, which the router's session refuses, so it
# runs in OpenSTA alone.
VIEW_STA ?= sta

$(BANK_VIEW_DIR)/views.sum: $(BANK_VIEW_SOURCE) $(BANK_VIEW_SPEF) FORCE
	$(call content_sum,$(BANK_VIEW_SOURCE) $(BANK_VIEW_SPEF) $(BANK_VIEW_SDC) $(MACRO_LIBS) flow/views/abstract.tcl \
	    flow/views/timing_model.tcl flow/views/arcs.tcl flow/views/close_arcs.tcl,$(view_libs_slow) $(view_libs_fast) $(view_libs_typical) $(VIEW_OUTPUT_LOAD))

$(VIEW_SDC_FILE): $(BANK_VIEW_DIR)/views.sum
	grep -v '^ *set_driving_cell' $(BANK_VIEW_SDC) > $@

$(BANK_LEF): $(BANK_VIEW_DIR)/views.sum
	BANK_VIEW_SOURCE=$(BANK_VIEW_SOURCE) LEF_FILE=$@ \
	    $(call pnr,flow/views/abstract.tcl,$(BANK_VIEW_DIR)/abstract.log) \
	    || { tail -20 $(BANK_VIEW_DIR)/abstract.log; exit 1; }
	grep '^abstract:' $(BANK_VIEW_DIR)/abstract.log

# The view's port arcs are set twice: from the bank's own derated timing at zero slews, then once more in a harness
# with the view as its one cell, so that they hold at the slews of the drivers in the bank's SDC.
$(BANK_VIEW_DIR)/lsq_bank_%.lib: $(VIEW_SDC_FILE)
	CORNER=$* CORNER_LIB_FILES="$(view_libs_$*)" MACRO_LIBS="$(MACRO_LIBS)" \
	BANK_VIEW_SOURCE=$(BANK_VIEW_SOURCE) SDC_FILE=$(VIEW_SDC_FILE) SET_RC_TCL=$(SET_RC_TCL) SPEF_FILE=$(BANK_VIEW_SPEF) \
	CLOCK_PORT=core_clk LIB_FILE=$@ RAW_LIB_FILE=$(BANK_VIEW_DIR)/uncorrected/$(@F) OUTPUT_LOAD=$(VIEW_OUTPUT_LOAD) \
	LEVEL_SDC_FILES=$(BANK_VIEW_SDC) PORTS_FILE=$(BANK_VIEW_DIR)/uncorrected/lsq_bank_$*.ports \
	    $(call pnr,flow/views/timing_model.tcl,$(BANK_VIEW_DIR)/timing_$*.log) \
	    || { tail -20 $(BANK_VIEW_DIR)/timing_$*.log; exit 1; }
	CORNER_LIB_FILES="$(view_libs_$*)" BLOCK_LIBS="$(MACRO_LIBS)" LIB_FILE=$@ CELL=lsq_bank CLOCK_PATTERNS='core_clk *' \
	LEVEL_SDC_FILES=$(BANK_VIEW_SDC) PORTS_FILE=$(BANK_VIEW_DIR)/uncorrected/lsq_bank_$*.ports \
	HARNESS_FILE=$(BANK_VIEW_DIR)/uncorrected/lsq_bank_$*_harness.v \
	    $(VIEW_STA) -no_init -no_splash -threads $(THREADS) -exit flow/views/close_arcs.tcl >> $(BANK_VIEW_DIR)/timing_$*.log 2>&1 \
	    || { tail -20 $(BANK_VIEW_DIR)/timing_$*.log; exit 1; }
	grep '^views:' $(BANK_VIEW_DIR)/timing_$*.log

# the mean clock arrival at the bank's registers, written beside each view
$(BANK_VIEW_DIR)/lsq_bank_%.clock: $(BANK_VIEW_DIR)/lsq_bank_%.lib
	test -s $@

bank-views: $(BANK_LEF) $(BANK_VIEW_LIBS) $(BANK_VIEW_CLOCKS)
.PHONY: bank-views
