source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set corner_libs [dict create ss $slow_libs ff $fast_libs]
set views_dir $::env(VIEWS_DIR)

# One corner a session, because a view written with several loaded takes the
# slow clock-to-output at every corner.
proc read_views_design {{corner ss}} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach lib [dict get $::corner_libs $corner] {
    read_liberty $lib
  }
  read_db $::env(VIEWS_DB)
}

# Port delays count from the routed tree's mean arrival, so the parasitics
# come first. They are read again after the constraints, because a load set
# after them is timed wrongly until then.
proc read_views_timing {sdc spef} {
  set ::clock_tree_built 1
  read_spef $spef
  read_constraints $sdc
  set_propagated_clock [all_clocks]
  read_spef $spef
}
