# lsq_top spine cuts: signals across each cut of the spine by group, against its horizontal tracks

read_db $::env(IN_DB)
source $::env(FLOW_DIR)/top/settings.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# spine and bank columns
set die [$block getDieArea]
set spine_bottom [$die yMin]
set spine_top [$die yMax]
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [string match $bank_pattern [$inst getName]]} {
        lappend banks $inst
        set box [$inst getBBox]
        if {[$box yMax] < ([$die yMin] + [$die yMax]) / 2} {
            set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
        } else {
            set spine_top [expr {min($spine_top, [$box yMin])}]
        }
    }
}
set column_edges {}
foreach inst $banks {
    set box [$inst getBBox]
    if {[$box yMax] < $spine_bottom + 1} {
        lappend column_edges [list [$box xMin] [$box xMax]]
    }
}
set column_edges [lsort -integer -index 0 $column_edges]

# Vertical cuts at the middle of every column and every channel. The middle of a column
# also carries the wires that run along the spine to that column's bank pins.
set cuts {}
for {set column 0} {$column < [llength $column_edges]} {incr column} {
    lassign [lindex $column_edges $column] low high
    lappend cuts [list "column $column" [expr {($low + $high) / 2}]]
    if {$column + 1 < [llength $column_edges]} {
        set next [lindex [lindex $column_edges [expr {$column + 1}]] 0]
        lappend cuts [list "channel $column/[expr {$column + 1}]" [expr {($high + $next) / 2}]]
    }
}

# groups by bank pin, then by top port, then by the top module of a named register
set pin_groups {
    request {ld0_* ld1_* ld_sel* st_* sd_* snp_*}
    commit {rob_* cmt_* cfg_*}
    return {res_* fl_* err_*}
    drain {drq_* drs_* fre_*}
    scan {scan_*}
    clock {core_clk}
    reset {rst_n}
}
set port_groups {
    scan {scan_* test_mode}
    clock {core_clk ring_clk}
    ports {*}
}
set module_groups {
    request u_steer*
    return u_return*
    drain u_drain_seq*
    commit u_fence_tracker*
    ports u_ring_node*
}

proc match_group {groups name} {
    foreach {group patterns} $groups {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $group
            }
        }
    }
    return ""
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# A net is traced through buffers and inverters to what it joins: bank pins, ports and
# the top's cells.
proc net_ends {net} {
    set ends {}
    set nets [list $net]
    set seen [dict create]
    while {$nets ne {}} {
        set nets [lassign $nets current]
        if {[dict exists $seen $current]} {
            continue
        }
        dict set seen $current 1
        foreach bterm [$current getBTerms] {
            lappend ends [list port [$bterm getName]]
        }
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getType] eq "BLOCK"} {
                lappend ends [list bank [[$iterm getMTerm] getName]]
            } elseif {[is_repeater $inst]} {
                foreach other [$inst getITerms] {
                    set other_net [$other getNet]
                    if {$other_net ne "NULL" && [$other_net getSigType] eq "SIGNAL"} {
                        lappend nets $other_net
                    }
                }
            } else {
                lappend ends [list cell [$inst getName] [[$iterm getMTerm] getName]]
            }
        }
    }
    return $ends
}

proc net_group {net} {
    if {[$net getSigType] eq "CLOCK" || [regexp {^(clknet|clock_)} [$net getName]]} {
        return clock
    }
    set ends [net_ends $net]
    foreach end $ends {
        if {[lindex $end 0] eq "bank"} {
            set group [match_group $::pin_groups [lindex $end 1]]
            if {$group ne ""} {
                return $group
            }
        }
    }
    foreach end $ends {
        if {[lindex $end 0] eq "port"} {
            return [match_group $::port_groups [lindex $end 1]]
        }
    }
    set scan_only 1
    foreach end $ends {
        if {[lindex $end 0] eq "cell" && [lindex $end 2] ni {SI SE Q QN}} {
            set scan_only 0
        }
    }
    if {$scan_only} {
        return scan
    }
    foreach end $ends {
        if {[lindex $end 0] eq "cell"} {
            set group [match_group $::module_groups [lindex $end 1]]
            if {$group ne ""} {
                return "$group (top)"
            }
        }
    }
    return "other (top)"
}

# span of every signal net's pins
set crossings [dict create]
set bank_pins [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set low {}
    set high {}
    set into_banks {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set low [expr {$low eq "" ? $x : min($low, $x)}]
        set high [expr {$high eq "" ? $x : max($high, $x)}]
        if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
            lappend into_banks [[$iterm getInst] getName]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set low [expr {$low eq "" ? $x : min($low, $x)}]
        set high [expr {$high eq "" ? $x : max($high, $x)}]
    }
    if {$low eq ""} {
        continue
    }
    set group ""
    foreach cut $cuts {
        lassign $cut name x
        if {$low < $x && $high > $x} {
            if {$group eq ""} {
                set group [net_group $net]
            }
            dict incr crossings "$name|$group"
            dict incr crossings "$name|total"
        }
    }
    foreach bank $into_banks {
        if {$group eq ""} {
            set group [net_group $net]
        }
        dict incr bank_pins "$bank|$group"
        dict incr bank_pins "$bank|total"
    }
}

# Horizontal tracks through the spine at a cut, on the signal layers: those clear of the
# power shapes at the worst x within one M7 strap pitch around the cut, less the layer
# adjustment. A wire can jog between two straps but cannot run through a via stack, so
# the tracks that a strap's stacks cover are lost to every bus that passes it.
lassign [split $signal_layers -] bottom_name top_name
set signal_range [list [[$tech findLayer $bottom_name] getRoutingLevel] [[$tech findLayer $top_name] getRoutingLevel]]
set horizontal_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "HORIZONTAL"
        && [$layer getRoutingLevel] >= [lindex $signal_range 0] && [$layer getRoutingLevel] <= [lindex $signal_range 1]} {
        lappend horizontal_layers $layer
    }
}
set window [expr {round($m7_strap_pitch * $dbu)}]
set sample_step [expr {round($rail_pitch / 4 * $dbu)}]

proc power_boxes {block layer} {
    set boxes {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getBlockVia]
                    if {$via eq "NULL"} {
                        continue
                    }
                    lassign [$sbox getViaXY] via_x via_y
                    foreach box [$via getBoxes] {
                        if {[$box getTechLayer] eq $layer} {
                            lappend boxes [list [expr {$via_x + [$box xMin]}] [expr {$via_y + [$box yMin]}] \
                                [expr {$via_x + [$box xMax]}] [expr {$via_y + [$box yMax]}]]
                        }
                    }
                } elseif {[$sbox getTechLayer] eq $layer} {
                    lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                }
            }
        }
    }
    return $boxes
}

set layer_boxes [dict create]
foreach layer $horizontal_layers {
    dict set layer_boxes [$layer getName] [power_boxes $block $layer]
}

set tracks [dict create]
foreach cut $cuts {
    lassign $cut name x
    foreach layer $horizontal_layers {
        set keep_out [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
        set boxes {}
        foreach box [dict get $layer_boxes [$layer getName]] {
            lassign $box box_x_low box_y_low box_x_high box_y_high
            if {$box_x_high > $x - $window / 2 && $box_x_low < $x + $window / 2
                && $box_y_high > $spine_bottom && $box_y_low < $spine_top} {
                lappend boxes $box
            }
        }
        set track_ys {}
        foreach y [[$block findTrackGrid $layer] getGridY] {
            if {$y > $spine_bottom && $y < $spine_top} {
                lappend track_ys $y
            }
        }
        set clear [llength $track_ys]
        for {set sample [expr {$x - $window / 2}]} {$sample <= $x + $window / 2} {incr sample $sample_step} {
            set free 0
            foreach y $track_ys {
                set blocked 0
                foreach box $boxes {
                    if {$sample >= [lindex $box 0] && $sample <= [lindex $box 2]
                        && $y > [lindex $box 1] - $keep_out && $y < [lindex $box 3] + $keep_out} {
                        set blocked 1
                        break
                    }
                }
                if {!$blocked} {
                    incr free
                }
            }
            set clear [expr {min($clear, $free)}]
        }
        dict set tracks $name [$layer getName] \
            [list [llength $track_ys] $clear [expr {int($clear * (1.0 - $route_adjustment))}]]
    }
}

# report
set groups {request return drain commit scan clock reset ports "request (top)" "return (top)" "drain (top)"
    "commit (top)" "ports (top)" "other (top)"}
puts [format "spine_cut: spine %.2f to %.2f um, %d cuts, adjustment %.2f" \
    [expr {$spine_bottom / double($dbu)}] [expr {$spine_top / double($dbu)}] [llength $cuts] $route_adjustment]
foreach cut $cuts {
    lassign $cut name x
    set line [format "spine_cut: %-12s x %7.2f  signals %5d " $name [expr {$x / double($dbu)}] \
        [expr {[dict exists $crossings "$name|total"] ? [dict get $crossings "$name|total"] : 0}]]
    foreach group $groups {
        if {[dict exists $crossings "$name|$group"]} {
            append line [format " %s %d," $group [dict get $crossings "$name|$group"]]
        }
    }
    puts [string trimright $line ,]
    set line [format "spine_cut: %-12s tracks" $name]
    set usable 0
    dict for {layer counts} [dict get $tracks $name] {
        lassign $counts all clear adjusted
        append line [format " %s %d/%d/%d," $layer $all $clear $adjusted]
        incr usable $adjusted
    }
    puts [format "%s usable %d" [string trimright $line ,] $usable]
}
foreach inst $banks {
    set name [$inst getName]
    set line [format "spine_cut: %-8s pins %4d " $name [dict get $bank_pins "$name|total"]]
    foreach group $groups {
        if {[dict exists $bank_pins "$name|$group"]} {
            append line [format " %s %d," $group [dict get $bank_pins "$name|$group"]]
        }
    }
    puts [string trimright $line ,]
}
