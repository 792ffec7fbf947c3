source [file join [file dirname [info script]] load.tcl]

read_stage 9_scan_stitch
read_timing
set_opt_config -default_max_fanout $max_fanout

# The lockup latches of the scan chains were added by hand, and repairs resize
# such cells unless they are dont_touch. Their nets may still be buffered.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $lockup_master} {
    set_dont_touch [$inst getName]
  }
}

# port buffers
# The pixel ports have theirs from the slices. Ports under case analysis, and
# those whose cells are dont_touch, are left out by buffer_ports and get one
# here, beside the pin.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $port_buffer]
set before [llength [$block getInsts]]
buffer_ports -buffer_cell $port_buffer
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  set buffer [buffer_port $bterm $buffer_master]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "port buffer [$buffer getName] on [$bterm getName]"

  # Timing repair takes out a buffer on a constant net, so those of the test
  # ports stay dont_touch, all but the scan enable's, which the later repairs
  # size for its tree.
  if {[$bterm getName] in $test_ports && [$bterm getName] ne $scan_enable} {
    set_dont_touch [$buffer getName]
  }
}
puts "port buffers: [expr {[llength [$block getInsts]] - $before}]"

estimate_parasitics -placement
report_stage_timing

repair_limits

estimate_parasitics -placement
report_stage_timing

global_connect
save_stage 10_repair_design
