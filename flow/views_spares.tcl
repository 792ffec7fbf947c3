source [file join [file dirname [info script]] views_load.tcl]

read_views_design
set block [ord::get_db_block]

# one line a spare cell: cluster, instance, master, lower-left corner and
# orientation, and the tie net that holds each input
set path [file join $views_dir $design.spares.tsv]
set file [open $path w]
puts $file "cluster\tinstance\tmaster\tx_um\ty_um\torientation\tinputs"
set count 0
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
  puts $file [format "%s\t%s\t%s\t%.3f\t%.3f\t%s\t%s" $cluster [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}] \
    [$inst getOrient] [join $inputs " "]]
  incr count
}
close $file
puts "spare cells: $count in $path"
