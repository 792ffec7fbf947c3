source [file join [file dirname [info script]] load.tcl]

read_stage 4_pdn
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_net [[$block findBTerm $scan_enable] getNet]
if {$scan_enable_net eq "NULL"} {
  error "port $scan_enable drives no net"
}

# The plain flop and the scan flop both have only QN, so the swap keeps the
# polarity. SI loops back from the flop's own QN until the chains are stitched.
set swapped [dict create]
set loose 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavor]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    set net [dict get $nets $pin]
    if {$net eq "NULL" && $pin eq "QN"} {
      set net [odb::dbNet_create $block "${name}_scan_loop"]
      incr loose
    }
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  [$scan_inst findITerm SI] connect [[$scan_inst findITerm QN] getNet]
  dict incr swapped "$master_name -> [$scan_master getName]"
}
dict for {change count} $swapped {
  puts "swapped $count: $change"
}
if {$loose > 0} {
  puts "$loose flops had no load on QN"
}

# no flop may stay out of scan
set left {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    lappend left "[$inst getName] ([[$inst getMaster] getName])"
  }
}
if {[llength $left] > 0} {
  puts [join [lrange $left 0 19] \n]
  error "[llength $left] flops have no scan twin"
}

global_connect

save_stage 5_scan
