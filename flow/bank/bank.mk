# lsq_bank: synthesis, floorplan, placement, clock tree, routing, ECO and power recovery, each stage saved under
# $(BANK_DIR)
#
#   make bank-synth | bank-floorplan | bank-place | bank-picture
#   make bank-cts | bank-route | bank-gds | bank-final-picture | bank-eco | bank-power
#   make bank-synth BANK_LQ_ENTRIES=24 BANK_DIR=build/lsq_bank/lq24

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

BANK_DIR        ?= build/lsq_bank
BANK_LQ_ENTRIES ?= 32
BANK_SDC        ?= flow/constraints/lsq_bank.sdc
BANK_LAYOUT_SDC ?= flow/bank/scan_enable.sdc
BANK_DESIGN     ?= designs/lsq_bank.json
BANK_RTL        ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(BANK_DESIGN))

BANK_SYNTH_DIR := $(BANK_DIR)/synth
BANK_NETLIST   := $(BANK_SYNTH_DIR)/lsq_bank.v
BANK_FLOW      := flow/bank/settings.tcl flow/common/open.tcl flow/common/save.tcl flow/common/scan.tcl $(BANK_LAYOUT_SDC)
# pins as release 1.2 placed them
BANK_PIN_FILES := flow/bank/pins.tcl flow/bank/footprint.tcl flow/common/footprint_pins.tcl

# environment of every layout stage
bank_layout_env = FLOW_DIR=flow DESIGN=lsq_bank NETLIST=$(BANK_NETLIST) SDC_FILE=$(BANK_SDC) LAYOUT_SDC=$(BANK_LAYOUT_SDC) \
    TECH_LEF=$(TECH_LEF) SC_LEFS="$(SC_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" \
    SLOW_LIB_FILES="$(SLOW_LIB_FILES)" MACRO_LIBS="$(MACRO_LIBS)" DONT_USE_CELLS="$(DONT_USE_CELLS)" \
    SCAN_FLOP_MAP="$(SCAN_FLOP_MAP)" PLACE_SITE=$(PLACE_SITE) TAP_CELL_NAME=$(TAP_CELL_NAME) \
    MAKE_TRACKS=$(MAKE_TRACKS) SET_RC_TCL=$(SET_RC_TCL) REPORT_DIR=$(BANK_DIR)/reports

# synthesis
$(BANK_SYNTH_DIR)/inputs.sum: $(MACRO_DIR)/manifest.txt FORCE
	$(call content_sum,$(BANK_RTL) $(BANK_SDC) $(MACRO_LIBS) tools/synth.tcl, \
	    LQ_ENTRIES=$(BANK_LQ_ENTRIES) $(SLOW_LIB_FILES) $(DONT_USE_CELLS) $(SYNTH_EFFORT))

$(BANK_NETLIST): $(BANK_SYNTH_DIR)/inputs.sum
	@mkdir -p $(BANK_SYNTH_DIR)
	@echo "synthesis: lsq_bank, LQ_ENTRIES=$(BANK_LQ_ENTRIES), log in $(BANK_SYNTH_DIR)/synth.log"
	@SYNTH_TOP=lsq_bank SYNTH_OUT=$(BANK_SYNTH_DIR) SYNTH_RTL="$(BANK_RTL)" \
	SYNTH_PARAMS=LQ_ENTRIES=$(BANK_LQ_ENTRIES) SYNTH_SDC=$(BANK_SDC) SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
	SYNTH_LIBS="$(SLOW_LIB_FILES) $(MACRO_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" \
	DONT_USE_CELLS="$(DONT_USE_CELLS)" SYNTH_EFFORT=$(SYNTH_EFFORT) THREADS=$(THREADS) \
	    $(call synthesize,$(BANK_SYNTH_DIR)) || { tail -20 $(BANK_SYNTH_DIR)/synth.log; exit 1; }
	tclsh flow/common/cell_counts.tcl $@ > $(BANK_SYNTH_DIR)/counts.txt
	tclsh flow/macros/check_shapes.tcl $@
	cat $(BANK_SYNTH_DIR)/counts.txt

# floorplan: die, macros, pins, power grid, M6 reserve, scan flops
$(BANK_DIR)/1_floorplan.sum: $(BANK_NETLIST) FORCE
	$(call content_sum,$(BANK_NETLIST) $(BANK_SDC) $(BANK_FLOW) flow/bank/floorplan.tcl flow/bank/pdn.tcl $(BANK_PIN_FILES), \
	    $(SCAN_FLOP_MAP) $(DONT_USE_CELLS))

$(BANK_DIR)/1_floorplan.odb: $(BANK_DIR)/1_floorplan.sum
	@mkdir -p $(BANK_DIR)/reports
	@echo "floorplan: log in $(BANK_DIR)/1_floorplan.log"
	@$(bank_layout_env) OUT_DB=$@ $(call pnr,flow/bank/floorplan.tcl,$(BANK_DIR)/1_floorplan.log) \
	    || { tail -20 $(BANK_DIR)/1_floorplan.log; exit 1; }
	@grep '^floorplan:' $(BANK_DIR)/1_floorplan.log

# first global placement, scan stitching by location, pins again
$(BANK_DIR)/2_1_global_scan.sum: $(BANK_DIR)/1_floorplan.odb FORCE
	$(call content_sum,$(BANK_DIR)/1_floorplan.odb $(BANK_FLOW) flow/bank/global_scan.tcl $(BANK_PIN_FILES),)

$(BANK_DIR)/2_1_global_scan.odb: $(BANK_DIR)/2_1_global_scan.sum
	@echo "global placement and scan chains: log in $(BANK_DIR)/2_1_global_scan.log"
	@$(bank_layout_env) IN_DB=$(BANK_DIR)/1_floorplan.odb OUT_DB=$@ \
	    $(call pnr,flow/bank/global_scan.tcl,$(BANK_DIR)/2_1_global_scan.log) \
	    || { tail -20 $(BANK_DIR)/2_1_global_scan.log; exit 1; }
	@grep '^scan:' $(BANK_DIR)/2_1_global_scan.log

# timing-driven global placement, repair, legal placement
$(BANK_DIR)/2_place.sum: $(BANK_DIR)/2_1_global_scan.odb FORCE
	$(call content_sum,$(BANK_DIR)/2_1_global_scan.odb $(BANK_FLOW) flow/bank/place.tcl flow/common/spares.tcl \
	    flow/common/report.tcl,)

$(BANK_DIR)/2_place.odb: $(BANK_DIR)/2_place.sum
	@echo "placement: log in $(BANK_DIR)/2_place.log"
	@$(bank_layout_env) IN_DB=$(BANK_DIR)/2_1_global_scan.odb OUT_DB=$@ \
	    $(call pnr,flow/bank/place.tcl,$(BANK_DIR)/2_place.log) \
	    || { tail -20 $(BANK_DIR)/2_place.log; exit 1; }
	tclsh flow/macros/check_shapes.tcl $(BANK_DIR)/2_place.def
	@sed -n '1,/^Design area/p' $(BANK_DIR)/reports/2_place.rpt

# picture of the placed bank
$(BANK_DIR)/reports/2_place.png: $(BANK_DIR)/2_place.odb flow/common/picture.tcl
	@DEF_FILE=$(BANK_DIR)/2_place.def IMAGE=$@ TECH_LEF=$(TECH_LEF) SC_LEFS="$(SC_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" \
	    $(call view,flow/common/picture.tcl,$(BANK_DIR)/reports/picture.log) \
	    || { tail -20 $(BANK_DIR)/reports/picture.log; exit 1; }

# clock tree, setup and hold repair at the slow and the fast corner
bank_timed_env = $(bank_layout_env) FAST_LIB_FILES="$(FAST_LIB_FILES)"

$(BANK_DIR)/3_cts.sum: $(BANK_DIR)/2_place.odb FORCE
	$(call content_sum,$(BANK_DIR)/2_place.odb $(BANK_FLOW) flow/bank/cts.tcl flow/common/clock_gates.tcl \
	    flow/common/report.tcl,$(FAST_LIB_FILES))

$(BANK_DIR)/3_cts.odb: $(BANK_DIR)/3_cts.sum
	@echo "clock tree and repair: log in $(BANK_DIR)/3_cts.log"
	@$(bank_timed_env) IN_DB=$(BANK_DIR)/2_place.odb OUT_DB=$@ \
	    $(call pnr,flow/bank/cts.tcl,$(BANK_DIR)/3_cts.log) \
	    || { tail -20 $(BANK_DIR)/3_cts.log; exit 1; }
	@grep '^cts:' $(BANK_DIR)/3_cts.log
	@sed -n '1,/^Design area/p' $(BANK_DIR)/reports/3_cts.rpt

# global route, repair on its wires, detailed route
$(BANK_DIR)/4_route.sum: $(BANK_DIR)/3_cts.odb FORCE
	$(call content_sum,$(BANK_DIR)/3_cts.odb $(BANK_FLOW) flow/bank/route.tcl flow/common/overflow.tcl flow/common/report.tcl,$(FAST_LIB_FILES))

$(BANK_DIR)/4_route.odb: $(BANK_DIR)/4_route.sum
	@echo "routing: log in $(BANK_DIR)/4_route.log"
	@$(bank_timed_env) IN_DB=$(BANK_DIR)/3_cts.odb OUT_DB=$@ \
	    $(call pnr,flow/bank/route.tcl,$(BANK_DIR)/4_route.log) \
	    || { tail -20 $(BANK_DIR)/4_route.log; exit 1; }
	@grep '^route:' $(BANK_DIR)/4_route.log
	@grep 'Number of violations' $(BANK_DIR)/4_route.log | tail -1 | sed 's/.*= */route: router violations left: /'
	@sed -n '1,/^Design area/p' $(BANK_DIR)/reports/4_2_repair.rpt

# fill, final database and DEF, timing on extracted wires
BANK_FINAL_DIR := $(BANK_DIR)/final

$(BANK_DIR)/5_final.sum: $(BANK_DIR)/4_route.odb FORCE
	$(call content_sum,$(BANK_DIR)/4_route.odb $(BANK_FLOW) flow/bank/final.tcl flow/common/report.tcl,$(FAST_LIB_FILES) $(FILL_CELLS))

$(BANK_DIR)/5_final.odb: $(BANK_DIR)/5_final.sum
	@echo "final database: log in $(BANK_DIR)/5_final.log"
	@$(bank_timed_env) FILL_CELLS="$(FILL_CELLS)" RCX_RULES=$(RCX_RULES) IN_DB=$(BANK_DIR)/4_route.odb OUT_DB=$@ \
	    $(call pnr,flow/bank/final.tcl,$(BANK_DIR)/5_final.log) \
	    || { tail -20 $(BANK_DIR)/5_final.log; exit 1; }
	@grep '^final:' $(BANK_DIR)/5_final.log
	@grep -o 'check_drc: [0-9]* violations' $(BANK_DIR)/5_final.log | sed 's/^/final: /'
	@sed -n '1,/^Design area/p' $(BANK_DIR)/reports/5_final.rpt

# GDS: the kit's cells merged with the signed-off layout, the ECO's
$(BANK_FINAL_DIR)/lsq_bank.gds: $(BANK_FINAL_DIR)/lsq_bank.def flow/common/stream.py
	@echo "stream-out: log in $(BANK_DIR)/reports/stream.log"
	@$(KLAYOUT) -b -r flow/common/stream.py -rd design=lsq_bank -rd def_file=$(BANK_FINAL_DIR)/lsq_bank.def \
	    -rd tech_file=$(KLAYOUT_TECH) -rd lef_files="$(abspath $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS))" \
	    -rd gds_files="$(SC_GDS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd out_file=$(@:.gds=.part.gds) \
	    > $(BANK_DIR)/reports/stream.log 2>&1 || { tail -20 $(BANK_DIR)/reports/stream.log; exit 1; }
	@mv $(@:.gds=.part.gds) $@
	@grep '^stream:' $(BANK_DIR)/reports/stream.log

# parasitics of the final bank, extracted as sign-off extracts them, for its views and the hand-off
$(BANK_FINAL_DIR)/lsq_bank.spef: $(BANK_FINAL_DIR)/lsq_bank.def flow/common/extract.tcl flow/common/cut_resistance.tcl
	@DEF_FILE=$< SPEF_FILE=$@ TECH_LEF=$(TECH_LEF) SC_LEFS="$(SC_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" SET_RC_TCL=$(SET_RC_TCL) \
	    RCX_RULES=$(RCX_RULES) $(call view,flow/common/extract.tcl,$(BANK_DIR)/reports/extract.log) \
	    || { tail -20 $(BANK_DIR)/reports/extract.log; exit 1; }
	@grep '^extract:' $(BANK_DIR)/reports/extract.log

# picture of the routed bank
$(BANK_DIR)/reports/final.png: $(BANK_FINAL_DIR)/lsq_bank.def flow/common/picture.tcl
	@DEF_FILE=$(BANK_FINAL_DIR)/lsq_bank.def IMAGE=$@ TECH_LEF=$(TECH_LEF) SC_LEFS="$(SC_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" \
	    $(call view,flow/common/picture.tcl,$(BANK_DIR)/reports/final_picture.log) \
	    || { tail -20 $(BANK_DIR)/reports/final_picture.log; exit 1; }

# ECO on the routed database: repair on extracted wires, reroute of the touched nets
$(BANK_DIR)/6_eco.sum: $(BANK_DIR)/5_final.odb FORCE
	$(call content_sum,$(BANK_DIR)/5_final.odb $(BANK_FLOW) flow/bank/eco.tcl flow/common/report.tcl,$(FAST_LIB_FILES) $(FILL_CELLS))

$(BANK_DIR)/6_eco.odb: $(BANK_DIR)/6_eco.sum
	@echo "ECO: log in $(BANK_DIR)/6_eco.log"
	@$(bank_timed_env) FILL_CELLS="$(FILL_CELLS)" RCX_RULES=$(RCX_RULES) IN_DB=$(BANK_DIR)/5_final.odb OUT_DB=$@ \
	    $(call pnr,flow/bank/eco.tcl,$(BANK_DIR)/6_eco.log) \
	    || { tail -20 $(BANK_DIR)/6_eco.log; exit 1; }
	@grep '^eco:' $(BANK_DIR)/6_eco.log
	@grep 'Number of violations' $(BANK_DIR)/6_eco.log | tail -1 | sed 's/.*= */eco: router violations left: /'
	@sed -n '1,/^Design area/p' $(BANK_DIR)/reports/6_eco.rpt

# power recovery on the ECO's database: a higher threshold voltage where setup slack allows, with fill again,
# timed on the ECO's layout as sign-off extracts it
$(BANK_DIR)/6_eco.spef: $(BANK_DIR)/6_eco.odb flow/common/extract.tcl flow/common/cut_resistance.tcl
	@DEF_FILE=$(BANK_DIR)/6_eco.def SPEF_FILE=$@ TECH_LEF=$(TECH_LEF) SC_LEFS="$(SC_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" \
	    SET_RC_TCL=$(SET_RC_TCL) RCX_RULES=$(RCX_RULES) $(call view,flow/common/extract.tcl,$(BANK_DIR)/reports/6_eco_extract.log) \
	    || { tail -20 $(BANK_DIR)/reports/6_eco_extract.log; exit 1; }
	@grep '^extract:' $(BANK_DIR)/reports/6_eco_extract.log

$(BANK_DIR)/7_power.sum: $(BANK_DIR)/6_eco.odb $(BANK_DIR)/6_eco.spef FORCE
	$(call content_sum,$(BANK_DIR)/6_eco.odb $(BANK_DIR)/6_eco.spef $(BANK_FLOW) flow/common/power_swap.tcl \
	    flow/common/report.tcl,$(FAST_LIB_FILES) $(FILL_CELLS) $(DONT_USE_CELLS))

$(BANK_DIR)/7_power.odb: $(BANK_DIR)/7_power.sum
	@echo "power recovery: log in $(BANK_DIR)/7_power.log"
	@$(bank_timed_env) SETTINGS=flow/bank/settings.tcl FILL_CELLS="$(FILL_CELLS)" SPEF_FILE=$(BANK_DIR)/6_eco.spef \
	    IN_DB=$(BANK_DIR)/6_eco.odb OUT_DB=$@ $(call pnr,flow/common/power_swap.tcl,$(BANK_DIR)/7_power.log) \
	    || { tail -20 $(BANK_DIR)/7_power.log; exit 1; }
	@grep '^power:' $(BANK_DIR)/7_power.log
	@sed -n '1,/^Design area/p' $(BANK_DIR)/reports/7_power.rpt

# the signed-off database is the power recovery's
$(BANK_FINAL_DIR)/lsq_bank.def: $(BANK_DIR)/7_power.odb
	mkdir -p $(BANK_FINAL_DIR)
	cp $(BANK_DIR)/7_power.odb $(BANK_FINAL_DIR)/lsq_bank.odb
	cp $(BANK_DIR)/7_power.def $(BANK_FINAL_DIR)/lsq_bank.def
	tclsh flow/macros/check_shapes.tcl $(BANK_FINAL_DIR)/lsq_bank.def

bank-synth: $(BANK_NETLIST)
bank-floorplan: $(BANK_DIR)/1_floorplan.odb
bank-place: $(BANK_DIR)/2_place.odb
bank-picture: $(BANK_DIR)/reports/2_place.png
bank-cts: $(BANK_DIR)/3_cts.odb
bank-route: $(BANK_FINAL_DIR)/lsq_bank.gds
bank-gds: $(BANK_FINAL_DIR)/lsq_bank.gds
bank-final-picture: $(BANK_DIR)/reports/final.png
bank-eco: $(BANK_DIR)/6_eco.odb
bank-power: $(BANK_DIR)/7_power.odb
.PHONY: bank-synth bank-floorplan bank-place bank-picture bank-cts bank-route bank-gds bank-final-picture bank-eco \
    bank-power
