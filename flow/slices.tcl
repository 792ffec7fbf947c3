source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] band.tcl]

read_stage 5_scan
set block [ord::get_db_block]
set band [band_geometry]
set core [$block getCoreArea]
set band_left [dict get $band left]
set band_right [dict get $band right]
set slot_master [[ord::get_db] findMaster $slice_master]
set slot_pitch [expr {[to_um [$slot_master getWidth]] + $slot_spacing_sites * $site_width}]
puts [format "band: %d rows from y %.3f um" [dict get $band rows] [dict get $band bottom]]

# datapath registers by stage, group and field
set stages [list rank1 rank2 window]
for {set k 3} {$k <= 13} {incr k} {
  lappend stages rank$k
}
set fields [dict create]
foreach inst [$block getInsts] {
  if {![regexp $slice_flops [[$inst getMaster] getName]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp $window_pattern $name -> field group indices]} {
    set stage window
  } elseif {[regexp $channel_pattern $name -> rank field group indices]} {
    set stage rank$rank
  } elseif {[regexp $shared_pattern $name -> rank field indices]} {
    set stage rank$rank
    set group shared
  } else {
    continue
  }
  if {$stage ni $stages} {
    error "register [$inst getName] names a rank outside 1 to 13"
  }
  set index [regexp -all -inline {[0-9]+} $indices]
  dict lappend fields [list $stage $group $field] [list $index $inst]
}

# Bits of a field in order, LSB first. A field with several indices is
# flattened with the outer index most significant.
proc field_bits {entries} {
  set sorted [lsort -command compare_index $entries]
  if {[llength [lindex $sorted 0 0]] == 1} {
    set width [expr {[lindex $sorted end 0] + 1}]
    return [list $width [lmap entry $sorted {list [lindex $entry 0] [lindex $entry 1]}]]
  }
  set bit 0
  set bits {}
  foreach entry $sorted {
    lappend bits [list $bit [lindex $entry 1]]
    incr bit
  }
  return [list $bit $bits]
}

proc compare_index {a b} {
  foreach x [lindex $a 0] y [lindex $b 0] {
    if {$x eq ""} { return -1 }
    if {$y eq ""} { return 1 }
    if {$x != $y} { return [expr {$x - $y}] }
  }
  return 0
}

# sub-columns of every field, stage by stage
set layout [dict create]
set stage_columns [dict create]
foreach stage $stages {
  set widest 0
  foreach group {r g b shared} {
    set column 0
    foreach key [lsort [dict keys $fields [list $stage $group *]]] {
      lassign [field_bits [dict get $fields $key]] width bits
      set columns [lindex [bit_slot $band $group $width 0] 2]
      dict set layout $key [list $column $width $bits]
      incr column $columns
    }
    set widest [expr {max($widest, $column)}]
  }
  dict set stage_columns $stage $widest
}

# Stage columns run west to east in rank order. Rank 1 and rank 13 stand at
# the band's ends, behind the room for the port buffers, the windows over the
# line buffer, and rank 6 over the middle of the exception pair; the stages
# between them are spread evenly.
proc macro_centre {master pattern} {
  set left {}
  set right {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      set box [$inst getBBox]
      lappend left [to_um [$box xMin]]
      lappend right [to_um [$box xMax]]
    }
  }
  if {[llength $left] == 0} {
    error "no macro $master matches $pattern"
  }
  return [expr {([tcl::mathfunc::min {*}$left] + [tcl::mathfunc::max {*}$right]) / 2.0}]
}

proc stage_width {stage} {
  return [expr {[dict get $::stage_columns $stage] * $::slot_pitch}]
}

set anchors [dict create \
  [lsearch $stages rank1] [expr {$band_left + $edge_room + [stage_width rank1] / 2.0}] \
  [lsearch $stages window] [macro_centre $line_master .] \
  [lsearch $stages rank6] [macro_centre $exception_master $exception_pattern] \
  [lsearch $stages rank13] [expr {$band_right - $edge_room - [stage_width rank13] / 2.0}]]
set centres {}
set anchor_list [lsort -integer [dict keys $anchors]]
for {set i 0} {$i < [llength $stages]} {incr i} {
  foreach low [lrange $anchor_list 0 end-1] high [lrange $anchor_list 1 end] {
    if {$i >= $low && $i <= $high} {
      set fraction [expr {double($i - $low) / ($high - $low)}]
      set centre [expr {[dict get $anchors $low] + $fraction * ([dict get $anchors $high] - [dict get $anchors $low])}]
    }
  }
  lappend centres $centre
}

# push overlapping columns apart, eastward first, then back from the east edge
set lefts {}
foreach stage $stages centre $centres {
  lappend lefts [expr {$centre - [stage_width $stage] / 2.0}]
}
for {set i 1} {$i < [llength $stages]} {incr i} {
  set limit [expr {[lindex $lefts [expr {$i - 1}]] + [stage_width [lindex $stages [expr {$i - 1}]]] + $stage_gap}]
  if {[lindex $lefts $i] < $limit} {
    lset lefts $i $limit
  }
}
set limit [expr {$band_right - $edge_room}]
for {set i [expr {[llength $stages] - 1}]} {$i >= 0} {incr i -1} {
  set stage [lindex $stages $i]
  if {[lindex $lefts $i] + [stage_width $stage] > $limit} {
    lset lefts $i [expr {$limit - [stage_width $stage]}]
  }
  set limit [expr {[lindex $lefts $i] - $stage_gap}]
}
if {[lindex $lefts 0] < $band_left + $edge_room} {
  error "the stage columns need more than the band's width"
}

# free places in the band's rows, around taps and placed cells
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc free_place {x y width} {
  set step [um $::site_width]
  for {set offset 0} {$offset < 100} {incr offset} {
    foreach candidate [list [expr {$x + $offset * $step}] [expr {$x - $offset * $step}]] {
      set orient ""
      foreach piece [dict get $::rows $y] {
        lassign $piece low high row_orient
        if {$candidate >= $low && $candidate + $width <= $high} {
          set orient $row_orient
        }
      }
      if {$orient eq ""} {
        continue
      }
      set clear 1
      if {[dict exists $::taken $y]} {
        foreach span [dict get $::taken $y] {
          if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
            set clear 0
            break
          }
        }
      }
      if {$clear} {
        return [list $candidate $orient]
      }
    }
  }
  error "no free place near [to_um $x] [to_um $y] um"
}

# place, fix and record each register
set slot_file [open [file join $flow_dir slots.tsv] w]
puts $slot_file "instance\tx_um\ty_um"
set core_x [$core xMin]
foreach stage $stages left $lefts {
  set count 0
  dict for {key entry} $layout {
    lassign $key field_stage group field
    if {$field_stage ne $stage} {
      continue
    }
    lassign $entry first_column width bits
    foreach bit_entry $bits {
      lassign $bit_entry bit inst
      lassign [bit_slot $band $group $width $bit] row column
      set x [expr {$left + ($first_column + $column) * $slot_pitch}]
      set x [expr {$core_x + round(([um $x] - $core_x) / double([um $site_width])) * [um $site_width]}]
      set y [um [row_y $band $row]]
      set width_dbu [[$inst getMaster] getWidth]
      lassign [free_place $x $y $width_dbu] x orient
      dict lappend taken $y [list $x [expr {$x + $width_dbu}]]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set_dont_touch [$inst getName]
      puts $slot_file [format "%s\t%.3f\t%.3f" [$inst getName] [to_um $x] [to_um $y]]
      incr count
    }
  }
  puts [format "%-7s %5d registers, x %.3f to %.3f um" $stage $count $left [expr {$left + [stage_width $stage]}]]
  dict set placed $stage $count
}
close $slot_file

# Each pixel port gets its buffer on the row of its pin, at the band's end,
# fixed like the registers, so that it stands between the pin and its rank 1
# or rank 13 register.
set buffer_master [[ord::get_db] findMaster $port_buffer]
set row_dbu [um $row_height]
set buffers 0
foreach bterm [$block getBTerms] {
  if {![string match pix_* [$bterm getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set y [expr {[$core yMin] + (([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $row_dbu * $row_dbu}]
  if {[$box xMin] < [$core xMin]} {
    set x [expr {max([$core xMin], [um $band_left])}]
  } else {
    set x [expr {min([$core xMax], [um $band_right]) - [$buffer_master getWidth]}]
  }
  lassign [free_place $x $y [$buffer_master getWidth]] x orient
  set buffer [buffer_port $bterm $buffer_master]
  $buffer setOrient $orient
  $buffer setLocation $x $y
  $buffer setPlacementStatus FIRM
  set_dont_touch [$buffer getName]
  incr buffers
}
puts "pixel port buffers: $buffers"
global_connect

set empty [lmap stage $stages {if {[dict get $placed $stage] == 0} {set stage} else continue}]
if {[llength $empty] > 0} {
  error "no registers found for: $empty"
}

save_stage 6_slices
