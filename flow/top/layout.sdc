# Layout only: functional clocking of the ring node, scan_en setup

# The ring node runs on ring_clk. With test_mode free, its registers would also be
# timed from core_clk through the test clock mux at the core period, and the ring
# ports against ring_clk's budget from core_clk, paths that never occur and that
# draw every repair.
set_case_analysis 0 [get_ports test_mode]

# The functional mode holds scan_en at 0 and the shift mode gives it most of its
# 10 ns period, so the layout builds its tree for slew and load rather than for the
# functional clock. Hold stays timed on scan_en and on every scan path, which the
# functional case analysis of scan_en would switch off. Sign-off times both modes
# from the level's own constraints.
set_false_path -setup -from [get_ports scan_en]

# The flat run of the whole block references the core-side ports to a mean clock arrival that also counts the banks'
# registers, which come about 47 ps after the top's own. The L1 inputs feed the drain sequencer's logic in the top, so
# the layout gives them 50 ps less than their budget, and the flat run keeps the slack that the top's own run shows.
set flat_reference [at_mean_arrival core_clk]
set_input_delay {*}$flat_reference -max 485 [get_ports -filter "direction == input" {drn_* ack_*}]
