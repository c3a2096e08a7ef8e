# lsq_bank: scan shift at 100 MHz (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# derates; the macros have a typical view only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_32x46]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Tester budget: a fifth of the shift period. scan_en is left free with the same budget, because a stuck-at pattern
# switches it between shift and capture within one shift cycle.
set core [at_mean_arrival core_clk]
set shift_inputs {}
foreach port [all_inputs] {
    if {[get_name $port] ne "core_clk"} {
        lappend shift_inputs $port
    }
}
set_input_delay {*}$core -max 2000 $shift_inputs
set_input_delay {*}$core -min 0 $shift_inputs
set_output_delay {*}$core -max 2000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
