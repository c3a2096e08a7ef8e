# Power recovery on the routed database: cells with setup slack to spare take the next higher threshold voltage

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/open.tcl
source $::env(SETTINGS)

set block [ord::get_db_block]
set db [ord::get_db]

# Timing on sign-off's extraction of the ECO's layout. The router's own extraction counts no via resistance, and on
# a first run of this stage it read a path into u_bank0 14 ps better than sign-off did once its buffers had swapped.
# The swaps keep every cell's outline and pins, so the wires stay as extracted. The port budgets count from the
# register nearest the mean clock arrival, chosen again on these wires.
read_spef $::env(SPEF_FILE)
read_constraints

# hold in the shift mode, where the test clock mux gives the ring node core_clk
proc shift_hold {} {
    read_sdc $::env(SHIFT_SDC_FILE)
    set hold [sta::worst_slack -min]
    unset_case_analysis [get_ports {scan_en test_mode}]
    read_constraints
    return $hold
}
set shift [expr {[info exists ::env(SHIFT_SDC_FILE)] && $::env(SHIFT_SDC_FILE) ne ""}]
if {$shift} {
    set shift_hold_before [shift_hold]
}

set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "power: before, setup WNS %.1f ps, hold WNS %.1f ps%s" $setup_before $hold_before \
    [expr {$shift ? [format ", shift hold WNS %.1f ps" $shift_hold_before] : ""}]]

# endpoints already under the margin, which must not lose more
set under_margin [dict create]
foreach path_end [find_timing_paths -path_delay max -slack_max $power_setup_margin -group_path_count 100000 \
                      -endpoint_path_count 1] {
    dict set under_margin [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
}

# Cells left alone

# clock cells: buffers, inverters, clock gates, delay buffers and the registers, every cell with a pin on a clock
set kept [dict create]
set kept_clock 0
foreach inst [get_cells *] {
    foreach pin [get_pins -of_objects $inst] {
        if {[sta::is_clock $pin]} {
            dict set kept [[sta::sta_to_db_inst $inst] getName] clock
            incr kept_clock
            break
        }
    }
}

# Paths between the levels. Each entry of power_keep_paths names where a cone starts, the level's own ports or the
# pins of a block's instances, and which of them: its cells back to the registers on one side, or on to the next
# register or port on the other, keep their flavour. A swap there would spend the flat margin, which neither level's
# own timing sees in full.
proc combinational {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && ![$master isSequential]}
}
proc keep_cone {source side} {
    set nets {}
    if {$source eq "ports"} {
        foreach bterm [$::block getBTerms] {
            if {[$bterm getIoType] eq [string toupper $side] && [$bterm getNet] ne "NULL"} {
                lappend nets [$bterm getNet]
            }
        }
        set backward [expr {$side eq "output"}]
    } else {
        foreach inst [$::block getInsts] {
            if {[[$inst getMaster] getName] ne $source} {
                continue
            }
            foreach iterm [$inst getITerms] {
                if {($side eq "output" ? [$iterm isOutputSignal] : [$iterm isInputSignal]) && [$iterm getNet] ne "NULL"} {
                    lappend nets [$iterm getNet]
                }
            }
        }
        set backward [expr {$side eq "input"}]
    }
    set count 0
    set walked [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $walked [$net getName]] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        dict set walked [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {($backward ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]) || ![combinational $inst]} {
                continue
            }
            if {![dict exists $::kept [$inst getName]]} {
                dict set ::kept [$inst getName] path
                incr count
            }
            foreach next [$inst getITerms] {
                if {($backward ? [$next isInputSignal] : [$next isOutputSignal]) && [$next getNet] ne "NULL"} {
                    lappend nets [$next getNet]
                }
            }
        }
    }
    return $count
}
set kept_paths {}
foreach {source side} $power_keep_paths {
    lappend kept_paths "[keep_cone $source $side] from the $side [expr {$source eq "ports" ? "ports" : "pins of $source"}]"
}

# spares and cells that no repair may touch
set kept_spares 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [$inst isDoNotTouch]} {
        if {![dict exists $kept [$inst getName]]} {
            dict set kept [$inst getName] spare
            incr kept_spares
        }
    }
}
puts "power: left alone $kept_clock clock cells, [join $kept_paths {, }], $kept_spares spares"

# the twin of another threshold voltage, where it has the same outline and is not barred
proc twin {master flavour} {
    if {![regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] "_ASAP7_75t_$flavour" name]} {
        return NULL
    }
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
            return NULL
        }
    }
    set other [$::db findMaster $name]
    if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
        return NULL
    }
    return $other
}

# Worst setup slack at the outputs of a cell and of its neighbours: the cells that it drives, whose output slews follow
# its own whichever input a path takes, and the drivers of its inputs, which see its new pin capacitance.
proc output_slack {inst} {
    set slack 1e30
    foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "direction == output"] {
        set pin_slack [get_property $pin slack_max]
        if {[string is double -strict $pin_slack]} {
            set slack [expr {min($slack, $pin_slack)}]
        }
    }
    return $slack
}
proc neighbours {inst} {
    set found [list $inst]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [[$iterm getNet] getITerms] {
            set cell [$other getInst]
            if {$cell ne $inst && ([$iterm isOutputSignal] ? [$other isInputSignal] : [$other isOutputSignal])
                    && ![[$cell getMaster] isBlock]} {
                lappend found $cell
            }
        }
    }
    return $found
}
proc reach_slack {cells} {
    set slack 1e30
    foreach cell $cells {
        set slack [expr {min($slack, [output_slack $cell])}]
    }
    return $slack
}

# cells on the signal nets of the given cells
proc near {cells} {
    set found [dict create]
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [[$iterm getNet] getITerms] {
                dict set found [[$other getInst] getName] [$other getInst]
            }
        }
    }
    return [dict values $found]
}

# Every swapped cell on a path that ends under the margin, or under its own slack before the stage, takes its old
# master back. A path with no swapped cell of its own has lost its slack through a new load or a slower side input,
# which moves the slews along it, so the swapped cells on the nets of its cells are taken back instead, and failing
# those the ones a net further. Returns the count taken back.
proc take_back {kind floor swapped_name} {
    upvar $swapped_name swapped
    set taken 0
    set slack_limit [expr {$kind eq "max" ? $::power_setup_margin : $floor}]
    foreach path_end [find_timing_paths -path_delay $kind -slack_max $slack_limit -group_path_count 100000 \
                          -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        set endpoint [get_full_name [get_property $path_end endpoint]]
        if {$kind eq "max" && [dict exists $::under_margin $endpoint] && $slack >= [dict get $::under_margin $endpoint]} {
            continue
        }
        set cells {}
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {![$pin is_top_level_port]} {
                lappend cells [sta::sta_to_db_inst [$pin instance]]
            }
        }
        for {set radius 0} {$radius <= 2} {incr radius} {
            set names [lmap cell $cells {expr {[dict exists $swapped [$cell getName]] ? [$cell getName] : [continue]}}]
            if {[llength $names]} {
                break
            }
            set cells [near $cells]
        }
        foreach name $names {
            if {[dict exists $swapped $name]} {
                [$::block findInst $name] swapMaster [dict get $swapped $name]
                dict unset swapped $name
                incr taken
            }
        }
    }
    return $taken
}

# Swaps

set swap_file [open $::env(REPORT_DIR)/7_power_swaps.tsv w]
puts $swap_file "step\tinstance\tfrom\tto"
set step 0
foreach {from to} $power_steps {
    incr step
    set candidates {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict exists $kept [$inst getName]] || ![string match *_ASAP7_75t_$from $master]
                || [regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
            continue
        }
        if {[twin [$inst getMaster] $to] ne "NULL"} {
            lappend candidates $inst
        }
    }

    # One cell at a time, the slackest first, and a swap stays only where the slack around the cell keeps the margin.
    # Paths that cross several swapped cells are checked again at the end.
    set order {}
    foreach inst $candidates {
        lappend order [list $inst [reach_slack [neighbours $inst]]]
    }
    set swapped [dict create]
    set taken 0
    foreach entry [lsort -real -decreasing -index 1 $order] {
        lassign $entry inst
        set around [neighbours $inst]
        if {[reach_slack $around] < $power_setup_margin} {
            continue
        }
        set master [$inst getMaster]
        $inst swapMaster [twin $master $to]
        if {[reach_slack $around] < $power_setup_margin} {
            $inst swapMaster $master
        } else {
            dict set swapped [$inst getName] $master
        }
    }
    while {[set back [take_back max 0 swapped]] > 0} {
        incr taken $back
    }
    while {[sta::worst_slack -min] < $hold_before && [set back [take_back min $hold_before swapped]] > 0} {
        incr taken $back
    }

    dict for {name master} $swapped {
        puts $swap_file "$step\t$name\t[$master getName]\t[[[$block findInst $name] getMaster] getName]"
    }
    puts [format "power: step %d, %s to %s, %d of %d candidates swapped, %d taken back, setup WNS %.1f ps, hold WNS %.1f ps" \
        $step $from $to [dict size $swapped] [llength $candidates] $taken [sta::worst_slack -max] [sta::worst_slack -min]]
}
close $swap_file

# Checks

set setup_after [sta::worst_slack -max]
set hold_after [sta::worst_slack -min]
set failed {}
# A swapped cell's input capacitance differs a little from its twin's, which moves a path that it only loads by a few
# hundredths of a ps, so the setup checks allow 0.1 ps.
set tolerance 0.1
if {$setup_after < min($setup_before, $power_setup_margin) - $tolerance} {
    lappend failed [format "setup WNS %.1f ps under %.1f ps" $setup_after [expr {min($setup_before, $power_setup_margin)}]]
}
if {$hold_after < $hold_before} {
    lappend failed [format "hold WNS %.1f ps under %.1f ps" $hold_after $hold_before]
}
foreach path_end [find_timing_paths -path_delay max -slack_max $power_setup_margin -group_path_count 100000 \
                      -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set floor [expr {[dict exists $under_margin $endpoint] ? [dict get $under_margin $endpoint] : $power_setup_margin}]
    if {[get_property $path_end slack] < $floor - $tolerance} {
        lappend failed [format "%s at %.1f ps" $endpoint [get_property $path_end slack]]
    }
}

# Fill of the new implant, since the fill beside a swapped cell was chosen for its old flavour
remove_fillers
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

source $::env(FLOW_DIR)/common/save.tcl

set stage 7_power
source $::env(FLOW_DIR)/common/report.tcl
if {$shift} {
    set shift_hold_after [shift_hold]
    if {$shift_hold_after < $shift_hold_before} {
        lappend failed [format "shift hold WNS %.1f ps under %.1f ps" $shift_hold_after $shift_hold_before]
    }
}
puts [format "power: after, setup WNS %.1f ps, hold WNS %.1f ps%s" $setup_after $hold_after \
    [expr {$shift ? [format ", shift hold WNS %.1f ps" $shift_hold_after] : ""}]]
if {[llength $failed]} {
    error "power: [join $failed {; }]"
}
