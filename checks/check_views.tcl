source [file join [file dirname [info script]] .. flow views_load.tcl]

set step $::env(VIEWS_CHECK_STEP)
set corner [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : "ss"}]
set check_dir $::env(VIEWS_CHECK_DIR)
set tolerance 5.0
set label [expr {$step in {flat model} ? "${step}_$corner" : $step}]
set report [open [file join $check_dir $label.rpt] w]

set title $label
source [file join [file dirname [info script]] report.tcl]

proc view {suffix} {
  file join $::views_dir $::design$suffix
}

proc inputs {paths} {
  foreach path $paths {
    verdict [expr {[file readable $path] && [file size $path] > 0}] "input $path"
  }
  if {$::failures > 0} {
    finish
  }
}

proc microns {value} {
  format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc shape {box} {
  set layer [$box getTechLayer]
  set name [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
  list $name [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# {name value} pairs of a step's facts, one pair a line
proc read_facts {path} {
  set facts {}
  set file [open $path]
  while {[gets $file text] >= 0} {
    if {[llength $text] == 2} {
      dict set facts {*}$text
    }
  }
  close $file
  return $facts
}

proc write_facts {path facts} {
  set file [open $path w]
  dict for {name value} $facts {
    puts $file [list $name $value]
  }
  close $file
}

# port groups of the functional mode; scan_en and scan_mode are held by case analysis
proc port_groups {} {
  dict create \
    pixel_in [get_ports pix_in_*] \
    pixel_out [get_ports pix_out_*] \
    axi_in [get_ports -filter "direction == input" s_axi_*] \
    axi_out [get_ports -filter "direction == output" s_axi_*] \
    reset [get_ports {rst_n axi_rst_n}] \
    scan_in [get_ports scan_in*] \
    scan_out [get_ports scan_out*]
}

# worst slack in ps of the paths from (inputs) or to (outputs) the ports, or "none"
proc port_slack {ports side} {
  set direction [get_property [lindex $ports 0] direction]
  set ends [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst none
  foreach path_end [find_timing_paths $ends $ports -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq "none"} {
    return none
  }
  format %.1f $worst
}

# ports other than the clocks that no timed path starts or ends at
proc untimed_ports {} {
  set untimed {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk axi_clk VDD VSS}} continue
    if {[port_slack [list $port] max] eq "none"} {
      lappend untimed $name
    }
  }
  lsort $untimed
}

proc port_slacks {} {
  set slacks {}
  dict for {group ports} [port_groups] {
    foreach side {max min} {
      dict set slacks $group,$side [port_slack $ports $side]
    }
  }
  return $slacks
}

switch $step {
  lef {
    # abstract against the routed database
    inputs [list $::env(VIEWS_DB) [view .lef]]
    read_db $::env(VIEWS_DB)
    set block [ord::get_db_block]
    read_lef -library [view .lef]
    set master [[ord::get_db] findMaster $design]
    verdict [expr {$master ne "NULL"}] "lef holds the macro $design"
    if {$failures > 0} {
      finish
    }

    set die [$block getDieArea]
    set size [list [microns [$master getWidth]] [microns [$master getHeight]]]
    set die_size [list [microns [$die dx]] [microns [$die dy]]]
    verdict [expr {$size eq $die_size && [$die xMin] == 0 && [$die yMin] == 0}] \
      "lef size [join $size { by }] um equals the die of the routed database ([join $die_size { by }] um)"

    set pins {}
    foreach mterm [$master getMTerms] {
      set shapes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [shape $box]
        }
      }
      dict set pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort $shapes]]
    }
    set terms {}
    set unplaced 0
    foreach bterm [$block getBTerms] {
      set shapes {}
      foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
          incr unplaced
        }
        foreach box [$bpin getBoxes] {
          lappend shapes [shape $box]
        }
      }
      dict set terms [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [lsort $shapes]]
    }
    verdict [expr {$unplaced == 0}] "every pin of the routed database is placed ($unplaced unplaced)"
    set missing [lsort [lmap name [dict keys $terms] { if {[dict exists $pins $name]} continue; set name }]]
    set extra [lsort [lmap name [dict keys $pins] { if {[dict exists $terms $name]} continue; set name }]]
    verdict [expr {![llength $missing] && ![llength $extra]}] \
      "lef has the [dict size $terms] pins of the routed database ([llength $missing] missing, [llength $extra] extra[expr {[llength $missing] ? ", first [lindex $missing 0]" : ""}][expr {[llength $extra] ? ", first extra [lindex $extra 0]" : ""}])"
    foreach {item index} {direction 0 use 1 shapes 2} {
      set differ {}
      dict for {name term} $terms {
        if {[dict exists $pins $name] && [lindex [dict get $pins $name] $index] ne [lindex $term $index]} {
          lappend differ $name
        }
      }
      set example ""
      if {[llength $differ]} {
        set name [lindex [lsort $differ] 0]
        set example ", first $name: lef [lindex [dict get $pins $name] $index], database [lindex [dict get $terms $name] $index]"
      }
      verdict [expr {![llength $differ]}] "pin $item: the lef equals the routed database ([llength $differ] differ$example)"
    }

    # The chip grid lands on the M9 straps, which are the supply pins, so
    # nothing obstructs M9. Every other routing layer is closed.
    set obstructions {}
    foreach box [$master getObstructions] {
      dict lappend obstructions [lindex [shape $box] 0] [lrange [shape $box] 1 end]
    }
    set outline [list 0.000 0.000 {*}$die_size]
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
      set covered [expr {[dict exists $obstructions $layer] && $outline in [dict get $obstructions $layer]}]
      verdict $covered "$layer obstructed over the whole die"
    }
    verdict [expr {![dict exists $obstructions M9]}] \
      "M9 free of obstructions ([expr {[dict exists $obstructions M9] ? [llength [dict get $obstructions M9]] : 0}] rectangles)"
    set m9_pins {}
    dict for {name pin} $pins {
      foreach box [lindex $pin 2] {
        if {[lindex $box 0] eq "M9"} {
          dict incr m9_pins $name
        }
      }
    }
    set straps [lmap net {VDD VSS} { expr {[dict exists $m9_pins $net] ? [dict get $m9_pins $net] : 0} }]
    verdict [expr {[lindex $straps 0] > 0 && [lindex $straps 1] > 0 && [dict size $m9_pins] == 2}] \
      "M9 carries the supply pins alone (VDD [lindex $straps 0] straps, VSS [lindex $straps 1] straps)"
    set m8_pins [lmap {name pin} $pins { if {"M8" ni [lmap box [lindex $pin 2] { lindex $box 0 }]} continue; set name }]
    verdict [expr {![llength $m8_pins]}] "no pin on M8 ([llength $m8_pins] found)"

    # instances that the netlist holds, for the netlist step
    set physical "^([join [concat $fill_cells $tap_cell] |])\$"
    set logical 0
    foreach inst [$block getInsts] {
      if {![regexp $physical [[$inst getMaster] getName]]} {
        incr logical
      }
    }
    write_facts [file join $check_dir lef.facts] [dict create instances $logical ports [llength [$block getBTerms]]]
    finish
  }

  netlist {
    # the block's netlist against the cell and macro libraries
    inputs [list [view .v] [file join $check_dir lef.facts]]
    set facts [read_facts [file join $check_dir lef.facts]]
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
      read_lef $lef
    }
    foreach lib [dict get $corner_libs $corner] {
      read_liberty $lib
    }
    read_verilog [view .v]
    set linked [expr {![catch {link_design $design} message]}]
    verdict $linked "netlist links against the cell and macro libraries[expr {$linked ? "" : ": $message"}]"
    if {$failures > 0} {
      finish
    }
    set block [ord::get_db_block]
    set count [llength [$block getInsts]]
    set unmapped [llength [lmap inst [get_cells *] { if {[get_property $inst liberty_cell] ne ""} continue; set inst }]]
    verdict [expr {$unmapped == 0}] "every instance of the netlist has a timing view ($unmapped without)"
    verdict [expr {$count == [dict get $facts instances]}] \
      "netlist holds $count instances, the routed database [dict get $facts instances] besides fill and taps"
    set ports [llength [$block getBTerms]]
    verdict [expr {$ports == [dict get $facts ports] - 2}] \
      "netlist has $ports ports, the routed database [dict get $facts ports] with VDD and VSS"
    finish
  }

  flat {
    # port slack of the routed database with the extracted parasitics
    set spef [view _$corner.spef]
    inputs [list $::env(VIEWS_DB) $spef {*}$::env(FUNC_SDC)]
    read_views_design $corner
    read_views_timing $::env(FUNC_SDC) $spef
    set facts {}
    dict for {name value} [port_slacks] {
      dict set facts bound,$name $value
    }
    dict set facts untimed [untimed_ports]

    # arrivals at the registers that the port delays count from
    foreach clock {clk axi_clk} {
      set reference [lindex [at_mean_arrival $clock] end]
      dict set facts mean,$clock [format %.1f [mean_clock_arrival $clock]]
      dict set facts late,$clock [format %.1f [get_property $reference arrival_max_rise]]
      dict set facts early,$clock [format %.1f [get_property $reference arrival_min_rise]]
      line "$corner $clock reference [get_full_name $reference], mean [dict get $facts mean,$clock] ps, early [dict get $facts early,$clock] ps, late [dict get $facts late,$clock] ps"
    }

    # As the top reads the ports: the neighbours share no part of the block's
    # tree with its port registers, so the credit for the common path between
    # those and the reference register is taken off, and the reset pins are
    # timed as inputs of their own clock.
    set ::sta_crpr_enabled 0
    unset_path_exceptions -setup -from [get_ports {rst_n axi_rst_n}]
    dict for {name value} [port_slacks] {
      dict set facts flat,$name $value
    }
    dict for {name value} $facts {
      if {[regexp {^(bound|flat),} $name]} {
        line "$corner $name: $value"
      }
    }
    write_facts [file join $check_dir flat_$corner.facts] $facts
    finish
  }

  model {
    # the block's Liberty and LEF at a small top, against the flat timing
    set top_files [list checks/views_top.v checks/views_top.sdc]
    inputs [concat [list [view .lef] [view _$corner.lib] [file join $check_dir flat_$corner.facts]] $top_files]
    set flat [read_facts [file join $check_dir flat_$corner.facts]]
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs [list [view .lef]]] {
      read_lef $lef
    }
    foreach lib [dict get $corner_libs $corner] {
      read_liberty $lib
    }
    read_liberty [view _$corner.lib]
    read_verilog checks/views_top.v
    set linked [expr {![catch {link_design views_top} message]}]
    verdict $linked "top links with the block's lef and liberty[expr {$linked ? "" : ": $message"}]"
    if {$failures > 0} {
      finish
    }
    set inst [[ord::get_db_block] findInst u_block]
    set master [$inst getMaster]
    verdict [expr {[$master getName] eq $design && [$master isBlock]}] "u_block is the lef's block $design"
    set open [lmap iterm [$inst getITerms] { if {[$iterm getNet] ne "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue; [$iterm getMTerm] getName }]
    verdict [expr {![llength $open]}] "every signal pin of u_block is connected ([llength $open] open)"
    set cell [get_property [get_cells u_block] liberty_cell]
    verdict [expr {$cell ne "" && [get_property $cell name] eq $design}] "u_block takes its timing from the liberty cell $design"
    set missing [lmap pin [get_pins u_block/*] { if {[get_property $pin lib_pin_name] ne ""} continue; get_full_name $pin }]
    verdict [expr {![llength $missing]}] "every pin of u_block has a liberty pin ([llength $missing] without)"

    foreach {name clock} {core clk bus axi_clk} {
      foreach side {early late} {
        set ::${name}_$side [dict get $flat $side,$clock]
      }
    }
    read_constraints [list $::env(GRADE_SDC) checks/views_top.sdc]
    set untimed [untimed_ports]
    verdict [expr {$untimed eq [dict get $flat untimed]}] \
      "$corner ports without a timed path: model [llength $untimed], flat [llength [dict get $flat untimed]] ([join $untimed {, }])"
    set model [port_slacks]
    dict for {name value} $model {
      lassign [split $name ,] group side
      set check [dict get {max setup min hold} $side]
      set reference [dict get $flat flat,$name]
      set text "$corner $group $check: model $value ps, flat $reference ps (as constrained [dict get $flat bound,$name] ps)"
      if {$value eq "none" || $reference eq "none"} {
        verdict [expr {$value eq $reference}] $text
      } else {
        set gap [expr {$value - $reference}]
        verdict [expr {abs($gap) <= $tolerance}] "$text, [format %+.1f $gap] ps apart, limit $tolerance ps"
      }
    }
    write_facts [file join $check_dir model_$corner.facts] $model
    finish
  }

  default {
    verdict 0 "step $step known"
    finish
  }
}
