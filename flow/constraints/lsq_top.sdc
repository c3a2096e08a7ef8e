# lsq_top: clocks, port budgets and crossings (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 869 [get_ports core_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 26 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

proc lsq_inputs {patterns} {
    get_ports -filter "direction == input" $patterns
}
proc lsq_outputs {patterns} {
    get_ports -filter "direction == output" $patterns
}

set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# West: execute unit
set_input_delay {*}$core -max 390 [lsq_inputs {ld0_* ld1_* st_* sd_*}]
set_input_delay {*}$core -min 0 [lsq_inputs {ld0_* ld1_* st_* sd_*}]
set_output_delay {*}$core -max 390 [lsq_outputs {ld0_* ld1_* st_* sd_* res0_* res1_*}]
set_output_delay {*}$core -min 0 [lsq_outputs {ld0_* ld1_* st_* sd_* res0_* res1_*}]

# North: reorder buffer
set_input_delay {*}$core -max 470 [lsq_inputs {rob_* fence_*}]
set_input_delay {*}$core -min 0 [lsq_inputs {rob_* fence_*}]
set_output_delay {*}$core -max 435 [lsq_outputs {fence_* flush_*}]
set_output_delay {*}$core -min 0 [lsq_outputs {fence_* flush_*}]

# East: L1
set_input_delay {*}$core -max 350 [lsq_inputs {snp_*}]
set_input_delay {*}$core -min 0 [lsq_inputs {snp_*}]
set_output_delay {*}$core -max 350 [lsq_outputs {snp_*}]
set_output_delay {*}$core -min 0 [lsq_outputs {snp_*}]
set_input_delay {*}$core -max 435 [lsq_inputs {drn_* ack_*}]
set_input_delay {*}$core -min 0 [lsq_inputs {drn_* ack_*}]
set_output_delay {*}$core -max 435 [lsq_outputs {drn_* ack_*}]
set_output_delay {*}$core -min 0 [lsq_outputs {drn_* ack_*}]

# South: register ring on ring_clk
set_input_delay {*}$ring -max 2000 [lsq_inputs {ring_*}]
set_input_delay {*}$ring -min 0 [lsq_inputs {ring_*}]
set_output_delay {*}$ring -max 2000 [lsq_outputs {ring_*}]
set_output_delay {*}$ring -min 0 [lsq_outputs {ring_*}]

# reset, test and scan pins: half the core period
set_input_delay {*}$core -max 435 [get_ports {core_rst_n test_mode scan_en scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {core_rst_n test_mode scan_en scan_in[*]}]
set_output_delay {*}$core -max 435 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Crossings between ring_clk and core_clk go through two-flop synchronizers with held data, so each path is bounded by
# one core period for setup and has no hold relation.
set_max_delay 869 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 869 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
