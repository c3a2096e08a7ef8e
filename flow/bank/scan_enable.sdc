# Layout only: scan_en setup timing
#
# The functional mode holds scan_en at 0, and the shift mode gives it 8 ns of its
# 10 ns period, so the layout builds its tree for slew and load rather than for the
# functional clock. Hold stays timed against core_clk, which is the same check as in
# the shift mode. Sign-off times scan_en in the shift mode, where it is left free.
set_false_path -setup -from [get_ports scan_en]
