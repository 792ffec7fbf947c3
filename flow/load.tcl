source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# The slow corner alone up to detailed placement, slow and fast from the
# clock tree on.
proc read_libraries {{corners slow}} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  if {$corners eq "slow"} {
    foreach lib $::slow_libs {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [set ::${corner}_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_stage {name {corners slow}} {
  read_libraries $corners
  read_db [file join $::flow_dir $name.odb]
}

# M8 and M9 have no resistance in the platform's values, which stops the
# supply analysis, so they get the extraction rules' figures.
proc read_timing {} {
  read_constraints $::env(SDC)
  source $::platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
  set_dont_use $::dont_use
}

# Once the tree stands, port delays count from the mean register clock
# arrival, so the constraints are read again after the wires are estimated.
proc read_tree_timing {parasitics} {
  set ::clock_tree_built 1
  read_timing
  set_wire_rc -clock -layer $::clock_wire_layer
  set_propagated_clock [all_clocks]
  {*}$parasitics
  read_constraints $::env(SDC)
  set_propagated_clock [all_clocks]
}

# A buffer between a port and the logic. The port moves to a new net under
# the old name, so that no pin of the cells behind it is touched, because the
# slice registers are dont_touch.
proc buffer_port {bterm master} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  set name [string trim [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _] _]
  set net_name [$net getName]
  $net rename port_net_$name
  set port_net [odb::dbNet_create $block $net_name]
  $bterm disconnect
  $bterm connect $port_net
  set buffer [odb::dbInst_create $block $master port_buffer_$name]
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  }
  return $buffer
}

# The functional constraints hold the test ports at 0, and the timer then
# leaves the slew of the scan enable tree behind its port buffer unchecked,
# though it switches in test. Limits are repaired and counted with them free.
proc with_test_ports_free {body} {
  unset_case_analysis [get_ports $::test_ports]
  uplevel 1 $body
  set_case_analysis 0 [get_ports $::test_ports]
}

proc report_limit_count {label} {
  puts "limit violations $label: slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count], fanout [sta::max_fanout_violation_count]"
}

proc repair_limits {} {
  with_test_ports_free {
    repair_design -max_wire_length $::max_wire_length -slew_margin $::slew_margin -cap_margin $::cap_margin
    report_limit_count "with the test ports free"
  }
}

# limits, setup summary, the worst endpoints of each clock and the worst path
proc report_stage_timing {} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  puts "limit violations: slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count], fanout [sta::max_fanout_violation_count]"
  report_worst_slack -max
  report_tns -max
  puts "failing setup endpoints: [sta::endpoint_violation_count max]"
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end
  report_checks -path_delay max -fields {slew capacitance fanout} -digits 1
  report_design_area
}

# setup and hold of each corner
proc report_corner_timing {} {
  foreach corner {slow fast} {
    puts [format "timing %s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
  }
  puts "failing endpoints: setup [sta::endpoint_violation_count max], hold [sta::endpoint_violation_count min]"
  foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -sort_by_slack -format end
    report_checks -path_delay min -scenes $corner -group_path_count 5 -sort_by_slack -format end
    report_checks -path_delay max -scenes $corner -fields {slew capacitance fanout} -digits 1
    report_checks -path_delay min -scenes $corner -fields {slew capacitance fanout} -digits 1
  }
}

# insertion delay and skew of each tree, at each corner
proc report_clock_trees {} {
  foreach corner {slow fast} {
    puts "clock trees at $corner"
    report_clock_latency -scenes $corner -digits 1
    report_clock_skew -setup -scenes $corner -digits 1
    report_clock_skew -hold -scenes $corner -digits 1
  }
}

# Registers that the pixel and bus ports reach through logic alone, found by
# walking the nets from each port
proc port_registers {} {
  set block [ord::get_db_block]
  set registers {}
  foreach bterm [$block getBTerms] {
    if {![string match pix_* [$bterm getName]] && ![string match s_axi_* [$bterm getName]]} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list [$bterm getNet]]
    set seen [dict create]
    for {set depth 0} {$depth < 24 && [llength $nets] > 0} {incr depth} {
      set next {}
      foreach net $nets {
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
          continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
          if {$forward == [$iterm isOutputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
            continue
          }
          if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict set registers [string map {\\ {}} [$inst getName]] 1
            continue
          }
          foreach other [$inst getITerms] {
            if {$forward == [$other isOutputSignal] && [$other getNet] ne "NULL" && [$other getSigType] eq "SIGNAL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set nets $next
    }
  }
  return [dict map {name found} $registers {set found}]
}

# Registers on port paths against the mean arrival of their clock, as the
# sign-off clocks check sees them
proc report_port_registers {} {
  set ::clock_tree_built 1
  set registers [port_registers]
  foreach clock {clk axi_clk} {
    dict for {corner pins} [::clock_arrival::sinks $clock] {
      set mean [::clock_arrival::mean $pins]
      set worst 0.0
      set worst_pin ""
      set count 0
      dict for {pin latency} $pins {
        if {[dict exists $registers [get_full_name [$pin instance]]]} {
          incr count
          if {abs($latency - $mean) > $worst} {
            set worst [expr {abs($latency - $mean)}]
            set worst_pin [get_full_name $pin]
          }
        }
      }
      puts [format "port registers %s %s: mean arrival %.1f, %d registers, farthest %.1f (%s)" \
        $clock $corner $mean $count $worst $worst_pin]
    }
  }
}

# routed length of the signal and clock nets
proc report_wire_length_total {} {
  set total 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      incr total [[$net getWire] getLength]
    }
  }
  puts [format "wire length: %.0f um" [to_um $total]]
}

# distance of each slice register from its slot
proc report_slot_deviation {} {
  set block [ord::get_db_block]
  set slots [open [file join $::flow_dir slots.tsv]]
  gets $slots
  set worst 0.0
  set count 0
  while {[gets $slots line] >= 0} {
    lassign [split $line \t] name x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "slice register $name is gone"
    }
    lassign [$inst getLocation] placed_x placed_y
    set distance [expr {hypot([to_um $placed_x] - $x, [to_um $placed_y] - $y)}]
    set worst [expr {max($worst, $distance)}]
    incr count
  }
  close $slots
  puts [format "slice registers: %d, largest distance from slot %.3f um" $count $worst]
  if {$worst > 1.5} {
    error "a slice register lies more than 1.5 um from its slot"
  }
}

# detailed routing, and the violations that it leaves with their nets
proc remove_wires {names} {
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

proc route_changes {drc_report} {
  detailed_route -bottom_routing_layer $::route_bottom_layer -top_routing_layer $::route_top_layer \
    -output_drc $drc_report -verbose 1
}

# violations and their nets from the router's report, which is empty after a clean route
proc route_violations {drc_report} {
  set report [open $drc_report]
  set count 0
  set nets {}
  set boxes {}
  foreach line [split [read $report] \n] {
    if {[string match "violation type:*" $line]} {
      incr count
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach {source name} [regexp -all -inline {net:(\S+)} $sources] {
        lappend nets $name
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list $x0 $y0 $x1 $y1]
    }
  }
  close $report
  if {$count == 0 && [file size $drc_report] > 0} {
    error "$drc_report is not empty but lists no violation"
  }
  return [dict create count $count nets [lsort -unique $nets] boxes $boxes]
}

proc save_stage {name} {
  write_db [file join $::flow_dir $name.odb]
}

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
