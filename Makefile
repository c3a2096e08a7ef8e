# Inshore-LSQ: build and checks. The tool layer is in tools/ (tools/README.rst).

SHELL := /bin/bash

include flow/bank/bank.mk
-include flow/views/views.mk
-include flow/top/top.mk
-include flow/handoff/handoff.mk
-include model/model.mk
include flow/checks/checks.mk
include flow/checks/views_check.mk
-include flow/checks/footprint.mk
-include flow/checks/recovery.mk

SIGNOFF ?= signoff
# extra options of the whole sign-off runs, such as --record or --release, and their parallel jobs
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 8
LEVELS  := lsq_bank lsq_top

# sign-off of the sources: lock, design description and bench on the RTL
# Static pattern rules, since make searches no pattern rule for a phony target.
$(addprefix bench-,$(LEVELS)): bench-%: macros
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench --out build/signoff/$*.bench

bench: $(foreach level,$(LEVELS),bench-$(level))

# mutants and coverage of the bench
$(addprefix mutants-,$(LEVELS)): mutants-%: macros
	$(SIGNOFF) run signoff/$*.toml --only mutants -j 4 --out build/signoff/$*.mutants

$(addprefix coverage-,$(LEVELS)): coverage-%: macros
	$(SIGNOFF) run signoff/$*.toml --only coverage -j 4 --out build/signoff/$*.coverage

# constraints and taps of each placed level
early-lsq_bank: $(BANK_DIR)/2_place.odb
	$(SIGNOFF) run signoff/lsq_bank.toml --early $(BANK_DIR)/2_place.def --out build/signoff/lsq_bank.early

early-lsq_top: $(TOP_DIR)/2_place.odb
	$(SIGNOFF) run signoff/lsq_top.toml --early $(TOP_DIR)/2_place.def --out build/signoff/lsq_top.early

# floorplan, scan and SLVT targets of each final level
target_env = TECH_LEF=$(TECH_LEF) SC_LEFS="$(SC_LEFS)"

# $(call target_run,LEVEL,DEF,SETTINGS,MACRO_LEFS,LOG), and target_check, which also prints the verdicts
target_run = LEVEL=$(1) DEF_FILE=$(2) SETTINGS=$(3) MACRO_LEFS="$(4)" $(target_env) $(call view,flow/checks/targets.tcl,$(5))
target_check = $(call target_run,$(1),$(2),$(3),$(4),$(5)); status=$$?; grep -E '^(PASS|FAIL|targets)' $(5); exit $$status

targets-lsq_bank: $(BANK_FINAL_DIR)/lsq_bank.def
	$(call target_check,lsq_bank,$<,flow/bank/settings.tcl,$(MACRO_LEFS),$(BANK_DIR)/reports/targets.log)

targets-lsq_top: $(TOP_FINAL_DIR)/lsq_top.def
	$(call target_check,lsq_top,$<,flow/top/settings.tcl,$(MACRO_LEFS) $(BANK_LEF),$(TOP_DIR)/reports/targets.log)

# The target check must fail on a bank whose first macro is turned to face east.
targets-check-fails: $(BANK_DIR)/2_place.odb
	mkdir -p build/checks
	awk 'done == 0 && /fakeregfile_32x46/ && / N ;$$/ { sub(/ N ;$$/, " FN ;"); done = 1 } { print }' \
	    $(BANK_DIR)/2_place.def > build/checks/turned_macro.def
	if $(call target_run,lsq_bank,build/checks/turned_macro.def,flow/bank/settings.tcl,$(MACRO_LEFS),build/checks/turned_macro.log); \
	    then echo "the target check passed a macro facing east"; exit 1; fi
	grep '^FAIL macros' build/checks/turned_macro.log

# The target check must fail on a bank whose cells are all SLVT.
slvt-check-fails: $(BANK_FINAL_DIR)/lsq_bank.def
	mkdir -p build/checks
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	    inside && $$1 == "-" && $$3 !~ /^(FILL|DECAP|TAPCELL)/ { sub(/_ASAP7_75t_(L|R)$$/, "_ASAP7_75t_SL", $$3) } { print }' \
	    $(BANK_FINAL_DIR)/lsq_bank.def > build/checks/all_slvt.def
	if $(call target_run,lsq_bank,build/checks/all_slvt.def,flow/bank/settings.tcl,$(MACRO_LEFS),build/checks/all_slvt.log); \
	    then echo "the target check passed a bank of SLVT cells"; exit 1; fi
	grep '^FAIL slvt_share' build/checks/all_slvt.log

checks-fail: targets-check-fails slvt-check-fails macros-check-fails

# router violations of each level's last routed stage and slack of its final database, against signoff/pending; the
# power recovery after the ECO swaps cells in place and routes nothing
closure-lsq_bank: $(BANK_FINAL_DIR)/lsq_bank.def
	tclsh flow/checks/closure.tcl lsq_bank $(BANK_DIR)/reports/7_power.rpt $(BANK_DIR)/reports/6_eco_drc.rpt signoff/pending

closure-lsq_top: $(TOP_FINAL_DIR)/lsq_top.def
	tclsh flow/checks/closure.tcl lsq_top $(TOP_DIR)/reports/7_power.rpt $(TOP_DIR)/reports/6_eco_drc.rpt signoff/pending

# The closure check must fail on a missed hold and on one router marker that nothing lists.
closure-check-fails:
	mkdir -p build/checks
	: > build/checks/nothing_pending
	if tclsh flow/checks/closure.tcl lsq_bank tests/cases/closure_missed_hold.rpt tests/cases/closure_one_short.drc \
	    build/checks/nothing_pending; then echo "the closure check passed a missed hold and a short"; exit 1; fi

checks-fail: closure-check-fails scan-enable-fails handoff-parasitics-fails

# flat timing of the top with every bank copy, from the last whole sign-off run of each level: flat-timing-MODE-CORNER
# for lsq_top; flat-timing-LEVEL-MODE-CORNER reads the sign-off run in SIGNOFF_OUT/LEVEL instead
SIGNOFF_OUT ?= build/signoff
flat_words  = $(subst -, ,$*)
flat_level  = $(or $(filter-out func shift SS FF,$(flat_words)),lsq_top)
flat_mode   = $(filter func shift,$(flat_words))
flat_corner = $(filter SS FF,$(flat_words))
flat_timing_env = TOP_NETLIST=$(SIGNOFF_OUT)/$(flat_level)/layout/final.v BANK_NETLIST=$(SIGNOFF_OUT)/lsq_bank/layout/final.v

flat-timing-%:
	mkdir -p build/checks/flat
	$(flat_timing_env) MODE=$(flat_mode) CORNER=$(flat_corner) \
	    LIB_FILES="$(if $(filter SS,$(flat_corner)),$(SLOW_LIB_FILES),$(FAST_LIB_FILES)) $(MACRO_LIBS)" \
	    TOP_SPEF=$(SIGNOFF_OUT)/$(flat_level)/parasitics/$(flat_corner).spef BANK_SPEF=$(SIGNOFF_OUT)/lsq_bank/parasitics/$(flat_corner).spef \
	    SDC_FILES="$(if $(filter func,$(flat_mode)),flow/constraints/lsq_top.sdc flow/constraints/lsq_top_func.sdc,flow/constraints/lsq_top_shift.sdc)" \
	    $(call pnr,flow/checks/flat_timing.tcl,build/checks/flat/$*.log); \
	    status=$$?; grep -E '^(flat timing|port group):' build/checks/flat/$*.log; exit $$status

flat-timing: flat-timing-func-SS flat-timing-func-FF flat-timing-shift-SS flat-timing-shift-FF

# the same figures for the top alone on the bank's views, against which the flat run's port groups are compared
top-timing-%:
	mkdir -p build/checks/flat
	TOP_NETLIST=$(SIGNOFF_OUT)/$(flat_level)/layout/final.v BANK_NETLIST= MODE=$(flat_mode) CORNER=$(flat_corner) \
	    LIB_FILES="$(if $(filter SS,$(flat_corner)),$(SLOW_LIB_FILES),$(FAST_LIB_FILES)) $(MACRO_LIBS) \
	        $(BANK_VIEW_DIR)/lsq_bank_$(if $(filter SS,$(flat_corner)),slow,fast).lib" \
	    TOP_SPEF=$(SIGNOFF_OUT)/$(flat_level)/parasitics/$(flat_corner).spef \
	    SDC_FILES="$(if $(filter func,$(flat_mode)),flow/constraints/lsq_top.sdc flow/constraints/lsq_top_func.sdc,flow/constraints/lsq_top_shift.sdc)" \
	    $(call pnr,flow/checks/flat_timing.tcl,build/checks/flat/top-$*.log); \
	    status=$$?; grep -E '^(flat timing|port group):' build/checks/flat/top-$*.log; exit $$status

port-groups: flat-timing-func-SS flat-timing-func-FF top-timing-func-SS top-timing-func-FF

# Checks of the released layouts, lsq_bank and lsq_top. The top's reset from unknown follows the power-up order, and
# the same run with core_rst_n released first must fail.
release_checks := \
    targets-lsq_bank closure-lsq_bank spares-lsq_bank scan-shift-lsq_bank reset-x-lsq_bank equiv-lsq_bank \
    scan-enable-lsq_bank view-check-lsq_bank \
    flat-timing port-groups targets-lsq_top closure-lsq_top spares-lsq_top scan-shift-lsq_top reset-x-lsq_top \
    reset-x-lsq_top-unordered-fails equiv-lsq_top scan-enable-lsq_top scan-enable-flat view-check-lsq_top \
    view-check-fails footprint-lsq_bank footprint-lsq_top footprint-fails recovery-checks recovery-checks-fail

# the whole sign-off of one level into SIGNOFF_OUT/LEVEL
$(addprefix signoff-,$(LEVELS)): signoff-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/$*

# both levels from their sources, the whole sign-off of each, the bank first since the top's levels check reads its
# run, then the project's own scripts on the released layouts; every step after the layouts runs, and the target fails
# if any of them did. Each step is a make of its own, so that make -n signoff runs none of them.
signoff: macros
	$(MAKE) bank-route bank-final-picture
	$(MAKE) top-route top-final-picture clock-pictures
	status=0; \
	for level in $(LEVELS); do $(MAKE) signoff-$$level || status=1; done; \
	$(MAKE) -k $(release_checks) || status=1; \
	exit $$status

# pictures of each level's clock tree, the clock nets' wires alone
clock_picture = DEF_FILE=$(1) IMAGE=$(2) TECH_LEF=$(TECH_LEF) SC_LEFS="$(SC_LEFS)" MACRO_LEFS="$(3)" \
    $(call view,flow/common/clock_picture.tcl,$(2:.png=.log)) || { tail -20 $(2:.png=.log); exit 1; }

$(BANK_DIR)/reports/clock.png: $(BANK_FINAL_DIR)/lsq_bank.def flow/common/clock_picture.tcl
	$(call clock_picture,$<,$@,$(MACRO_LEFS))

$(TOP_DIR)/reports/clock.png: $(TOP_FINAL_DIR)/lsq_top.def flow/common/clock_picture.tcl
	$(call clock_picture,$<,$@,$(TOP_BLOCK_LEFS))

clock-pictures: $(BANK_DIR)/reports/clock.png $(TOP_DIR)/reports/clock.png

# what CI runs: the sources' checks beside the layout of both levels, then the checks of the layouts
ci: macros
	$(MAKE) -j 2 ci-sources ci-layout
	$(MAKE) ci-checks

ci-sources: bench-lsq_bank bench-lsq_top coverage-lsq_bank coverage-lsq_top mutants-lsq_bank mutants-lsq_top

ci-layout:
	$(MAKE) bank-route bank-picture bank-final-picture
	$(MAKE) top-route top-picture top-final-picture

ci-checks: early-lsq_bank early-lsq_top targets-lsq_bank targets-lsq_top closure-lsq_bank closure-lsq_top \
    equiv-lsq_bank equiv-lsq_top scan-shift-lsq_bank scan-shift-lsq_top reset-x reset-x-lsq_top-unordered-fails \
    spares-lsq_bank spares-lsq_top footprint-lsq_bank footprint-lsq_top footprint-fails checks-fail checks-bad-inputs

.PHONY: signoff clock-pictures $(addprefix signoff-,$(LEVELS)) bench ci ci-sources ci-layout ci-checks checks-fail targets-check-fails \
    slvt-check-fails closure-check-fails flat-timing port-groups \
    $(foreach level,$(LEVELS),bench-$(level) mutants-$(level) coverage-$(level) early-$(level) targets-$(level) closure-$(level))
