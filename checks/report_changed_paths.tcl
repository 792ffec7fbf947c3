source [file join [file dirname [info script]] .. flow views_load.tcl]

# Setup and hold at the endpoints that the changed and the rerouted nets of
# the metal-only eco reach, on one database and one corner. The session of
# the release 1.2 database reads the rows of release 1.1 and prints both.
set corner $::env(CHANGED_CORNER)
set label $::env(CHANGED_LABEL)
set report [open $::env(CHANGED_REPORT) w]
read_views_design $corner
read_views_timing $::env(CHANGED_SDC) $::env(CHANGED_SPEF)
set block [ord::get_db_block]

# registers and ports reached from a net through gates alone, unused spares
# left out
proc net_endpoints {net} {
  set endpoints {}
  set seen [dict create]
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend endpoints [$bterm getName]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match spare_* [$inst getName]]} {
        continue
      }
      if {[$master isSequential] || [$master isBlock]} {
        lappend endpoints [string cat [$inst getName] / [[$iterm getMTerm] getName]]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $endpoints
}

proc endpoint_slack {name delay} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_ports $name]
  }
  set ends [find_timing_paths -to $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return "untimed"
  }
  return [format %.1f [get_property [lindex $ends 0] slack]]
}

# endpoints of each kind of net that exists in this database
set kinds [dict create]
set nets_file [open $::env(CHANGED_NETS)]
foreach row [split [string trim [read $nets_file]] \n] {
  lassign [split $row \t] name kind
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach endpoint [net_endpoints $net] {
    if {![dict exists $kinds $endpoint] || $kind eq "changed"} {
      dict set kinds $endpoint $kind
    }
  }
}
close $nets_file

# rows of the database before, when given
set before [dict create]
if {[info exists ::env(CHANGED_BEFORE)]} {
  set before_file [open $::env(CHANGED_BEFORE)]
  foreach row [split [string trim [read $before_file]] \n] {
    if {[regexp {^endpoint\t} $row]} {
      lassign [split $row \t] - endpoint kind setup hold
      dict set before $endpoint [list $setup $hold]
      if {![dict exists $kinds $endpoint]} {
        dict set kinds $endpoint $kind
      }
    }
  }
  close $before_file
}

set rows {}
dict for {endpoint kind} $kinds {
  lappend rows [list $endpoint $kind [endpoint_slack $endpoint max] [endpoint_slack $endpoint min]]
}
# every endpoint, then the worst of each kind and the endpoints that moved by
# more than 1 ps
puts $report "# $label, $corner: endpoint, net kind, setup and hold slack, and before (ps)"
set worst [dict create]
set moved {}
foreach row [lsort -index 0 $rows] {
  lassign $row endpoint kind setup hold
  set line [list endpoint $endpoint $kind $setup $hold]
  if {[dict exists $before $endpoint]} {
    lassign [dict get $before $endpoint] setup_before hold_before
    lappend line $setup_before $hold_before
    if {[string is double -strict $setup] && [string is double -strict $setup_before]
        && (abs($setup - $setup_before) > 1.0 || abs($hold - $hold_before) > 1.0)} {
      lappend moved $line
    }
  }
  puts $report [join $line \t]
  foreach {check value} [list setup $setup hold $hold] {
    if {[string is double -strict $value] && (![dict exists $worst $kind $check] || $value < [lindex [dict get $worst $kind $check] 0])} {
      dict set worst $kind $check [list $value $endpoint]
    }
  }
}
dict for {kind checks} $worst {
  dict for {check value} $checks {
    puts $report [join [list worst $kind $check {*}$value] \t]
  }
}
foreach line $moved {
  puts $report [join [lreplace $line 0 0 moved] \t]
}
close $report
puts "changed paths $label $corner: [llength $rows] endpoints, [llength $moved] moved by more than 1 ps"
