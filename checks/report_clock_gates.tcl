source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $threads

set corner $::env(GATES_CORNER)
set database $::env(GATES_DB)
set parasitics $::env(GATES_PARASITICS)
set libraries [dict create ss $slow_libs ff $fast_libs]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [dict get $libraries $corner] {
  read_liberty $lib
}
read_db $database

set ::clock_tree_built 1
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
if {$parasitics eq "estimate"} {
  read_constraints $env(SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
} else {
  read_spef $parasitics
  read_constraints $env(SDC)
  set_propagated_clock [all_clocks]
  read_spef $parasitics
}

# clock arrival at a pin, midway between early and late
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc driver_of {net} {
  return [get_pins -quiet -of_objects $net -filter "direction == output"]
}

# buffers between the clock port and a pin's net, and that net's name
proc tree_level {pin} {
  set net [get_nets -of_objects $pin]
  set level 0
  while {[llength [get_ports -quiet -of_objects $net]] == 0} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "clock net [get_full_name $net] has no driver"
    }
    set cell [get_property $driver instance]
    if {![string match BUF* [get_property $cell ref_name]]} {
      error "clock net [get_full_name $net] is driven by [get_full_name $cell]"
    }
    incr level
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return $level
}

# clock pins behind a gate's output, through the buffers of its subtree
proc subtree_sinks {gate} {
  set sinks {}
  set buffers 0
  set nets [list [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_property $pin instance]
        if {[string match BUF* [get_property $cell ref_name]]} {
          incr buffers
          lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        } else {
          lappend sinks $pin
        }
      }
    }
    set nets $next
  }
  return [list $sinks $buffers]
}

proc is_register_sink {pin} {
  set cell [get_property $pin instance]
  set master [[[ord::get_db_block] findInst [get_full_name $cell]] getMaster]
  return [expr {![$master isBlock] && ![string match ICG* [$master getName]]}]
}

# distance from a net's driver to a pin, in microns
proc driver_distance {pin} {
  set block [ord::get_db_block]
  set driver [driver_of [get_nets -of_objects $pin]]
  set from [[$block findInst [get_full_name [get_property $driver instance]]] getBBox]
  set to [[$block findInst [get_full_name [get_property $pin instance]]] getBBox]
  set dx [expr {abs(([$from xMin] + [$from xMax]) - ([$to xMin] + [$to xMax])) / 2}]
  set dy [expr {abs(([$from yMin] + [$from yMax]) - ([$to yMin] + [$to yMax])) / 2}]
  return [expr {double($dx + $dy) / [$block getDbUnitsPerMicron]}]
}

# register sinks of the core tree and their mean
set arrivals [dict create]
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  if {[is_register_sink $pin]} {
    dict set arrivals [get_full_name $pin] [arrival $pin]
  }
}
set values [dict values $arrivals]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]

# registers on the functional port paths of the core clock
set port_registers [dict create]
foreach cell [get_fanout -from [get_ports {pix_in_* scan_in*}] -endpoints_only -only_cells] {
  dict set port_registers [get_full_name $cell] 1
}
foreach cell [get_fanin -to [get_ports {pix_out_* scan_out*}] -startpoints_only -only_cells] {
  dict set port_registers [get_full_name $cell] 1
}

puts [format "gates %s: %d register sinks of clk, mean arrival %.1f ps, earliest %+.1f, latest %+.1f" $corner \
  [llength $values] $mean [expr {[tcl::mathfunc::min {*}$values] - $mean}] [expr {[tcl::mathfunc::max {*}$values] - $mean}]]
puts [join {gate kind level feed feed_arrival distance gate_arrival subtree_delay subtree_buffers sinks mean earliest latest port_registers} \t]

set gated [dict create]
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  set clock_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
  set gate_arrival [arrival $clock_pin]
  lassign [subtree_sinks $gate] sinks buffers
  set offsets {}
  set kind registers
  set ports 0
  foreach pin $sinks {
    if {![is_register_sink $pin]} {
      set kind memory
    } else {
      dict set gated [get_full_name $pin] 1
    }
    if {[dict exists $port_registers [get_full_name [get_property $pin instance]]]} {
      incr ports
    }
    lappend offsets [expr {[arrival $pin] - $mean}]
  }
  if {[llength $offsets] == 0} {
    error "gate [get_full_name $gate] clocks nothing"
  }
  set group_mean [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
  set feed [get_nets -of_objects $clock_pin]
  puts [format "%s\t%s\t%d\t%s\t%.1f\t%.1f\t%.1f\t%.1f\t%d\t%d\t%+.1f\t%+.1f\t%+.1f\t%d" \
    [get_full_name $gate] $kind [tree_level $clock_pin] [get_full_name $feed] \
    [arrival [driver_of $feed]] [driver_distance $clock_pin] $gate_arrival [expr {$mean + $group_mean - $gate_arrival}] $buffers [llength $offsets] \
    $group_mean [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $ports]
}

# the ungated registers by leaf net, for comparison
set offsets {}
set leaves [dict create]
dict for {name value} $arrivals {
  if {![dict exists $gated $name]} {
    lappend offsets [expr {$value - $mean}]
    dict lappend leaves [get_full_name [get_nets -of_objects [get_pins $name]]] [expr {$value - $mean}]
  }
}
puts [join {leaf level driver_arrival registers mean earliest latest} \t]
dict for {net values} $leaves {
  set pin [lindex [get_pins -of_objects [get_nets $net] -filter "direction == input"] 0]
  puts [format "%s\t%d\t%.1f\t%d\t%+.1f\t%+.1f\t%+.1f" $net [tree_level $pin] [arrival [driver_of [get_nets $net]]] \
    [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts [format "ungated %s: %d registers, mean %+.1f, earliest %+.1f, latest %+.1f ps from the mean of all" $corner \
  [llength $offsets] [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}] \
  [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
