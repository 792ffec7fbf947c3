source [file join [file dirname [info script]] load.tcl]

# The routed database of release 1.1 is the start. No cell is added, removed,
# moved, resized or renamed, and the fill stays: spare cells take the new
# logic, the tie pairs give the revision, and only the nets that change are
# routed again.
read_libraries {slow fast}
read_db $::env(ECO_START)
set block [ord::get_db_block]

# the records of the layout go with the database, unchanged
file copy -force [file join [file dirname $::env(ECO_START)] slots.tsv] $flow_dir
file copy -force $::env(ECO_SCAN_RECORD) [file join $flow_dir scan_chains.tsv]

proc cell_place {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

proc pin_name {iterm} {
  return [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]
}

# opcodes and data of a net's wire, to find the nets that the router moved
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set signature {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend signature [$wire getOpcode $index] [$wire getData $index]
  }
  return $signature
}

# layer or via and box of every supply wire
proc supply_signature {} {
  set signature {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          set layer [[$box getTechLayer] getName]
        } elseif {[$box getTechVia] ne "NULL"} {
          set layer [[$box getTechVia] getName]
        } else {
          set layer [[$box getBlockVia] getName]
        }
        lappend signature [list [$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $signature]
}

set start_supply [supply_signature]
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [cell_place $inst]
}
set start_wires [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set start_wires [$net getName] [wire_signature $net]
  }
}
puts "metal eco: release 1.1 cells [dict size $start_places], signal nets [dict size $start_wires],\
  supply shapes [llength $start_supply]"

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "metal eco: no cell $name in the release 1.1 database"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "metal eco: no net $name in the release 1.1 database"
  }
  return $net
}

proc eco_net {name} {
  set block [ord::get_db_block]
  set found [$block findNet $name]
  return [expr {$found eq "NULL" ? [odb::dbNet_create $block $name] : $found}]
}

# A pin moves from its net to another. Both nets are routed again.
set touched_nets [dict create]

proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set ::touched_nets [$old getName] $old
  }
  $iterm connect $net
  dict set ::touched_nets [$net getName] $net
  return [expr {$old eq "NULL" ? "open" : [$old getName]}]
}

set_routing_layers -signal $routing_signal -clock $routing_clock
set_global_routing_layer_adjustment $routing_signal $routing_adjustment
global_route -start_incremental

# revision from the rtl
set regfile [open $::env(ECO_REGFILE)]
set rtl [read $regfile]
close $regfile
foreach {name width} {ProductCode 16 RevisionMajor 4 RevisionMinor 4} {
  if {![regexp "$name = $width'(h|d)(\[0-9A-Fa-f\]+)" $rtl -> base digits]} {
    error "metal eco: $name not found in $::env(ECO_REGFILE)"
  }
  set id($name) [expr {$base eq "h" ? "0x$digits" : $digits}]
}
set revision [expr {($id(RevisionMajor) << 4) | $id(RevisionMinor)}]
puts [format "metal eco: ID 0x%04X_00%02X" $id(ProductCode) $revision]

# Each revision bit takes the tie cell of its value. Its net keeps its name.
set rewired_ties 0
for {set bit 0} {$bit < 8} {incr bit} {
  set value [expr {($revision >> $bit) & 1}]
  set net [find_net id_revision_$bit]
  set tie_pin [[find_inst id_revision_${bit}_[expr {$value ? "high" : "low"}]] findITerm [expr {$value ? "H" : "L"}]]
  if {[$tie_pin getNet] eq $net} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      set from [pin_name $iterm]
    }
  }
  move_pin $tie_pin $net
  puts "metal eco: id_revision_$bit moved from $from to [pin_name $tie_pin], bit $value"
  incr rewired_ties
}

set tie_fanout 8

# A spare is unused while its output is open. The nearest unused spare of a
# function is taken, counted from the placed pins of the nets it will join.
# A NAND2 may also come from an OAI21 or OAI22 with its OR inputs joined, at
# a cost of 10 um of distance.
set spare_forms {
  nand2 {
    {nand2 0 {A A B B Y Y}}
    {oai21 10 {A {A1 A2} B B Y Y}}
    {oai22 10 {A {A1 A2} B {B1 B2} Y Y}}
  }
  nor2  {{nor2 0 {A A B B Y Y}}}
  inv   {{inv 0 {A A Y Y}}}
  oai21 {{oai21 0 {A1 A1 A2 A2 B B Y Y}}}
  aoi21 {{aoi21 0 {A1 A1 A2 A2 B B Y Y}}}
}
set used_spares {}

proc nets_centre {nets} {
  set x 0
  set y 0
  set count 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getPlacementStatus] eq "NONE" || [string match spare_* [$inst getName]] && $inst ni $::used_spares} {
        continue
      }
      lassign [$inst getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
      incr count
    }
  }
  if {$count == 0} {
    error "metal eco: no placed pin on [lmap net $nets {$net getName}]"
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc use_spare {function name connections} {
  set nets [lmap {pin net} $connections {set net}]
  lassign [nets_centre $nets] x y
  set best {}
  foreach form [dict get $::spare_forms $function] {
    lassign $form spare_function penalty pins
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match spare_*_${spare_function}_* [$inst getName]] || $inst in $::used_spares
          || [[$inst findITerm Y] getNet] ne "NULL"} {
        continue
      }
      lassign [$inst getLocation] inst_x inst_y
      set cost [expr {abs($inst_x - $x) + abs($inst_y - $y) + [um $penalty]}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $inst $pins]
      }
    }
  }
  if {$best eq ""} {
    error "metal eco: no unused spare for $function $name"
  }
  lassign $best cost inst pins
  lappend ::used_spares $inst
  set joined {}
  foreach {pin net} $connections {
    foreach spare_pin [dict get $pins $pin] {
      set from [move_pin [$inst findITerm $spare_pin] $net]
      lappend joined "$spare_pin [$net getName] (was $from)"
    }
  }
  lassign [$inst getLocation] inst_x inst_y
  puts [format "metal eco: %s (%s at %.3f %.3f) takes %s %s: %s" [$inst getName] [[$inst getMaster] getName] \
    [to_um $inst_x] [to_um $inst_y] $function $name [join $joined ", "]]
  return $inst
}

# Writes to CONFIG (word 5) and ID (word 6) are answered SLVERR. The reply
# error register loads in the request cycle through the AND2 of the ID path,
# whose inputs are the release 1.0 error and the ID read. Release 1.2 ORs a
# write request to word 5 into the first, and lets only a read of word 6
# clear the second, so a write to ID keeps the release 1.0 error. Nothing is
# added after the AND2, whose ID input is the block's tightest reply path.
set error_gate [find_inst id_reply_error_gate]
set release_error [[$error_gate findITerm A] getNet]

# busy_write_q marks the request presented to the core as a write. Its own
# output drives the ID decode on the tightest path, so the new gates read the
# buffer and the inverter that release 1.0 hangs on it for slower loads.
set busy_qn [[[find_inst {u_axi.busy_write_q$_DFFE_PP_}] findITerm QN] getNet]
foreach iterm [$busy_qn getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match id_* [$inst getName]] || ![$iterm isInputSignal]} {
    continue
  }
  if {[string match BUF* $master]} {
    set busy_write_n [[$inst findITerm Y] getNet]
  } elseif {[string match INV* $master]} {
    set busy_write [[$inst findITerm Y] getNet]
  }
}
if {![info exists busy_write] || ![info exists busy_write_n]} {
  error "metal eco: no release 1.0 buffer and inverter on busy_write_q"
}
puts "metal eco: busy_write from [$busy_write getName], its inverse from [$busy_write_n getName]"

# ID read take, in place of the inverter of release 1.1
set id_take_n_gate [find_inst id_take_n_gate]
use_spare nand2 readonly_take_n [list A [find_net id_take] B $busy_write_n Y [eco_net readonly_take_n]]
set from [move_pin [$error_gate findITerm B] [eco_net readonly_take_n]]
puts "metal eco: id_reply_error_gate/B moved from $from to readonly_take_n"

# word 5: bits 5 to 15 and 3 clear, bits 2 and 4 set
use_spare nand2 readonly_upper_n [list A [find_net id_decode_0] B [find_net id_decode_1] Y [eco_net readonly_upper_n]]
use_spare nand2 readonly_high_n [list A [find_net id_address_n_13] B [find_net id_address_n_14] Y [eco_net readonly_high_n]]
use_spare nor2 readonly_clear [list A [eco_net readonly_upper_n] B [eco_net readonly_high_n] Y [eco_net readonly_clear]]
use_spare nor2 readonly_config_set [list A [find_net id_address_n_2] B [find_net id_address_n_4] Y [eco_net readonly_config_set]]
use_spare nand2 readonly_config_clear_n [list A [find_net id_address_n_15] B [find_net id_address_n_3] \
  Y [eco_net readonly_config_clear_n]]
use_spare nand2 readonly_config_word_n [list A [eco_net readonly_clear] B [eco_net readonly_config_set] \
  Y [eco_net readonly_config_word_n]]
use_spare nor2 readonly_config [list A [eco_net readonly_config_clear_n] B [eco_net readonly_config_word_n] \
  Y [eco_net readonly_config]]

# write request to the core, outside both resets
use_spare nand2 readonly_pending_n [list A [find_net id_request_pending] B $busy_write Y [eco_net readonly_pending_n]]
use_spare nand2 readonly_running_n [list A [find_net id_core_running] B [find_net id_axi_running] \
  Y [eco_net readonly_running_n]]
use_spare nor2 readonly_write [list A [eco_net readonly_pending_n] B [eco_net readonly_running_n] Y [eco_net readonly_write]]

# release 1.0 error, or a write to word 5
use_spare aoi21 readonly_config_error_n [list A1 [eco_net readonly_write] A2 [eco_net readonly_config] B $release_error \
  Y [eco_net readonly_config_error_n]]
set from [move_pin [$error_gate findITerm A] [eco_net readonly_config_error]]
puts "metal eco: id_reply_error_gate/A moved from $from to readonly_config_error"
use_spare inv readonly_config_error [list A [eco_net readonly_config_error_n] Y [eco_net readonly_config_error]]

# The inverter that the NAND2 replaces is released as a spare: its input
# joins the tie-low net of the nearest cluster, and its output is left open.
set tie_net ""
set best 0
lassign [$id_take_n_gate getLocation] x y
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_tie_\d+$} [$inst getName]]} {
    lassign [$inst getLocation] tie_x tie_y
    set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
    set net [[$inst findITerm L] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] <= $tie_fanout && ($tie_net eq "" || $distance < $best)} {
      set tie_net $net
      set best $distance
    }
  }
}
set from [move_pin [$id_take_n_gate findITerm A] $tie_net]
puts "metal eco: id_take_n_gate/A moved from $from to [$tie_net getName], released as a spare"
foreach iterm [$id_take_n_gate getITerms] {
  if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
    dict set touched_nets [[$iterm getNet] getName] [$iterm getNet]
  }
}

# every pin of a used spare is joined, and no tie cell is left without a load
foreach inst $used_spares {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "metal eco: [pin_name $iterm] is open"
    }
  }
}
foreach net [dict values $touched_nets] {
  if {[llength [$net getITerms]] < 2} {
    puts "metal eco: [$net getName] has no load left and is removed"
    dict unset touched_nets [$net getName]
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
  }
}
puts "metal eco: spares used [llength $used_spares], revision bits rewired $rewired_ties"

# no cell added, removed, moved, resized or renamed
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name] || [dict get $start_places $name] ne [cell_place $inst]} {
    incr changed_cells
  }
}
if {$changed_cells > 0 || [llength [$block getInsts]] != [dict size $start_places]} {
  error "metal eco: $changed_cells cells differ from release 1.1"
}

# wires of the touched nets, then the route of those nets alone
foreach net [dict values $touched_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "metal eco: nets to route [dict size $touched_nets]: [lsort [dict keys $touched_nets]]"
global_route -end_incremental

set_thread_count $::env(ROUTE_THREADS)
set drc_report [file join $flow_dir 15_metal_eco.drc.rpt]
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $drc_report -verbose 1
set_thread_count $threads
set violations 0
set report [open $drc_report]
foreach line [split [read $report] \n] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $report
puts "metal eco: router violations $violations"
if {$violations > 0} {
  error "metal eco: the route left $violations violations, see $drc_report"
}

if {[supply_signature] ne $start_supply} {
  error "metal eco: the supply wiring differs from release 1.1"
}

# nets whose wires the router redrew besides the touched ones
set moved_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND} || [dict exists $touched_nets $name]} {
    continue
  }
  if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne [wire_signature $net]} {
    lappend moved_nets $name
  }
}
puts "metal eco: neighbouring nets rerouted [llength $moved_nets]: [lsort $moved_nets]"
set nets_file [open [file join $flow_dir changed_nets.tsv] w]
foreach name [lsort [dict keys $touched_nets]] {
  puts $nets_file "$name\tchanged"
}
foreach name [lsort $moved_nets] {
  puts $nets_file "$name\trerouted"
}
close $nets_file
report_wire_length_total
report_slot_deviation

save_stage 15_metal_eco
