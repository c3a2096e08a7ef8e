name,figure,value
lsq_bank,bench_drains_per_kcycle,1000
lsq_bank,bench_forward_latency_cycles,7
lsq_bank,bench_forwards_per_kcycle,1000
lsq_bank,bench_load_searches_per_kcycle,2000
lsq_bank,bench_single_drains_per_kcycle,62
lsq_bank,bench_snoops_per_kcycle,1000
lsq_bank,bench_store_searches_per_kcycle,1000
lsq_bank,cell_area_um2,4827.85
lsq_bank,core_area_um2,8828.48
lsq_bank,die_area_um2,9239.05
lsq_bank,excepted_endpoints,0
lsq_bank,exceptions,1
lsq_bank,hold_slack_ns,0.01554
lsq_bank,period_ns,0.869
lsq_bank,power_mw,14.0109
lsq_bank,setup_slack_ns,0.030306
lsq_bank,synth_cells,26959
lsq_bank,timed_endpoints,27911
lsq_bank,wire_length_um,222245
lsq_top,bench_drains_per_kcycle,1000
lsq_top,bench_forward_latency_cycles,7
lsq_top,bench_forwards_per_kcycle,1000
lsq_top,bench_load_searches_per_kcycle,2000
lsq_top,bench_single_drains_per_kcycle,62
lsq_top,bench_snoops_per_kcycle,1000
lsq_top,bench_store_searches_per_kcycle,1000
lsq_top,cell_area_um2,4401.06
lsq_top,core_area_um2,95963.8
lsq_top,die_area_um2,100893
lsq_top,excepted_endpoints,30
lsq_top,exceptions,7
lsq_top,hold_slack_ns,0.010291
lsq_top,max_delays_ns,0.869
lsq_top,period_ns,0.869
lsq_top,power_mw,127.067
lsq_top,setup_slack_ns,0.049956
lsq_top,synth_cells,18186
lsq_top,timed_endpoints,32108
lsq_top,wire_length_um,756320
lsq_top_eco1,bench_drains_per_kcycle,1000
lsq_top_eco1,bench_forward_latency_cycles,7
lsq_top_eco1,bench_forwards_per_kcycle,1000
lsq_top_eco1,bench_load_searches_per_kcycle,2000
lsq_top_eco1,bench_single_drains_per_kcycle,62
lsq_top_eco1,bench_snoops_per_kcycle,1000
lsq_top_eco1,bench_store_searches_per_kcycle,1000
lsq_top_eco1,cell_area_um2,4614.91
lsq_top_eco1,core_area_um2,95963.8
lsq_top_eco1,die_area_um2,100893
lsq_top_eco1,excepted_endpoints,34
lsq_top_eco1,exceptions,7
lsq_top_eco1,hold_slack_ns,0.006412
lsq_top_eco1,max_delays_ns,0.869
lsq_top_eco1,period_ns,0.869
lsq_top_eco1,power_mw,132.283
lsq_top_eco1,setup_slack_ns,0.02918
lsq_top_eco1,synth_cells,18217
lsq_top_eco1,timed_endpoints,32108
lsq_top_eco1,wire_length_um,767860
