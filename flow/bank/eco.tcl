# lsq_bank ECO on the routed database: repair on extracted wires, then reroute what changed

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/bank/settings.tcl

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
set stage 6_1_before
source $::env(FLOW_DIR)/common/report.tcl

# cells and their nets before the repair
set before [dict create]
foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend nets [[$iterm getNet] getName]
        }
    }
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

# Repair runs only where an end misses its margin, so a database that meets both
# comes through unchanged.
remove_fillers
global_route -start_incremental
repair_design
if {[sta::worst_slack -max] < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin
}
if {[sta::worst_slack -min] < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin
}

# Cells that kept their master are locked while the new and resized ones are legalized.
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
    }
}
detailed_placement
foreach inst $kept {
    $inst setPlacementStatus PLACED
}

# nets whose pins changed lose their wires
set touched [dict create]
set changes [dict create new 0 resized 0 moved 0 removed 0]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        dict incr changes new
    } else {
        lassign [dict get $before $name] master location
        if {$master ne [[$inst getMaster] getName]} {
            dict incr changes resized
        } elseif {$location ne [$inst getLocation]} {
            dict incr changes moved
        } else {
            continue
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            dict set touched [[$iterm getNet] getName] 1
        }
    }
}
dict for {name entry} $before {
    if {[$block findInst $name] eq "NULL" && ![string match FILLER_* $name]} {
        dict incr changes removed
        foreach net [lindex $entry 2] {
            dict set touched $net 1
        }
    }
}
set rewired 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rewired
    }
}
puts "eco: [dict get $changes new] cells new, [dict get $changes resized] resized, [dict get $changes moved] moved,\
    [dict get $changes removed] removed, $rewired nets to route again"

global_route -end_incremental
detailed_route -bottom_routing_layer $route_bottom -top_routing_layer $route_top \
    -output_drc $::env(REPORT_DIR)/6_eco_drc.rpt -verbose 1
puts "eco: [check_antennas -report_file $::env(REPORT_DIR)/6_eco_antenna.rpt] antenna violations"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

source $::env(FLOW_DIR)/common/save.tcl

drt::check_drc -output_file $::env(REPORT_DIR)/6_eco_check_drc.rpt
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
set stage 6_eco
source $::env(FLOW_DIR)/common/report.tcl
