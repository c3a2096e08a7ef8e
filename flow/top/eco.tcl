# lsq_top ECO on the final database: timing on extracted wires, and where setup or hold
# still fails, repair, route again and fill again

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/top/settings.tcl

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "eco: before, setup WNS %.1f ps, hold WNS %.1f ps" $setup_before $hold_before]

if {$setup_before < 0 || $hold_before < 0} {
    remove_fillers
    repair_routed_timing -setup_margin 0 -hold_margin 0 \
        -extract_args [list -ext_model_file $::env(RCX_RULES)] \
        -route_args [list -bottom_routing_layer $route_bottom -top_routing_layer $route_top]
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
} else {
    puts "eco: nothing to repair"
}

# The database and DEF are written before extraction, which drops the router's patches.
source $::env(FLOW_DIR)/common/save.tcl

drt::check_drc -output_file $::env(REPORT_DIR)/6_eco_drc.rpt
puts "eco: [check_antennas -report_file $::env(REPORT_DIR)/6_eco_antenna.rpt] antenna violations"

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
puts [format "eco: after, setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
set stage 6_eco
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/top/clock_report.tcl
