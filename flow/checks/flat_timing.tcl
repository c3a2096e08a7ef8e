# Flat timing of the top with every bank copy, one mode at one corner, or of the top alone on the bank's view
#
# Environment: MODE (func or shift), CORNER (SS or FF), LIB_FILES (the corner's Liberty, macros' last, and the bank's
# view for the top alone), TOP_NETLIST and BANK_NETLIST (the final netlists; no BANK_NETLIST for the top alone),
# TOP_SPEF and BANK_SPEF (the corner's parasitics), SDC_FILES (the mode's SDC).
# Prints the worst setup and hold slack, overall and by port group, and exits 1 if either is negative or the timer
# finds no path.

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
set flat [expr {[info exists ::env(BANK_NETLIST)] && $::env(BANK_NETLIST) ne ""}]
if {$flat} {
    read_verilog $::env(BANK_NETLIST)
}
read_verilog $::env(TOP_NETLIST)
link_design lsq_top

# parasitics: the top's nets, then each bank copy's own
read_spef $::env(TOP_SPEF)
set banks [get_cells -filter "ref_name == lsq_bank" *]
if {$flat} {
    foreach bank $banks {
        read_spef -path [get_full_name $bank] $::env(BANK_SPEF)
    }
}
set run [expr {$flat ? "flat" : "top alone"}]

set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
    source $sdc
}
set_propagated_clock [all_clocks]

# The register files have a typical view only; the bank's own SDC derates them so, and the flat run must too.
if {$flat} {
    set_timing_derate -cell_delay -early 0.90 [get_cells -hierarchical -filter "ref_name == fakeregfile_32x46" *]
    set_timing_derate -cell_delay -late 1.10 [get_cells -hierarchical -filter "ref_name == fakeregfile_32x46" *]
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

# worst slack of each port group, from its inputs and to its outputs
proc port_slack {ports direction kind} {
    if {![llength $ports]} {
        return "-"
    }
    set paths [find_timing_paths -$direction $ports -path_delay $kind -group_path_count 1]
    if {![llength $paths]} {
        return "none"
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}
foreach {group inputs outputs} {
    West {ld0_* ld1_* st_* sd_*} {res0_* res1_* ld0_* ld1_* st_* sd_*}
    North {rob_* fence_*} {fence_* flush_*}
    East {snp_* drn_* ack_*} {snp_* drn_* ack_*}
    ring {ring_*} {ring_*}
} {
    set in_ports [get_ports -quiet -filter "direction == input" $inputs]
    set out_ports [get_ports -quiet -filter "direction == output" $outputs]
    puts [format "port group: %s %s %s %-5s inputs setup %s hold %s, outputs setup %s hold %s" $run $::env(MODE) \
        $::env(CORNER) $group [port_slack $in_ports from max] [port_slack $in_ports from min] \
        [port_slack $out_ports to max] [port_slack $out_ports to min]]
}

set failed 0
foreach {check slack} [list setup $setup hold $hold] {
    if {![string is double -strict $slack] || $slack > 1e20} {
        puts "flat timing: $::env(MODE) $::env(CORNER) $check: no path timed"
        set failed 1
        continue
    }
    set status [expr {$slack < 0 ? "FAIL" : "PASS"}]
    if {$slack < 0} {
        set failed 1
    }
    puts [format "flat timing: %s %s %s %s %s %.1f ps (%d banks)" $status $run $::env(MODE) $::env(CORNER) $check $slack \
        [llength $banks]]
}
exit $failed
