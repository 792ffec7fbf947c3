lp-2: first sign-off of the low-leakage derivative and its fixes
================================================================

The derivative of run lp-1 (five channels) went through the whole flow and
``make signoff-grade GRADE=lp``. Sign-off passed 29 checks, among them the
leakage goal (0.919 mW against 1.00 mW), and failed two; three own checks
failed in the floorplan check; and the leakage stage had stopped once
before.

**Leakage stage.** It stopped on the reset synchronizer's input::

    vt recovery: before, shift FF: setup 2370.2 ps, hold 0.1 ps
    vt recovery: hold at u_core_reset.first_q$_DFF_P_/D: -0.14 ps against 0.05 ps, with no swap on its path
    Error: vt_recovery.tcl, 507 vt recovery: u_core_reset.first_q$_DFF_P_/D fails

Routing had left that shift path at +0.1 ps at FF, and once the stage read
the constraints again the port delays, which count from the mean register
arrival, moved it to -0.14 ps. The stage stops on a path that passed before
it and fails after it, so that no swap breaks timing unseen, and leaves what
routing left failing to the post-route ECO. A path that routing left under
the ECO's 2 ps trigger is the ECO's to repair too, and the stage now stops
only on hold that passed by at least that trigger. The ECO in ``shift``
then repaired the path. The grades never reach that case (their shift FF
hold left by routing is -1.6 ps, already failing).

**Faults and record.** The planted fault ``macro_flipped`` could not run,
because the placement check of the unpatched copy failed with "5 macros,
expected 9": the check counted nine macros. It now counts the line buffer
and the settings' control and exception macros. The record check failed
because ``runs/signoff.csv`` had no row for the derivative, which run
signoff-22 added.

**Floorplan check on the routed layout.**

* ``utilization: 54.56% (cells 6060.2 + macros 12728.1 over core 34435.0
  um2), target 53.0% +- 1.5 points``. The derivative keeps the grade's
  outline, and its merge of the commit added 220 um2 of cells over the
  grade's 5,839.8 um2, most of it AO32 and inverters between the capture
  registers (whose scan flops have only an inverted output) and the macros'
  write data, and buffers for their hold. The merge now loads the staging
  word into the addressed half of the capture registers, which drive the
  write data directly. A synthesis alone had shown only 9 um2 less; the
  routed layout has 103 um2 less, since the write data no longer passes
  logic and needs fewer hold buffers.
* ``pin channel blockages``: each channel's blockage started after the 1 um
  back gap, while the check requires the whole clear width in front of the
  pins to be covered. The row of singles now starts a channel's blockage at
  the east edge of the macro before it. In the grades the only single
  macro is the first in the row, so their floorplan is unchanged (the 1.125
  GHz grade's ``2_macros.odb`` and ``8_global_place.odb`` rebuild byte for
  byte).
* ``8 scan chains balanced: chain 1 after 936 flops: net _00311_ reaches 0
  scan inputs``: repair had put a ``CKINVDCx20`` on a scan path, which the
  trace did not follow. It now follows the clock inverters as it follows
  buffers and inverters.

.. list-table::
   :header-rows: 1

   * - Figure
     - Merge before the macro
     - Merge in the capture
   * - synthesized cells, area with macros
     - 32,565, 17,458.8 um2
     - 32,229, 17,449.6 um2
   * - placed cells
     - 38,742
     - 37,605
   * - routed cell area (floorplan check)
     - 6,060.2 um2
     - 5,957.2 um2
   * - routed utilization (floorplan check)
     - 54.56%
     - 54.26%
   * - leakage of the standard cells after the leakage stage (flow)
     - 0.2527 mW
     - 0.2696 mW
   * - setup after the leakage stage, func SS (flow)
     - +25.0 ps
     - +25.0 ps

The same RTL laid out in a second folder gave the same final database
(``20_finish.odb`` f5346c8a...). The locked bench, the own bench of the
wide memories and the four-state check passed on the new RTL.
