Albula-DMR design review
========================

Before design work began, the plan was reviewed against the requirements
alone, independently of the work that produced it. Concrete cases were worked through it
step by step: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's
own hazards. Its budgets were recomputed. Only faults shown by a failing case
were reported, and the plan was fixed for each of them. R16 to R18 are
further cases found against the plan and fixed in it like the others. A later
change to the architecture gets the same review. The runs named in the
last column are the planned coverage, and their results are recorded with
the runs.

.. list-table::
   :header-rows: 1
   :widths: 16 30 8 30 16

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1. Line-buffer half chosen by line parity fails at odd heights.
     - At height 3199 the last line (3198) reads half 0 while its pass writes
       the next frame's line 0 into half 0. Pixels 192 to 1439 of line 3198
       use line 0's column values, unflagged. Height 1 fails in every frame.
     - serious
     - A toggle bit swapped at each accepted line start selects the half. Each
       pass writes the half and start window that the current line does not
       read. The last line's pass computes line 0 of the next frame.
     - bench runs ``test=vectors`` (cases height1 and height3) and
       ``test=frames``
   * - R2. A shadow copy at every frame start lets a change of several
       registers straddle two frames.
     - The MCU writes new gray nodes, then new reciprocals. A frame start in
       between gives new nodes with old reciprocals (code 100 gets a fraction
       of 1600 instead of 3200).
     - serious
     - An update bit in the control register. Shadows load at the first frame
       start after it is set, and it reads 1 until they have.
     - bench run ``test=settings``
   * - R3. The AXI side can accept a transfer after the core has entered
       reset.
     - ``rst_n`` falls with AW and W ready. The core's reset can take effect
       at a ``clk`` edge between two ``axi_clk`` edges, and the ready
       outputs, driven by ``axi_clk`` registers, fall one ``clk`` cycle
       later. The write is accepted by logic in reset and gets OKAY.
     - serious
     - The ``rst_n`` chain has an early tap for the AXI side and a tap three
       ``clk`` stages later for the core. A transfer accepted before the early
       tap takes effect.
     - bench run ``test=reset_axi`` (``rst_n`` in every ``clk`` cycle of AXI
       reads and writes)
   * - R4. Sign-off adds the locked macro power to the macro's Liberty power.
     - The Liberty view gives about 3.2 mW with the clock running. A locked
       2.5 mW would count each macro at about 5.7 mW.
     - serious
     - No macro power in the locked limits. Each macro is counted at no less
       than the requirement, adding only a shortfall below the Liberty
       figure.
     - whole sign-off, run signoff-3: each macro draws 3.15 to 3.17 mW
       from its Liberty, so no shortfall is added
   * - R5. Output data is not zero in the first reset cycle.
     - ``rst_n`` falls with valid pixels in ranks 12 and 13. Rank 13 loads
       rank 12's word while its valid clears.
     - lesser
     - The reset also clears the output register's data and flags.
     - every bench run (zero output while invalid, reset included)
   * - R6. A three-entry exception queue has no slack.
     - With a registered read request the refill loop is four cycles, so the
       fourth consecutive outlier misses.
     - lesser
     - Four entries.
     - bench runs ``test=vectors`` (case outliers) and ``test=workload``
   * - R7. The outline estimate is low.
     - 4,900 scan flops at 0.3645 um\ :sup:`2` take 1,786 um\ :sup:`2`. At
       0.12 um\ :sup:`2` a cell, 262 x 131 um gives 56%.
     - lesser
     - The outline is sized from the first synthesis, about 262 x 131 um to
       270 x 135 um.
     - checks/check_floorplan.py on the placed design, in CI
   * - R8. Queue rewind, empty list and enable are not defined.
     - A rewind when the count runs out mid-frame drops the list. An empty
       list is never ready.
     - lesser
     - Rewind after the last pixel of a frame and at enable 0 to 1. An empty
       list is ready at once. The count is shadowed.
     - bench runs ``test=exceptions`` and ``test=vectors`` (cases unsorted and
       full_list)
   * - R9. A control write that keeps the enable at 1 restarts the pass.
     - The write overwrites the start window mid-frame.
     - lesser
     - Only a change of the enable from 0 to 1 starts the line-0 pass, once
       the memory access unit is idle.
     - bench runs ``test=settings`` and ``test=reset_traffic``
   * - R10. Long lines and missing frame starts are not handled.
     - A pixel beyond the width gets the next line's raster index. Counters
       wrap back into the frame.
     - lesser
     - Pixels outside the frame are not compared. Counters saturate. Width
       and height writes are clamped.
     - bench runs ``test=vectors`` (case malformed) and ``test=frames``
   * - R11. Scan shift writes the memories.
     - The macro enables come from flops that shift.
     - lesser
     - Chip enables are held off while ``scan_en`` is high.
     - ``make scan``, which compares every memory before and after a shift
   * - R12. A clock gate blocks the synchronous reset.
     - A register behind a closed gate ignores the reset.
     - lesser
     - Every gate enable includes the reset.
     - bench run ``test=reset_axi`` from a random start state; sign-off gate
       simulation from three random starts and all ones (run signoff-3)
   * - R13. Scan outputs are unconstrained in ``func``.
     - The ``scan_out`` endpoints have no output delay in the functional
       constraints.
     - lesser
     - Scan ports are constrained in both modes.
     - ``make ci-place`` and the early sign-off's constrained check, in CI
   * - R14. Port register skew.
     - Gated ranks 1 and 13 add tree skew beyond 5% of the period.
     - lesser
     - Ranks 1 and 13 are not gated.
     - sign-off clocks check and ``make check-clocks`` (run signoff-3)
   * - R15. The bracket selects are sized 5:1.
     - The interval is clamped, so each node select is 4:1.
     - lesser
     - Stated in the plan.
     - none needed, it corrects a size in the plan and no behaviour
   * - R16. The first frame after a change of the exception count uses a
       queue filled under the old count.
     - The count changes from 0 to 3 with the update bit. The rewind after
       the previous frame, under count 0, loaded nothing, so the new frame
       applies none of its three entries.
     - serious
     - The queue always prefetches the first four entries and compares each
       entry's number with the shadowed count at the head.
     - bench run ``test=exceptions`` (100 outliers after reset, count 100 to
       2)
   * - R17. ``rst_n`` alone during an AXI memory read hangs the read channel.
     - The core reset drops a read that waits for its data. The AXI side keeps
       its state and waits for data that never comes, so no further read is
       accepted.
     - serious
     - The AXI side ends an access still waiting for the core with SLVERR
       when it sees the early reset. Each reset cancels what is pending in the
       other domain.
     - bench run ``test=reset_axi`` (memory reads with ``rst_n`` in every
       cycle)
   * - R18. Line-0 column values from an enable set mid-frame do not survive
       to the next frame start.
     - The line-0 pass finishes during the uncorrected frame. The passes of
       later lines and the half swaps at their line starts overwrite it, so
       the next corrected frame reads another line's values as line 0.
     - serious
     - During an uncorrected frame only the line-0 pass runs and its result
       is kept. The halves swap only at the line and frame starts of a
       corrected frame.
     - bench run ``test=settings`` (enable set mid-frame, next frame
       bit-exact)

Review of the interface specification
-------------------------------------

The findings of the review of the Albula-DMR interface specification are
listed below as R19 onward.

.. list-table::
   :header-rows: 1

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R19. Halves swap at line starts that compute no line.
     - H = 2 with a third line: the extra line start swaps, and the next frame
       reads line 1's values as line 0. The same follows an ended correction
       and an odd number of later line starts.
     - serious
     - Halves change only at the frame start of a corrected frame and at line
       starts 1 to H - 1 while its correction has not ended.
     - model case malformed (extra line) in bench run ``test=vectors``
   * - R20. One shadow copy cannot serve ranks 2 and 3 with back-to-back
       frames.
     - The last pixel of a frame is in rank 3 when the next frame start copies
       a new reciprocal, and its fraction changes (1125 instead of 1122).
     - lesser
     - Each shadow value that a pixel uses is staged with the pixel's rank.
     - bench run ``test=settings``; back-to-back frames with a changed
       reciprocal are not a case of their own
   * - R21. Ready after a recovery stated twice.
     - H = 3 with line 1 incomplete and a frame start 100 cycles after line 2.
       The table and the incomplete-line rule disagree, and the 600-cycle bound
       had no start for a not-ready frame start.
     - lesser
     - The line H - 1 rule applies only while the correction has not ended;
       the bound counts from the event that started the recovery or the last
       memory access; a pass of another line is dropped.
     - model case malformed in bench run ``test=vectors``
   * - R22. A short last line never rewinds the queue.
     - W = 512, H = 1, lines of 500 pixels: every second frame is uncorrected.
     - lesser
     - The outcome is stated in the malformed-input table.
     - model case malformed (short line) in bench run ``test=vectors``
   * - R23. Clamping against bits not listed.
     - 0x800 written to ``FRAME_WIDTH`` gives 1440 or 512 depending on where
       the clamp looks.
     - lesser
     - The clamp takes the whole write data as unsigned.
     - not covered: the bench writes only values that fit the field
   * - R24. Reset lags given in another convention than the latency.
     - The pixel sampled at edge -8 is received at edge +5, one edge after the
       stated edge.
     - lesser
     - Lags given as receiver edges, with the last pixel delivered and the
       first pixel lost.
     - bench runs ``test=reset_traffic`` and ``test=reset_axi``
   * - R25. Both resets together can withdraw a response.
     - A read waits and both pins fall together: SLVERR appears and the AXI
       reset clears it before RREADY.
     - lesser
     - The outcome is stated as SLVERR or no response.
     - bench run ``test=reset_axi`` (both resets together)
   * - R26. ``UPDATE`` set before the last write mixes a change.
     - Node 1 written, ``UPDATE`` set, node 2 written: a frame start between
       them runs a frame with crossed nodes.
     - lesser
     - The MCU writes ``UPDATE`` last, as the specification now states.
     - bench run ``test=settings``

Cases worked in the same review that held: every intermediate of the
arithmetic stays inside its stated width (the horizontal sum reaches -2^23 in
24 bits, the raw fraction 4,190,144 before its clamp, the output -128 to 4219
before saturation); a pass at W = 512 with back-to-back lines takes about 405
of its 420 cycles; a 1440 by 3200 frame at 144 Hz leaves 7,812,500 cycles a
frame; the four-entry queue streams back-to-back hits when the request register
loads at the edge of the consume and the queue is three edges away, with no
cycle to spare; count changes from 3 to 1, 0 to 5 and to 512 work through the
number check at the head; the rst_n lags hold when the AXI side watches both
taps.

Findings on the signed-off design
---------------------------------

The signed-off design of run signoff-4 was read again: its constraints, scan
test, run records and pictures. Each finding below was shown on that design
by the run or test in the second column, fixed at its cause without easing a
target, and shown fixed by the same run or test.

.. list-table::
   :header-rows: 1
   :widths: 16 30 8 30 16

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R27. ``scan_en`` is timed in no mode.
     - Both modes hold ``scan_en`` by case analysis, so no path starts at
       the pin. With the ``shift`` constraints of run signoff-4
       (``tests/faults/scan_en_held.patch``), ``make check-scan-enable``
       prints ``FAIL setup: no timed path from scan_en`` at SS and FF. Its
       tree reaches 7,370 scan flops, 45 clock gates and the nine macro chip
       enables, and the tester switches it at 200 MHz.
     - serious
     - ``shift`` leaves ``scan_en`` free, with 2 ns of the 5 ns cycle for the
       tester, so the tree and the capture cycles are timed at SS and FF.
     - ``make check-scan-enable`` in ``make signoff``; sign-off's ``shift``
       setup and hold
   * - R28. The scan shift test would pass two chains with swapped tails.
       Wrong as stated (run scan-2), but it did not hold the chains to the
       stitch record.
     - The test compared each ``scan_out`` with its own ``scan_in`` only.
       With the flops at position 460 of chains 2 and 5 trading places
       (``make scan-fault-place``), every chain kept its length and bits,
       and the test printed ``SCAN PASS``. Two chains that swap tails at the
       same position (``make scan-fault-tails``) were already caught at
       ``scan_out``, with 511 of 1,942 bits differing on chains 2 and 5.
     - lesser
     - Each chain shifts a pattern of its own, coded by its number. The
       bench reads the stitch record, traced through the netlist for the
       polarity of every flop, and compares the QN of every recorded flop in
       16 cycles while the patterns fill the chains. Each ``scan_out`` must
       return its own chain's pattern after exactly the recorded length.
     - ``make scan-routed``, ``make scan-fault-tails`` and
       ``make scan-fault-place`` (run scan-2)
   * - R29. The drop of VSS is not reported.
     - The README and run signoff-4's record give 2.61% on VDD only, while
       the limit of 3% applies to each rail. Sign-off's report of that run
       has VSS at 1.39% (8.76 mV).
     - lesser
     - The README table and each sign-off record give both rails.
     - sign-off's ``ir`` check, both rails in the run record
   * - R30. The layout pictures show no cell.
     - The placed picture of run signoff-4 shows the outline and the
       macros only, and the routed one is covered by wires.
     - lesser
     - Both pictures draw every cell in its unit's colour, with the
       registers lighter, so that the slice band, the macro channels and
       the pin edges show. The routed one adds only the clock tree's wires
       on M5 to M7 and leaves the other wires out.
     - ``make place`` and ``make route`` pictures in runs/
   * - R31. The specification mixes the first plan with the corrected one.
     - Its opening, the Scan and Floorplan sections and the Vt limit used
       53,000 cells and 4,900 flops (613 a chain), while section Sizing
       corrected the plan to 33,500 placed cells.
     - lesser
     - The corrected plan is stated once in section Sizing and used
       throughout, with measured figures naming their run.
     - reading of the specification
   * - R32. Sign-off's faults check has nothing to judge.
     - Run signoff-4 gives ``faults`` as not applicable, since the bad
       inputs of the own checks are make targets only.
     - lesser
     - Each bad input is a ``[[fault]]`` of the sign-off configuration, with
       its build, the own check's command and the line it prints. Those
       that need the routed database are planted in release runs only.
     - sign-off's ``faults`` check

Review of the changed plan
--------------------------

The changes above (``scan_en`` timed in ``shift``, the post-route ECO stage
and the corrected size) were reviewed like the plan, against the
requirements and the changed specification alone, with concrete cases worked
through them.

.. list-table::
   :header-rows: 1
   :widths: 16 30 8 30 16

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R33. The ECO stage judges ``func`` alone.
     - Every layout stage and the ECO read only the functional constraints,
       in which ``scan_en`` is constant and the reset pins have no hold
       check. A ``shift`` hold miss, such as R35's, leaves the ECO printing
       ``nothing to repair`` and sign-off failing.
     - serious
     - The ECO runs once a mode, ``func`` and then ``shift``, each in a
       session of its own with its own constraints (stages ``16_eco`` and
       ``17_eco_shift``).
     - ECO stage logs of run signoff-6: the ``shift`` session found R35's
       miss and repaired it
   * - R34. The ECO starts a repair at 0 ps, not at the 10 ps margin.
     - The flow reads hold at FF 1.8 ps better than sign-off on the same
       path (+8.6 against +6.8 ps, run eco-1), so a path at +1 ps in the
       flow can fail sign-off while the ECO repairs nothing.
     - lesser
     - Hold below 2 ps starts a repair, which then aims at 4 ps. Setup
       starts at 0, since the flow reads setup lower than sign-off. The
       specification, section Closure, states the rule.
     - runs eco-1 and signoff-6
   * - R35. The reset pins have no hold check in ``shift``.
     - With ``scan_mode`` high the reset pins reach the registers directly,
       and a pin that changes right after a capture edge races the capture.
       Timed as a scan input, ``axi_rst_n`` to
       ``u_axi_reset.first_q`` had -2.2 ps of hold at FF. The bound of
       5,000 ps also allowed more than the 2,973 ps of every other test
       input.
     - lesser
     - ``shift`` times the reset pins as scan inputs of their own clock
       (2 ns, and 0 for hold), and both exceptions are gone. The ECO's
       ``shift`` session buffered the path.
     - sign-off's ``shift`` hold at FF, run signoff-6
   * - R36. The plan did not say which registers the ID term enters.
     - Read as the ``axi_clk`` read data register, the ID term would be
       ORed in while a read of 0x0018 waits for the core (0x0000_0002 of a
       finished STATUS read becoming 0xD3A1_0013), and the RTL's registers
       would not match the netlist's.
     - serious
     - The specification, section Identification, names the two ``clk``
       reply registers, which load the register file's answer only in the
       request cycle, the same point at which the RTL change acts. The
       added logic reads the same request, address and reset taps as the
       RTL.
     - sign-off equiv and rtl of release 1.1 (run signoff-7)
   * - R37. A read held through ``rst_n`` could change its response.
     - A read of 0x0018 answered SLVERR at the early tap and held by a low
       RREADY through the reset would take OKAY and the ID once the taps
       clear, if the decode followed the held address.
     - none
     - No fix. The decode is gated by the request, which lasts one ``clk``
       cycle and is cancelled by either reset, and the ``axi_clk`` response
       registers are not touched, so a held response cannot change. The
       added logic is proved equal to the RTL, which keeps the response.
     - sign-off equiv (run signoff-7), reset runs of the bench
   * - R38. A write to ID and a read of ID in the same cycle.
     - Release 1.0 answers a write to 0x0018 with SLVERR. If the decode
       took any held address, a write to 0x001C going first under the
       write-first rule, with a read of 0x0018 held, would be answered OKAY.
     - serious
     - The decode takes the address of the request presented to the core,
       the write address for a write and the read address for a read, as
       the RTL does. A write to ID is answered OKAY and changes nothing.
     - sign-off equiv (run signoff-7), bench run ``settings`` (writes to ID
       and to 0x001C)
   * - R39. The post-route ECO could move a release 1.0 cell.
     - An upsized buffer that no longer fits between fixed neighbours is
       moved by legalization, against the frozen placement.
     - lesser
     - The specification, section Functional ECO, allows a resize and states
       that a move fails the frozen check, which keeps placement. In release
       1.1 neither session had anything to repair.
     - sign-off frozen (run signoff-7)
   * - R40. The fill statements contradicted each other.
     - The plan removed all fill and placed it again, yet spoke of
       replacing fill around the new cells, and the frozen check counts
       removed cells.
     - lesser
     - All fill is removed and placed again after the ECO, as the
       specification now states. The frozen check's result on fill is in
       the run record.
     - sign-off frozen (run signoff-7)
   * - R41. The layer statement did not fit the kit.
     - 38 of 212 masters in each Vt draw V1 and M2 shapes of their own (every
       flip-flop, latch and clock gate, and a few gates). SDFHx1 has D, SE
       and SI on M2, so a check built from "base layers and the cells' M1"
       would pass a change to a cell's own V1 or M2.
     - lesser
     - A metal-only change keeps the base layers and every shape of the cell
       masters, and redraws only the router's wiring. The tie cells' pins
       are on M1 alone.
     - specification, section Identification
   * - R42. Nothing bounded the number of spares.
     - A 14 um grid also meets "at most 28 um" and gives about 125 clusters,
       2,000 cells and 5.7% of the placed cells.
     - lesser
     - The specification states 39 clusters of 16 cells (1.7%), and the ECO
       script stops outside 1.5 to 2%.
     - functional ECO log of run signoff-7
   * - R43. The scan test became blind to an unstitched flop.
     - Counting only the stitch record, a netlist with one functional flop
       left out of the chains beside the spares would still pass.
     - lesser
     - The floorplan check takes a flop as a spare only if it is named
       ``spare_*`` and tie cells drive all its inputs, and requires every
       other flop on a chain. The scan test leaves out ``spare_*`` alone.
     - floorplan check on the routed block (run signoff-7), and its test
       with an untied spare flop
   * - R44. The spare flip-flop's output is not fixed.
     - SDFHx1 has no reset and, with its clock tied low, never captures,
       so its QN is undefined.
     - lesser
     - The specification says so. Its output is open and no check reads it.
     - specification, section Spare cells

Cases of the same review that held: ``scan_en`` falling before the first
capture edge (5,000 - 2,000 - 27 = 2,973 ps, of which the tree takes about
1,380); a clock gate's test enable falling while its functional enable is
low (the latch is transparent only while the clock is low, so the gate stays
closed without a glitch); the macros' chip enables released for capture; the
lockup latches at 200 MHz (half a cycle against about 26 ps between the
trees); ``scan_en`` hold at FF; the capture paths between ``clk`` and
``axi_clk``; the rise in timed endpoints by exactly the 7,370 scan-enable
pins, 45 clock gates and nine chip enables; the ECO against the slots, the Vt
share, the port skew and the pin order; and the corrected size against the
floorplan figures. A capture cycle may write the memories with shifted
values, so they must be loaded again after a scan test; the specification
claims only that a shift keeps them.

R36 to R44 come from the review of release 1.1, which read the requirements
and the changed specifications alone. Cases that held: a read of 0x001C
still answers SLVERR; the ID value and the eight tie pairs; the revision flip
is metal-only (the tie pins are M1 shapes, 0.162 um cells); tie fanout (26
inputs a cluster against four ties of eight); cluster spacing (26.2 by
23.6 um in the band, 28 um in the channels, 25.8 um from a channel to the
band, more only across a macro); the SLVT share (under 20% even with every
new cell in SLVT); the decode's timing against the 888.889 ps crossing (about
0.2 to 0.45 ns of logic against 800 ps); scan mode and shift (the new gates
are on data inputs only, and no spare is on a chain, a clock tree or the
``scan_en`` tree); release 1.0 staying buildable; and the macro row against
the LEF sizes.

Review of release 1.2
---------------------

The changed specification and interface specification of release 1.2 were
read against the requirements alone, before the RTL change was written. The
reviewer evaluated the gate list of the metal-only ECO over all 65,536
addresses, for reads and writes and with each request, reset tap and write
flag value.

.. list-table::
   :header-rows: 1

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R45. The gate table left bits 3 and 15 out of the word 5 decode.
     - The table named no pins of the OAI21, and read with its OR inputs
       joined it gives word 5 without bits 3 and 15. A write to 0x8014 or
       0x801C (control-grid macro 4, word 1) with the memories unlocked then
       takes effect and answers SLVERR.
     - serious
     - The table names each pin: A1 ``readonly_config_clear_n`` (bits 15 and
       3), A2 ``readonly_config_word_n``, B ``id_hit_n``. The ECO script
       wires them so.
     - ``equiv`` and ``rtl`` against the release 1.2 RTL; every bench run
       loads the control grid, 0x8014 and 0x801C included, and checks each
       write's response
   * - R46. ``id_busy_write`` was not defined closely enough to build from.
     - Read as the write slot's busy flag, a read of ``CONFIG`` presented
       while a write waits for its B handshake would answer SLVERR.
     - lesser
     - The specification names ``busy_write_q``, which marks the request
       presented to the core as a write and selects the held write address.
     - ``equiv`` and ``rtl``
   * - R47. The metal-only ECO named no equivalence reference.
     - A wrong netlist that adds no cell and meets timing passes the cell,
       frozen and timing checks.
     - lesser
     - The release 1.2 RTL is synthesized as the reference, and ``equiv`` and
       ``rtl`` prove the final netlist against it and the RTL.
     - sign-off ``equiv`` and ``rtl``
   * - R48. The release RTL was changed in place, and the older databases
       came from the history.
     - The requirements keep the frozen RTL and scripts as they are and take
       any RTL or test change as a patch in eco/ applied to a copy. A
       checkout without history cannot build releases 1.0 and 1.1.
     - serious
     - ``rtl/``, ``model/`` and ``tb/`` stay at the frozen release, and the
       release 1.1 and 1.2 changes are two patches in eco/, applied in order
       to a copy. The databases of releases 1.0 and 1.1 are still built from
       their release commits, so that the ECO starts from exactly what was
       released. A checkout without history stops with a message that names
       the missing commit, so a clone with its history is needed.
     - ``make signoff`` from a clean clone
   * - R49. Section Identification gave the release 1.1 answer to a write to
       ``ID`` as the RTL's.
     - The RTL answers SLVERR in release 1.2.
     - lesser
     - The sentence is in the past tense and points to section Metal-only
       ECO.
     - the specification
   * - R50. The metal-only claim was not checked as stated.
     - M1 is not a base layer by the specification's own list, and a cut
       supply rail on M2 or a moved strap on M6 would pass both a frozen
       check on M1 and a report that only names the layers that differ.
     - lesser
     - The frozen check holds V0, the one base layer that the technology
       names. M1 cannot be held, since every new connection lands on an M1
       pin through a V1 via, whose pad the command counts as M1 (38 changes
       in the first trial). The ECO stage stops if any supply wire differs
       from release 1.1. The mask check fails if a layer outside the metal
       stack differs, and it fails on release 1.0 against release 1.1,
       whose ECO added cells.
     - ``make check-masks``, ``make check-masks-fault``, the stage's supply
       comparison and sign-off ``frozen``
   * - R51. The new path had no timing figure, and the spare choice ignores
       delay.
     - Six x1 spares up to a grid step apart behind the release 1.1 decode,
       on the 888.889 ps crossing, estimated from +157 ps down to -197 ps
       with the worst spacing.
     - lesser
     - The first layout missed by 7 ps at SS (run metal-eco-1): its new loads
       on the ID path's ``busy_write`` inverter and decode nets, and the
       gates behind the AND2, cost 164 ps on the tightest reply path. The
       change was rebuilt with nothing behind the AND2 and ``busy_write``
       read from release 1.0's slower buffer and inverter. The reply error
       register then has +103.1 ps at SS (+157.4 in release 1.1), and the
       specification gives both figures.
     - the post-route ECO stage in ``func``, which stops on a setup miss;
       ``make report-changed-paths``; sign-off ``slack``

Cases of the same review that held: the rule's answers at 0x0014 to 0x001B
(SLVERR on a write, OKAY with 5 and 0xD3A1_0012 on a read), 0x0010 and 0x4014
(OKAY), and 0x001C, 0x0094 and 0xC018 (SLVERR as unlisted); no new error with
the request low or either reset tap asserted, ``scan_mode`` bypass included;
a write to ``CONFIG`` before a held read of it (SLVERR, then OKAY with 5); the
release history for 1.0 and 1.1, and one read of 0x0018 telling the three
apart; the revision flip from 0x11 to 0x12 on bits 0 and 1; every new pin on
M1 alone, so that only V1 and the router's layers above change; hold at FF
(+50 ps from a request register through four gates, +33 ps from the release
1.1 error); scan (the new gates feed one scan flop's data input, and no chain,
clock gate or ``scan_en`` net is touched); the spares left for later changes
(611 of 624); and latency, slots, pin order, Vt share, cell count and IR drop,
which no cell change can move.

Review of release 1.2.1
-----------------------

Release 1.2.1 changes the RTL after its freeze for power. The power report
of release 1.2 (specification, section Power) shows the nine macros drawing
28.4 mW of the block's 45.2 mW on the workload, 27.2 mW of it on their clock
pins, which the macro view charges on every edge, for 0.12 accesses a cycle
in all. R52 records that change. The changed specification was then read
against the requirements alone, before the RTL change was committed, and
R53 to R58 are its findings. Release 1.2.1 folds the patches of R48 into the
sources, and the mask and changed-path checks of R50 and R51 stay with the
release 1.2 commit, which runs them.

.. list-table::
   :header-rows: 1
   :widths: 16 30 8 30 16

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R52. The macro clocks run in every cycle.
     - Run signoff-8: 3.026 mW of clock power on each macro, 27.23 mW for
       nine, at 870 accesses in 7,212 cycles of the workload. ``u_cp4`` and
       ``u_cp5`` are not accessed at all.
     - serious (power)
     - Each SRAM wrapper clocks its macro through a ``dmr_clock_gate``
       enabled by its chip enable, with ``scan_en`` as the test enable.
       The function, ports and registers stay as in release 1.2.
     - the locked bench on the new RTL; sign-off ``power`` per macro;
       ``equiv``
   * - R53. The drop limit and the power target cannot both be judged in
       one run.
     - The ``ir`` variant draws about 41.1 mW, over the 30.0 mW target,
       while the ``workload`` variant takes the macros at about 1.56 mW in
       all, against the 23 mW that the requirements give for IR analysis.
     - serious
     - ``make signoff`` runs both variants. The power goals stand in the
       ``workload`` variant's own file, so the ``ir`` run judges the
       drop under the same locked limits and none of the power goals. The
       README's drop comes from the ``ir`` run.
     - ``make signoff`` (steps ``signoff-run`` and ``signoff-ir``)
   * - R54. A lower total power was taken to bound the drop.
     - In the ``ir`` variant the line buffer at the west end draws about
       3.23 mW, against 3.16 mW in release 1.2.
     - lesser
     - The argument is removed. The drop is judged by the ``ir`` run alone.
     - ``make signoff-ir``
   * - R55. The SLVT target did not follow from its stated reason.
     - Release 1.2 has 17.63% SLVT, over 17.6%, and release 1.2.1 is laid
       out anew, so its start is not release 1.2's. The post-route ECO after
       the leakage stage may add SLVT cells.
     - lesser
     - The derivation comes from the leakage target (about 1,300 SLVT cells
       raised at least). The share is checked on the final database, after
       the ECO, against 17.6%.
     - ``make check-vt-routed``
   * - R56. The leakage stage judged a swap by setup at SS and hold at FF
       alone.
     - A driver raised from SLVT to RVT gives a slower edge on the same
       load, so a net near its slew limit goes over, and the post-route ECO
       then resizes and moves cells. Hold at SS and the ``shift`` mode were
       not judged.
     - lesser
     - A swap stands only if setup and hold at SS and FF in ``func`` and
       ``shift`` keep their margins and no slew, capacitance or fanout
       limit is newly broken.
     - the stage's log; the post-route ECO in both modes; sign-off
       ``slack`` and ``electrical``
   * - R57. The leakage stage could raise the reset synchronizers.
     - Their stage-to-stage paths have nearly a whole cycle of slack, so
       they would be raised to RVT, and a slower flop recovers more slowly
       from a metastable state, which static timing does not judge.
     - lesser
     - The synchronizer flops, the lockup latches, the clock tree, the
       clock gates, the spares and the ties are never swapped, found by
       query.
     - the stage's swap list
   * - R58. Sections of the specification contradicted the new one.
     - Clocks and resets said that every clock-gate enable includes the
       reset, Budgets let a higher Liberty figure stand for the drop, Spare
       cells chose the masters by use, and Releases had no release 1.2.1.
     - lesser
     - The sections name the nine macro gates as the exception, give the
       new drop rule, the RVT spares and the release 1.2.1 sources.
     - the specification

Cases of the same review that held: a macro read in the first cycle after
each reset, and reads and writes of the memory access unit with the engine
disabled (the gate's latch takes ``ce`` in the low phase before the access
edge, so no access moves by a cycle); a read followed by a write of the
memory access unit in the next cycle; back-to-back exception refills, which
alternate between the two macros; a line-buffer fetch meeting a pass write,
which waits a cycle with ``ce`` high in both; scan shift, in which
``scan_en`` opens every gate while the chip enables are held off, and
capture, whose enables come from scan flops as before; the enable's timing,
since the gate's clock is earlier than the register leaves; the slots, which
a swap cannot move; and every figure of the Power section, recomputed from
the counts. Left to runs: whether sign-off's power counts the gated edges at
the macro clock pins rather than the clock's rate, the macro clock arrival
and hold at the macro inputs, the port register skew after swaps of rank 1
and 13 flops, and whether the leakage target can be reached at the margins.

Review of release 1.3
---------------------

Release 1.3 changes the RTL after its freeze a second time, for the 1.25 GHz
speed grade ``albula_dmr_1g25``, which both grades then share. R59 records
that change and its cause, run speed-1. The changed specification (section
Speed grades) was then read against the requirements alone, before the RTL
change was committed, and R60 to R65 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 16 30 8 30 16

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R59. Four units leave no slack for the leakage stage at 800 ps.
     - Run speed-1, the RTL of release 1.2.1 at 800 ps: the memory access
       read lane misses by 4.1 ps at placement, and after routing the
       horizontal evaluator (+18.6 ps), the gray interpolator (+20.1 ps)
       and the vertical evaluator (+21.8 ps) hold paths below the leakage
       stage's 25 ps margin.
     - serious (speed grade)
     - One-hot read selects in the memory access unit, Booth codes of the
       fraction parts at rank 7, and the vertical product over two cycles.
       Function, ports, ``ID`` and the 13 ranks stay as in release 1.2.1.
       Booth codes of the weight halves at rank 3 were laid out as well and
       withdrawn, since they broke the 1.125 GHz grade's leakage (run
       speed-2).
     - the locked bench at both periods; ``equiv``; the unit reports of
       runs speed-2 and speed-3
   * - R60. The rule that picks the limiting units did not fit the trial.
     - The plan called a unit limiting below 30 ps placed, the 25 ps margin
       plus what routing took. Routing took up to 13.5 ps (gray
       interpolator, 33.6 to 20.1 ps), so the rule missed a unit that then
       routed below 25 ps, and the Power section gave the leakage stage
       the ECO's 10 ps margin instead of its 25 ps.
     - serious
     - The units are chosen by their routed slack: the one that missed at
       placement and the three below 22 ps after routing. The Power
       section states the 25 ps setup and 10 ps hold margins.
     - the unit report placed and routed for both grades (run speed-2)
   * - R61. Sections still gave the 1.125 GHz figures alone.
     - Clocks and resets gave every crossing 888.889 ps; Modes and Budgets
       had no 800 ps column (input 417, output 373, AXI 593, crossing 773,
       macro capture 533.2 ps); the macro power for IR analysis stayed at
       23 mW (25.57 mW at 1.25 GHz); the interface Ports table gave only
       1.125 GHz and 562.5 MHz; the Units and Pipeline tables did not name
       the two-cycle product or the Booth codes.
     - lesser
     - Each of these gives both grades.
     - sign-off ``sdc`` and ``slack`` in both configurations
   * - R62. The fit of the vertical pass in the line timer was asserted.
     - At width 512 the 420-cycle timer must hold the pass and its latency;
       the old text counted seven fetch waits, and the added cycle was not
       counted.
     - lesser
     - The Budgets section derives it: the last column word is taken 398
       cycles after the pass starts, plus at most one refused write, 21
       cycles inside the timer at 5 nodes (99 and 177 at 4 and 3).
     - the locked bench's lines of width 512 at 530 cycles, bit-exact at
       both periods
   * - R63. The scan budget of 444 ps was not derived.
     - The section named 444 ps without saying what it bounds; at 800 ps a
       ``scan_out`` path keeps 800 - 444 - 27 = 329 ps.
     - lesser
     - The section states that it is the external delay of the scan ports
       in ``func``, kept in both grades, and the 2 ns of ``shift``.
     - sign-off ``slack`` in ``func`` and ``shift`` in both configurations
   * - R64. The one-hot memory read left the refused and exception reads
       unstated.
     - A read of ``u_cp0`` with the engine enabled must answer SLVERR with
       zero data, although a pass has left a word in its capture register.
     - lesser
     - The section states that a refused request answers from ``done_q``
       with zero data whatever the selects hold, that ``read_lane_q``
       loads only on a grid read or an exception reply, and that the
       exception unit picks the even or odd macro. The reply cycles are
       those of release 1.2.1.
     - the locked bench (``reset_axi``, ``settings`` and the memory reads
       of every run) at both periods; ``equiv``
   * - R65. The new grade's other limits and the release were missing.
     - The grade table gave only leakage, SLVT and the macro figures; the
       67,000 cells, 30 mW, 3% drop and the frozen check of both grades
       were not stated, nor release 1.3 and its ``ID``.
     - lesser
     - The section lists the shared targets, and each configuration runs
       the frozen check against release 1.2. Release 1.3 reads ``ID``
       0xD3A1_0012 like release 1.2.1 (section Releases).
     - sign-off ``lock``, ``frozen`` and ``goals`` in both configurations

Cases of the same review that held: the Booth digits of 0, 32, 63, 64, 96
and 127, the stored plus zero of the triple 111, and the widths of the
products at a digit of -2 with the largest surface difference; the port
budgets at 800 ps; the 240 Hz arithmetic and the line of at most 1,627
cycles; the macro figures scaled by 10/9; the leakage and power headroom of
both grades; hold at FF, which the period does not change and the recoders
lengthen only on copy paths; and the reply cycles of the memory access
unit.

Review of release 1.4
---------------------

Release 1.4 adds the compact derivative ``albula_dmr_compact`` from the RTL
of release 1.3 (specification, section Compact derivative). The section was
read against the requirements alone once the arrangements had been laid out
for comparison, and before the derivative's layout was fixed and signed off.
R66 to R73 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 16 30 8 30 16

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R66. The drop was planned at the limit.
     - Scaling the grade's 2.45% by the bump count gives 2.94%, and by the
       local density of the band and the macro row, a quarter higher,
       3.01 to 3.09%.
     - serious
     - Sign-off's drop was run on the routed derivative before release. With
       the grades' feed points it read VSS at 3.38%, caused by points
       between the M8 crossings of their rail. The feed points now stand on
       the nearest crossing (1.61% and 1.50%).
     - run compact-2; sign-off ``ir`` in the ``ir`` variant
   * - R67. The feed points assume the best alignment with the chip's bumps.
     - Over 214 um a 50 um bump grid gives five VDD columns only if one lies
       within 14.2 um of the west edge; with four columns and three rows
       the count rule gives 3.68%.
     - serious
     - The integration notes state the bump places that the analysis
       assumes, as a condition on the chip, and that the analysis is
       repeated for another alignment.
     - integration notes, section Compact derivative; ``make
       check-feed-points``
   * - R68. The requirements' 2:1 outline at 53% is replaced silently.
     - The largest 3:2 core inside 30,700 um\ :sup:`2` is about 29,170
       um\ :sup:`2`, so 18,233 um\ :sup:`2` starts at no less than 62.5%.
     - moderate
     - The section says that the derivative's locked limits take the place
       of that clause for this level, and the README's target table gives
       the derivative's outline row.
     - sign-off ``goals`` (``die_area_um2``, ``die_aspect``); the floorplan
       check
   * - R69. The 14 um channel rule and the 7.5 um rule disagree.
     - A tap is 0.108 um wide, so tap room never set 14 um; the grades'
       channels are 18.576 um, not 14 um.
     - moderate
     - The section derives the channel from what it holds (taps, about three
       hold buffers a macro input, spares) and gives the grades' real width;
       the derivative's floor of 7.5 um keeps a fifth of its row for the
       hold buffers.
     - run compact-1 (cells in the channels, hold at FF); the floorplan
       check
   * - R70. Hand-off documents name two grades only.
     - The interface specification's clock row, the specification's opening
       and the integration notes left the derivative out.
     - moderate
     - Each names the derivative. The integration notes give its outline,
       pins, feed points, port arcs and what differs from the grades.
     - integration notes; the views check of the derivative
   * - R71. The core is off the site grid.
     - A die of 214.245 um put the core's west edge at 2.174 um, 0.014 um
       off the grades' phase, so every M1 pin lay off its track.
     - lesser
     - The die is 214.272 um wide, 3,888 sites with margins of 2.16 um
       (30,604.5 um\ :sup:`2`, width 1.5002 times the height).
     - the floorplan check; sign-off ``routing`` and ``drc``
   * - R72. The SLVT target is looser than the grade's 17.6%.
     - 25% SLVT would leak about 1.67 mW, over the 1.50 mW goal.
     - lesser
     - The derivative keeps the requirements' 25% cap, and the section
       states that its leakage goal of 1.50 mW binds first.
     - sign-off ``leakage_power_mw``; ``make check-vt-routed``
   * - R73. The trial record misstated the corner arrangements' loss.
     - The text gave a loss of 13 to 16 ps between global and detailed
       routing against a table that showed other figures.
     - lesser
     - The arrangements were laid out again on the final outline and the
       text follows the table.
     - run compact-1

Cases of the same review that held: the outline and rows on the 0.27 um
grid, the macro row's width with its snaps (ending at 211.78 um inside the
core), the band of 166 rows over the exception pair at ranks 5 to 7, the
35 spare clusters at steps of at most 28 um, the 136 north pins in 52 um at
0.384 um, the pixel pins over 44.8 um, the 15 and 12 feed points, and the
clocks, uncertainty, port budgets, cell ceiling, layers and latency goals,
which are those of the 1.125 GHz grade.

Review of release 1.5
---------------------

Release 1.5 adds the low-leakage derivative, which keeps the address map
and moves the control grid and the exception list into 256x256 macros
(specification, section Low-leakage derivative). The section was read
against the requirements and the interface specification alone, before
the derivative's RTL was committed. R74 to R78 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 16 30 8 30 16

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R74. A commit accepted just before a core reset is lost.
     - With ``axi_clk`` edges on odd ``clk`` edges, a lane-3 write whose
       handshake is at edge +1 of ``rst_n``'s assertion is read at +3 and
       captured at +4, and its write command would be registered at +5,
       the edge at which the core resets. The AXI side answers SLVERR, but
       the Resets section requires the accepted access to take effect.
       Letting the write finish without care could store a cleared staging
       word or a cleared capture in the other half.
     - serious
     - The merge sequence runs to its write through the core reset: its
       shift register has no reset, the write command wins over the reset,
       the capture of its read is taken whatever the reset does, and the
       staging word is cleared only after the write.
     - own bench ``tests/wide_memories_tb.sv``, reset in each cycle of a
       commit
   * - R75. The lock is not stated for the commit's read.
     - With ``ENABLE`` set, a pass reads ``u_cp0`` every column. A locked
       commit that issued its read would take the macro's single port from
       the pass.
     - lesser
     - The lock is decided when the commit is presented, and a locked
       commit reads and writes nothing, as in the grades.
     - own bench, locked accesses; locked bench
   * - R76. The row figures of the macro row are wrong.
     - A 256x128 has 267 signal pins, not 263; two are 33.44 um wide, not
       33.25 um.
     - lesser
     - The section gives 267 and 534 pins and the channel widths as the
       flow computes them, with the 1 um gaps that it keeps.
     - run lp-1
   * - R77. The shared-channel trial moves the exception macro east.
     - With the pair second, ``u_exc`` stood at x 175.8 to 209.1 um,
       east of ranks 5 to 7, which the section requires of both
       arrangements.
     - lesser
     - The shared pair is placed last, behind ``u_exc``.
     - run lp-1
   * - R78. The macro leakage is a typical figure.
     - Every memory view of the kit is characterized at 0.7 V and 25 C only,
       so the 128.9 uW a macro is no SS figure.
     - lesser
     - The section marks every macro figure as an estimate.
     - none

Cases of the same review that held: the six cases of r mod 6, with knot
rows up to 49 and words up to 233; the capture order 256 p + 128 h = 128 m;
a read right after a commit and two commits to the halves of one word; no
commit can overlap another access or the write to ``ENABLE``;
``axi_rst_n`` alone during a commit; the response delay and the load time;
the exception prefetch on entries 2k and 2k + 1 and across a word boundary;
the leakage arithmetic (0.945 mW planned); the 523 pins on every third M4
track; the row fit and the starting utilization of 53.2%; and the 23 mW of
the supply plan.

Review of release 1.6
---------------------

Release 1.6 builds and tests the sizing range, three and four gray nodes in
both memory organizations (specification, section Sizing). The section was
read against the requirements and the interface specification alone, with
concrete cases worked at N = 3, 4 and 5 and short simulations of the RTL
against the model. R79 to R81 are its findings, and none of them changes the
RTL.

.. list-table::
   :header-rows: 1
   :widths: 16 30 8 30 16

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R79. The margin of the vertical pass in the line timer is 2 cycles
       too high at every N.
     - The timer counts from the edge that samples the line start, and the
       pass starts two edges later, so the last column word comes 26 x 3N
       + 10 cycles after that edge, or 11 with a refused write. The section
       gave 177, 99 and 21 cycles, counted from the pass start, and section
       Budgets gave 21 at N = 5.
     - lesser
     - Both sections give 175, 97 and 19 cycles and say where the count
       starts.
     - sizing bench, vertical pass: 244, 323 and 400 cycles after the
       sampling edge at N = 3, 4 and 5 (run sizing-1)
   * - R80. Control macro 5 does not use 234 words.
     - Macro 5 holds rows 5 to 47, eight rows, so it uses words 0 to 207;
       only macros 0 to 4 reach word 233 through rows 48 to 52.
     - lesser
     - Sections Sizing and Budgets give 234 words in macros 0 to 4 and 208
       in macro 5, and 234 in every 256x256 macro of the derivative.
     - none needed
   * - R81. The synthesis figures at N = 3 and 4 have no run record, and no
       register counts are given.
     - The section cited cell counts of a run that had no record, and its
       only register count, 7,370, is that of the frozen netlist of release
       1.0, against 7,516 today.
     - lesser
     - The Sizing table gives cells and registers at each N from the
       recorded run.
     - run sizing-1

Cases of the same review that held: the register decode and read-back at
and after the last node and reciprocal at every N, against the RTL and the
model; the reset nodes and reciprocals (the tie at 511.5 rounds up to 512);
the bracket at, below and above every node, with 18 node settings at N = 3
and 4 including equal, reversed and end nodes, reciprocals of 0 and 65535
and 40 outliers, bit-exact against the model; every used and unused bit
range of the control word, the exception entry and the column word in both
organizations; the vertical pass of 242, 320 and 398 cycles and where the
window fetches meet its writes; the exception slots of 86, 107 and 128 bits
and the streaming of back-to-back outliers; latency 13 and one pixel a
cycle; 505 registers a node; and the narrower window stage of the slices.

Review of release 1.7
---------------------

Release 1.7 follows the port register skew of the 1.25 GHz grade to its
cause in the clock tree stage and extends the project's clock check to
every register of the port register rule (specification, section Clock
tree). R82 to R84 are what the diagnosis of the four released layouts
found. The new section was then read against the requirements alone, with
the clock gate reports and constraints of the four levels, and R85 to R90
are that review's findings.

.. list-table::
   :header-rows: 1
   :widths: 16 30 8 30 16

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R82. A gated group of the 1.25 GHz grade lies outside the port
       register limit.
     - The gate of control macro 0's capture registers hangs on a late
       level-3 net, and its 128 registers arrive 25.7 to 34.5 ps after the
       mean at SS, two of them the ends of scan chains. The ungated leaf
       ``leaf_17`` on the same branch arrives 27.3 to 30.9 ps after it.
       The tree builder's skew limit was 30 ps, the port limit itself, and
       routing moved the branch by 15 ps.
     - serious
     - The grade's builder is held to 15 ps and the tree stage moves the
       register groups that still lie more than 6 ps off the mean.
     - run clock-1, ``make check-clocks``
   * - R83. The own port register check left out the registers of the scan
       ports and the ``shift`` mode.
     - It counted 72 registers on ``clk`` where sign-off counts 84 in
       ``func`` and 7,408 in ``shift``, and passed the 1.25 GHz grade at
       12.3 ps while its scan chain tail lay 33.8 ps off.
     - serious
     - The check judges every port group in both modes, with the registers
       found by timing from each input and by the fan-in of each output.
     - ``check-clocks-fault`` (a delayed chain tail fails the scan output
       group); run clock-1
   * - R84. The own check counted the macros among the register sinks.
     - The layout tool sets no macro property on the Liberty cells, so the
       nine macro clock pins entered the mean (7,417 sinks on ``clk``
       against sign-off's 7,408).
     - lesser
     - Macros are told by their LEF class.
     - run clock-1 (7,408 sinks)
   * - R85. The balancing step as first written could move a group behind
       another gate or into its own subtree.
     - A leaf buffer inside a gated subtree, moved to an ungated net, would
       lose its gate; an early gate without buffers could be hung on its own
       output.
     - serious
     - The section defines a group as a gate's subtree or an ungated leaf
       buffer, and allows only nets of the ungated tree other than the
       group's own output, which is what the stage does.
     - run clock-1 (the stage's list of moves)
   * - R86. Keeping the other levels' trees rests on one layout's outcome.
     - The cause applies to every level: the compact derivative's level-3
       nets spread 51 ps at the tree stage, and the 1.125 GHz grade's tree
       spans -9.9 to +17.0 ps there.
     - serious
     - The clock check after routing judges every level and fails a layout
       that leaves the limit; such a layout takes the 1.25 GHz grade's
       settings. The released layouts of the other levels hold every
       register within 13.7 ps.
     - ``make check-clocks`` in ``make signoff`` of each level (run
       signoff-25)
   * - R87. The account of release 1.6 named only the gated group.
     - In ``shift`` every register counts, and ``leaf_17``'s 30 ungated
       registers (up to +30.9 ps with sign-off's parasitics) also lie
       outside. The level-4 nets spread 31 ps at the tree stage and 48 ps
       after routing, more than the level-3 nets' 23 and 38 ps.
     - lesser
     - The run record names both groups and gives both spreads.
     - run clock-1
   * - R88. The step does not promise that every group ends within 6 ps.
     - After its rounds a small leaf of two registers can still lie 11.7 ps
       off at the tree stage, with no better net within 20 um.
     - lesser
     - None in the stage. The section says so, and the check after routing
       judges the result against the limit.
     - run clock-1
   * - R89. The margin of the 15 ps limit was not derived.
     - The builder's limit bounds the spread of the arrivals, not the
       distance from the mean, and the report on placement parasitics read
       -3.3 to +15.0 ps where the builder read 10.7 ps.
     - lesser
     - The section derives it: a spread within 15 ps keeps every register
       within 15 ps of the mean, and routing moved a branch by up to
       15 ps.
     - run clock-1 (-11.0 to +17.6 ps after routing)
   * - R90. ``scan_mode`` was missing from the table of covered registers.
     - It has an input delay in ``func`` and case analysis in both modes.
     - lesser
     - A row says that it covers no register in either mode.
     - none needed

Cases of the same review that held: the limits of 44.4 and 40 ps on
``clk``, 88.9 and 80 ps on ``axi_clk`` and 250 ps in ``shift``, all above
30 ps; 33 and 39 pixel port registers and 105 AXI input registers; the
timed ``SI`` checks that make ``scan_in`` a port path in ``func``; no
``scan_en`` register in ``func`` and every scan flop in ``shift``; the
reset rows against the constraints; ranks 1 and 13 ungated on all four
levels; the figures of the 1.25 GHz grade's gated group, its feed net and
the 15 ps moved by routing.

Review of release 1.8
---------------------

Release 1.8 makes ``s_axi_bvalid`` and ``s_axi_rvalid`` low at every
``axi_clk`` edge at which ``axi_rst_n`` is low, as the AXI reset rule asks
(specification, section Clocks and resets). The first plan made the two
registers plain flops with an asynchronous reset, asserted by the pin and
released by the synchronizer. It was read against the requirements alone,
and R91 to R96 are that review's findings. The plan was then changed to gate
both outputs with the pin, and a second review of the changed plan gave R97
to R102.

.. list-table::
   :header-rows: 1
   :widths: 16 30 8 30 16

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R91. Two flops off the chains break full scan.
     - With their reset held off in ``scan_mode`` the two flops can be
       neither loaded nor reset, so a test tool takes them as unknown and
       their reset logic is never tested.
     - serious
     - Both registers stay scan flops with the synchronous reset, and the
       pin gates the two outputs.
     - run release-1.8 (four chains of 940 and four of 939)
   * - R92. The reset assertion had no timed bound.
     - The timer searches no clear arcs, so nothing bounded the path from
       the pin through the reset pin to the outputs, and a fall 5 ps before
       an edge still left the outputs high at that edge (56 ps from clear
       to output at SS).
     - serious
     - The gate's path is a timed arc with its own bound, the bus cycle
       less the uncertainty with the output delay counted in it. The
       documents state the first edge's condition.
     - ``make early``; run release-1.8 (slack of the arc)
   * - R93. The flop's polarity was not stated.
     - The flop has only QN, and a reset that drives QN high would hold the
       valids high.
     - lesser
     - None needed with the gate.
     - ``make test-axi-reset``
   * - R94. The crossings check counts reset pins as crossing ends.
     - The raw pin reached two flops that are not synchronizer stages.
     - lesser
     - None needed with the gate: the pin reaches no register beyond its
       synchronizer, and the check passes with the reset entry alone.
     - run release-1.8 (crossings)
   * - R95. The release was safe only while the registers' inputs are 0.
     - Had the synchronous reset term been dropped, a core answer in the
       last cycle of a pulse could set a valid at the release edge.
     - lesser
     - The registers keep their synchronous reset.
     - ``make test-axi-reset``, bench run ``test=reset_axi``
   * - R96. A short glitch on the pin cleared a held response.
     - A low pulse that no synchronizer stage samples cleared the flop
       without resetting the interface, and the master would wait forever.
     - lesser
     - With the gate the register keeps its state. R97 covers what the
       master sees.
     - none needed
   * - R97. The plan said that a glitch leaves the held response to be
       presented again.
     - A glitch that ends just before an edge with ``RREADY`` high can hide
       ``RVALID`` from the master while the interface counts the handshake,
       and the master then waits forever.
     - serious
     - The sentence is taken out. Pulses shorter than the minimum length
       are not allowed (interface specification, section Resets), and the
       integration notes ask for a glitch-free reset net.
     - none needed
   * - R98. The reason of the hold exception spoke of the synchronizers
       only.
     - ``set_false_path -hold -from`` the reset pins also covers the pin's
       path to the two outputs.
     - lesser
     - The reason covers that path: the pin's rise never changes the
       outputs, and its fall is asynchronous.
     - ``make early`` (exceptions)
   * - R99. The chip's timing of the arc was not given.
     - At 1.25 GHz a 450 ps reset net and a 150 ps arc together exceed the
       593 ps left by the output budget.
     - lesser
     - The integration notes give the arc's delays and the constraint the
       chip level sets on the pin's fall.
     - run release-1.8 (arc delays)
   * - R100. What the master sees was not stated.
     - A fall 900 ps before an edge reaches the master after that edge.
     - lesser
     - The integration notes state that a master sees both valids low from
       the second edge after the fall, and that the flops that sample them
       must be reset by the same assertion.
     - none needed
   * - R101. The departure from the AXI rule on combinational paths was not
       stated.
     - Section A3.1.1 allows no path from an input to an output, and a lint
       of the bus ports flags the arc.
     - lesser
     - The specification states the departure and its reason.
     - none needed
   * - R102. The test of the gate was claimed without its conditions.
     - No register samples the gate, so a stuck-at fault on it shows only at
       the two outputs.
     - lesser
     - The documents say so. The bus outputs already have their 980 ps
       output delay in ``shift``, so the arc is timed there too.
     - run release-1.8 (shift timing)

Cases of the two reviews that held: the pin falling just after an edge; the
minimum pulse, which clears both registers at edge +2 and holds them until
+2 after release; the release, at which both registers hold 0; both resets
together in either order; ``rst_n`` alone with a response held; a response
held across a pulse, gated at once and then dropped; the reset pins in
``shift``; the 770.8 and 593 ps budgets against one gate between pins on the
north edge; 7,516 scan flops in chains of 940 and 939; the four-state
simulation with the pin low.

Review of the low-leakage derivative's macro clock feed
-------------------------------------------------------

Release 1.8.1 feeds each memory clock gate of the low-leakage derivative
from the tree net that gives its macro's inputs 20 ps of hold at FF
(specification, section Macro clock gates). The changed plan was read
against the requirements alone, and R103 to R107 are that review's
findings.

.. list-table::
   :header-rows: 1
   :widths: 16 30 8 30 16

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R103. The gate's load moves every register below the chosen net.
     - A gate with a 60 um stub adds 12.4 fF to its net, which makes the
       net 5.7 to 16 ps later at SS by its driver, and two gates on one
       BUFx8 net move its subtree 16.4 ps. Every register is held to 30 ps
       from the mean in ``shift``, and the choice measures no register.
     - serious
     - None in the flow. A buffer at the tap would add back the delay that
       the choice removes. The level balances no groups, so no balancing
       is undone, the port budgets count from the mean, which moves with
       the tree, and the own clock check after routing judges every
       register of both modes. The specification states the shift.
     - ``make check-clocks``, run lp-3 (at most 13.8 ps from the mean)
   * - R104. The hold target is met on placement wires only.
     - Routing moved branches by up to 8.5 ps at FF in run clock-1, and a
       stub routed on M3 adds about 4 ps, which would leave about 2.5 ps
       of the 20.
     - lesser
     - None needed: on the routed layout the macro inputs keep 25.7 to
       41.7 ps at FF, and no hold buffer stands on a macro pin.
     - run lp-3
   * - R105. The second round does not check the final assignment.
     - A gate accepted at 71.4 ps of slew on a BUFx8 net goes to 90 ps when
       a later gate joins that net, and its macro's hold falls by 4 ps.
     - lesser
     - The stage times every gate on its final net, logs its figures and
       fails where a margin or the slew limit is broken.
     - run lp-3 (tree stage log)
   * - R106. Nothing bounds the gate's clock slew after routing.
     - The post-route repair of slow clock pins and sign-off's 60 ps at TT
       cover register clock pins only, and the timer does not count the
       gate's clock pin as one.
     - lesser
     - None in the flow: 80 ps is the tree builder's target, and the
       Liberty limit of 320 ps, which sign-off checks, holds at the gate.
       The routed slews are recorded.
     - run lp-3 (29 to 68 ps)
   * - R107. The plan gave an early range without its cases.
     - A flop and an inverter take 41 ps at FF, so 20 ps of hold asks for
       a macro about 40 ps early, and the plan said neither which macro
       stood where nor what the flow does where no net reaches the target.
     - lesser
     - The specification states the fallback, the net with the most hold,
       and gives the routed hold and slew in place of the range.
     - none needed

Cases of the review that held: the read path from a macro clocked 55 ps
early at SS (about 710 ps left) and its hold at FF (about +120 ps on the
typical-only view); the macro input setup at SS; the gate's enable, whose
hold improves; the macro inputs and chip enables in ``shift``; common-path
pessimism on the shorter shared path, which the repair's derates include;
the leakage of five low-Vt gates (0.22 uW); the stubs' switching power;
the integration views, through which no port path passes a macro.
