release-1.8.1: release 1.8.1 from a clean checkout
=================================================

Release 1.8.1 is commit 98096c1. A fresh clone of it, with the shared lock
beside it, built release 1.2 from its commit (``make release-1.2``, which
builds releases 1.0 and 1.1) and the four levels to GDS and views, two
levels side by side, then ran ``make signoff SIGNOFF_ARGS=--record`` for
the four levels (run signoff-27) and ``signoff run --release`` for each
level's configuration (run release-1.8.1), one after the other on eight
threads. The cause and the fix are recorded in lp-3.

**Builds.** The four levels built in 21 minutes. The grades and the compact
derivative gave the final databases of release 1.8 bit for bit
(``20_finish.odb`` c562c3da..., 6b24d190... and 21f527ee...), and the
low-leakage derivative gave 956d2ea6..., the database of the development
build of run lp-3. Commit 273d0dc, which adds the tree stage's check of the
final feeds, rebuilds that database bit for bit.

**signoff-27.** ``make signoff`` ran each level in turn, in 92 minutes. With
``--record`` each sign-off run renewed its level's rows of runs/signoff.csv
and so did not compare them (record N/A); only the low-leakage derivative's
rows changed. Each level's steps, as make printed them (long lines cut
short):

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
The low-leakage derivative's floorplan check::

    PASS utilization: 54.27% (cells 5959.5 + macros 12728.1 over core 34435.0 um2), target 53.0% +- 1.5 points, setting 0.53

.. list-table:: Low-leakage derivative, sign-off figures
   :header-rows: 1

   * - Figure
     - Release 1.8 (signoff-26)
     - Release 1.8.1 (signoff-27)
   * - setup, func SS
     - +26.7 ps
     - +27.8 ps
   * - hold, func FF and SS
     - +9.2 and +31.2 ps
     - +10.0 and +31.9 ps
   * - setup and hold, shift
     - +1,788.5 ps (SS), +9.2 ps (FF)
     - +1,786.3 ps (SS), +10.0 ps (FF)
   * - power on the workload
     - 16.93 mW
     - 16.83 mW
   * - leakage at SS
     - 0.953 mW
     - 0.936 mW
   * - placed cells, SLVT share
     - 39,304, 5.22%
     - 37,459, 4.30%
   * - routed utilization, own check and sign-off
     - 54.74% (FAIL) and 55.10%
     - 54.27% and 54.63%
   * - wire length
     - 585,357 um
     - 586,894 um
   * - port register skew, func and shift (sign-off), own check
     - 12.8, 13.8 and 14.1 ps
     - 10.7, 12.1 and 13.8 ps
   * - clock pin slew at TT
     - 47.1 ps
     - 40.5 ps
   * - static IR drop, ``ir`` variant, VDD and VSS
     - 1.64% and 1.32%
     - 1.62% and 1.33%
   * - views against flat timing
     - within 1.3 ps
     - within 0.9 ps

The other three levels' figures equal those of signoff-26.

**release-1.8.1.** ``signoff run signoff/NAME.toml --release`` on the same
clone at 98096c1, the low-leakage derivative first, then the grades and the
compact derivative:

.. code-block:: text

   albula_dmr_lp       PASS  frozen       4 of 4 items passed
                       PASS  goals        7 of 7 items passed
                       PASS  faults       14 of 14 items passed
                       PASS  record       21 of 21 items passed
                       SIGNOFF PASS albula_dmr_lp: 31 passed; not applicable: antenna, rebuilt, levels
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

The derivative's fault ``pixel_pin_east``, which failed in release 1.8
because its own floorplan check failed on the clean copy, is caught. The
four runs took 16, 18, 20 and 19 minutes.

Not run here: the continuous integration steps, which ran on their own
clean clone of the final commit.
