# Flat timing of the top with every bank copy, one mode at one corner
#
# Environment: MODE (func or shift), CORNER (SS or FF), LIB_FILES (the corner's Liberty, macros' last), TOP_NETLIST and
# BANK_NETLIST (the final netlists), TOP_SPEF and BANK_SPEF (the corner's parasitics), SDC_FILES (the mode's SDC).
# Prints the worst setup and hold slack and exits 1 if either is negative or the timer finds no path.

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design lsq_top

# parasitics: the top's nets, then each bank copy's own
read_spef $::env(TOP_SPEF)
set banks [get_cells -filter "ref_name == lsq_bank" *]
foreach bank $banks {
    read_spef -path [get_full_name $bank] $::env(BANK_SPEF)
}

set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
    source $sdc
}
set_propagated_clock [all_clocks]

# The register files have a typical view only; the bank's own SDC derates them so, and the flat run must too.
set_timing_derate -cell_delay -early 0.90 [get_cells -hierarchical -filter "ref_name == fakeregfile_32x46" *]
set_timing_derate -cell_delay -late 1.10 [get_cells -hierarchical -filter "ref_name == fakeregfile_32x46" *]

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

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
    puts [format "flat timing: %s %s %s %s %.1f ps (%d banks)" $status $::env(MODE) $::env(CORNER) $check $slack [llength $banks]]
}
exit $failed
