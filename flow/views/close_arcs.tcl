# Port arcs of a view, set again at the slews that the parent's drivers give, in a harness with the view as its one cell

foreach lib [concat $::env(CORNER_LIB_FILES) $::env(BLOCK_LIBS) $::env(LIB_FILE)] {
    read_liberty $lib
}
source [file dirname [info script]]/arcs.tcl
harness_netlist $::env(CELL) $::env(HARNESS_FILE)
read_verilog $::env(HARNESS_FILE)
link_design $::env(CELL)_harness

# The level's constraints count from the clock edge here, since the harness has no register to refer to.
foreach file $::env(LEVEL_SDC_FILES) {
    source $file
}
set_propagated_clock [all_clocks]

# A slack that is larger through the view, or an output that is later, makes the view optimistic.
set level_times [read_times $::env(PORTS_FILE)]
set view_times [port_times $::env(CLOCK_PATTERNS)]
set shifts {}
set missing {}
dict for {key level} $level_times {
    if {![dict exists $view_times $key]} {
        lappend missing $key
        continue
    }
    set view [dict get $view_times $key]
    switch -- [lindex $key 0] {
        setup_rising - hold_rising {
            dict set shifts $key [expr {$view - $level}]
        }
        max {
            dict set shifts $key [expr {($level - $view) / $parent_late}]
        }
        min {
            dict set shifts $key [expr {($level - $view) / $parent_early}]
        }
    }
}
if {[llength $missing]} {
    error "views: [llength $missing] port times have no counterpart through the view, first [lindex $missing 0]"
}

set applied [shift_tables $::env(LIB_FILE) $::env(LIB_FILE) $shifts 0 1]
dict for {group values} $applied {
    puts [format "views: %-12s %4d tables shifted again by %+.1f to %+.1f ps at the drivers' slews" $group \
        [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
