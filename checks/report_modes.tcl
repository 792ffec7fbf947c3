source [file join [file dirname [info script]] .. flow load.tcl]

# setup and hold of one mode at SS and FF on a stage's database; up to
# detailed placement with ideal clocks, from the tree on with the tree
set stage $::env(MODES_STAGE)
set mode $::env(MODES_MODE)

read_stage $stage {slow fast}
if {[scan $stage %d] < 13} {
  read_timing
  estimate_parasitics -placement
  set clocks ideal
} else {
  read_tree_timing {estimate_parasitics -placement}
  set clocks propagated
}

foreach corner {slow fast} {
  puts [format "%s %s %s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f (%s clocks, placement parasitics)" \
    $stage $mode $corner \
    [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
    [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min] $clocks]
}
puts "$stage $mode: failing endpoints at either corner, setup [sta::endpoint_violation_count max], hold [sta::endpoint_violation_count min]"
report_checks -path_delay max -scenes slow -group_path_count 3 -sort_by_slack -format end
report_checks -path_delay min -scenes fast -group_path_count 3 -sort_by_slack -format end
