source [file join [file dirname [info script]] load.tcl]

read_stage 1_floorplan
set block [ord::get_db_block]

proc find_macros {master pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc expect_count {label insts count} {
  puts "$label: [lmap inst $insts {$inst getName}]"
  if {[llength $insts] != $count} {
    error "$label: found [llength $insts] macros, expected $count"
  }
}

set line_buffer [find_macros $line_master .]
set exceptions [find_macros $exception_master $exception_pattern]
set controls [find_macros $control_master $control_pattern]
expect_count "line buffer" $line_buffer 1
expect_count "exception" $exceptions $exception_count
expect_count "control grid" $controls $control_count
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
set expected_macros [expr {1 + $control_count + $exception_count}]
if {$macro_count != $expected_macros} {
  error "the netlist holds $macro_count macros, expected $expected_macros"
}

# The south row, west to east, as the settings list it: a macro alone, with
# its own channel on its west side, or a pair whose pin edges face a shared
# channel. A kind of paired_kinds, or an entry KIND_pair, stands for a pair.
set pools [dict create line $line_buffer control $controls exception $exceptions]

proc take {kind count} {
  set pool [dict get $::pools $kind]
  if {[llength $pool] < $count} {
    error "no $kind macro left for the floorplan"
  }
  dict set ::pools $kind [lrange $pool $count end]
  return [lrange $pool 0 [expr {$count - 1}]]
}

set units {}
foreach entry $macro_row {
  set kind $entry
  if {[regexp {^(\w+)_pair$} $entry -> kind] || [lsearch -exact $paired_kinds $entry] >= 0} {
    lappend units [list pair [take $kind 2]]
  } else {
    lappend units [list single [take $kind 1]]
  }
}
set corners {}
foreach corner $corner_macros {
  lappend corners [concat [take [lindex $corner 0] 1] [lrange $corner 1 end]]
}
dict for {kind pool} $pools {
  if {[llength $pool] > 0} {
    error "the floorplan places no [lmap inst $pool {$inst getName}]"
  }
}

set core [$block getCoreArea]
set core_left [to_um [$core xMin]]
set core_bottom [to_um [$core yMin]]
set core_width [to_um [$core dx]]

set fixed_width 0.0
foreach unit $units {
  foreach inst [lindex $unit 1] {
    set fixed_width [expr {$fixed_width + [to_um [[$inst getMaster] getWidth]]}]
  }
}
set fixed_width [expr {$fixed_width + ([llength $units] - 1) * $back_gap}]
set snap_allowance [expr {9 * $site_width}]
set channel [expr {floor(($core_width - $fixed_width - $snap_allowance) / [llength $units] / $site_width) * $site_width}]
puts [format "pin channel width %.3f um" $channel]
if {$channel < $min_pin_channel} {
  error [format "pin channels of %.3f um are below %.1f um" $channel $min_pin_channel]
}

proc place {inst x orient} {
  set x [expr {$::core_left + ceil(($x - $::core_left) / $::site_width - 1e-6) * $::site_width}]
  place_macro -macro_name [$inst getName] -location [list $x $::core_bottom] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "  %-28s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] $orient \
    [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
  return [to_um [$box xMax]]
}

# A single macro's channel is clear from the east edge of the macro before
# it, so its blockage starts there and takes in the back gap.
set channels {}
set x $core_left
set edge $core_left
foreach unit $units {
  lassign $unit kind insts
  if {$kind eq "single"} {
    lappend channels [list $edge [expr {$x + $channel}] [to_um [[[lindex $insts 0] getMaster] getHeight]]]
    set x [expr {$x + $channel}]
    set edge [place [lindex $insts 0] $x R0]
    set x [expr {$edge + $back_gap}]
  } else {
    lassign $insts west east
    set x [place $west $x MY]
    lappend channels [list $x [expr {$x + $channel}] [to_um [[$west getMaster] getHeight]]]
    set x [expr {$x + $channel}]
    set edge [place $east $x R0]
    set x [expr {$edge + $back_gap}]
  }
}

if {$x - $back_gap > $core_left + $core_width} {
  error "the macro row runs past the core's east edge"
}

# A macro off the row stands in a north corner, below a few free rows for
# its clock gate, with its pin channel facing the core.
set core_top [to_um [$core yMax]]
foreach corner $corners {
  lassign $corner inst place orient
  set master [$inst getMaster]
  set width [to_um [$master getWidth]]
  set height [to_um [$master getHeight]]
  set y [expr {$core_bottom + floor(($core_top - $corner_room - $height - $core_bottom) / $corner_y_step) * $corner_y_step}]
  switch $place {
    north_west { set x $core_left }
    north_east { set x [expr {$core_left + floor(($core_width - $width) / $site_width) * $site_width}] }
    default { error "no corner $place" }
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "  %-28s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] $orient \
    [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
  if {($place eq "north_west") == ($orient eq "MY")} {
    set left [to_um [$box xMax]]
    set right [expr {$left + $corner_channel}]
  } else {
    set right [to_um [$box xMin]]
    set left [expr {$right - $corner_channel}]
  }
  lappend channels [list $left $right $height [to_um [$box yMin]]]
}

# Soft blockages keep the placer out of the pin channels, so that their
# mouths stay routable and repair buffers still find room there.
foreach span $channels {
  lassign $span left right height bottom
  if {$bottom eq ""} {
    set bottom $core_bottom
  }
  create_blockage -region [list $left $bottom $right [expr {$bottom + $height}]] -soft
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

# every row piece needs a tap of its own
set taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
  }
}
set untapped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set tapped 0
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set tapped 1
        break
      }
    }
  }
  if {!$tapped} {
    incr untapped
    puts "row [$row getName] has no tap"
  }
}
if {$untapped > 0} {
  error "$untapped rows have no tap"
}

save_stage 2_macros
