# Trial arrangement of the low-leakage derivative: the last two control
# macros face one shared channel, as a pair of 256x128 does in the grade, so
# the row has four wider channels.
source [file join [file dirname [info script]] lp.tcl]

set macro_row {line control exception control_pair}
set spare_clusters 36
