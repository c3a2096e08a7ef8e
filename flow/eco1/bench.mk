# ECO 1 on the sources: the patched testbench on the 1.1 RTL, and reset from an unknown state on the patched top
#
#   make eco1-base-bench                        the two reset runs fail on the 1.1 RTL, in the window after the reset
#   make reset-x-lsq_top_eco1                   reset from unknown on the patched RTL, in the power-up order
#   make reset-x-lsq_top_eco1-unordered-fails   the same with core_rst_n released first, which must fail

ifndef PNR_TOOL
include tools/tools.mk
endif
ifndef TECH_LEF
include flow/common/asap7.mk
endif
ifndef check_sim_rtl
include tools/sim.mk
endif

# The patched copies come from eco1-sources (flow/eco1/eco1.mk).
ECO1_SOURCE_DIR ?= build/eco1
ECO1_CHECK_DIR  := build/checks/eco1
ECO1_TB_FILES   := $(addprefix $(ECO1_SOURCE_DIR)/tb/,lsq_ref_model.sv lsq_tb_program.sv lsq_tb.sv)

eco1_design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
ECO1_BASE_RTL := $(call eco1_design_files,design.json)
ECO1_TOP_RTL  := $(call eco1_design_files,designs/lsq_top_eco1.json)

# A run of the patched bench on the 1.1 RTL must fail, and its first forwarding load that hits with forward_disable
# set must be the one presented OFFSET cycles after the readies rose (the load's cycle after the reset plus the
# seven of its result). A failure anywhere else, or none, fails the target.
# $(call eco1_base_run,TEST,OFFSET)
eco1_base_run = log=$(ECO1_CHECK_DIR)/base_$(1).log; \
    $(call check_sim_rtl,lsq_tb,$(ECO1_TB_FILES) $(ECO1_BASE_RTL),,+test=$(1)) > $$log 2>&1; \
    if grep -q '^BENCH PASS' $$log; then echo "$(1): passed on the 1.1 RTL, where it must fail"; exit 1; fi; \
    awk -v test=$(1) -v offset=$(2) ' \
        /readies high from cycle/ { for (i = 1; i < NF; i++) if ($$i == "cycle") ready = $$(i + 1); line = $$0 } \
        /^BENCH FAIL cycle .*: res0 rob [0-9]+ hit with data .*, expected replay/ { \
            print test " on the 1.1 RTL: " line; print test " on the 1.1 RTL: " $$0; found = 1; \
            if ($$4 != ready + offset) print test ": that hit is in cycle " $$4 ", not " ready + offset; \
            exit $$4 != ready + offset } \
        END { if (!found) { print test ": no forwarding hit with forward_disable set"; exit 1 } }' $$log || \
        { tail -5 $$log; exit 1; }

eco1-base-bench: $(ECO1_SOURCE_DIR)/patch.log $(SIM_MACRO_MODELS)
	mkdir -p $(ECO1_CHECK_DIR)
	@$(call eco1_base_run,control_short_reset,9)
	@$(call eco1_base_run,control_long_reset,12)
	@first=$$(grep -m1 '^BENCH FAIL cycle .*: single drain mode: ' $(ECO1_CHECK_DIR)/base_control_long_reset.log); \
	    if [ -z "$$first" ]; then echo "control_long_reset: no drain overlap with drain_single written"; exit 1; fi; \
	    echo "control_long_reset on the 1.1 RTL: $$first"

# Reset from an unknown state on the patched top. Its core side keeps CTRL through a core reset, so the check
# follows the power-up order of the interface.
reset-x-lsq_top_eco1: $(ECO1_SOURCE_DIR)/patch.log $(SIM_MACRO_MODELS)
	$(if $(value reset_x),,$(error $@ needs the reset_x call of flow/checks/checks.mk))
	mkdir -p $(ECO1_CHECK_DIR)
	$(call reset_x,$(ECO1_CHECK_DIR)/reset_x.log, \
	    $(call check_sim_rtl,reset_x_tb,flow/checks/reset_x_tb.sv $(ECO1_TOP_RTL),RESET_POWER_UP_ORDER))

# The 1.1 order, core_rst_n released before the ring reset, leaves the core side's copy unknown.
reset-x-lsq_top_eco1-unordered-fails: $(ECO1_SOURCE_DIR)/patch.log $(SIM_MACRO_MODELS)
	$(if $(value reset_x),,$(error $@ needs the reset_x call of flow/checks/checks.mk))
	mkdir -p $(ECO1_CHECK_DIR)
	if $(call reset_x,$(ECO1_CHECK_DIR)/reset_x_unordered.log, \
	    $(call check_sim_rtl,reset_x_tb,flow/checks/reset_x_tb.sv $(ECO1_TOP_RTL))); then \
	    echo "reset-x passed the patched top with core_rst_n released first"; exit 1; fi
	grep -q '^unknown ' $(ECO1_CHECK_DIR)/reset_x_unordered.log
	@echo "reset-x failed on the patched top with core_rst_n released first, as it must"

.PHONY: eco1-base-bench reset-x-lsq_top_eco1 reset-x-lsq_top_eco1-unordered-fails
