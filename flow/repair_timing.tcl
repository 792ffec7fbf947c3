source [file join [file dirname [info script]] load.tcl]

read_stage 10_repair_design
read_timing
if {[llength $repair_dont_use] > 0} {
  set_dont_use $repair_dont_use
}

estimate_parasitics -placement
# Pin swaps and rebuilt cones are left out, so that the netlist keeps the
# logic of synthesis for the equivalence check.
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap

estimate_parasitics -placement
report_stage_timing

# threshold voltage share of the standard cells
set flavours [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour] && ![string match TAPCELL* $master]} {
    dict incr flavours $flavour
  }
}
set cells [expr {[dict get $flavours R] + [dict get $flavours L] + [dict get $flavours SL]}]
puts [format "cells: %d, RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" $cells \
  [expr {100.0 * [dict get $flavours R] / $cells}] [expr {100.0 * [dict get $flavours L] / $cells}] \
  [expr {100.0 * [dict get $flavours SL] / $cells}]]

global_connect
save_stage 11_repair_timing
