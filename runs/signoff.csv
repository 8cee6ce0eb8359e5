name,figure,value
demapper,bench_blocks_per_cycle,5.83
demapper,bench_cycles,147554
demapper,bench_latency_cycles,19
demapper,bench_overhead_wait_cycles,26
demapper,bench_traffic_end_ns,80895.1
demapper,bench_traffic_start_ns,31182.5
demapper,cell_area_um2,9450.73
demapper,core_area_um2,23661.8
demapper,die_area_um2,24340.3
demapper,excepted_endpoints,1120
demapper,exceptions,23
demapper,hold_slack_ns,0.004292
demapper,max_delays_ns,4.862
demapper,period_ns,0.931
demapper,power_mw,133.59
demapper,setup_slack_ns,0.123163
demapper,synth_cells,50543
demapper,timed_endpoints,54352
demapper,wire_length_um,447992
demapper_eco,bench_blocks_per_cycle,5.83
demapper_eco,bench_cycles,147554
demapper_eco,bench_latency_cycles,19
demapper_eco,bench_overhead_wait_cycles,26
demapper_eco,bench_traffic_end_ns,80895.1
demapper_eco,bench_traffic_start_ns,31182.5
demapper_eco,cell_area_um2,9457.91
demapper_eco,core_area_um2,23661.8
demapper_eco,die_area_um2,24340.3
demapper_eco,eco_changed_cells_pct,1.54586
demapper_eco,excepted_endpoints,1120
demapper_eco,exceptions,23
demapper_eco,hold_slack_ns,0.004318
demapper_eco,max_delays_ns,4.862
demapper_eco,period_ns,0.931
demapper_eco,power_mw,134.491
demapper_eco,setup_slack_ns,0.080269
demapper_eco,synth_cells,50543
demapper_eco,timed_endpoints,54352
demapper_eco,wire_length_um,500038
