speed-3: release 1.3 laid out in both grades
============================================

Commit b81e8e8 has three of the four changes of the specification, section
Speed grades: one-hot read selects in the memory access unit, Booth codes of
the gray interpolator's fraction parts at rank 7, and the vertical product
over two cycles (run speed-2 withdrew the weight codes). Both grades were
laid out from it with the whole flow. The unit tables come from ``make
report-units``, on the placed database with ideal clocks and on the final
database with the flow's extraction at SS.

.. list-table::
   :header-rows: 1

   * - Figure (flow)
     - 1.125 GHz
     - 1.25 GHz
     - 1.25 GHz, release 1.2.1 RTL (run speed-1)
   * - synthesized cells
     - 30,329
     - 31,043
     - 31,886
   * - placed cells after repair
     - 34,676 (SLVT 10.8%)
     - 35,646 (SLVT 13.3%)
     - 36,079 (SLVT 15.8%)
   * - setup before the leakage stage
     - +30.9 ps
     - +20.4 ps
     - +18.6 ps
   * - SLVT after the leakage stage
     - 4.5% of 35,858
     - 4.7% of 37,141
     - 9.3% of 37,240
   * - standard-cell leakage after it
     - 0.270 mW
     - 0.306 mW
     - 0.356 mW
   * - wire length
     - 560,053 um
     - 588,013 um
     - 563,953 um

Placed, 1.25 GHz:

.. code-block:: text

   unit                 endpoints     worst     <50     <25      <0    <-25    <-50  worst endpoint
   mem_access                 406     -19.8       5       2       1       0       0  u_mem_access.read_lane_q[5]$_DFFE_PP_/D
   horizontal_eval           3212      24.4      97       1       0       0       0  u_pixel_pipe.u_horizontal_eval.rank4_high_product_g_q[68]$_DFF_P_/D
   gray_interp               1404      30.1      33       0       0       0       0  u_pixel_pipe.u_gray_interp.rank4_fraction_high_g_q[15]$_DFF_P_/D
   vertical_eval             2750      32.3      13       0       0       0       0  u_vertical_eval.high_half_q[55]$_DFFE_PP_/D

Routed, 1.25 GHz:

.. code-block:: text

   unit                 endpoints     worst     <50     <25      <0    <-25    <-50  worst endpoint
   horizontal_eval           3212      20.8     358       5       0       0       0  u_pixel_pipe.u_horizontal_eval.rank4_high_product_r_q[125]$_DFF_P_/D
   gray_interp               1404      21.1     113       1       0       0       0  u_pixel_pipe.u_gray_interp.rank4_fraction_high_r_q[17]$_DFF_P_/D
   vertical_eval             2750      22.0      66       2       0       0       0  u_vertical_eval.high_half_q[55]$_DFFE_PP_/D
   column_window             3634      24.8     289       3       0       0       0  u_pixel_pipe.u_column_window.win_b_q[99]$_DFF_P_/D
   mem_access                 406      25.4      26       0       0       0       0  u_mem_access.read_lane_q[29]$_DFFE_PP_/D

Routed, 1.125 GHz: every unit at 25.0 ps or more, the leakage stage's margin.

**Against the predictions.** The placed slack of a unit follows what
synthesis spends on it more than its depth. The memory access read lane
placed at +39.2 ps in run speed-2 and at -19.8 ps here, with the same RTL of
that unit, since synthesis met 800 ps with smaller cells. Routing repair
closes it, and after the leakage stage it has +25.4 ps. The gray
interpolator's worst path moved from the rank 8 blend products to the rank 4
fraction product, which the change does not touch. The gains show in the
figures of the table: at 1.25 GHz, 843 fewer synthesized cells, 2.5 points
less SLVT at placement, and half the SLVT after the leakage stage, with
0.050 mW less leakage, against the RTL of release 1.2.1. The horizontal
evaluator, the gray interpolator's fraction product and the vertical
evaluator's half products keep the worst routed paths of the 1.25 GHz
grade, 4 to 3 ps under the leakage stage's margin, where the stage swaps
nothing.
