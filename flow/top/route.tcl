# lsq_top routing: global route, repair on its wires, detailed route on M2-M7 under the power mesh

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/top/settings.tcl

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

source $::env(FLOW_DIR)/common/overflow.tcl
set congestion_report $::env(REPORT_DIR)/congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report -verbose
stop_on_overflow $congestion_report first

estimate_parasitics -global_routing
set stage 4_1_global_route
source $::env(FLOW_DIR)/common/report.tcl

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
stop_on_overflow $congestion_report "after repair"

estimate_parasitics -global_routing
set stage 4_2_repair
source $::env(FLOW_DIR)/common/report.tcl

# detailed route
detailed_route -bottom_routing_layer $route_bottom -top_routing_layer $route_top \
    -output_drc $::env(REPORT_DIR)/4_route_drc.rpt -verbose 1
puts "route: [detailed_route_num_drvs] router violations"
puts "route: [check_antennas -report_file $::env(REPORT_DIR)/4_route_antenna.rpt] antenna violations"

source $::env(FLOW_DIR)/common/save.tcl
