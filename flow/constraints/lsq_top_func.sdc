# lsq_top: functional mode

# Functional mode: scan shift off and the ring node on its own clock.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
