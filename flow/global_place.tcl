source [file join [file dirname [info script]] load.tcl]

read_stage 7_spares
read_timing

set options [list -density $place_density -pad_left $pad_left -pad_right $pad_right]
if {$place_timing_driven} {
  lappend options -timing_driven
}
global_placement {*}$options

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 8_global_place
write_verilog -remove_cells [list $tap_cell] [file join $flow_dir 8_global_place.v]
write_def [file join $flow_dir 8_global_place.def]
