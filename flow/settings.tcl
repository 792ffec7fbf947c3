set design albula_dmr
set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir $::env(FLOW_DIR)
set threads 4

# A mode reads its constraint files in order, the speed grade's periods
# (constraints/grade_*.sdc) ahead of func.sdc.
proc read_constraints {files} {
  foreach file $files {
    read_sdc $file
  }
}

# libraries
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} {string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef}]
set macro_lefs [list $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_64x256.lef]
set slow_libs [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*]]
lappend slow_libs $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram7_64x256.lib
# The memories have one typical view, so both corners read it. The newer
# SIMPLE_RVT fast library repeats cells of the older one and is left out.
set fast_libs [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*VT_FF_nldm_2\[0-2\]*.lib*]]
lappend fast_libs $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram7_64x256.lib
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

# floorplan
set utilization 0.53
set aspect_ratio 2.0
set core_margin 2.16
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054

# outline frozen at RTL freeze, from 53% utilization of the frozen netlist
set frozen_die {268.920 134.460}

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_row_halo 2.0

# macros
set control_master fakeram_256x128
set control_pattern {u_cp[0-9]}
set exception_master fakeram_256x128
set exception_pattern {u_exc}
set line_master fakeram7_64x256
set control_count 6
set exception_count 2
set paired_kinds {control exception}
set min_pin_channel 14.0
set back_gap 1.0
# the south row from west to east
set macro_row {line control exception control control}
# macros off the row: kind, corner, orientation
set corner_macros {}
set corner_room 2.7
# Rows (0.27 um) and M4 tracks (0.048 um) meet every 2.16 um, so a macro off
# the row is placed on that step to keep its pins on tracks.
set corner_y_step 2.16
set corner_channel 14.0

# pins
set side_pin_layer M4
set north_pin_layer M5
set north_pin_pitch 0.384
set pin_size_side {0.4 0.024}
set pin_size_north {0.024 0.4}

# routing layers, set with the power grid
set routing_signal M2-M7
set routing_clock M4-M7

# bit slices
set band_gap 2.16
set band_height 45.0
set shared_rows 24
set slot_spacing_sites 2
set stage_gap 2.7
set slice_master SDFHx1_ASAP7_75t_R
set slice_flops {^SDFHx[1-4]_ASAP7_75t_}
# room at each core edge for the pixel port buffers, ahead of ranks 1 and 13
set edge_room 0.54

# Register names after synthesis, with brackets unescaped: an optional
# hierarchy prefix, the field, bit indices, and the synthesis suffix.
set window_pattern {(?:^|[./])(win|start_win|next_col)_([rgb])_q(?:_reg)?((?:\[[0-9]+\])*)(?:\$.*)?$}
set channel_pattern {(?:^|[./])rank([0-9]+)_(\w+)_([rgb])_q(?:_reg)?((?:\[[0-9]+\])*)(?:\$.*)?$}
set shared_pattern {(?:^|[./])rank([0-9]+)_(\w+)_q(?:_reg)?((?:\[[0-9]+\])*)(?:\$.*)?$}

# scan
set scan_chains 8
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set lockup_master DLLx1_ASAP7_75t_R
set scan_row_band 5.4
set async_inputs {rst_n axi_rst_n}
# held at 0 by the functional constraints
set test_ports {scan_en scan_mode}

# spare cell clusters on a grid over the free areas
set spare_clusters 39

# port buffers
set port_buffer BUFx2_ASAP7_75t_R

# placement
set place_density 0.62
set pad_left 1
set pad_right 1
set place_timing_driven 1
set place_incremental 0

# design repair
# Nets are cut for length only above 180 um, because repeaters on shorter
# wires of this kit add delay. A fanout limit of 24 buffered datapath nets
# that timing repair then had to undo.
set max_wire_length 180
set max_fanout 32
set slew_margin 10
set cap_margin 10

# timing repair
set setup_margin 10
set repair_dont_use {}

# clock tree
set memory_clock_pin clk
# The RTL's gate is an ICGx1, which drove a macro clock pin at 385 ps at SS,
# over the library's 320 ps limit, so each macro's gate is resized beside it.
set memory_gate_master ICGx5_ASAP7_75t_R
# a level whose memories take write data from registers beside them gives a
# hold target (ps at FF) for choosing each memory gate's feed
set memory_feed_hold ""
set memory_feed_reach 60.0
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 30
set clock_max_slew 80
set clock_balance_buffer BUFx4_ASAP7_75t_L
set clock_balance_limit 12
# Register groups further than the tolerance from the mean register arrival
# move on the tree (clock_tree.tcl); no rounds keep the builder's tree.
set clock_group_rounds 0
set clock_group_tolerance 6.0
set clock_group_reach 20.0
set clock_group_wire_ps 0.3
# With the port register limit itself as its skew limit, the builder left
# the 1.25 GHz grade's tree at 23 ps of skew, and routing then put one gated
# group 34 ps after the mean. That grade's builder is held to half the
# limit, and its groups are balanced.
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) eq "1g25"} {
  set clock_max_skew 15
  set clock_group_rounds 6
}

# repair after the tree
set hold_margin 10

# routing
set routing_adjustment 0.25
set route_bottom_layer M2
set route_top_layer M7
# the filler must match the implant of each neighbour, so every flavour is given
set fill_cells {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}

# A derivative in another outline names its own settings, which follow
# these (FLOW_LEVEL=compact reads flow/compact.tcl).
if {[info exists ::env(FLOW_LEVEL)] && $::env(FLOW_LEVEL) ne ""} {
  source [file join [file dirname [info script]] $::env(FLOW_LEVEL).tcl]
}
