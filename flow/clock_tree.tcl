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

# The bus tree is far smaller than the core tree, and every path between the
# two clocks is a single-cycle path, so buffers at the bus tree's root delay it
# until the mean register arrivals of both clocks agree.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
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
