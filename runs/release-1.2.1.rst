release-1.2.1: the release runs of albula_dmr 1.2.1
===================================================

Release 1.2.1 is commit 098e3f9. A fresh clone of it, with an empty build
folder and an empty ``tb/pending``, ran ``make signoff`` (run signoff-13, 36
minutes) and then, in the same clone and on the same build,
``signoff run signoff/albula_dmr.toml --release`` (run release-1.2.1).
``make signoff`` synthesized the RTL, laid the block out to GDS and views,
and built release 1.2 from its release commit, whose own Makefile built
releases 1.0 and 1.1. The release 1.2 database equals that of run signoff-8
(SHA-256 a846b997...), and the release 1.2.1 database equals that of the
working build of runs signoff-10 and signoff-11 (4a312b89...), so their
figures are this release's. ``frozen`` compares the layout with the release
1.2 database.

An earlier candidate, commit 0e4f504, passed ``make signoff`` in a fresh
clone (run signoff-12, 43 minutes, the same lines as below) and failed the
release run on one fault:

.. code-block:: text

   FAIL  faults       11 of 12 items passed, 97 s
           fail slvt_share: the command exited with 0 and did not print 'FAIL SLVT at most 25%'
   SIGNOFF FAIL albula_dmr (not signed off): 30 passed; failed: faults; not applicable: antenna, rebuilt, levels

The fault turned every tenth RVT or LVT cell of the DEF into SLVT, fill and
taps included. From release 1.2's 17.6% that passed 25%, but from the 5.0%
of release 1.2.1 it gave 14.5%, which the check rightly passes. It now turns
every third logic cell, which gives 36.7%, and the check fails on it as it
must. Commit 098e3f9 is 0e4f504 with that fault and documentation.

make signoff
------------

.. code-block:: text

   signoff-run              PASS  SIGNOFF PASS albula_dmr: 31 passed; not applicable: antenna, rebuilt, levels
   signoff-ir               PASS  SIGNOFF PARTIAL albula_dmr (not signed off): 2 passed; not run: ...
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

Lines of the sign-off report:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 101 s
   PASS  slack        36 of 36 items passed, 128 s
   PASS  power        4 of 4 items passed, 663 s
   PASS  ir           2 of 2 items passed, 756 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   figures: ... power_mw=17.135 ... setup_slack_ns=0.022495 hold_slack_ns=0.007325 ... latency_spread_cycles=0
   SIGNOFF PASS albula_dmr: 31 passed; not applicable: antenna, rebuilt, levels

and of the ``ir`` variant, which adds each macro's figure of the
specification to its power on the workload:

.. code-block:: text

   drop/VDD 2.4486 % (at most 3), 15.4 mV at clkbuf_leaf_17__08679_ (91.8, 130.41)
   drop/VSS 1.3425 % (at most 3), 8.46 mV at clkbuf_leaf_7__08679_ (86.184, 109.08)
   figures: power_mw=40.135

Own checks, from their logs:

.. code-block:: text

   PASS SLVT at most 25%: 1771 of 35590 standard cells, 4.98%
   PASS SLVT at most 17.6%, the release goal: 4.98%
   PASS slot deviation at most 1.5 um: 4563 registers, largest 0.000 um
   chains: 921 to 922 flops, 7370 in all, 7370 scan flops in the netlist
   PASS setup: worst slack 1754.5 ps at u_vertical_eval.g_macro[1].u_gate.u_icg/SE, endpoints: 7370 scan flops, 54 clock gates, 9 others
   PASS pixel_input: farthest from the clk mean by +11.4 ps, limit 30.0 ps

Release run
-----------

``signoff run signoff/albula_dmr.toml --release`` (10 minutes) repeats every
check on the same build, plants all twelve faults of the configuration, and
allows no open item:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 155 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       12 of 12 items passed, 77 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS albula_dmr: 31 passed; not applicable: antenna, rebuilt, levels

Each fault's own check failed with its line:

.. code-block:: text

   sticky_without_reset: the command exited with 2 and printed 'XCHECK FAIL'
   feed_point_moved: the command exited with 2 and printed 'feed points: FAIL'
   slvt_share: the command exited with 2 and printed 'FAIL SLVT at most 25%'
   scan_en_held: the command exited with 2 and printed 'no timed path from scan_en'
   delayed_port_clock: the command exited with 2 and printed 'clock check ss: FAIL'
   slot_register_moved: the command exited with 2 and printed 'FAIL slot deviation'
   lef_pin_moved: the command exited with 2 and printed 'FAIL pin shapes'
   pixel_pin_east: the command exited with 2 and printed 'FAIL pin sides'
   macro_flipped: the command exited with 2 and printed 'placement check: FAIL (macros legal)'
   scan_tails_swapped: the command exited with 2 and printed 'chain 2: scan_out returns the pattern of chain 5'
   scan_flops_trade_places: the command exited with 2 and printed 'chain 2: 1 of 921 flops differ from the stitch record'
   scan_writes_memories: the command exited with 2 and printed 'memory u_cp0: word'

Not run in these runs: the CI steps, which ran on commit f763382 (9 passed,
0 failed, 9 minutes) and again at landing.

Worst paths
-----------

The five worst ``func`` setup paths at SS and hold paths at FF of run
signoff-13, over every path group. Runs signoff-12 and release-1.2.1 give
the same.

.. list-table:: Setup, ``func``, SS (ps)
   :header-rows: 1

   * - Start
     - End
     - Slack
   * - ``u_mem_access.macro_q[0]$_DFFE_PP_``
     - ``u_mem_access.read_lane_q[1]$_DFFE_PP_``
     - +22.5
   * - ``u_mem_access.macro_q[0]$_DFFE_PP_``
     - ``u_mem_access.read_lane_q[10]$_DFFE_PP_``
     - +24.3
   * - ``u_pixel_pipe.u_bracket.rank3_recip_b_q[10]$_DFF_P_``
     - ``u_pixel_pipe.u_gray_interp.rank4_fraction_high_b_q[17]$_DFF_P_``
     - +26.0
   * - ``u_pixel_pipe.u_horizontal_eval.rank3_weight_r_q[12]$_DFF_P_``
     - ``u_pixel_pipe.u_horizontal_eval.rank4_low_product_r_q[106]$_DFF_P_``
     - +26.0
   * - ``u_vertical_eval.select_value_q[2]$_DFFE_PP_``
     - ``u_vertical_eval.tap_q[10]$_DFFE_PP_``
     - +26.7

.. list-table:: Hold, ``func``, FF (ps)
   :header-rows: 1

   * - Start
     - End
     - Slack
   * - ``u_mem_access.g_lane[2].staging_q[27]$_DFF_P_``
     - ``u_cp5.u_macro``
     - +7.3
   * - ``u_pixel_pipe.rank10_frame_start_q$_DFF_P_``
     - ``u_vertical_eval.g_macro[3].capture_q[4]$_DFF_P_``
     - +9.8
   * - ``s_axi_rready``
     - ``u_axi.rvalid_q$_DFF_P_``
     - +10.0
   * - ``u_core_reset.second_q$_DFF_P_``
     - ``u_core_reset.g_delay[0].delay_q$_DFF_P_``
     - +10.3
   * - ``u_pixel_pipe.u_horizontal_eval.rank5_low_sum_r_q[6]$_DFF_P_``
     - ``u_pixel_pipe.u_horizontal_eval.rank5_low_sum_r_q[7]$_DFF_P_``
     - +10.3

