# lsq_top pins: every signal pin fixed where release 1.2 has it

# Release 1.2 grouped the South scan pins below their bank columns. The footprint keeps
# those places, and the top's chains are stitched by flop location alone, so nothing
# here needs the grouping again.
source $::env(FLOW_DIR)/top/footprint.tcl
source $::env(FLOW_DIR)/common/footprint_pins.tcl
