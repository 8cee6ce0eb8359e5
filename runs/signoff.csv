name,figure,value
demapper,bench_blocks_per_cycle,5.83
demapper,bench_cycles,147554
demapper,bench_latency_cycles,19
demapper,bench_overhead_wait_cycles,26
demapper,bench_traffic_end_ns,80895.1
demapper,bench_traffic_start_ns,31182.5
demapper,cell_area_um2,9554.84
demapper,core_area_um2,23661.8
demapper,die_area_um2,24340.3
demapper,excepted_endpoints,1120
demapper,exceptions,23
demapper,hold_slack_ns,0.00464
demapper,max_delays_ns,4.862
demapper,period_ns,0.931
demapper,power_mw,86.1559
demapper,setup_slack_ns,0.15084
demapper,synth_cells,50532
demapper,timed_endpoints,54416
demapper,wire_length_um,449822
demapper,workload_power_mw,75.7559
demapper_eco,bench_blocks_per_cycle,5.83
demapper_eco,bench_cycles,147554
demapper_eco,bench_latency_cycles,19
demapper_eco,bench_overhead_wait_cycles,26
demapper_eco,bench_traffic_end_ns,80895.1
demapper_eco,bench_traffic_start_ns,31182.5
demapper_eco,cell_area_um2,9561.27
demapper_eco,core_area_um2,23661.8
demapper_eco,die_area_um2,24340.3
demapper_eco,eco_changed_cells_pct,1.49094
demapper_eco,excepted_endpoints,1120
demapper_eco,exceptions,23
demapper_eco,hold_slack_ns,0.004601
demapper_eco,max_delays_ns,4.862
demapper_eco,period_ns,0.931
demapper_eco,power_mw,87.0714
demapper_eco,setup_slack_ns,0.086865
demapper_eco,synth_cells,50532
demapper_eco,timed_endpoints,54416
demapper_eco,wire_length_um,501320
demapper_eco,workload_power_mw,76.6714
demapper_fast,bench_blocks_per_cycle,5.83
demapper_fast,bench_cycles,147614
demapper_fast,bench_latency_cycles,19
demapper_fast,bench_overhead_wait_cycles,26
demapper_fast,bench_traffic_end_ns,64994.2
demapper_fast,bench_traffic_start_ns,25053.3
demapper_fast,cell_area_um2,9626.27
demapper_fast,core_area_um2,23661.8
demapper_fast,die_area_um2,24340.3
demapper_fast,excepted_endpoints,1120
demapper_fast,exceptions,23
demapper_fast,hold_slack_ns,0.009249
demapper_fast,max_delays_ns,4.496
demapper_fast,period_ns,0.748
demapper_fast,power_mw,96.4725
demapper_fast,setup_slack_ns,0.062964
demapper_fast,synth_cells,50873
demapper_fast,timed_endpoints,54420
demapper_fast,wire_length_um,478822
demapper_fast,workload_power_mw,94.8725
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
