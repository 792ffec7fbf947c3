source [file join [file dirname [info script]] .. flow load.tcl]

# setup slack of every endpoint at SS, grouped by unit
set stage $::env(UNITS_STAGE)
set spef [expr {[info exists ::env(UNITS_SPEF)] ? $::env(UNITS_SPEF) : ""}]
set report_path $::env(UNITS_REPORT)

read_stage $stage
if {$spef eq "" && [scan $stage %d] < 13} {
  read_timing
  estimate_parasitics -placement
  set parasitics "estimated from placement, ideal clocks"
} elseif {$spef eq ""} {
  read_tree_timing {estimate_parasitics -placement}
  set parasitics "estimated from placement"
} else {
  read_tree_timing [list read_spef $spef]
  set parasitics "extracted ($spef)"
}

# The unit of an endpoint is its instance's module path below the top, the
# pixel pipeline's units one level further down.
proc unit_of {name} {
  set parts [split [string map {\\ {}} $name] .]
  if {[llength $parts] == 1} {
    return top
  }
  if {[lindex $parts 0] eq "u_pixel_pipe"} {
    if {[llength $parts] > 2 && [string match u_* [lindex $parts 1]]} {
      return [string range [lindex $parts 1] 2 end]
    }
    return pixel_pipe
  }
  return [string range [lindex $parts 0] 2 end]
}

set endpoints [concat [get_pins -quiet [all_registers -data_pins]] \
  [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"] -filter "direction == input"]]
set thresholds {50 25 0 -25 -50}
set units [dict create]
set unconstrained 0
foreach pin [concat $endpoints [all_outputs]] {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack > 1e20 || $slack eq "INF"} {
    incr unconstrained
    continue
  }
  if {[get_property $pin is_clock]} {
    continue
  }
  set name [get_full_name $pin]
  set unit [expr {[get_property $pin is_port] ? "ports" : [unit_of [get_full_name [$pin instance]]]}]
  if {![dict exists $units $unit]} {
    dict set units $unit [dict create count 0 worst 1e9 pin "" below [lrepeat [llength $thresholds] 0]]
  }
  set entry [dict get $units $unit]
  dict incr entry count
  if {$slack < [dict get $entry worst]} {
    dict set entry worst $slack
    dict set entry pin $name
  }
  set below [dict get $entry below]
  foreach threshold $thresholds index [lsearch -all $thresholds *] {
    if {$slack < $threshold} {
      lset below $index [expr {[lindex $below $index] + 1}]
    }
  }
  dict set entry below $below
  dict set units $unit $entry
}
set report [open $report_path w]
puts $report "setup at SS by unit, stage $stage, parasitics $parasitics, clk period [get_property [get_clocks clk] period] ps"
puts $report [format "%-20s %9s %9s %7s %7s %7s %7s %7s  %s" unit endpoints worst "<50" "<25" "<0" "<-25" "<-50" "worst endpoint"]
foreach unit [lsort -command {apply {{a b} {expr {[dict get $::units $a worst] < [dict get $::units $b worst] ? -1 : 1}}}} [dict keys $units]] {
  set entry [dict get $units $unit]
  puts $report [format "%-20s %9d %9.1f %7d %7d %7d %7d %7d  %s" $unit [dict get $entry count] [dict get $entry worst] \
    {*}[dict get $entry below] [dict get $entry pin]]
}
puts $report "endpoints without a timed path (scan data inputs, held by scan_en = 0): $unconstrained"

# the worst path of each unit
foreach unit [dict keys $units] {
  puts $report "\nworst path of $unit"
  close $report
  report_checks -path_delay max -to [dict get $units $unit pin] -format full -digits 1 >> $report_path
  set report [open $report_path a]
}
close $report
puts "units: report in $report_path"
