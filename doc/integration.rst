Albula-DMR integration notes
============================

Albula-DMR is delivered to the DDIC top level as one hardened ASAP7 block,
``albula_dmr``. It sits in the pixel path between the decompression stage on
its west side and dither and gamma on its east side, and it is loaded by the
chip's MCU over AXI4-Lite on its north side. Its ports and registers are
specified in the Albula-DMR interface specification, and its floorplan and
clocking in the Albula-DMR specification.

This is release 1.2, a change of the metal layers alone on the routed
database of release 1.1, which was a functional ECO on release 1.0. Release
1.2 answers writes to the read-only registers with SLVERR and reads revision
1.2, with logic made from spare cells that were already placed. Every cell,
the fill, the pins, the clock tree and the supply wiring of release 1.1 stay
as they were (section Release 1.2 below). Every figure below names the run
that made it. The port timing was measured on the release 1.1 database in
run views-2 and again on the release 1.2 database in run signoff-8. The pins,
the abstract and the clock trees are those of release 1.0, measured in runs
signoff-4 and views-1, and the frozen checks of runs signoff-7 and signoff-8
show them unchanged.

Hand-off views
--------------

``make views`` writes the views from the routed database into
``build/views``. The make variables ``VIEWS_DB`` and ``VIEWS_DIR`` name the
database and the folder. Each Liberty view is written in a session of its
own, with only its corner's libraries loaded, from the functional constraints
without their input driving cell.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corner or mode
     - Content
   * - GDS
     - ``albula_dmr.gds``
     -
     - routed layout with the cells and macros merged
   * - LEF
     - ``albula_dmr.lef``
     -
     - abstract with the signal pins on their edges and the M9 supply straps
       as pins
   * - Liberty
     - ``albula_dmr_ss.lib``, ``albula_dmr_ff.lib``
     - SS (0.63 V, 100 C), FF (0.77 V, 0 C); ``func``
     - timing model of the block
   * - netlist
     - ``albula_dmr.v``
     -
     - gate-level Verilog with the scan chains, without fill and tap cells
   * - SPEF
     - ``albula_dmr_ss.spef``, ``albula_dmr_ff.spef``
     - SS, FF
     - parasitics extracted from the routed database
   * - SDC
     - ``albula_dmr.func.sdc``, ``albula_dmr.shift.sdc``
     - ``func``, ``shift``
     - the block's constraints as read on the routed database
   * - spare cells
     - ``albula_dmr.spares.tsv``
     -
     - every spare cell with its cluster, master, place, orientation, use
       (free, used or tie) and the nets of its output and inputs

The kit has one set of extraction rules, so the two SPEF files are equal. They
carry no via resistance. Sign-off extracts with via resistance, and the port
slack of the two extractions differs by at most 4.7 ps (run views-1).

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make views``
     - builds every view above
   * - ``make check-views``
     - reads the views back as the top level will and ends with
       ``views check: PASS`` or ``views check: FAIL``
   * - ``make check-views-fault``
     - the same check on the LEF with one pin moved, expected to fail

``make check-views`` compares the LEF with the routed database (size, pins
by name, direction, use, layer and shape, obstructions), links the netlist
against the cell and macro libraries, and links a small top
(``checks/views_top.v``) that instantiates the block from its LEF and
Liberty. At each corner it times that top with the neighbours' budgets
(``checks/views_top.sdc``) and compares the slack of every port group with
the flat timing of the routed database. The two must agree within 5 ps.

Abstract
--------

The LEF macro is a block of 268.920 by 134.460 um with its origin at the
lower left corner of the die. M1 to M8 are obstructed over the whole die, so
the top level routes no signal across the block. M9 carries no obstruction.
Its only shapes are the supply pins, which are the block's M9 straps.

.. list-table::
   :header-rows: 1

   * - Pin
     - Layer
     - Straps
     - Width
     - Pitch
     - First strap (left edge)
   * - ``VSS``
     - M9
     - 21
     - 1.6 um
     - 12.5 um
     - x = 5.36 um
   * - ``VDD``
     - M9
     - 21
     - 1.6 um
     - 12.5 um
     - x = 8.96 um

Every strap runs from y = 2.151 um to y = 132.309 um.

Pins
----

The signal pins are placed on the west, east and north edges (run
signoff-4). Side pins are 0.4 by 0.024 um on M4, north pins 0.024 by 0.4 um
on M5.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Span
     - Pitch
     - Order
   * - west
     - 33, ``pix_in_*``
     - M4
     - y = 89.484 to 131.628 um
     - 1.056 to 2.16 um, the height of each bit's slice row
     - from north to south: ``pix_in_data[29:20]`` (R, MSB first), then
       ``[19:10]`` (G), ``[9:0]`` (B), ``pix_in_valid``,
       ``pix_in_line_start``, ``pix_in_frame_start``
   * - east
     - 39, ``pix_out_*``
     - M4
     - y = 89.484 to 131.916 um
     - 0.816 to 2.16 um, the height of each bit's slice row
     - from north to south: ``pix_out_data[35:24]`` (R), ``[23:12]`` (G),
       ``[11:0]`` (B), ``pix_out_valid``, ``pix_out_line_start``,
       ``pix_out_frame_start``
   * - north
     - 136
     - M5
     - x = 108.540 to 160.380 um
     - 0.384 um
     - from west to east: ``scan_in[0:7]``, ``scan_en``, ``scan_mode``,
       ``s_axi_awaddr[0:15]``, ``s_axi_awready``, ``s_axi_awvalid``,
       ``s_axi_wdata[0:31]``, ``s_axi_wready``, ``s_axi_wstrb[0:3]``,
       ``s_axi_wvalid``, ``s_axi_bready``, ``s_axi_bresp[0:1]``,
       ``s_axi_bvalid``, ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``,
       ``s_axi_araddr[0:15]``, ``s_axi_arready``, ``s_axi_arvalid``,
       ``s_axi_rdata[0:31]``, ``s_axi_rready``, ``s_axi_rresp[0:1]``,
       ``s_axi_rvalid``, ``scan_out[0:7]``
   * - south
     - none
     -
     -
     -
     - the macro row lies along this edge

Port timing
-----------

The block is timed with the following conditions at its pins. Each external
delay counts from the mean clock arrival at the block's registers, so the
neighbours' registers must be clocked at that arrival (section Clocks). The
neighbours must meet these budgets.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay
   * - ``pix_in_*``
     - ``clk``
     - input 356 ps
   * - ``pix_out_*``
     - ``clk``
     - output 400 ps
   * - ``s_axi_*``
     - ``axi_clk``
     - input and output 980 ps
   * - ``scan_*`` in ``func``
     - ``clk``
     - input and output 444 ps
   * - ``scan_*`` in ``shift``
     - ``clk``
     - input and output 2.0 ns
   * - ``rst_n``, ``axi_rst_n`` in ``func``
     - ``clk``, ``axi_clk``
     - asynchronous, bounded to one ``clk`` period
   * - ``rst_n``, ``axi_rst_n`` in ``shift``
     - ``clk``, ``axi_clk``
     - input 2.0 ns, as the scan inputs

Every input is driven through a BUFx4 cell and every output drives 5 fF. Setup
uncertainty is 27 ps and hold uncertainty 8 ps on both clocks.

The Liberty models give the following slack at these budgets, read at the
small top of ``make check-views`` on the release 1.1 database (run views-2).
The flat timing of the routed database agrees with each figure within 1.0 ps.

.. list-table::
   :header-rows: 1

   * - Port group
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - pixel inputs
     - +282.4 ps
     - +71.8 ps
     - +404.8 ps
     - +21.7 ps
   * - pixel outputs
     - +278.6 ps
     - +62.1 ps
     - +370.5 ps
     - +25.8 ps
   * - AXI inputs
     - +367.3 ps
     - +35.3 ps
     - +563.8 ps
     - +9.7 ps
   * - AXI outputs
     - +489.8 ps
     - +104.9 ps
     - +643.3 ps
     - +43.5 ps
   * - resets
     - +682.5 ps
     - no check
     - +773.2 ps
     - no check
   * - scan inputs (``func``)
     - +208.7 ps
     - +52.9 ps
     - +314.4 ps
     - +17.9 ps
   * - scan outputs (``func``)
     - +123.8 ps
     - +84.2 ps
     - +252.6 ps
     - +36.3 ps

On the release 1.2 database (run signoff-8) every figure of the table is
within 0.2 ps of these, except the reset setup, which is 1.1 ps higher at
SS and 0.5 ps higher at FF.

Against run views-1 (release 1.0 before its ECO) the reset setup slack is
46 ps lower at SS and 20 ps lower at FF, from the 48 hold buffers that the
ECO of release 1.0 put on the path from ``axi_rst_n`` (run eco-2) and the
load that the ECO of release 1.1 adds on the ``rst_n`` net. Every other group
moved by 2.3 ps or less.

The worst arcs of each group in the models are listed below, at the clock
pin's slew of that top (27 to 29 ps at SS, 13 to 14 ps at FF), 5 fF of load
and the top's 5% derates (run views-2). Setup and hold count from the edge at the block's
``clk`` or ``axi_clk`` pin, and a negative figure means that the internal
clock latency exceeds the data path.

.. list-table::
   :header-rows: 1

   * - Port group
     - SS
     - FF
   * - pixel inputs, setup and hold
     - 31.7 ps, 76.9 ps
     - -11.2 ps, 64.1 ps
   * - AXI inputs, setup and hold
     - 202.6 ps, 129.9 ps
     - 90.6 ps, 83.5 ps
   * - resets, setup
     - -12.5 ps
     - -23.7 ps
   * - scan inputs, setup and hold
     - 16.9 ps, 96.0 ps
     - -9.0 ps, 68.0 ps
   * - pixel outputs, clock to output (min to max)
     - 260.6 to 338.9 ps
     - 145.4 to 184.6 ps
   * - AXI outputs, clock to output
     - 310.6 to 453.1 ps
     - 166.3 to 228.2 ps
   * - scan outputs, clock to output
     - 290.1 to 449.8 ps
     - 159.5 to 258.5 ps

The models are read as follows:

- The setup and hold arcs contain the block's own 5% derates. The clock to
  output arcs are nominal, so the top's 5% cell derate must apply to the
  block's instance, as a global derate does. No cell-check derate may be set
  on it.
- On the outputs, a model's slack is up to 32 ps (SS) and 19 ps (FF) below
  the port slack of the block's sign-off report (run signoff-4). Sign-off
  counts the budgets from one register near the mean arrival, and credits the
  clock path that this register shares with the port registers. The
  neighbours share no part of the block's tree, so the models leave that
  credit out, and their figures are the ones that hold at the top.
- The reset arcs contain the clock latency of the synchronizers. The reset
  pins are therefore timed at the top as inputs of their own clock. A bound
  without clock latency, as in the block's own constraints, would read about
  one insertion delay (160 ps at SS) too well.
- ``scan_en`` and ``scan_mode`` are held low in ``func`` and have no arcs.
  The unused address bits ``s_axi_awaddr[1:0]`` and ``s_axi_araddr[1:0]``,
  the strobes ``s_axi_wstrb`` and the constant ``s_axi_bresp[0]`` and
  ``s_axi_rresp[0]`` have none either.
- The ``shift`` mode has no model. It is timed at the top with the netlist,
  the SPEF and ``albula_dmr.shift.sdc``.
- The hold slack of the AXI inputs at FF is 9.7 ps. Skew between
  ``axi_clk`` at the MCU's registers and at the block's registers counts
  against it in full.

Clocks
------

Both clocks must come from one source with aligned rising edges, ``axi_clk``
at half the rate of ``clk``, so that every rising edge of ``axi_clk`` falls on
a rising edge of ``clk``. Paths between the two domains are single-cycle paths
without synchronizers, timed with both clocks defined at the block pins and no
skew between them. The top level must therefore deliver the two clocks to the
block balanced. Skew between them at the pins counts directly against the
setup and hold margins of these paths. The insertion delay of each tree
inside the block, from its pin to the register clock pins, measured on the
routed database with extracted parasitics and the pins driven by a BUFx4
cell (run signoff-4, ``make check-clocks``), is:

.. list-table::
   :header-rows: 1

   * - Tree
     - SS, min to max (mean)
     - FF, min to max (mean)
   * - ``clk``
     - 173.6 to 199.3 ps (183.2 ps)
     - 99.6 to 116.6 ps (107.3 ps)
   * - ``axi_clk``
     - 186.1 to 187.8 ps (186.8 ps)
     - 107.8 to 109.1 ps (108.6 ps)

The mean arrivals of the two trees differ by 3.6 ps at SS and 1.3 ps at FF,
so two clocks balanced at the block pins stay balanced at the registers. The
views check measured the same means (run views-1).

The top's tree must clock the neighbours' port registers at the block pin's
arrival plus the mean insertion delay of the table, since the port budgets
count from that mean. The Liberty models also carry the insertion delay, as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of each clock pin.
These are nominal, without derates, and read from the pin at zero slew (run
views-1):

.. list-table::
   :header-rows: 1

   * - Tree
     - SS, min to max
     - FF, min to max
   * - ``clk``
     - 150.3 to 186.0 ps
     - 89.7 to 113.0 ps
   * - ``axi_clk``
     - 176.9 to 184.8 ps
     - 103.6 to 107.7 ps

Their range spans more sinks and other conditions than the table above, and
its middle lies up to 15 ps from the registers' mean, so the top balances to
the mean of the table.

Resets
------

Both resets are active low and may be asserted and released asynchronously,
in any order. Each must be held for at least its minimum length, given in the
Albula-DMR interface specification, section Resets. The resets act
synchronously after their synchronizers, so both clocks must run while a
reset is held. The lag from a reset pin to the core and the AXI ready outputs
is given in the same section.

Scan
----

The block has eight scan chains, from ``scan_in[i]`` to ``scan_out[i]``, with
``scan_en`` as the shift enable and ``scan_mode`` as the test mode. Shift is
timed at 200 MHz on both clocks, and both clocks must be pulsed in shift
because the chains cross between the two trees through lockup latches. With
``scan_mode`` high the reset synchronizers are bypassed, so the tester drives
the reset pins directly, as test inputs. In
functional operation ``scan_en`` and ``scan_mode`` are tied low. Capture at
speed is not signed off.

The tester may switch ``scan_en`` between shift and capture cycles at the
shift clock. It has 2 ns of the 5 ns cycle on the pin, and the block's tree to
every scan flop, clock gate and macro chip enable takes the rest, with
+1,588.8 ps of setup at SS and +16.3 ps of hold at FF (run signoff-7,
``make check-scan-enable``). ``scan_mode`` must be steady for the whole test.
With ``scan_mode`` high the reset pins are test inputs of their own clock,
with the same 2 ns as the scan inputs.

.. list-table::
   :header-rows: 1

   * - Chains
     - Scan flops each
     - Lockup latch
   * - 0, 1
     - 922
     - none
   * - 2, 3, 4, 7
     - 921
     - none
   * - 5, 6
     - 921
     - one, where the chain passes from ``clk`` to ``axi_clk``

A full load therefore takes 922 shift cycles (run signoff-4,
``make scan-routed``). The memories keep their contents through a shift,
but a capture cycle can write them, so the MCU must load them again after a
scan test.

Pixel latency
-------------

A pixel and its flags leave the block 13 ``clk`` cycles after they enter,
corrected or not. The timing controller matches this with a sync delay of 13
cycles.

Power grid
----------

M8 and M9 carry the chip grid. The block contains its own M8 and M9 straps
and exposes its M9 straps as its VDD and VSS pins (section Abstract). The
chip grid's M8 ends at the block's edge, where M8 is obstructed, and the
chip grid's M9 straps over the block must lie on the block's M9 pins. The
chip's bump pitch for the feed points is to be stated by the chip level. The
block's IR analysis assumes one feed point per bump on the M9 straps, at a
pitch of 50 um for each rail. The chip level must confirm this pitch, and the
block's analysis is repeated if it differs.

The static IR drop is shared between the levels. The block takes up to 3% of
the supply on each rail, from its M9 pins to its cells. With the feed above,
its drop is 2.61% (16.4 mV) on VDD and 1.39% (8.76 mV) on VSS (runs
signoff-4 and signoff-7). The chip level's own drop from the bumps to those pins adds to it
and must fit in the rest of the chip's budget.

The block draws 45.2 mW on the sign-off workload at SS, of which the macros
draw 28.4 mW (run signoff-7, 0.01 mW more than release 1.0). This is an estimate, because the macros have a
typical view only. The IR analysis counts the macros at the following power,
which is an estimate at one access per cycle. A macro whose Liberty view gives
a higher figure is counted at that figure.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Power each
   * - ``fakeram_256x128``
     - 8
     - 2.5 mW
   * - ``fakeram7_64x256``
     - 1
     - 3 mW

Release 1.1
-----------

Release 1.1 adds the read-only register ``ID`` at 0x0018, which reads
0xD3A1_0011 (product code 0xD3A1, revision 1.1), so that firmware can tell
which release it talks to. Release 1.0 answers 0x0018 with SLVERR. The
revision bits come from eight pairs of a ``TIEHIx1`` and a ``TIELOx1`` cell
placed side by side in one row (``id_revision_<n>_high`` and
``id_revision_<n>_low`` for bit n), near x = 168 to 170 um, y = 122 to
125 um, so a later metal-only change can give a new revision (Albula-DMR
specification, section Identification).

Spare cells stand in 39 clusters of 16 cells, 624 cells in all, for later
metal-only fixes. Each cluster holds two INVx1, two BUFx2, two NAND2x1, two
NOR2x1, one AOI21x1, one OAI21x1 (SLVT) and one OAI22x1 (with an inverter, a
2:1 mux) in RVT, one SDFHx1 in LVT, and four TIELOx1 cells that hold every
input low, clock pins included. The outputs are open. ``albula_dmr.spares.tsv``
lists every cell with its place and tie nets. The cluster centres are:

.. list-table::
   :header-rows: 1

   * - Area
     - Clusters
     - Centres (um)
   * - datapath band, lower row
     - 10
     - x = 15, 42, 69, 96, 121, 148, 174, 200, 227, 254 at y = 94 to 98
   * - datapath band, upper row
     - 10
     - x = 15, 50, 69, 96, 122, 148, 174, 200, 227, 254 at y = 121
   * - west of the line buffer
     - 3
     - x = 11, y = 16, 44, 72
   * - above the line buffer
     - 4
     - x = 29 and 46, y = 58 and 77
   * - channels between macro pairs
     - 12
     - x = 81, 134, 187, 240, each at y = 16, 44, 72

A spare is used by a change of the metal layers alone: the wiring from its
tie cell to the input is removed and the new connections are drawn from V1
upward. The layers that such a change may redraw are given in the
specification, section Identification.

Release 1.2
-----------

Release 1.2 answers a write to ``CONFIG`` or ``ID`` with SLVERR and leaves
both unchanged, and ``ID`` reads 0xD3A1_0012. The interface specification,
section Registers, gives the answers of releases 1.0, 1.1 and 1.2 to the
accesses that differ. The change was made in the metal layers alone: the
revision bits 0 and 1 moved to their other tie cell, and 13 spare cells of
the two clusters nearest the AXI interface took the new logic (Albula-DMR
specification, section Metal-only ECO). The release 1.1 inverter
``id_take_n_gate`` (x = 169.4 um, y = 124.2 um) is now unused, its input tied
low, and can serve as a spare inverter. 611 spare cells in 39 clusters remain
free. ``albula_dmr.spares.tsv`` marks each spare as free, used or tie.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Cells used
     - Function
   * - ``spare_15`` (x = 147 to 149 um, y = 120 to 122 um)
     - both NAND2, both NOR2, the OAI21 and the OAI22 (each as a NAND2)
     - address decode of word 5, the core's running taps
   * - ``spare_16`` (x = 172 to 176 um, y = 120 to 122 um)
     - both NAND2, both NOR2, the OAI22 (as a NAND2), the AOI21 and one
       inverter
     - the rest of word 5, the write request, the ID read take and the error

The mask layers that differ between the release 1.1 and 1.2 GDS files are
M2 to M7 and V1 to V6 (run signoff-8, ``make check-masks``). M1, every layer
below it, M8, M9 and the supply wiring are those of release 1.1.

Estimates from the memories' views
----------------------------------

The memories have one typical timing and power view, which every corner
reads. The following rest on it and are estimates:

- the block's power on the workload (45.2 mW, of which 28.4 mW in the
  macros) and the static IR drop (run signoff-7);
- the internal paths that start or end at a memory, which sign-off times with
  a 10% derate on the memories in place of 5%, and the block's setup slack
  of +53.0 ps at SS that includes them (run signoff-7).

No port path starts or ends at a memory (run views-1), so the port figures
of the models above do not rest on the memories' views.

MCU load sequence
-----------------

The memories can be written only while the engine is disabled and idle
(Albula-DMR interface specification, section Registers, subsection
Memories). The registers named below are described in section Registers,
and the engine's readiness in section Pixel stream, subsection Ready.

1. Read ``ID`` to find the release. A read that answers SLVERR means
   release 1.0, 0xD3A1_0011 release 1.1 and 0xD3A1_0012 release 1.2. Only
   release 1.2 answers a write to ``CONFIG`` or ``ID`` with SLVERR.
2. Clear ``CTRL.ENABLE`` and wait until ``STATUS.BUSY`` reads 0.
3. Load the control-grid and exception memories, each word as four writes
   ending with lane 3.
4. Write ``FRAME_WIDTH``, ``FRAME_HEIGHT``, ``EXC_COUNT``, ``GRAY_NODE`` and
   ``RECIP``.
5. Write ``CTRL`` with ``UPDATE`` and ``ENABLE`` set.
6. Wait until ``STATUS.READY`` reads 1.

The first frame start after that copies the new settings and is corrected. A
frame start that comes before ``READY`` passes uncorrected and sets
``STATUS.FRAME_UNCORRECTED``.
