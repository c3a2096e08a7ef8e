# lsq_top port registers: West and East ones kept at their end of the spine

# The port budgets leave no time for a long wire between a pin and its register,
# and the placer would otherwise pull these registers toward the spine's middle.

proc is_flop {inst} {
    return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]}]
}

proc is_buffer {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# registers that a port net reaches or comes from, through buffers and inverters
proc port_registers {bterm} {
    set registers {}
    set nets [list [$bterm getNet]]
    set seen {}
    while {$nets ne {}} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set wanted [expr {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
            if {!$wanted} {
                continue
            }
            if {[is_flop $inst]} {
                lappend registers $inst
            } elseif {[is_buffer $inst]} {
                foreach other [$inst getITerms] {
                    if {[$other isInputSignal] != [$iterm isInputSignal] && [$other getNet] ne "NULL"
                        && [[$other getNet] getSigType] eq "SIGNAL"} {
                        lappend nets [$other getNet]
                    }
                }
            }
        }
    }
    return $registers
}

set die [$block getDieArea]
set spine_bottom [$die yMin]
set spine_top [$die yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        if {[$box yMax] < ([$die yMin] + [$die yMax]) / 2} {
            set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
        } else {
            set spine_top [expr {min($spine_top, [$box yMin])}]
        }
    }
}
set core [$block getCoreArea]
set depth [expr {round($port_region_depth * $dbu)}]

foreach {side patterns x_low x_high} [list \
        west $west_ports [$core xMin] [expr {[$core xMin] + $depth}] \
        east $east_ports [expr {[$core xMax] - $depth}] [$core xMax]] {
    set region [odb::dbRegion_create $block port_registers_$side]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x_low $spine_bottom $x_high $spine_top
    set group [odb::dbGroup_create $region port_registers_$side]
    set count 0
    foreach pattern $patterns {
        foreach bterm [$block getBTerms] {
            if {![string match $pattern [$bterm getName]]} {
                continue
            }
            foreach inst [port_registers $bterm] {
                if {[$inst getGroup] eq "NULL"} {
                    $group addInst $inst
                    incr count
                }
            }
        }
    }
    puts [format "regions: %d %s port registers within %.1f um of the %s end" $count $side $port_region_depth $side]
}
