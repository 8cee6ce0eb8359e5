name,figure,value
demapper,bench_blocks_per_cycle,5.83
demapper,bench_cycles,147554
demapper,bench_latency_cycles,19
demapper,bench_overhead_wait_cycles,26
demapper,bench_traffic_end_ns,80895.1
demapper,bench_traffic_start_ns,31182.5
demapper,cell_area_um2,9581.61
demapper,core_area_um2,23661.8
demapper,die_area_um2,24340.3
demapper,excepted_endpoints,1120
demapper,exceptions,22
demapper,hold_slack_ns,0.002497
demapper,max_delays_ns,4.862
demapper,period_ns,0.931
demapper,power_mw,86.1655
demapper,setup_slack_ns,0.146995
demapper,synth_cells,50748
demapper,timed_endpoints,67126
demapper,wire_length_um,459052
demapper,workload_power_mw,75.7655
demapper_eco,bench_blocks_per_cycle,5.83
demapper_eco,bench_cycles,147554
demapper_eco,bench_latency_cycles,19
demapper_eco,bench_overhead_wait_cycles,26
demapper_eco,bench_traffic_end_ns,80895.1
demapper_eco,bench_traffic_start_ns,31182.5
demapper_eco,cell_area_um2,9592.82
demapper_eco,core_area_um2,23661.8
demapper_eco,die_area_um2,24340.3
demapper_eco,eco_changed_cells_pct,1.96075
demapper_eco,excepted_endpoints,1120
demapper_eco,exceptions,22
demapper_eco,hold_slack_ns,0.004342
demapper_eco,max_delays_ns,4.862
demapper_eco,period_ns,0.931
demapper_eco,power_mw,87.1497
demapper_eco,setup_slack_ns,0.068951
demapper_eco,synth_cells,50748
demapper_eco,timed_endpoints,67126
demapper_eco,wire_length_um,512335
demapper_eco,workload_power_mw,76.7497
demapper_fast,bench_blocks_per_cycle,5.83
demapper_fast,bench_cycles,147614
demapper_fast,bench_latency_cycles,19
demapper_fast,bench_overhead_wait_cycles,26
demapper_fast,bench_traffic_end_ns,64994.2
demapper_fast,bench_traffic_start_ns,25053.3
demapper_fast,cell_area_um2,9770.73
demapper_fast,core_area_um2,23661.8
demapper_fast,die_area_um2,24340.3
demapper_fast,excepted_endpoints,1120
demapper_fast,exceptions,22
demapper_fast,hold_slack_ns,0.008931
demapper_fast,max_delays_ns,4.496
demapper_fast,period_ns,0.748
demapper_fast,power_mw,97.6822
demapper_fast,setup_slack_ns,0.083357
demapper_fast,synth_cells,51118
demapper_fast,timed_endpoints,67126
demapper_fast,wire_length_um,476902
demapper_fast,workload_power_mw,96.0822
demapper_status,bench_blocks_per_cycle,5.83
demapper_status,bench_cycles,147554
demapper_status,bench_latency_cycles,19
demapper_status,bench_overhead_wait_cycles,26
demapper_status,bench_traffic_end_ns,80895.1
demapper_status,bench_traffic_start_ns,31182.5
demapper_status,cell_area_um2,9561.27
demapper_status,core_area_um2,23661.8
demapper_status,die_area_um2,24340.3
demapper_status,eco_changed_cells_pct,0
demapper_status,excepted_endpoints,1120
demapper_status,exceptions,23
demapper_status,hold_slack_ns,0.004603
demapper_status,max_delays_ns,4.862
demapper_status,period_ns,0.931
demapper_status,power_mw,87.0729
demapper_status,setup_slack_ns,0.08764
demapper_status,synth_cells,50611
demapper_status,timed_endpoints,54420
demapper_status,wire_length_um,501487
demapper_status,workload_power_mw,76.6729
