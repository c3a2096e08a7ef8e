# ECO 1 final database: the spliced DEF read back, router and antenna checks, the database, DEF and netlist, and
# timing on the router's extraction in both modes at both corners

set ::clock_tree_built 1
define_corners slow fast
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIBS)] {
    read_liberty -corner fast $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(OUT_DIR)/3_splice.def
set corners {slow fast}
source $::env(FLOW_DIR)/top/settings.tcl

file mkdir $::env(REPORT_DIR) $::env(FINAL_DIR)
write_db $::env(FINAL_DIR)/lsq_top.odb
write_def $::env(FINAL_DIR)/lsq_top.def
write_verilog $::env(FINAL_DIR)/lsq_top.v

drt::check_drc -output_file $::env(REPORT_DIR)/eco1_drc.rpt
puts "eco1 final: [check_antennas -report_file $::env(REPORT_DIR)/eco1_antenna.rpt] antenna violations"

foreach sdc [list $::env(SDC_FILE) $::env(LAYOUT_SDC)] {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
puts [format "eco1 final: func, setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
set stage eco1
source $::env(FLOW_DIR)/common/report.tcl

# The shift mode: the test clock mux gives the ring node core_clk, and the scan links of the used spare flops are timed.
read_sdc $::env(SHIFT_SDC_FILE)
puts [format "eco1 final: shift, setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
sta::redirect_file_begin $::env(REPORT_DIR)/eco1_shift.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay min -corner fast -through [get_pins spare_*/SI]
sta::redirect_file_end
