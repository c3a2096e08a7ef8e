# Stage report: slack at each corner, utilization, cell counts, scan enable tree

set report $::env(REPORT_DIR)/$stage.rpt
file mkdir $::env(REPORT_DIR)

set block [ord::get_db_block]
set counts [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    switch -regexp -- $master {
        {^TAPCELL|^FILLER|^DECAP} { dict incr counts physical }
        {^(DFF|SDF)}              { dict incr counts flops; dict incr counts cells }
        {^(BUF|HB)}               { dict incr counts buffers; dict incr counts cells }
        {_ASAP7_}                 { dict incr counts cells }
        default                   { dict incr counts macros }
    }
}

# scan enable tree: buffers and inverters from the port down to the pins it reaches
set tree_nets [list [list [[$block findBTerm $scan_enable_port] getNet] 0]]
set tree_buffers 0
set tree_depth 0
set tree_pins 0
set tree_fanout 0
while {$tree_nets ne {}} {
    set tree_nets [lassign $tree_nets entry]
    lassign $entry net depth
    set tree_depth [expr {max($tree_depth, $depth)}]
    set readers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr readers
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            incr tree_buffers
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend tree_nets [list [$output getNet] [expr {$depth + 1}]]
                }
            }
        } else {
            incr tree_pins
        }
    }
    set tree_fanout [expr {max($tree_fanout, $readers)}]
}

set channel [open $report w]
puts $channel "stage        $stage"
puts $channel [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $channel [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $channel [format "hold_wns_ps  %.1f" [sta::worst_slack -min]]
foreach corner $corners {
    puts $channel [format "%-22s %.1f" setup_wns_ps_$corner [sta::worst_slack -max -corner $corner]]
    puts $channel [format "%-22s %.1f" setup_tns_ps_$corner [sta::total_negative_slack -max -corner $corner]]
    puts $channel [format "%-22s %.1f" hold_wns_ps_$corner [sta::worst_slack -min -corner $corner]]
    puts $channel [format "%-22s %.1f" hold_tns_ps_$corner [sta::total_negative_slack -min -corner $corner]]
}
dict for {name value} $counts {
    puts $channel [format "%-12s %d" $name $value]
}
puts $channel "scan_en_tree $tree_pins pins, $tree_buffers buffers, depth $tree_depth, largest fanout $tree_fanout"
close $channel

sta::redirect_file_append_begin $report
report_design_area
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
if {[llength $corners] > 1} {
    report_checks -path_delay min -corner fast -group_path_count 5 -format end
    report_checks -path_delay min -corner fast -fields {slew cap fanout}
} else {
    report_checks -path_delay min -group_path_count 5 -format end
}
sta::redirect_file_end
