source [file join [file dirname [info script]] load.tcl]

# Leakage is recovered after detailed routing, on the extracted parasitics, so
# that the slack the swaps spend is the routed one. The three threshold
# voltages of a cell share footprint and pins, so a swap moves no cell and
# changes no wire.
set stage 17_vt_recovery
set start_time [clock seconds]
read_stage 16_detail_route {slow fast}
set block [ord::get_db_block]

# routed parasitics, one file a corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow fast} {
  write_spef [file join $flow_dir $stage.$corner.spef]
}

proc read_routed_spef {} {
  foreach corner {slow fast} {
    read_spef -corner $corner [file join $::flow_dir $::stage.$corner.spef]
  }
}

# The port delays count from the mean register clock arrival, which the flop
# swaps move a little, so each mode reads its constraints again at the end.
proc read_mode_sdc {mode file} {
  set_mode $mode
  read_constraints $file
  set_propagated_clock [all_clocks]
  read_constraints $file
  set_propagated_clock [all_clocks]
  set_mode func
}

# func and shift, timed together
set_mode func
read_tree_timing read_routed_spef
set_mode shift
foreach corner {slow fast} {
  read_spef -name shift_$corner [file join $flow_dir $stage.$corner.spef]
  define_scene shift_$corner -mode shift -liberty [set ${corner}_libs] -spef shift_$corner
}
set shift_sdc [file join [file dirname [info script]] .. constraints shift.sdc]
read_mode_sdc shift $shift_sdc
set scenes {slow {func SS} fast {func FF} shift_slow {shift SS} shift_fast {shift FF}}

proc limit_counts {} {
  with_test_ports_free {
    set counts [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
      [sta::max_fanout_violation_count]]
  }
  return $counts
}

proc limit_total {} {
  return [tcl::mathop::+ {*}[limit_counts]]
}

proc report_recovery_timing {label} {
  dict for {scene name} $::scenes {
    puts [format "vt recovery: %s, %s: setup %.1f ps, hold %.1f ps" $label $name \
      [sta::worst_slack -scene $scene -max] [sta::worst_slack -scene $scene -min]]
  }
  puts [format "vt recovery: %s, limit violations with the test ports free: slew %d, capacitance %d, fanout %d" \
    $label {*}[limit_counts]]
}

proc flavour {master} {
  set vt ""
  regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt
  return $vt
}

proc is_flop {master} {
  return [regexp {^(SDF|DFF)} [$master getName]]
}

# cells, and leakage at SS, by threshold voltage
proc report_vt_mix {label} {
  set counts [dict create SL 0 L 0 R 0]
  set leakage [dict create clock 0.0]
  foreach vt {SL L R} {
    dict set leakage $vt 0.0
    dict set leakage $vt.flops 0.0
  }
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set vt [flavour $master]
    if {[$master getName] eq $::tap_cell || [$master getName] in $::fill_cells || $vt eq ""} {
      continue
    }
    dict incr counts $vt
    set power [lindex [sta::instance_power [sta::db_to_sta_inst $inst] slow] 2]
    set groups [list $vt]
    if {[dict exists $::clock_cells [$inst getName]]} {
      lappend groups clock
    } elseif {[is_flop $master]} {
      lappend groups $vt.flops
    }
    foreach group $groups {
      dict set leakage $group [expr {[dict get $leakage $group] + $power}]
    }
  }
  set cells [tcl::mathop::+ {*}[dict values $counts]]
  puts [format "vt recovery: %s, cells %d: SLVT %d (%.1f%%), LVT %d (%.1f%%), RVT %d (%.1f%%)" $label $cells \
    [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}] \
    [dict get $counts L] [expr {100.0 * [dict get $counts L] / $cells}] \
    [dict get $counts R] [expr {100.0 * [dict get $counts R] / $cells}]]
  set milliwatts [dict map {group power} $leakage {expr {1e3 * $power}}]
  puts [format "vt recovery: %s, leakage at SS %.4f mW: SLVT %.4f (flops %.4f), LVT %.4f (flops %.4f),\
    RVT %.4f (flops %.4f); clock tree %.4f mW" $label \
    [expr {[dict get $milliwatts SL] + [dict get $milliwatts L] + [dict get $milliwatts R]}] \
    {*}[lmap group {SL SL.flops L L.flops R R.flops clock} {dict get $milliwatts $group}]]
}

# worst setup slack of the paths through a cell, clock pins aside
proc cell_slack {inst} {
  set worst Inf
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::db_to_sta_pin $iterm]
    if {[get_property $pin is_clock]} {
      continue
    }
    set worst [expr {min($worst, [get_property $pin slack_max])}]
  }
  return $worst
}

# size, pins and every shape but the implants, which carry the flavour
proc master_shapes {master} {
  set pins [dict create]
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set pins [$mterm getName] [list [$mterm getIoType] [lsort $boxes]]
  }
  set boxes {}
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getType] ne "IMPLANT"} {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [list [$master getWidth] [$master getHeight] [lsort -stride 2 -index 0 $pins] [lsort $boxes]]
}

# cell LEF text of each master, without the flavour in its name and implants
proc lef_macros {} {
  set macros [dict create]
  foreach file $::cell_lefs {
    set lef [open $file]
    set name ""
    foreach line [split [read $lef] \n] {
      if {$name eq "" && [regexp {^MACRO (\S+)$} $line -> name]} {
        set body {}
      } elseif {$name ne "" && $line eq "END $name"} {
        dict set macros $name [join $body \n]
        set name ""
      } elseif {$name ne ""} {
        lappend body [regsub -all {\m(SL|L|R)VT([NP])\M} [string map [list $name MACRO] $line] {VT\2}]
      }
    }
    close $lef
  }
  return $macros
}
set lef_macros [lef_macros]

# Each new master is checked once against the one it replaces, in the
# database, whose masters the layout was built with, and in the cell LEFs.
proc flavour_master {master vt} {
  set name [regsub {_ASAP7_75t_(SL|L|R)$} [$master getName] _ASAP7_75t_$vt]
  if {![dict exists $::checked_masters $name]} {
    set other [[ord::get_db] findMaster $name]
    if {$other eq "NULL" || [llength [get_lib_cells -quiet */$name]] == 0} {
      error "vt recovery: [$master getName] has no $name with LEF and Liberty views"
    }
    if {[master_shapes $other] ne [master_shapes $master]} {
      error "vt recovery: $name differs from [$master getName] in size or pin shapes"
    }
    foreach cell [list $name [$master getName]] {
      if {![dict exists $::lef_macros $cell]} {
        error "vt recovery: no cell LEF holds $cell"
      }
    }
    if {[dict get $::lef_macros $name] ne [dict get $::lef_macros [$master getName]]} {
      error "vt recovery: the LEF of $name differs from that of [$master getName] beyond the implants"
    }
    dict set ::checked_masters $name $other
  }
  return [dict get $::checked_masters $name]
}
set checked_masters [dict create]

# The slice registers are dont_touch so that repair keeps them in their slots
# with their pins. A swap keeps both, so the mark is lifted for the swap alone.
proc swap_master {name master} {
  set inst [$::block findInst $name]
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {![$inst swapMaster $master]} {
    error "vt recovery: $name does not take [$master getName]"
  }
  $inst setDoNotTouch $touch
}

# Candidates, without the clock tree, spares, ties, lockup latches and reset
# synchronizers. A synchronizer flop keeps its threshold voltage, because a
# slower flop recovers more slowly from a metastable state, which static
# timing does not judge.
set clock_cells [dict create]
set slice_registers [dict create]
set slots [open [file join $flow_dir slots.tsv]]
gets $slots
while {[gets $slots line] >= 0} {
  dict set slice_registers [lindex [split $line \t] 0] 1
}
close $slots
set candidates [dict create]
set kept [dict create clock 0 spare 0 tie 0 latch 0 synchronizer 0 dont_touch 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set vt [flavour $master]
  if {[$master isBlock] || $vt eq "" || [$master getName] eq $tap_cell || [$master getName] in $fill_cells} {
    continue
  }
  set clock [string match ICG* [$master getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
        && ([[$iterm getNet] getSigType] eq "CLOCK" || [get_property [sta::db_to_sta_pin $iterm] is_clock])} {
      set clock 1
    }
  }
  if {$clock} {
    dict set clock_cells $name 1
    set reason clock
  } elseif {[string match spare_* $name]} {
    set reason spare
  } elseif {[string match TIE* [$master getName]]} {
    set reason tie
  } elseif {[string match DLL* [$master getName]] || [string match DHL* [$master getName]]} {
    set reason latch
  } elseif {[string match {u_*_reset.*} $name] && [is_flop $master]} {
    set reason synchronizer
  } elseif {[$inst isDoNotTouch] && ![dict exists $slice_registers $name]} {
    set reason dont_touch
  } else {
    set reason ""
  }
  if {$reason ne ""} {
    if {$vt ne "R"} {
      dict incr kept $reason
    }
    continue
  }
  if {$vt ne "R"} {
    dict set candidates $name [list [cell_slack $inst] [$master getName] [$inst getLocation] [$inst getOrient]]
  }
}
puts "vt recovery: candidates [dict size $candidates]; left as they are, not RVT:\
  clock tree [dict get $kept clock], spares [dict get $kept spare], ties [dict get $kept tie],\
  latches [dict get $kept latch], reset synchronizers [dict get $kept synchronizer],\
  other dont_touch [dict get $kept dont_touch]"

report_corner_timing
report_power -scene slow
report_vt_mix before
report_recovery_timing before

# Setup under the margin and hold under the flow's hold margin fail, and so
# does a path that was under them already and loses more than a trace of
# slack. The trace allows for the hundredths of a picosecond by which a swap
# moves paths that it is not on.
set setup_floor 25.0
# The 1.125 GHz grade's routed setup is about 12 ps, so at 25 ps its cells
# between the two are never swapped and it leaks over its limit. Its floor is
# 15 ps, which sign-off reads about 6 ps better still.
if {$::env(FLOW_GRADE) eq "1g125"} {
  set setup_floor 15.0
}
set slack_trace 0.05
proc short_paths {} {
  set slacks [dict create]
  foreach {delay floor} [list max $::setup_floor min $::hold_margin] {
    foreach scene [dict keys $::scenes] {
      foreach end [find_timing_paths -path_delay $delay -scenes $scene -slack_max $floor \
          -group_path_count 100000 -endpoint_path_count 1] {
        dict set slacks [list $delay $scene [get_full_name [get_property $end endpoint]]] \
          [list [get_property $end slack] $end]
      }
    }
  }
  return $slacks
}
set slacks_before [dict map {key entry} [short_paths] {lindex $entry 0}]
set limits_before [limit_total]

# {check end slack required} of each failing path, largest shortfall first
proc failing_paths {} {
  set failures {}
  dict for {key entry} [short_paths] {
    lassign $entry slack end
    set required [expr {[lindex $key 0] eq "max" ? $::setup_floor : $::hold_margin}]
    if {[dict exists $::slacks_before $key]} {
      set required [expr {[dict get $::slacks_before $key] - $::slack_trace}]
    }
    if {$slack < $required} {
      lappend failures [list [lindex $key 0] $end $slack $required [expr {$required - $slack}]]
    }
  }
  return [lmap failure [lsort -real -decreasing -index 4 $failures] {lrange $failure 0 3}]
}

# Port delays count from the register clock pin nearest the mean arrival of
# each clock, so a path from or to a port also hangs on that pin's clock net.
set reference_cells {}
foreach mode {func shift} {
  set_mode $mode
  foreach clock [all_clocks] {
    set pin [lindex [at_mean_arrival [get_name $clock]] end]
    lappend reference_cells [[sta::sta_to_db_pin $pin] getInst]
  }
}
set_mode func

# swapped cells that a path passes, else those that load its nets, else the
# flops on the clock nets of its ends
proc path_cells {end batch} {
  set cells {}
  set nets {}
  set ends {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      set ends $::reference_cells
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lappend cells [[$iterm getInst] getName]
    lappend nets [$iterm getNet]
  }
  set found [lmap name $cells {if {[dict exists $batch $name]} {set name} else continue}]
  if {[llength $found] == 0} {
    foreach net [lsort -unique $nets] {
      foreach iterm [$net getITerms] {
        if {[dict exists $batch [[$iterm getInst] getName]]} {
          lappend found [[$iterm getInst] getName]
        }
      }
    }
  }
  if {[llength $found] == 0 && [llength $cells] > 0} {
    foreach inst [list {*}$ends [$::block findInst [lindex $cells 0]] [$::block findInst [lindex $cells end]]] {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || ![get_property [sta::db_to_sta_pin $iterm] is_clock]} {
          continue
        }
        foreach sink [[$iterm getNet] getITerms] {
          if {[dict exists $batch [[$sink getInst] getName]]} {
            lappend found [[$sink getInst] getName]
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}

# lowest slack first, by name where slacks tie
proc by_slack {names batch} {
  set entries [lmap name [lsort $names] {list $name [lindex [dict get $batch $name] 0]}]
  return [lmap entry [lsort -real -index 1 $entries] {lindex $entry 0}]
}

# A failing setup path gives back as many of its swaps as its shortfall needs
# at the mean loss a swap cost it, lowest slack first, and a failing hold path
# all of them. A path traced to no swap gives back the whole batch, unless
# untraced is keep. A rise in the limit count gives back half the batch at a
# time, which is blunt, but the design's slews are far from the limits.
proc settle {batch_name {untraced revert}} {
  upvar 1 $batch_name batch
  set reverted [dict create setup 0 hold 0 limits 0]
  while {[dict size $batch] > 0} {
    set revert [dict create]
    foreach failure [failing_paths] {
      lassign $failure delay end slack required
      set cells [by_slack [path_cells $end $batch] $batch]
      if {[llength $cells] == 0} {
        if {$untraced eq "keep"} {
          continue
        }
        set cells [by_slack [dict keys $batch] $batch]
      }
      set count [llength $cells]
      if {$delay eq "max"} {
        set loss [expr {[tcl::mathfunc::max {*}[lmap name $cells {lindex [dict get $batch $name] 0}]] - $slack}]
        if {$loss > 0 && $loss < Inf} {
          set count [expr {min($count, int(ceil($count * ($required - $slack) / $loss)))}]
        }
      }
      foreach name $cells {
        if {[dict exists $revert $name]} {
          incr count -1
        }
      }
      foreach name $cells {
        if {$count <= 0} {
          break
        }
        if {![dict exists $revert $name]} {
          dict set revert $name [expr {$delay eq "max" ? "setup" : "hold"}]
          incr count -1
        }
      }
    }
    if {[dict size $revert] == 0} {
      if {[limit_total] <= $::limits_before} {
        break
      }
      set cells [by_slack [dict keys $batch] $batch]
      foreach name [lrange $cells 0 [expr {([llength $cells] - 1) / 2}]] {
        dict set revert $name limits
      }
    }
    dict for {name cause} $revert {
      swap_master $name [lindex [dict get $batch $name] 1]
      dict unset batch $name
      dict incr reverted $cause
    }
  }
  return $reverted
}

# Each round tries the cells of one flavour in batches, largest slack first,
# with the slack of each batch taken just before it.
set batch_size 500
set swaps [dict create]
proc recover_round {from to} {
  set entries {}
  foreach name [lsort [dict keys $::candidates]] {
    set inst [$::block findInst $name]
    if {[flavour [$inst getMaster]] eq $from} {
      lappend entries [list $name [cell_slack $inst]]
    }
  }
  set entries [lsort -real -decreasing -index 1 $entries]
  set kept 0
  set reverted 0
  set skipped 0
  for {set first 0} {$first < [llength $entries]} {incr first $::batch_size} {
    set last [expr {min($first + $::batch_size, [llength $entries]) - 1}]
    set batch [dict create]
    foreach entry [lrange $entries $first $last] {
      set inst [$::block findInst [lindex $entry 0]]
      set slack [cell_slack $inst]
      if {$slack > $::setup_floor} {
        dict set batch [lindex $entry 0] [list $slack [$inst getMaster]]
      }
    }
    dict for {name entry} $batch {
      swap_master $name [flavour_master [lindex $entry 1] $to]
    }
    set tried [dict size $batch]
    set causes [settle batch]
    incr skipped [expr {$last + 1 - $first - $tried}]
    incr reverted [expr {$tried - [dict size $batch]}]
    incr kept [dict size $batch]
    dict for {name entry} $batch {
      dict set ::swaps $name 1
    }
    puts [format "vt recovery: %s to %s, cells %d to %d (slack %.1f ps and up): %d tried,\
      reverted for setup %d, hold %d, limits %d; setup %.1f ps" $from $to [expr {$first + 1}] [expr {$last + 1}] \
      [lindex $entries $last 1] $tried {*}[dict values $causes] [sta::worst_slack -scene slow -max]]
  }
  puts "vt recovery: round $from to $to: [llength $entries] cells, $skipped under the margin,\
    $kept swapped, $reverted reverted"
}

recover_round SL L
recover_round L R

# With the constraints read again, a swap on a failing path steps back one
# flavour. What fails with no swap on its path was moved by the port delays
# alone and is listed. It stops the stage only if it passed before, and for
# hold only if it passed by the post-route ECO's trigger, since a violation
# that routing left, or hold that routing left under that trigger, is the
# ECO's to repair.
set eco_hold_trigger 2.0
read_mode_sdc func $::env(SDC)
read_mode_sdc shift $shift_sdc
set batch [dict create]
foreach name [dict keys $swaps] {
  set inst [$block findInst $name]
  set vt [flavour [$inst getMaster]]
  if {$vt ne [flavour [[ord::get_db] findMaster [lindex [dict get $candidates $name] 1]]]} {
    set back [expr {$vt eq "R" ? "L" : "SL"}]
    dict set batch $name [list [cell_slack $inst] [flavour_master [$inst getMaster] $back]]
  }
}
set causes [settle batch keep]
puts [format "vt recovery: constraints read again, swaps stepped back for setup %d, hold %d, limits %d" {*}[dict values $causes]]
foreach failure [failing_paths] {
  lassign $failure delay end slack required
  puts [format "vt recovery: %s at %s: %.2f ps against %.2f ps, with no swap on its path" \
    [expr {$delay eq "max" ? "setup" : "hold"}] [get_full_name [get_property $end endpoint]] $slack $required]
  if {$slack < 0 && $required >= ($delay eq "max" ? 0 : $eco_hold_trigger)} {
    error "vt recovery: [get_full_name [get_property $end endpoint]] fails"
  }
}

# swaps, and the check that no cell moved
set table [open [file join $flow_dir vt_recovery.tsv] w]
puts $table "instance\told_master\tnew_master\tslack_before_ps"
set swapped 0
foreach name [lsort [dict keys $candidates]] {
  lassign [dict get $candidates $name] slack master location orient
  set inst [$block findInst $name]
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    error "vt recovery: $name moved"
  }
  if {[[$inst getMaster] getName] ne $master} {
    puts $table [format "%s\t%s\t%s\t%.1f" $name $master [[$inst getMaster] getName] $slack]
    incr swapped
  }
}
close $table
puts "vt recovery: cells swapped $swapped, listed in [file join $flow_dir vt_recovery.tsv]"
report_slot_deviation

report_corner_timing
report_power -scene slow
report_port_registers
report_vt_mix after
report_recovery_timing after
puts "vt recovery: run time [expr {[clock seconds] - $start_time}] s"

save_stage $stage
