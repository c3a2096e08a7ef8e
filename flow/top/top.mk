# lsq_top: synthesis with the banks as hardened blocks, floorplan, placement, clock tree,
# routing, ECO and power recovery, each stage saved under $(TOP_DIR)
#
#   make top-synth | top-floorplan | top-place | top-picture
#   make top-cts | top-route | top-gds | top-final-picture | top-eco | top-power

ifndef PNR_TOOL
include tools/tools.mk
endif
ifndef TECH_LEF
include flow/common/asap7.mk
endif
ifndef content_sum
include flow/common/stages.mk
endif
ifndef MACRO_SET_SCRIPT
include flow/common/macros.mk
endif
ifndef BANK_VIEW_LIBS
include flow/views/views.mk
endif

TOP_DIR ?= build/lsq_top
TOP_SDC ?= flow/constraints/lsq_top.sdc
TOP_FUNC_SDC ?= flow/constraints/lsq_top_func.sdc
# Synthesis times the functional mode alone. With test_mode free, the ring node's
# ports are timed from core_clk through the test clock mux against ring_clk's budget,
# a path that never occurs and that would set the whole clock's slack.
TOP_SYNTH_SDC ?= $(TOP_SDC) $(TOP_FUNC_SDC)
TOP_RTL ?= rtl/lsq_pkg.sv rtl/lsq_clock_gate.sv rtl/lsq_clock_mux.sv rtl/lsq_sync.sv rtl/lsq_handshake.sv \
           rtl/lsq_ring_node.sv rtl/lsq_steer.sv rtl/lsq_return.sv rtl/lsq_fence_tracker.sv rtl/lsq_drain_seq.sv \
           rtl/lsq_top.sv

# The banks enter synthesis and layout by their views alone.
TOP_BLOCK_LEFS := $(MACRO_LEFS) $(BANK_LEF)
TOP_BLOCK_LIBS := $(MACRO_LIBS) $(BANK_VIEW_DIR)/lsq_bank_slow.lib

TOP_SYNTH_DIR := $(TOP_DIR)/synth
TOP_NETLIST   := $(TOP_SYNTH_DIR)/lsq_top.v
TOP_LAYOUT_SDC ?= flow/top/layout.sdc
TOP_SHIFT_SDC ?= flow/constraints/lsq_top_shift.sdc
TOP_FLOW      := flow/top/settings.tcl flow/common/open.tcl flow/common/save.tcl flow/common/scan.tcl $(TOP_LAYOUT_SDC)
# pins as release 1.2 placed them
TOP_PIN_FILES := flow/top/pins.tcl flow/top/footprint.tcl flow/common/footprint_pins.tcl

# environment of every layout stage
top_layout_env = FLOW_DIR=flow DESIGN=lsq_top NETLIST=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) LAYOUT_SDC=$(TOP_LAYOUT_SDC) \
    TECH_LEF=$(TECH_LEF) SC_LEFS="$(SC_LEFS)" MACRO_LEFS="$(TOP_BLOCK_LEFS)" \
    SLOW_LIB_FILES="$(SLOW_LIB_FILES)" MACRO_LIBS="$(TOP_BLOCK_LIBS)" DONT_USE_CELLS="$(DONT_USE_CELLS)" \
    SCAN_FLOP_MAP="$(SCAN_FLOP_MAP)" PLACE_SITE=$(PLACE_SITE) TAP_CELL_NAME=$(TAP_CELL_NAME) \
    MAKE_TRACKS=$(MAKE_TRACKS) SET_RC_TCL=$(SET_RC_TCL) REPORT_DIR=$(TOP_DIR)/reports

# synthesis
$(TOP_SYNTH_DIR)/inputs.sum: $(MACRO_DIR)/manifest.txt $(BANK_LEF) $(BANK_VIEW_LIBS) FORCE
	$(call content_sum,$(TOP_RTL) $(TOP_SYNTH_SDC) $(TOP_BLOCK_LIBS) $(BANK_LEF) tools/synth.tcl, \
	    $(SLOW_LIB_FILES) $(DONT_USE_CELLS) $(SYNTH_EFFORT))

$(TOP_NETLIST): $(TOP_SYNTH_DIR)/inputs.sum
	mkdir -p $(TOP_SYNTH_DIR)
	SYNTH_TOP=lsq_top SYNTH_OUT=$(TOP_SYNTH_DIR) SYNTH_RTL="$(TOP_RTL)" \
	SYNTH_SDC="$(TOP_SYNTH_SDC)" SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
	SYNTH_LIBS="$(SLOW_LIB_FILES) $(TOP_BLOCK_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(SC_LEFS) $(TOP_BLOCK_LEFS)" \
	DONT_USE_CELLS="$(DONT_USE_CELLS)" SYNTH_EFFORT=$(SYNTH_EFFORT) THREADS=$(THREADS) \
	    $(call synthesize,$(TOP_SYNTH_DIR)) || { tail -20 $(TOP_SYNTH_DIR)/synth.log; exit 1; }
	tclsh flow/common/cell_counts.tcl $@ > $(TOP_SYNTH_DIR)/counts.txt
	tclsh flow/macros/check_shapes.tcl $@
	cat $(TOP_SYNTH_DIR)/counts.txt

top-synth: $(TOP_NETLIST)
.PHONY: top-synth

# floorplan: die, banks, M6 reserve, power grid, pins, scan flops
$(TOP_DIR)/1_floorplan.sum: $(TOP_NETLIST) FORCE
	$(call content_sum,$(TOP_NETLIST) $(TOP_SDC) $(TOP_BLOCK_LEFS) $(TOP_FLOW) \
	    flow/top/floorplan.tcl flow/top/pdn.tcl $(TOP_PIN_FILES), $(SCAN_FLOP_MAP) $(DONT_USE_CELLS))

$(TOP_DIR)/1_floorplan.odb: $(TOP_DIR)/1_floorplan.sum
	mkdir -p $(TOP_DIR)/reports
	$(top_layout_env) OUT_DB=$@ $(call pnr,flow/top/floorplan.tcl,$(TOP_DIR)/1_floorplan.log) \
	    || { tail -20 $(TOP_DIR)/1_floorplan.log; exit 1; }
	grep '^floorplan:' $(TOP_DIR)/1_floorplan.log

top-floorplan: $(TOP_DIR)/1_floorplan.odb
.PHONY: top-floorplan

# first global placement, scan stitching by location, pins again
$(TOP_DIR)/2_1_global_scan.sum: $(TOP_DIR)/1_floorplan.odb FORCE
	$(call content_sum,$(TOP_DIR)/1_floorplan.odb $(TOP_FLOW) flow/top/global_scan.tcl flow/top/scan_order.tcl \
	    flow/top/port_regions.tcl $(TOP_PIN_FILES),)

$(TOP_DIR)/2_1_global_scan.odb: $(TOP_DIR)/2_1_global_scan.sum
	$(top_layout_env) IN_DB=$(TOP_DIR)/1_floorplan.odb OUT_DB=$@ \
	    $(call pnr,flow/top/global_scan.tcl,$(TOP_DIR)/2_1_global_scan.log) \
	    || { tail -20 $(TOP_DIR)/2_1_global_scan.log; exit 1; }
	grep -E '^(regions|scan):' $(TOP_DIR)/2_1_global_scan.log

# timing-driven global placement, repair, legal placement
$(TOP_DIR)/2_place.sum: $(TOP_DIR)/2_1_global_scan.odb FORCE
	$(call content_sum,$(TOP_DIR)/2_1_global_scan.odb $(TOP_FLOW) \
	    flow/top/place.tcl flow/common/spares.tcl flow/top/report.tcl flow/common/report.tcl,)

$(TOP_DIR)/2_place.odb: $(TOP_DIR)/2_place.sum
	$(top_layout_env) IN_DB=$(TOP_DIR)/2_1_global_scan.odb OUT_DB=$@ \
	    $(call pnr,flow/top/place.tcl,$(TOP_DIR)/2_place.log) \
	    || { tail -20 $(TOP_DIR)/2_place.log; exit 1; }
	tclsh flow/macros/check_shapes.tcl $(TOP_DIR)/2_place.def
	head -4 $(TOP_DIR)/reports/2_place.rpt
	head -10 $(TOP_DIR)/reports/2_place_func.rpt
	grep -i 'overflow' $(TOP_DIR)/2_place.log | tail -3

# picture of the placed top
$(TOP_DIR)/reports/2_place.png: $(TOP_DIR)/2_place.odb flow/top/picture.tcl
	DEF_FILE=$(TOP_DIR)/2_place.def IMAGE=$@ TECH_LEF=$(TECH_LEF) SC_LEFS="$(SC_LEFS)" MACRO_LEFS="$(TOP_BLOCK_LEFS)" \
	    $(call view,flow/top/picture.tcl,$(TOP_DIR)/reports/picture.log) \
	    || { tail -20 $(TOP_DIR)/reports/picture.log; exit 1; }

top-place: $(TOP_DIR)/2_place.odb
top-picture: $(TOP_DIR)/reports/2_place.png
.PHONY: top-place top-picture

# Stages behind the clock tree time the slow and the fast corner, each with the bank's
# view of that corner.
top_timed_env = $(top_layout_env) MACRO_LIBS="$(MACRO_LIBS)" SHIFT_SDC_FILE=$(TOP_SHIFT_SDC) \
    SLOW_LIB_FILES="$(SLOW_LIB_FILES) $(BANK_VIEW_DIR)/lsq_bank_slow.lib" \
    FAST_LIB_FILES="$(FAST_LIB_FILES) $(BANK_VIEW_DIR)/lsq_bank_fast.lib"
TOP_TIMED_INPUTS := $(TOP_FLOW) $(TOP_SHIFT_SDC) $(BANK_VIEW_DIR)/lsq_bank_slow.lib $(BANK_VIEW_DIR)/lsq_bank_fast.lib \
    $(BANK_VIEW_DIR)/lsq_bank_slow.clock $(BANK_VIEW_DIR)/lsq_bank_fast.clock \
    flow/common/report.tcl

# clock tree, setup and hold repair at the slow and the fast corner
$(TOP_DIR)/3_cts.sum: $(TOP_DIR)/2_place.odb FORCE
	$(call content_sum,$(TOP_DIR)/2_place.odb $(TOP_TIMED_INPUTS) flow/top/cts.tcl flow/top/clock_report.tcl \
	    flow/top/scan_order.tcl flow/common/clock_gates.tcl flow/top/rail_feeds.tcl,$(FAST_LIB_FILES))

$(TOP_DIR)/3_cts.odb: $(TOP_DIR)/3_cts.sum
	$(top_timed_env) IN_DB=$(TOP_DIR)/2_place.odb OUT_DB=$@ \
	    $(call pnr,flow/top/cts.tcl,$(TOP_DIR)/3_cts.log) \
	    || { tail -20 $(TOP_DIR)/3_cts.log; exit 1; }
	grep '^cts:' $(TOP_DIR)/3_cts.log
	sed -n '1,/^Design area/p' $(TOP_DIR)/reports/3_cts.rpt

top-cts: $(TOP_DIR)/3_cts.odb
.PHONY: top-cts

# global route, repair on its wires, detailed route
$(TOP_DIR)/4_route.sum: $(TOP_DIR)/3_cts.odb FORCE
	$(call content_sum,$(TOP_DIR)/3_cts.odb $(TOP_TIMED_INPUTS) flow/top/route.tcl flow/common/overflow.tcl \
	    $(PNR_SETUP),$(FAST_LIB_FILES))

# The routing stage reads the tool layer's settings, which the database keeps for the stages after it.
$(TOP_DIR)/4_route.odb: $(TOP_DIR)/4_route.sum
	$(top_timed_env) PNR_SETUP=$(PNR_SETUP) IN_DB=$(TOP_DIR)/3_cts.odb OUT_DB=$@ \
	    $(call pnr,flow/top/route.tcl,$(TOP_DIR)/4_route.log) \
	    || { tail -20 $(TOP_DIR)/4_route.log; exit 1; }
	grep '^route:' $(TOP_DIR)/4_route.log
	sed -n '1,/^Design area/p' $(TOP_DIR)/reports/4_2_repair.rpt

# fill, final database and DEF, timing on extracted wires
TOP_FINAL_DIR := $(TOP_DIR)/final

$(TOP_DIR)/5_final.sum: $(TOP_DIR)/4_route.odb FORCE
	$(call content_sum,$(TOP_DIR)/4_route.odb $(TOP_TIMED_INPUTS) flow/top/final.tcl flow/top/clock_report.tcl, \
	    $(FAST_LIB_FILES) $(FILL_CELLS))

$(TOP_DIR)/5_final.odb: $(TOP_DIR)/5_final.sum
	$(top_timed_env) FILL_CELLS="$(FILL_CELLS)" RCX_RULES=$(RCX_RULES) IN_DB=$(TOP_DIR)/4_route.odb OUT_DB=$@ \
	    $(call pnr,flow/top/final.tcl,$(TOP_DIR)/5_final.log) \
	    || { tail -20 $(TOP_DIR)/5_final.log; exit 1; }
	grep '^final:' $(TOP_DIR)/5_final.log
	sed -n '1,/^Design area/p' $(TOP_DIR)/reports/5_final.rpt

# GDS: the kit's cells and the routed bank merged with the routed top
BANK_GDS ?= build/lsq_bank/final/lsq_bank.gds

$(TOP_FINAL_DIR)/lsq_top.gds: $(TOP_FINAL_DIR)/lsq_top.def $(BANK_GDS) flow/common/stream.py
	$(KLAYOUT) -b -r flow/common/stream.py -rd design=lsq_top -rd def_file=$(TOP_FINAL_DIR)/lsq_top.def \
	    -rd tech_file=$(KLAYOUT_TECH) -rd lef_files="$(abspath $(TECH_LEF) $(SC_LEFS) $(TOP_BLOCK_LEFS))" \
	    -rd gds_files="$(SC_GDS) $(abspath $(BANK_GDS))" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	    -rd out_file=$(@:.gds=.part.gds) > $(TOP_DIR)/reports/stream.log 2>&1 \
	    || { tail -20 $(TOP_DIR)/reports/stream.log; exit 1; }
	mv $(@:.gds=.part.gds) $@
	grep '^stream:' $(TOP_DIR)/reports/stream.log

# parasitics of the final top, extracted as sign-off extracts them, for its views and the hand-off
$(TOP_FINAL_DIR)/lsq_top.spef: $(TOP_FINAL_DIR)/lsq_top.def flow/common/extract.tcl flow/common/cut_resistance.tcl
	DEF_FILE=$< SPEF_FILE=$@ TECH_LEF=$(TECH_LEF) SC_LEFS="$(SC_LEFS)" MACRO_LEFS="$(TOP_BLOCK_LEFS)" SET_RC_TCL=$(SET_RC_TCL) \
	    RCX_RULES=$(RCX_RULES) $(call view,flow/common/extract.tcl,$(TOP_DIR)/reports/extract.log) \
	    || { tail -20 $(TOP_DIR)/reports/extract.log; exit 1; }
	grep '^extract:' $(TOP_DIR)/reports/extract.log

# picture of the routed top
$(TOP_DIR)/reports/final.png: $(TOP_FINAL_DIR)/lsq_top.def flow/top/picture.tcl
	DEF_FILE=$(TOP_FINAL_DIR)/lsq_top.def IMAGE=$@ TECH_LEF=$(TECH_LEF) SC_LEFS="$(SC_LEFS)" MACRO_LEFS="$(TOP_BLOCK_LEFS)" \
	    $(call view,flow/top/picture.tcl,$(TOP_DIR)/reports/final_picture.log) \
	    || { tail -20 $(TOP_DIR)/reports/final_picture.log; exit 1; }

# the final layout as sign-off extracts it, on which the ECO judges its swaps
$(TOP_DIR)/5_final.spef: $(TOP_DIR)/5_final.odb flow/common/extract.tcl flow/common/cut_resistance.tcl
	DEF_FILE=$(TOP_DIR)/5_final.def SPEF_FILE=$@ TECH_LEF=$(TECH_LEF) SC_LEFS="$(SC_LEFS)" MACRO_LEFS="$(TOP_BLOCK_LEFS)" \
	    SET_RC_TCL=$(SET_RC_TCL) RCX_RULES=$(RCX_RULES) $(call view,flow/common/extract.tcl,$(TOP_DIR)/reports/5_final_extract.log) \
	    || { tail -20 $(TOP_DIR)/reports/5_final_extract.log; exit 1; }
	grep '^extract:' $(TOP_DIR)/reports/5_final_extract.log

# ECO on the final database: repairs what extraction shows, and writes its database in any case
$(TOP_DIR)/6_eco.sum: $(TOP_DIR)/5_final.odb $(TOP_DIR)/5_final.spef FORCE
	$(call content_sum,$(TOP_DIR)/5_final.odb $(TOP_DIR)/5_final.spef $(TOP_TIMED_INPUTS) flow/top/eco.tcl \
	    flow/top/clock_report.tcl,$(FAST_LIB_FILES) $(FILL_CELLS))

$(TOP_DIR)/6_eco.odb: $(TOP_DIR)/6_eco.sum
	$(top_timed_env) FILL_CELLS="$(FILL_CELLS)" RCX_RULES=$(RCX_RULES) SPEF_FILE=$(TOP_DIR)/5_final.spef \
	    IN_DB=$(TOP_DIR)/5_final.odb OUT_DB=$@ \
	    $(call pnr,flow/top/eco.tcl,$(TOP_DIR)/6_eco.log) \
	    || { tail -20 $(TOP_DIR)/6_eco.log; exit 1; }
	grep '^eco:' $(TOP_DIR)/6_eco.log
	tclsh flow/macros/check_shapes.tcl $(TOP_DIR)/6_eco.def
	sed -n '1,/^Design area/p' $(TOP_DIR)/reports/6_eco.rpt

# power recovery on the ECO's database: a higher threshold voltage where setup slack allows, with fill again,
# timed on the ECO's layout as sign-off extracts it
$(TOP_DIR)/6_eco.spef: $(TOP_DIR)/6_eco.odb flow/common/extract.tcl flow/common/cut_resistance.tcl
	DEF_FILE=$(TOP_DIR)/6_eco.def SPEF_FILE=$@ TECH_LEF=$(TECH_LEF) SC_LEFS="$(SC_LEFS)" MACRO_LEFS="$(TOP_BLOCK_LEFS)" \
	    SET_RC_TCL=$(SET_RC_TCL) RCX_RULES=$(RCX_RULES) $(call view,flow/common/extract.tcl,$(TOP_DIR)/reports/6_eco_extract.log) \
	    || { tail -20 $(TOP_DIR)/reports/6_eco_extract.log; exit 1; }
	grep '^extract:' $(TOP_DIR)/reports/6_eco_extract.log

$(TOP_DIR)/7_power.sum: $(TOP_DIR)/6_eco.odb $(TOP_DIR)/6_eco.spef FORCE
	$(call content_sum,$(TOP_DIR)/6_eco.odb $(TOP_DIR)/6_eco.spef $(TOP_TIMED_INPUTS) flow/common/power_swap.tcl, \
	    $(FAST_LIB_FILES) $(FILL_CELLS) $(DONT_USE_CELLS))

$(TOP_DIR)/7_power.odb: $(TOP_DIR)/7_power.sum
	$(top_timed_env) SETTINGS=flow/top/settings.tcl FILL_CELLS="$(FILL_CELLS)" SPEF_FILE=$(TOP_DIR)/6_eco.spef \
	    IN_DB=$(TOP_DIR)/6_eco.odb OUT_DB=$@ $(call pnr,flow/common/power_swap.tcl,$(TOP_DIR)/7_power.log) \
	    || { tail -20 $(TOP_DIR)/7_power.log; exit 1; }
	grep '^power:' $(TOP_DIR)/7_power.log
	tclsh flow/macros/check_shapes.tcl $(TOP_DIR)/7_power.def
	sed -n '1,/^Design area/p' $(TOP_DIR)/reports/7_power.rpt

# the signed-off database is the power recovery's
$(TOP_FINAL_DIR)/lsq_top.def: $(TOP_DIR)/7_power.odb
	mkdir -p $(TOP_FINAL_DIR)
	cp $(TOP_DIR)/7_power.odb $(TOP_FINAL_DIR)/lsq_top.odb
	cp $(TOP_DIR)/7_power.def $(TOP_FINAL_DIR)/lsq_top.def
	tclsh flow/macros/check_shapes.tcl $(TOP_FINAL_DIR)/lsq_top.def

# feed points under the bump pads, which the top's sign-off configuration includes; commit the file after a grid change
top-bumps: $(TOP_FINAL_DIR)/lsq_top.def
	tclsh flow/top/bump_sources.tcl $< signoff/lsq_top_bumps.toml

top-route: $(TOP_FINAL_DIR)/lsq_top.gds
top-gds: $(TOP_FINAL_DIR)/lsq_top.gds
top-final-picture: $(TOP_DIR)/reports/final.png
top-eco: $(TOP_DIR)/6_eco.odb
top-power: $(TOP_DIR)/7_power.odb
.PHONY: top-route top-gds top-final-picture top-eco top-power top-bumps

# buffers of the final top by the step that added them and by net group
top-buffers: $(TOP_DIR)/6_eco.odb
	@$(top_timed_env) IN_DB=$(TOP_DIR)/6_eco.odb $(call pnr,flow/top/buffer_report.tcl,$(TOP_DIR)/reports/buffers.log) \
	    || { tail -20 $(TOP_DIR)/reports/buffers.log; exit 1; }
	grep -A40 '^buffers:' $(TOP_DIR)/reports/buffers.log
.PHONY: top-buffers
