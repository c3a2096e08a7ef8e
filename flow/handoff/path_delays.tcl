# Data path delay of the worst setup paths of one level at SS, on one SPEF

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(NETLIST_FILE)
link_design $::env(DESIGN)
read_spef $::env(SPEF_FILE)

set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
    source $sdc
}
set_propagated_clock [all_clocks]

# delay from the launching clock pin (clock to output included) or the input to the endpoint, without the tree
proc path_row {path} {
    set points [get_property $path points]
    set start [get_property $path startpoint]
    set launch [get_property [lindex $points 0] arrival]
    if {![$start is_top_level_port]} {
        foreach pin [get_pins -of_objects [get_cells -of_objects $start] -filter "direction == input"] {
            if {[get_property $pin is_register_clock]} {
                set launch [get_property $pin arrival_max_rise]
            }
        }
    }
    set delay [expr {[get_property [lindex $points end] arrival] - $launch}]
    return [format "%s\t%s\t%.3f\t%.3f" [get_full_name $start] [get_full_name [get_property $path endpoint]] $delay \
        [get_property $path slack]]
}

# The worst paths are picked on the first SPEF, one per endpoint, and the same start and end are timed again on the
# second, so that both lists name the same paths.
set rows {}
if {$::env(PATHS_IN) eq ""} {
    set paths [find_timing_paths -path_delay max -group_path_count $::env(PATH_COUNT) -endpoint_path_count 1 \
        -sort_by_slack]
    foreach path [lrange $paths 0 [expr {$::env(PATH_COUNT) - 1}]] {
        lappend rows [path_row $path]
    }
} else {
    set channel [open $::env(PATHS_IN)]
    foreach line [split [string trim [read $channel]] \n] {
        if {[string match "#*" $line]} {
            continue
        }
        lassign [split $line \t] start end
        set through [get_pins -quiet $start]
        if {![llength $through]} {
            set through [get_ports $start]
        }
        set to [get_pins -quiet $end]
        if {![llength $to]} {
            set to [get_ports $end]
        }
        set paths [find_timing_paths -through $through -to $to -path_delay max -group_path_count 1]
        if {![llength $paths]} {
            puts "path delays: no path from $start to $end"
            exit 1
        }
        lappend rows [path_row [lindex $paths 0]]
    }
    close $channel
}

set channel [open $::env(PATHS_OUT) w]
puts $channel "# start\tend\tdata path delay (ps)\tslack (ps), on $::env(SPEF_FILE)"
puts $channel [join $rows \n]
close $channel
puts "path delays: [llength $rows] paths on $::env(SPEF_FILE) written to $::env(PATHS_OUT)"
