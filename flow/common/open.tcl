# Libraries, then the design: the synthesized netlist, or the database of the stage before

# Stages behind the clock tree time the slow and the fast corner in one session. The
# macros have a typical view only, which serves both.
set corners {}
if {[info exists ::env(FAST_LIB_FILES)] && $::env(FAST_LIB_FILES) ne ""} {
    set corners {slow fast}
    define_corners {*}$corners
    foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIBS)] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIBS)] {
        read_liberty -corner fast $lib
    }
} else {
    foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
}

if {[info exists ::env(IN_DB)]} {
    read_db $::env(IN_DB)
} else {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN)
}

# Port budgets follow the mean clock arrival once ::clock_tree_built is set.
proc read_constraints {} {
    foreach sdc [concat $::env(SDC_FILE) [expr {[info exists ::env(LAYOUT_SDC)] ? $::env(LAYOUT_SDC) : ""}]] {
        read_sdc $sdc
    }
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}
read_constraints
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# the tool layer's own settings, where a level asks for them
if {[info exists ::env(PNR_SETUP)] && $::env(PNR_SETUP) ne ""} {
    source $::env(PNR_SETUP)
}
