source [file join [file dirname [info script]] load.tcl]

read_stage 8_global_place
set block [ord::get_db_block]
set failures {}
set report [open [file join $flow_dir ci_check.rpt] w]

proc verdict {check problems} {
  if {[llength $problems] == 0} {
    puts $::report "check $check: pass"
  } else {
    puts $::report "check $check: FAIL"
    foreach problem [lrange $problems 0 19] {
      puts $::report "  $problem"
    }
    if {[llength $problems] > 20} {
      puts $::report "  and [expr {[llength $problems] - 20}] more"
    }
    lappend ::failures $check
  }
  flush $::report
}

# Object queries that find nothing are recorded while the constraints are
# read, so that a constraint matching nothing fails the check.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::unchecked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [::unchecked_COMMAND {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
read_timing
verdict "constraints match" $unmatched

set constrained [check_setup -unconstrained_endpoints -verbose]
verdict "endpoints constrained" [expr {$constrained ? {} : {{unconstrained endpoints, listed in ci_check.log}}}]

# macros: placed, fixed, on the grid, inside the core, R0 or MY, apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set problems {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is [$inst getPlacementStatus], not fixed"
  }
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend problems "$name at ($x, $y) is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend problems "$name has orientation [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
set expected_macros [expr {1 + $control_count + $exception_count}]
if {[llength $macros] != $expected_macros} {
  lappend problems "[llength $macros] macros, expected $expected_macros"
}
verdict "macros legal" $problems

# Supplies: every supply pin on its net, and each net's grid in one piece.
# The cells are not legal yet, so the grid is checked as at the floorplan.
set problems {}
set supply_nets [dict create POWER VDD GROUND VSS]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {[dict exists $supply_nets $type]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne [dict get $supply_nets $type]} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on [dict get $supply_nets $type]"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend problems "$net grid: $message"
  }
}
verdict "supplies connected" $problems

if {[llength $failures] > 0} {
  puts $report "placement check: FAIL ([join $failures {, }])"
  close $report
  exit 1
}
puts $report "placement check: PASS"
close $report
