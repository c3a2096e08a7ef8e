# Clock OCV in the worst setup paths of one level, or flat, at SS in the functional mode
#
# A path's clock OCV is its late launch clock latency minus its early capture clock latency and the reconvergence
# credit, taken with the SDC's derates and again without any, the difference being what the derates cost the path
# on the part of the tree that launch and capture don't share.

set count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 20}]

set flat [expr {[info exists ::env(BANK_NETLIST)] && $::env(BANK_NETLIST) ne ""}]
foreach lib $::env(LIB_FILES) {
    if {!$flat && [file exists $::env(SIGNOFF_DIR)/liberty$lib]} {
        set lib $::env(SIGNOFF_DIR)/liberty$lib
    }
    read_liberty $lib
}

# flat from the final netlists, as the flat timing check reads them, or one level's layout
if {$flat} {
    read_verilog $::env(BANK_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design lsq_top
    read_spef $::env(TOP_SPEF)
    foreach bank [get_cells -filter "ref_name == lsq_bank" *] {
        read_spef -path [get_full_name $bank] $::env(BANK_SPEF)
    }
    set run flat
} else {
    read_db $::env(SIGNOFF_DIR)/layout/final.odb
    read_spef $::env(SIGNOFF_DIR)/parasitics/SS.spef
    set run $::env(LEVEL)
}

set_cmd_units -time ps -capacitance fF
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
    source $sdc
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
if {$flat} {
    # The bank's SDC derates the register files by 10%, since they have a typical view only; flat, that is done here.
    set_timing_derate -cell_delay -early 0.90 [get_cells -hierarchical -filter "ref_name == fakeregfile_32x46" *]
    set_timing_derate -cell_delay -late 1.10 [get_cells -hierarchical -filter "ref_name == fakeregfile_32x46" *]
} else {
    # The SDC asked for arrivals while reading, so the nets' reduced models are made again with its loads in place.
    read_spef $::env(SIGNOFF_DIR)/parasitics/SS.spef
}

# clock latencies and reconvergence credit of one path, from its report
sta::set_report_path_format full
sta::set_report_path_digits 3
proc clock_terms {path_end} {
    with_output_to_variable text [list sta::report_path_end $path_end]
    set latencies [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $text]
    set latencies [lmap {match value} $latencies { set value }]
    if {[llength $latencies] != 2} {
        puts $text
        set end [get_full_name [get_property $path_end endpoint]]
        error "the path to $end shows [llength $latencies] clock network delays"
    }
    set credit 0.0
    regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> credit
    return [list {*}$latencies $credit]
}

set ends [lrange [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] \
    0 [expr {$count - 1}]]
if {[llength $ends] < $count} {
    error "the timer gives [llength $ends] setup paths, not $count"
}
set paths {}
foreach path_end $ends {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    lappend paths [list $start $end [get_property $path_end slack] {*}[clock_terms $path_end]]
}

# the same paths without derates
unset_timing_derate
set rows {}
foreach path $paths {
    lassign $path start end slack launch capture credit
    set plain [lindex [find_timing_paths -path_delay max -from $start -to $end] 0]
    if {$plain eq ""} {
        error "no path from [get_full_name $start] to [get_full_name $end] without derates"
    }
    lassign [clock_terms $plain] plain_launch plain_capture plain_credit
    set ocv [expr {($launch - $capture - $credit) - ($plain_launch - $plain_capture - $plain_credit)}]
    lappend rows [list $ocv $slack [get_full_name $start] [get_full_name $end] $launch $capture $credit \
        $plain_launch $plain_capture $plain_credit]
}

set index 0
foreach row $rows {
    lassign $row ocv slack start end launch capture credit plain_launch plain_capture plain_credit
    incr index
    puts [format "ocv path: %s %2d slack %6.1f ps, ocv %5.1f ps, launch %.1f capture %.1f credit %.1f, %s %s -> %s" \
        $run $index $slack $ocv $launch $capture $credit \
        [format "without derates %.1f %.1f %.1f," $plain_launch $plain_capture $plain_credit] $start $end]
}
set values [lmap row $rows { lindex $row 0 }]
puts [format "clock ocv: %s worst %d setup paths at SS, %.1f to %.1f ps, mean %.1f ps" $run $count \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {[tcl::mathop::+ {*}$values] / $count}]]
