set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(TOOL_THREADS)

foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef [concat [list $platform/lef/asap7_tech_1x_201209.lef] [glob $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef] \
    [lmap macro $::env(SYNTH_MACROS) {string cat $platform/lef/$macro.lef}]]
flow_source $platform/setRC.tcl

# dffhqx4 has no scan twin, and every flop must take the scan swap after the floorplan.
# flops are lvt, and the xp patterns are the layout's own bars.
set_dont_use {DFFHQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# slvt is priced above its area for the leakage limit in always-on display mode, and the
# extra derate leaves margin for what placement loses
set_layout_estimate -figures $::env(SYNTH_FIGURES)

# the sign-off rtl check pairs registers by name, so none may be merged, dropped or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set includes {}
foreach dir $::env(RTL_INC) {
    lappend includes -include $dir
}
foreach name $::env(RTL_DEFINES) {
    lappend includes -define $name
}
read_rtl -top $top {*}$includes {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

write_netlist $out/$top.synth.v
write_register_record $out/$top.registers.tsv
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
report_check_types > $out/design_rules.rpt
