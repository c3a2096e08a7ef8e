# lsq_bank: functional mode

# Functional mode: scan shift off.
set_case_analysis 0 [get_ports scan_en]
