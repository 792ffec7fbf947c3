source [file join [file dirname [info script]] load.tcl]

read_stage 6_slices
set block [ord::get_db_block]

# Free areas: the band above the macro row, and below it each stretch of the
# core between macros. A cluster centre goes on a grid of at most 28 um in
# each, so that neighbours are at most 30 um apart.
set spare_pitch 28.0
set spare_min_width 5.0
set core [$block getCoreArea]
lassign [list [to_um [$core xMin]] [to_um [$core yMin]] [to_um [$core xMax]] [to_um [$core yMax]]] \
  core_x0 core_y0 core_x1 core_y1
set macros {}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros $inst
    lappend macro_boxes [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
  }
}
set band_y0 $core_y0
set row_boxes {}
set corner_boxes {}
foreach box $macro_boxes {
  if {abs([lindex $box 1] - $core_y0) < 1e-6} {
    set band_y0 [expr {max($band_y0, [lindex $box 3])}]
    lappend row_boxes $box
  } else {
    lappend corner_boxes $box
  }
}

# above the row, the band is cut around the corner macros
set strip_edges [list $core_x0 $core_x1]
foreach box $corner_boxes {
  lappend strip_edges [lindex $box 0] [lindex $box 2]
}
set strip_edges [lsort -real -unique $strip_edges]
set free_areas {}
foreach x0 [lrange $strip_edges 0 end-1] x1 [lrange $strip_edges 1 end] {
  set spans [list [list $band_y0 $core_y1]]
  foreach box $corner_boxes {
    lassign $box macro_x0 macro_y0 macro_x1 macro_y1
    if {$macro_x0 < $x1 && $macro_x1 > $x0} {
      set cut {}
      foreach span $spans {
        lassign $span low high
        if {$macro_y0 > $low} {
          lappend cut [list $low [expr {min($high, $macro_y0)}]]
        }
        if {$macro_y1 < $high} {
          lappend cut [list [expr {max($low, $macro_y1)}] $high]
        }
      }
      set spans $cut
    }
  }
  foreach span $spans {
    lassign $span low high
    if {$x1 - $x0 >= $spare_min_width && $high - $low >= $spare_min_width} {
      lappend free_areas [list $x0 $low $x1 $high]
    }
  }
}

# below the band, each stretch of the core between row macros
set edges [list $core_x0 $core_x1]
foreach box $row_boxes {
  lappend edges [lindex $box 0] [lindex $box 2]
}
set edges [lsort -real -unique $edges]
foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
  if {$x1 - $x0 < $spare_min_width} {
    continue
  }
  set y0 $core_y0
  foreach box $row_boxes {
    lassign $box macro_x0 macro_y0 macro_x1 macro_y1
    if {$macro_x0 < $x1 && $macro_x1 > $x0} {
      set y0 [expr {max($y0, $macro_y1)}]
    }
  }
  if {$band_y0 - $y0 >= $spare_min_width} {
    lappend free_areas [list $x0 $y0 $x1 $band_y0]
  }
}

set centres {}
set largest_step 0.0
foreach area $free_areas {
  lassign $area x0 y0 x1 y1
  set columns [expr {int(ceil(($x1 - $x0) / $spare_pitch))}]
  set rows [expr {int(ceil(($y1 - $y0) / $spare_pitch))}]
  if {$columns > 1} {
    set largest_step [expr {max($largest_step, ($x1 - $x0) / $columns)}]
  }
  if {$rows > 1} {
    set largest_step [expr {max($largest_step, ($y1 - $y0) / $rows)}]
  }
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend centres [list [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}] \
        [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]]
    }
  }
}

# nearest other centre of each cluster, over all areas
set largest_nearest 0.0
foreach centre $centres {
  lassign $centre x y
  set nearest ""
  foreach other $centres {
    if {$other ne $centre} {
      set distance [expr {hypot([lindex $other 0] - $x, [lindex $other 1] - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
  }
  set largest_nearest [expr {max($largest_nearest, $nearest)}]
}
set spare_neighbour_limit 30.0
puts [format "spares: %d free areas, %d clusters, largest step between grid neighbours %.3f um, largest distance to the nearest centre %.3f um" \
  [llength $free_areas] [llength $centres] $largest_step $largest_nearest]
if {[llength $centres] != $spare_clusters} {
  error "spares: the free areas give [llength $centres] clusters, expected $spare_clusters"
}
if {$largest_step > $spare_neighbour_limit || $largest_nearest > $spare_neighbour_limit} {
  error "spares: neighbouring cluster centres lie more than $spare_neighbour_limit um apart"
}

# Fixed masters, RVT throughout to keep the leakage of the unused cells low.
set spare_functions {
  inv    INVx1_ASAP7_75t_R    2
  buf    BUFx2_ASAP7_75t_R    2
  nand2  NAND2x1_ASAP7_75t_R  2
  nor2   NOR2x1_ASAP7_75t_R   2
  aoi21  AOI21x1_ASAP7_75t_R  1
  oai21  OAI21x1_ASAP7_75t_R  1
  oai22  OAI22x1_ASAP7_75t_R  1
  flop   SDFHx1_ASAP7_75t_R   1
}
set spare_tie TIELOx1_ASAP7_75t_R
set tie_fanout 8

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  return $master
}

# clusters, every input and the flop's clock tied low, outputs open
set clusters {}
set tie_nets {}
foreach centre $centres {
  set prefix [format spare_%02d [llength $clusters]]
  set cells {}
  set inputs {}
  foreach {function master count} $spare_functions {
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block [find_master $master] ${prefix}_${function}_$copy]
      lappend cells $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
          lappend inputs $iterm
        }
      }
    }
  }
  for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
    set index [expr {$first / $tie_fanout}]
    set tie_net [odb::dbNet_create $block ${prefix}_low_$index]
    set tie [odb::dbInst_create $block [find_master $spare_tie] ${prefix}_tie_$index]
    [$tie findITerm L] connect $tie_net
    foreach iterm [lrange $inputs $first [expr {$first + $tie_fanout - 1}]] {
      $iterm connect $tie_net
    }
    lappend cells $tie
    lappend tie_nets $tie_net
  }
  lappend clusters [list $centre $cells]
}

# Taken spans of each row: every placed cell, and the macros grown by the
# halo that the taps were placed with, since the database holds no halo.
set rows {}
set row_base ""
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing]]
  set row_base [expr {$row_base eq "" ? [$box yMin] : min($row_base, [$box yMin])}]
}
set row_dbu [um $row_height]
set halo [um $macro_row_halo]
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  if {$inst in $macros} {
    lassign [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]] x0 y0 x1 y1
  }
  set first [expr {max(0, ($y0 - $row_base) / $row_dbu)}]
  for {set y [expr {$row_base + $first * $row_dbu}]} {$y < $y1} {incr y $row_dbu} {
    if {$y + $row_dbu > $y0} {
      dict lappend taken $y [list $x0 $x1]
    }
  }
}

# The free site nearest to a point for a cell of the given width: place,
# distance of the cell's centre, and the row's orientation. Rows farther than
# the best distance found cannot hold a nearer site, so the window grows
# only while it finds none within it.
proc nearest_site {centre_x centre_y width} {
  foreach window {2.0 8.0 32.0} {
    set reach [um $window]
    set best {}
    foreach row $::rows {
      lassign $row y low high orient step
      set dy [expr {$y + $::row_dbu / 2.0 - $centre_y}]
      if {abs($dy) > $reach} {
        continue
      }
      set spans [expr {[dict exists $::taken $y] ? [lsort -integer -index 0 [dict get $::taken $y]] : {}}]
      set from $low
      foreach span [concat $spans [list [list $high $high]]] {
        set to [expr {min([lindex $span 0], $high)}]
        set left [expr {$low + (($from - $low + $step - 1) / $step) * $step}]
        set right [expr {$low + (($to - $width - $low) / $step) * $step}]
        if {$left <= $right} {
          set x [expr {$low + round(($centre_x - $width / 2.0 - $low) / $step) * $step}]
          set x [expr {min(max($x, $left), $right)}]
          set distance [expr {hypot($x + $width / 2.0 - $centre_x, $dy)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $x $y $orient]
          }
        }
        set from [expr {max($from, [lindex $span 1])}]
      }
    }
    if {$best ne "" && [lindex $best 0] <= $reach} {
      return $best
    }
  }
  error "spares: no free site within $window um of [to_um $centre_x] [to_um $centre_y] um"
}

# each cell of a cluster, widest first, into the free site nearest its centre
set worst 0.0
set worst_cell ""
foreach cluster $clusters {
  lassign $cluster centre cells
  set centre_x [um [lindex $centre 0]]
  set centre_y [um [lindex $centre 1]]
  foreach inst [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $cells] {
    set width [[$inst getMaster] getWidth]
    lassign [nearest_site $centre_x $centre_y $width] distance x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend taken $y [list $x [expr {$x + $width}]]
    if {$distance > $worst} {
      set worst $distance
      set worst_cell [$inst getName]
    }
  }
}
set spare_cells [llength [concat {*}[lmap cluster $clusters {lindex $cluster 1}]]]
puts [format "spares: %d cells in %d clusters, %d tie nets, largest distance from a cluster centre %.3f um (%s)" \
  $spare_cells [llength $clusters] [llength $tie_nets] [to_um $worst] $worst_cell]

# Each revision tie pair abuts in one row, so that a change of the metal
# layers alone can move its bit's net to the other cell. The pairs stand
# below the bus pins at the middle of the north edge, where the register
# file that reads them is placed.
set pin_xs {}
foreach bterm [$block getBTerms] {
  if {[string match s_axi_* [$bterm getName]]} {
    set box [$bterm getBBox]
    lappend pin_xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set pairs_x [expr {([tcl::mathfunc::min {*}$pin_xs] + [tcl::mathfunc::max {*}$pin_xs]) / 2}]
set pairs_y [expr {[$core yMax] - [um 8.0]}]
set revision_pairs 0
for {set bit 0} {$bit < 8} {incr bit} {
  set pair [lmap side {high low} {$block findInst "u_regfile.g_revision\[$bit\].u_tie.u_$side"}]
  if {"NULL" in $pair} {
    error "spares: the tie pair of revision bit $bit is not in the netlist"
  }
  set width [expr {[[[lindex $pair 0] getMaster] getWidth] + [[[lindex $pair 1] getMaster] getWidth]}]
  lassign [nearest_site $pairs_x $pairs_y $width] distance x y orient
  foreach inst $pair {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set_dont_touch [$inst getName]
    incr x [[$inst getMaster] getWidth]
  }
  dict lappend taken $y [list [expr {$x - $width}] $x]
  incr revision_pairs
}
puts "spares: revision tie pairs placed $revision_pairs"

# The spares are sized at 1.5 to 2% of the placed cells of the finished
# block. That share is not checked here, because repair and the clock tree
# add their cells only later.

global_connect

# Repair must neither resize the spares nor buffer their tie nets.
foreach cluster $clusters {
  foreach inst [lindex $cluster 1] {
    set_dont_touch [$inst getName]
  }
}
foreach net $tie_nets {
  set_dont_touch [$net getName]
}

save_stage 7_spares
