# Slack of the paths that ECO 1 touches, on a sign-off run's netlist and parasitics: into the registers that the drain
# issue condition enables, and at the drn_ outputs, at one corner of one mode
#
# Environment: LIB_FILES (the corner's Liberty, the bank's view last), NETLIST, SPEF, SDC_FILES, CORNER, LABEL.

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design lsq_top
read_spef $::env(SPEF)

set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
    source $sdc
}
set_propagated_clock [all_clocks]

# registers that the issue condition enables: the head pointer, the reorder slots, the bank requests and the tags
set issue_registers [get_pins -quiet {u_drain_seq.head_position*/D u_drain_seq.slot_*/D u_drain_seq.bank_drq_valid*/D
    u_drain_seq.tag_busy*/D}]
if {[llength $issue_registers] == 0} {
    puts "eco1 paths: no drain issue registers found"
    exit 1
}

proc worst {kind args} {
    set paths [find_timing_paths -path_delay $kind -group_path_count 1 {*}$args]
    if {![llength $paths]} {
        return "none"
    }
    return [format %.1f [expr {[get_property [lindex $paths 0] slack] * 1.0}]]
}

set drain_ports [get_ports drn_*]
puts [format "eco1 paths: %s %s, drain issue setup %s ps hold %s ps, drn_ outputs setup %s ps hold %s ps" \
    $::env(LABEL) $::env(CORNER) [worst max -to $issue_registers] [worst min -to $issue_registers] \
    [worst max -to $drain_ports] [worst min -to $drain_ports]]
report_checks -path_delay max -to $issue_registers -digits 1
