# lsq_top Liberty view of one corner, in a session of its own

foreach lib [concat $::env(CORNER_LIB_FILES) $::env(BLOCK_LIBS)] {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)

set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

write_timing_model -library_name lsq_top_$::env(CORNER) -cell_name lsq_top $::env(LIB_FILE)
puts "handoff: $::env(CORNER) view written to $::env(LIB_FILE)"
