# Spare cells of one level, read from its final DEF: where each cluster lies and what it holds

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF_FILE)
source $::env(SETTINGS)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures 0

proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}

proc um {value} {
    return [expr {double($value) / $::units}]
}

proc median {values} {
    set values [lsort -integer $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

# the cell that drives a net, or the port
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    if {[llength [$net getBTerms]] > 0} {
        return port
    }
    return ""
}

# clusters the level should hold, with the name of each cell and its master
if {[info exists spare_units]} {
    set clusters [lmap unit $spare_units {string map {u_ {}} $unit}]
} else {
    set clusters {}
    for {set index 0} {$index < [lindex $spare_grid 0] * [lindex $spare_grid 1]} {incr index} {
        lappend clusters c$index
    }
}
set expected [dict create]
foreach cluster $clusters {
    set inputs 0
    foreach {kind master_name count} $spare_cells {
        set master [[ord::get_db] findMaster $master_name]
        set pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} && [$mterm getName] ne "CLK"} {
                incr pins
            }
        }
        for {set index 1} {$index <= $count} {incr index} {
            dict set expected spare_${cluster}_${kind}_$index [list $cluster $master_name]
            incr inputs $pins
        }
    }
    set ties [expr {max(1, int(ceil($inputs / double($spare_tie_inputs))))}]
    for {set index 1} {$index <= $ties} {incr index} {
        dict set expected spare_${cluster}_tielo_$index [list $cluster $spare_tie]
    }
}

# every spare cell by cluster, and any that should not be there
set found [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    if {![dict exists $expected $name]} {
        fail "$name is no spare that the level plans"
        continue
    }
    lassign [dict get $expected $name] cluster master_name
    dict lappend found $cluster $inst
    if {[[$inst getMaster] getName] ne $master_name} {
        fail "$name is [[$inst getMaster] getName], not $master_name"
    }
    if {![$inst isFixed]} {
        fail "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$block findNet $name] ne "NULL"} {
        fail "$name shares its name with a net, which netlist readers reject"
    }
}
dict for {name entry} $expected {
    if {[$block findInst $name] eq "NULL"} {
        fail "$name is missing"
    }
}

# Spares that an ECO connected, as the level's settings list them, keep their cell and place. Their pins are
# not checked, but each must have left its ties.
if {![info exists spare_used]} {
    set spare_used {}
}
foreach name $spare_used {
    if {![dict exists $expected $name]} {
        fail "$name is listed as used but is no spare that the level plans"
    }
}

# Data inputs must be on a tie cell of the cluster, and a flop's clock on a clock net. Outputs
# are open, and a tie cell drives spare inputs of its own cluster alone.
set checked_pins 0
set used_found 0
dict for {cluster insts} $found {
    foreach inst $insts {
        set name [$inst getName]
        if {$name in $spare_used} {
            set connected 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] eq "CLK"
                        || $net eq "NULL"} {
                    continue
                }
                if {[$iterm isInputSignal]} {
                    set driver [net_driver $net]
                    if {$driver eq "" || $driver eq "port" || ![string match "spare_${cluster}_tielo_*" [$driver getName]]} {
                        incr connected
                    }
                } elseif {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                    incr connected
                }
            }
            if {$connected == 0} {
                fail "$name is listed as used but is still tied and open"
            }
            incr used_found
            continue
        }
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            incr checked_pins
            if {[$iterm isInputSignal]} {
                if {$net eq "NULL"} {
                    fail "$name/$pin is unconnected"
                    continue
                }
                set driver [net_driver $net]
                if {$pin eq "CLK"} {
                    if {$driver eq "" || $driver eq "port" && [$net getName] ne $clock_port} {
                        fail "$name/$pin is on [$net getName], which no clock drives"
                    } elseif {$driver ne "port" && [string match TIE* [[$driver getMaster] getName]]} {
                        fail "$name/$pin is tied on [$net getName]"
                    }
                } elseif {$driver eq "" || $driver eq "port"
                        || ![string match "spare_${cluster}_tielo_*" [$driver getName]]} {
                    fail "$name/$pin is on [$net getName], not on a tie cell of $cluster"
                }
            } elseif {$net ne "NULL"} {
                if {[string match spare_*_tielo_* $name]} {
                    foreach load [$net getITerms] {
                        if {$load ne $iterm && ![string match "spare_${cluster}_*" [[$load getInst] getName]]} {
                            fail "$name ties [[$load getInst] getName]/[[$load getMTerm] getName], outside its cluster"
                        }
                    }
                    if {[llength [$net getBTerms]] > 0} {
                        fail "$name ties a port"
                    }
                } elseif {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                    fail "$name/$pin drives [$net getName]"
                }
            }
        }
    }
}

# clusters: centre, extent and contents
puts [format "%-14s %8s %8s %11s %5s  %s" cluster x_um y_um extent_um cells contents]
set total 0
foreach cluster $clusters {
    if {![dict exists $found $cluster]} {
        puts [format "%-14s %8s %8s %11s %5d" $cluster - - - 0]
        continue
    }
    set insts [dict get $found $cluster]
    set centres {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set centre_x [median [lmap centre $centres {lindex $centre 0}]]
    set centre_y [median [lmap centre $centres {lindex $centre 1}]]
    set xs {}
    set ys {}
    foreach inst $insts centre $centres {
        lassign $centre x y
        lappend xs $x
        lappend ys $y
        set distance [um [expr {hypot($x - $centre_x, $y - $centre_y)}]]
        if {$distance > $spare_radius} {
            fail [format "%s lies %.1f um from the centre of %s (at most %.1f)" [$inst getName] $distance $cluster $spare_radius]
        }
    }
    set contents [dict create]
    foreach inst $insts {
        regexp {_([a-z0-9]+)_\d+$} [$inst getName] - kind
        dict incr contents $kind
    }
    set summary [join [lmap kind [lsort [dict keys $contents]] {format "%d %s" [dict get $contents $kind] $kind}] ", "]
    puts [format "%-14s %8.2f %8.2f %5.1fx%-5.1f %5d  %s" $cluster [um $centre_x] [um $centre_y] \
        [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]] \
        [um [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]] [llength $insts] $summary]
    incr total [llength $insts]
}

set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^(FILL|DECAP|TAPCELL)} [$master getName]]} {
        incr cells
    }
}
if {[llength $spare_used] > 0} {
    puts "used: [llength $spare_used] spares listed as used, $used_found of them found in their clusters"
}
puts [format "spares: %d of %d planned in %d clusters, %.2f%% of %d cells, %d pins checked" $total [dict size $expected] \
    [llength $clusters] [expr {100.0 * $total / $cells}] $cells $checked_pins]
if {$failures > 0} {
    puts "spares: FAIL, $failures problems"
    exit 1
}
puts "spares: PASS"
