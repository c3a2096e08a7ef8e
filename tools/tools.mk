# Tool layer: every call of synthesis, place and route, simulation and
# equivalence goes through the variables below.

THREADS ?= 8

SYNTH_TOOL ?= gatesyn
PNR_TOOL   ?= laypnr
SIM_TOOL   ?= poppy
LEC_TOOL   ?= eqcheck
VIEW_TOOL  ?= openroad

# Synthesis: tools/synth.tcl takes its settings from SYNTH_* in the environment.
# $(call synthesize,OUT_DIR) writes OUT_DIR/synth.log and the run record OUT_DIR/run.json.
synthesize = $(SYNTH_TOOL) --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1

SYNTH_SDC_DIR ?= /opt/signoff
SYNTH_EFFORT  ?= medium

# Place and route: one stage script, run to its end in a fresh session.
# $(call pnr,SCRIPT,LOG)
pnr = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1

# Settings of the router that OpenROAD's commands don't reach, sourced by the top's routing stage.
PNR_SETUP ?= tools/pnr_setup.tcl

# Pictures and checks that read a DEF (the router's own database is not readable there).
# $(call view,SCRIPT,LOG)
view = QT_QPA_PLATFORM=offscreen $(VIEW_TOOL) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1

# Simulation. The clock gate and the clock mux are kit cells in the RTL, and
# their behavioural models come from the kit; the macro's from the macro set.
SIM_CELL_MODELS = \
    -v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
    -v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v \
    -v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
    -v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
    -v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_OA_RVT_TT_201020.v
SIM_MACRO_MODELS = $(MACRO_DIR)/verilog/fakeregfile_32x46.v

# $(call simulate,TOP,FILES,SEED)
simulate = $(SIM_TOOL) sim --threads $(THREADS) --timescale 1ns/1ps --top $(1) --seed $(3) $(2) $(SIM_MACRO_MODELS) $(SIM_CELL_MODELS)
