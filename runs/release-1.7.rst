release-1.7: release 1.7 from a clean checkout
==============================================

Release 1.7 is commit c303b5c. A fresh clone of it, with the shared lock
beside it, built release 1.2 from its commit (``make release-1.2``, which
builds releases 1.0 and 1.1) and the four levels to GDS and views, two
levels side by side, then ran ``make signoff`` for the four levels (run
signoff-25) and ``signoff run --release`` for each level's configuration
(run release-1.7), one after the other on eight threads. The cause and the
fix of the 1.25 GHz grade's tree are recorded in clock-1.

**Builds.** The final databases of the 1.125 GHz grade, the compact
derivative and the low-leakage derivative equal those of release 1.6 bit for
bit: ``20_finish.odb`` 31671ae7..., ff2f9f40... and f5346c8a.... The
1.25 GHz grade's is 8868a02b... (46ef8568... in release 1.6), the same as
the development builds of run clock-1. The builds took 29 minutes.

**signoff-25.** ``make signoff`` signed off each level in turn, in
127 minutes. Each level's steps, as make printed them (long lines cut short):

1.125 GHz (``albula_dmr``):

.. code-block:: text

   signoff-run              PASS  SIGNOFF PASS albula_dmr: 31 passed; not applicable: antenna, rebuilt, levels
   signoff-ir               PASS  SIGNOFF PARTIAL albula_dmr (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, 
   check-feed-points        PASS  feed points: PASS, signoff/albula_dmr.grades.toml matches the straps of build/flow/albula_dmr.final.def
   check-floorplan-routed   PASS  floorplan check: PASS
   check-slots-routed       PASS  slot check: PASS
   check-vt-routed          PASS  Vt check: PASS
   xcheck                   PASS  XCHECK PASS
   scan-routed              PASS  SCAN PASS
   check-clocks             PASS  clock check shift ff: PASS
   check-scan-enable        PASS  scan enable ff: PASS
   check-views              PASS  views check: PASS

1.25 GHz (``albula_dmr_1g25``):

.. code-block:: text

   signoff-run              PASS  SIGNOFF PASS albula_dmr_1g25: 31 passed; not applicable: antenna, rebuilt, levels
   signoff-ir               PASS  SIGNOFF PARTIAL albula_dmr_1g25 (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, s
   check-feed-points        PASS  feed points: PASS, signoff/albula_dmr.grades.toml matches the straps of build/1g25/flow/albula_dmr.final.def
   check-floorplan-routed   PASS  floorplan check: PASS
   check-slots-routed       PASS  slot check: PASS
   check-vt-routed          PASS  Vt check: PASS
   xcheck                   PASS  XCHECK PASS
   scan-routed              PASS  SCAN PASS
   check-clocks             PASS  clock check shift ff: PASS
   check-scan-enable        PASS  scan enable ff: PASS
   check-views              PASS  views check: PASS

Compact derivative (``albula_dmr_compact``):

.. code-block:: text

   signoff-run              PASS  SIGNOFF PASS albula_dmr_compact: 31 passed; not applicable: antenna, rebuilt, levels
   signoff-ir               PASS  SIGNOFF PARTIAL albula_dmr_compact (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim
   check-feed-points        PASS  feed points: PASS, signoff/albula_dmr_compact.toml matches the straps of build/compact/flow/albula_dmr.final.def
   check-floorplan-routed   PASS  floorplan check: PASS
   check-slots-routed       PASS  slot check: PASS
   check-vt-routed          PASS  Vt check: PASS
   xcheck                   PASS  XCHECK PASS
   scan-routed              PASS  SCAN PASS
   check-clocks             PASS  clock check shift ff: PASS
   check-scan-enable        PASS  scan enable ff: PASS
   check-views              PASS  views check: PASS

Low-leakage derivative (``albula_dmr_lp``):

.. code-block:: text

   signoff-run              PASS  SIGNOFF PASS albula_dmr_lp: 31 passed; not applicable: antenna, rebuilt, levels
   signoff-ir               PASS  SIGNOFF PARTIAL albula_dmr_lp (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, siz
   check-feed-points        PASS  feed points: PASS, signoff/albula_dmr_lp.toml matches the straps of build/lp/flow/albula_dmr.final.def
   check-floorplan-routed   PASS  floorplan check: PASS
   check-slots-routed       PASS  slot check: PASS
   check-vt-routed          PASS  Vt check: PASS
   xcheck                   PASS  XCHECK PASS
   scan-routed              PASS  SCAN PASS
   check-clocks             PASS  clock check shift ff: PASS
   check-scan-enable        PASS  scan enable ff: PASS
   check-views              PASS  views check: PASS

The lines of each sign-off run that judge the release targets:

.. code-block:: text

   albula_dmr          PASS  frozen       4 of 4 items passed
                       PASS  goals        7 of 7 items passed
                       PASS  record       21 of 21 items passed
                       SIGNOFF PASS albula_dmr: 31 passed; not applicable: antenna, rebuilt, levels
   albula_dmr_1g25     PASS  frozen       4 of 4 items passed
                       PASS  goals        7 of 7 items passed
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

The record check compares each run's figures with runs/signoff.csv, whose
1.25 GHz row the sign-off run of clock-1 renewed on the same database
(commit 52d0589), and passed on every level.

The 1.25 GHz grade's figures of this run, against release 1.6 (run
signoff-17):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Release 1.7
   * - setup, func SS; shift SS
     - +26.0 ps; +1,527.7 ps
     - +14.6 ps; +1,471.9 ps
   * - hold, FF (both modes); func SS
     - +9.9 ps; +28.1 ps
     - +8.4 ps (``s_axi_awaddr[15]``); +22.7 ps
   * - port register skew, sign-off
     - 34.4 ps
     - 17.6 ps (``u_mem_access.read_lane_q[10]``, mean 215.3 ps)
   * - clock skew, clock pin slew at TT
     - 47.8 ps, 47.3 ps
     - 27.1 ps, 30.2 ps
   * - power on the workload, leakage at SS
     - 19.52 mW, 1.494 mW
     - 20.68 mW, 1.661 mW
   * - static drop, ``ir`` variant, VDD and VSS
     - 2.71%, 1.47%
     - 2.77%, 1.45%
   * - SLVT share, placed cells
     - 4.65% of 37,217
     - 13.25% of 37,412
   * - wire length
     - 587,559 um
     - 587,807 um

The own clock check (``check-clocks``) passed in ``func`` and ``shift`` at
SS and FF on every level. The farthest register from its tree's mean, at
SS and FF over both modes: 13.7 ps (1.125 GHz), 17.6 ps (1.25 GHz), 12.8 ps
(compact) and 11.8 ps (low leakage), against 30 ps.

**release-1.7.** After signoff-25, in the same clone, ``signoff run
signoff/NAME.toml --release -j 8`` for each level, one after the other:

.. code-block:: text

   albula_dmr          PASS  faults       12 of 12 items passed, 131 s
                       SIGNOFF PASS albula_dmr: 31 passed; not applicable: antenna, rebuilt, levels         (1,278 s)
   albula_dmr_1g25     PASS  faults       12 of 12 items passed, 122 s
                       SIGNOFF PASS albula_dmr_1g25: 31 passed; not applicable: antenna, rebuilt, levels    (1,224 s)
   albula_dmr_compact  PASS  faults       12 of 12 items passed, 111 s
                       SIGNOFF PASS albula_dmr_compact: 31 passed; not applicable: antenna, rebuilt, levels (1,101 s)
   albula_dmr_lp       PASS  faults       12 of 12 items passed, 126 s
                       SIGNOFF PASS albula_dmr_lp: 31 passed; not applicable: antenna, rebuilt, levels      (1,144 s)

The fault ``delayed_port_clock`` now expects the line ``clock check func
ss: FAIL`` and delays a scan chain's last flop beside the rank-1 register;
it was caught on every level.

**Earlier releases.** Releases 1.0, 1.1 and 1.2 were built from their
commits inside the clone (``make release-1.2``), whose frozen database the
frozen checks read. Releases 1.3 to 1.6 were not built again for this
release; run release-1.6 rebuilt releases 1.3 to 1.5 from fresh clones of
their commits and built release 1.6 from a clean checkout of its own.

CI (``.ci/run`` on a fresh clone of c303b5c, with an empty HOME): 34 passed,
0 failed, in 10.6 minutes. An earlier run on 0a181ae, the first commit with
the new tree settings, gave the same.

Not run for this release: the 15 ps tree limit and the group balancing on
the three levels that keep their layouts (specification, section Clock
tree).
