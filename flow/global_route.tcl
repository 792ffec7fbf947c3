source [file join [file dirname [info script]] load.tcl]

read_stage 14_tree_repair {slow fast}
read_tree_timing {estimate_parasitics -placement}

set_routing_layers -signal $routing_signal -clock $routing_clock
set_global_routing_layer_adjustment $routing_signal $routing_adjustment
global_route -congestion_report_file [file join $flow_dir 15_global_route.congestion.rpt] \
  -guide_file [file join $flow_dir route.guide]

estimate_parasitics -global_routing
report_corner_timing

# repair on the routed estimates, with the routes updated where cells change
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_limits
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
set_placement_padding -global -left $pad_left -right $pad_right
detailed_placement
set_placement_padding -global -left 0 -right 0
global_route -end_incremental
write_guides [file join $flow_dir route.guide]
check_placement -verbose
report_slot_deviation

estimate_parasitics -global_routing
report_stage_timing
with_test_ports_free {
  report_limit_count "with the test ports free"
}
report_corner_timing
report_clock_trees
report_port_registers

global_connect
save_stage 15_global_route
