source [file join [file dirname [info script]] load.tcl]

read_stage 8_global_place
set block [ord::get_db_block]
set db [ord::get_db]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# clock tree of a flop: the clock port found upstream through clock gates,
# buffers and inverters
set tree_of_net [dict create]
proc clock_tree {net} {
  set start [$net getName]
  if {[dict exists $::tree_of_net $start]} {
    return [dict get $::tree_of_net $start]
  }
  set tree ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set tree [[lindex $bterms 0] getName]
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set net NULL
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set net [$input getNet]
        break
      }
    }
  }
  dict set ::tree_of_net $start $tree
  return $tree
}

# first stage of a synchronizer: D comes from an asynchronous input port
proc first_sync_stage {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $::async_inputs} {
        return 1
      }
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Spare flops stay off the chains, with every input tied low, until a metal
# change takes one into use.
set flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set tree [clock_tree $clock_net]
  if {$tree eq ""} {
    error "no clock port found upstream of [$inst getName]"
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $tree]
}
set total [llength $flops]
set first_stages [lmap flop $flops {if {[first_sync_stage [lindex $flop 0]]} {[lindex $flop 0] getName} else continue}]
puts "scan flops: $total, spare flops left out: $spare_flops, synchronizer first stages: [join $first_stages {, }]"

# Chains take equal runs of the flops sorted west to east. Each run is read
# clock tree by clock tree, so that it crosses between them at most once, and
# in bands from the north edge, where the scan ports are, alternating
# direction band by band.
set flops [lsort -integer -index 1 $flops]
set band_dbu [um $scan_row_band]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$total / $scan_chains + ($chain < $total % $scan_chains ? 1 : 0)}]
  set run [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length
  set keyed {}
  foreach flop $run {
    set band [expr {-([lindex $flop 2] / $band_dbu)}]
    set x [lindex $flop 1]
    lappend keyed [list [lindex $flop 3] $band [expr {$band % 2 ? -$x : $x}] $flop]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -decreasing -index 0 $keyed]
  set ordered [lmap entry $keyed {lindex $entry 3}]

  # never end a chain on the first stage of a synchronizer
  for {set last [expr {[llength $ordered] - 1}]} {$last > 0} {incr last -1} {
    if {![first_sync_stage [lindex $ordered $last 0]]} {
      break
    }
  }
  if {$last < [llength $ordered] - 1} {
    set moved [lindex $ordered $last]
    set ordered [linsert [lreplace $ordered $last $last] end $moved]
  }
  lappend chains $ordered
}

# drop a net that drives nothing now, with its driver and what fed only that
proc remove_unloaded {net} {
  set driver [driver_of $net]
  if {$driver eq "" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
    return
  }
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unloaded $input
  }
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# A lockup latch, open while the launching clock is low, goes wherever a
# chain passes from one clock tree to the other.
set lockup [$db findMaster $lockup_master]
set chain_file [open [file join $flow_dir scan_chains.tsv] w]
puts $chain_file "chain\tposition\tinstance\tclock"
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set previous_net [port_net "$scan_in_port\[$chain\]"]
  set previous_tree ""
  set previous_flop ""
  set position 0
  set chain_lockups 0
  foreach flop [lindex $chains $chain] {
    lassign $flop inst x y tree
    if {$previous_tree ne "" && $tree ne $previous_tree} {
      set latch [odb::dbInst_create $block $lockup "scan_lockup_${chain}_$chain_lockups"]
      set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_${chain_lockups}_q"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      lassign [$previous_flop getLocation] latch_x latch_y
      $latch setLocation $latch_x $latch_y
      $latch setPlacementStatus PLACED
      set previous_net $latch_net
      puts $chain_file "$chain\t$position\t[$latch getName]\t$previous_tree"
      incr position
      incr chain_lockups
    }
    # slice registers are dont_touch, which also locks their pins
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous_net
    $inst setDoNotTouch $kept
    puts $chain_file "$chain\t$position\t[$inst getName]\t$tree"
    incr position
    set previous_net [[$inst findITerm QN] getNet]
    set previous_tree $tree
    set previous_flop $inst
  }

  # the chain output replaces whatever drove the scan port before
  set out_term [$block findBTerm "$scan_out_port\[$chain\]"]
  set old_net [$out_term getNet]
  if {$old_net ne "NULL"} {
    $out_term disconnect
    remove_unloaded $old_net
  }
  $out_term connect $previous_net
  puts [format "chain %d: %d flops, %d lockup latches" $chain [llength [lindex $chains $chain]] $chain_lockups]
  incr lockups $chain_lockups
}
close $chain_file
puts "lockup latches: $lockups"

global_connect

save_stage 9_scan_stitch
