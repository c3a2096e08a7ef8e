# lsq_top placement: timing-driven global placement, port buffers, repair, legal placement

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/top/settings.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal $signal_layers -clock $clock_layers

# The spine's crowded places are pin-bound on M2 and M3 (the drain sequencer's response select, the West port
# registers), so every cell keeps a site free on each side.
set_placement_padding -global -left $place_padding -right $place_padding
global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
improve_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set stage 2_place
source $::env(FLOW_DIR)/common/report.tcl

source $::env(FLOW_DIR)/common/save.tcl

# spine use, threshold voltages and a routing estimate
source $::env(FLOW_DIR)/top/report.tcl
