speed-1: the RTL of release 1.2.1 at 800 ps
===========================================

The RTL of release 1.2.1 (commit 098e3f9) was synthesized for ``clk`` at
800 ps and ``axi_clk`` at 1600 ps and laid out with the flow as it stood, on
the floorplan of release 1.2, to find which units limit the 1.25 GHz grade
before any RTL change. The run used a scratch copy whose ``func.sdc`` had
the two periods written in, the form that ``constraints/grade_1g25.sdc``
gives since. The unit tables come from ``checks/report_units.tcl``
(``make report-units``).

**Synthesis.** 31,886 cells and 7,370 registers. Synthesis estimated a miss
of 9 ps at a pixel output flag, within its 3% estimate band:

.. code-block:: text

   Note: [FLOW-040] 31886 cells, 7370 of them registers, area 17369.6; the clock of 800 ps is missed by 9 ps, by an estimate of the layout (wires, clock tree, buffers at the ports)

**Placement.** 36,079 cells (RVT 49.8%, LVT 34.4%, SLVT 15.8%), timed at SS
with scan flops, clock gates, OCV and uncertainty, on ideal clocks:

.. code-block:: text

   unit                 endpoints     worst     <50     <25      <0    <-25    <-50  worst endpoint
   mem_access                 396      -4.1       2       2       1       0       0  u_mem_access.read_lane_q[0]$_DFFE_PP_/D
   vertical_eval             2516      26.1      15       0       0       0       0  u_vertical_eval.product_q[76]$_DFFE_PP_/D
   horizontal_eval           3212      26.5      77       0       0       0       0  u_pixel_pipe.u_horizontal_eval.rank4_low_product_b_q[35]$_DFF_P_/D
   gray_interp               1356      33.6      19       0       0       0       0  u_pixel_pipe.u_gray_interp.rank4_fraction_low_r_q[17]$_DFF_P_/D
   pixel_pipe                1236      42.6       3       0       0       0       0  u_pixel_pipe.rank2_raster_q[22]$_DFF_P_/D
   exception_unit            2276      48.1       1       0       0       0       0  u_pixel_pipe.u_exception_unit.allocated_q[2]$_DFF_P_/D
   ports                       86      68.3       0       0       0       0       0  scan_out[1]

The memory access path runs from a macro's capture register through two
inverters that span the macro row (181 ps), the compare and select gates
(OA332, OA331, AND5, 358 ps) and the lane select into ``read_lane_q``. The
horizontal evaluator's path starts with the Booth recoding of a weight half
(XNOR2, AND2, INV, 110 ps) ahead of the partial-product select (OA222) and
the adder tree.

**Routed.** Global routing read -50.2 ps before and -19.8 ps after its
repair. After detailed routing, the leakage stage and both ECO sessions the
layout closed at +18.6 ps setup at SS and +9.8 ps hold at FF, flow
extraction, with 9.27% SLVT of 37,240 cells. The leakage stage found the
worst paths below its 25 ps margin and swapped 7,801 cells elsewhere
(standard-cell leakage 0.581 to 0.356 mW at SS). By unit after routing:

.. code-block:: text

   unit                 endpoints     worst     <50     <25      <0    <-25    <-50  worst endpoint
   horizontal_eval           3212      18.6     296       9       0       0       0  u_pixel_pipe.u_horizontal_eval.rank4_high_product_b_q[88]$_DFF_P_/D
   gray_interp               1356      20.1     114       4       0       0       0  u_pixel_pipe.u_gray_interp.rank8_blend_low_b_q[19]$_DFF_P_/D
   vertical_eval             2516      21.8      57       3       0       0       0  u_vertical_eval.product_q[39]$_DFFE_PP_/D
   ports                       86      24.2       5       1       0       0       0  scan_out[2]
   column_window             3634      25.3     129       0       0       0       0  u_pixel_pipe.u_column_window.win_r_q[151]$_DFF_P_/D

**Outcome.** The paths of release 1.2 do not miss at 800 ps once synthesis
targets that period, against the -36 ps that scaling run signoff-9 had
suggested. The unit that missed at placement and the three that held the
worst routed paths get the RTL changes of the specification, section Speed
grades. Not run: sign-off on this layout, which was a trial of the old RTL.
