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
demapper,power_mw,181.59
demapper,setup_slack_ns,0.123163
demapper,synth_cells,50543
demapper,timed_endpoints,54352
demapper,wire_length_um,447992
