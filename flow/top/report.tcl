# lsq_top placement figures in the functional mode: timing, spine use, threshold voltages, routing estimate

set report $::env(REPORT_DIR)/${stage}_func.rpt

# spine use: cells over the rows between the two rows of banks
set spine_bottom 0
set spine_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        if {[$box yMax] < [[$block getDieArea] yMax] / 2} {
            set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
        } else {
            set spine_top [expr {min($spine_top, [$box yMin])}]
        }
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top} {
        set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
    }
}
set spine_area 0.0
set channel_area 0.0
set physical_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    lassign [$inst getLocation] x y
    if {$y >= $spine_bottom && $y < $spine_top} {
        if {[string match {TAPCELL*} [$master getName]]} {
            set physical_area [expr {$physical_area + $area}]
        } else {
            set spine_area [expr {$spine_area + $area}]
        }
    } else {
        set channel_area [expr {$channel_area + $area}]
    }
}

# threshold voltages of the top's own cells
set flavours [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
    if {[regexp {^(\w+?)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] - cell flavour] &&
        ![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
        dict incr flavours $flavour
    }
}
set logic_cells [expr {[dict get $flavours R] + [dict get $flavours L] + [dict get $flavours SL]}]

set channel [open $report w]
puts $channel "stage            $stage, functional mode"
puts $channel [format "setup_wns_ps     %.1f" [sta::worst_slack -max]]
puts $channel [format "setup_tns_ps     %.1f" [sta::total_negative_slack -max]]
puts $channel [format "hold_wns_ps      %.1f" [sta::worst_slack -min]]
puts $channel [format "spine_rows_um2   %.1f" [expr {$row_area / $dbu / $dbu}]]
puts $channel [format "spine_cells_um2  %.1f" [expr {$spine_area / $dbu / $dbu}]]
puts $channel [format "spine_taps_um2   %.1f" [expr {$physical_area / $dbu / $dbu}]]
puts $channel [format "spine_use_pct    %.1f" [expr {100.0 * ($spine_area + $physical_area) / $row_area}]]
puts $channel [format "channel_cells_um2 %.1f" [expr {$channel_area / $dbu / $dbu}]]
dict for {flavour count} $flavours {
    puts $channel [format "%-16s %.1f" "vt_${flavour}_pct" [expr {100.0 * $count / $logic_cells}]]
}
close $channel

sta::redirect_file_append_begin $report
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout}
sta::redirect_file_end

# routing estimate on the placed cells; the saved database keeps no routes
global_route -allow_congestion -congestion_report_file $::env(REPORT_DIR)/${stage}_congestion.rpt -verbose
