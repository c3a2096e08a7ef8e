name,figure,value
lsq_bank,bench_drains_per_kcycle,1000
lsq_bank,bench_forward_latency_cycles,7
lsq_bank,bench_forwards_per_kcycle,1000
lsq_bank,bench_load_searches_per_kcycle,2000
lsq_bank,bench_snoops_per_kcycle,1000
lsq_bank,bench_store_searches_per_kcycle,1000
lsq_bank,cell_area_um2,4789.82
lsq_bank,core_area_um2,8828.48
lsq_bank,die_area_um2,9239.05
lsq_bank,excepted_endpoints,0
lsq_bank,exceptions,2
lsq_bank,hold_slack_ns,0.009886
lsq_bank,period_ns,0.869
lsq_bank,power_mw,14.2599
lsq_bank,setup_slack_ns,0.03747
lsq_bank,synth_cells,26959
lsq_bank,timed_endpoints,22468
lsq_bank,wire_length_um,233706
