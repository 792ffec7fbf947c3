signoff-7: make signoff of release 1.1
======================================

A fresh clone of commit d304040 ran ``make signoff`` in 18 minutes:
synthesis of release 1.0 and of the patched release 1.1 sources, every layout
stage of release 1.0 with its post-route ECO, the functional ECO of release
1.1 with its post-route ECO in both modes, the GDS, the hand-off views, the
whole sign-off and the own checks. ``signoff/pending`` is empty.

The routed database of release 1.0 that the clone built
(``build/flow/18_finish.odb``) has the same SHA-256 as the one of run
release-1.0 (0a716b52...), so release 1.0 is rebuilt bit for bit from the
unchanged files, and the release 1.1 database equals the one of runs
functional-eco-1 and views-2 (bac6b012...).

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 128 s
           note: clock_tree: frozen.except allows 39 changes
   PASS  equiv        6 of 6 items passed, 176 s
   PASS  rtl          7 of 7 items passed, 514 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       2 of 2 items passed, 37 s
   PASS  record       21 of 21 items passed, 0 s
   signoff-run              PASS  SIGNOFF PASS albula_dmr: 31 passed; not applicable: antenna, rebuilt, levels
   check-feed-points        PASS  feed points: PASS, signoff/albula_dmr.toml matches the straps of build/eco/flow/albula_dmr.final.def
   check-floorplan-routed   PASS  floorplan check: PASS
   check-slots-routed       PASS  slot check: PASS
   check-vt-routed          PASS  Vt check: PASS
   xcheck                   PASS  XCHECK PASS
   scan-routed              PASS  SCAN PASS
   check-clocks             PASS  clock check ff: PASS
   check-scan-enable        PASS  scan enable ff: PASS
   check-views              PASS  views check: PASS
   make signoff: PASS

The functional ECO and the post-route ECO of release 1.1, in the clone:

.. code-block:: text

   functional eco: 624 spare cells in 39 clusters, 1.73% of 35983 placed cells
   functional eco: cells added 686 (id path 62, spare 624), release 1.0 cells moved 0, removed 0
   functional eco: nets to route 263
   functional eco: router violations 0
   eco func: nothing to repair, database unchanged
   eco shift: nothing to repair, database unchanged

The frozen check compared the final layout with release 1.0's final DEF on
placement, clock tree, ports, pin shapes, pin order and outline, and passed
with the spare flip-flops excepted from the clock tree (their clock pins are
tied low, but the check counts every added flop). Its figures:

.. list-table::
   :header-rows: 1

   * - Cells added
     - Cells removed
     - Cells resized
     - Cells moved
     - Nets rerouted
   * - 678
     - 0
     - 0
     - 0
     - 405

The 678 added cells are the 686 of the ECO less the eight unused halves of
the tie pairs, which have no signal pin connected. The router rerouted 142
neighbouring nets besides the 263 nets that the ECO touched, while it
cleared its own violations. No release 1.0 cell moved.

Slack by mode and corner (ps), from sign-off's own extraction with 5% OCV,
each the worse of the register and the output paths as in run signoff-6,
with release 1.0's figure where it differs:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``func``
     - +53.0
     - +226.5 (+227.9)
     - +269.5 (+269.6)
     - +26.9
     - +16.8
     - +9.5
   * - ``shift``
     - +1,625.8 (+1,626.1)
     - +2,039.7 (+2,038.6)
     - +2,264.7
     - +26.9
     - +16.8
     - +9.5

Static IR drop at 0.63 V, at one feed point a bump and a 50 um bump pitch
for each rail, is VDD 2.61% (16.4 mV) and VSS 1.39% (8.76 mV), as in release
1.0. The workload draws 45.21 mW (leakage 1.74 mW, macros 28.43 mW), 0.01 mW
more than release 1.0; the figures are estimates, since the macros have a
typical-only view. The own ``scan_en`` check reads +1,588.8 ps of setup at SS
and +16.3 ps of hold at FF, 37.0 ps below sign-off's setup on the same path,
from the extraction (specification, section Modes). The views check printed
the model and flat lines of run views-2 unchanged.

Against the record of runs/signoff.csv, renewed with ``--record`` by a whole
sign-off of the same database in the working tree: every figure met. The
record moved from release 1.0 in synthesized cells (30,319 to 29,887, the
release 1.1 RTL synthesized afresh; the layout keeps release 1.0's netlist),
cell area (5,729 to 5,793 um2), wire length (564,471 to 565,623 um),
excepted endpoints (12 to 16, since the ID decode reads both reset pins
through the scan-mode bypass) and power (45.20 to 45.21 mW).

Worst paths
-----------

The five worst ``func`` setup paths at SS and hold paths at FF over every
path group. They are read from the path reports of run release-1.1, which ran
next on the same build and emptied this run's folder; the record check of
both runs confirms the same slack.

.. list-table:: Setup, ``func``, SS (ps)
   :header-rows: 1

   * - Start
     - End
     - Slack
   * - ``u_vertical_eval.tap_q[26]$_DFFE_PP_``
     - ``u_vertical_eval.product_q[78]$_DFFE_PP_``
     - +53.0
   * - ``u_pixel_pipe.u_gray_interp.rank7_fraction_g_q[1]$_DFF_P_``
     - ``u_pixel_pipe.u_gray_interp.rank8_blend_low_g_q[19]$_DFF_P_``
     - +54.2
   * - ``u_pixel_pipe.u_horizontal_eval.rank3_weight_b_q[39]$_DFF_P_``
     - ``u_pixel_pipe.u_horizontal_eval.rank4_low_product_b_q[143]$_DFF_P_``
     - +56.9
   * - ``u_vertical_eval.tap_q[26]$_DFFE_PP_``
     - ``u_vertical_eval.product_q[79]$_DFFE_PP_``
     - +59.5
   * - ``u_pixel_pipe.u_horizontal_eval.rank4_high_product_b_q[126]$_DFF_P_``
     - ``u_pixel_pipe.u_horizontal_eval.rank5_high_sum_b_q[34]$_DFF_P_``
     - +61.1

.. list-table:: Hold, ``func``, FF (ps)
   :header-rows: 1

   * - Start
     - End
     - Slack
   * - ``s_axi_araddr[14]``
     - ``u_axi.read_address_q[14]$_DFFE_PP_``
     - +9.5
   * - ``s_axi_araddr[4]``
     - ``u_axi.read_address_q[4]$_DFFE_PP_``
     - +10.1
   * - ``u_pixel_pipe.u_exception_unit.rank3_exc_upper_g_q[3]$_DFF_P_``
     - ``u_pixel_pipe.u_exception_unit.rank3_exc_upper_g_q[4]$_DFF_P_``
     - +10.1
   * - ``s_axi_araddr[3]``
     - ``u_axi.read_address_q[3]$_DFFE_PP_``
     - +10.2
   * - ``s_axi_araddr[13]``
     - ``u_axi.read_address_q[13]$_DFFE_PP_``
     - +10.3
