set checks_dir [file dirname [info script]]
source [file join $checks_dir .. flow settings.tcl]
set_thread_count $threads

set views_dir $::env(ARCS_VIEWS)
set corner $::env(ARCS_CORNER)
set report_path $::env(ARCS_REPORT)
set corner_libs [dict create ss $slow_libs ff $fast_libs]

# block model at the small top
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs [list $views_dir/$design.lef]] {
  read_lef $lef
}
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_liberty $views_dir/${design}_$corner.lib
read_verilog $checks_dir/views_top.v
link_design views_top

# The neighbours' register arrivals only shift the external delays, which no
# arc value depends on, so they are left at zero.
foreach name {core_late core_early bus_late bus_early} {
  set $name 0
}
read_constraints [list $::env(GRADE_SDC) $checks_dir/views_top.sdc]

set report [open $report_path w]
set failures 0

proc fail {text} {
  puts $::report "FAIL $text"
  puts "FAIL $text"
  incr ::failures
}

proc picoseconds {value} {
  sta::time_sta_ui $value
}

# axi_rst_n gates s_axi_bvalid and s_axi_rvalid, the block's one arc from an
# input pin to an output pin
set gate_input axi_rst_n
set gate_outputs {s_axi_bvalid s_axi_rvalid}

proc gate_path {from to} {
  expr {$from eq $::gate_input && $to in $::gate_outputs}
}

# largest check value of the setup (max) or hold (min) arcs that the ports
# reach, with the port that sets it
proc worst_check {ports side} {
  set worst none
  foreach port $ports {
    set name [get_full_name $port]
    set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1000 -endpoint_path_count 8]
    foreach path_end $ends {
      if {[gate_path $name [get_full_name [$path_end pin]]]} {
        continue
      }
      if {![$path_end is_check]} {
        fail "$name $side: path end is not a register check"
        continue
      }
      set pin [get_full_name [$path_end pin]]
      if {$pin ne "u_block/$name"} {
        fail "$name $side: check at $pin, not at the block pin"
        continue
      }
      set margin [picoseconds [$path_end margin]]
      if {$worst eq "none" || $margin > [lindex $worst 0]} {
        set worst [list $margin $name]
      }
    }
  }
  return $worst
}

# Clock to output of the block's arcs as the timed path reads them, derates
# included. The model's register is the block pin itself, so the path starts
# there and the launch edge is the clock arrival at the block's clock pin.
proc output_delays {ports side} {
  set delays {}
  foreach port $ports {
    set name [get_full_name $port]
    set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1000 -endpoint_path_count 8]
    foreach path_end $ends {
      set start [lindex [$path_end points] 0]
      if {[gate_path [get_full_name [$start pin]] $name]} {
        continue
      }
      if {[get_full_name [$start pin]] ne "u_block/$name"} {
        fail "$name $side: path starts at [get_full_name [$start pin]], not at the block pin"
        continue
      }
      set clock_pin [get_pins u_block/[get_name [$path_end startpoint_clock]]]
      set launch [get_property $clock_pin arrival_${side}_rise]
      lappend delays [list [expr {[picoseconds [$start arrival]] - $launch}] $name]
    }
  }
  return $delays
}

proc figure {worst} {
  if {$worst eq "none"} {
    fail "no arc found"
    return none
  }
  format "%.1f (%s)" {*}$worst
}

set input_groups [dict create \
  pixel_in [get_ports pix_in_*] \
  axi_in [get_ports -filter "direction == input" s_axi_*] \
  reset [get_ports {rst_n axi_rst_n}] \
  scan_in [get_ports scan_in*]]
set output_groups [dict create \
  pixel_out [get_ports pix_out_*] \
  axi_out [get_ports -filter "direction == output" s_axi_*] \
  scan_out [get_ports scan_out*]]

# input groups, worst setup and hold
dict for {group ports} $input_groups {
  set setup [figure [worst_check $ports max]]
  if {$group eq "reset"} {
    set hold "no_check"
    if {[worst_check $ports min] ne "none"} {
      fail "reset hold check found"
    }
  } else {
    set hold [figure [worst_check $ports min]]
  }
  set text "$corner $group setup $setup hold $hold"
  puts $report $text
  puts $text
}

# output groups, earliest and latest clock to output
dict for {group ports} $output_groups {
  set early [output_delays $ports min]
  set late [output_delays $ports max]
  if {![llength $early] || ![llength $late]} {
    fail "$group: no clock to output arc"
    continue
  }
  set earliest [lindex [lsort -real -index 0 $early] 0]
  set latest [lindex [lsort -real -index 0 $late] end]
  set text "$corner $group clock_to_output [figure $earliest] to [figure $latest]"
  puts $report $text
  puts $text
}

# Delay of the gate arc from the input pin to each output pin. Its hold is cut
# with the reset pins', so the late delay alone is read, at each corner.
set delays {}
foreach output $gate_outputs {
  foreach path_end [find_timing_paths -from [get_ports $gate_input] -to [get_ports $output] -path_delay max] {
    set points [$path_end points]
    lappend delays [list [expr {[picoseconds [[lindex $points end] arrival]] - [picoseconds [[lindex $points 0] arrival]]}] $output]
  }
}
if {[llength $delays] != [llength $gate_outputs]} {
  fail "reset gate: [llength $delays] arcs from $gate_input, [llength $gate_outputs] expected"
} else {
  set delays [lsort -real -index 0 $delays]
  set text "$corner reset_gate $gate_input [figure [lindex $delays 0]] to [figure [lindex $delays end]]"
  puts $report $text
  puts $text
}

# clock pin slews that the arcs are read at
foreach clock {clk axi_clk} {
  set pin [get_pins u_block/$clock]
  set text "$corner $clock slew rise [format %.2f [get_property $pin slew_min_rise]]:[format %.2f [get_property $pin slew_max_rise]]"
  puts $report $text
  puts $text
}

puts $report "failures $failures"
close $report
if {$failures > 0} {
  exit 1
}
