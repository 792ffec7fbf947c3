release-1.3: release 1.3 from a clean checkout
==============================================

Release 1.3 is commit 7162453. A fresh clone of it, with the shared lock
beside it, ran ``make signoff`` (run signoff-18) and then ``signoff run
--release`` for each grade's configuration (run release-1.3), one after the
other on eight threads.

**signoff-18.** ``make signoff`` built release 1.2 from its commit (and
with it releases 1.0 and 1.1), both grades to GDS and views, and signed off
each in turn, in 68 minutes:

.. code-block:: text

   grade 1g125
   signoff-run              PASS  SIGNOFF PASS albula_dmr: 31 passed; not applicable: antenna, rebuilt, levels
   check-feed-points        PASS  feed points: PASS, signoff/albula_dmr.grades.toml matches the straps of build/flow/albula_dmr.final.def
   check-floorplan-routed   PASS  floorplan check: PASS
   check-slots-routed       PASS  slot check: PASS
   check-vt-routed          PASS  Vt check: PASS
   xcheck                   PASS  XCHECK PASS
   scan-routed              PASS  SCAN PASS
   check-clocks             PASS  clock check ff: PASS
   check-scan-enable        PASS  scan enable ff: PASS
   check-views              PASS  views check: PASS
   make signoff 1g125: PASS
   grade 1g25
   signoff-run              PASS  SIGNOFF PASS albula_dmr_1g25: 31 passed; not applicable: antenna, rebuilt, levels
   check-feed-points        PASS  feed points: PASS, signoff/albula_dmr.grades.toml matches the straps of build/1g25/flow/albula_dmr.final.def
   check-floorplan-routed   PASS  floorplan check: PASS
   check-slots-routed       PASS  slot check: PASS
   check-vt-routed          PASS  Vt check: PASS
   xcheck                   PASS  XCHECK PASS
   scan-routed              PASS  SCAN PASS
   check-clocks             PASS  clock check ff: PASS
   check-scan-enable        PASS  scan enable ff: PASS
   check-views              PASS  views check: PASS
   make signoff 1g25: PASS
   make signoff: PASS, grades 1g125 1g25

Both ``signoff-ir`` steps passed (``power`` and ``ir``, verdict PARTIAL as
they run two groups alone). The final databases are bit-identical to those
of the working build (``20_finish.odb`` 31671ae7... for 1.125 GHz and
46ef8568... for 1.25 GHz), and the release 1.2 database built from its
commit is that of run signoff-8 (a846b997...).

**release-1.3.** Both release runs ended in SIGNOFF PASS with the twelve
faults planted and ``record`` within 2% of runs/signoff.csv:

.. code-block:: text

   SIGNOFF PASS albula_dmr: 31 passed; not applicable: antenna, rebuilt, levels
   PASS  faults       12 of 12 items passed, 88 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS albula_dmr_1g25: 31 passed; not applicable: antenna, rebuilt, levels
   PASS  faults       12 of 12 items passed, 89 s
   PASS  record       21 of 21 items passed, 0 s

They took 15 and 17 minutes. ``tb/pending`` is empty. As in release 1.2.1,
sign-off's RTL check proves the netlist against the RTL but for about 1,100
of 24,015 compare points (the memory access unit's read lane among them),
which it covers by 20,000 random cycles. CI (``.ci/run`` on a clean clone of
the same commit, empty HOME) gave 14 passed, 0 failed in 11.6 minutes.
Release 1.2.1, built again from its commit 098e3f9, gave its released
database bit for bit (``20_finish.odb`` 4a312b89...).

The five worst ``func`` paths of each grade, from the release runs:

**1.125 GHz, func setup at SS**

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Startpoint
     - Endpoint
   * - +23.9
     - ``u_pixel_pipe.u_horizontal_eval.rank3_weight_r_q[3]$_DFF_P_``
     - ``u_pixel_pipe.u_horizontal_eval.rank4_low_product_r_q[16]$_DFF_P_``
   * - +25.4
     - ``u_pixel_pipe.u_horizontal_eval.rank3_weight_r_q[3]$_DFF_P_``
     - ``u_pixel_pipe.u_horizontal_eval.rank4_low_product_r_q[88]$_DFF_P_``
   * - +25.5
     - ``u_pixel_pipe.u_horizontal_eval.rank3_weight_r_q[9]$_DFF_P_``
     - ``u_pixel_pipe.u_horizontal_eval.rank4_high_product_r_q[89]$_DFF_P_``
   * - +26.6
     - ``u_pixel_pipe.u_horizontal_eval.rank3_weight_r_q[9]$_DFF_P_``
     - ``u_pixel_pipe.u_horizontal_eval.rank4_high_product_r_q[87]$_DFF_P_``
   * - +26.7
     - ``u_vertical_eval.select_value_q[3]$_DFFE_PP_``
     - ``u_vertical_eval.tap_q[23]$_DFFE_PP_``

**1.125 GHz, func hold at FF**

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Startpoint
     - Endpoint
   * - +9.9
     - ``s_axi_awaddr[12]``
     - ``u_axi.write_address_q[12]$_DFFE_PP_``
   * - +9.9
     - ``s_axi_wdata[31]``
     - ``u_axi.write_data_q[31]$_DFFE_PP_``
   * - +10.1
     - ``s_axi_awaddr[2]``
     - ``u_axi.write_address_q[2]$_DFFE_PP_``
   * - +10.2
     - ``u_axi.write_address_q[3]$_DFFE_PP_``
     - ``u_axi.read_address_q[2]$_DFFE_PP_``
   * - +10.3
     - ``s_axi_awaddr[13]``
     - ``u_axi.write_address_q[13]$_DFFE_PP_``

**1.25 GHz, func setup at SS**

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Startpoint
     - Endpoint
   * - +26.0
     - ``u_pixel_pipe.u_horizontal_eval.rank3_weight_r_q[18]$_DFF_P_``
     - ``u_pixel_pipe.u_horizontal_eval.rank4_high_product_r_q[100]$_DFF_P_``
   * - +26.6
     - ``u_pixel_pipe.u_horizontal_eval.rank3_weight_r_q[33]$_DFF_P_``
     - ``u_pixel_pipe.u_horizontal_eval.rank4_high_product_r_q[125]$_DFF_P_``
   * - +26.7
     - ``u_pixel_pipe.u_horizontal_eval.rank3_weight_r_q[8]$_DFF_P_``
     - ``u_pixel_pipe.u_horizontal_eval.rank4_high_product_r_q[89]$_DFF_P_``
   * - +27.3
     - ``u_pixel_pipe.u_horizontal_eval.rank3_weight_r_q[3]$_DFF_P_``
     - ``u_pixel_pipe.u_horizontal_eval.rank4_low_product_r_q[10]$_DFF_P_``
   * - +27.4
     - ``u_vertical_eval.weight_q[44]$_DFFE_PP_``
     - ``u_vertical_eval.high_half_q[55]$_DFFE_PP_``

**1.25 GHz, func hold at FF**

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Startpoint
     - Endpoint
   * - +10.5
     - ``s_axi_araddr[11]``
     - ``u_axi.read_address_q[11]$_DFFE_PP_``
   * - +10.6
     - ``u_pixel_pipe.u_horizontal_eval.rank4_high_product_b_q[80]$_DFF_P_``
     - ``u_pixel_pipe.u_horizontal_eval.rank4_high_product_b_q[81]$_DFF_P_``
   * - +10.9
     - ``u_pixel_pipe.u_horizontal_eval.rank3_lower_r_q[9]$_DFF_P_``
     - ``u_pixel_pipe.u_horizontal_eval.rank3_lower_r_q[32]$_DFF_P_``
   * - +11.1
     - ``s_axi_awaddr[15]``
     - ``u_axi.write_address_q[15]$_DFFE_PP_``
   * - +11.1
     - ``s_axi_awaddr[9]``
     - ``u_axi.write_address_q[9]$_DFFE_PP_``

