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

# The specification allows SLVT on at most a quarter of the cells, and the repairs reach for
# it first. SLVT cells whose paths keep setup slack to spare go back to LVT, those with the
# most slack first, until the share is down to the aim. The LVT twin has the same layout.
proc setup_slack {inst} {
    set slack 1e9
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set pin_slack [get_property -object_type pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
            if {$pin_slack ne "" && $pin_slack < $slack} {
                set slack $pin_slack
            }
        }
    }
    return $slack
}
set logic_cells 0
set candidates {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(\w+?)_ASAP7_75t_(R|L|SL)$} $master - cell flavour] || [regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
        continue
    }
    incr logic_cells
    if {$flavour eq "SL" && ![$inst isDoNotTouch]} {
        lappend candidates [list $inst [setup_slack $inst] ${cell}_ASAP7_75t_L]
    }
}
set slvt_share_aim 0.24
set slvt_swap_slack 60
set slvt [llength $candidates]
set aim [expr {int($slvt_share_aim * $logic_cells)}]
set swapped 0
foreach entry [lsort -real -decreasing -index 1 $candidates] {
    lassign $entry inst slack twin
    if {$slvt - $swapped <= $aim || $slack < $slvt_swap_slack} {
        break
    }
    if {[replace_cell [$inst getName] $twin]} {
        incr swapped
    }
}
puts [format "final: %d of %d SLVT cells back to LVT, SLVT %.1f%% of %d cells; setup WNS %.1f ps, hold WNS %.1f ps" \
    $swapped $slvt [expr {100.0 * ($slvt - $swapped) / $logic_cells}] $logic_cells \
    [sta::worst_slack -max] [sta::worst_slack -min]]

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
