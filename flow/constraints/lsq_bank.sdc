# lsq_bank: clock, port budgets and derates (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# clock
create_clock -name core_clk -period 869 [get_ports core_clk]
set_clock_uncertainty -setup 26 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# derates; the macros have a typical view only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_32x46]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Stage 2 and stage 6 cross the spine. The top takes 560 ps of each from the clock edge to the bank pin, or from the
# bank pin to its register (Inshore-LSQ plan, Timing budget).
set core [at_mean_arrival core_clk]
set bank_inputs {}
foreach port [all_inputs] {
    if {[get_name $port] ne "core_clk"} {
        lappend bank_inputs $port
    }
}
set_input_delay {*}$core -max 560 $bank_inputs
set_input_delay {*}$core -min 0 $bank_inputs
set registered_outputs {}
foreach port [all_outputs] {
    if {![string match scan_out* [get_name $port]]} {
        lappend registered_outputs $port
    }
}
set_output_delay {*}$core -max 560 $registered_outputs
set_output_delay {*}$core -min 0 [all_outputs]

# scan_out
# The chain ends run through the top's buffers to its scan_out ports with no register between, so they take the top's
# 435 ps, the longest wire and buffers from a bank pin to its port over the eight places (176 ps at SS in release 1.2),
# and 10 ps because the flat run's port reference comes earlier for a bank whose clock pin is late, up to the 10 ps
# that the top's tree allows between bank pins.
set_output_delay {*}$core -max 621 [get_ports scan_out*]
