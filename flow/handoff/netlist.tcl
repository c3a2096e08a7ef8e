# Final netlist and parasitics of one level

read_db $::env(HANDOFF_DB)

write_verilog $::env(OUT_PREFIX).v
write_verilog -include_pwr_gnd $::env(OUT_PREFIX).pg.v

# The kit has one RC set, so every corner gets the same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner $::env(CORNERS) {
    write_spef $::env(OUT_PREFIX)_$corner.spef
}

set block [ord::get_db_block]
puts "handoff: [$block getName], [llength [$block getInsts]] instances, [llength [$block getNets]] nets,\
    parasitics for $::env(CORNERS)"
