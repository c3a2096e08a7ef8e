# Final netlist of one level

read_db $::env(HANDOFF_DB)

write_verilog $::env(OUT_PREFIX).v
write_verilog -include_pwr_gnd $::env(OUT_PREFIX).pg.v

set block [ord::get_db_block]
puts "handoff: [$block getName], [llength [$block getInsts]] instances, [llength [$block getNets]] nets"
