name,figure,value
albula_dmr,bench_cycles,23576
albula_dmr,bench_latency_cycles,13
albula_dmr,bench_pixels_per_cycle,1
albula_dmr,bench_workload_end_ns,14442.7
albula_dmr,bench_workload_start_ns,8031.11
albula_dmr,cell_area_um2,5839.79
albula_dmr,core_area_um2,34435
albula_dmr,die_area_um2,36159
albula_dmr,excepted_endpoints,10
albula_dmr,exceptions,5
albula_dmr,hold_slack_ns,0.009867
albula_dmr,latency_spread_cycles,0
albula_dmr,max_delays_ns,0.888889
albula_dmr,period_ns,0.888889
albula_dmr,power_mw,17.2063
albula_dmr,setup_slack_ns,0.023898
albula_dmr,synth_cells,30320
albula_dmr,timed_endpoints,40497
albula_dmr,wire_length_um,559554
albula_dmr_1g25,bench_cycles,23576
albula_dmr_1g25,bench_latency_cycles,13
albula_dmr_1g25,bench_pixels_per_cycle,1
albula_dmr_1g25,bench_workload_end_ns,12998.4
albula_dmr_1g25,bench_workload_start_ns,7228
albula_dmr_1g25,cell_area_um2,6026.29
albula_dmr_1g25,core_area_um2,34435
albula_dmr_1g25,die_area_um2,36159
albula_dmr_1g25,excepted_endpoints,10
albula_dmr_1g25,exceptions,5
albula_dmr_1g25,hold_slack_ns,0.008368
albula_dmr_1g25,latency_spread_cycles,0
albula_dmr_1g25,max_delays_ns,0.8
albula_dmr_1g25,period_ns,0.8
albula_dmr_1g25,power_mw,20.6831
albula_dmr_1g25,setup_slack_ns,0.014569
albula_dmr_1g25,synth_cells,31034
albula_dmr_1g25,timed_endpoints,40497
albula_dmr_1g25,wire_length_um,587807
albula_dmr_compact,bench_cycles,23576
albula_dmr_compact,bench_latency_cycles,13
albula_dmr_compact,bench_pixels_per_cycle,1
albula_dmr_compact,bench_workload_end_ns,14442.7
albula_dmr_compact,bench_workload_start_ns,8031.11
albula_dmr_compact,cell_area_um2,5929.25
albula_dmr_compact,core_area_um2,29080.5
albula_dmr_compact,die_area_um2,30604.5
albula_dmr_compact,die_aspect,1.50019
albula_dmr_compact,excepted_endpoints,10
albula_dmr_compact,exceptions,5
albula_dmr_compact,hold_slack_ns,0.00951
albula_dmr_compact,latency_spread_cycles,0
albula_dmr_compact,max_delays_ns,0.888889
albula_dmr_compact,period_ns,0.888889
albula_dmr_compact,power_mw,16.8086
albula_dmr_compact,setup_slack_ns,0.024799
albula_dmr_compact,synth_cells,30320
albula_dmr_compact,timed_endpoints,40497
albula_dmr_compact,wire_length_um,501992
albula_dmr_lp,bench_cycles,24192
albula_dmr_lp,bench_latency_cycles,13
albula_dmr_lp,bench_pixels_per_cycle,1
albula_dmr_lp,bench_workload_end_ns,14990.2
albula_dmr_lp,bench_workload_start_ns,8578.67
albula_dmr_lp,cell_area_um2,5957.23
albula_dmr_lp,core_area_um2,34435
albula_dmr_lp,die_area_um2,36159
albula_dmr_lp,excepted_endpoints,10
albula_dmr_lp,exceptions,5
albula_dmr_lp,hold_slack_ns,0.008904
albula_dmr_lp,latency_spread_cycles,0
albula_dmr_lp,max_delays_ns,0.888889
albula_dmr_lp,period_ns,0.888889
albula_dmr_lp,power_mw,16.7388
albula_dmr_lp,setup_slack_ns,0.025615
albula_dmr_lp,synth_cells,32224
albula_dmr_lp,timed_endpoints,40242
albula_dmr_lp,wire_length_um,589749
