source [file join [file dirname [info script]] load.tcl]

# The routed database of release 1.0 is the start. Its cells are locked, so
# that only the cells added here are placed, and only the nets that they touch
# are routed again.
read_libraries {slow fast}
read_db $::env(ECO_START)
set block [ord::get_db_block]

# the slots of the scripted registers go with the database, unchanged
file copy -force [file join [file dirname $::env(ECO_START)] slots.tsv] $flow_dir

proc cell_place {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "functional eco: no cell $name in the release 1.0 database"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set net [[[find_inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "functional eco: $inst_name/$pin is not connected"
  }
  return $net
}

proc find_master {name} {
  set cell [[ord::get_db] findMaster $name]
  if {$cell eq "NULL"} {
    error "functional eco: no master $name"
  }
  return $cell
}

# A new cell with its pins joined to nets. The nets touched are kept, because
# their wires are routed again.
set added_cells {}
set touched_nets [dict create]

proc add_cell {master_name name connections} {
  set inst [odb::dbInst_create [ord::get_db_block] [find_master $master_name] $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
    dict set ::touched_nets [$net getName] $net
  }
  lappend ::added_cells $inst
  return $inst
}

proc eco_net {name} {
  set block [ord::get_db_block]
  set found [$block findNet $name]
  return [expr {$found eq "NULL" ? [odb::dbNet_create $block $name] : $found}]
}

# a register's data input moves to a new net, and its old net is returned
proc split_data_input {register name} {
  set iterm [[find_inst $register] findITerm D]
  set old [$iterm getNet]
  $iterm disconnect
  set new [eco_net $name]
  $iterm connect $new
  dict set ::touched_nets [$old getName] $old
  dict set ::touched_nets [$new getName] $new
  puts "functional eco: $register/D moved from [$old getName] to $name"
  return [list $old $new]
}

# fill out, release 1.0 cells locked
set removed_fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    odb::dbInst_destroy $inst
    incr removed_fill
  }
}
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [cell_place $inst]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "functional eco: fill cells removed $removed_fill, release 1.0 cells [dict size $start_places]"

set_routing_layers -signal $routing_signal -clock $routing_clock
set_global_routing_layer_adjustment $routing_signal $routing_adjustment
global_route -start_incremental

# identification value, from the changed rtl
set regfile [open $::env(ECO_REGFILE)]
set rtl [read $regfile]
close $regfile
foreach {name width} {ProductCode 16 RevisionMajor 4 RevisionMinor 4} {
  if {![regexp "$name = $width'(h|d)(\[0-9A-Fa-f\]+)" $rtl -> base digits]} {
    error "functional eco: $name not found in $::env(ECO_REGFILE)"
  }
  set id($name) [expr {$base eq "h" ? "0x$digits" : $digits}]
}
set revision [expr {($id(RevisionMajor) << 4) | $id(RevisionMinor)}]
puts [format "functional eco: ID 0x%04X_00%02X" $id(ProductCode) $revision]

# id cells
set logic_vt R
set eco_inv INVx1_ASAP7_75t_$logic_vt
set eco_and2 AND2x2_ASAP7_75t_$logic_vt
set eco_and4 AND4x1_ASAP7_75t_$logic_vt
set eco_nor2 NOR2x1_ASAP7_75t_$logic_vt
set eco_xor2 XOR2x1_ASAP7_75t_$logic_vt
set eco_ao22 AO22x1_ASAP7_75t_$logic_vt
set eco_buf BUFx2_ASAP7_75t_$logic_vt
# The gates in front of the reply registers sit on release 1.0 paths with
# about 130 ps of setup slack, so they take the faster LVT cells.
set eco_or2 OR2x2_ASAP7_75t_L
set eco_ao21 AO21x2_ASAP7_75t_L

# Every scan flop has QN only, and the registers store the rtl's value, so a
# register's value is the complement of its QN net.
proc register_qn {name} {
  return [pin_net "u_axi.$name" QN]
}

# request address, inverted: busy_write_q selects the write address
# busy_write_q already drives 33 loads on the reply path, so the decode
# takes it through one buffer.
add_cell $eco_buf id_busy_write_n_gate [list A [pin_net {u_axi.busy_write_q$_DFFE_PP_} QN] Y [eco_net id_busy_write_n]]
set busy_qn [eco_net id_busy_write_n]
add_cell $eco_inv id_busy_write_gate [list A $busy_qn Y [eco_net id_busy_write]]
for {set bit 2} {$bit < 16} {incr bit} {
  add_cell $eco_ao22 id_address_n_${bit}_gate [list \
    A1 [eco_net id_busy_write] A2 [register_qn "write_address_q\[$bit\]\$_DFFE_PP_"] \
    B1 $busy_qn B2 [register_qn "read_address_q\[$bit\]\$_DFFE_PP_"] Y [eco_net id_address_n_$bit]]
}

# address 0x0018 is word 6: bits 3 and 4 set, the rest clear
add_cell $eco_and4 id_decode_0_gate [list A [eco_net id_address_n_5] B [eco_net id_address_n_6] \
  C [eco_net id_address_n_7] D [eco_net id_address_n_8] Y [eco_net id_decode_0]]
add_cell $eco_and4 id_decode_1_gate [list A [eco_net id_address_n_9] B [eco_net id_address_n_10] \
  C [eco_net id_address_n_11] D [eco_net id_address_n_12] Y [eco_net id_decode_1]]
add_cell $eco_and4 id_decode_2_gate [list A [eco_net id_address_n_13] B [eco_net id_address_n_14] \
  C [eco_net id_address_n_15] D [eco_net id_address_n_2] Y [eco_net id_decode_2]]
add_cell $eco_nor2 id_decode_3_gate [list A [eco_net id_address_n_3] B [eco_net id_address_n_4] Y [eco_net id_decode_3]]
add_cell $eco_and4 id_hit_gate [list A [eco_net id_decode_0] B [eco_net id_decode_1] \
  C [eco_net id_decode_2] D [eco_net id_decode_3] Y [eco_net id_hit]]

# request to the core, outside both resets as the rtl forms them: the late
# tap of the core reset and the early tap of the axi reset, each bypassed by
# its pin in scan mode
set scan_mode_net [pin_net port_buffer_scan_mode Y]
add_cell $eco_inv id_scan_mode_n_gate [list A $scan_mode_net Y [eco_net id_scan_mode_n]]
foreach {name tap first} {
  core {u_core_reset.g_delay[2].delay_q$_DFF_P_} {u_core_reset.first_q$_DFF_P_}
  axi  {u_axi_reset.second_q$_DFF_P_}          {u_axi_reset.first_q$_DFF_P_}
} {
  add_cell $eco_inv id_${name}_tap_gate [list A [pin_net $tap QN] Y [eco_net id_${name}_tap]]
  add_cell $eco_ao22 id_${name}_running_gate [list A1 $scan_mode_net A2 [pin_net $first D] \
    B1 [eco_net id_scan_mode_n] B2 [eco_net id_${name}_tap] Y [eco_net id_${name}_running]]
}
add_cell $eco_xor2 id_request_pending_gate [list A [register_qn {request_toggle_q$_DFFE_PP_}] \
  B [register_qn {request_seen_q$_DFF_P_}] Y [eco_net id_request_pending]]
add_cell $eco_and4 id_take_gate [list A [eco_net id_hit] B [eco_net id_request_pending] \
  C [eco_net id_core_running] D [eco_net id_axi_running] Y [eco_net id_take]]

# reply data: product code bits that are 1, and every revision bit from its tie pair
for {set bit 0} {$bit < 32} {incr bit} {
  set register "u_axi.reply_rdata_q\[$bit\]\$_DFFE_PP_"
  if {$bit >= 16 && (($id(ProductCode) >> ($bit - 16)) & 1)} {
    lassign [split_data_input $register id_reply_data_$bit] old new
    add_cell $eco_or2 id_reply_data_${bit}_gate [list A $old B [eco_net id_take] Y $new]
  } elseif {$bit < 8} {
    set value [expr {($revision >> $bit) & 1}]
    set high [add_cell TIEHIx1_ASAP7_75t_R id_revision_${bit}_high {}]
    set low [add_cell TIELOx1_ASAP7_75t_R id_revision_${bit}_low {}]
    set tie_net [eco_net id_revision_$bit]
    [[expr {$value ? $high : $low}] findITerm [expr {$value ? "H" : "L"}]] connect $tie_net
    dict set touched_nets [$tie_net getName] $tie_net
    lassign [split_data_input $register id_reply_data_$bit] old new
    add_cell $eco_ao21 id_reply_data_${bit}_gate [list A1 [eco_net id_take] A2 $tie_net B $old Y $new]
  }
}

# reply error cleared for the id
add_cell $eco_inv id_take_n_gate [list A [eco_net id_take] Y [eco_net id_take_n]]
lassign [split_data_input {u_axi.reply_error_q$_DFFE_PP_} id_reply_error] old new
add_cell $eco_and2 id_reply_error_gate [list A $old B [eco_net id_take_n] Y $new]
set id_cells [llength $added_cells]

# The id cells go to the middle of the pins that they join, the ties beside
# the gate that reads them.
proc pins_centre {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [$other_inst getLocation] other_x other_y
      incr x $other_x
      incr y $other_y
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

for {set round 0} {$round < 3} {incr round} {
  foreach inst $added_cells {
    set centre [pins_centre $inst]
    if {$centre ne ""} {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
  }
}
# Each tie pair goes into the nearest free gap of a row that takes both
# cells side by side, with a free site on either side, and stays there.
proc row_gaps {row fixed} {
  set box [$row getBBox]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set taken {}
  foreach inst $fixed {
    set cell [$inst getBBox]
    if {[$cell yMin] < $y1 && [$cell yMax] > $y0} {
      lappend taken [list [$cell xMin] [$cell xMax]]
    }
  }
  set gaps {}
  set x [$box xMin]
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span from to
    if {$from > $x} {
      lappend gaps [list $x $from]
    }
    set x [expr {max($x, $to)}]
  }
  if {[$box xMax] > $x} {
    lappend gaps [list $x [$box xMax]]
  }
  return $gaps
}

proc place_pair {cells x y search} {
  set block [ord::get_db_block]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set width 0
  foreach cell $cells {
    incr width [[$cell getMaster] getWidth]
  }
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {LOCKED FIRM FIXED} && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {abs([$box yMin] - $y) < $search && abs([$box xMin] - $x) < $search} {
        lappend fixed $inst
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend fixed $inst
    }
  }
  set best {}
  foreach row [$block getRows] {
    set row_y [[$row getBBox] yMin]
    if {abs($row_y - $y) > $search} {
      continue
    }
    foreach gap [row_gaps $row $fixed] {
      lassign $gap from to
      set left [expr {$from + $site}]
      if {$to - $site - $left < $width} {
        continue
      }
      set at [expr {min(max($x, $left), $to - $site - $width)}]
      set origin [[$row getBBox] xMin]
      set at [expr {$origin + (($at - $origin + $site - 1) / $site) * $site}]
      if {$at + $width > $to - $site} {
        continue
      }
      set distance [expr {abs($at - $x) + abs($row_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $at $row_y [$row getOrient]]
      }
    }
  }
  if {$best eq ""} {
    error "functional eco: no free gap for [[lindex $cells 0] getName]"
  }
  lassign $best distance at row_y orient
  foreach cell $cells {
    $cell setOrient $orient
    $cell setLocation $at $row_y
    $cell setPlacementStatus LOCKED
    incr at [[$cell getMaster] getWidth]
  }
}

for {set bit 0} {$bit < 8} {incr bit} {
  set gate [$block findInst id_reply_data_${bit}_gate]
  lassign [$gate getLocation] x y
  set pair [lmap side {high low} {$block findInst id_revision_${bit}_$side}]
  place_pair $pair $x $y [um 10]
}

# Spare masters: for each function, the master that release 1.0 uses most.
set spare_functions {
  inv    INVx    2
  buf    BUFx    2
  nand2  NAND2x  2
  nor2   NOR2x   2
  aoi21  AOI21x  1
  oai21  OAI21x  1
  oai22  OAI22x  1
  flop   SDFHx   1
}
set usage [dict create]
foreach inst [$block getInsts] {
  dict incr usage [[$inst getMaster] getName]
}
foreach {function prefix count} $spare_functions {
  set best ""
  set best_count 0
  dict for {name used} $usage {
    if {[string match ${prefix}* $name] && ![string match *xp* $name] && $used > $best_count} {
      set best $name
      set best_count $used
    }
  }
  set spare_master($function) $best
  puts "functional eco: spare $function is $best ($best_count in release 1.0)"
}
set spare_tie TIELOx1_ASAP7_75t_R
set tie_fanout 8

# Free areas: the band above the macro row, and below it each stretch of the
# core between macros. A cluster centre goes on a grid of at most 28 um in
# each, so that neighbours are at most 30 um apart.
set spare_pitch 28.0
set spare_min_width 5.0
set core [$block getCoreArea]
set core_box [list [to_um [$core xMin]] [to_um [$core yMin]] [to_um [$core xMax]] [to_um [$core yMax]]]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
  }
}
lassign $core_box core_x0 core_y0 core_x1 core_y1
set band_y0 $core_y0
foreach box $macro_boxes {
  set band_y0 [expr {max($band_y0, [lindex $box 3])}]
}
set free_areas [list [list $core_x0 $band_y0 $core_x1 $core_y1]]
set edges [list $core_x0 $core_x1]
foreach box $macro_boxes {
  lappend edges [lindex $box 0] [lindex $box 2]
}
set edges [lsort -real -unique $edges]
for {set index 0} {$index < [llength $edges] - 1} {incr index} {
  set x0 [lindex $edges $index]
  set x1 [lindex $edges [expr {$index + 1}]]
  if {$x1 - $x0 < $spare_min_width} {
    continue
  }
  set y0 $core_y0
  foreach box $macro_boxes {
    lassign $box mx0 my0 mx1 my1
    if {$mx0 < $x1 && $mx1 > $x0} {
      set y0 [expr {max($y0, $my1)}]
    }
  }
  if {$band_y0 - $y0 >= $spare_min_width} {
    lappend free_areas [list $x0 $y0 $x1 $band_y0]
  }
}

set centres {}
foreach area $free_areas {
  lassign $area x0 y0 x1 y1
  set columns [expr {int(ceil(($x1 - $x0) / $spare_pitch))}]
  set rows [expr {int(ceil(($y1 - $y0) / $spare_pitch))}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend centres [list [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}] \
        [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]]
    }
  }
}
puts "functional eco: [llength $free_areas] free areas, [llength $centres] spare clusters"

# clusters, every input tied low, outputs open
set cluster 0
foreach centre $centres {
  set prefix [format spare_%02d $cluster]
  set inputs {}
  set cells {}
  foreach {function prefix_name count} $spare_functions {
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [add_cell $spare_master($function) ${prefix}_${function}_$copy {}]
      lappend cells $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          lappend inputs $iterm
        }
      }
    }
  }
  for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
    set tie_index [expr {$first / $tie_fanout}]
    set tie_net [eco_net ${prefix}_low_$tie_index]
    lappend cells [add_cell $spare_tie ${prefix}_tie_$tie_index [list L $tie_net]]
    foreach iterm [lrange $inputs $first [expr {$first + $tie_fanout - 1}]] {
      $iterm connect $tie_net
    }
  }
  foreach inst $cells {
    $inst setLocation [um [lindex $centre 0]] [um [lindex $centre 1]]
    $inst setPlacementStatus PLACED
  }
  incr cluster
}
set spare_cells [expr {[llength $added_cells] - $id_cells}]

# spares are planned at 1.5 to 2% of the placed cells, taps aside
set placed_cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $tap_cell} {
    incr placed_cells
  }
}
set spare_share [expr {100.0 * $spare_cells / $placed_cells}]
puts [format "functional eco: %d spare cells in %d clusters, %.2f%% of %d placed cells" \
  $spare_cells [llength $centres] $spare_share $placed_cells]
if {$spare_share < 1.5 || $spare_share > 2.0} {
  error "functional eco: the spares are [format %.2f $spare_share]% of the placed cells, planned at 1.5 to 2%"
}

# new cells to free sites, release 1.0 cells locked
set_placement_padding -global -left $pad_left -right $pad_right
detailed_placement -max_displacement {40 20}
set_placement_padding -global -left 0 -right 0
check_placement -verbose

set moved 0
set removed 0
dict for {name place} $start_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
  } elseif {[cell_place $inst] ne $place} {
    incr moved
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "functional eco: cells added [llength $added_cells] (id path $id_cells, spare $spare_cells),\
  release 1.0 cells moved $moved, removed $removed"
if {$moved + $removed > 0} {
  error "functional eco: release 1.0 cells were moved or removed"
}

# wires of the touched nets, then the route of those nets alone
foreach net [dict values $touched_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "functional eco: nets to route [dict size $touched_nets]"
global_connect
global_route -end_incremental

set_thread_count $::env(ROUTE_THREADS)
set drc_report [file join $flow_dir 15_functional_eco.drc.rpt]
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $drc_report -verbose 1
set_thread_count $threads
set violations 0
set report [open $drc_report]
foreach line [split [read $report] \n] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $report
puts "functional eco: router violations $violations"
if {$violations > 0} {
  error "functional eco: the route left $violations violations, see $drc_report"
}
report_wire_length_total
report_slot_deviation

save_stage 15_functional_eco
