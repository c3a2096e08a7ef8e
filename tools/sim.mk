# Simulator calls of the project's own checks (flow/checks/checks.mk). Every register
# starts unknown, as the simulator's four-state default has it. Netlists run without
# the cells' timing paths and checks.

CHECK_THREADS ?= 4

# $(call check_sim_rtl,TOP,FILES,DEFINES,PLUSARGS)
check_sim_rtl = $(SIM_TOOL) sim --threads $(CHECK_THREADS) --timescale 1ns/1ps --top $(1) \
    $(foreach define,$(3),-D$(define)) $(2) $(SIM_MACRO_MODELS) $(SIM_CELL_MODELS) $(4)

# $(call check_sim_gates,TOP,FILES,CELL_MODELS,DEFINES,PLUSARGS)
check_sim_gates = $(SIM_TOOL) sim --threads $(CHECK_THREADS) --timescale 1ns/1ps -nospecify --top $(1) \
    $(foreach define,$(4),-D$(define)) $(2) -v $(3) $(SIM_MACRO_MODELS) $(5)
