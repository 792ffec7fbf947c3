signoff-8: the release 1.2 layout through make signoff and a record run
========================================================================

The build of commit 2eb50d3's sources in the working folder (the layout of
run metal-eco-2, whose scripts have not changed since) went through ``make
signoff``, and then through a second whole sign-off with ``--record``, which
renewed runs/signoff.csv. Both ended in SIGNOFF PASS, and every own check of
``make signoff`` passed, the new mask check among them.

.. code-block:: text

   signoff-run              PASS  SIGNOFF PASS albula_dmr: 31 passed; not applicable: antenna, rebuilt, levels
   check-feed-points        PASS  feed points: PASS, signoff/albula_dmr.toml matches the straps of build/metal_eco/flow/albula_dmr.final.def
   check-floorplan-routed   PASS  floorplan check: PASS
   check-slots-routed       PASS  slot check: PASS
   check-vt-routed          PASS  Vt check: PASS
   xcheck                   PASS  XCHECK PASS
   scan-routed              PASS  SCAN PASS
   check-clocks             PASS  clock check ff: PASS
   check-scan-enable        PASS  scan enable ff: PASS
   check-views              PASS  views check: PASS
   check-masks              PASS  mask check: PASS
   make signoff: PASS

The record run:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 39 s
   PASS  size         2 of 2 items passed, 53 s
   PASS  grid         7 of 7 items passed, 54 s
   PASS  structure    7 of 7 items passed, 57 s
   PASS  crossings    7 of 7 items passed, 131 s
   PASS  design       14 of 14 items passed, 138 s
   PASS  frozen       7 of 7 items passed, 140 s
   PASS  parasitics   3 of 3 items passed, 154 s
   PASS  electrical   13 of 13 items passed, 155 s
   PASS  slack        36 of 36 items passed, 159 s
   PASS  corners      11 of 11 items passed, 160 s
   PASS  equiv        6 of 6 items passed, 235 s
   PASS  routing      5 of 5 items passed, 278 s
   PASS  lvs          7 of 7 items passed, 296 s
   PASS  macros       11 of 11 items passed, 303 s
   PASS  bench        15 of 15 items passed, 472 s
   PASS  coverage     3 of 3 items passed, 473 s
   PASS  exceptions   3 of 3 items passed, 499 s
   PASS  clocks       16 of 16 items passed, 500 s
   PASS  constrained  19 of 19 items passed, 500 s
   PASS  sdc          21 of 21 items passed, 500 s
   PASS  gatesim      22 of 22 items passed, 672 s
   PASS  power        4 of 4 items passed, 702 s
   PASS  rtl          7 of 7 items passed, 702 s
   PASS  ir           2 of 2 items passed, 816 s
   PASS  drc          3 of 3 items passed, 903 s
   PASS  mutants      2 of 2 items passed, 940 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       2 of 2 items passed, 43 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS albula_dmr: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen check against the release 1.1 database, and its figures:

.. code-block:: text

   pass base_layers: 0 changes
   pass clock_tree: 0 changes
   pass ports: 0 changes
   pass pins: 0 changes
   pass pin_order: 0 changes
   pass outline: 0 changes
   pass layer/V0: 0 changes
   figures: cells_added=2 cells_removed=2 cells_resized=0 cells_moved=0 nets_rerouted=41

The instance lists that the check writes of the two layouts are equal, name,
master, place and orientation, all 127,087. The two cells counted as added
are ``id_revision_0_low`` and ``id_revision_1_high``, and the two counted as
removed ``id_revision_0_high`` and ``id_revision_1_low``: the command leaves
a cell with no connected pin out of the netlists it compares, and the
revision change joined the first pair and opened the second. A trial with
``layers = ["M1"]`` failed with 38 changes, all V1 vias landing on M1 pins
(``_34123_ (VIA12 new at 174.879 121.077)`` and others); the specification,
section Metal-only ECO, gives the reason for V0.

The mask check, release 1.1 against release 1.2 (the layers that differ; the
other 31 are equal):

.. code-block:: text

   20/0	M2 drawing	differs	543	1.1692
   21/0	V1 drawing	differs	96	0.0311
   25/0	V2 drawing	differs	204	0.0661
   30/0	M3 drawing	differs	441	1.4776
   35/0	V3 drawing	differs	100	0.0432
   40/0	M4 drawing	differs	231	4.0713
   45/0	V4 drawing	differs	57	0.0328
   50/0	M5 drawing	differs	138	1.0689
   55/0	V5 drawing	differs	21	0.0161
   60/0	M6 drawing	differs	35	2.5555
   65/0	V6 drawing	differs	2	0.0020
   70/0	M7 drawing	differs	3	0.0181
   layers compared 43, differing 12: M2 drawing, V1 drawing, V2 drawing, M3 drawing, V3 drawing, M4 drawing, V4 drawing, M5 drawing, V5 drawing, M6 drawing, V6 drawing, M7 drawing
   mask check: PASS

The renewed record against release 1.1 (run signoff-7): synthesized cells
29,887 to 30,219 (the release 1.2 RTL synthesized afresh), hold at FF
+9.452 to +9.484 ps, power 45.2109 to 45.2117 mW and wire length 565,623 to
565,905 um. Setup at SS stays +52.972 ps.

The five worst ``func`` setup paths at SS and hold paths at FF, from the
path reports of the record run:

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
     - +54.0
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
   * - ``s_axi_araddr[6]``
     - ``u_axi.read_address_q[6]$_DFFE_PP_``
     - +10.2


The port slack of the views is within 0.2 ps of run views-2 except the reset
setup (+683.6 against +682.5 ps at SS, +773.7 against +773.2 ps at FF), and
the models agree with flat timing within 1.0 ps. The ``scan_en`` check reads
+1,588.8 ps of setup at SS and +16.3 ps of hold at FF, the port register
skew at most 9.8 ps from the tree's mean, and SLVT 17.63% of 35,983 cells.

Not run here: the release faults (``--release``), which the release run
plants.
