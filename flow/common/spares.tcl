# Spare cells for metal-only ECOs

# A cluster's cells go into rows of about this width (um) around its point before legalizing.
set spare_row_width 4.32

proc is_spare {inst} {
    return [string match spare_* [$inst getName]]
}

# One cluster at x y (um): the cells of $cells ({kind master count} triples) named
# spare_CLUSTER_KIND_N, every data input on a tie cell of the cluster, outputs open. Scan
# flops take their clock from clock_net, so that the tree builder hangs them on a leaf.
proc insert_spare_cluster {cluster x y cells tie_master inputs_per_tie clock_net} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]

    set created {}
    set inputs {}
    foreach {kind master_name count} $cells {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no cell $master_name"
        }
        for {set index 1} {$index <= $count} {incr index} {
            set inst [odb::dbInst_create $block $master spare_${cluster}_${kind}_$index]
            lappend created $inst
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
                    $iterm connect $clock_net
                } else {
                    lappend inputs $iterm
                }
            }
        }
    }

    # tie cells, each for a run of neighbouring inputs
    set tie_count [expr {max(1, int(ceil([llength $inputs] / double($inputs_per_tie))))}]
    set tie_master [$db findMaster $tie_master]
    set tie_nets {}
    for {set index 1} {$index <= $tie_count} {incr index} {
        set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tielo_$index]
        # A net may not share its cell's name, which netlist readers reject.
        set net [odb::dbNet_create $block spare_${cluster}_low_$index]
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        lappend tie_nets $net
        set created [linsert $created [expr {($index - 1) * [llength $created] / $tie_count}] $tie]
    }
    set position 0
    foreach iterm $inputs {
        $iterm connect [lindex $tie_nets [expr {$position * $tie_count / [llength $inputs]}]]
        incr position
    }

    # rows around the point, the legalizer then finds free sites next to them
    set row [lindex [$block getRows] 0]
    set row_height [[$row getSite] getHeight]
    set site_width [[$row getSite] getWidth]
    set width [expr {round($::spare_row_width * $dbu)}]
    set total 0
    foreach inst $created {
        incr total [[$inst getMaster] getWidth]
    }
    set rows [expr {max(1, int(ceil($total / double($width))))}]
    set left [expr {round($x * $dbu) - $width / 2}]
    set left [expr {$left - $left % $site_width}]
    set bottom [expr {round($y * $dbu) - $rows * $row_height / 2}]
    set bottom [expr {$bottom - $bottom % $row_height}]
    set cursor $left
    set line 0
    foreach inst $created {
        if {$cursor + [[$inst getMaster] getWidth] > $left + $width && $cursor > $left} {
            set cursor $left
            incr line
        }
        $inst setLocation $cursor [expr {$bottom + $line * $row_height}]
        $inst setPlacementStatus PLACED
        incr cursor [[$inst getMaster] getWidth]
    }

    # Gates, ties and tie nets are barred from repair. The flops stay free, because the
    # tree builder must connect their clock pins.
    foreach inst $created {
        if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
            $inst setDoNotTouch 1
        }
    }
    foreach net $tie_nets {
        $net setDoNotTouch 1
    }
    return $created
}

# After legalizing, spares keep their sites through every later placement.
proc fix_spares {} {
    set clusters [dict create]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_spare $inst]} {
            continue
        }
        $inst setPlacementStatus FIRM
        regexp {^spare_(.+)_[a-z0-9]+_\d+$} [$inst getName] - cluster
        lassign [$inst getLocation] x y
        dict lappend clusters $cluster [list $x $y]
    }
    dict for {cluster points} $clusters {
        set xs [lmap point $points {lindex $point 0}]
        set ys [lmap point $points {lindex $point 1}]
        puts [format "spares: %s, %d cells in %.1f x %.1f um at %.1f %.1f" $cluster [llength $points] \
            [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}] \
            [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}] \
            [expr {[tcl::mathfunc::min {*}$xs] / double($dbu)}] [expr {[tcl::mathfunc::min {*}$ys] / double($dbu)}]]
    }
    return [dict size $clusters]
}
