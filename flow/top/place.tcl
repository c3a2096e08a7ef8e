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

# spine between the bank rows, clear of the port regions at its ends
set die [$block getDieArea]
set spine_bottom [$die yMin]
set spine_top [$die yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[$box yMax] < ([$die yMin] + [$die yMax]) / 2} {
            set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
        } else {
            set spine_top [expr {min($spine_top, [$box yMin])}]
        }
    }
}
set low_y [expr {$spine_bottom / double($dbu) + [lindex $bank_halo 1] + $spare_clearance + $spare_radius / 2}]
set high_y [expr {$spine_top / double($dbu) - [lindex $bank_halo 1] - $spare_clearance - $spare_radius / 2}]
# The clock trunk's fixed buffers stand on the spine's middle line, so clusters keep off it.
set trunk_y [expr {($spine_bottom + $spine_top) / 2.0 / $dbu}]
set trunk_band [expr {$spare_radius / 2 + $spare_clearance}]
set low_x [expr {[$die xMin] / double($dbu) + $port_region_depth + $spare_clearance + $spare_radius}]
set high_x [expr {[$die xMax] / double($dbu) - $port_region_depth - $spare_clearance - $spare_radius}]

# Each unit's cluster goes to the middle of the unit's cells, and its flops to the clock
# that most of the unit's registers take, ahead of any clock gate.
set points {}
foreach unit $spare_units {
    set xs {}
    set ys {}
    set clocks [dict create]
    foreach inst [$block getInsts] {
        if {![string match $unit.* [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set net [$clock_pin getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                set net [[[$iterm getInst] findITerm CLK] getNet]
            }
        }
        dict incr clocks [$net getName]
    }
    if {$xs eq {} || [dict size $clocks] == 0} {
        error "spares: no cells or registers in $unit"
    }
    set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
    set x [expr {min(max($x / double($dbu), $low_x), $high_x)}]
    set y [expr {min(max($y / double($dbu), $low_y), $high_y)}]
    if {abs($y - $trunk_y) < $trunk_band} {
        set y [expr {$y > $trunk_y ? $trunk_y + $trunk_band : $trunk_y - $trunk_band}]
    }
    set clock [lindex [lsort -stride 2 -index 1 -integer -decreasing $clocks] 0]
    lappend points [list $unit $x $y $clock]
}

# Clusters that come too close are pushed apart along the spine.
set points [lsort -real -index 1 $points]
for {set index 1} {$index < [llength $points]} {incr index} {
    lassign [lindex $points [expr {$index - 1}]] - previous_x previous_y
    lassign [lindex $points $index] unit x y clock
    if {abs($x - $previous_x) < $spare_spacing && abs($y - $previous_y) < $spare_spacing} {
        lset points $index 1 [expr {$previous_x + $spare_spacing}]
    }
}

source $::env(FLOW_DIR)/common/spares.tcl
foreach point $points {
    lassign $point unit x y clock
    puts [format "spares: %s at %.1f %.1f, flops on %s" $unit $x $y $clock]
    insert_spare_cluster [string map {u_ {}} $unit] $x $y $spare_cells $spare_tie $spare_tie_inputs [$block findNet $clock]
}

detailed_placement
puts "spares: [fix_spares] clusters fixed"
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
