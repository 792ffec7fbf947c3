release-1.6: release 1.6 from a clean checkout
==============================================

Release 1.6 is commit 63dc65d. A fresh clone of it, with the shared lock
beside it, built release 1.2 from its commit (``make release-1.2``, which
builds releases 1.0 and 1.1) and the four levels to GDS and views, two
levels side by side, then ran ``make signoff`` for the four levels (run
signoff-24) and ``signoff run --release`` for each level's configuration
(run release-1.6), one after the other on eight threads. Releases 1.3, 1.4
and 1.5 were built again from fresh clones of their commits beside
signoff-24. The trials at three and four gray nodes are recorded in
sizing-1.

**Builds.** The final databases equal those of release 1.5 bit for bit:
``20_finish.odb`` 31671ae7... (1.125 GHz), 46ef8568... (1.25 GHz),
ff2f9f40... (compact) and f5346c8a... (low-leakage). The 1.125 GHz grade's
synthesized netlist is byte-identical to release 1.5's (7e7d42f1...), since
the define and the range check of ``GRAY_NODES`` add no logic at five
nodes. The builds took 20 minutes.

**signoff-24.** ``make signoff`` signed off each level in turn, in
126 minutes, with the builds of the earlier releases running beside it.
Each level's steps, as make printed them (the sign-off line of
``signoff-ir`` cut short):

1.125 GHz (``albula_dmr``):

.. code-block:: text

   signoff-run              PASS  SIGNOFF PASS albula_dmr: 31 passed; not applicable: antenna, rebuilt, levels
   signoff-ir               PASS  SIGNOFF PARTIAL albula_dmr (not signed off): 2 passed; not run: lock, design, bench, cove
   check-feed-points        PASS  feed points: PASS, signoff/albula_dmr.grades.toml matches the straps of build/flow/albula_dmr.final.def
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
   signoff-ir               PASS  SIGNOFF PARTIAL albula_dmr_1g25 (not signed off): 2 passed; not run: lock, design, bench, cove
   check-feed-points        PASS  feed points: PASS, signoff/albula_dmr.grades.toml matches the straps of build/1g25/flow/albula_dmr.final.def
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
   signoff-ir               PASS  SIGNOFF PARTIAL albula_dmr_compact (not signed off): 2 passed; not run: lock, design, bench, cove
   check-feed-points        PASS  feed points: PASS, signoff/albula_dmr_compact.toml matches the straps of build/compact/flow/albula_dmr.final.def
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
   signoff-ir               PASS  SIGNOFF PARTIAL albula_dmr_lp (not signed off): 2 passed; not run: lock, design, bench, cove
   check-feed-points        PASS  feed points: PASS, signoff/albula_dmr_lp.toml matches the straps of build/lp/flow/albula_dmr.final.def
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

The record check compares each run's figures with runs/signoff.csv, last
renewed by run signoff-22, and passed on every level. The layouts are those
of runs signoff-17, signoff-20 and signoff-22, whose figures the README
gives.

**release-1.6.** After signoff-24, in the same clone, ``signoff run
signoff/NAME.toml --release -j 8`` for each level, one after the other:

.. code-block:: text

   albula_dmr          PASS  faults       12 of 12 items passed, 156 s
                       SIGNOFF PASS albula_dmr: 31 passed; not applicable: antenna, rebuilt, levels         (1,456 s)
   albula_dmr_1g25     PASS  faults       12 of 12 items passed, 136 s
                       SIGNOFF PASS albula_dmr_1g25: 31 passed; not applicable: antenna, rebuilt, levels    (1,365 s)
   albula_dmr_compact  PASS  faults       12 of 12 items passed, 156 s
                       SIGNOFF PASS albula_dmr_compact: 31 passed; not applicable: antenna, rebuilt, levels (1,281 s)
   albula_dmr_lp       PASS  faults       12 of 12 items passed, 138 s
                       SIGNOFF PASS albula_dmr_lp: 31 passed; not applicable: antenna, rebuilt, levels      (1,360 s)

**Earlier releases.** Releases 1.5 (ca156ed), 1.4 (84e960d) and 1.3
(7162453) were built again from fresh clones of their commits (``make
route`` in each level), one level at a time beside signoff-24:

.. code-block:: text

   ca156ed 1g125   exit 0 498 s 31671ae78c0ee9a4
   ca156ed 1g25    exit 0 689 s 46ef856844593514
   ca156ed compact exit 0 504 s ff2f9f40f61556f5
   ca156ed lp      exit 0 592 s f5346c8a7d3ad63e
   84e960d 1g125   exit 0 662 s 31671ae78c0ee9a4
   84e960d 1g25    exit 0 688 s 46ef856844593514
   84e960d compact exit 0 460 s ff2f9f40f61556f5
   7162453 1g125   exit 0 463 s 31671ae78c0ee9a4
   7162453 1g25    exit 0 611 s 46ef856844593514

Releases 1.0, 1.1 and 1.2 were built from their commits inside the clone
(``make release-1.2``), whose frozen database the frozen checks read.

CI (``.ci/run`` on a fresh clone of 4759f3f, with an empty HOME): 34
passed, 0 failed, in 11.2 minutes, the four levels and the sizing steps
side by side. The sizing steps are ``test-sizing-n3``, ``test-sizing-n4``,
``test-sizing-lp_n3``, ``test-sizing-lp_n4``, ``test-memories-lp_n3``,
``test-memories-lp_n4`` and ``equiv-n3``. The commits from 4759f3f to
63dc65d change the case generator (its files regenerate byte-identical),
the tools' notes and the documents.

Not run for this release: a sign-off with ``--record``, since no layout
changed and runs/signoff.csv stays that of run signoff-22.
