source [file join [file dirname [info script]] load.tcl]

read_stage 12_detail_place {slow fast}
read_timing
set block [ord::get_db_block]

# Each memory is clocked through a gate of its own, which leaves the root net
# while the tree is built. Left on it, the gates get a tree of their own that
# clocks the memories well ahead of their registers, so they join the
# register tree afterwards.
set memory_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set gate ""
  foreach iterm [[[$inst findITerm $memory_clock_pin] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq ""} {
    error "[$inst getName]/$memory_clock_pin is not driven by a clock gate"
  }
  set gate_pin [$gate findITerm CLK]
  lappend memory_gates [list $inst $gate [[$gate_pin getNet] getName]]
  $gate_pin disconnect
}
puts "memory clock gates off the tree: [llength $memory_gates]"

set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -no_inverters \
  -max_skew $clock_max_skew -max_slew $clock_max_slew

# leaf nets of the ungated register tree, by their driving buffer
proc ungated_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr registers
    }
  }
  if {$registers > 0} {
    lappend leaves [list $inst $net [ungated_root $net]]
  }
}

# Each memory clock gate goes beside its memory's clock pin at the size that
# drives it, fed two levels above the nearest register leaf. The memory is then clocked about with the
# registers, and no tree net carries the long wire to its pin.
foreach entry $memory_gates {
  lassign $entry memory gate root
  lassign [[$memory findITerm $memory_clock_pin] getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf buffer net leaf_root
    if {$leaf_root ne $root} {
      continue
    }
    set box [$buffer getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of the $root tree for [$memory getName]"
  }
  set feed [[[lindex $best 0] findITerm A] getNet]
  foreach iterm [$feed getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set feed [[[$iterm getInst] findITerm A] getNet]
    }
  }
  [$gate findITerm CLK] connect $feed
  $gate swapMaster [[ord::get_db] findMaster $memory_gate_master]
  $gate setLocation $pin_x [expr {[[$memory getBBox] yMax] + [um $macro_row_halo]}]
  $gate setPlacementStatus PLACED
  puts [format "%s/%s: gate %s fed from %s" [$memory getName] $memory_clock_pin [$gate getName] [$feed getName]]
}
global_connect

set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# The builder hangs a clock gate on the tree by its count of levels, not by
# the delay of the subtree behind it, and it leaves some ungated leaves late
# as well, so groups of registers came out up to 15 ps from the mean here
# and 30 ps after routing. Each register group (a gate's subtree, or a leaf
# buffer that drives registers alone) is moved to the tree net whose arrival
# nearby, plus the group's own delay, best meets the mean register arrival.
# A net takes one group a round. A move is taken back where its group gains
# less than 1 ps, or where another group on the new net loses more than that
# and ends further off than the farthest group before the move.
proc slow_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  error "no rising clk arrival at [get_full_name $pin]"
}

proc pin_kind {pin} {
  set cell [get_property $pin instance]
  set master [[[ord::get_db_block] findInst [get_full_name $cell]] getMaster]
  if {[$master isBlock]} {
    return macro
  }
  foreach kind {ICG BUF} {
    if {[string match $kind* [$master getName]]} {
      return [string tolower $kind]
    }
  }
  return register
}

proc output_net {cell} {
  return [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}

proc pin_xy {pin} {
  set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
  lassign [[$inst findITerm [get_property $pin lib_pin_name]] getAvgXY] found x y
  return [list $x $y]
}

# Clock nets below a net, through buffers and, with gates set, through the
# register clock gates too, and the register clock pins on them.
proc clock_nets {root gates} {
  set nets {}
  set registers {}
  set front [list $root]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      lappend nets $net
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_property $pin instance]
        switch [pin_kind $pin] {
          register {
            lappend registers $pin
          }
          buf {
            lappend next [output_net $cell]
          }
          icg {
            if {$gates && [get_full_name $cell] in $::register_gates} {
              lappend next [output_net $cell]
            }
          }
        }
      }
    }
    set front $next
  }
  return [list $nets $registers]
}

set memory_gate_names [lmap entry $memory_gates {[lindex $entry 1] getName}]
set register_gates {}
foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
  if {[get_full_name $cell] ni $memory_gate_names} {
    lappend register_gates [get_full_name $cell]
  }
}
set root_net [get_nets -of_objects [get_ports clk]]

# groups by their input pin: the register gates, and the leaf buffers whose
# loads are registers alone
set groups [dict create]
foreach net [lindex [clock_nets $root_net 0] 0] {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_property $pin instance]
    set kind [pin_kind $pin]
    if {$kind eq "icg" && [get_full_name $cell] in $register_gates} {
      dict set groups [get_full_name $cell] $pin
    } elseif {$kind eq "buf"} {
      set loads [lmap load [get_pins -quiet -of_objects [output_net $cell] -filter "direction == input"] {pin_kind $load}]
      if {[llength $loads] > 0 && [lsort -unique $loads] eq "register"} {
        dict set groups [get_full_name $cell] $pin
      }
    }
  }
}
puts "register groups on the clk tree: [dict size $groups] ([llength $register_gates] gates)"

# slow arrival at every register, and each group's input arrival and mean
proc measure_groups {root groups} {
  estimate_parasitics -placement
  set arrivals [dict create]
  foreach pin [lindex [clock_nets $root 1] 1] {
    dict set arrivals $pin [slow_arrival $pin]
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set found [dict create]
  dict for {name input} $groups {
    set values [lmap pin [lindex [clock_nets [output_net [get_property $input instance]] 1] 1] {dict get $arrivals $pin}]
    dict set found $name [list [slow_arrival $input] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values] \
      [get_nets -of_objects $input]]
  }
  return [list $mean $found $arrivals]
}

proc move_input {input net} {
  set block [ord::get_db_block]
  set iterm [[$block findInst [get_full_name [get_property $input instance]]] findITerm [get_property $input lib_pin_name]]
  $iterm disconnect
  $iterm connect [$block findNet [get_full_name $net]]
}

set moves [dict create]
set settled [dict create]
for {set round 1} {$round <= $clock_group_rounds} {incr round} {
  lassign [measure_groups $root_net $groups] mean measured arrivals
  set worst 0.0
  dict for {name values} $measured {
    set worst [expr {max($worst, abs([lindex $values 1] - $mean))}]
  }
  puts [format "round %d: register mean %.1f ps, farthest group %.1f ps from it" $round $mean $worst]
  dict for {name move} $moves {
    lassign $move before others old_net new_net
    set after [expr {abs([lindex [dict get $measured $name] 1] - $mean)}]
    set others_after 0.0
    dict for {other values} $measured {
      if {$other ne $name && [lindex $values 3] eq $new_net} {
        set others_after [expr {max($others_after, abs([lindex $values 1] - $mean))}]
      }
    }
    if {$after > $before - 1.0 || ($others_after > $others + 1.0 && $others_after > $farthest)} {
      move_input [dict get $groups $name] $old_net
      dict set settled $name 1
      puts [format "  %s back on %s (%.1f ps off there, %.1f after the move, others on %s %.1f to %.1f)" \
        $name [get_full_name $old_net] $before $after [get_full_name $new_net] $others $others_after]
    }
  }
  if {$round == $clock_group_rounds} {
    break
  }
  if {[llength [lmap name [dict keys $moves] {expr {[dict exists $settled $name] ? $name : [continue]}}]] > 0} {
    lassign [measure_groups $root_net $groups] mean measured arrivals
  }
  set farthest 0.0
  dict for {name values} $measured {
    set farthest [expr {max($farthest, abs([lindex $values 1] - $mean))}]
  }

  # arrivals along the ungated tree, at every pin
  set points {}
  foreach net [lindex [clock_nets $root_net 0] 0] {
    foreach pin [get_pins -quiet -of_objects $net] {
      set arrival [expr {[dict exists $arrivals $pin] ? [dict get $arrivals $pin] : [slow_arrival $pin]}]
      lappend points [list $net {*}[pin_xy $pin] $arrival]
    }
  }

  set moves [dict create]
  set taken [dict create]
  dict for {name values} $measured {
    lassign $values input_arrival group_arrival count
    set error [expr {$group_arrival - $mean}]
    if {abs($error) <= $clock_group_tolerance || [dict exists $settled $name]} {
      continue
    }
    set input [dict get $groups $name]
    set wanted [expr {$input_arrival - $error}]
    lassign [pin_xy $input] x y
    set own_net [output_net [get_property $input instance]]
    set feed_net [get_nets -of_objects $input]
    set best ""
    set best_score [expr {abs($error)}]
    foreach point $points {
      lassign $point net point_x point_y arrival
      if {$net eq $own_net || $net eq $feed_net || [dict exists $taken $net]} {
        continue
      }
      set distance [to_um [expr {abs($point_x - $x) + abs($point_y - $y)}]]
      if {$distance > $clock_group_reach} {
        continue
      }
      set estimate [expr {$arrival + $clock_group_wire_ps * $distance}]
      set score [expr {abs($estimate - $wanted) + $clock_group_wire_ps * $distance}]
      if {$score < $best_score - 2.0} {
        set best $net
        set best_score $score
      }
    }
    if {$best eq ""} {
      continue
    }
    # the worst of the other groups on the new net before the move
    set others 0.0
    dict for {other values} $measured {
      if {[lindex $values 3] eq $best} {
        set others [expr {max($others, abs([lindex $values 1] - $mean))}]
      }
    }
    dict set moves $name [list [expr {abs($error)}] $others $feed_net $best]
    dict set taken $best 1
    puts [format "  %s (%d registers, %+.1f ps) from %s to %s" $name $count $error \
      [get_full_name $feed_net] [get_full_name $best]]
    move_input $input $best
  }
  if {[dict size $moves] == 0} {
    break
  }
}
estimate_parasitics -placement

# Where a memory's write data comes from registers beside it, its inputs'
# hold paths are a flop and a gate long, and the memory's hold time of 50 ps
# then needs buffers on every data pin unless its clock comes earlier. Such
# a level names a hold target, and each memory gate is moved to the tree net
# nearby that brings the memory's inputs nearest that hold at FF, the latest
# of those that reach it, while the gate's clock pin keeps the tree's slew
# limit and its enable and the memory's other paths keep their margins.
proc worst_slack {paths} {
  set worst 1e9
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc memory_feed_figures {memory gate} {
  estimate_parasitics -placement
  set name [$memory getName]
  set inputs [get_pins $name/* -filter "direction == input && lib_pin_name != $::memory_clock_pin"]
  set outputs [get_pins $name/* -filter "direction == output"]
  set enable [get_pins [$gate getName]/ENA]
  set hold [worst_slack [find_timing_paths -to $inputs -path_delay min -scene fast -group_path_count 1]]
  set others [expr {min([worst_slack [find_timing_paths -from $outputs -path_delay min -scene fast -group_path_count 1]],
    [worst_slack [find_timing_paths -to $enable -path_delay min -scene fast -group_path_count 1]]) - $::hold_margin}]
  set setup [expr {min([worst_slack [find_timing_paths -to $inputs -path_delay max -scene slow -group_path_count 1]],
    [worst_slack [find_timing_paths -to $enable -path_delay max -scene slow -group_path_count 1]],
    [worst_slack [find_timing_paths -from $outputs -path_delay max -scene slow -group_path_count 1]]) - $::setup_margin}]
  set slew [get_property [get_pins [$gate getName]/CLK] slew_max]
  with_output_to_variable text {report_arrival -scene fast -digits 3 [get_pins $name/$::memory_clock_pin]}
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> arrival]} {
    error "no rising clk arrival at $name/$::memory_clock_pin"
  }
  return [list $hold $others $setup $slew $arrival]
}

# A second round chooses again with every other gate on its new net, since
# gates that share a net slow each other.
if {$memory_feed_hold ne ""} {
  set tree_nets [lrange [lindex [clock_nets $root_net 0] 0] 1 end]
  foreach entry [concat $memory_gates $memory_gates] {
    lassign $entry memory gate
    set clock_pin [$gate findITerm CLK]
    lassign [$clock_pin getAvgXY] found gate_x gate_y
    set start_net [$clock_pin getNet]
    set best ""
    foreach net $tree_nets {
      set db_net [$block findNet [get_full_name $net]]
      set distance 1e9
      foreach iterm [$db_net getITerms] {
        lassign [$iterm getAvgXY] found x y
        set distance [expr {min($distance, abs($x - $gate_x) + abs($y - $gate_y))}]
      }
      if {$db_net ne $start_net && [to_um $distance] > $memory_feed_reach} {
        continue
      }
      $clock_pin disconnect
      $clock_pin connect $db_net
      lassign [memory_feed_figures $memory $gate] hold others setup slew arrival
      if {$others < 0 || $setup < 0 || $slew > $clock_max_slew} {
        continue
      }
      set score [list [expr {min($hold, $memory_feed_hold)}] $arrival]
      if {$best eq "" || [lindex $score 0] > [lindex $best 1 0] ||
          ([lindex $score 0] == [lindex $best 1 0] && $arrival > [lindex $best 1 1])} {
        set best [list $db_net $score $hold $slew]
      }
    }
    if {$best eq ""} {
      error "no tree net feeds [$gate getName] within its margins"
    }
    lassign $best db_net score hold slew
    $clock_pin disconnect
    $clock_pin connect $db_net
    puts [format "%s/%s: gate fed from %s, input hold %.1f ps at FF, clock %.1f ps, gate clock slew %.1f ps" \
      [$memory getName] $memory_clock_pin [$db_net getName] $hold [lindex $score 1] $slew]
  }

  # every gate on its final net
  foreach entry $memory_gates {
    lassign $entry memory gate
    lassign [memory_feed_figures $memory $gate] hold others setup slew arrival
    puts [format "%s/%s: final feed %s, input hold %.1f ps at FF (target %.1f), clock %.1f ps, gate clock slew %.1f ps" \
      [$memory getName] $memory_clock_pin [[[$gate findITerm CLK] getNet] getName] $hold $memory_feed_hold $arrival $slew]
    if {$others < 0 || $setup < 0 || $slew > $clock_max_slew} {
      error "[$gate getName] leaves a margin or the slew limit on its final feed"
    }
  }
}

# The bus tree is far smaller than the core tree, and every path between the
# two clocks is a single-cycle path, so buffers at the bus tree's root delay it
# until the mean register arrivals of both clocks agree.
set root [$block findBTerm axi_clk]
set pin_box [$root getBBox]
set core_top [to_um [[$block getCoreArea] yMax]]
set location [list [to_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] [expr {$core_top - 2.0}]]
set step 0.0
for {set count 0} {$count <= $clock_balance_limit} {incr count} {
  estimate_parasitics -placement
  set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow]}]
  puts [format "mean arrival of clk after axi_clk, %d delay buffers: %.1f ps" $count $gap]
  if {$gap < $step / 2.0 || $count == $clock_balance_limit} {
    break
  }
  set before $gap
  insert_buffer -net [$root getNet] -buffer_cell $clock_balance_buffer -location $location \
    -buffer_name axi_clk_delay -net_name axi_clk_delay
  estimate_parasitics -placement
  set step [expr {$before - ([mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow])}]
}

estimate_parasitics -placement
report_clock_trees
report_port_registers

save_stage 13_clock_tree
