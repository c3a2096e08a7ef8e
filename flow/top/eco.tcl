# lsq_top ECO on the final database: timing on extracted wires, and where setup or hold
# still fails, repair, route again and fill again

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/top/settings.tcl

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# The port budgets count from the register nearest the mean clock arrival, which is chosen again on the extracted
# wires. Taken from the estimates at the start of the session, it read the worst port path 13 ps better.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# The swaps below are judged on the final layout as sign-off extracts it. On the spine crossings into the far banks
# sign-off read 20 ps less setup than this extraction, mostly in the vias of their long wires.
read_spef $::env(SPEF_FILE)
read_constraints
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "eco: before, setup WNS %.1f ps, hold WNS %.1f ps" $setup_before $hold_before]

# Timing repair leaves the banks' input pins out of its endpoints, so a missed or tight path into a bank keeps its
# slow cells. Those cells, the launching register included, get the SLVT flavour of the same size, which keeps the
# footprint and the routes as they are. The scan flops are barred from repair only so that it adds none.
proc slvt_master {master} {
    if {![regsub {_ASAP7_75t_(L|R)$} [$master getName] {_ASAP7_75t_SL} name]} {
        return NULL
    }
    if {![$master isSequential]} {
        foreach pattern $::env(DONT_USE_CELLS) {
            if {[string match $pattern $name]} {
                return NULL
            }
        }
    }
    return [[ord::get_db] findMaster $name]
}

# A swap that takes hold below the floor (ps) is taken back. Sign-off read hold 0.9 ps worse than the flow did.
set eco_hold_floor 5
# hold that the ECO repairs to, in both modes (ps)
set eco_hold_target 8

# SLVT share of the logic cells, counted as the target check counts it; the swap stops at the cap
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(FILL|DECAP|TAPCELL)} $name]} {
        continue
    }
    incr logic_cells
    if {[string match *_SL $name]} {
        incr slvt_cells
    }
}
set slvt_limit [expr {int(floor($eco_slvt_cap * $logic_cells / 100.0))}]
puts [format "eco: %d of %d cells SLVT (%.2f%%), the swap stops at %d (%.1f%%)" $slvt_cells $logic_cells \
    [expr {100.0 * $slvt_cells / $logic_cells}] $slvt_limit $eco_slvt_cap]
for {set round 1} {$round <= 3} {incr round} {
    set swapped 0
    foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                          -slack_max $eco_swap_margin -corner slow] {
        foreach point [get_property $path_end points] {
            set inst [$block findInst [get_full_name [get_property [get_property $point pin] instance]]]
            if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
                continue
            }
            set old_master [$inst getMaster]
            set master [slvt_master $old_master]
            if {$master eq "NULL" || $slvt_cells >= $slvt_limit} {
                continue
            }
            $inst swapMaster $master
            if {[sta::worst_slack -min] < $eco_hold_floor} {
                $inst swapMaster $old_master
            } else {
                incr swapped
                incr slvt_cells
            }
        }
    }
    puts [format "eco: SLVT swap round %d, %d cells, setup WNS %.1f ps, hold WNS %.1f ps, SLVT %.2f%%" $round $swapped \
        [sta::worst_slack -max] [sta::worst_slack -min] [expr {100.0 * $slvt_cells / $logic_cells}]]
    if {$swapped == 0} {
        break
    }
}

# Setup under the target is repaired on the routed layout, since the SLVT swap cannot speed a long wire from a pin
# (scan_in[56] to u_bank6 read +27.6 ps at sign-off on one 1.3 top). Hold under the target is repaired too: the
# closure keeps at least the +6.6 ps that sign-off read on run 11, and
# sign-off read the routed top's hold as the flow did.
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
if {$setup_before < $eco_setup_target || $hold_before < $eco_hold_target} {
    remove_fillers
    repair_routed_timing -setup_margin $eco_setup_target -hold_margin $eco_hold_target \
        -extract_args [list -ext_model_file $::env(RCX_RULES)] \
        -route_args [list -bottom_routing_layer $route_bottom -top_routing_layer $route_top]
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
} else {
    puts "eco: nothing to repair"
}

# Hold in the shift mode, where the test clock mux gives the ring node core_clk, which the layout constraints leave
# out. A repair here is timed on the shift constraints alone, and on an earlier top it took 12 ps of functional setup
# from the drain sequencer, so it runs only under the hold target.
read_sdc $::env(SHIFT_SDC_FILE)
set shift_hold [sta::worst_slack -min]
puts [format "eco: shift mode, hold WNS %.1f ps" $shift_hold]
if {$shift_hold < $eco_hold_target} {
    remove_fillers
    repair_routed_timing -setup_margin 0 -hold_margin $eco_hold_target \
        -extract_args [list -ext_model_file $::env(RCX_RULES)] \
        -route_args [list -bottom_routing_layer $route_bottom -top_routing_layer $route_top]
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    puts [format "eco: shift mode, hold WNS %.1f ps after repair" [sta::worst_slack -min]]
}
unset_case_analysis [get_ports {scan_en test_mode}]
read_constraints

# The port regions guide placement, and every stage before this one keeps their registers inside them. OpenROAD's
# legality check read 423 of the 666 members as placed outside their region, though each lies inside its region's box
# in both tools' databases, so the final database leaves the regions and groups out.
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# The M6 reserve bands run across the channels, where each channel's strap pair drops a stack from every rail to M7.
# Those stacks' M6 pads sit in the bands or next to their edges, which the router lists as supply shapes too close to
# a blockage (DRT-9916, 36 of them). The routed signals kept out of the whole band; the final database's bands stop
# short of each strap pair outside the banks, so that they name only tracks a bus can take.
set m6 [[ord::get_db_tech] findLayer M6]
set die [$block getDieArea]
set clearance [expr {round(0.2 * [$block getDbUnitsPerMicron])}]
set columns {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
                lappend columns [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
            }
        }
    }
}
set columns [lsort -unique -integer -index 0 $columns]
set banks [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
set trimmed 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m6 || [$box xMin] != [$die xMin] || [$box xMax] != [$die xMax]} {
        continue
    }
    lassign [list [$box yMin] [$box yMax]] low high
    set cuts {}
    foreach column $columns {
        lassign $column left right
        set over_bank 0
        foreach bank $banks {
            if {$left >= [$bank xMin] && $right <= [$bank xMax]} {
                set over_bank 1
            }
        }
        if {!$over_bank} {
            lappend cuts $column
        }
    }
    odb::dbObstruction_destroy $obstruction
    set start [$die xMin]
    foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut left right
        if {$left > $start} {
            odb::dbObstruction_create $block $m6 $start $low $left $high
        }
        set start [expr {max($start, $right)}]
    }
    if {$start < [$die xMax]} {
        odb::dbObstruction_create $block $m6 $start $low [$die xMax] $high
    }
    incr trimmed
}
puts "eco: $trimmed M6 reserve bands stop short of the strap pairs outside the banks"

# The database and DEF are written before extraction, which drops the router's patches.
source $::env(FLOW_DIR)/common/save.tcl

drt::check_drc -output_file $::env(REPORT_DIR)/6_eco_drc.rpt
puts "eco: [check_antennas -report_file $::env(REPORT_DIR)/6_eco_antenna.rpt] antenna violations"

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
puts [format "eco: after, setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
set stage 6_eco
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/top/clock_report.tcl
