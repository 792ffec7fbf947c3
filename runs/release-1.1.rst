release-1.1: the release runs of albula_dmr 1.1
===============================================

Release 1.1 is commit d304040. A fresh clone of it, with an empty build
folder, ran ``make signoff`` (run signoff-7, 18 minutes) and then, in the
same clone and on the same build,
``signoff run signoff/albula_dmr.toml --release`` (15 minutes). Both passed.
The release run repeats every check, plants all twelve faults of the
configuration, the ten that need the routed database among them, and allows
no open item. ``frozen`` passes against the routed database of release 1.0
rather than being not applicable. ``signoff/pending`` is empty. CI
(``.ci/run`` on a clean clone of the same commit, empty HOME) passed 9 of 9
steps.

make signoff
------------

.. code-block:: text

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

The figures of this run, with the slack by mode and corner, the frozen
figures and the worst paths, are in the record of run signoff-7.

signoff run --release
---------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 28 s
   PASS  size         2 of 2 items passed, 36 s
   PASS  grid         7 of 7 items passed, 39 s
   PASS  structure    7 of 7 items passed, 44 s
   PASS  design       14 of 14 items passed, 82 s
   PASS  crossings    7 of 7 items passed, 102 s
   PASS  frozen       7 of 7 items passed, 110 s
           note: clock_tree: frozen.except allows 39 changes
   PASS  macros       11 of 11 items passed, 122 s
   PASS  equiv        6 of 6 items passed, 125 s
   PASS  parasitics   3 of 3 items passed, 126 s
   PASS  electrical   13 of 13 items passed, 128 s
   PASS  slack        36 of 36 items passed, 133 s
   PASS  corners      11 of 11 items passed, 135 s
   PASS  bench        15 of 15 items passed, 207 s
   PASS  lvs          7 of 7 items passed, 234 s
   PASS  coverage     3 of 3 items passed, 274 s
   PASS  exceptions   3 of 3 items passed, 312 s
   PASS  constrained  19 of 19 items passed, 313 s
   PASS  clocks       16 of 16 items passed, 313 s
   PASS  sdc          21 of 21 items passed, 313 s
   PASS  routing      5 of 5 items passed, 323 s
   PASS  power        4 of 4 items passed, 495 s
   PASS  rtl          7 of 7 items passed, 542 s
   PASS  ir           2 of 2 items passed, 619 s
   PASS  gatesim      22 of 22 items passed, 672 s
   PASS  drc          3 of 3 items passed, 736 s
   PASS  mutants      2 of 2 items passed, 777 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       12 of 12 items passed, 108 s
   PASS  record       21 of 21 items passed, 0 s
   figures: bench_pixels_per_cycle=1 bench_workload_start_ns=8031.1 bench_workload_end_ns=14443 bench_latency_cycles=13 bench_cycles=23576 synth_cells=29887 die_area_um2=36159 core_area_um2=34435 cell_area_um2=5793.5 wire_length_um=5.6562e+05 power_mw=45.211 period_ns=0.88889 setup_slack_ns=0.052972 hold_slack_ns=0.009452 timed_endpoints=39743 exceptions=5 excepted_endpoints=16 max_delays_ns=0.88889 latency_spread_cycles=0
   SIGNOFF PASS albula_dmr: 31 passed; not applicable: antenna, rebuilt, levels

The faults, each planted in a copy of the project, and the line that the own
check printed on it:

.. code-block:: text

   sticky_without_reset: the command exited with 2 and printed 'XCHECK FAIL'
   feed_point_moved: the command exited with 2 and printed 'feed points: FAIL'
   slvt_share: the command exited with 2 and printed 'FAIL SLVT at most 25%'
   slot_register_moved: the command exited with 2 and printed 'FAIL slot deviation'
   delayed_port_clock: the command exited with 2 and printed 'clock check ss: FAIL'
   scan_en_held: the command exited with 2 and printed 'no timed path from scan_en'
   pixel_pin_east: the command exited with 2 and printed 'FAIL pin sides'
   macro_flipped: the command exited with 2 and printed 'placement check: FAIL (macros legal)'
   lef_pin_moved: the command exited with 2 and printed 'FAIL pin shapes'
   scan_flops_trade_places: the command exited with 2 and printed 'chain 2: 1 of 921 flops differ from the stitch record'
   scan_tails_swapped: the command exited with 2 and printed 'chain 2: scan_out returns the pattern of chain 5'
   scan_writes_memories: the command exited with 2 and printed 'memory u_cp0: word'

Worst paths
-----------

The five worst ``func`` setup paths at SS and hold paths at FF of this run,
over every path group:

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

Not run: the antenna check (the kit has no antenna rules), levels (the
design is flat) and rebuilt views (none is listed). The DRC deck ran on 76 of
the die's 378 windows, as sign-off draws them. Power and IR drop are
estimates, since the macros have a typical-only view.
