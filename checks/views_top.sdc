# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name axi_clk -period $axi_clk_period [get_ports axi_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan is off in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ocv
set early 0.95
set late 1.05
set_timing_derate -early $early -cell_delay
set_timing_derate -late $late -cell_delay
set_timing_derate -early $early -net_delay
set_timing_derate -late $late -net_delay
# The block's setup and hold arcs hold its own derates, while its clock to
# output arcs are nominal and take the derates above.

# The neighbours' registers are clocked at the block's mean register arrival,
# as the top's tree balances them, so they launch at its late arrival and
# capture at its early one. The four arrivals in ps (core_late, core_early,
# bus_late, bus_early) are set before this file is read.

# pixel input
set pixel_inputs [get_ports pix_in_*]
set_input_delay -clock clk -max [expr {356 + $core_late}] $pixel_inputs
set_input_delay -clock clk -min [expr {0 + $core_early}] $pixel_inputs

# pixel output
set pixel_outputs [get_ports pix_out_*]
set_output_delay -clock clk -max [expr {400 - $core_early}] $pixel_outputs
set_output_delay -clock clk -min [expr {0 - $core_late}] $pixel_outputs

# axi4-lite
set bus_inputs [get_ports -filter "direction == input" s_axi_*]
set bus_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay -clock axi_clk -max [expr {980 + $bus_late}] $bus_inputs
set_input_delay -clock axi_clk -min [expr {0 + $bus_early}] $bus_inputs
set_output_delay -clock axi_clk -max [expr {980 - $bus_early}] $bus_outputs
set_output_delay -clock axi_clk -min [expr {0 - $bus_late}] $bus_outputs

# scan, half a core cycle each way
set scan_inputs [get_ports {scan_en scan_mode scan_in*}]
set scan_outputs [get_ports scan_out*]
set_input_delay -clock clk -max [expr {444 + $core_late}] $scan_inputs
set_input_delay -clock clk -min [expr {0 + $core_early}] $scan_inputs
set_output_delay -clock clk -max [expr {444 - $core_early}] $scan_outputs
set_output_delay -clock clk -min [expr {0 - $core_late}] $scan_outputs

# resets
set_input_delay -clock clk -max $core_late [get_ports rst_n]
set_input_delay -clock clk -min $core_early [get_ports rst_n]
set_input_delay -clock axi_clk -max $bus_late [get_ports axi_rst_n]
set_input_delay -clock axi_clk -min $bus_early [get_ports axi_rst_n]
# The reset pins are timed as inputs of their own clock. A bound without clock
# latency, as in the block's constraints, would read about one insertion delay
# too well here, because the model's arcs hold the synchronizers' clock latency.
# The synchronizers resolve a reset edge that lands near the clock, so no hold check applies.
# Nor does one to the two valids that axi_rst_n gates: its rise never changes them, and its
# fall is asynchronous.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
