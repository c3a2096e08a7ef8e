# Project checks: scan shift through the laid-out levels, reset from an unknown state,
# equivalence of each level's last netlist to its RTL, spare cells of each final level
#
#   make scan-shift-lsq_bank | scan-shift-lsq_top | reset-x | equiv-lsq_bank | equiv-lsq_top
#   make reset-x-lsq_top                    reset from unknown on the top's RTL, in the power-up order
#   make reset-x-lsq_top-unordered-fails    the same with core_rst_n released first, which must fail
#   make scan-enable-lsq_bank | scan-enable-lsq_top | scan-enable-flat    on the sign-off runs in SIGNOFF_OUT
#   make spares-lsq_bank | spares-lsq_top
#   make checks-bad-inputs    every check on a bad input, which it must fail
#
# The checks take the layouts as they stand and never rebuild them: run the flow first. The top's layout and
# scan-enable checks are templates, so that another top level's layout can be checked the same way.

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

# Scan shift: $(call scan_shift,NETLISTS,DEFINES,CHAINS,BLOCK_CHAINS,LOG)
scan_shift = bound=$$(tclsh flow/checks/scan_shift.tcl bound $(3) $(4)) || { echo "$$bound"; exit 1; }; \
    $(call check_sim_gates,scan_shift_tb,flow/checks/scan_shift_tb.sv $(1),$(CHECK_CELL_MODELS),$(2),+max_length=$$bound) \
        > $(5) 2>&1; simulation=$$?; \
    grep -q '^scan shift:' $(5) || tail -5 $(5); \
    tclsh flow/checks/scan_shift.tcl check $(5) $(3) $(4) && [ $$simulation -eq 0 ]

scan-shift-lsq_bank: $(CHECK_DIR)/lsq_bank/chains.txt $(CHECK_CELL_MODELS) $(SIM_MACRO_MODELS)
	$(call scan_shift,$(CHECK_DIR)/lsq_bank/lsq_bank.v,,$<,,$(CHECK_DIR)/lsq_bank/scan_shift.log)

# Netlist and chains of a top level's layout, its scan shift with the banks as their own netlists, and its equivalence
# to its RTL, where the banks are hardened blocks compared at their pins. A level that an ECO made passes its
# settings, whose used spare flops count as scan flops.
# $(call top_layout_checks,LEVEL,DEF,SETTINGS)
define top_layout_checks
$(CHECK_DIR)/$(1)/layout.sum: FORCE
	$$(call content_sum,$(2),)

# The bank's Liberty view gives its pins as buses, as the bank's own netlist has them.
$(CHECK_DIR)/$(1)/chains.txt: $(CHECK_DIR)/$(1)/layout.sum flow/checks/stitched_netlist.tcl $(3)
	$$(check_netlist_env) MACRO_LEFS="$$(MACRO_LEFS) $$(BANK_LEF)" LIB_FILES=$$(BANK_VIEW_DIR)/lsq_bank_slow.lib \
	$(if $(3),SETTINGS=$(3) )DEF_FILE=$(2) NETLIST_OUT=$$(@D)/lsq_top.v CHAINS_OUT=$$@ \
	    $$(call view,flow/checks/stitched_netlist.tcl,$$(@D)/netlist.log) || { tail -20 $$(@D)/netlist.log; exit 1; }
	@echo "layout: $(2)"
	@grep -E '^(chains|netlist):' $$(@D)/netlist.log

scan-shift-$(1): $(CHECK_DIR)/$(1)/chains.txt $(CHECK_DIR)/lsq_bank/chains.txt $$(CHECK_CELL_MODELS) $$(SIM_MACRO_MODELS)
	$$(call scan_shift,$(CHECK_DIR)/$(1)/lsq_top.v $(CHECK_DIR)/lsq_bank/lsq_bank.v,SCAN_LEVEL_TOP, \
	    $$<,$(CHECK_DIR)/lsq_bank/chains.txt,$(CHECK_DIR)/$(1)/scan_shift.log)

.PHONY: scan-shift-$(1)
endef

$(eval $(call top_layout_checks,lsq_top,$$(CHECK_TOP_DEF),))

# the top's netlist against its RTL, with its synthesis's stages as hints
TOP_EQUIV_LIBS = $(SLOW_LIB_FILES) $(MACRO_LIBS) $(BANK_VIEW_DIR)/lsq_bank_slow.lib

equiv-lsq_top: $(CHECK_DIR)/lsq_top/chains.txt
	$(call equiv_check,$(CHECK_DIR)/equivalence/lsq_top,lsq_top,$(CHECK_DIR)/lsq_top/lsq_top.v,$(TOP_RTL), \
	    $(TOP_EQUIV_LIBS),,$(TOP_SYNTH_DIR)/stages,core_clk ring_clk,scan_en=0,scan_out)

.PHONY: equiv-lsq_top

# The bank's netlist with the scan input of its 1000th scan flop tied to scan_en.
scan-shift-lsq_bank-fails: $(CHECK_DIR)/lsq_bank/chains.txt $(CHECK_CELL_MODELS) $(SIM_MACRO_MODELS)
	mkdir -p $(CHECK_DIR)/bad
	awk '/\.SI\(/ && ++count == 1000 { sub(/\.SI\([^)]*\)/, ".SI(scan_en)"); tied = 1 } { print } END { exit !tied }' \
	    $(CHECK_DIR)/lsq_bank/lsq_bank.v > $(CHECK_DIR)/bad/lsq_bank_tied_scan_input.v
	if $(call scan_shift,$(CHECK_DIR)/bad/lsq_bank_tied_scan_input.v,,$<,,$(CHECK_DIR)/bad/scan_shift.log); then \
	    echo "scan shift passed a netlist with a tied scan input"; exit 1; fi
	@echo "scan shift failed on the tied scan input, as it must"

# Reset from an unknown state: the RTL of the top, and the bank's synthesized netlist. The top's core side keeps CTRL
# through a core reset (ECO 1, in the RTL since release 1.3), so its check follows the power-up order of the
# interface: core_rst_n held low until the control word cleared by the ring reset has crossed.
# $(call reset_x,LOG,SIMULATION)
reset_x = $(2) > $(1) 2>&1; status=$$?; grep -E '^(unknown|reset from unknown)' $(1) | head -25; \
    grep -q '^reset from unknown' $(1) || tail -5 $(1); \
    grep -q '^reset from unknown: .* known after reset' $(1) && [ $$status -eq 0 ]

reset-x-lsq_top: $(SIM_MACRO_MODELS)
	mkdir -p $(CHECK_DIR)/reset_x
	$(call reset_x,$(CHECK_DIR)/reset_x/lsq_top_rtl.log, \
	    $(call check_sim_rtl,reset_x_tb,flow/checks/reset_x_tb.sv $(CHECK_TOP_RTL),RESET_POWER_UP_ORDER))

# The 1.1 order, core_rst_n released before the ring reset, leaves the core side's copy of CTRL unknown.
reset-x-lsq_top-unordered-fails: $(SIM_MACRO_MODELS)
	mkdir -p $(CHECK_DIR)/reset_x
	if $(call reset_x,$(CHECK_DIR)/reset_x/lsq_top_rtl_unordered.log, \
	    $(call check_sim_rtl,reset_x_tb,flow/checks/reset_x_tb.sv $(CHECK_TOP_RTL))); then \
	    echo "reset-x passed the top with core_rst_n released first"; exit 1; fi
	grep -q '^unknown ' $(CHECK_DIR)/reset_x/lsq_top_rtl_unordered.log
	@echo "reset-x failed on the top with core_rst_n released first, as it must"

reset-x-lsq_bank: $(CHECK_CELL_MODELS) $(SIM_MACRO_MODELS)
	test -f $(BANK_NETLIST) || { echo "reset-x: no synthesized bank netlist $(BANK_NETLIST)"; exit 1; }
	mkdir -p $(CHECK_DIR)/reset_x
	$(call reset_x,$(CHECK_DIR)/reset_x/lsq_bank_netlist.log, \
	    $(call check_sim_gates,reset_x_tb,flow/checks/reset_x_tb.sv $(BANK_NETLIST),$(CHECK_CELL_MODELS),RESET_LEVEL_BANK))

reset-x: reset-x-lsq_top reset-x-lsq_bank

# An RTL copy whose flush_valid register keeps its unknown value through reset, in the power-up order, so that
# flush_valid is the only cause.
reset-x-fails: $(SIM_MACRO_MODELS)
	mkdir -p $(CHECK_DIR)/bad
	sed 's/flush_valid <= 1.b0;/flush_valid <= flush_valid;/' rtl/lsq_return.sv > $(CHECK_DIR)/bad/lsq_return.sv
	if cmp -s rtl/lsq_return.sv $(CHECK_DIR)/bad/lsq_return.sv; then echo "reset-x-fails: no reset of flush_valid found"; exit 1; fi
	if $(call reset_x,$(CHECK_DIR)/bad/reset_x.log,$(call check_sim_rtl,reset_x_tb,flow/checks/reset_x_tb.sv \
	    $(patsubst rtl/lsq_return.sv,$(CHECK_DIR)/bad/lsq_return.sv,$(CHECK_TOP_RTL)),RESET_POWER_UP_ORDER)); then \
	    echo "reset-x passed an undriven flush_valid"; exit 1; fi
	grep -q '^unknown flush_valid' $(CHECK_DIR)/bad/reset_x.log
	@echo "reset-x failed on the undriven flush_valid, as it must"

# Equivalence of the bank's last netlist to its RTL; the top's stands with its other layout checks above.
equiv-lsq_bank: $(CHECK_DIR)/lsq_bank/chains.txt
	$(call equiv_check,$(CHECK_DIR)/equivalence/lsq_bank,lsq_bank,$(CHECK_DIR)/lsq_bank/lsq_bank.v,$(BANK_RTL), \
	    $(SLOW_LIB_FILES) $(MACRO_LIBS),LQ_ENTRIES=$(BANK_LQ_ENTRIES),$(BANK_SYNTH_DIR)/stages,core_clk,scan_en=0,scan_out)

# The bank's netlist with its first AND2 turned into an OR2.
equiv-lsq_bank-fails: $(CHECK_DIR)/lsq_bank/chains.txt
	mkdir -p $(CHECK_DIR)/bad
	awk '!changed && /^ *AND2x2_ASAP7_75t_[A-Z]+ / { sub(/AND2x2/, "OR2x2"); changed = 1 } { print } END { exit !changed }' \
	    $(CHECK_DIR)/lsq_bank/lsq_bank.v > $(CHECK_DIR)/bad/lsq_bank_or_for_and.v
	( $(call equiv_check,$(CHECK_DIR)/bad/equivalence,lsq_bank,$(CHECK_DIR)/bad/lsq_bank_or_for_and.v,$(BANK_RTL), \
	    $(SLOW_LIB_FILES) $(MACRO_LIBS),LQ_ENTRIES=$(BANK_LQ_ENTRIES),$(BANK_SYNTH_DIR)/stages,core_clk,scan_en=0,scan_out) ); \
	    status=$$?; if [ $$status -ne 1 ]; then echo "equivalence gave exit $$status on a changed gate, not 1"; exit 1; fi
	@echo "equivalence failed on the changed gate, as it must"

# Scan enable in the shift mode, on the netlists and parasitics of each level's sign-off run: the tree from scan_en
# to the SE pins, its insertion, and the worst setup and hold of its paths at SS and FF
SIGNOFF_OUT          ?= build/signoff
SCAN_ENABLE_BANK_RUN ?= $(SIGNOFF_OUT)/lsq_bank
SCAN_ENABLE_TOP_RUN  ?= $(SIGNOFF_OUT)/lsq_top
SCAN_ENABLE_DIR      := $(CHECK_DIR)/scan_enable
SCAN_ENABLE_CORNERS  := SS FF

scan_enable_libs = $(if $(filter SS,$(1)),$(SLOW_LIB_FILES),$(FAST_LIB_FILES)) $(MACRO_LIBS)
scan_enable_view = $(BANK_VIEW_DIR)/lsq_bank_$(if $(filter SS,$(1)),slow,fast).lib

# $(call scan_enable,RUN,CORNER,DESIGN,NETLISTS,SPEF,BANK_SPEF,LIBS,SDC,LOG)
scan_enable = mkdir -p $(dir $(9)); \
    RUN=$(strip $(1)) CORNER=$(strip $(2)) DESIGN=$(strip $(3)) NETLIST_FILES="$(4)" SPEF_FILE=$(strip $(5)) \
    BANK_SPEF=$(strip $(6)) LIB_FILES="$(7)" SDC_FILES="$(8)" \
    $(call pnr,flow/checks/scan_enable.tcl,$(9)); status=$$?; grep '^scan enable:' $(9) || tail -5 $(9); \
    grep -q '^scan enable: PASS' $(9) && [ $$status -eq 0 ]

$(foreach corner,$(SCAN_ENABLE_CORNERS),scan-enable-lsq_bank-$(corner)): scan-enable-lsq_bank-%:
	$(call scan_enable,lsq_bank,$*,lsq_bank,$(SCAN_ENABLE_BANK_RUN)/layout/final.v,$(SCAN_ENABLE_BANK_RUN)/parasitics/$*.spef,, \
	    $(call scan_enable_libs,$*),flow/constraints/lsq_bank_shift.sdc,$(SCAN_ENABLE_DIR)/lsq_bank-$*.log)

# A top level alone and flat with the banks, on its sign-off run: scan-enable-LEVEL-CORNER and scan-enable-FLAT-CORNER.
# The top alone sees each bank through its Liberty view, whose scan_en pin carries the bank's own setup and hold.
# $(call scan_enable_top_rules,LEVEL,FLAT,RUN)
define scan_enable_top_rules
$(foreach corner,$(SCAN_ENABLE_CORNERS),scan-enable-$(1)-$(corner)): scan-enable-$(1)-%:
	$$(call scan_enable,$(1),$$*,lsq_top,$(3)/layout/final.v,$(3)/parasitics/$$*.spef,, \
	    $$(call scan_enable_libs,$$*) $$(call scan_enable_view,$$*),$$(TOP_SHIFT_SDC),$$(SCAN_ENABLE_DIR)/$(1)-$$*.log)

$(foreach corner,$(SCAN_ENABLE_CORNERS),scan-enable-$(2)-$(corner)): scan-enable-$(2)-%:
	$$(call scan_enable,$(2),$$*,lsq_top,$$(SCAN_ENABLE_BANK_RUN)/layout/final.v $(3)/layout/final.v, \
	    $(3)/parasitics/$$*.spef,$$(SCAN_ENABLE_BANK_RUN)/parasitics/$$*.spef,$$(call scan_enable_libs,$$*), \
	    $$(TOP_SHIFT_SDC),$$(SCAN_ENABLE_DIR)/$(2)-$$*.log)

scan-enable-$(1): $(foreach corner,$(SCAN_ENABLE_CORNERS),scan-enable-$(1)-$(corner))
scan-enable-$(2): $(foreach corner,$(SCAN_ENABLE_CORNERS),scan-enable-$(2)-$(corner))

$(foreach corner,$(SCAN_ENABLE_CORNERS),scan-enable-$(1)-$(corner) scan-enable-$(2)-$(corner)): THREADS = $$(CHECK_THREADS)
.PHONY: scan-enable-$(1) scan-enable-$(2) $(foreach corner,$(SCAN_ENABLE_CORNERS),scan-enable-$(1)-$(corner) scan-enable-$(2)-$(corner))
endef

$(eval $(call scan_enable_top_rules,lsq_top,flat,$$(SCAN_ENABLE_TOP_RUN)))

scan-enable-lsq_bank: $(foreach corner,$(SCAN_ENABLE_CORNERS),scan-enable-lsq_bank-$(corner))
scan-enable: scan-enable-lsq_bank scan-enable-lsq_top scan-enable-flat

# The bank's shift SDC with scan_en held at 1 again, as in the first release, leaves no path from scan_en to time.
# The bad input runs on the flow's own final netlist and extraction, so that it needs no sign-off run.
$(SCAN_ENABLE_DIR)/bad/lsq_bank_shift_held.sdc: flow/constraints/lsq_bank_shift.sdc
	mkdir -p $(@D)
	cp $< $@
	printf '%s\n' '# scan enable held high' 'set_case_analysis 1 [get_ports scan_en]' >> $@

scan-enable-fails: $(SCAN_ENABLE_DIR)/bad/lsq_bank_shift_held.sdc $(CHECK_DIR)/lsq_bank/chains.txt $(BANK_FINAL_DIR)/lsq_bank.spef
	if $(call scan_enable,lsq_bank,SS,lsq_bank,$(CHECK_DIR)/lsq_bank/lsq_bank.v,$(BANK_FINAL_DIR)/lsq_bank.spef,, \
	    $(call scan_enable_libs,SS),$<,$(SCAN_ENABLE_DIR)/bad/held.log); then \
	    echo "scan enable passed with scan_en held"; exit 1; fi
	grep -q '^scan enable: FAIL .*no timed path from scan_en' $(SCAN_ENABLE_DIR)/bad/held.log
	@echo "scan enable failed with scan_en held, as it must"

$(foreach corner,$(SCAN_ENABLE_CORNERS),scan-enable-lsq_bank-$(corner)) scan-enable-fails: THREADS = $(CHECK_THREADS)

# Spare cells of each final level: where each cluster lies, what it holds, and that every
# spare is in place, of its planned cell, tied at its inputs, open at its outputs and off the chains.
# $(call spare_check,DEF,SETTINGS,MACRO_LEFS,LOG)
spare_check = test -f $(1) || { echo "spares: no layout $(1)"; exit 1; }; \
    DEF_FILE=$(1) SETTINGS=$(2) MACRO_LEFS="$(3)" TECH_LEF=$(TECH_LEF) SC_LEFS="$(SC_LEFS)" \
    $(call view,flow/checks/spares.tcl,$(4)); status=$$?; \
    grep '^FAIL ' $(4) | head -20; sed -n '/^cluster /,/^spares: [0-9]/p' $(4); grep -E '^spares: (PASS|FAIL)' $(4); \
    grep -q '^spares: PASS' $(4) && [ $$status -eq 0 ]

spares-lsq_bank:
	@$(call spare_check,$(BANK_FINAL_DIR)/lsq_bank.def,flow/bank/settings.tcl,$(MACRO_LEFS),$(BANK_DIR)/reports/spares.log)

spares-lsq_top:
	@$(call spare_check,$(TOP_FINAL_DIR)/lsq_top.def,flow/top/settings.tcl,$(MACRO_LEFS) $(BANK_LEF),$(TOP_DIR)/reports/spares.log)

# The bank's final DEF with the first input of one spare NAND moved onto the scan enable.
spares-check-fails:
	test -f $(BANK_FINAL_DIR)/lsq_bank.def || { echo "spares: no layout $(BANK_FINAL_DIR)/lsq_bank.def"; exit 1; }
	mkdir -p $(CHECK_DIR)/bad
	awk '/^NETS / { inside = 1 } /^END NETS/ { inside = 0 } \
	    inside && sub(/ \( spare_c0_nand2_1 A \)/, "") { moved++ } \
	    inside && sub(/^ *- scan_en \(/, "    - scan_en ( spare_c0_nand2_1 A ) (") { moved++ } \
	    { print } END { exit moved != 2 }' $(BANK_FINAL_DIR)/lsq_bank.def > $(CHECK_DIR)/bad/lsq_bank_spare_input.def
	if $(call spare_check,$(CHECK_DIR)/bad/lsq_bank_spare_input.def,flow/bank/settings.tcl,$(MACRO_LEFS), \
	    $(CHECK_DIR)/bad/spares.log); then echo "the spare check passed a spare input on scan_en"; exit 1; fi
	grep -q '^FAIL spare_c0_nand2_1/A is on scan_en' $(CHECK_DIR)/bad/spares.log
	@echo "the spare check failed on the moved spare input, as it must"

checks-bad-inputs: scan-shift-lsq_bank-fails reset-x-fails reset-x-lsq_top-unordered-fails equiv-lsq_bank-fails \
    spares-check-fails

.PHONY: scan-shift-lsq_bank scan-shift-lsq_top scan-shift-lsq_bank-fails reset-x reset-x-lsq_top reset-x-lsq_bank \
    reset-x-lsq_top-unordered-fails reset-x-fails equiv-lsq_bank equiv-lsq_top equiv-lsq_bank-fails checks-bad-inputs scan-enable scan-enable-lsq_bank \
    scan-enable-lsq_top scan-enable-flat scan-enable-fails spares-lsq_bank spares-lsq_top spares-check-fails \
    $(foreach corner,$(SCAN_ENABLE_CORNERS),scan-enable-lsq_bank-$(corner) scan-enable-lsq_top-$(corner) scan-enable-flat-$(corner))
