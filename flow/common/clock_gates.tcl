# Clock gates and leaf buffers of a clock tree

# centre of the input pins on a net, or an empty list
proc sink_centre {net} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] - x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc place_on_row {inst x y} {
    set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
    $inst setLocation [expr {int($x)}] [expr {int($y) - int($y) % $row_height}]
    $inst setPlacementStatus PLACED
}

# Every clock gate moves to the centre of what it drives, so that the tree below it starts
# where its registers are. A gate with at most direct_fanout sinks takes small_cell and drives
# them itself; the others take cell. Returns the gated nets that need a tree of their own.
proc place_clock_gates {cell {small_cell ""} {direct_fanout 0}} {
    set db [ord::get_db]
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]] || [$inst isFixed]} {
            continue
        }
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set centre [sink_centre $net]
        if {$centre eq {}} {
            continue
        }
        set sinks [llength [lsearch -all [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]]
        if {$sinks <= $direct_fanout} {
            $inst swapMaster [$db findMaster $small_cell]
        } else {
            $inst swapMaster [$db findMaster $cell]
            lappend nets $net
        }
        place_on_row $inst {*}$centre
    }
    return $nets
}

# Buffers that drive registers directly take the threshold voltage flavour given (R, L or SL).
# Fixed trunk cells and buffers that drive a block's pins stay as they are. Returns the number
# swapped.
proc swap_leaf_buffers {flavour} {
    set db [ord::get_db]
    set swapped 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set registers 0
        set blocks 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$master getType] eq "BLOCK"} {
                incr blocks
            } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
                incr registers
            }
        }
        if {$driver eq "" || $registers == 0 || [$driver isFixed] || $blocks > 0
            || ![string match BUF* [[$driver getMaster] getName]]} {
            continue
        }
        regsub {_ASAP7_75t_[A-Z]+$} [[$driver getMaster] getName] "_ASAP7_75t_$flavour" name
        set master [$db findMaster $name]
        if {$master ne "NULL" && $master ne [$driver getMaster]} {
            $driver swapMaster $master
            incr swapped
        }
    }
    return $swapped
}

# A gate whose tree begins with a single buffer above its leaves drives those leaves itself,
# sized up to large_cell where there is more than one, which takes a stage off every gated
# register. Returns the number of buffers removed.
proc bypass_gate_roots {large_cell} {
    set block [ord::get_db_block]
    set removed 0
    set gates [lsearch -all -inline -glob [lmap inst [$block getInsts] {
        expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : ""}}] ?*]
    foreach inst $gates {
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set loads [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
        if {[llength $loads] != 1} {
            continue
        }
        set root [[lindex $loads 0] getInst]
        if {![string match BUF* [[$root getMaster] getName]] || [$root isFixed]} {
            continue
        }
        # A buffer that drives registers itself is the gate's only leaf and stays.
        set root_net [[$root findITerm Y] getNet]
        set moved {}
        set registers 0
        foreach iterm [$root_net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend moved $iterm
                if {[[[$iterm getInst] getMaster] isSequential]} {
                    incr registers
                }
            }
        }
        if {$registers > 0} {
            continue
        }
        foreach iterm $moved {
            $iterm disconnect
            $iterm connect $net
        }
        [$root findITerm A] disconnect
        odb::dbInst_destroy $root
        odb::dbNet_destroy $root_net
        if {[llength $moved] > 1} {
            $inst swapMaster [[ord::get_db] findMaster $large_cell]
        }
        incr removed
    }
    return $removed
}

# Buffers of the tree's middle levels, those of the given master that neither sit at the
# root nor drive registers, take the twin of the given flavour. Returns the number swapped.
proc swap_middle_buffers {master_name flavour} {
    set db [ord::get_db]
    regsub {_ASAP7_75t_[A-Z]+$} $master_name "_ASAP7_75t_$flavour" twin_name
    set twin [$db findMaster $twin_name]
    set swapped 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[[[$iterm getInst] getMaster] isSequential]
                      && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                incr registers
            }
        }
        if {$driver eq "" || $registers > 0 || [[$driver getMaster] getName] ne $master_name} {
            continue
        }
        set input_net [[$driver findITerm A] getNet]
        if {[llength [$input_net getBTerms]] > 0} {
            continue
        }
        $driver swapMaster $twin
        incr swapped
    }
    return $swapped
}
