# Layout only: functional clocking of the ring node, scan_en setup

# The ring node runs on ring_clk. With test_mode free, its registers would also be
# timed from core_clk through the test clock mux at the core period, and the ring
# ports against ring_clk's budget from core_clk, paths that never occur and that
# draw every repair.
set_case_analysis 0 [get_ports test_mode]

# The functional mode holds scan_en at 0 and the shift mode gives it most of its
# 10 ns period, so the layout builds its tree for slew and load rather than for the
# functional clock. Hold stays timed on scan_en and on every scan path, which the
# functional case analysis of scan_en would switch off. Hold against core_clk is the
# same check as in the shift mode, where sign-off times scan_en with it left free.
set_false_path -setup -from [get_ports scan_en]

# The flat run of the whole block references the ports to the mean clock arrival over every register, nearly all of
# them in the banks, and the top's own run to the mean over the top's registers. The tree aligns the two within its
# tolerance of 12 ps, so the layout gives every core_clk port 12 ps less than its budget, and both runs then pass.
set port_allowance 12
set core [at_mean_arrival core_clk]
foreach {patterns input_budget output_budget} {
    {ld0_* ld1_* st_* sd_* res0_* res1_*} 390 390
    {rob_* fence_* flush_*} 470 435
    {snp_*} 350 350
    {drn_* ack_*} 435 435
    {core_rst_n test_mode scan_en scan_in[*] scan_out[*]} 435 435
} {
    set inputs [get_ports -filter "direction == input" $patterns]
    set outputs [get_ports -filter "direction == output" $patterns]
    if {[llength $inputs]} {
        set_input_delay {*}$core -max [expr {$input_budget + $port_allowance}] $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$core -max [expr {$output_budget + $port_allowance}] $outputs
    }
}
