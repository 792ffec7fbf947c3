source [file join [file dirname [info script]] load.tcl]

# One session a mode: func from detailed routing, then shift on its result.
set mode $::env(ECO_MODE)
set stage $::env(ECO_STAGE)
read_stage $::env(ECO_FROM) {slow fast}

# shift holds scan_mode at 1 and times scan_en, so the test ports stay as its
# constraints set them.
if {$mode eq "shift"} {
  proc with_test_ports_free {body} {
    uplevel 1 $body
  }
}

# routed parasitics, one file a corner
proc read_routed_parasitics {} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  foreach corner {slow fast} {
    write_spef [file join $::flow_dir $::stage.$corner.spef]
    read_spef -corner $corner [file join $::flow_dir $::stage.$corner.spef]
  }
}

# slack and limits of each corner
proc report_eco_timing {label} {
  puts "eco $::mode: $label"
  report_corner_timing
  foreach corner {slow fast} {
    report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout -violators
  }
  with_test_ports_free {
    report_limit_count "with the test ports free"
  }
}

proc limit_violation_count {} {
  with_test_ports_free {
    set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
      + [sta::max_fanout_violation_count]}]
  }
  return $count
}

# master, place and orientation of a cell
proc cell_place {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [cell_place $inst]
  }
  return $places
}

# pins of each signal net
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

read_tree_timing read_routed_parasitics
report_eco_timing before

# The flow's extraction reads hold at FF up to 1.8 ps better than sign-off's
# (run eco-1), so hold under 2 ps starts a repair too, which aims at twice
# that. The flow's own 10 ps margin inserted 531 buffers for one failing
# reset pin in shift. Setup reads worse here than in sign-off.
set hold_trigger 2.0
set eco_hold_margin 4.0
# Sign-off holds every clock pin to 60 ps at TT, about 80 ps at SS, which the
# tree builder's estimate can miss on a long leaf net (run signoff-16). The
# tree buffer that drives a slower pin is upsized before the repair.
set clock_pin_slew 78.0
proc slow_clock_drivers {} {
  set drivers [dict create]
  foreach pin [get_pins -quiet -hierarchical -filter "is_register_clock == 1"] {
    if {[get_property $pin slew_max] <= $::clock_pin_slew} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]]
    if {$inst ne "NULL" && [lsearch -exact $::clock_buffers [[$inst getMaster] getName]] >= 0} {
      dict set drivers [$inst getName] $inst
    }
  }
  return [dict values $drivers]
}
set slow_clocks [slow_clock_drivers]

set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]
set hold_worst [expr {min([sta::worst_slack -scene slow -min], [sta::worst_slack -scene fast -min])}]
set limits_failing [limit_violation_count]
puts [format "eco %s: failing setup endpoints %d, hold endpoints %d (worst %.1f ps), limit pins %d, slow clock drivers %d" \
  $mode $setup_failing $hold_failing $hold_worst $limits_failing [llength $slow_clocks]]
if {$setup_failing + $limits_failing + [llength $slow_clocks] == 0 && $hold_worst >= $hold_trigger} {
  puts "eco $mode: nothing to repair, database unchanged"
  save_stage $stage
  exit
}

# repair, with the routes of changed nets updated afterwards
set places [cell_places]
set pins [net_pins]
set_routing_layers -signal $routing_signal -clock $routing_clock
set_global_routing_layer_adjustment $routing_signal $routing_adjustment
global_route -start_incremental
foreach inst $slow_clocks {
  set size [lsearch -exact $clock_buffers [[$inst getMaster] getName]]
  if {$size < [llength $clock_buffers] - 1} {
    $inst swapMaster [[ord::get_db] findMaster [lindex $clock_buffers [expr {$size + 1}]]]
  }
}
set setup_failing [sta::endpoint_violation_count max]
if {$setup_failing > 0} {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
}
if {[limit_violation_count] > 0} {
  repair_limits
}
if {[sta::worst_slack -min] < $hold_trigger} {
  repair_timing -hold -hold_margin $eco_hold_margin -skip_pin_swap
}

# Cells that the repair left alone are locked while the new and resized ones
# are legalized, so that only these move and the rest keep their wires.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places $name] && [dict get $places $name] eq [cell_place $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $pad_left -right $pad_right
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
report_slot_deviation

# wires of the nets whose pins changed or moved
set added 0
set resized 0
set moved 0
set changed [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} {
    incr added
  } elseif {[lindex [dict get $places $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[dict get $places $name] ne [cell_place $inst]} {
    incr moved
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] 1
    }
  }
}
set removed [expr {[dict size $places] + $added - [llength [[ord::get_db_block] getInsts]]}]
dict for {name names} [net_pins] {
  if {![dict exists $pins $name] || [dict get $pins $name] ne $names} {
    dict set changed $name 1
  }
}
remove_wires [dict keys $changed]
puts "eco $mode: cells added $added, resized $resized, moved $moved, removed $removed; nets to route again [dict size $changed]"
global_connect
global_route -end_incremental

# The route of the changes can end with a few violations left. The wires of
# their nets are removed and the route runs once more, which has cleared them.
set_thread_count $::env(ROUTE_THREADS)
set drc_report [file join $flow_dir $stage.drc.rpt]
route_changes $drc_report
set violations [route_violations $drc_report]
if {[dict get $violations count] > 0} {
  remove_wires [dict get $violations nets]
  route_changes $drc_report
  set violations [route_violations $drc_report]
}
set_thread_count $threads
puts "eco $mode: router violations [dict get $violations count]"
if {[dict get $violations count] > 0} {
  error "eco $mode: the route of the changes left [dict get $violations count] violations, see $drc_report"
}
report_wire_length_total

read_tree_timing read_routed_parasitics
report_eco_timing after
puts [format "eco %s: failing setup endpoints %d, hold endpoints %d (worst %.1f ps), limit pins %d, slow clock drivers %d" \
  $mode [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] [sta::worst_slack -min] [limit_violation_count] \
  [llength [slow_clock_drivers]]]

save_stage $stage
