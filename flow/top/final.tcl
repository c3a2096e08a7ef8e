# lsq_top final database: fill, supply connections, router check, then timing on extracted wires

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/top/settings.tcl

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Repair on extracted wires before fill: global routes left the spine crossings and the
# port paths up to some tens of ps from what the routed wires give.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
puts [format "final: routed, setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
repair_routed_timing -rounds 2 -setup_margin 0 -hold_margin 2 \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -route_args [list -bottom_routing_layer $route_bottom -top_routing_layer $route_top]
puts [format "final: repaired, setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the router's patches.
source $::env(FLOW_DIR)/common/save.tcl

drt::check_drc -output_file $::env(REPORT_DIR)/5_final_drc.rpt
puts "final: [check_antennas -report_file $::env(REPORT_DIR)/5_final_antenna.rpt] antenna violations"

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set stage 5_final
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/top/clock_report.tcl
