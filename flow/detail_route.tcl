source [file join [file dirname [info script]] load.tcl]

read_stage 15_global_route {slow fast}
read_guides [file join $flow_dir route.guide]
read_tree_timing {estimate_parasitics -global_routing}
set_thread_count $::env(ROUTE_THREADS)

detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc [file join $flow_dir 16_detail_route.drc.rpt] -verbose 1
report_wire_length_total

save_stage 16_detail_route
