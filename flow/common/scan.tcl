# Scan insertion on the database: flop swap after the floorplan, stitching after a first placement

# Every flop of the map becomes its scan twin, under the same name and on the same
# nets, with its scan enable on the enable port. Scan input stays open until stitching.
proc swap_scan_flops {twin_map enable_port} {
    set block [ord::get_db_block]
    set enable_net [port_net $enable_port]
    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![dict exists $twin_map $master_name]} {
            continue
        }
        set twin [[ord::get_db] findMaster [dict get $twin_map $master_name]]
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set location [$inst getLocation]
        set status [$inst getPlacementStatus]
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable_net
        if {$status ne "NONE" && $status ne "UNPLACED"} {
            $scan setLocation {*}$location
            $scan setPlacementStatus $status
        }
        incr swapped
    }
    return $swapped
}

# The net of a port; ports that nothing reads get one
proc port_net {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "no port $port"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    }
    return $net
}

# Output ports of the chains get a net and a buffer of their own; the RTL ties them low.
proc scan_output_net {port buffer_master} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "no port $port"
    }
    set old_net [$bterm getNet]
    if {$old_net ne "NULL"} {
        $bterm disconnect
        set readers 0
        foreach iterm [$old_net getITerms] {
            if {[$iterm isInputSignal]} {
                incr readers
            }
        }
        if {$readers == 0 && [llength [$old_net getBTerms]] == 0} {
            foreach iterm [$old_net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $old_net
        }
    }
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] "scan_out_buffer_[string map {[ _ ] {}} $port]"]
    set output_pin [lindex [lmap mterm [[$buffer getMaster] getMTerms] {
        expr {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL" ? [$mterm getName] : [continue]}
    }] 0]
    [$buffer findITerm $output_pin] connect $net
    return $buffer
}

# Flops are cut into equal chains by vertical strips. Spare flops stay off the chains. Each chain climbs the left half
# of its strip and comes back down the right half, row band by row band, so that it
# starts and ends at the south edge where its ports are.
proc stitch_scan_chains {chains in_port out_port buffer_master band_height} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set band [expr {round($band_height * $dbu)}]
    set flops {}
    foreach inst [$block getInsts] {
        set si [$inst findITerm SI]
        if {$si eq "NULL" || [string match spare_* [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
    set total [llength $flops]
    if {$total < $chains} {
        error "$total scan flops for $chains chains"
    }
    set flops [lsort -integer -index 1 $flops]
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last [expr {($chain + 1) * $total / $chains - 1}]
        set strip [lrange $flops $first $last]
        set middle [expr {[llength $strip] / 2}]
        set order [concat \
            [serpentine [lrange $strip 0 [expr {$middle - 1}]] $band increasing] \
            [serpentine [lrange $strip $middle end] $band decreasing]]

        set previous [port_net "$in_port\[$chain\]"]
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
                [$inst findITerm QN] connect $previous
            }
        }
        set buffer [scan_output_net "$out_port\[$chain\]" $buffer_master]
        set input_pin [lindex [lmap mterm [[$buffer getMaster] getMTerms] {
            expr {[$mterm getIoType] eq "INPUT" ? [$mterm getName] : [continue]}
        }] 0]
        [$buffer findITerm $input_pin] connect $previous
        lappend lengths [llength $order]
    }
    return $lengths
}

# Band by band in y, alternating direction in x within each band
proc serpentine {flops band direction} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        lappend keyed [list $inst $x [expr {$y / $band}]]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 2 -[expr {$direction eq "increasing" ? "increasing" : "decreasing"}] $keyed]
    set order {}
    set row {}
    set current ""
    set flip 0
    foreach flop $keyed {
        lassign $flop inst x level
        if {$level ne $current && $row ne {}} {
            lappend order {*}[expr {$flip ? [lreverse $row] : $row}]
            set flip [expr {!$flip}]
            set row {}
        }
        set current $level
        lappend row $inst
    }
    lappend order {*}[expr {$flip ? [lreverse $row] : $row}]
    return $order
}

# Once the clock tree stands, each chain is stitched again with the flops of one leaf net
# next to each other. A link between two leaves needs hold cells for the skew between them,
# and most links between neighbours on one leaf need none. Chains keep their strips, ports
# and output buffers; cells that fed scan inputs alone are removed.
proc restitch_scan_chains_by_clock {chains in_port out_port band_height} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set band [expr {round($band_height * $dbu)}]
    set flops {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] eq "NULL" || [string match spare_* [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
        [$inst findITerm SI] disconnect
    }
    set total [llength $flops]
    set flops [lsort -integer -index 1 $flops]
    set lengths {}
    set leaf_changes 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last [expr {($chain + 1) * $total / $chains - 1}]
        set strip [lrange $flops $first $last]
        set middle [expr {[llength $strip] / 2}]
        set by_location [concat \
            [serpentine [lrange $strip 0 [expr {$middle - 1}]] $band increasing] \
            [serpentine [lrange $strip $middle end] $band decreasing]]

        # leaves in the order in which the chain first meets them
        set groups [dict create]
        foreach inst $by_location {
            dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
        }
        set order [concat {*}[dict values $groups]]
        incr leaf_changes [expr {[dict size $groups] - 1}]

        set previous [chain_head_net "$in_port\[$chain\]"]
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
                [$inst findITerm QN] connect $previous
            }
        }
        set buffer [$block findInst "scan_out_buffer_[string map {[ _ ] {}} $out_port\[$chain\]]"]
        foreach iterm [$buffer getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $previous
            }
        }
        lappend lengths [llength $order]
    }
    remove_unread_buffers
    return [list $lengths $leaf_changes]
}

# The net that reaches the first scan input: the port's net, or the output of the buffer
# chain that the port drives alone
proc chain_head_net {port} {
    set net [port_net $port]
    while {1} {
        set readers [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $readers] != 1} {
            return $net
        }
        set inst [[lindex $readers 0] getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} {
            return $net
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
}

# Buffers and inverters whose output nobody reads, and their nets, until none is left
proc remove_unread_buffers {} {
    set block [ord::get_db_block]
    set removed 1
    while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
                    break
                }
                set readers [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
                if {$readers eq {}} {
                    odb::dbInst_destroy $inst
                    odb::dbNet_destroy $net
                    incr removed
                }
                break
            }
        }
    }
}
