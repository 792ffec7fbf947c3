# Trial arrangement of the compact derivative: as compact_corner.tcl, with
# the exception pair third in the row, below ranks 5 to 7.
source [file join [file dirname [info script]] compact_corner.tcl]

set macro_row {control control exception control}
