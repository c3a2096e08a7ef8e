# Layout only: scan_en setup timing and input hold
#
# The functional mode holds scan_en at 0, and the shift mode gives it 8 ns of its
# 10 ns period, so the layout builds its tree for slew and load rather than for the
# functional clock. Hold stays timed against core_clk, which is the same check as in
# the shift mode. Sign-off times scan_en in the shift mode, where it is left free.
set_false_path -setup -from [get_ports scan_en]

# Layout only: input hold
#
# Sign-off references the ports to a register near the mean clock arrival of its own extraction, which on this tree
# lies a few ps from the flow's: input hold read 8.7 ps at sign-off where the flow read 12.3 ps. The layout therefore
# times input hold against 8 ps before the mean, so that input paths keep their margin at sign-off.
set input_hold_allowance 8
set core [at_mean_arrival core_clk]
set inputs {}
foreach port [all_inputs] {
    if {[get_name $port] ne "core_clk"} {
        lappend inputs $port
    }
}
set_input_delay {*}$core -min [expr {-$input_hold_allowance}] $inputs
