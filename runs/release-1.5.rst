release-1.5: release 1.5 from a clean checkout
==============================================

Release 1.5 is commit ca156ed. A fresh clone of 5b16698, whose sources,
flow and sign-off files differ from ca156ed only in the expected line of
one release fault, with the shared lock beside it, built release 1.2 from
its commit (``make release-1.2``, which builds releases 1.0 and 1.1) and the
four levels to GDS and views, two levels side by side, then ran ``make
signoff`` for the four levels (run signoff-23) and ``signoff run
--release`` for each level's configuration (run release-1.5), one after
the other on eight threads. The working tree's
runs before it, lp-2 and signoff-22, are summed up at the end.

**Builds.** The final databases equal those of the working tree and of
release 1.4 bit for bit: ``20_finish.odb`` 31671ae7... (1.125 GHz),
46ef8568... (1.25 GHz), ff2f9f40... (compact) and f5346c8a...
(low-leakage). The builds took 19 minutes.

**signoff-23.** ``make signoff`` signed off each level in turn, in
104 minutes. Each level's steps, as make printed them:

1.125 GHz (``albula_dmr``):

.. code-block:: text

   signoff-run              PASS  SIGNOFF PASS albula_dmr: 31 passed; not applicable: antenna, rebuilt, levels
   signoff-ir               PASS  SIGNOFF PARTIAL albula_dmr (not signed off): 2 passed; not run: lock, design, bench, cove
   check-feed-points        PASS  feed points: PASS, signoff/albula_dmr.grades.toml matches the straps of build/flow/albula
   check-floorplan-routed   PASS  floorplan check: PASS
   check-slots-routed       PASS  slot check: PASS
   check-vt-routed          PASS  Vt check: PASS
   xcheck                   PASS  XCHECK PASS
   scan-routed              PASS  SCAN PASS
   check-clocks             PASS  clock check ff: PASS
   check-scan-enable        PASS  scan enable ff: PASS
   check-views              PASS  views check: PASS

1.25 GHz (``albula_dmr_1g25``):

.. code-block:: text

   signoff-run              PASS  SIGNOFF PASS albula_dmr_1g25: 31 passed; not applicable: antenna, rebuilt, levels
   signoff-ir               PASS  SIGNOFF PARTIAL albula_dmr_1g25 (not signed off): 2 passed; not run: lock, design, bench,
   check-feed-points        PASS  feed points: PASS, signoff/albula_dmr.grades.toml matches the straps of build/1g25/flow/a
   check-floorplan-routed   PASS  floorplan check: PASS
   check-slots-routed       PASS  slot check: PASS
   check-vt-routed          PASS  Vt check: PASS
   xcheck                   PASS  XCHECK PASS
   scan-routed              PASS  SCAN PASS
   check-clocks             PASS  clock check ff: PASS
   check-scan-enable        PASS  scan enable ff: PASS
   check-views              PASS  views check: PASS

compact derivative (``albula_dmr_compact``):

.. code-block:: text

   signoff-run              PASS  SIGNOFF PASS albula_dmr_compact: 31 passed; not applicable: antenna, rebuilt, levels
   signoff-ir               PASS  SIGNOFF PARTIAL albula_dmr_compact (not signed off): 2 passed; not run: lock, design, ben
   check-feed-points        PASS  feed points: PASS, signoff/albula_dmr_compact.toml matches the straps of build/compact/fl
   check-floorplan-routed   PASS  floorplan check: PASS
   check-slots-routed       PASS  slot check: PASS
   check-vt-routed          PASS  Vt check: PASS
   xcheck                   PASS  XCHECK PASS
   scan-routed              PASS  SCAN PASS
   check-clocks             PASS  clock check ff: PASS
   check-scan-enable        PASS  scan enable ff: PASS
   check-views              PASS  views check: PASS

low-leakage derivative (``albula_dmr_lp``):

.. code-block:: text

   signoff-run              PASS  SIGNOFF PASS albula_dmr_lp: 31 passed; not applicable: antenna, rebuilt, levels
   signoff-ir               PASS  SIGNOFF PARTIAL albula_dmr_lp (not signed off): 2 passed; not run: lock, design, bench, c
   check-feed-points        PASS  feed points: PASS, signoff/albula_dmr_lp.toml matches the straps of build/lp/flow/albula_
   check-floorplan-routed   PASS  floorplan check: PASS
   check-slots-routed       PASS  slot check: PASS
   check-vt-routed          PASS  Vt check: PASS
   xcheck                   PASS  XCHECK PASS
   scan-routed              PASS  SCAN PASS
   check-clocks             PASS  clock check ff: PASS
   check-scan-enable        PASS  scan enable ff: PASS
   check-views              PASS  views check: PASS

The lines of each sign-off run that judge the release targets:

.. code-block:: text

   albula_dmr          PASS  frozen       4 of 4 items passed
                       PASS  record       21 of 21 items passed
                       SIGNOFF PASS albula_dmr: 31 passed; not applicable: antenna, rebuilt, levels
   albula_dmr_1g25     PASS  frozen       4 of 4 items passed
                       PASS  record       21 of 21 items passed
                       SIGNOFF PASS albula_dmr_1g25: 31 passed; not applicable: antenna, rebuilt, levels
   albula_dmr_compact  PASS  frozen       2 of 2 items passed
                       PASS  goals        8 of 8 items passed
                       PASS  record       22 of 22 items passed
                       SIGNOFF PASS albula_dmr_compact: 31 passed; not applicable: antenna, rebuilt, levels
   albula_dmr_lp       PASS  frozen       4 of 4 items passed
                       PASS  goals        7 of 7 items passed
                       PASS  record       21 of 21 items passed
                       SIGNOFF PASS albula_dmr_lp: 31 passed; not applicable: antenna, rebuilt, levels

**release-1.5.** After signoff-23, in the same clone, ``signoff run
signoff/NAME.toml --release -j 8`` for each level, one after the other:

.. code-block:: text

   albula_dmr          PASS  faults       12 of 12 items passed, 109 s
                       SIGNOFF PASS albula_dmr: 31 passed; not applicable: antenna, rebuilt, levels         (1,184 s)
   albula_dmr_1g25     PASS  faults       12 of 12 items passed, 131 s
                       SIGNOFF PASS albula_dmr_1g25: 31 passed; not applicable: antenna, rebuilt, levels    (1,198 s)
   albula_dmr_compact  PASS  faults       12 of 12 items passed, 122 s
                       SIGNOFF PASS albula_dmr_compact: 31 passed; not applicable: antenna, rebuilt, levels (1,134 s)
   albula_dmr_lp       FAIL  faults       11 of 12 items passed, 121 s
                       fail scan_flops_trade_places: the command exited with 2 and did not print 'chain 2: 1 of 940 flops differ from the stitch record'
                       SIGNOFF FAIL albula_dmr_lp (not signed off): 30 passed; failed: faults; not applicable: antenna, rebuilt, levels (1,249 s)

The derivative's scan test had caught the planted fault, two flops of chain
2 trading places, and printed that 1 of the chain's 936 flops differs from
the stitch record; the fault's expected line, shared by every level, named
the grades' 940. Commit ca156ed takes the length of chain 2 from each
level's configuration (940 in the other three, 936 in the derivative), so
the line that the other three release runs matched is unchanged. The clone
was updated to ca156ed and the derivative's release run made again:

.. code-block:: text

   albula_dmr_lp       PASS  faults       12 of 12 items passed, 127 s
                       SIGNOFF PASS albula_dmr_lp: 31 passed; not applicable: antenna, rebuilt, levels (1,164 s)

The low-leakage derivative's faults are those of the grades, with its own
feed point patch (``tests/faults/feed_point_moved_lp.patch``); the macro
fault now mirrors every single macro of the row as well as the west macro
of each pair, so it fails the derivative's row of singles too.

**Supply drop of the grade on the crossing rule.** ``make
signoff-ir-crossings`` in the working tree, on the 1.125 GHz grade's
released layout (``20_finish.odb`` 31671ae7...) with its feed points moved
to their rail's nearest M8 crossing, as the derivatives' are:

.. code-block:: text

   PASS  power        4 of 4 items passed, 284 s
   PASS  ir           2 of 2 items passed, 449 s
   drop/VDD 1.6181 % (at most 3), 10.2 mV at clkbuf_leaf_18__08825_ (91.098, 130.41)
   drop/VSS 1.3352 % (at most 3), 8.41 mV at clkbuf_leaf_19__08825_ (91.314, 102.06)

On its own points the grade reads 2.45% and 1.34% (run signoff-17), and
the derivative on the crossing rule 1.62% and 1.29% (run signoff-22).

**Earlier releases.** Release 1.4 (84e960d) and release 1.3 (7162453) were
built again from fresh clones of their commits (``make route`` in each
level), beside signoff-23:

.. code-block:: text

   84e960d 1g125   exit 0 438 s 31671ae78c0ee9a4
   84e960d 1g25    exit 0 562 s 46ef856844593514
   84e960d compact exit 0 430 s ff2f9f40f61556f5
   7162453 1g125   exit 0 398 s 31671ae78c0ee9a4
   7162453 1g25    exit 0 525 s 46ef856844593514

Releases 1.0, 1.1 and 1.2 were built from their commits inside the clone
(``make release-1.2``), whose frozen database the frozen checks read.

CI (``.ci/run`` on a fresh clone of 8d1d881, code as in 5b16698, with an
empty HOME, run beside signoff-23): 27 passed, 0 failed, in 9.3 minutes, the
four levels side by side. The derivative's steps are ``bench-lp``,
``test-memories-lp``, ``check-four-row-reads-lp``, ``xcheck-lp``,
``ci-place-lp``, ``check-floorplan-placed-lp``, ``early-lp`` and
``equiv-placed-lp``.

The five worst ``func`` paths of the derivative, from its release run:

**Low-leakage derivative, func setup at SS**

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Startpoint
     - Endpoint
   * - +25.6
     - ``u_pixel_pipe.u_bracket.rank3_recip_b_q[2]$_DFF_P_``
     - ``u_pixel_pipe.u_gray_interp.rank4_fraction_low_b_q[16]$_DFF_P_``
   * - +25.9
     - ``u_vertical_eval.select_value_q[2]$_DFFE_PP_``
     - ``u_vertical_eval.tap_q[23]$_DFFE_PP_``
   * - +29.0
     - ``u_pixel_pipe.u_bracket.rank3_recip_b_q[2]$_DFF_P_``
     - ``u_pixel_pipe.u_gray_interp.rank4_fraction_low_b_q[17]$_DFF_P_``
   * - +30.2
     - ``u_pixel_pipe.line_q[1]$_DFFE_PP_``
     - ``u_pixel_pipe.u_column_window.win_r_q[196]$_DFF_P_``
   * - +30.2
     - ``u_pixel_pipe.u_horizontal_eval.rank3_lower_r_q[0]$_DFF_P_``
     - ``u_pixel_pipe.u_horizontal_eval.rank4_low_product_r_q[16]$_DFF_P_``

**Low-leakage derivative, func hold at FF**

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Startpoint
     - Endpoint
   * - +8.9
     - ``s_axi_araddr[2]``
     - ``u_axi.read_address_q[2]$_DFFE_PP_``
   * - +10.6
     - ``s_axi_araddr[11]``
     - ``u_axi.read_address_q[11]$_DFFE_PP_``
   * - +10.6
     - ``s_axi_araddr[4]``
     - ``u_axi.read_address_q[4]$_DFFE_PP_``
   * - +10.7
     - ``s_axi_araddr[12]``
     - ``u_axi.read_address_q[12]$_DFFE_PP_``
   * - +10.8
     - ``u_pixel_pipe.nodes_q[30]$_DFFE_PP_``
     - ``u_pixel_pipe.nodes_q[14]$_DFFE_PP_``

The worst setup path runs from the reciprocal of the bracket to the gray
interpolator's fraction product, and the next from the vertical
evaluator's value select through the field select of the capture
registers to the taps. The worst hold path is the AXI read address from its
pin to its register at FF.

**lp-2 and signoff-22.** In the working tree at b3c1168, ``make GRADE=lp
signoff-grade`` passed 29 checks and failed ``faults`` and ``record``, and
the routed floorplan check failed on the utilization (54.56%), the channel
blockages and a chain trace (run lp-2). After the fixes, at 8b14106,
``make GRADE=lp signoff-grade SIGNOFF_ARGS=--record`` passed with SIGNOFF
PASS and every own check, and wrote the derivative's 19 rows (run
signoff-22, 31 minutes), which the release run reads back.

Not run: the derivative's supply drop for a bump grid other than the
grade's.

Pictures of the derivative's released layout: ``albula_dmr_lp.placed.png``
(placed), ``albula_dmr_lp.routed.png`` (routed, with the clock tree's
wires), ``albula_dmr_lp.release.small.png`` and the global router's
congestion map ``albula_dmr_lp.congestion.png``.
