# The low-leakage derivative: the 1.125 GHz grade with the control grid in
# three 256x256 macros and the exception list in one. Outline, pins, power
# grid and band are the grade's. Each wide macro stands alone in the row with
# a pin channel on its west side, which brings it the 523 pins that a pair of
# 256x128 brings to a shared channel in the grade.

# libraries
set macro_lefs [list $platform/lef/fakeram7_256x256.lef $platform/lef/fakeram7_64x256.lef]
set slow_libs [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*]]
lappend slow_libs $platform/lib/NLDM/fakeram7_256x256.lib $platform/lib/NLDM/fakeram7_64x256.lib
set fast_libs [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*VT_FF_nldm_2\[0-2\]*.lib*]]
lappend fast_libs $platform/lib/NLDM/fakeram7_256x256.lib $platform/lib/NLDM/fakeram7_64x256.lib

# macros
set control_master fakeram7_256x256
set control_count 3
set exception_master fakeram7_256x256
set exception_count 1
set paired_kinds {}
# the south row from west to east
set macro_row {line control exception control control}

# A commit's merge makes each wide macro's capture registers, beside it, its
# write data, so each memory gate is fed to give the macro's inputs this much
# hold at FF before repair, and the data pins need few hold buffers.
set memory_feed_hold 20.0
# The gate is most of the delay from the tree to the macro, and the low Vt
# gate clocks the macro 8 ps earlier at FF for the same feed.
set memory_gate_master ICGx5_ASAP7_75t_L
