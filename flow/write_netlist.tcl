source [file join [file dirname [info script]] load.tcl]

read_stage 12_detail_place
write_verilog -remove_cells [list $tap_cell] $::env(PLACED_NETLIST)
