# deliberate bad input for flow/eco.tcl: slow cells on the worst setup path, fast ones on the worst hold path
source flow/load.tcl
read_libraries {slow fast}
read_db $::env(ECO_DB_IN)
read_tree_timing [list extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing]
report_corner_timing

# A change of threshold voltage keeps the footprint and the pins, so the
# wires stay as they were routed. Cells that drive a clock are left alone.
proc swap_path_cells {path_end flavour count} {
  set swapped 0
  foreach pin [[$path_end path] pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$swapped == $count || $inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
      continue
    }
    set drives_clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set drives_clock 1
      }
    }
    set master [[$inst getMaster] getName]
    set target [[ord::get_db] findMaster [regsub {_ASAP7_75t_(SL|L|R)$} $master _ASAP7_75t_$flavour]]
    if {$drives_clock || $target eq "NULL" || [$target getName] eq $master} {
      continue
    }
    puts "eco fault: [$inst getName] $master -> [$target getName]"
    $inst swapMaster $target
    incr swapped
  }
}

swap_path_cells [lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack] 0] R 6
swap_path_cells [lindex [find_timing_paths -path_delay min -scenes fast -sort_by_slack] 0] SL 6

report_corner_timing
write_db $::env(ECO_DB_OUT)
