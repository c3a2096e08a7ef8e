# ECO 1 on the final 1.1 top: netlist edits on spare cells, the changed nets routed in a scratch session under the
# held layers and spliced into the edited DEF, then the ECO'd database, DEF, netlist, GDS and picture
#
#   make eco1-route | eco1-final-picture

ifndef TOP_FINAL_DIR
include flow/top/top.mk
endif

ECO1_DIR       := build/lsq_top_eco1
ECO1_FINAL_DIR := $(ECO1_DIR)/final
ECO1_REPORTS   := $(ECO1_DIR)/reports
ECO1_START_DEF := $(TOP_FINAL_DIR)/lsq_top.def

eco1_layout_env = FLOW_DIR=flow OUT_DIR=$(ECO1_DIR) TECH_LEF=$(TECH_LEF) SC_LEFS="$(SC_LEFS)" MACRO_LEFS="$(TOP_BLOCK_LEFS)"

# netlist edits on the 1.1 top's final DEF
$(ECO1_DIR)/1_edit.sum: FORCE
	$(call content_sum,$(ECO1_START_DEF) flow/eco1/edit.tcl flow/eco1/wires.tcl,)

$(ECO1_DIR)/1_edit.def: $(ECO1_DIR)/1_edit.sum
	$(eco1_layout_env) IN_DEF=$(ECO1_START_DEF) $(call pnr,flow/eco1/edit.tcl,$(ECO1_DIR)/1_edit.log) \
	    || { tail -20 $(ECO1_DIR)/1_edit.log; exit 1; }
	grep '^eco1: [0-9]' $(ECO1_DIR)/1_edit.log

# The changed nets alone, on M2 to M6; the stage stops on any router violation.
$(ECO1_DIR)/2_route.sum: $(ECO1_DIR)/1_edit.def FORCE
	$(call content_sum,$(ECO1_DIR)/1_edit.def $(ECO1_DIR)/changed_nets.txt flow/eco1/route.tcl flow/eco1/wires.tcl,)

$(ECO1_DIR)/2_route.def: $(ECO1_DIR)/2_route.sum
	$(eco1_layout_env) $(call pnr,flow/eco1/route.tcl,$(ECO1_DIR)/2_route.log) \
	    || { tail -20 $(ECO1_DIR)/2_route.log; exit 1; }
	grep '^eco1 route' $(ECO1_DIR)/2_route.log
	grep -q '^eco1 route: call [0-9]*, 0 router violations' $(ECO1_DIR)/2_route.log

$(ECO1_DIR)/3_splice.def: $(ECO1_DIR)/2_route.def flow/eco1/splice.tcl
	tclsh flow/eco1/splice.tcl $(ECO1_DIR)/1_edit.def $(ECO1_DIR)/2_route.def $(ECO1_DIR)/changed_nets.txt $@

# final database, DEF and netlist, router and antenna checks, timing of both modes on the router's extraction
$(ECO1_FINAL_DIR)/lsq_top.def: $(ECO1_DIR)/3_splice.def flow/eco1/final.tcl $(TOP_TIMED_INPUTS)
	$(top_timed_env) OUT_DIR=$(ECO1_DIR) FINAL_DIR=$(ECO1_FINAL_DIR) REPORT_DIR=$(ECO1_REPORTS) RCX_RULES=$(RCX_RULES) \
	    $(call pnr,flow/eco1/final.tcl,$(ECO1_DIR)/4_final.log) || { tail -20 $(ECO1_DIR)/4_final.log; exit 1; }
	grep '^eco1 final' $(ECO1_DIR)/4_final.log
	tclsh flow/macros/check_shapes.tcl $@

$(ECO1_FINAL_DIR)/lsq_top.v $(ECO1_FINAL_DIR)/lsq_top.odb: $(ECO1_FINAL_DIR)/lsq_top.def

# GDS: the kit's cells and the 1.1 bank merged with the ECO'd top
$(ECO1_FINAL_DIR)/lsq_top.gds: $(ECO1_FINAL_DIR)/lsq_top.def $(BANK_GDS) flow/common/stream.py
	$(KLAYOUT) -b -r flow/common/stream.py -rd design=lsq_top -rd def_file=$(ECO1_FINAL_DIR)/lsq_top.def \
	    -rd tech_file=$(KLAYOUT_TECH) -rd lef_files="$(abspath $(TECH_LEF) $(SC_LEFS) $(TOP_BLOCK_LEFS))" \
	    -rd gds_files="$(SC_GDS) $(abspath $(BANK_GDS))" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	    -rd out_file=$(@:.gds=.part.gds) > $(ECO1_REPORTS)/stream.log 2>&1 \
	    || { tail -20 $(ECO1_REPORTS)/stream.log; exit 1; }
	mv $(@:.gds=.part.gds) $@
	grep '^stream:' $(ECO1_REPORTS)/stream.log

# parasitics of the ECO'd top, extracted as sign-off extracts them, for its views and the hand-off
$(ECO1_FINAL_DIR)/lsq_top.spef: $(ECO1_FINAL_DIR)/lsq_top.def flow/common/extract.tcl flow/common/cut_resistance.tcl
	DEF_FILE=$< SPEF_FILE=$@ TECH_LEF=$(TECH_LEF) SC_LEFS="$(SC_LEFS)" MACRO_LEFS="$(TOP_BLOCK_LEFS)" SET_RC_TCL=$(SET_RC_TCL) \
	    RCX_RULES=$(RCX_RULES) $(call view,flow/common/extract.tcl,$(ECO1_REPORTS)/extract.log) \
	    || { tail -20 $(ECO1_REPORTS)/extract.log; exit 1; }
	grep '^extract:' $(ECO1_REPORTS)/extract.log

$(ECO1_REPORTS)/final.png: $(ECO1_FINAL_DIR)/lsq_top.def flow/top/picture.tcl
	DEF_FILE=$(ECO1_FINAL_DIR)/lsq_top.def IMAGE=$@ TECH_LEF=$(TECH_LEF) SC_LEFS="$(SC_LEFS)" MACRO_LEFS="$(TOP_BLOCK_LEFS)" \
	    $(call view,flow/top/picture.tcl,$(ECO1_REPORTS)/final_picture.log) \
	    || { tail -20 $(ECO1_REPORTS)/final_picture.log; exit 1; }

# the changed nets alone, around the spine's middle and the channel down to the ring node
$(ECO1_REPORTS)/eco_nets.png: $(ECO1_FINAL_DIR)/lsq_top.def flow/eco1/picture.tcl
	DEF_FILE=$(ECO1_FINAL_DIR)/lsq_top.def CHANGED_NETS=$(ECO1_DIR)/changed_nets.txt IMAGE=$@ TECH_LEF=$(TECH_LEF) \
	    SC_LEFS="$(SC_LEFS)" MACRO_LEFS="$(TOP_BLOCK_LEFS)" \
	    $(call view,flow/eco1/picture.tcl,$(ECO1_REPORTS)/eco_nets_picture.log) \
	    || { tail -20 $(ECO1_REPORTS)/eco_nets_picture.log; exit 1; }

eco1-route: $(ECO1_FINAL_DIR)/lsq_top.gds
eco1-final-picture: $(ECO1_REPORTS)/final.png $(ECO1_REPORTS)/eco_nets.png
.PHONY: eco1-route eco1-final-picture

# Slack into the drain issue registers and at the drn_ outputs, before and after the ECO, on the sign-off runs of the
# 1.1 top and the ECO'd top in SIGNOFF_OUT, at SS and FF in the functional mode
SIGNOFF_OUT ?= build/signoff
eco1_path_libs = $(if $(filter SS,$(1)),$(SLOW_LIB_FILES),$(FAST_LIB_FILES)) $(MACRO_LIBS) \
    $(BANK_VIEW_DIR)/lsq_bank_$(if $(filter SS,$(1)),slow,fast).lib

eco1-paths:
	mkdir -p $(ECO1_REPORTS)
	status=0; \
	for run in lsq_top lsq_top_eco1; do \
	    for corner in SS FF; do \
	        libs="$(call eco1_path_libs,SS)"; [ $$corner = FF ] && libs="$(call eco1_path_libs,FF)"; \
	        LABEL=$$run CORNER=$$corner LIB_FILES="$$libs" NETLIST=$(SIGNOFF_OUT)/$$run/layout/final.v \
	        SPEF=$(SIGNOFF_OUT)/$$run/parasitics/$$corner.spef SDC_FILES="$(TOP_SDC) $(TOP_FUNC_SDC)" \
	            $(call pnr,flow/eco1/paths.tcl,$(ECO1_REPORTS)/paths-$$run-$$corner.log) || status=1; \
	        grep '^eco1 paths:' $(ECO1_REPORTS)/paths-$$run-$$corner.log || status=1; \
	    done; \
	done; \
	exit $$status

.PHONY: eco1-paths
