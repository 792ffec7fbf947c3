release-1.2: the release runs of albula_dmr 1.2
===============================================

Release 1.2 is commit 8357330. A fresh clone of it, with an empty build
folder, ran ``make signoff`` (run signoff-9, 33 minutes) and then, in the
same clone and on the same build,
``signoff run signoff/albula_dmr.toml --release`` (19 minutes). Both passed.
``make signoff`` built releases 1.0 and 1.1 from their release commits
(release 1.0's database twice, equal, SHA-256 0a716b52...; release 1.1's
bac6b012...), the metal-only ECO and its post-route ECO, the GDS and the
views, and its final database equals that of run signoff-8 (a846b997...).
The release run repeats every check, plants all twelve faults of the
configuration, and allows no open item. ``frozen`` compares the layout with
the release 1.1 database. ``signoff/pending`` is empty. Two earlier
candidates failed (run release-candidate-2).

make signoff
------------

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

The sign-off run inside it ended ``SIGNOFF PASS albula_dmr: 31 passed; not
applicable: antenna, rebuilt, levels``, with the figures of the release run
below.

signoff run --release
---------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 42 s
   PASS  grid         7 of 7 items passed, 63 s
   PASS  size         2 of 2 items passed, 66 s
   PASS  structure    7 of 7 items passed, 80 s
   PASS  design       14 of 14 items passed, 109 s
   PASS  frozen       7 of 7 items passed, 130 s
   PASS  equiv        6 of 6 items passed, 148 s
   PASS  parasitics   3 of 3 items passed, 157 s
   PASS  electrical   13 of 13 items passed, 158 s
   PASS  slack        36 of 36 items passed, 164 s
   PASS  corners      11 of 11 items passed, 174 s
   PASS  coverage     3 of 3 items passed, 188 s
   PASS  crossings    7 of 7 items passed, 188 s
   PASS  lvs          7 of 7 items passed, 256 s
   PASS  macros       11 of 11 items passed, 345 s
   PASS  bench        15 of 15 items passed, 349 s
   PASS  routing      5 of 5 items passed, 530 s
   PASS  rtl          7 of 7 items passed, 588 s
   PASS  power        4 of 4 items passed, 703 s
   PASS  exceptions   3 of 3 items passed, 728 s
   PASS  constrained  19 of 19 items passed, 728 s
   PASS  clocks       16 of 16 items passed, 729 s
   PASS  sdc          21 of 21 items passed, 729 s
   PASS  gatesim      22 of 22 items passed, 813 s
   PASS  ir           2 of 2 items passed, 838 s
   PASS  drc          3 of 3 items passed, 951 s
   PASS  mutants      2 of 2 items passed, 1005 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       12 of 12 items passed, 111 s
   PASS  record       21 of 21 items passed, 0 s
   figures: bench_pixels_per_cycle=1 bench_workload_start_ns=8031.1 bench_workload_end_ns=14443 bench_latency_cycles=13 bench_cycles=23576 synth_cells=30219 die_area_um2=36159 core_area_um2=34435 cell_area_um2=5793.5 wire_length_um=5.6591e+05 power_mw=45.212 period_ns=0.88889 setup_slack_ns=0.052972 hold_slack_ns=0.009484 timed_endpoints=39743 exceptions=5 excepted_endpoints=16 max_delays_ns=0.88889 latency_spread_cycles=0
   SIGNOFF PASS albula_dmr: 31 passed; not applicable: antenna, rebuilt, levels

The frozen check's items all read 0 changes (base_layers, clock_tree, ports,
pins, pin_order, outline, layer/V0), and its figures are cells_added 2,
cells_removed 2, cells_resized 0, cells_moved 0 and nets_rerouted 41. The two
added and two removed are the tie cells of revision bits 0 and 1, as run
signoff-8 explains. The mask check of ``make signoff`` found M2 to M7 and V1
to V6 changed and the other 31 layers equal.

The faults, each planted in a copy of the project, and the line that the own
check printed on it:

.. code-block:: text

   sticky_without_reset: the command exited with 2 and printed 'XCHECK FAIL'
   feed_point_moved: the command exited with 2 and printed 'feed points: FAIL'
   slvt_share: the command exited with 2 and printed 'FAIL SLVT at most 25%'
   scan_en_held: the command exited with 2 and printed 'no timed path from scan_en'
   delayed_port_clock: the command exited with 2 and printed 'clock check ss: FAIL'
   slot_register_moved: the command exited with 2 and printed 'FAIL slot deviation'
   pixel_pin_east: the command exited with 2 and printed 'FAIL pin sides'
   lef_pin_moved: the command exited with 2 and printed 'FAIL pin shapes'
   macro_flipped: the command exited with 2 and printed 'placement check: FAIL (macros legal)'
   scan_flops_trade_places: the command exited with 2 and printed 'chain 2: 1 of 921 flops differ from the stitch record'
   scan_tails_swapped: the command exited with 2 and printed 'chain 2: scan_out returns the pattern of chain 5'
   scan_writes_memories: the command exited with 2 and printed 'memory u_cp0: word'

Worst paths
-----------

The five worst ``func`` setup paths at SS and hold paths at FF of the release
run, over every path group.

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

