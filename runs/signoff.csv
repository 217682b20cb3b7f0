name,figure,value
mlsd,bench_idle_end_ns,2693.53
mlsd,bench_idle_start_ns,2301.53
mlsd,bench_latency_base_cycles,218
mlsd,bench_latency_cycles,222
mlsd,bench_sustained_end_ns,1386.21
mlsd,bench_sustained_start_ns,445.41
mlsd,bench_symbols_per_cycle,8
mlsd,bench_tail_cycles,201
mlsd,cell_area_um2,16461.6
mlsd,core_area_um2,36186.4
mlsd,die_area_um2,37896.3
mlsd,excepted_endpoints,620
mlsd,exceptions,16
mlsd,hold_slack_ns,0.00536
mlsd,max_delays_ns,0.98
mlsd,period_ns,0.98
mlsd,power_mw,171.4
mlsd,setup_slack_ns,-0.007671
mlsd,synth_cells,113944
mlsd,timed_endpoints,53961
mlsd,wire_length_um,704996
