source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $threads

set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set database $::env(CLOCK_DB)
set parasitics $::env(CLOCK_PARASITICS)
set report_path $::env(CLOCK_REPORT)
set report [open $report_path w]

set title "clock check $mode $corner"
source [file join [file dirname [info script]] report.tcl]

# inputs
set libraries [dict create ss $slow_libs ff $fast_libs]
set inputs [list $database {*}$env(SDC)]
if {$parasitics ne "estimate"} {
  lappend inputs $parasitics
}
foreach path $inputs {
  verdict [file readable $path] "input $path"
}
verdict [dict exists $libraries $corner] "corner $corner known"
if {$failures > 0} {
  finish
}

# One corner a session, since a second one loaded changes the latency that
# the timer gives a divided or forwarded clock.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [dict get $libraries $corner] {
  read_liberty $lib
}
read_db $database

set ::clock_tree_built 1
if {$parasitics eq "estimate"} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  read_constraints $env(SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  line "parasitics: estimated from placement"
} else {
  read_spef $parasitics
  read_constraints $env(SDC)
  set_propagated_clock [all_clocks]
  read_spef $parasitics
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set counts [regexp -all -inline {Found ([0-9]+) (?:partially )?unannotated drivers} $annotation]
  verdict [expr {[llength $counts] == 4}] "annotation report read"

  # An output that drives nothing (unused macro data bits, adder carries)
  # has no wire to extract, so only drivers with loads count.
  set listed 0
  set missing {}
  foreach text [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $text -> name]} {
      continue
    }
    incr listed
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend missing $name
    }
  }
  if {[llength $counts] == 4} {
    verdict [expr {$listed == [lindex $counts 1] + [lindex $counts 3]}] "$listed unannotated drivers listed"
  }
  set detail [expr {[llength $missing] > 0 ? ", [llength $missing] not, such as [lrange $missing 0 4]" : ""}]
  verdict [expr {[llength $missing] == 0}] "every loaded net annotated from $parasitics$detail"
}

# A register on a port path must be clocked within 5% of the period or 30 ps
# of its tree's mean arrival, the specification's limit. The smaller of the
# two is taken, which is 30 ps for both clocks in both modes. CLOCK_LIMIT_PS
# replaces it.
set limit_override [expr {[info exists env(CLOCK_LIMIT_PS)] ? $env(CLOCK_LIMIT_PS) : ""}]

# Register sinks of each tree, at the middle of early and late arrival.
# Macros and clock gates are not register sinks.
proc sink_arrivals {clock} {
  set arrivals [dict create]
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set inst [$pin instance]
    set master [[[ord::get_db_block] findInst [get_full_name $inst]] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      verdict 0 "$clock arrives at [get_full_name $pin]"
      continue
    }
    dict set arrivals [get_full_name $inst] [expr {($early + $late) / 2.0}]
  }
  return $arrivals
}

set sinks [dict create]
set means [dict create]
foreach clock {clk axi_clk} {
  set arrivals [sink_arrivals $clock]
  dict set sinks $clock $arrivals
  set count [dict size $arrivals]
  verdict [expr {$count > 0}] "$clock has $count register sinks"
  if {$count == 0} {
    continue
  }
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  dict set means $clock $mean
  line [format "%s %s %s: insertion delay min %.1f max %.1f mean %.1f ps, skew %.1f ps" \
    $clock $mode $corner $low $high $mean [expr {$high - $low}]]
}
if {[dict size $means] == 2} {
  line [format "clk to axi_clk %s %s: mean arrivals differ by %.1f ps" $mode $corner \
    [expr {[dict get $means axi_clk] - [dict get $means clk]}]]
}

# Registers on the port paths of this mode, by port group. An input's
# registers are the ends that the timer reaches from it, which leaves out
# what case analysis blocks, and an output's are the registers that start
# its paths.
proc port_registers {clock direction ports} {
  set registers {}
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $ports -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    set cells [lmap end $ends {get_property [get_property $end endpoint] instance}]
  } else {
    set cells [get_fanin -to $ports -startpoints_only -only_cells]
  }
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[dict exists $::sinks $clock $name]} {
      lappend registers $name
    }
  }
  return [lsort -unique $registers]
}

proc names {objects} {
  return [lmap object $objects {get_full_name $object}]
}

# The reset pins are asynchronous in func, bounded without clock latency, so
# the arrival at their first synchronizer stage does not enter a budget
# there. Pins under case analysis are not timed.
set groups [list \
  pixel_input input [get_ports pix_in_*] {u_pixel_pipe.rank1_*} \
  pixel_output output [get_ports pix_out_*] {u_pixel_pipe.*rank13_*} \
  bus_input input [get_ports -filter "direction == input" s_axi_*] {} \
  bus_output output [get_ports -filter "direction == output" s_axi_*] {} \
  scan_input input [get_ports scan_in*] {} \
  scan_output output [get_ports scan_out*] {}]
if {$mode eq "shift"} {
  lappend groups scan_enable input [get_ports scan_en] {} reset_input input [get_ports {rst_n axi_rst_n}] {}
}
set untimed [expr {$mode eq "shift" ? {scan_mode} : {scan_en scan_mode rst_n axi_rst_n}}]
set grouped [lsort [concat {*}[lmap {group direction ports pattern} $groups {names $ports}] $untimed clk axi_clk]]
set ungrouped {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $grouped} {
    lappend ungrouped [$bterm getName]
  }
}
verdict [expr {[llength $ungrouped] == 0}] \
  "$mode: every port is grouped, a clock, or not timed here ([join $untimed {, }])[expr {[llength $ungrouped] > 0 ? ", not [lrange $ungrouped 0 4]" : ""}]"

foreach {group direction ports pattern} $groups {
  set found 0
  foreach clock {clk axi_clk} {
    if {![dict exists $means $clock]} {
      continue
    }
    set registers [port_registers $clock $direction $ports]
    if {[llength $registers] == 0} {
      continue
    }
    incr found [llength $registers]
    set period [get_property [get_clocks $clock] period]
    set limit [expr {$limit_override ne "" ? $limit_override : min(0.05 * $period, 30.0)}]
    set mean [dict get $means $clock]
    if {$pattern ne ""} {
      set named [lsort [lmap cell [get_cells -quiet $pattern] {
        if {[dict exists $sinks $clock [get_full_name $cell]]} {get_full_name $cell} else continue
      }]]
      verdict [expr {$named eq $registers}] "$mode $group: port registers are exactly $pattern ([llength $named])"
    }
    set worst 0.0
    set worst_name ""
    foreach name $registers {
      set offset [expr {[dict get $sinks $clock $name] - $mean}]
      if {abs($offset) >= abs($worst)} {
        set worst $offset
        set worst_name $name
      }
    }
    verdict [expr {abs($worst) <= $limit}] [format "%s %s: %d port registers on %s, farthest from the mean by %+.1f ps, limit %.1f ps (%s)" \
      $mode $group [llength $registers] $clock $worst $limit $worst_name]
  }
  verdict [expr {$found > 0}] "$mode $group: $found port registers"
}

finish
