name,figure,value
albula_dmr,bench_cycles,23576
albula_dmr,bench_latency_cycles,13
albula_dmr,bench_pixels_per_cycle,1
albula_dmr,bench_workload_end_ns,14442.7
albula_dmr,bench_workload_start_ns,8031.11
albula_dmr,cell_area_um2,5757.47
albula_dmr,core_area_um2,34435
albula_dmr,die_area_um2,36159
albula_dmr,excepted_endpoints,10
albula_dmr,exceptions,5
albula_dmr,hold_slack_ns,0.007325
albula_dmr,latency_spread_cycles,0
albula_dmr,max_delays_ns,0.888889
albula_dmr,period_ns,0.888889
albula_dmr,power_mw,17.1353
albula_dmr,setup_slack_ns,0.022495
albula_dmr,synth_cells,30055
albula_dmr,timed_endpoints,39767
albula_dmr,wire_length_um,561020
