# Trial arrangement of the compact derivative, laid out for the comparison
# in the specification: the line buffer in the north-west corner with its
# pins facing east toward the column window, and the four pairs of 256x128
# macros in the south row with pin channels of 18 um.
source [file join [file dirname [info script]] compact.tcl]

set macro_row {control exception control control}
set corner_macros {{line north_west MY}}
set min_pin_channel 14.0
set spare_clusters 26
