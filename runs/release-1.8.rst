release-1.8: release 1.8 from a clean checkout
===============================================

Release 1.8 is commit 74f15ff. A fresh clone of it, with the shared lock
beside it, built release 1.2 from its commit (``make release-1.2``, which
builds releases 1.0 and 1.1) and the four levels to GDS and views, two
levels side by side, then ran ``make signoff SIGNOFF_ARGS=--record`` for
the four levels (run signoff-26) and ``signoff run --release`` for each
level's configuration (run release-1.8), one after the other on eight
threads. The cause and the fixes are recorded in reset-1, the mutants in
mutants-2.

**Builds.** The four levels built in 17 minutes. Their final databases
equal those of the development builds bit for bit: ``20_finish.odb``
c562c3da... (1.125 GHz, after its leakage floor of 15 ps, rebuilt from stage
17 in the clone), 6b24d190... (1.25 GHz), 21f527ee... (compact) and
d5ce4621... (low leakage). Every layout is new against release 1.7.

**signoff-26.** ``make signoff`` ran each level in turn, in 84 minutes. With
``--record`` each sign-off run renewed its level's rows of runs/signoff.csv
and so did not compare them (record N/A). Each level's steps, as make
printed them (long lines cut short):

1.125 GHz (``albula_dmr``):

.. code-block:: text

   signoff-run              PASS  SIGNOFF PASS albula_dmr: 30 passed; not applicable: antenna, rebuilt, levels, record
   signoff-ir               PASS  SIGNOFF PARTIAL albula_dmr (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, size,
   check-feed-points        PASS  feed points: PASS, signoff/albula_dmr.grades.toml matches the straps of build/flow/albula_dmr.final.def
   check-floorplan-routed   PASS  floorplan check: PASS
   check-slots-routed       PASS  slot check: PASS
   check-vt-routed          PASS  Vt check: PASS
   xcheck                   PASS  XCHECK PASS
   test-axi-reset           PASS  TEST PASS: 24 axi_clk edges with axi_rst_n low, BVALID and RVALID low at each
   test-busy-timing         PASS  TEST PASS: BUSY at 12 read offsets after outliers in two frames
   scan-routed              PASS  SCAN PASS
   check-clocks             PASS  clock check shift ff: PASS
   check-scan-enable        PASS  scan enable ff: PASS
   check-views              PASS  views check: PASS

1.25 GHz (``albula_dmr_1g25``):

.. code-block:: text

   signoff-run              PASS  SIGNOFF PASS albula_dmr_1g25: 30 passed; not applicable: antenna, rebuilt, levels, record
   signoff-ir               PASS  SIGNOFF PARTIAL albula_dmr_1g25 (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, s
   check-feed-points        PASS  feed points: PASS, signoff/albula_dmr.grades.toml matches the straps of build/1g25/flow/albula_dmr.final.def
   check-floorplan-routed   PASS  floorplan check: PASS
   check-slots-routed       PASS  slot check: PASS
   check-vt-routed          PASS  Vt check: PASS
   xcheck                   PASS  XCHECK PASS
   test-axi-reset           PASS  TEST PASS: 24 axi_clk edges with axi_rst_n low, BVALID and RVALID low at each
   test-busy-timing         PASS  TEST PASS: BUSY at 12 read offsets after outliers in two frames
   scan-routed              PASS  SCAN PASS
   check-clocks             PASS  clock check shift ff: PASS
   check-scan-enable        PASS  scan enable ff: PASS
   check-views              PASS  views check: PASS

Compact derivative (``albula_dmr_compact``):

.. code-block:: text

   signoff-run              PASS  SIGNOFF PASS albula_dmr_compact: 30 passed; not applicable: antenna, rebuilt, levels, record
   signoff-ir               PASS  SIGNOFF PARTIAL albula_dmr_compact (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim
   check-feed-points        PASS  feed points: PASS, signoff/albula_dmr_compact.toml matches the straps of build/compact/flow/albula_dmr.final.def
   check-floorplan-routed   PASS  floorplan check: PASS
   check-slots-routed       PASS  slot check: PASS
   check-vt-routed          PASS  Vt check: PASS
   xcheck                   PASS  XCHECK PASS
   test-axi-reset           PASS  TEST PASS: 24 axi_clk edges with axi_rst_n low, BVALID and RVALID low at each
   test-busy-timing         PASS  TEST PASS: BUSY at 12 read offsets after outliers in two frames
   scan-routed              PASS  SCAN PASS
   check-clocks             PASS  clock check shift ff: PASS
   check-scan-enable        PASS  scan enable ff: PASS
   check-views              PASS  views check: PASS

Low-leakage derivative (``albula_dmr_lp``):

.. code-block:: text

   signoff-run              PASS  SIGNOFF PASS albula_dmr_lp: 30 passed; not applicable: antenna, rebuilt, levels, record
   signoff-ir               PASS  SIGNOFF PARTIAL albula_dmr_lp (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, siz
   check-feed-points        PASS  feed points: PASS, signoff/albula_dmr_lp.toml matches the straps of build/lp/flow/albula_dmr.final.def
   check-floorplan-routed   FAIL  make[2]: *** [Makefile:674: check-floorplan-routed] Error 1
   check-slots-routed       PASS  slot check: PASS
   check-vt-routed          PASS  Vt check: PASS
   xcheck                   PASS  XCHECK PASS
   test-axi-reset           PASS  TEST PASS: 24 axi_clk edges with axi_rst_n low, BVALID and RVALID low at each
   test-busy-timing         PASS  TEST PASS: BUSY at 12 read offsets after outliers in two frames
   scan-routed              PASS  SCAN PASS
   check-clocks             PASS  clock check shift ff: PASS
   check-scan-enable        PASS  scan enable ff: PASS
   check-views              PASS  views check: PASS

The low-leakage derivative's floorplan check::

    FAIL utilization: 54.74% (cells 6121.5 + macros 12728.1 over core 34435.0 um2), target 53.0% +- 1.5 points, setting 0.53
    floorplan check: FAIL (1 items)

The derivative is therefore not signed off in release 1.8, and the miss
stands in ``tb/pending``. A trial with the derivative's hold margin at 5 ps
(commit d98b26b) read 54.72% and was taken back (commit 5b3f837); the clone
rebuilt the derivative at 5b3f837 to the same database, d5ce4621....

**release-1.8.** ``signoff run signoff/NAME.toml --release`` on the same
clone. The clone moved from 74f15ff to d98b26b during the 1.125 GHz
grade's run and to 5b3f837 before the others; those commits change the own
tests' shared declarations, the documents and the derivative's trial
setting, which was taken back, and no input of any layout:

.. code-block:: text

   albula_dmr          PASS  frozen       4 of 4 items passed
                       PASS  goals        7 of 7 items passed
                       PASS  faults       14 of 14 items passed
                       PASS  record       21 of 21 items passed
                       SIGNOFF PASS albula_dmr: 31 passed; not applicable: antenna, rebuilt, levels
   albula_dmr_1g25     PASS  frozen       4 of 4 items passed
                       PASS  goals        7 of 7 items passed
                       PASS  faults       14 of 14 items passed
                       PASS  record       21 of 21 items passed
                       SIGNOFF PASS albula_dmr_1g25: 31 passed; not applicable: antenna, rebuilt, levels
   albula_dmr_compact  PASS  frozen       2 of 2 items passed
                       PASS  goals        8 of 8 items passed
                       PASS  faults       14 of 14 items passed
                       PASS  record       22 of 22 items passed
                       SIGNOFF PASS albula_dmr_compact: 31 passed; not applicable: antenna, rebuilt, levels
   albula_dmr_lp       PASS  frozen       4 of 4 items passed
                       PASS  goals        7 of 7 items passed
                       ERROR faults       13 of 14 items passed
                       PASS  record       21 of 21 items passed
                       SIGNOFF FAIL albula_dmr_lp (not signed off): 30 passed; failed: faults; not applicable: antenna, rebuilt, levels
                       error pixel_pin_east: the command fails without the fault: make: *** [Makefile:674: check-floorplan-routed] Error 1; see build/signoff/albula_dmr_lp/f

The three levels that passed caught all fourteen faults, the two new ones
(``axi_valid_ungated``, ``busy_without_queue_reads``) among them. The
derivative's run failed on one fault: ``pixel_pin_east`` is judged by the own
floorplan check, which fails on the clean copy already, on the utilization
miss of signoff-26, so the fault cannot be seen. Its other thirteen faults
were caught, and every other check passed, the record included.

**Figures against release 1.7** (runs signoff-17, signoff-20, signoff-22 and
signoff-25 against signoff-26):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, func SS (ps)
     - Hold, FF (ps)
     - Power (mW)
     - Leakage (mW)
     - SLVT
     - IR drop, VDD
     - Cells, synthesized and placed
   * - 1.125 GHz
     - +23.9 to +18.4
     - +9.9 to +9.4
     - 17.21 to 17.43
     - 1.452 to 1.487
     - 4.45% to 6.31%
     - 2.45% to 2.42%
     - 30,320 and 35,875 to 30,641 and 36,274
   * - 1.25 GHz
     - +14.6 to +20.0
     - +8.4 to +9.2
     - 20.68 to 19.57
     - 1.661 to 1.476
     - 13.25% to 4.49%
     - 2.77% to 2.69%
     - 31,034 and 37,412 to 30,950 and 36,885
   * - compact
     - +24.8 to +26.7
     - +9.5 to +6.8
     - 16.81 to 16.63
     - 1.464 to 1.428
     - 4.83% to 3.67%
     - 1.61% to 1.44%
     - 30,320 and 36,971 to 30,641 and 35,273
   * - low leakage
     - +25.6 to +26.7
     - +8.9 to +9.2
     - 16.74 to 16.93
     - 0.937 to 0.953
     - 4.28% to 5.22%
     - 1.62% to 1.64%
     - 32,224 and 37,642 to 32,165 and 39,304

