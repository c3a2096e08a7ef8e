# Project checks: scan shift through the laid-out levels, reset from an unknown state,
# equivalence of each level's last netlist to its RTL
#
#   make scan-shift-lsq_bank | scan-shift-lsq_top | reset-x | equiv-lsq_bank | equiv-lsq_top
#   make checks-bad-inputs    every check on a bad input, which it must fail
#
# The checks take the layouts as they stand and never rebuild them: run the flow first.

ifndef PNR_TOOL
include tools/tools.mk
endif
ifndef TECH_LEF
include flow/common/asap7.mk
endif
ifndef BANK_NETLIST
include flow/bank/bank.mk
endif
ifndef TOP_NETLIST
include flow/top/top.mk
endif
ifndef content_sum
include flow/common/stages.mk
endif
include tools/sim.mk
include tools/equivalence.mk

CHECK_DIR     := build/checks
CHECK_THREADS ?= 4
$(CHECK_DIR)/%: THREADS = $(CHECK_THREADS)

# The layout of each level written last, from placement to the final database, so that
# a stage left over from an earlier synthesis is passed over. An ECO database is
# checked by naming its DEF here.
check_stages   = $(firstword $(shell ls -t $(wildcard $(addprefix $(1)/,2_place.def 3_cts.def 4_route.def final/$(2).def)) \
    2>/dev/null) $(1)/2_place.def)
CHECK_BANK_DEF ?= $(call check_stages,$(BANK_DIR),lsq_bank)
CHECK_TOP_DEF  ?= $(call check_stages,$(TOP_DIR),lsq_top)
CHECK_TOP_RTL  := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json)

CHECK_CELL_MODELS := $(CHECK_DIR)/cells.v

$(CHECK_CELL_MODELS): flow/checks/cell_models.tcl
	mkdir -p $(@D)
	tclsh flow/checks/cell_models.tcl $(PLATFORM_DIR)/verilog/stdcell $@

# netlist of each laid-out level and the path of every chain in it
check_netlist_env = TECH_LEF=$(TECH_LEF) SC_LEFS="$(SC_LEFS)" SCAN_IN_PORT=scan_in SCAN_OUT_PORT=scan_out

$(CHECK_DIR)/lsq_bank/layout.sum: FORCE
	$(call content_sum,$(CHECK_BANK_DEF),)

$(CHECK_DIR)/lsq_bank/chains.txt: $(CHECK_DIR)/lsq_bank/layout.sum flow/checks/stitched_netlist.tcl
	$(check_netlist_env) MACRO_LEFS="$(MACRO_LEFS)" DEF_FILE=$(CHECK_BANK_DEF) NETLIST_OUT=$(@D)/lsq_bank.v CHAINS_OUT=$@ \
	    $(call view,flow/checks/stitched_netlist.tcl,$(@D)/netlist.log) || { tail -20 $(@D)/netlist.log; exit 1; }
	@echo "layout: $(CHECK_BANK_DEF)"
	@grep -E '^(chains|netlist):' $(@D)/netlist.log

# The bank's Liberty view gives its pins as buses, as the bank's own netlist has them.
$(CHECK_DIR)/lsq_top/layout.sum: FORCE
	$(call content_sum,$(CHECK_TOP_DEF),)

$(CHECK_DIR)/lsq_top/chains.txt: $(CHECK_DIR)/lsq_top/layout.sum flow/checks/stitched_netlist.tcl
	$(check_netlist_env) MACRO_LEFS="$(MACRO_LEFS) $(BANK_LEF)" LIB_FILES=$(BANK_VIEW_DIR)/lsq_bank_slow.lib \
	DEF_FILE=$(CHECK_TOP_DEF) NETLIST_OUT=$(@D)/lsq_top.v CHAINS_OUT=$@ \
	    $(call view,flow/checks/stitched_netlist.tcl,$(@D)/netlist.log) || { tail -20 $(@D)/netlist.log; exit 1; }
	@echo "layout: $(CHECK_TOP_DEF)"
	@grep -E '^(chains|netlist):' $(@D)/netlist.log

# Scan shift: $(call scan_shift,NETLISTS,DEFINES,CHAINS,BLOCK_CHAINS,LOG)
scan_shift = bound=$$(tclsh flow/checks/scan_shift.tcl bound $(3) $(4)) || { echo "$$bound"; exit 1; }; \
    $(call check_sim_gates,scan_shift_tb,flow/checks/scan_shift_tb.sv $(1),$(CHECK_CELL_MODELS),$(2),+max_length=$$bound) \
        > $(5) 2>&1; simulation=$$?; \
    grep -q '^scan shift:' $(5) || tail -5 $(5); \
    tclsh flow/checks/scan_shift.tcl check $(5) $(3) $(4) && [ $$simulation -eq 0 ]

scan-shift-lsq_bank: $(CHECK_DIR)/lsq_bank/chains.txt $(CHECK_CELL_MODELS) $(SIM_MACRO_MODELS)
	$(call scan_shift,$(CHECK_DIR)/lsq_bank/lsq_bank.v,,$<,,$(CHECK_DIR)/lsq_bank/scan_shift.log)

# The top runs with the banks as their own netlists.
scan-shift-lsq_top: $(CHECK_DIR)/lsq_top/chains.txt $(CHECK_DIR)/lsq_bank/chains.txt $(CHECK_CELL_MODELS) $(SIM_MACRO_MODELS)
	$(call scan_shift,$(CHECK_DIR)/lsq_top/lsq_top.v $(CHECK_DIR)/lsq_bank/lsq_bank.v,SCAN_LEVEL_TOP, \
	    $<,$(CHECK_DIR)/lsq_bank/chains.txt,$(CHECK_DIR)/lsq_top/scan_shift.log)

# The bank's netlist with the scan input of its 1000th scan flop tied to scan_en.
scan-shift-lsq_bank-fails: $(CHECK_DIR)/lsq_bank/chains.txt $(CHECK_CELL_MODELS) $(SIM_MACRO_MODELS)
	mkdir -p $(CHECK_DIR)/bad
	awk '/\.SI\(/ && ++count == 1000 { sub(/\.SI\([^)]*\)/, ".SI(scan_en)"); tied = 1 } { print } END { exit !tied }' \
	    $(CHECK_DIR)/lsq_bank/lsq_bank.v > $(CHECK_DIR)/bad/lsq_bank_tied_scan_input.v
	if $(call scan_shift,$(CHECK_DIR)/bad/lsq_bank_tied_scan_input.v,,$<,,$(CHECK_DIR)/bad/scan_shift.log); then \
	    echo "scan shift passed a netlist with a tied scan input"; exit 1; fi
	@echo "scan shift failed on the tied scan input, as it must"

# Reset from an unknown state: the RTL of the top, and the bank's synthesized netlist.
# $(call reset_x,LOG,SIMULATION)
reset_x = $(2) > $(1) 2>&1; status=$$?; grep -E '^(unknown|reset from unknown)' $(1) | head -25; \
    grep -q '^reset from unknown' $(1) || tail -5 $(1); \
    grep -q '^reset from unknown: .* known after reset' $(1) && [ $$status -eq 0 ]

reset-x-lsq_top: $(SIM_MACRO_MODELS)
	mkdir -p $(CHECK_DIR)/reset_x
	$(call reset_x,$(CHECK_DIR)/reset_x/lsq_top_rtl.log,$(call check_sim_rtl,reset_x_tb,flow/checks/reset_x_tb.sv $(CHECK_TOP_RTL)))

reset-x-lsq_bank: $(CHECK_CELL_MODELS) $(SIM_MACRO_MODELS)
	test -f $(BANK_NETLIST) || { echo "reset-x: no synthesized bank netlist $(BANK_NETLIST)"; exit 1; }
	mkdir -p $(CHECK_DIR)/reset_x
	$(call reset_x,$(CHECK_DIR)/reset_x/lsq_bank_netlist.log, \
	    $(call check_sim_gates,reset_x_tb,flow/checks/reset_x_tb.sv $(BANK_NETLIST),$(CHECK_CELL_MODELS),RESET_LEVEL_BANK))

reset-x: reset-x-lsq_top reset-x-lsq_bank

# An RTL copy whose flush_valid register keeps its unknown value through reset.
reset-x-fails: $(SIM_MACRO_MODELS)
	mkdir -p $(CHECK_DIR)/bad
	sed 's/flush_valid <= 1.b0;/flush_valid <= flush_valid;/' rtl/lsq_return.sv > $(CHECK_DIR)/bad/lsq_return.sv
	if cmp -s rtl/lsq_return.sv $(CHECK_DIR)/bad/lsq_return.sv; then echo "reset-x-fails: no reset of flush_valid found"; exit 1; fi
	if $(call reset_x,$(CHECK_DIR)/bad/reset_x.log,$(call check_sim_rtl,reset_x_tb,flow/checks/reset_x_tb.sv \
	    $(patsubst rtl/lsq_return.sv,$(CHECK_DIR)/bad/lsq_return.sv,$(CHECK_TOP_RTL)))); then \
	    echo "reset-x passed an undriven flush_valid"; exit 1; fi
	grep -q '^unknown flush_valid' $(CHECK_DIR)/bad/reset_x.log
	@echo "reset-x failed on the undriven flush_valid, as it must"

# Equivalence of each level's last netlist to its RTL. The banks are hardened blocks at
# the top and are compared at their pins there.
equiv-lsq_bank: $(CHECK_DIR)/lsq_bank/chains.txt
	$(call equiv_check,$(CHECK_DIR)/equivalence/lsq_bank,lsq_bank,$(CHECK_DIR)/lsq_bank/lsq_bank.v,$(BANK_RTL), \
	    $(SLOW_LIB_FILES) $(MACRO_LIBS),LQ_ENTRIES=$(BANK_LQ_ENTRIES),$(BANK_SYNTH_DIR)/stages,core_clk,scan_en=0,scan_out)

equiv-lsq_top: $(CHECK_DIR)/lsq_top/chains.txt
	$(call equiv_check,$(CHECK_DIR)/equivalence/lsq_top,lsq_top,$(CHECK_DIR)/lsq_top/lsq_top.v,$(TOP_RTL), \
	    $(SLOW_LIB_FILES) $(MACRO_LIBS) $(BANK_VIEW_DIR)/lsq_bank_slow.lib,,$(TOP_SYNTH_DIR)/stages, \
	    core_clk ring_clk,scan_en=0,scan_out)

# The bank's netlist with its first AND2 turned into an OR2.
equiv-lsq_bank-fails: $(CHECK_DIR)/lsq_bank/chains.txt
	mkdir -p $(CHECK_DIR)/bad
	awk '!changed && /^ *AND2x2_ASAP7_75t_[A-Z]+ / { sub(/AND2x2/, "OR2x2"); changed = 1 } { print } END { exit !changed }' \
	    $(CHECK_DIR)/lsq_bank/lsq_bank.v > $(CHECK_DIR)/bad/lsq_bank_or_for_and.v
	( $(call equiv_check,$(CHECK_DIR)/bad/equivalence,lsq_bank,$(CHECK_DIR)/bad/lsq_bank_or_for_and.v,$(BANK_RTL), \
	    $(SLOW_LIB_FILES) $(MACRO_LIBS),LQ_ENTRIES=$(BANK_LQ_ENTRIES),$(BANK_SYNTH_DIR)/stages,core_clk,scan_en=0,scan_out) ); \
	    status=$$?; if [ $$status -ne 1 ]; then echo "equivalence gave exit $$status on a changed gate, not 1"; exit 1; fi
	@echo "equivalence failed on the changed gate, as it must"

checks-bad-inputs: scan-shift-lsq_bank-fails reset-x-fails equiv-lsq_bank-fails

.PHONY: scan-shift-lsq_bank scan-shift-lsq_top scan-shift-lsq_bank-fails reset-x reset-x-lsq_top reset-x-lsq_bank \
    reset-x-fails equiv-lsq_bank equiv-lsq_top equiv-lsq_bank-fails checks-bad-inputs
