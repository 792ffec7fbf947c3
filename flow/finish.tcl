source [file join [file dirname [info script]] load.tcl]

read_stage 19_eco_shift {slow fast}

filler_placement $fill_cells
global_connect
check_placement -verbose
report_slot_deviation

# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
save_stage 20_finish
write_def [file join $flow_dir $design.final.def]
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] [file join $flow_dir $design.final.v]

read_tree_timing [list extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing]
report_stage_timing
with_test_ports_free {
  report_limit_count "with the test ports free"
}
report_corner_timing
report_clock_trees
report_port_registers
report_wire_length_total

# cells and threshold voltage share, without taps and fill
set flavours [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $tap_cell || $master in $fill_cells} {
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
    dict incr flavours $flavour
  }
}
set cells [expr {[dict get $flavours R] + [dict get $flavours L] + [dict get $flavours SL]}]
puts [format "cells: %d, RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" $cells \
  [expr {100.0 * [dict get $flavours R] / $cells}] [expr {100.0 * [dict get $flavours L] / $cells}] \
  [expr {100.0 * [dict get $flavours SL] / $cells}]]
