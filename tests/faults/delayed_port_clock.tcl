# deliberate bad input for checks/check_clocks.tcl: four buffers delay the clock of one rank-1 register,
# and four more that of the last flop of the first scan chain whose tail is on no pixel or bus port path
source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $::env(CLOCK_DB_IN)
set units [[ord::get_db_block] getDbUnitsPerMicron]

proc delay_clock {name prefix} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setDoNotTouch 0
  lassign [$inst getLocation] x y
  set pin [get_pins -of_objects [get_cells [list $name]] -filter "lib_pin_name == CLK"]
  for {set i 0} {$i < 4} {incr i} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] -buffer_name ${prefix}_$i -net_name ${prefix}_$i \
      -location [list [expr {double($x) / $::units}] [expr {double($y) / $::units}]]
  }
  puts "fault: clock of $name delayed by four buffers"
}

delay_clock {u_pixel_pipe.rank1_code_b_q[0]$_DFF_P_} clock_delay

foreach port [get_ports scan_out*] {
  set tail [get_full_name [lindex [get_fanin -to $port -startpoints_only -only_cells] 0]]
  if {![string match u_pixel_pipe.*rank1_* $tail] && ![string match u_pixel_pipe.*rank13_* $tail] && ![string match u_axi.* $tail]} {
    delay_clock $tail tail_clock_delay
    break
  }
}

remove_fillers
detailed_placement
write_db $::env(CLOCK_DB_OUT)
