name,figure,value
albula_dmr,bench_cycles,23576
albula_dmr,bench_latency_cycles,13
albula_dmr,bench_pixels_per_cycle,1
albula_dmr,bench_workload_end_ns,14442.7
albula_dmr,bench_workload_start_ns,8031.11
albula_dmr,cell_area_um2,5874.78
albula_dmr,core_area_um2,34435
albula_dmr,die_area_um2,36159
albula_dmr,excepted_endpoints,16
albula_dmr,exceptions,6
albula_dmr,hold_slack_ns,0.009414
albula_dmr,latency_spread_cycles,0
albula_dmr,max_delays_ns,2.63967
albula_dmr,period_ns,0.888889
albula_dmr,power_mw,17.4328
albula_dmr,setup_slack_ns,0.018445
albula_dmr,synth_cells,30641
albula_dmr,timed_endpoints,40497
albula_dmr,wire_length_um,553226
albula_dmr_1g25,bench_cycles,23576
albula_dmr_1g25,bench_latency_cycles,13
albula_dmr_1g25,bench_pixels_per_cycle,1
albula_dmr_1g25,bench_workload_end_ns,12998.4
albula_dmr_1g25,bench_workload_start_ns,7228
albula_dmr_1g25,cell_area_um2,5981.04
albula_dmr_1g25,core_area_um2,34435
albula_dmr_1g25,die_area_um2,36159
albula_dmr_1g25,excepted_endpoints,16
albula_dmr_1g25,exceptions,6
albula_dmr_1g25,hold_slack_ns,0.009204
albula_dmr_1g25,latency_spread_cycles,0
albula_dmr_1g25,max_delays_ns,2.373
albula_dmr_1g25,period_ns,0.8
albula_dmr_1g25,power_mw,19.5706
albula_dmr_1g25,setup_slack_ns,0.019967
albula_dmr_1g25,synth_cells,30950
albula_dmr_1g25,timed_endpoints,40497
albula_dmr_1g25,wire_length_um,583402
albula_dmr_compact,bench_cycles,23576
albula_dmr_compact,bench_latency_cycles,13
albula_dmr_compact,bench_pixels_per_cycle,1
albula_dmr_compact,bench_workload_end_ns,14442.7
albula_dmr_compact,bench_workload_start_ns,8031.11
albula_dmr_compact,cell_area_um2,5799.09
albula_dmr_compact,core_area_um2,29080.5
albula_dmr_compact,die_area_um2,30604.5
albula_dmr_compact,die_aspect,1.50019
albula_dmr_compact,excepted_endpoints,16
albula_dmr_compact,exceptions,6
albula_dmr_compact,hold_slack_ns,0.002042
albula_dmr_compact,latency_spread_cycles,0
albula_dmr_compact,max_delays_ns,2.63967
albula_dmr_compact,period_ns,0.888889
albula_dmr_compact,power_mw,16.6333
albula_dmr_compact,setup_slack_ns,0.026737
albula_dmr_compact,synth_cells,30641
albula_dmr_compact,timed_endpoints,40497
albula_dmr_compact,wire_length_um,484948
albula_dmr_lp,bench_cycles,24192
albula_dmr_lp,bench_latency_cycles,13
albula_dmr_lp,bench_pixels_per_cycle,1
albula_dmr_lp,bench_workload_end_ns,14990.2
albula_dmr_lp,bench_workload_start_ns,8578.67
albula_dmr_lp,cell_area_um2,5959.55
albula_dmr_lp,core_area_um2,34435
albula_dmr_lp,die_area_um2,36159
albula_dmr_lp,excepted_endpoints,16
albula_dmr_lp,exceptions,6
albula_dmr_lp,hold_slack_ns,0.010029
albula_dmr_lp,latency_spread_cycles,0
albula_dmr_lp,max_delays_ns,2.63967
albula_dmr_lp,period_ns,0.888889
albula_dmr_lp,power_mw,16.8299
albula_dmr_lp,setup_slack_ns,0.027751
albula_dmr_lp,synth_cells,32165
albula_dmr_lp,timed_endpoints,40242
albula_dmr_lp,wire_length_um,586894
