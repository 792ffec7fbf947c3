Albula-DMR integration notes
============================

Albula-DMR is delivered to the DDIC top level as one hardened ASAP7 block,
``albula_dmr``. It sits in the pixel path between the decompression stage on
its west side and dither and gamma on its east side, and it is loaded by the
chip's MCU over AXI4-Lite on its north side. Its ports and registers are
specified in the Albula-DMR interface specification, and its floorplan and
clocking in the Albula-DMR specification.

This is release 1.2.1, which recovers power. It has the function, the
ports, the pins and their order, the outline and the ID (0xD3A1_0012) of
release 1.2, and it is synthesized and laid out anew on the floorplan of
release 1.2 (section Release 1.2.1 below). Nothing changes at the pins. The
frozen check of sign-off found the ports, the pin shapes, the pin order and
the outline equal to those of the release 1.2 database (run signoff-11). The
block draws 17.14 mW on the sign-off workload, against 45.21 mW in release
1.2 (section Power).

Every cell and signal wire of the layout is new, and so is every view. The
chip must take the views of release 1.2.1 together, the GDS and the netlist
included, and must not mix them with those of release 1.2. ``ID`` reads
0xD3A1_0012 in both releases, so firmware cannot tell release 1.2 from
release 1.2.1, and the chip level tells them apart by the views that it
takes.

Every figure below names the run that made it. Run signoff-10 is the
``make signoff`` on the release 1.2.1 layout, with the views check, the
clock check and the scan test that it runs, and run signoff-11 repeats its
sign-off on the same layout, the frozen check included. Figures of earlier
releases are marked as such. Run signoff-8 is on release 1.2, runs signoff-7 and
views-2 on release 1.1, and runs signoff-4 and views-1 on release 1.0.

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

The kit has one set of extraction rules, so the two SPEF files hold the same
extraction. In release 1.2.1 they differ in 217 lines, where a few values
differ slightly or stand in another order. They carry no via resistance.
Sign-off extracts with via resistance. On release 1.0 the port slack of the
two extractions differed by at most 4.7 ps (run views-1), and this was not
measured again for release 1.2.1.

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
Its only shapes are the supply pins, which are the block's M9 straps. The
figures of this section are read from the LEF of release 1.2.1 (run
signoff-10) and equal those of release 1.2.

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

The signal pins are placed on the west, east and north edges as in release
1.0 (run signoff-4), and the frozen check of run signoff-11 found them
unchanged in release 1.2.1. Side pins are 0.4 by 0.024 um on M4, north pins
0.024 by 0.4 um on M5.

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

The Liberty models of release 1.2.1 give the following slack at these
budgets, read at the small top of ``make check-views`` (run signoff-10). The
flat timing of the routed database agrees with each figure within 1.1 ps, the
largest gap being the setup of the pixel outputs at SS.

.. list-table::
   :header-rows: 1

   * - Port group
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - pixel inputs
     - +271.6 ps
     - +88.0 ps
     - +395.8 ps
     - +27.4 ps
   * - pixel outputs
     - +202.7 ps
     - +97.0 ps
     - +340.3 ps
     - +39.8 ps
   * - AXI inputs
     - +250.0 ps
     - +33.5 ps
     - +512.8 ps
     - +10.7 ps
   * - AXI outputs
     - +477.4 ps
     - +106.9 ps
     - +636.0 ps
     - +45.0 ps
   * - resets
     - +716.7 ps
     - no check
     - +784.9 ps
     - no check
   * - scan inputs (``func``)
     - +204.7 ps
     - +52.6 ps
     - +309.6 ps
     - +14.3 ps
   * - scan outputs (``func``)
     - +94.4 ps
     - +106.5 ps
     - +239.6 ps
     - +42.8 ps

On the release 1.2 database every figure lay within 0.2 ps of those of release
1.1 (run views-2), except the reset setup, which was 1.1 ps higher at SS and
0.5 ps higher at FF (run signoff-8). Against release 1.2 the setup slack of
the AXI inputs is 117 ps lower at SS and 51 ps lower at FF, that of the pixel
outputs 76 ps and 30 ps lower, and that of the scan outputs 29 ps and 13 ps
lower. The hold slack of the pixel outputs rose by 35 ps at SS and 14 ps at
FF, that of the scan outputs by 22 ps and about 7 ps, and the reset setup
slack by 33 ps and 11 ps. Every other figure moved by 16 ps or less.

The worst arcs of each group in the models of both releases are listed
below. ``make report-port-arcs`` read them at the same small top, for
release 1.2 on views built from its release commit, whose layout is that of
run signoff-8, and for release 1.2.1 on the views of run signoff-10. They are
taken at the clock pins' slew of that top, 5 fF of load and the top's 5%
derates. In release 1.2.1 the slew is 27.9 to 29.7 ps on ``clk`` and 14.5 to
15.0 ps on ``axi_clk`` at SS, and 13.6 to 14.3 ps and 7.1 to 7.3 ps at FF.
Release 1.2 lies within 0.8 ps of these. Setup and hold count from the edge at
the block's ``clk`` or ``axi_clk`` pin, and a negative figure means that the
internal clock latency exceeds the data path.

.. list-table::
   :header-rows: 1

   * - Port group
     - SS, release 1.2
     - SS, release 1.2.1
     - FF, release 1.2
     - FF, release 1.2.1
   * - pixel inputs, setup and hold
     - 31.7 ps, 76.9 ps
     - 53.0 ps, 51.8 ps
     - -11.2 ps, 64.1 ps
     - 1.8 ps, 52.3 ps
   * - AXI inputs, setup and hold
     - 202.7 ps, 129.9 ps
     - 321.1 ps, 131.5 ps
     - 90.7 ps, 83.5 ps
     - 142.2 ps, 82.5 ps
   * - resets, setup
     - -13.7 ps
     - -36.1 ps
     - -24.2 ps
     - -31.3 ps
   * - scan inputs, setup and hold
     - 16.9 ps, 96.1 ps
     - 31.4 ps, 87.5 ps
     - -9.0 ps, 68.1 ps
     - -0.2 ps, 65.6 ps
   * - pixel outputs, clock to output (min to max)
     - 260.6 to 338.9 ps
     - 284.9 to 406.0 ps
     - 145.4 to 184.6 ps
     - 155.3 to 208.9 ps
   * - AXI outputs, clock to output
     - 310.6 to 453.1 ps
     - 312.8 to 465.2 ps
     - 166.3 to 228.1 ps
     - 167.9 to 235.4 ps
   * - scan outputs, clock to output
     - 290.1 to 449.8 ps
     - 302.0 to 470.3 ps
     - 159.5 to 258.5 ps
     - 162.1 to 265.5 ps

The largest changes are on the pixel outputs and the AXI inputs. The clock
to output maximum of the pixel outputs rose from 338.9 to 406.0 ps at SS and
from 184.6 to 208.9 ps at FF, and its worst pin is now ``pix_out_valid``. The
setup of the AXI inputs, worst at ``s_axi_arvalid`` in both releases, rose
from 202.7 to 321.1 ps at SS and from 90.7 to 142.2 ps at FF. The setup of
the pixel inputs at FF rose from -11.2 to +1.8 ps, so these inputs, which
could arrive up to 11.2 ps after the clock edge at the pin in release 1.2,
must now arrive 1.8 ps before it. A higher setup or clock to output figure
takes that much more of the neighbour's share of the budget, and the slack
table above gives what is left. The hold of the pixel inputs fell from 76.9
to 51.8 ps at SS and from 64.1 to 52.3 ps at FF.

The models are read as follows:

- The setup and hold arcs contain the block's own 5% derates. The clock to
  output arcs are nominal, so the top's 5% cell derate must apply to the
  block's instance, as a global derate does. No cell-check derate may be set
  on it.
- On the outputs, a model's slack is up to 20.7 ps (SS) and 11.2 ps (FF)
  below the port slack that the block's own constraints give on the routed
  database, both on the AXI outputs (run signoff-10, ``make check-views``).
  Sign-off and those constraints count the budgets from one register near
  the mean arrival, and credit the clock path that this register shares with
  the port registers. The neighbours share no part of the block's tree, so
  the models leave that credit out, and their figures are the ones that hold
  at the top.
- The reset arcs contain the clock latency of the synchronizers. The reset
  pins are therefore timed at the top as inputs of their own clock. A bound
  without clock latency, as in the block's own constraints, would read about
  one insertion delay (section Clocks) too well.
- ``scan_en`` and ``scan_mode`` are held low in ``func`` and have no arcs.
  The unused address bits ``s_axi_awaddr[1:0]`` and ``s_axi_araddr[1:0]``,
  the strobes ``s_axi_wstrb`` and the constant ``s_axi_bresp[0]`` and
  ``s_axi_rresp[0]`` have none either (run signoff-10).
- The ``shift`` mode has no model. It is timed at the top with the netlist,
  the SPEF and ``albula_dmr.shift.sdc``.
- The hold slack of the AXI inputs at FF is 10.7 ps (run signoff-10). Skew
  between ``axi_clk`` at the MCU's registers and at the block's registers
  counts against it in full.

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
cell (run signoff-10, ``make check-clocks``), is:

.. list-table::
   :header-rows: 1

   * - Tree
     - Register sinks
     - SS, min to max (mean)
     - Skew, SS
     - FF, min to max (mean)
     - Skew, FF
   * - ``clk``
     - 7,271
     - 162.5 to 210.5 ps (174.0 ps)
     - 48.0 ps
     - 93.7 to 120.5 ps (102.5 ps)
     - 26.8 ps
   * - ``axi_clk``
     - 108
     - 186.2 to 187.4 ps (187.0 ps)
     - 1.2 ps
     - 107.9 to 109.5 ps (108.7 ps)
     - 1.6 ps

The ``clk`` tree is new with the layout. Its mean arrival is 9.2 ps earlier
at SS and 4.8 ps earlier at FF than the 183.2 ps and 107.3 ps of the release
1.0 tree that releases 1.1 and 1.2 kept (run signoff-4), so the top's tree
must be balanced again to the new means. The ``axi_clk`` means moved by
0.2 ps at SS and 0.1 ps at FF. The views check of run signoff-10 measured the
same means.

The mean arrivals of the two trees differ by 13.0 ps at SS and 6.3 ps at FF,
``axi_clk`` being the later, where release 1.2 had 3.6 ps and 1.3 ps (run
signoff-4). The paths between the two domains inside the block are timed
with the trees as built, so the top still delivers the two clocks balanced at
the block pins.

Every port register lies within the specification's limit of 30 ps from the
mean of its tree (run signoff-10, ``make check-clocks``):

.. list-table::
   :header-rows: 1

   * - Port registers
     - Tree
     - Count
     - Farthest from the mean, SS
     - Farthest from the mean, FF
   * - pixel inputs (``u_pixel_pipe.rank1_*``)
     - ``clk``
     - 33
     - +11.4 ps
     - +9.2 ps
   * - pixel outputs (``u_pixel_pipe.*rank13_*``)
     - ``clk``
     - 39
     - +5.9 ps
     - +4.1 ps
   * - AXI inputs
     - ``axi_clk``
     - 105
     - -0.8 ps
     - -0.8 ps
   * - AXI outputs
     - ``axi_clk``
     - 39
     - -0.8 ps
     - -0.8 ps

The top's tree must clock the neighbours' port registers at the block pin's
arrival plus the mean insertion delay of the first table, since the port
budgets count from that mean. The Liberty models also carry the insertion
delay, as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of each
clock pin. These are nominal, without derates, and read from the pin at zero
slew (views of run signoff-10):

.. list-table::
   :header-rows: 1

   * - Tree
     - SS, min to max
     - FF, min to max
   * - ``clk``
     - 139.1 to 198.4 ps
     - 83.3 to 117.3 ps
   * - ``axi_clk``
     - 176.7 to 184.4 ps
     - 103.6 to 108.2 ps

They cover other sinks and conditions than the register sinks of the first
table, and their middle lies up to 6.5 ps from the registers' mean, so the
top balances to the mean of that table.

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
+1,754.5 ps of setup at SS and +28.1 ps of hold at FF (run signoff-10,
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

The chains hold 7,370 scan flops in all, and a full load therefore takes 922
shift cycles (run signoff-10, ``make scan-routed``). The 39 spare flip-flops
are in no chain (section Spare cells). The memories keep their contents
through a shift, but a capture cycle can write them, so the MCU must load
them again after a scan test.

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
pitch of 50 um for each rail, which places 18 feed points on VDD and 15 on
VSS (run signoff-10, ``make check-feed-points``). The straps and the pitch
are those of release 1.2. The chip level must confirm this pitch, and the
block's analysis is repeated if it differs.

The static IR drop is shared between the levels. The block takes up to 3% of
the supply on each rail, from its M9 pins to its cells. On the workload the
gated macros draw far less than at one access per cycle, so sign-off judges
the drop in its ``ir`` variant, which adds each macro's figure of the table
below to the macro's Liberty power on the workload. Each macro then counts at
no less than its figure. The ``ir`` variant draws 40.14 mW in all, which is
not the block's power (run signoff-10).

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Power each, an estimate at one access per cycle
   * - ``fakeram_256x128``
     - 8
     - 2.5 mW
   * - ``fakeram7_64x256``
     - 1
     - 3 mW

With the feed above the block's drop is:

.. list-table::
   :header-rows: 1

   * - Analysis
     - VDD
     - VSS
   * - release 1.2.1, ``ir`` variant (run signoff-10)
     - 2.45% (15.4 mV)
     - 1.34% (8.46 mV)
   * - release 1.2.1, workload (run signoff-10)
     - 2.10% (13.2 mV)
     - 1.20% (7.57 mV)
   * - releases 1.0 and 1.1, each macro at the higher of its figure and its
       Liberty power (runs signoff-4 and signoff-7)
     - 2.61% (16.4 mV)
     - 1.39% (8.76 mV)

The figure of the ``ir`` variant is the block's share. The chip level's own
drop from the bumps to the block's pins adds to it and must fit in the rest
of the chip's budget.

Power
-----

The block draws 17.14 mW on the sign-off workload at SS (0.63 V, 100 C),
against 45.21 mW in release 1.2. Nearly all of the saving is in the macros,
whose clocks now run only in the cycles that access them. The figures are
those of sign-off's workload variant. They are estimates, because the macros
have a typical view only.

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.2 (run signoff-8)
     - Release 1.2.1 (run signoff-10)
   * - macros
     - 28.425 mW
     - 1.558 mW
   * - clock
     - 2.296 mW
     - 2.120 mW
   * - sequential
     - 7.185 mW
     - 6.981 mW
   * - combinational
     - 7.305 mW
     - 6.476 mW
   * - block on the workload
     - 45.21 mW
     - 17.14 mW
   * - leakage at SS, included above
     - 1.737 mW
     - 1.455 mW

With the clocks stopped the block draws its leakage alone, 1.455 mW at SS
(run signoff-10). A stage of the flow after routing raised cells whose paths
had slack to spare to a higher threshold voltage, which gives the following
mix of the placed standard cells, spares included and fill, decap and tap
cells left out:

.. list-table::
   :header-rows: 1

   * - Threshold voltage
     - Release 1.2 (run signoff-8)
     - Release 1.2.1 (run signoff-10)
   * - SLVT
     - 6,343 (17.63%)
     - 1,771 (4.98%)
   * - LVT
     - 10,484 (29.14%)
     - 10,301 (28.94%)
   * - RVT
     - 19,156 (53.24%)
     - 23,518 (66.08%)
   * - standard cells
     - 35,983
     - 35,590

The macro clock pins toggle only in the cycles that access the macro, where
in release 1.2 they toggled twice in every cycle (run signoff-8). On the
sign-off workload they toggle as follows (run signoff-10):

.. list-table::
   :header-rows: 1

   * - Macro
     - Clock edges a ``clk`` cycle
   * - ``u_cp0`` to ``u_cp3``, each
     - 0.036
   * - ``u_cp4``, ``u_cp5``
     - 0
   * - line buffer
     - 0.068
   * - ``u_exc_even``
     - 0.015
   * - ``u_exc_odd``
     - 0.014

Note that the macros' power follows their accesses, not the clock rate. A
chip-level power analysis must therefore take the block's activity from the
block, from a simulation of its netlist or from the figures above, and must
not derive it from the rate of ``clk``.

Spare cells
-----------

The block holds 39 clusters of 16 spare cells, 624 cells in all, for later
fixes in the metal layers alone. No spare is used in release 1.2.1. Each
cluster holds two INVx1, two BUFx2, two NAND2x1, two NOR2x1, one AOI21x1, one
OAI21x1, one OAI22x1 (with an inverter, a 2:1 mux) and one SDFHx1, all RVT,
and four TIELOx1 cells that hold every input low, clock pins included. The
outputs are open, and the spare flip-flops are in no scan chain. The flow
places the clusters before global placement, each cell in the free site
nearest its cluster's centre, and fixes them (Albula-DMR specification,
section Spare cells). A cell is named ``spare_<cluster>_<cell>``.

``albula_dmr.spares.tsv`` goes with the views. It lists every spare with its
cluster, master, lower left corner, orientation, use and tie nets, and marks
468 cells free and 156 as ties (run signoff-10). The clusters lie as
follows, each position being the middle of the cluster's cells:

.. list-table::
   :header-rows: 1

   * - Area
     - Clusters
     - Positions (um)
   * - datapath band, lower row
     - ``spare_00`` to ``spare_09``
     - x = 15, 42, 68, 95, 121, 148, 174, 201, 227, 254 at y = 97 to 98
   * - datapath band, upper row
     - ``spare_10`` to ``spare_19``
     - x = 15, 42, 68, 95, 121, 148, 174, 201, 227, 254 at y = 120 to 121
   * - west of the line buffer
     - ``spare_20`` to ``spare_22``
     - x = 11, y = 16, 44, 72
   * - above the line buffer
     - ``spare_23`` to ``spare_26``
     - x = 29 and 46, y = 58 and 77
   * - channels between macro pairs
     - ``spare_27`` to ``spare_38``
     - x = 81, 134, 187, 240, each at y = 16, 44, 72

A spare is used by a change of the metal layers alone. The wiring from its
tie cell to the input is removed and the new connections are drawn from V1
upward. The spares and their tie nets are marked ``dont_touch`` in the
database, and a later change must clear that mark on the cells that it
takes. The layers that such a change may redraw are given in the Albula-DMR
specification, section Identification.

Release 1.1
-----------

Release 1.1 adds the read-only register ``ID`` at 0x0018, which reads
0xD3A1_0011 (product code 0xD3A1, revision 1.1), so that firmware can tell
which release it talks to. Release 1.0 answers 0x0018 with SLVERR. The
revision bits come from eight pairs of a ``TIEHIx1`` and a ``TIELOx1`` cell
placed side by side, with each bit's net joined to the cell that gives the
revision, so a later metal-only change can give a new revision (Albula-DMR
specification, section Identification). In the layouts of releases 1.1 and
1.2 the pair of bit n is ``id_revision_<n>_high`` and ``id_revision_<n>_low``,
near x = 168 to 170 um, y = 122 to 125 um.

Release 1.1 also added the spare clusters by its functional ECO, with the
masters that the release 1.0 netlist used most for each function, some of
them SLVT or LVT. Their places in the layouts of releases 1.1 and 1.2 differ
slightly from those of section Spare cells.

Release 1.2
-----------

Release 1.2 answers a write to ``CONFIG`` or ``ID`` with SLVERR and leaves
both unchanged, and ``ID`` reads 0xD3A1_0012. The Albula-DMR interface
specification, section Registers, gives the answers of releases 1.0, 1.1 and
1.2 to the accesses that differ. The change was made in the metal layers
alone on the routed database of release 1.1. The revision bits 0 and 1 moved
to their other tie cell, and 13 spare cells of the two clusters nearest the
AXI interface took the new logic, which left 611 spares free (Albula-DMR
specification, section Metal-only ECO). The mask layers that differ between
the release 1.1 and 1.2 GDS files are M2 to M7 and V1 to V6 (run signoff-8,
``make check-masks``).

Release 1.2.1
-------------

Release 1.2.1 has the function of release 1.2 and recovers power
(Albula-DMR specification, section Power). Its RTL is that of release 1.2
with a clock gate in each SRAM wrapper, enabled by the macro's chip enable,
so that a macro sees a clock edge only in the cycles that read or write it.
It was synthesized and laid out anew on the floorplan of release 1.2. The
flow places each macro's gate, an ICGx5, beside the macro's clock pin. A
stage after detailed routing raised cells whose paths had slack to spare
from SLVT to LVT and from LVT to RVT, to cut their leakage. The spare
clusters and the revision tie pairs are placed by the flow before global
placement.

The frozen check of sign-off compared the layout with the release 1.2
database and found no change in the ports, the pin shapes, the pin order or
the outline (run signoff-11). The cells and the signal wiring are new, and
the masks were not compared with those of release 1.2.

The revision tie pair of bit n is ``u_regfile.g_revision[<n>].u_tie.u_high``
and ``u_regfile.g_revision[<n>].u_tie.u_low``. The pairs abut in rows at
x = 134.4 to 135.3 um, y = 123.7 to 125.0 um, below the bus pins, and each
bit's net is joined to the cell that gives revision 0x12 (run signoff-10).

Estimates from the memories' views
----------------------------------

The memories have one typical timing and power view, which every corner
reads. The following rest on it and are estimates:

- the block's power on the workload (17.14 mW, of which 1.558 mW in the
  macros), its leakage and the static IR drop of both power variants (run
  signoff-10);
- the internal paths that start or end at a memory, which sign-off times with
  a 10% derate on the memories in place of 5%, and the block's setup slack at
  SS that includes them.

On release 1.0 no port path started or ended at a memory (run views-1), so
the port figures of its models did not rest on the memories' views. This was
not checked again for release 1.2.1.

MCU load sequence
-----------------

The memories can be written only while the engine is disabled and idle
(Albula-DMR interface specification, section Registers, subsection
Memories). The registers named below are described in section Registers,
and the engine's readiness in section Pixel stream, subsection Ready.

1. Read ``ID`` to find the release. A read that answers SLVERR means
   release 1.0, 0xD3A1_0011 release 1.1, and 0xD3A1_0012 release 1.2 or
   1.2.1, which behave alike at the registers. Only releases 1.2 and 1.2.1
   answer a write to ``CONFIG`` or ``ID`` with SLVERR.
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
