source [file join [file dirname [info script]] load.tcl]

read_stage 11_repair_timing
read_timing

# An incremental pass is off by default: without timing it cost twice the
# slack of the first placement, and legalizing alone kept that slack.
if {$place_incremental} {
  set options [list -incremental -density $place_density -pad_left $pad_left -pad_right $pad_right]
  if {$place_timing_driven} {
    lappend options -timing_driven
  }
  global_placement {*}$options
}

set_placement_padding -global -left $pad_left -right $pad_right
detailed_placement
optimize_mirroring
set_placement_padding -global -left 0 -right 0
check_placement -verbose

report_slot_deviation

estimate_parasitics -placement
report_stage_timing

# Hold and the clock gate enables are only reported here. Hold is judged once
# the clock tree is built.
report_worst_slack -min
report_tns -min
puts "failing hold endpoints: [sta::endpoint_violation_count min]"
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end
set gate_enables [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"]
puts "clock gate enables: [llength $gate_enables]"
report_checks -path_delay max -to $gate_enables -group_path_count 10 -sort_by_slack -format end
report_checks -path_delay min -to $gate_enables -group_path_count 10 -sort_by_slack -format end

global_connect
save_stage 12_detail_place
