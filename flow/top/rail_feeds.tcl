# lsq_top: rail feeds next to the clock tree's buffers
#
# The floorplan keeps a spine rail's stack up to the M7 straps at every other strap pair only, so a spine rail is fed
# every 21.6 um (flow/top/pdn.tcl). A clock buffer draws ten to a hundred times the current of its neighbours, and on
# such a rail sign-off's IR drop rose to 15 mV (2.2%) at a single leaf buffer, against about 3 mV on the rails around
# it. After the tree is placed, each rail under a clock buffer or inverter gets back the stacks at the strap pairs on
# either side of the cell that the floorplan took off. Each restored stack is a copy of the rail's stack at the
# neighbouring pair, moved by one pair pitch, so it is the stack that the grid generator first made there.
#
# Uses m7_strap_pitch and bank_halo from the settings; prints "rail feeds:" with the counts.

proc rail_feed_boxes {net} {
    # boxes of the rail stacks (M2 to M7 vias, and the M3 to M6 pieces between them), by their centre
    set boxes [dict create]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL" || ![regexp {^(VIA23|VIA34|VIA45|via5_6|via6_7)_} [$via getName]]} {
                    continue
                }
                lassign [$box getViaXY] x y
            } elseif {[[$box getTechLayer] getName] in {M3 M4 M5 M6}} {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            } else {
                continue
            }
            dict lappend boxes "$x $y" $box
        }
    }
    return $boxes
}

proc restore_rail_feeds {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pair_step [expr {round($::m7_strap_pitch * $dbu)}]
    set nets [list [$block findNet VDD] [$block findNet VSS]]
    set stacks [dict create]
    foreach net $nets {
        dict set stacks [$net getName] [rail_feed_boxes $net]
    }
    # stack centres by net and rail
    set rails [dict create]
    foreach net $nets {
        dict for {key boxes} [dict get $stacks [$net getName]] {
            lassign $key x y
            dict lappend rails "[$net getName] $y" $x
        }
    }

    # the spine's rails, without the rows in the banks' halo, as the floorplan cut them
    set halo_step [expr {round([lindex $::bank_halo 1] * $dbu)}]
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

    set cells 0
    set restored 0
    set done [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^(BUF|INV)} [$master getName]]} {
            continue
        }
        set drives_clock 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
                set drives_clock 1
            }
        }
        if {!$drives_clock} {
            continue
        }
        incr cells
        set box [$inst getBBox]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        foreach rail_y [list [$box yMin] [$box yMax]] {
            if {$rail_y <= $spine_bottom + $halo_step || $rail_y >= $spine_top - $halo_step} {
                continue
            }
            foreach net $nets {
                set name [$net getName]
                if {![dict exists $rails "$name $rail_y"]} {
                    continue
                }
                set xs [lsort -integer -unique [dict get $rails "$name $rail_y"]]
                # the rail's nominal stack places are the kept ones and those a pair pitch beside them
                set base [lindex $xs 0]
                set left [expr {$base + int(floor(double($centre - $base) / $pair_step)) * $pair_step}]
                foreach place [list $left [expr {$left + $pair_step}]] {
                    if {[dict exists $done "$name $rail_y $place"]} {
                        continue
                    }
                    # a place with a stack at or near it keeps what it has
                    set near 0
                    foreach x $xs {
                        if {abs($x - $place) < $pair_step / 2} {
                            set near 1
                        }
                    }
                    if {$near} {
                        continue
                    }
                    set source ""
                    foreach candidate [list [expr {$place - $pair_step}] [expr {$place + $pair_step}]] {
                        if {[lsearch -exact -integer $xs $candidate] >= 0} {
                            set source $candidate
                            break
                        }
                    }
                    if {$source eq ""} {
                        continue
                    }
                    set shift [expr {$place - $source}]
                    foreach old [dict get $stacks $name "$source $rail_y"] {
                        set swire [$old getSWire]
                        set type [$old getWireShapeType]
                        if {[$old isVia]} {
                            lassign [$old getViaXY] x y
                            odb::dbSBox_create $swire [$old getBlockVia] [expr {$x + $shift}] $y $type
                        } else {
                            odb::dbSBox_create $swire [$old getTechLayer] [expr {[$old xMin] + $shift}] [$old yMin] \
                                [expr {[$old xMax] + $shift}] [$old yMax] $type
                        }
                    }
                    dict set done "$name $rail_y $place" 1
                    incr restored
                }
            }
        }
    }
    puts "rail feeds: $restored rail stacks restored next to $cells clock buffers and inverters"
}

restore_rail_feeds
