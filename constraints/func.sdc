# clocks
# The periods come from the speed grade's file (grade_*.sdc), read first.
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name axi_clk -period $axi_clk_period [get_ports axi_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# the reset synchronizers are in use in functional operation, not bypassed.
set_case_analysis 0 [get_ports scan_mode]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ocv
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have a typical view only, so they get 10% in place of 5%.
set memories [get_lib_cells */fakeram*]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# port delays count from the mean register clock arrival once ::clock_tree_built is set,
# so this file must be sourced again after clock tree synthesis.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival axi_clk]

# pixel input
set pixel_inputs [get_ports pix_in_*]
set_input_delay {*}$core -max 356 $pixel_inputs
set_input_delay {*}$core -min 0 $pixel_inputs

# pixel output
set pixel_outputs [get_ports pix_out_*]
set_output_delay {*}$core -max 400 $pixel_outputs
set_output_delay {*}$core -min 0 $pixel_outputs

# axi4-lite
set bus_inputs [get_ports -filter "direction == input" s_axi_*]
set bus_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$bus -max 980 $bus_inputs
set_input_delay {*}$bus -min 0 $bus_inputs
set_output_delay {*}$bus -max 980 $bus_outputs
set_output_delay {*}$bus -min 0 $bus_outputs

# scan, half a core cycle each way
set scan_inputs [get_ports {scan_en scan_mode scan_in*}]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core -max 444 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 444 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs

# resets
# a zero delay on each pin's own clock keeps the timer from listing the synchronizers as unconstrained.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$bus 0 [get_ports axi_rst_n]
set reset_inputs [get_ports {rst_n axi_rst_n}]
# each reset pin is asynchronous and reaches only the first stage of its own synchronizer,
# so its setup is bounded to one core cycle without clock latency.
set_max_delay -ignore_clock_latency $clk_period -from $reset_inputs
# axi_rst_n also gates s_axi_bvalid and s_axi_rvalid. Their bound is the bus cycle less the
# setup uncertainty, and the output delay counts within it, so the pin's fall reaches both
# outputs within the output budget of the bus.
set_max_delay -ignore_clock_latency [expr {$axi_clk_period - 27}] -from [get_ports axi_rst_n] \
  -to [get_ports {s_axi_bvalid s_axi_rvalid}]
# The synchronizers resolve a reset edge that lands near the clock, so no hold check applies.
# Nor does one to the two valids: the pin's rise never changes them, as their registers hold
# 0 until the synchronizer releases, and its fall is asynchronous.
set_false_path -hold -from $reset_inputs
