signoff-6: make signoff of the release commit
=============================================

A fresh clone of commit bc42053 ran ``make signoff`` in 20 minutes:
synthesis, every layout stage with the ECO in both modes, the GDS, the
hand-off views, the whole sign-off and the own checks. ``signoff/pending`` is
empty.

.. code-block:: text

   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       2 of 2 items passed, 39 s
           note: 10 faults are planted only at a release
   PASS  record       21 of 21 items passed, 0 s
   signoff-run              PASS  SIGNOFF PASS albula_dmr: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   check-feed-points        PASS  feed points: PASS, signoff/albula_dmr.toml matches the straps of build/flow/albula_dmr.final.def
   check-floorplan-routed   PASS  floorplan check: PASS
   check-slots-routed       PASS  slot check: PASS
   check-vt-routed          PASS  Vt check: PASS
   xcheck                   PASS  XCHECK PASS
   scan-routed              PASS  SCAN PASS
   check-clocks             PASS  clock check ff: PASS
   check-scan-enable        PASS  scan enable ff: PASS
   check-views              PASS  views check: PASS
   make signoff: PASS

The ECO found nothing in ``func`` and mended the reset pin's hold race in
``shift`` (review R35), as in run eco-2:

.. code-block:: text

   eco func: nothing to repair, database unchanged
   eco shift: failing setup endpoints 0, hold endpoints 1 (worst -2.2 ps), limit pins 0
   eco shift: cells added 48, resized 2, moved 0, removed 0; nets to route again 100
   eco shift: router violations 0
   eco shift: failing setup endpoints 0, hold endpoints 0 (worst 9.7 ps), limit pins 0

Slack by mode and corner (ps), from sign-off's own extraction with 5% OCV:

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
     - +227.9
     - +269.6
     - +26.9
     - +16.8
     - +9.5
   * - ``shift``
     - +1,626.1
     - +2,038.6
     - +2,264.7
     - +26.9
     - +16.8
     - +9.5

The worst hold at FF is ``s_axi_araddr[14]`` to ``u_axi.read_address_q[14]``
in both modes; the reset pin's path, now timed in ``shift``, follows at
+9.7 ps. The own check of the ``scan_en`` tree gives setup +1,590.6 ps at SS
and +2,250.5 ps at FF, and hold +34.7 ps at SS and +16.1 ps at FF.

Static IR drop at 0.63 V, at one feed point a bump and a 50 um bump pitch
for each rail:

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Share of the supply
     - Limit
   * - VDD
     - 16.4 mV
     - 2.61%
     - 3%
   * - VSS
     - 8.76 mV
     - 1.39%
     - 3%

Against signoff-5:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-5
     - signoff-6
   * - hold, FF (both modes)
     - +6.8 ps
     - +9.5 ps
   * - placed cells
     - 35,249
     - 35,297 (48 hold buffers of the ECO)
   * - cell area
     - 5,725.9 um\ :sup:`2`
     - 5,729.5 um\ :sup:`2`
   * - wire length
     - 564,324 um
     - 564,471 um
   * - timing exceptions, excepted endpoints
     - 7, 1,382
     - 5, 12 (the reset pins' bound and hold exception in ``shift`` are gone)
   * - power on the workload
     - 45.20 mW
     - 45.20 mW

Every other figure is unchanged: SLVT 17.9%, slot deviation 0.000 um for
4,563 registers, chains of 922, 922 and six of 921, clock insertion 173.6 to
199.3 ps (``clk``) and 186.1 to 187.8 ps (``axi_clk``) at SS, port registers
within 9.8 ps of their tree's mean, DRC and LVS passing. Power and drop are
estimates, since the macros have a typical-only view. runs/signoff.csv was
renewed by a whole sign-off of the same database with ``--record`` before
this run, and this run met it.

Worst paths
-----------

The five worst ``func`` setup paths at SS and hold paths at FF, from
sign-off's path reports of this run, over every path group:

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
     - +54.3
   * - ``u_pixel_pipe.u_horizontal_eval.rank3_weight_b_q[39]$_DFF_P_``
     - ``u_pixel_pipe.u_horizontal_eval.rank4_low_product_b_q[143]$_DFF_P_``
     - +57.1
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
   * - ``s_axi_araddr[13]``
     - ``u_axi.read_address_q[13]$_DFFE_PP_``
     - +10.2
   * - ``s_axi_araddr[4]``
     - ``u_axi.read_address_q[4]$_DFFE_PP_``
     - +10.2
   * - ``u_pixel_pipe.u_exception_unit.rank3_exc_upper_g_q[3]$_DFF_P_``
     - ``u_pixel_pipe.u_exception_unit.rank3_exc_upper_g_q[4]$_DFF_P_``
     - +10.2
   * - ``s_axi_araddr[3]``
     - ``u_axi.read_address_q[3]$_DFFE_PP_``
     - +10.3
