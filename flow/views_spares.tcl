source [file join [file dirname [info script]] views_load.tcl]

read_views_design
set block [ord::get_db_block]

# One line a spare cell: cluster, instance, master, lower-left corner and
# orientation, its use, the net of its output and the net of each input. A
# gate or flip-flop is free while its output is open, and used once a metal
# change has joined it; a tie cell holds the inputs of the free ones.
set path [file join $views_dir $design.spares.tsv]
set file [open $path w]
puts $file "cluster\tinstance\tmaster\tx_um\ty_um\torientation\tuse\toutput\tinputs"
set count 0
set used 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
    continue
  }
  lassign [$inst getLocation] x y
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
    }
  }
  set output "-"
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output [[$iterm getNet] getName]
    }
  }
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set use tie
  } elseif {$output eq "-"} {
    set use free
  } else {
    set use used
    incr used
  }
  puts $file [format "%s\t%s\t%s\t%.3f\t%.3f\t%s\t%s\t%s\t%s" $cluster [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}] \
    [$inst getOrient] $use $output [join $inputs " "]]
  incr count
}
close $file
puts "spare cells: $count in $path, $used used"
