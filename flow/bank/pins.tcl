# lsq_bank pins: every signal pin fixed where release 1.2 has it

source $::env(FLOW_DIR)/bank/footprint.tcl
source $::env(FLOW_DIR)/common/footprint_pins.tcl
