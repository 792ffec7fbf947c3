source [file join [file dirname [info script]] views_load.tcl]

set mode $::env(VIEWS_MODE)
read_views_design ss
read_views_timing $::env(VIEWS_MODE_SDC) [file join $views_dir ${design}_ss.spef]

write_sdc -map_hpins [file join $views_dir $design.$mode.sdc]
