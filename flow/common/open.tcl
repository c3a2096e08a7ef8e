# Libraries, then the design: the synthesized netlist, or the database of the stage before

foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIBS)] {
    read_liberty $lib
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

foreach sdc [concat $::env(SDC_FILE) [expr {[info exists ::env(LAYOUT_SDC)] ? $::env(LAYOUT_SDC) : ""}]] {
    read_sdc $sdc
}
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
