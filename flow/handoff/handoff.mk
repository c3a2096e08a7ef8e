# Hand-off views of lsq_bank and lsq_top, each from its ECO database
#
#   make handoff
#
# The top's rules are a template, so that another top level's database can be delivered the same way.

ifndef BANK_FINAL_DIR
include flow/bank/bank.mk
endif
ifndef BANK_VIEW_LIBS
include flow/views/views.mk
endif
ifndef TOP_FINAL_DIR
include flow/top/top.mk
endif

HANDOFF_DIR     ?= build/handoff
# the stage whose database the final one is, named in the manifests
HANDOFF_STAGE   := 7_power
HANDOFF_CORNERS := slow fast typical

BANK_HANDOFF := $(HANDOFF_DIR)/lsq_bank
TOP_HANDOFF  := $(HANDOFF_DIR)/lsq_top
BANK_ECO_DB  := $(BANK_FINAL_DIR)/lsq_bank.odb

# The level's own rule copies the ECO database together with its DEF, so every step here depends on the DEF. The
# bank views read the database by name and need it in place first. That order is set for this goal alone, so that
# the other targets keep building the top on whatever bank is there.
ifneq ($(filter handoff,$(MAKECMDGOALS)),)
$(BANK_ECO_DB): | $(BANK_FINAL_DIR)/lsq_bank.def ;
endif

# lsq_bank: database, GDS and the views that the top is built on
$(BANK_HANDOFF)/lsq_bank.odb $(BANK_HANDOFF)/lsq_bank.def &: $(BANK_FINAL_DIR)/lsq_bank.def
	mkdir -p $(@D)
	cp $(BANK_ECO_DB) $(BANK_FINAL_DIR)/lsq_bank.def $(@D)

$(BANK_HANDOFF)/lsq_bank.gds: $(BANK_FINAL_DIR)/lsq_bank.gds
	mkdir -p $(@D)
	cp $< $@

$(BANK_HANDOFF)/lsq_bank.lef: $(BANK_LEF)
	mkdir -p $(@D)
	cp $< $@

$(BANK_HANDOFF)/lsq_bank_%.lib: $(BANK_VIEW_DIR)/lsq_bank_%.lib
	mkdir -p $(@D)
	cp $< $@

# the mean clock arrival at the bank's registers beside each view, which the top's tree aligns with
$(BANK_HANDOFF)/lsq_bank_%.clock: $(BANK_VIEW_DIR)/lsq_bank_%.clock
	mkdir -p $(@D)
	cp $< $@

# the memory release: macro-set script, the views it writes and the rebank note
handoff_macro_files := $(MACRO_SET_SCRIPT) doc/rebank.rst $(MACRO_LEFS) $(MACRO_LIBS) $(SIM_MACRO_MODELS)

$(addprefix $(BANK_HANDOFF)/,$(notdir $(handoff_macro_files))) &: $(MACRO_DIR)/manifest.txt $(MACRO_SET_SCRIPT) doc/rebank.rst
	mkdir -p $(BANK_HANDOFF)
	cp $(handoff_macro_files) $(BANK_HANDOFF)

# $(call top_abstract,DATABASE,LEF,LOG)
top_abstract = HANDOFF_DB=$(1) LEF_FILE=$(2) $(call pnr,flow/handoff/abstract.tcl,$(3)) || { tail -20 $(3); exit 1; }; \
    grep '^abstract:' $(3)

# lsq_top, from the final database of FINAL_DIR with its logs in WORK_DIR/handoff: database, GDS, LEF abstract,
# Liberty, netlists, parasitics, SDC and the manifest, which names STAGE.
# $(call top_handoff_rules,FOLDER,FINAL_DIR,WORK_DIR,STAGE)
# The Liberty views take one session a corner, with the bank's view of the same corner, on the parasitics that
# sign-off extracts. The functional SDC is read without its driving cells, whose delay every arc would otherwise
# carry, and the arcs are then set again in a harness at the drivers' slews, as for the bank.
define top_handoff_rules
$(1)/lsq_top.odb $(1)/lsq_top.def &: $(2)/lsq_top.def
	mkdir -p $$(@D)
	cp $(2)/lsq_top.odb $(2)/lsq_top.def $$(@D)

$(1)/lsq_top.gds: $(2)/lsq_top.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(1)/lsq_top.lef: $(2)/lsq_top.def flow/handoff/abstract.tcl
	mkdir -p $$(@D) $(3)/handoff
	$$(call top_abstract,$(2)/lsq_top.odb,$$@,$(3)/handoff/abstract.log)

$(3)/handoff/lsq_top_views.sdc: $(TOP_SDC) $(TOP_FUNC_SDC)
	mkdir -p $$(@D)
	cat $$^ | grep -v '^ *set_driving_cell' > $$@

$(1)/lsq_top_%.lib: $(2)/lsq_top.def $(2)/lsq_top.spef $(BANK_VIEW_DIR)/lsq_bank_%.lib \
    $(3)/handoff/lsq_top_views.sdc flow/handoff/timing_model.tcl flow/views/arcs.tcl flow/views/close_arcs.tcl
	mkdir -p $$(@D)
	CORNER=$$* CORNER_LIB_FILES="$$(view_libs_$$*)" BLOCK_LIBS="$$(MACRO_LIBS) $$(BANK_VIEW_DIR)/lsq_bank_$$*.lib" \
	HANDOFF_DB=$(2)/lsq_top.odb SDC_FILE=$(3)/handoff/lsq_top_views.sdc SPEF_FILE=$(2)/lsq_top.spef LIB_FILE=$$@ \
	RAW_LIB_FILE=$(3)/handoff/uncorrected/$$(@F) OUTPUT_LOAD=$$(VIEW_OUTPUT_LOAD) \
	LEVEL_SDC_FILES="$$(TOP_SDC) $$(TOP_FUNC_SDC)" PORTS_FILE=$(3)/handoff/uncorrected/lsq_top_$$*.ports \
	    $$(call pnr,flow/handoff/timing_model.tcl,$(3)/handoff/timing_$$*.log) \
	    || { tail -20 $(3)/handoff/timing_$$*.log; exit 1; }
	CORNER_LIB_FILES="$$(view_libs_$$*)" BLOCK_LIBS="$$(MACRO_LIBS) $$(BANK_VIEW_DIR)/lsq_bank_$$*.lib" LIB_FILE=$$@ \
	CELL=lsq_top CLOCK_PATTERNS='ring_clk ring_* core_clk *' LEVEL_SDC_FILES="$$(TOP_SDC) $$(TOP_FUNC_SDC)" \
	PORTS_FILE=$(3)/handoff/uncorrected/lsq_top_$$*.ports HARNESS_FILE=$(3)/handoff/uncorrected/lsq_top_$$*_harness.v \
	    $$(VIEW_STA) -no_init -no_splash -threads $$(THREADS) -exit flow/views/close_arcs.tcl >> $(3)/handoff/timing_$$*.log 2>&1 \
	    || { tail -20 $(3)/handoff/timing_$$*.log; exit 1; }
	grep '^\(handoff\|views\):' $(3)/handoff/timing_$$*.log

$$(call handoff_netlist,$(1)/lsq_top) &: $(2)/lsq_top.def flow/handoff/netlist.tcl
	mkdir -p $(1) $(3)/handoff
	HANDOFF_DB=$(2)/lsq_top.odb OUT_PREFIX=$(1)/lsq_top \
	    $$(call pnr,flow/handoff/netlist.tcl,$(3)/handoff/netlist.log) \
	    || { tail -20 $(3)/handoff/netlist.log; exit 1; }
	grep '^handoff:' $(3)/handoff/netlist.log

$$(call handoff_parasitics,$(1)/lsq_top): $(2)/lsq_top.spef
	mkdir -p $$(@D)
	cp $$< $$@

$(1)/lsq_top_func.sdc: $(TOP_SDC) $(TOP_FUNC_SDC)
$(1)/lsq_top_shift.sdc: $(TOP_SHIFT_SDC)

$(1)/manifest.txt: $$(addprefix $(1)/,$$(top_handoff_names)) flow/handoff/manifest.tcl
	tclsh flow/handoff/manifest.tcl $(1) lsq_top $(4) $$(call top_handoff_files,$(2))
endef

# Final netlist of each level from the router's session. The parasitics are the sign-off-equal extraction of the final
# DEF (flow/common/extract.tcl), one file for every corner because the kit has one RC set. The router's own extraction
# gave 4 to 6% more capacitance per net at the median and up to 44% more on single nets.
handoff_netlist = $(1).v $(1).pg.v
handoff_parasitics = $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).spef)

$(call handoff_netlist,$(BANK_HANDOFF)/lsq_bank) &: $(BANK_FINAL_DIR)/lsq_bank.def flow/handoff/netlist.tcl
	mkdir -p $(BANK_HANDOFF) $(BANK_DIR)/handoff
	HANDOFF_DB=$(BANK_ECO_DB) OUT_PREFIX=$(BANK_HANDOFF)/lsq_bank \
	    $(call pnr,flow/handoff/netlist.tcl,$(BANK_DIR)/handoff/netlist.log) \
	    || { tail -20 $(BANK_DIR)/handoff/netlist.log; exit 1; }
	grep '^handoff:' $(BANK_DIR)/handoff/netlist.log

$(call handoff_parasitics,$(BANK_HANDOFF)/lsq_bank): $(BANK_FINAL_DIR)/lsq_bank.spef
	mkdir -p $(@D)
	cp $< $@

# The delivered SPEF of each level against sign-off's own extraction, per net and on the worst 100 setup paths at SS,
# once sign-off has run. $(call handoff_paths,LEVEL,SPEF,NETLIST,LIBS,SDC,PATHS_IN,OUT)
HANDOFF_CHECK_DIR ?= build/checks/parasitics
HANDOFF_PATHS     ?= 100

handoff_paths = LIB_FILES="$(4)" NETLIST_FILE=$(strip $(3)) DESIGN=$(strip $(1)) SPEF_FILE=$(strip $(2)) SDC_FILES="$(5)" \
    PATHS_IN=$(strip $(6)) PATH_COUNT=$(HANDOFF_PATHS) PATHS_OUT=$(strip $(7)) \
    $(call pnr,flow/handoff/path_delays.tcl,$(basename $(strip $(7))).log) || { tail -5 $(basename $(strip $(7))).log; exit 1; }

# $(call handoff_compare,LEVEL,DELIVERED,SIGNOFF,NETLIST,LIBS,SDC[,NAME]), NAME naming the files where the level is
# another's ECO
handoff_compare = mkdir -p $(HANDOFF_CHECK_DIR); \
    $(call handoff_paths,$(1),$(3),$(4),$(5),$(6),,$(HANDOFF_CHECK_DIR)/$(or $(7),$(1))_signoff_paths.tsv); \
    $(call handoff_paths,$(1),$(2),$(4),$(5),$(6),$(HANDOFF_CHECK_DIR)/$(or $(7),$(1))_signoff_paths.tsv, \
        $(HANDOFF_CHECK_DIR)/$(or $(7),$(1))_delivered_paths.tsv); \
    python3 flow/handoff/compare_parasitics.py $(3) $(2) \
        --reference-paths $(HANDOFF_CHECK_DIR)/$(or $(7),$(1))_signoff_paths.tsv \
        --candidate-paths $(HANDOFF_CHECK_DIR)/$(or $(7),$(1))_delivered_paths.tsv | tee $(HANDOFF_CHECK_DIR)/$(or $(7),$(1)).log; \
    exit $${PIPESTATUS[0]}

handoff-parasitics-lsq_bank: $(BANK_HANDOFF)/lsq_bank_slow.spef $(BANK_HANDOFF)/lsq_bank.v
	$(call handoff_compare,lsq_bank,$<,$(SIGNOFF_OUT)/lsq_bank/parasitics/SS.spef,$(BANK_HANDOFF)/lsq_bank.v, \
	    $(SLOW_LIB_FILES) $(MACRO_LIBS),flow/constraints/lsq_bank.sdc flow/constraints/lsq_bank_func.sdc)

handoff-parasitics-lsq_top: $(TOP_HANDOFF)/lsq_top_slow.spef $(TOP_HANDOFF)/lsq_top.v
	$(call handoff_compare,lsq_top,$<,$(SIGNOFF_OUT)/lsq_top/parasitics/SS.spef,$(TOP_HANDOFF)/lsq_top.v, \
	    $(SLOW_LIB_FILES) $(MACRO_LIBS) $(BANK_VIEW_DIR)/lsq_bank_slow.lib,$(TOP_SDC) $(TOP_FUNC_SDC))

handoff-parasitics: handoff-parasitics-lsq_bank handoff-parasitics-lsq_top

# The comparison must fail on a copy of the bank's delivered SPEF whose first net of 2 fF or more has 10% more
# capacitance (the SPEF's unit is the picofarad).
handoff-parasitics-fails: $(BANK_HANDOFF)/lsq_bank_slow.spef
	mkdir -p $(HANDOFF_CHECK_DIR)/bad
	awk '!changed && /^\*D_NET/ && $$3 >= 0.002 { $$3 = sprintf("%g", $$3 * 1.1); changed = 1 } { print } \
	    END { exit !changed }' $< > $(HANDOFF_CHECK_DIR)/bad/lsq_bank_one_net.spef
	if python3 flow/handoff/compare_parasitics.py $< $(HANDOFF_CHECK_DIR)/bad/lsq_bank_one_net.spef \
	    > $(HANDOFF_CHECK_DIR)/bad/one_net.log; then echo "the comparison passed a net with 10% more capacitance"; exit 1; fi
	grep '^capacitance: 1 of' $(HANDOFF_CHECK_DIR)/bad/one_net.log
	@echo "the comparison failed on the changed net, as it must"

# SDC of each mode, as sign-off reads them
$(BANK_HANDOFF)/lsq_bank_func.sdc: flow/constraints/lsq_bank.sdc flow/constraints/lsq_bank_func.sdc
$(BANK_HANDOFF)/lsq_bank_shift.sdc: flow/constraints/lsq_bank_shift.sdc

$(HANDOFF_DIR)/%.sdc:
	mkdir -p $(@D)
	cat $^ > $@

# Manifest entries are NAME=SOURCE or NAME=SOURCE,SCRIPT, with + between several sources or scripts.
view_scripts     := flow/views/timing_model.tcl+flow/views/arcs.tcl+flow/views/close_arcs.tcl
top_view_scripts := flow/handoff/timing_model.tcl+flow/views/arcs.tcl+flow/views/close_arcs.tcl
bank_handoff_files := \
    lsq_bank.odb=$(BANK_ECO_DB) lsq_bank.def=$(BANK_FINAL_DIR)/lsq_bank.def lsq_bank.gds=$(BANK_FINAL_DIR)/lsq_bank.gds \
    lsq_bank.lef=$(BANK_ECO_DB),flow/views/abstract.tcl \
    $(foreach corner,$(HANDOFF_CORNERS),lsq_bank_$(corner).lib=$(BANK_ECO_DB)+$(BANK_FINAL_DIR)/lsq_bank.spef,$(view_scripts)) \
    $(foreach corner,$(HANDOFF_CORNERS),lsq_bank_$(corner).clock=$(BANK_ECO_DB),flow/views/timing_model.tcl) \
    $(foreach name,lsq_bank.v lsq_bank.pg.v,$(name)=$(BANK_ECO_DB),flow/handoff/netlist.tcl) \
    $(foreach corner,$(HANDOFF_CORNERS),lsq_bank_$(corner).spef=$(BANK_FINAL_DIR)/lsq_bank.def,flow/common/extract.tcl) \
    lsq_bank_func.sdc=flow/constraints/lsq_bank.sdc+flow/constraints/lsq_bank_func.sdc \
    lsq_bank_shift.sdc=flow/constraints/lsq_bank_shift.sdc \
    $(foreach file,$(handoff_macro_files),$(notdir $(file))=$(file))

# $(call top_handoff_files,FINAL_DIR)
top_handoff_files = \
    lsq_top.odb=$(1)/lsq_top.odb lsq_top.def=$(1)/lsq_top.def lsq_top.gds=$(1)/lsq_top.gds \
    lsq_top.lef=$(1)/lsq_top.odb,flow/handoff/abstract.tcl \
    $(foreach corner,$(HANDOFF_CORNERS),lsq_top_$(corner).lib=$(1)/lsq_top.odb+$(1)/lsq_top.spef+$(BANK_VIEW_DIR)/lsq_bank_$(corner).lib,$(top_view_scripts)) \
    $(foreach name,lsq_top.v lsq_top.pg.v,$(name)=$(1)/lsq_top.odb,flow/handoff/netlist.tcl) \
    $(foreach corner,$(HANDOFF_CORNERS),lsq_top_$(corner).spef=$(1)/lsq_top.def,flow/common/extract.tcl) \
    lsq_top_func.sdc=$(TOP_SDC)+$(TOP_FUNC_SDC) lsq_top_shift.sdc=$(TOP_SHIFT_SDC)

bank_handoff_names := $(foreach entry,$(bank_handoff_files),$(firstword $(subst =, ,$(entry))))
top_handoff_names  := $(foreach entry,$(call top_handoff_files,$(TOP_FINAL_DIR)),$(firstword $(subst =, ,$(entry))))

$(BANK_HANDOFF)/manifest.txt: $(addprefix $(BANK_HANDOFF)/,$(bank_handoff_names)) flow/handoff/manifest.tcl
	tclsh flow/handoff/manifest.tcl $(BANK_HANDOFF) lsq_bank $(HANDOFF_STAGE) $(bank_handoff_files)

$(eval $(call top_handoff_rules,$(TOP_HANDOFF),$(TOP_FINAL_DIR),$(TOP_DIR),$(HANDOFF_STAGE)))

# the released levels: lsq_bank and lsq_top
# the delivered views and the footprint that they must keep
handoff: $(BANK_HANDOFF)/manifest.txt $(TOP_HANDOFF)/manifest.txt footprint-lsq_bank footprint-lsq_top
.PHONY: handoff handoff-parasitics handoff-parasitics-lsq_bank handoff-parasitics-lsq_top handoff-parasitics-fails
