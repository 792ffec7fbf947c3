source [file join [file dirname [info script]] load.tcl]

read_stage 15_global_route {slow fast}
read_guides [file join $flow_dir route.guide]
read_tree_timing {estimate_parasitics -global_routing}
set_thread_count $::env(ROUTE_THREADS)

# A route can end with a violation left between a clock net and a signal
# net, which further calls from the same wires keep. The wires of the nets
# that a violation names are removed and routed again, and from the second
# round the wires of every cell within 2 um of it too, so that the router has
# room to move the others.
proc nearby_nets {box distance} {
  lassign [lmap value $box {um $value}] x0 y0 x1 y1
  set reach [um $distance]
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set cell [$inst getBBox]
    if {[$cell xMax] < $x0 - $reach || [$cell xMin] > $x1 + $reach || [$cell yMax] < $y0 - $reach || [$cell yMin] > $y1 + $reach} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend names [$net getName]
      }
    }
  }
  return $names
}

set drc_report [file join $flow_dir 16_detail_route.drc.rpt]
route_changes $drc_report
set violations [route_violations $drc_report]
for {set round 1} {$round <= 3 && [dict get $violations count] > 0} {incr round} {
  set nets [dict get $violations nets]
  if {$round > 1} {
    foreach box [dict get $violations boxes] {
      lappend nets {*}[nearby_nets $box 2.0]
    }
  }
  set nets [lsort -unique $nets]
  puts "detailed route: [dict get $violations count] violations, [llength $nets] nets routed again"
  remove_wires $nets
  route_changes $drc_report
  set violations [route_violations $drc_report]
}
if {[dict get $violations count] > 0} {
  error "detailed route: [dict get $violations count] violations left, see $drc_report"
}
report_wire_length_total

save_stage 16_detail_route
