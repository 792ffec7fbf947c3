# clocks
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name axi_clk -period 5000 [get_ports axi_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan_en is left free, because the tester switches it between shift and
# capture cycles at this clock. Its tree to every scan flop and clock gate is
# then timed from the port, and the capture paths are timed at 200 MHz too.
# the reset synchronizers are bypassed so that the reset pins act directly in test.
set_case_analysis 1 [get_ports scan_mode]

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

# scan, 40% of the shift cycle each way (scan_en included)
set scan_inputs [get_ports {scan_en scan_mode scan_in*}]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core -max 2000 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 2000 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs

# pixel ports, at the neighbours' functional delays
set pixel_inputs [get_ports pix_in_*]
set pixel_outputs [get_ports pix_out_*]
set_input_delay {*}$core -max 356 $pixel_inputs
set_input_delay {*}$core -min 0 $pixel_inputs
set_output_delay {*}$core -max 400 $pixel_outputs
set_output_delay {*}$core -min 0 $pixel_outputs

# axi4-lite
set bus_inputs [get_ports -filter "direction == input" s_axi_*]
set bus_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$bus -max 980 $bus_inputs
set_input_delay {*}$bus -min 0 $bus_inputs
set_output_delay {*}$bus -max 980 $bus_outputs
set_output_delay {*}$bus -min 0 $bus_outputs

# resets
# with the synchronizers bypassed, the reset pins act on the registers in the
# capture cycles like any other test input, so they are timed as scan inputs
# of their own clock, for hold too.
set_input_delay {*}$core -max 2000 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$bus -max 2000 [get_ports axi_rst_n]
set_input_delay {*}$bus -min 0 [get_ports axi_rst_n]
