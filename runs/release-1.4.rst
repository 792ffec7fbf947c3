release-1.4: release 1.4 from a clean checkout
==============================================

Release 1.4 is commit 84e960d. A fresh clone of it, with the shared lock
beside it, ran ``make signoff`` for the three levels (run signoff-21) and
then ``signoff run --release`` for each level's configuration (run
release-1.4), one after the other on eight threads. The runs of the
working tree before it, signoff-19 and signoff-20, are summed up at the end.

**signoff-21.** ``make signoff`` built release 1.2 from its commit (and
with it releases 1.0 and 1.1), the three levels to GDS and views, and signed
off each in turn, in 110 minutes. The final databases equal those of the
working tree bit for bit: ``20_finish.odb`` 31671ae7... (1.125 GHz),
46ef8568... (1.25 GHz, both as in release 1.3) and ff2f9f40... (compact).
Each level's steps, as make printed them:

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

The lines of each sign-off run that judge the release targets:

.. code-block:: text

   albula_dmr          PASS  frozen       4 of 4 items passed
                       PASS  slack        36 of 36 items passed
                       PASS  record       21 of 21 items passed
                       SIGNOFF PASS albula_dmr: 31 passed; not applicable: antenna, rebuilt, levels
   albula_dmr_1g25     PASS  frozen       4 of 4 items passed
                       PASS  record       21 of 21 items passed
                       SIGNOFF PASS albula_dmr_1g25: 31 passed; not applicable: antenna, rebuilt, levels
   albula_dmr_compact  PASS  frozen       2 of 2 items passed
                       PASS  goals        8 of 8 items passed
                       PASS  record       22 of 22 items passed
                       SIGNOFF PASS albula_dmr_compact: 31 passed; not applicable: antenna, rebuilt, levels

Release 1.3 was built again from a fresh clone of its commit 7162453
(``make finish`` in each grade, 16 minutes): its final databases are
31671ae7... and 46ef8568..., those of the release.

CI (``.ci/run`` on a fresh clone of 84e960d with an empty HOME, run beside
signoff-21): 19 passed, 0 failed, in 18.3 minutes. The derivative's steps
are ``bench-compact``, ``ci-place-compact``, ``check-floorplan-placed-compact``,
``early-compact`` and ``equiv-placed-compact``.

**release-1.4.** After signoff-21, in the same clone, ``signoff run
signoff/NAME.toml --release -j 8`` for each level, one after the other:

.. code-block:: text

   albula_dmr          PASS  faults       12 of 12 items passed, 116 s
                       SIGNOFF PASS albula_dmr: 31 passed; not applicable: antenna, rebuilt, levels      (1,026 s)
   albula_dmr_1g25     PASS  faults       12 of 12 items passed, 115 s
                       SIGNOFF PASS albula_dmr_1g25: 31 passed; not applicable: antenna, rebuilt, levels (1,027 s)
   albula_dmr_compact  PASS  faults       12 of 12 items passed, 99 s
                       SIGNOFF PASS albula_dmr_compact: 31 passed; not applicable: antenna, rebuilt, levels (994 s)

The derivative's twelve faults are those of the grades, with its own feed
point patch (``tests/faults/feed_point_moved_compact.patch``), and the
macro fault now mirrors the west macro of each pair, which every level
places.

The five worst ``func`` paths of the derivative, from its release run:

**Compact derivative, func setup at SS**

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Startpoint
     - Endpoint
   * - +24.8
     - ``u_pixel_pipe.column_q[9]$_DFFE_PP_``
     - ``u_pixel_pipe.rank2_correct_q$_DFF_P_``
   * - +26.8
     - ``u_mem_access.grid_read_q[2]$_DFF_P_``
     - ``u_mem_access.read_lane_q[19]$_DFFE_PP_``
   * - +28.1
     - ``u_pixel_pipe.rank1_line_start_q$_DFF_P_``
     - ``u_pixel_pipe.u_column_window.win_g_q[154]$_DFF_P_``
   * - +28.1
     - ``u_pixel_pipe.u_bracket.rank3_offset_r_q[5]$_DFF_P_``
     - ``u_pixel_pipe.u_gray_interp.rank4_fraction_high_r_q[16]$_DFF_P_``
   * - +29.0
     - ``u_pixel_pipe.u_horizontal_eval.rank3_weight_g_q[13]$_DFF_P_``
     - ``u_pixel_pipe.u_horizontal_eval.rank4_low_product_g_q[35]$_DFF_P_``

**Compact derivative, func hold at FF**

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Startpoint
     - Endpoint
   * - +9.5
     - ``u_pixel_pipe.u_horizontal_eval.rank3_lower_r_q[5]$_DFF_P_``
     - ``u_pixel_pipe.u_horizontal_eval.rank3_lower_r_q[6]$_DFF_P_``
   * - +9.8
     - ``u_pixel_pipe.u_column_window.win_r_q[4]$_DFF_P_``
     - ``u_pixel_pipe.u_column_window.win_r_q[5]$_DFF_P_``
   * - +10.0
     - ``u_pixel_pipe.u_bracket.rank3_offset_b_q[4]$_DFF_P_``
     - ``u_pixel_pipe.u_bracket.rank3_offset_b_q[5]$_DFF_P_``
   * - +10.3
     - ``u_pixel_pipe.rank3_code_g_q[5]$_DFF_P_``
     - ``u_pixel_pipe.rank3_code_g_q[6]$_DFF_P_``
   * - +10.3
     - ``u_pixel_pipe.u_horizontal_eval.rank6_upper_surface_r_q[5]$_DFF_P_``
     - ``u_pixel_pipe.u_horizontal_eval.rank6_upper_surface_r_q[6]$_DFF_P_``

The worst setup path runs from the column counter to the correction flag
of rank 2. The worst hold paths run from one register of a field to its
neighbour in the same field, the block's shortest register paths.

**signoff-19 and signoff-20.** In the working tree at fd5e9a7, ``make
GRADE=compact signoff-grade`` passed 30 checks and every own check, and
failed sign-off's ``record`` alone, since ``runs/signoff.csv`` had no row
for the derivative (run signoff-19). ``make GRADE=compact signoff-run
SIGNOFF_ARGS=--record`` then passed with SIGNOFF PASS and wrote the
derivative's 20 rows (run signoff-20, 17 minutes), which the release runs
read back (``record 22 of 22``).

Not run: the derivative's supply drop for a bump grid other than the one
that the integration notes give for it.

Pictures of the derivative's released layout: ``albula_dmr_compact.placed.png``
(placed), ``albula_dmr_compact.routed.png`` (routed, with the clock tree's
wires), ``albula_dmr_compact.release.small.png`` and the global router's
congestion map ``albula_dmr_compact.congestion.png`` (run compact-1).
