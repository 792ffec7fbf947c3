source [file join [file dirname [info script]] load.tcl]

read_stage 12_detail_place
write_def [file join $flow_dir $design.placed.def]
