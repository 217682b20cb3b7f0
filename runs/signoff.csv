name,figure,value
mlsd,bench_idle_end_ns,2693.53
mlsd,bench_idle_start_ns,2301.53
mlsd,bench_latency_base_cycles,218
mlsd,bench_latency_cycles,222
mlsd,bench_sustained_end_ns,1386.21
mlsd,bench_sustained_start_ns,445.41
mlsd,bench_symbols_per_cycle,8
mlsd,bench_tail_cycles,201
mlsd,cell_area_um2,16781
mlsd,core_area_um2,36186.4
mlsd,die_area_um2,37896.3
mlsd,excepted_endpoints,620
mlsd,exceptions,16
mlsd,hold_slack_ns,0.008846
mlsd,max_delays_ns,0.98
mlsd,period_ns,0.98
mlsd,power_mw,172.088
mlsd,setup_slack_ns,0.005207
mlsd,synth_cells,113903
mlsd,timed_endpoints,53963
mlsd,wire_length_um,727618
mlsd_eco,bench_idle_end_ns,2594.74
mlsd_eco,bench_idle_start_ns,2217.94
mlsd_eco,bench_latency_base_cycles,218
mlsd_eco,bench_latency_cycles,219
mlsd_eco,bench_sustained_end_ns,1332.46
mlsd_eco,bench_sustained_start_ns,428.139
mlsd_eco,bench_symbols_per_cycle,8
mlsd_eco,bench_tail_cycles,201
mlsd_eco,cell_area_um2,16791.9
mlsd_eco,core_area_um2,36186.4
mlsd_eco,die_area_um2,37896.3
mlsd_eco,eco_changed_cells,2252
mlsd_eco,excepted_endpoints,620
mlsd_eco,exceptions,16
mlsd_eco,hold_slack_ns,0.008152
mlsd_eco,max_delays_ns,0.98
mlsd_eco,period_ns,0.941
mlsd_eco,power_mw,178.439
mlsd_eco,setup_slack_ns,0.002052
mlsd_eco,synth_cells,124647
mlsd_eco,timed_endpoints,53963
mlsd_eco,wire_length_um,727785
