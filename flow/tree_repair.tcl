source [file join [file dirname [info script]] load.tcl]

read_stage 13_clock_tree {slow fast}
read_tree_timing {estimate_parasitics -placement}
puts "mean clock arrival: clk [format %.1f [mean_clock_arrival clk slow]] slow, axi_clk [format %.1f [mean_clock_arrival axi_clk slow]] slow"
report_corner_timing

# Setup first, then the limits, which the tree and setup repair leave broken
# on nets that they lengthen or give smaller drivers, then hold at both
# corners with a margin.
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_limits
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap

set_placement_padding -global -left $pad_left -right $pad_right
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose
report_slot_deviation

estimate_parasitics -placement
report_stage_timing
with_test_ports_free {
  report_limit_count "with the test ports free"
}
report_corner_timing
report_clock_trees
report_port_registers

global_connect
save_stage 14_tree_repair
