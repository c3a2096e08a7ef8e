# lsq_top Liberty view of one corner, in a session of its own

foreach lib [concat $::env(CORNER_LIB_FILES) $::env(BLOCK_LIBS)] {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_sdc $::env(SDC_FILE)

set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# model as the timer writes it
file mkdir [file dirname $::env(RAW_LIB_FILE)]
write_timing_model -library_name lsq_top_$::env(CORNER) -cell_name lsq_top $::env(RAW_LIB_FILE)

# port arcs from the derated timing; the ring ports are on ring_clk
source [file dirname [info script]]/../views/arcs.tcl
set measured [measure_ports {ring_clk ring_* core_clk *}]
set shifts [shift_tables $::env(RAW_LIB_FILE) $::env(LIB_FILE) $measured $::env(OUTPUT_LOAD)]
dict for {group values} $shifts {
    puts [format "handoff: %-12s %4d tables shifted by %+.1f to %+.1f ps" $group [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# The parent drives the view's pins, so the level's own port times with sign-off's drivers go beside the view, for
# the harness that sets the arcs at those slews.
foreach command [sdc_commands $::env(LEVEL_SDC_FILES) set_driving_cell] {
    eval $command
}
write_times $::env(PORTS_FILE) [port_times {ring_clk ring_* core_clk *}]
puts "handoff: $::env(CORNER) view written to $::env(LIB_FILE)"
