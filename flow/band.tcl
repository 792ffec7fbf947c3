# The slice band sits above the macro row. Rows in it are counted from its
# south edge; the shared fields take the south rows, then B, G and R. A macro
# in a north corner shortens the band by its width and pin channel.
proc band_geometry {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_bottom [to_um [$core yMin]]
  set macro_top $core_bottom
  set left [to_um [$core xMin]]
  set right [to_um [$core xMax]]
  set middle [expr {($left + $right) / 2.0}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] == [$core yMin]} {
      set macro_top [expr {max($macro_top, [to_um [$box yMax]])}]
    } elseif {[to_um [$box xMax]] < $middle} {
      set left [expr {max($left, [to_um [$box xMax]] + $::corner_channel)}]
    } else {
      set right [expr {min($right, [to_um [$box xMin]] - $::corner_channel)}]
    }
  }
  set first_row [expr {int(ceil(($macro_top + $::band_gap - $core_bottom) / $::row_height - 1e-6))}]
  set bottom [expr {$core_bottom + $first_row * $::row_height}]
  set rows [expr {int(floor(min($::band_height, [to_um [$core yMax]] - $bottom) / $::row_height + 1e-6))}]
  set channel_rows [expr {($rows - $::shared_rows) / 3}]
  set groups [dict create \
    shared [list 0 $::shared_rows] \
    b [list $::shared_rows $channel_rows] \
    g [list [expr {$::shared_rows + $channel_rows}] $channel_rows] \
    r [list [expr {$::shared_rows + 2 * $channel_rows}] $channel_rows]]
  return [dict create bottom $bottom rows $rows groups $groups left $left right $right]
}

# Row (from the band's south edge) of bit 'bit' of a field 'width' bits wide,
# and its sub-column when the field is taller than the group. Bits spread
# over the whole group height, MSB north, so that equal bit positions of
# fields of different widths line up across the stages.
proc bit_slot {band group width bit} {
  lassign [dict get $band groups $group] base height
  set columns [expr {($width + $height - 1) / $height}]
  set per_column [expr {($width + $columns - 1) / $columns}]
  set index [expr {$width - 1 - $bit}]
  set column [expr {$index / $per_column}]
  set position [expr {$index % $per_column}]
  set row [expr {$base + $height - 1 - int(floor(($position + 0.5) * $height / $per_column))}]
  return [list $row $column $columns]
}

proc row_y {band row} {
  return [expr {[dict get $band bottom] + $row * $::row_height}]
}
