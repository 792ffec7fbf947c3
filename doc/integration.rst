Albula-DMR integration notes
============================

Albula-DMR is delivered to the DDIC top level as one hardened ASAP7 block,
``albula_dmr``. It sits in the pixel path between the decompression stage on
its west side and dither and gamma on its east side, and it is loaded by the
chip's MCU over AXI4-Lite on its north side. Its ports and registers are
specified in the Albula-DMR interface specification, and its floorplan and
clocking in the Albula-DMR specification.

This is release 1.8.1, which comes in four levels from one RTL. The two speed
grades are ``albula_dmr`` at 1.125 GHz and ``albula_dmr_1g25`` at 1.25 GHz, for
the panel modes up to 240 Hz (Albula-DMR specification, section Speed grades).
The compact derivative ``albula_dmr_compact`` is the 1.125 GHz grade in a
smaller outline of 3:2, for a chip with less room for the block, and it is not
pin-compatible with the grades (section Compact derivative). The low-leakage
derivative ``albula_dmr_lp`` is the 1.125 GHz grade with five wider memories
instead of nine, a drop-in for that grade with a third less leakage (section
Low-leakage derivative). Release 1.6 built and tested three and four gray
nodes, from which a derivative for a panel calibrated at fewer gray levels
would start (section Three and four gray nodes). Release 1.8 gates
``s_axi_bvalid`` and ``s_axi_rvalid`` with ``axi_rst_n``, so that both are low
throughout an AXI reset (section Resets), and all four levels are laid out anew
from that RTL on their floorplans of release 1.7. Release 1.8.1 keeps the RTL
of release 1.8 and lays the low-leakage derivative out again from its clock
tree on, and its other three levels are those of release 1.8. Both grades have
the function, the ports, the pins and their order, the outline and the ID
(0xD3A1_0012) of releases 1.2 and 1.2.1, and both are laid out anew on the
floorplan of release 1.2, so they are pin-compatible with each other and with
release 1.2. The frozen check of sign-off found the ports, the pin shapes, the
pin order and the outline of each grade equal to those of the release 1.2
database (run signoff-17). The module name in the netlist and the LEF macro
name are ``albula_dmr`` in every level, the derivative included, and the chip
level takes the views of one level as a set.

Every cell and signal wire of each layout is new, and so is every view.
The chip must take all the views of one level together, the GDS and the
netlist included, and must not mix levels or releases. ``ID`` reads
0xD3A1_0012 in release 1.2 and every later release and level, so firmware
cannot tell them apart, and the chip level tells them apart by the views that
it takes. The 1.125 GHz views are built in ``build/views/``, the 1.25 GHz
views in ``build/1g25/views/`` and those of the derivatives in
``build/compact/views/`` and ``build/lp/views/``.

Every figure below names the run that made it. Run signoff-27 is the
``make signoff`` of release 1.8.1, all four levels. Run signoff-26 is the
``make signoff`` of release 1.8, all four levels, and runs reset-1 and
release-1.8 hold its figures. Figures of runs before signoff-26 are those of
the layouts of releases 1.3 to 1.7, which release 1.8 replaces cell for cell;
the ports, pins, budgets and chains that they describe are unchanged, and
the README gives the sign-off figures of the new layouts. Run signoff-17 is the
``make signoff`` of release 1.3, both grades, with the views check, the
clock check and the scan test. Run signoff-20 is the sign-off of the
derivative with the same checks, and run compact-2 its supply drop analysis.
Run signoff-22 is the sign-off of the low-leakage derivative with the same
checks. A figure of a derivative says so, and most of them stand in its own
section. Where only one grade is given, the figure is the 1.125 GHz
grade's. Figures of earlier releases are marked as such. Run signoff-10 is on
release 1.2.1, run signoff-8 on release 1.2, runs
signoff-7 and views-2 on release 1.1, and runs signoff-4 and views-1 on
release 1.0.

Hand-off views
--------------

``make views`` writes the views from the routed database into ``build/views``,
``make views GRADE=1g25`` those of the 1.25 GHz grade into
``build/1g25/views`` and ``make views GRADE=compact`` those of the derivative
into ``build/compact/views``. Every level has the same set of views, with the
same file names. The make variables ``VIEWS_DB`` and ``VIEWS_DIR`` name
the database and the folder. Each Liberty view is written in a session of its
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
extraction. In release 1.3 they differ in 310 lines in the 1.125 GHz grade and
in 514 to 516 lines in the 1.25 GHz grade, where a few values differ in the
sixth digit or stand in another order (views of run signoff-17). The
derivative's differ in 316 lines (views of run signoff-20). They carry no
via resistance. Sign-off extracts with via resistance. On release 1.0 the port
slack of the two extractions differed by at most 4.7 ps (run views-1), and
this was not measured again for release 1.3.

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
figures of this section are read from the LEF of release 1.3, which is the
same in both grades (run signoff-17), and equal those of releases 1.2 and
1.2.1. The derivative's abstract is given in section Compact derivative.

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
1.0 (run signoff-4). The frozen check found them unchanged in release 1.2.1
(run signoff-11) and in both grades of release 1.3 (run signoff-17). Side
pins are 0.4 by 0.024 um on M4, north pins 0.024 by 0.4 um on M5. The
derivative has the same edges, order and pin sizes at other places (section
Compact derivative).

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

The block is timed with the following conditions at its pins. They are
absolute delays and the same in every level (Albula-DMR specification,
sections Speed grades and Compact derivative). Each external delay counts from
the mean clock arrival at the block's registers, so the neighbours' registers
must be clocked at that arrival (section Clocks). The neighbours must meet
these budgets.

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
   * - ``axi_rst_n`` to ``s_axi_bvalid`` and ``s_axi_rvalid`` in ``func``
     - ``axi_clk``
     - one ``axi_clk`` period less 27 ps, the output delay of 980 ps counted
       in it
   * - ``rst_n``, ``axi_rst_n`` in ``shift``
     - ``clk``, ``axi_clk``
     - input 2.0 ns, as the scan inputs

Every input is driven through a BUFx4 cell and every output drives 5 fF. Setup
uncertainty is 27 ps and hold uncertainty 8 ps on both clocks.

The Liberty models give the following slack at these budgets, read at the
small top of ``make check-views``, for the 1.125 GHz grade of release 1.3
(run signoff-17) and the 1.25 GHz grade of release 1.7 (run signoff-25).
The flat timing of the routed database agrees with each figure within
1.3 ps in the 1.125 GHz grade and 1.9 ps in the 1.25 GHz grade, the largest
gap in both being that of the scan outputs' setup.

.. list-table::
   :header-rows: 1

   * - Port group
     - Grade
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - pixel inputs
     - 1.125 GHz
     - +286.8 ps
     - +65.6 ps
     - +403.4 ps
     - +18.4 ps
   * -
     - 1.25 GHz
     - +185.9 ps
     - +69.5 ps
     - +310.2 ps
     - +20.1 ps
   * - pixel outputs
     - 1.125 GHz
     - +243.4 ps
     - +70.3 ps
     - +356.7 ps
     - +27.8 ps
   * -
     - 1.25 GHz
     - +172.8 ps
     - +61.8 ps
     - +279.1 ps
     - +24.2 ps
   * - AXI inputs
     - 1.125 GHz
     - +323.4 ps
     - +34.9 ps
     - +550.1 ps
     - +9.5 ps
   * -
     - 1.25 GHz
     - +189.9 ps
     - +35.5 ps
     - +387.9 ps
     - +7.2 ps
   * - AXI outputs
     - 1.125 GHz
     - +496.9 ps
     - +109.8 ps
     - +643.7 ps
     - +46.1 ps
   * -
     - 1.25 GHz
     - +340.4 ps
     - +104.1 ps
     - +477.0 ps
     - +43.6 ps
   * - resets
     - 1.125 GHz
     - +705.4 ps
     - no check
     - +778.9 ps
     - no check
   * -
     - 1.25 GHz
     - +581.1 ps
     - no check
     - +676.7 ps
     - no check
   * - scan inputs (``func``)
     - 1.125 GHz
     - +201.6 ps
     - +35.8 ps
     - +312.7 ps
     - +15.9 ps
   * -
     - 1.25 GHz
     - +102.1 ps
     - +55.6 ps
     - +219.1 ps
     - +18.3 ps
   * - scan outputs (``func``)
     - 1.125 GHz
     - +74.6 ps
     - +92.1 ps
     - +230.7 ps
     - +42.9 ps
   * -
     - 1.25 GHz
     - +17.0 ps
     - +95.8 ps
     - +119.3 ps
     - +40.3 ps

The budgets are the same in both grades, and the periods of the 1.25 GHz
grade are 88.9 ps (``clk``) and 177.8 ps (``axi_clk``) shorter, so its setup
slack is lower by about that much. It is 71 to 124 ps lower on the pixel
ports, the resets and the scan inputs, 133 to 167 ps lower on the AXI ports,
and 58 ps (SS) and 111 ps (FF) lower on the scan outputs. The least setup
slack of either grade is that of the scan outputs at SS in the 1.25 GHz
grade, +17.0 ps. The hold slack of the two grades differs by 9 ps or less,
except on the scan inputs at SS, where the 1.25 GHz grade has 19.8 ps more.
Its least hold slack is that of the AXI inputs at FF, +7.2 ps. Against
release 1.6 the 1.25 GHz grade's later tree gives the pixel outputs 28.8 ps
more setup at SS and 26.9 ps less hold, and the scan inputs 21.0 ps more
hold at SS.

Release 1.2.1 has the clocks of the 1.125 GHz grade (run signoff-10).
Against it, the 1.125 GHz grade has 73.4 ps (SS) and 37.3 ps (FF) more setup
slack on the AXI inputs, 40.7 ps and 16.4 ps more on the pixel outputs and
19.5 ps more on the AXI outputs at SS. The setup slack of the scan outputs
fell by 19.8 ps at SS, and the hold slack of the pixel inputs by 22.4 ps
(SS) and 9.0 ps (FF) and that of the pixel outputs by 26.7 ps and 12.0 ps.
Every other figure moved by 17 ps or less.

The worst arcs of each group in the models of both grades are listed below.
``make report-port-arcs`` read them at the same small top, on the views of
run signoff-17 and, for the 1.25 GHz grade, run signoff-25. They are taken at the clock pins' slew of that top, 5 fF of
load and the top's 5% derates. Setup and hold count from the edge at the
block's ``clk`` or ``axi_clk`` pin, and a negative figure means that the
internal clock latency exceeds the data path. The slew at the pins is:

.. list-table::
   :header-rows: 1

   * - Clock pin
     - SS, 1.125 GHz
     - SS, 1.25 GHz
     - FF, 1.125 GHz
     - FF, 1.25 GHz
   * - ``clk``
     - 28.8 to 30.6 ps
     - 44.2 to 46.0 ps
     - 14.0 to 14.7 ps
     - 20.5 to 21.2 ps
   * - ``axi_clk``
     - 14.4 to 14.8 ps
     - 14.6 to 15.1 ps
     - 7.1 to 7.3 ps
     - 7.2 to 7.4 ps

The ``clk`` pin of the 1.25 GHz grade has 10.19 fF of capacitance at SS
(9.59 fF in release 1.6), against 5.69 fF in the 1.125 GHz grade (Liberty
views of runs signoff-25 and signoff-17), so the same driver gives it the
slower edge.

.. list-table::
   :header-rows: 1

   * - Port group
     - SS, 1.125 GHz
     - SS, 1.25 GHz
     - FF, 1.125 GHz
     - FF, 1.25 GHz
   * - pixel inputs, setup and hold
     - 27.5 ps, 79.4 ps
     - 14.3 ps, 100.2 ps
     - -10.4 ps, 65.5 ps
     - -22.1 ps, 79.4 ps
   * - AXI inputs, setup and hold
     - 251.0 ps, 127.2 ps
     - 166.7 ps, 162.5 ps
     - 106.9 ps, 82.1 ps
     - 67.4 ps, 105.8 ps
   * - resets, setup
     - -35.3 ps
     - -24.9 ps
     - -29.9 ps
     - -32.7 ps
   * - scan inputs, setup and hold
     - 24.2 ps, 109.6 ps
     - 9.2 ps, 114.5 ps
     - -7.8 ps, 68.1 ps
     - -19.3 ps, 81.4 ps
   * - pixel outputs, clock to output (min to max)
     - 268.5 to 370.5 ps
     - 285.2 to 376.9 ps
     - 148.0 to 196.5 ps
     - 160.4 to 200.9 ps
   * - AXI outputs, clock to output
     - 312.3 to 442.9 ps
     - 346.5 to 457.1 ps
     - 166.9 to 226.2 ps
     - 188.2 to 236.3 ps
   * - scan outputs, clock to output
     - 298.7 to 495.3 ps
     - 329.4 to 488.8 ps
     - 167.0 to 278.5 ps
     - 183.8 to 316.7 ps

The arcs of the two grades differ by up to 84.3 ps. The trees of the
1.25 GHz grade are later (section Clocks), which accounts for much of it.
Its clock to output minimum is 12 to 34 ps higher on the pixel and AXI
outputs, and its AXI inputs have 84.3 ps (SS) and 39.5 ps (FF) less setup
and 35.3 ps and 23.7 ps more hold. The pixel inputs have a negative setup at
FF in both grades, so they may arrive up to 10.4 ps (1.125 GHz) or 22.1 ps
(1.25 GHz) after the clock edge at the pin. A higher setup or clock to
output figure takes that much more of the neighbour's share of the budget,
and the slack table above gives what is left.

Against release 1.2.1 (run signoff-10) the pixel ports moved most. The setup
of the pixel inputs at FF is negative again, as in release 1.2 (-11.2 ps),
where release 1.2.1 had +1.8 ps, and their hold at SS rose from 51.8 ps to
79.4 ps. The clock to output maximum of the pixel outputs at SS fell from
406.0 ps to 370.5 ps (1.125 GHz) and 376.9 ps (1.25 GHz, release 1.7), and
the setup of the AXI inputs at SS from 321.1 ps to 251.0 ps and 166.7 ps.

The models are read as follows:

- The setup and hold arcs contain the block's own 5% derates. The clock to
  output arcs are nominal, so the top's 5% cell derate must apply to the
  block's instance, as a global derate does. No cell-check derate may be set
  on it.
- On the outputs, a model's slack is up to 20.2 ps (SS) and 10.9 ps (FF) in
  the 1.125 GHz grade, and 26.2 ps and 14.3 ps in the 1.25 GHz grade, below
  the port slack that the block's own constraints give on the routed
  database, all on the AXI outputs (runs signoff-17 and signoff-25, ``make
  check-views``).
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
  ``s_axi_rresp[0]`` have none either, in both grades (run signoff-17).
- The ``shift`` mode has no model. It is timed at the top with the netlist,
  the SPEF and ``albula_dmr.shift.sdc``.
- The hold slack of the AXI inputs at FF is 9.5 ps in the 1.125 GHz grade
  (run signoff-17) and 7.2 ps in the 1.25 GHz grade (run signoff-25). Skew between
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
cell (``make check-clocks``), is given below for the 1.125 GHz grade of
release 1.6 (run clock-1) and the 1.25 GHz grade of release 1.7 (run
signoff-25). Macros and clock gates are not counted among the register
sinks.

.. list-table::
   :header-rows: 1

   * - Tree
     - Grade
     - Register sinks
     - SS, min to max (mean)
     - Skew, SS
     - FF, min to max (mean)
     - Skew, FF
   * - ``clk``
     - 1.125 GHz
     - 7,408
     - 171.7 to 194.0 ps (182.3 ps)
     - 22.3 ps
     - 93.4 to 117.9 ps (107.1 ps)
     - 24.5 ps
   * -
     - 1.25 GHz
     - 7,408
     - 204.3 to 233.0 ps (215.4 ps)
     - 28.7 ps
     - 119.5 to 135.2 ps (126.4 ps)
     - 15.7 ps
   * - ``axi_clk``
     - 1.125 GHz
     - 108
     - 182.8 to 184.5 ps (183.8 ps)
     - 1.7 ps
     - 105.9 to 107.7 ps (106.9 ps)
     - 1.8 ps
   * -
     - 1.25 GHz
     - 108
     - 220.6 to 222.0 ps (221.6 ps)
     - 1.5 ps
     - 128.2 to 130.1 ps (129.5 ps)
     - 1.9 ps

Each level has trees of its own, and those of the derivative are given in
section Compact derivative. Those of the 1.25 GHz grade arrive later than
those of the 1.125 GHz grade, on ``clk`` by 33.1 ps at SS and 19.3 ps at FF
and on ``axi_clk`` by 37.8 ps and 22.6 ps, so the top's tree must be
balanced to the means of the level that the chip takes. The 1.25 GHz
grade's tree of release 1.7 is held to a tighter skew (specification,
section Clock tree), and its ``clk`` mean lies 16.9 ps (SS) and 10.9 ps
(FF) later than that of release 1.6, its ``axi_clk`` mean 11.9 ps and
7.6 ps later. The means of the 1.125 GHz grade lie 8.3 ps (SS) and 4.6 ps
(FF) later on ``clk`` and 3.2 ps and 1.8 ps earlier on ``axi_clk`` than
those of release 1.2.1 (run signoff-10).

The mean arrivals of the two trees differ by 1.4 ps at SS and 0.2 ps at FF in
the 1.125 GHz grade, and by 6.2 ps and 3.1 ps in the 1.25 GHz grade.
``axi_clk`` is the later, except in the 1.125 GHz grade at FF. Release 1.2.1
had 13.0 ps and 6.3 ps (run signoff-10). The paths between the two domains
inside the block are timed with the trees as built, so the top still
delivers the two clocks balanced at the block pins.

Every register on a port path lies within the specification's limit of
30 ps from the mean of its tree, in both modes (specification, section
Clock tree). The farthest of each group lies as follows (``make
check-clocks``, runs clock-1 and signoff-25). In ``shift`` every register
counts, through ``scan_en``, and the last row gives the farthest of all.

.. list-table::
   :header-rows: 1

   * - Port registers
     - Tree
     - Count
     - SS, 1.125 GHz
     - FF, 1.125 GHz
     - SS, 1.25 GHz
     - FF, 1.25 GHz
   * - pixel inputs (``u_pixel_pipe.rank1_*``)
     - ``clk``
     - 33
     - +11.0 ps
     - +8.2 ps
     - +6.1 ps
     - +5.7 ps
   * - pixel outputs (``u_pixel_pipe.*rank13_*``)
     - ``clk``
     - 39
     - +7.0 ps
     - +4.3 ps
     - -8.9 ps
     - -6.1 ps
   * - AXI inputs
     - ``axi_clk``
     - 105
     - -0.9 ps
     - -1.1 ps
     - -1.0 ps
     - -1.3 ps
   * - AXI outputs
     - ``axi_clk``
     - 39
     - -0.8 ps
     - -0.9 ps
     - -1.0 ps
     - -1.3 ps
   * - first flops of the chains (``scan_in``)
     - ``clk``
     - 8
     - -6.7 ps
     - -7.5 ps
     - +10.5 ps
     - -4.2 ps
   * - last flops of the chains (``scan_out``)
     - ``clk``, ``axi_clk``
     - 6, 2
     - +8.6 ps
     - +4.3 ps
     - +17.6 ps
     - +8.8 ps
   * - every register, ``shift``
     - ``clk``
     - 7,408
     - +11.7 ps
     - -13.7 ps
     - +17.6 ps
     - +8.8 ps

Sign-off reads a port register skew of 14.3 ps in the 1.125 GHz grade (run
signoff-17) and 17.6 ps in the 1.25 GHz grade (run signoff-25), where
release 1.6 read 34.4 ps, as the scan chain ends behind control macro 0's
clock gate lay that far from the mean (run clock-1).

The top's tree must clock the neighbours' port registers at the block pin's
arrival plus the mean insertion delay of the first table, since the port
budgets count from that mean. The Liberty models also carry the insertion
delay, as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of each
clock pin. These are nominal, without derates, and read from the pin at zero
slew (views of runs signoff-17 and, for the 1.25 GHz grade, signoff-25):

.. list-table::
   :header-rows: 1

   * - Tree
     - Grade
     - SS, min to max
     - FF, min to max
   * - ``clk``
     - 1.125 GHz
     - 144.7 to 182.7 ps
     - 79.6 to 114.5 ps
   * -
     - 1.25 GHz
     - 170.8 to 221.9 ps
     - 106.0 to 131.2 ps
   * - ``axi_clk``
     - 1.125 GHz
     - 173.6 to 181.5 ps
     - 101.7 to 106.3 ps
   * -
     - 1.25 GHz
     - 210.8 to 219.1 ps
     - 123.8 to 128.8 ps

They cover other sinks and conditions than the register sinks of the first
table, and their middle lies up to 19.1 ps below the registers' mean, so the
top balances to the mean of that table.

Resets
------

Both resets are active low and may be asserted and released asynchronously,
in any order. Each must be held for at least its minimum length, given in the
Albula-DMR interface specification, section Resets. The resets act
synchronously after their synchronizers, so both clocks must run while a
reset is held. The lag from a reset pin to the core and the AXI ready outputs
is given in the same section. Both reset nets must be free of glitches, since
a low pulse shorter than the minimum is not allowed.

``axi_rst_n`` also gates ``s_axi_bvalid`` and ``s_axi_rvalid`` (Albula-DMR
specification, section Clocks and resets). The Liberty models carry this arc
from the pin to both outputs, with the late delays below at the budgets'
drive and load (``make report-port-arcs``, release 1.8.1). The pin's rise never
changes the outputs, since both registers hold 0 until the synchronizer
releases, so the chip level times the fall alone: a false path on the rising
transition, and on the falling one a maximum delay of one ``axi_clk`` period
from the chip's reset source through the arc to every master flop that
samples the two valids. A master then sees both valids low from the second
``axi_clk`` edge after the pin falls. Every master flop that samples them
must be reset by the same assertion, so that no master waits for a response
that the reset drops.

.. list-table::
   :header-rows: 1

   * - Level
     - SS
     - FF
   * - ``albula_dmr``
     - 136.4 to 152.2 ps
     - 66.1 to 73.8 ps
   * - ``albula_dmr_1g25``
     - 173.8 to 183.8 ps
     - 82.5 to 87.8 ps
   * - ``albula_dmr_compact``
     - 176.5 to 187.6 ps
     - 84.8 to 90.1 ps
   * - ``albula_dmr_lp``
     - 190.1 to 210.5 ps
     - 91.5 to 102.2 ps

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
+1,775.4 ps of setup at SS and +48.9 ps of hold at FF in the 1.125 GHz grade
(run signoff-17) and +1,441.1 ps and +40.6 ps in the 1.25 GHz grade (run
signoff-25), as ``make check-scan-enable`` reads them. ``scan_mode`` must be steady for the whole test.
With ``scan_mode`` high the reset pins are test inputs of their own clock,
with the same 2 ns as the scan inputs. ``axi_rst_n`` low forces
``s_axi_bvalid`` and ``s_axi_rvalid`` low in test too, and their gate is seen
at those two outputs alone, since no register samples it.

.. list-table::
   :header-rows: 1

   * - Chains
     - Scan flops each
     - Lockup latch
   * - 0 to 3
     - 940
     - none
   * - 4, 7
     - 939
     - none
   * - 5, 6
     - 939
     - one, where the chain passes from ``clk`` to ``axi_clk``

Every level has these lengths, but the order of the flops in a chain differs
between the levels, so test patterns are made from the netlist of the level
that the chip takes. The chains hold 7,516 scan flops in all, and a full load
therefore takes 940 shift cycles (run signoff-17, ``make scan-routed``). The
39 spare flip-flops, 35 in the derivative, are in no chain (section Spare
cells). The memories keep their contents through a shift, but a capture cycle
can write them, so the MCU must load them again after a scan test.

Pixel latency
-------------

A pixel and its flags leave the block 13 ``clk`` cycles after they enter,
corrected or not, in every level. The timing controller matches this with a
sync delay of 13 cycles.

Power grid
----------

M8 and M9 carry the chip grid. The block contains its own M8 and M9 straps and
exposes its M9 straps as its VDD and VSS pins (section Abstract). The chip
grid's M8 ends at the block's edge, where M8 is obstructed, and the chip
grid's M9 straps over the block must lie on the block's M9 pins. The chip's
bump pitch for the feed points is to be stated by the chip level. The block's
IR analysis assumes one feed point per bump on the M9 straps, at a pitch of 50
um for each rail, which places 18 feed points on VDD and 15 on VSS in both
grades (run signoff-17, ``make check-feed-points``). The straps and the pitch
are those of release 1.2. At the same pitch the derivative has 15 feed points
on VDD and 12 on VSS, each at its rail's nearest M8 crossing, and its analysis
holds only for the bump places given in section Compact derivative (run
signoff-20). The chip level must confirm this pitch for the level that it
takes, and the block's analysis is repeated if it differs.

The static IR drop is shared between the chip and the block. The block takes
up to 3% of the supply on each rail, from its M9 pins to its cells. On the
workload the gated macros draw far less than at one access per cycle, so
sign-off judges the drop in its ``ir`` variant, which adds each macro's figure
of the table below to the macro's Liberty power on the workload. Each macro
then counts at no less than its figure. The figures are estimates at one
access per cycle, and those of the 1.25 GHz grade are the 1.125 GHz grade's
scaled by 10/9 to its clock (Albula-DMR specification, section Speed grades).
The derivative takes the figures of the 1.125 GHz grade. The ``ir`` variant
draws 40.21 mW in the 1.125 GHz grade (run signoff-17) and 46.25 mW in the
1.25 GHz grade (run signoff-25), which is not the block's power.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Power each, 1.125 GHz
     - Power each, 1.25 GHz
   * - ``fakeram_256x128``
     - 8
     - 2.5 mW
     - 2.78 mW
   * - ``fakeram7_64x256``
     - 1
     - 3 mW
     - 3.33 mW

With the feed above, the grades' drop is as follows. That of the derivative
is given in section Compact derivative.

.. list-table::
   :header-rows: 1

   * - Analysis
     - VDD
     - VSS
   * - 1.125 GHz, ``ir`` variant (run signoff-17)
     - 2.45% (15.5 mV)
     - 1.34% (8.42 mV)
   * - 1.25 GHz, ``ir`` variant (run signoff-25)
     - 2.77% (17.4 mV)
     - 1.45% (9.14 mV)
   * - 1.125 GHz, workload (run signoff-17)
     - 2.10% (13.2 mV)
     - 1.18% (7.42 mV)
   * - 1.25 GHz, workload (run signoff-25)
     - 2.38% (15.0 mV)
     - 1.29% (8.13 mV)
   * - releases 1.0 and 1.1, each macro at the higher of its figure and its
       Liberty power (runs signoff-4 and signoff-7)
     - 2.61% (16.4 mV)
     - 1.39% (8.76 mV)

The figure of the ``ir`` variant is the block's share. The chip level's own
drop from the bumps to the block's pins adds to it and must fit in the rest
of the chip's budget.

Power
-----

The block draws 17.21 mW in the 1.125 GHz grade (run signoff-17) and
20.68 mW in the 1.25 GHz grade (run signoff-25; 19.52 mW in release 1.6) on
the sign-off workload at SS, 0.63 V and 100 C,
against 17.14 mW in release 1.2.1 (run signoff-10) and 45.21 mW in release
1.2 (run signoff-8). Nearly all of the saving against release 1.2 is in the
macros, whose clocks run only in the cycles that access them. The figures
are those of sign-off's workload variant. They are estimates, because the
macros have a typical view only. The power window of the 1.25 GHz grade
holds four line starts and no frame start, where that of the 1.125 GHz grade
holds five line starts and a frame start. The derivative's power is given in
section Compact derivative.

.. list-table::
   :header-rows: 1

   * - Group
     - 1.125 GHz (run signoff-17)
     - 1.25 GHz (run signoff-25)
   * - macros
     - 1.558 mW
     - 1.602 mW
   * - clock
     - 2.059 mW
     - 3.022 mW
   * - sequential
     - 7.019 mW
     - 7.952 mW
   * - combinational
     - 6.571 mW
     - 8.108 mW
   * - block on the workload
     - 17.21 mW
     - 20.68 mW
   * - leakage at SS, included above
     - 1.452 mW
     - 1.661 mW

The 1.25 GHz grade's tighter tree of release 1.7 draws 0.68 mW more than
that of release 1.6, and its cells leak 0.167 mW more, because the layout
left detailed routing with less setup slack and fewer cells could be raised
to a higher threshold voltage (run clock-1). With the clocks stopped the
block draws its leakage alone, 1.452 mW in the 1.125 GHz grade and
1.661 mW in the 1.25 GHz grade at SS.
A stage of the
flow after routing raised cells whose paths had slack to spare to a higher
threshold voltage, which gives the following mix of the placed standard
cells, spares included and fill, decap and tap cells left out (runs
signoff-17 and signoff-25, ``make check-vt-routed``):

.. list-table::
   :header-rows: 1

   * - Threshold voltage
     - 1.125 GHz
     - 1.25 GHz
   * - SLVT
     - 1,597 (4.45%)
     - 4,957 (13.25%)
   * - LVT
     - 10,912 (30.42%)
     - 12,152 (32.48%)
   * - RVT
     - 23,366 (65.13%)
     - 20,303 (54.27%)
   * - standard cells
     - 35,875
     - 37,412

The macro clock pins toggle only in the cycles that access the macro, where
in release 1.2 they toggled twice in every cycle (run signoff-8). On the
sign-off workload they toggle as follows, alike in both grades (run
signoff-17):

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

Each grade holds 39 clusters of 16 spare cells, 624 cells in all, and the
derivative 35 clusters, 560 cells (run signoff-20), for later fixes in the
metal layers alone. No spare is used in release 1.3, in any
level. Each cluster holds two INVx1, two BUFx2, two NAND2x1, two NOR2x1, one
AOI21x1, one OAI21x1, one OAI22x1 (with an inverter, a 2:1 mux) and one
SDFHx1, all RVT, and four TIELOx1 cells that hold every input low, clock pins
included. The outputs are open, and the spare flip-flops are in no scan chain.
The flow places the clusters before global placement, each cell in the free
site nearest its cluster's centre, and fixes them (Albula-DMR specification,
section Spare cells). A cell is named ``spare_<cluster>_<cell>``.

``albula_dmr.spares.tsv`` goes with the views. It lists every spare with its
cluster, master, lower left corner, orientation, use and tie nets, and marks
468 cells free and 156 as ties (run signoff-17). The list is the same in
both grades, and the spares stand where they stood in release 1.2.1. The
derivative's list holds 35 clusters at places of its own (section Compact
derivative). The clusters of the grades lie as follows, each position being
the middle of the cluster's cells:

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

Release 1.3
-----------

Release 1.3 adds a second speed grade from the same RTL, ``albula_dmr_1g25``
at 1.25 GHz, beside ``albula_dmr`` at 1.125 GHz. Only the 1.25 GHz grade
carries the pixel rate of the 240 Hz panel modes, so a chip that must run
them takes that grade (Albula-DMR specification, section Speed grades). The
release also adds the compact derivative of the 1.125 GHz grade (section
Compact derivative).

The RTL differs from that of release 1.2.1 in three units, to give the
1.25 GHz grade its margins (Albula-DMR specification, section Speed grades).
The memory access unit stores its read selects one-hot, the gray
interpolator takes the Booth codes of its fraction parts at rank 7, and the
vertical evaluator forms its product over two cycles. The function, the
latency of 13 cycles and ``ID`` (0xD3A1_0012) are those of release 1.2.1.

Both grades were synthesized and laid out anew on the floorplan of release
1.2. The frozen check of sign-off compared each configuration with the release
1.2 database and found no change in the ports, the pin shapes, the pin order
or the outline (run signoff-17), so the grades are pin-compatible with release
1.2 and with each other. The LEF and the spare cell list are the same in both
grades, and the revision tie pairs stand where they stood in release 1.2.1.
Every other view differs between the grades, so the views of the two grades
must not be mixed. The masks were not compared with those of an earlier
release.

Compact derivative
------------------

``albula_dmr_compact`` is the 1.125 GHz grade of release 1.3 in a 3:2
outline, for a chip whose slot for the block is one and a half times as wide
as tall (Albula-DMR specification, section Compact derivative). It is built
from the RTL and the constraints of ``albula_dmr`` by ``make GRADE=compact``
into ``build/compact/``. Its function, ports, ``ID`` (0xD3A1_0012), clocks,
port budgets (section Port timing), scan chain lengths and latency of 13
cycles are those of the 1.125 GHz grade, and its module and LEF macro are named
``albula_dmr`` as in the grades.

The derivative is not pin-compatible with the grades. Its ports and their
order along each edge are those of release 1.2, and the frozen check of
sign-off found no change in either against the release 1.2 database (run
signoff-20). Its outline, supply straps and pin places are its own, so it
drops into a slot of its own and cannot take the place of a grade. The chip
connects it edge by edge as it connects a grade.

Run signoff-20 passed every check with SIGNOFF PASS and wrote the
derivative's figures into ``runs/signoff.csv``.

Outline and abstract
~~~~~~~~~~~~~~~~~~~~

The LEF macro is a block of 214.272 by 142.830 um (30,604.5 um\ :sup:`2`)
with its origin at the lower left corner of the die, and the core spans
x = 2.160 to 212.112 um and y = 2.160 to 140.670 um. As in the grades, M1 to
M8 are obstructed over the whole die and M9 carries only the supply pins
(views of run signoff-20, ``make check-views``).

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
     - 17
     - 1.6 um
     - 12.5 um
     - x = 5.36 um
   * - ``VDD``
     - M9
     - 17
     - 1.6 um
     - 12.5 um
     - x = 8.96 um

Every strap runs from y = 2.151 um to y = 140.679 um.

Pin places
~~~~~~~~~~

The pixel pins stand on the west and east edges at the heights of their
slice rows, and the AXI, clock, reset and scan pins in one run at the middle
of the north edge. Pin sizes, layers and the order along each edge are those
of section Pins. The positions below are pin centres, the first and last pin
of each edge in its order, read from the derivative's LEF and equal in its
final DEF (run signoff-20).

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - First pin
     - Last pin
     - Pitch
   * - west
     - 33, ``pix_in_*``
     - M4
     - ``pix_in_data[29]``, y = 132.444 um
     - ``pix_in_frame_start``, y = 89.484 um
     - 1.056 to 2.16 um
   * - east
     - 39, ``pix_out_*``
     - M4
     - ``pix_out_data[35]``, y = 132.684 um
     - ``pix_out_frame_start``, y = 89.484 um
     - 0.816 to 2.16 um
   * - north
     - 136
     - M5
     - ``scan_in[0]``, x = 81.228 um
     - ``scan_out[7]``, x = 133.068 um
     - 0.384 um
   * - south
     - none
     -
     -
     -
     -

The lowest pixel pins stand at the heights they have in the grades and the
upper ones up to 0.816 um higher. The north run is centred on the edge, its
middle at x = 107.148 um against the edge's 107.136 um, and lies 27.312 um
further west than in the grades.

Supply feed
~~~~~~~~~~~

The chip grid feeds the M9 straps from bumps 50 um apart on each rail, as for
the grades (section Power grid). Over this outline that gives 15 feed points
on VDD and 12 on VSS. Each stands on an M9 strap of its rail at its crossing
with the nearest M8 strap of the same rail, which the bump's pad covers. The
points are listed in ``signoff/albula_dmr_compact.toml``, written by
``signoff/feed_points.py --on-crossings`` and checked against the straps of
the routed database by ``make check-feed-points GRADE=compact`` (run
signoff-20).

.. list-table::
   :header-rows: 1

   * - Rail
     - Feed points
     - x (um)
     - y (um)
   * - ``VDD``
     - 15
     - 9.76, 59.76, 109.76, 159.76, 209.76
     - 9.76, 59.76, 109.76
   * - ``VSS``
     - 12
     - 31.16, 81.16, 131.16, 181.16
     - 31.16, 81.16, 131.16

The grades keep the feed points of their release, whose VDD points lie 5 um
from the VDD crossings. The supply solver reads a point between two crossings
of its rail as far more resistive than the strap between them. With its VSS
points 2.75 um off their crossings an earlier layout of the derivative read
3.38% on VSS, over the limit, and 1.50% with the points on the crossings (run
compact-2).

The analysis holds only for bumps at the places that it assumes. The chip
must place the VDD bumps over x = 9.76 + 50 k um and y = 9.76 + 50 k um
from the block's origin, and the VSS bumps over x = 31.16 + 50 k um and
y = 31.16 + 50 k um, each within half the strap pitch (6.25 um). A bump grid
shifted across the block can leave four VDD columns instead of five, and the
block's drop analysis must then be repeated with the chip's bump places.

With this feed the block's drop is as follows, against the limit of 3% on
each rail. The ``ir`` variant takes the macro figures of the 1.125 GHz grade
(section Power grid) and draws 39.81 mW (run signoff-20).

.. list-table::
   :header-rows: 1

   * - Analysis
     - VDD
     - VSS
   * - ``ir`` variant (run compact-2)
     - 1.61% (10.2 mV)
     - 1.50% (9.43 mV)
   * - workload (run signoff-20)
     - 1.49% (9.40 mV)
     - 1.38% (8.70 mV)

The ``ir`` variant of run signoff-20 gave the same figures as run compact-2.

Port slack and arcs
~~~~~~~~~~~~~~~~~~~

The conditions at the pins are those of section Port timing. The Liberty
models give the following slack, read at the small top of ``make
check-views``, and the flat timing of the routed database agrees with each
figure within 1.1 ps (run signoff-20).

.. list-table::
   :header-rows: 1

   * - Port group
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - pixel inputs
     - +228.0 ps
     - +103.2 ps
     - +373.7 ps
     - +33.9 ps
   * - pixel outputs
     - +244.5 ps
     - +60.0 ps
     - +351.4 ps
     - +22.9 ps
   * - AXI inputs
     - +310.7 ps
     - +37.1 ps
     - +541.6 ps
     - +11.5 ps
   * - AXI outputs
     - +456.9 ps
     - +118.2 ps
     - +627.7 ps
     - +49.8 ps
   * - resets
     - +666.3 ps
     - no check
     - +764.6 ps
     - no check
   * - scan inputs (``func``)
     - +161.8 ps
     - +60.7 ps
     - +291.2 ps
     - +22.7 ps
   * - scan outputs (``func``)
     - +32.6 ps
     - +99.2 ps
     - +208.7 ps
     - +35.6 ps

The least setup slack is that of the scan outputs at SS, +32.6 ps, and the
least hold slack that of the AXI inputs at FF, +11.5 ps. Against the 1.125 GHz
grade (run signoff-17) the setup slack at SS is 39 to 59 ps lower on the pixel
inputs, the AXI outputs, the resets and the scan ports, and within 13 ps of
the grade's on the pixel outputs and the AXI inputs. On the outputs the
models read up to 23.1 ps (SS) and 15.6 ps (FF) below the block's own
constraints, on the AXI outputs, for the reason given in section Port
timing. The ports without arcs are those of the grades.

The worst arcs of each group were read by ``make GRADE=compact
report-port-arcs`` at the same small top, on the views of run signoff-20, in
the conditions of section Port timing. The slew at the clock pins is 29.4 to
31.2 ps on ``clk`` and 14.3 to 14.8 ps on ``axi_clk`` at SS, and 14.2 to
14.9 ps and 7.1 to 7.2 ps at FF.

.. list-table::
   :header-rows: 1

   * - Port group
     - SS
     - FF
   * - pixel inputs, setup and hold
     - 63.7 ps, 64.4 ps
     - -1.5 ps, 66.4 ps
   * - AXI inputs, setup and hold
     - 235.6 ps, 150.1 ps
     - 98.7 ps, 94.8 ps
   * - resets, setup
     - -18.8 ps
     - -36.5 ps
   * - scan inputs, setup and hold
     - 41.7 ps, 106.9 ps
     - -7.1 ps, 77.7 ps
   * - pixel outputs, clock to output (min to max)
     - 280.8 to 391.9 ps
     - 163.9 to 218.3 ps
   * - AXI outputs, clock to output
     - 349.0 to 507.8 ps
     - 187.4 to 256.8 ps
   * - scan outputs, clock to output
     - 328.7 to 559.8 ps
     - 180.7 to 317.0 ps

Against the 1.125 GHz grade (run signoff-17) the clock to output maxima are
21 to 22 ps higher on the pixel outputs and 31 to 65 ps higher on the AXI
and scan outputs, and the setup of the pixel inputs at SS is 36.2 ps higher.
The derivative's trees arrive later (see Clocks and scan below), which
accounts for part of it. The models are read as in section Port timing.

Clocks and scan
~~~~~~~~~~~~~~~

The clocks are delivered as for the grades (section Clocks). The derivative
has trees of its own, with the following insertion delay, measured as in
section Clocks (run signoff-20, ``make check-clocks``):

.. list-table::
   :header-rows: 1

   * - Tree
     - Register sinks
     - SS, min to max (mean)
     - Skew, SS
     - FF, min to max (mean)
     - Skew, FF
   * - ``clk``
     - 7,417
     - 172.1 to 217.1 ps (205.1 ps)
     - 45.1 ps
     - 95.5 to 136.0 ps (125.9 ps)
     - 40.5 ps
   * - ``axi_clk``
     - 108
     - 209.6 to 211.0 ps (210.3 ps)
     - 1.4 ps
     - 121.9 to 123.2 ps (122.6 ps)
     - 1.3 ps

The means lie 22.8 ps (SS) and 18.8 ps (FF) later on ``clk`` and 26.5 ps and
15.7 ps later on ``axi_clk`` than in the 1.125 GHz grade (run signoff-17), so
the top's tree must be balanced to the derivative's own means. The mean
arrivals of the two trees differ by 5.2 ps at SS, ``axi_clk`` being the later,
and by 3.2 ps at FF, ``clk`` being the later. The port registers lie within
the limit of 30 ps from the mean of their tree. The farthest is a pixel output
register at SS, 11.9 ps before the mean, and every other group lies within
4.2 ps of it. Sign-off reports a port register skew of 13.7 ps (run
signoff-20).

The eight chains have the lengths of the grades: 940 scan flops in chains 0
to 3 and 939 in chains 4 to 7, with one lockup latch from ``clk`` to
``axi_clk`` in each of chains 5 and 6, 7,516 scan flops in all (run
signoff-20, ``make scan-routed``). The order in each chain is the
derivative's own, so test patterns are made from its netlist. The 35 spare
flip-flops are in no chain. The ``scan_en`` tree has +1,733.2 ps of setup at
SS and +60.6 ps of hold at FF (run signoff-20, ``make check-scan-enable``).

Timing and power
~~~~~~~~~~~~~~~~

Sign-off gives the following worst slack inside the block (run signoff-20).
The setup of ``func`` at FF is that of the scan outputs.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - ``func``
     - +24.8 ps
     - +29.6 ps
     - +230.6 ps
     - +9.5 ps
   * - ``shift``
     - +1,749.7 ps
     - +29.6 ps
     - +2,356.5 ps
     - +9.5 ps

On the sign-off workload at SS, 0.63 V and 100 C the derivative draws
16.81 mW, against 17.21 mW in the 1.125 GHz grade (run signoff-17) over the
same power window. Most of the difference is in the combinational logic and
the clock. As in the
grades the figures are estimates, because the macros have a typical view
only.

.. list-table::
   :header-rows: 1

   * - Group
     - Power (run signoff-20)
   * - macros
     - 1.557 mW
   * - clock
     - 1.957 mW
   * - sequential
     - 6.966 mW
   * - combinational
     - 6.329 mW
   * - block on the workload
     - 16.81 mW
   * - leakage at SS, included above
     - 1.464 mW

With the clocks stopped the block draws its leakage alone, 1.464 mW at SS,
within the derivative's limit of 1.50 mW. Of its 36,971 standard cells
1,784 (4.83%) are SLVT, 11,533 (31.19%) LVT and 23,654 (63.98%) RVT (run
signoff-20, ``make check-vt-routed``).

Differences from the grades
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative has the RTL, clocks, constraints, port budgets, latency and
``ID`` of the 1.125 GHz grade. It differs in the following:

- the outline, 214.272 by 142.830 um against 268.920 by 134.460 um, with 17
  M9 straps a rail against 21;
- the pin places of every edge, so it is not pin-compatible and takes a slot
  of its own;
- 15 feed points on VDD and 12 on VSS against 18 and 15, each on its rail's
  nearest M8 crossing, and the bump places that the chip must keep;
- pin channels of 7.668 um between the macro pairs, against 18.576 um in the
  grades (Albula-DMR specification, section Compact derivative);
- its own clock trees, scan order and port arcs, given above;
- 35 spare clusters, 560 cells of which 420 free and 140 ties, with no spare
  used (views of run signoff-20), in the band at y = 100 and 127 um, west of
  and above the line buffer and in the channels between the macro pairs;
- the revision tie pairs at x = 107.0 to 108.0 um, y = 132.0 to 133.4 um,
  below the bus pins (run signoff-20).

Low-leakage derivative
----------------------

``albula_dmr_lp`` is a drop-in for the 1.125 GHz grade with less leakage,
for a driver that keeps the block powered in the always-on display mode
(Albula-DMR specification, section Low-leakage derivative). It is built by
``make GRADE=lp`` into ``build/lp/`` from the same RTL with the define
``DMR_WIDE_MEMORIES``. Its outline (268.920 by 134.460 um), pins, pin order,
supply straps, clocks, port budgets (section Port timing), scan ports,
latency of 13 cycles and ``ID`` (0xD3A1_0012) are those of the grade, and
its module and LEF macro are named ``albula_dmr``. The frozen check of
sign-off found no change in the ports, the pin shapes, the pin order or the
outline against the release 1.2 database (run signoff-22), so the chip takes
it in the grade's place without change.

Software sees the same registers and the same memory map. The control grid
stands in three ``fakeram7_256x256`` macros and the exception list in one,
with the line buffer as in the grades, so the block has five macros instead
of nine. Two words of the map share one physical word, and a lane-3 write
is answered up to two ``axi_clk`` cycles later than in the grades, after the
shared word has been read and written back (Albula-DMR interface
specification, section Memories). The MCU load sequence below is unchanged,
and the load of the whole grid and list takes at most 6.7 us longer.

Supply feed
~~~~~~~~~~~

The derivative has the grade's power grid and takes the grade's bumps. Each
feed point stands on the M8 crossing of its rail nearest the bump, as in
the compact derivative, which moves the grade's VDD points by 5 um and its
VSS points by 1.43 um along their M9 straps (``signoff/albula_dmr_lp.toml``).
In the ``ir`` variant each 256x256 macro is taken at 5.0 mW, the figure of
the two 256x128 macros that it replaces.

.. list-table::
   :header-rows: 1

   * - Rail
     - Derivative, ``ir`` variant
     - Grade, its own points
     - Grade, points on the crossings
   * - VDD
     - 1.62%
     - 2.45%
     - 1.62%
   * - VSS
     - 1.29%
     - 1.34%
     - 1.34%

The grade's figures come from run signoff-17 and, for the same rule as the
derivative's, from ``make signoff-ir-crossings`` on its released layout
(run release-1.5). On the workload the derivative drops 1.52% (run
signoff-22).

Port slack and arcs
~~~~~~~~~~~~~~~~~~~

The Liberty models give the following slack at the small top of ``make
check-views``, and the flat timing of the routed database agrees with each
figure within 0.7 ps (run signoff-22).

.. list-table::
   :header-rows: 1

   * - Port group
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - pixel inputs
     - +272.3 ps
     - +72.0 ps
     - +396.2 ps
     - +22.4 ps
   * - pixel outputs
     - +242.1 ps
     - +68.9 ps
     - +354.5 ps
     - +30.5 ps
   * - AXI inputs
     - +329.3 ps
     - +34.0 ps
     - +557.9 ps
     - +8.9 ps
   * - AXI outputs
     - +472.0 ps
     - +111.9 ps
     - +633.4 ps
     - +47.0 ps
   * - resets
     - +682.7 ps
     - no check
     - +771.0 ps
     - no check
   * - scan inputs (``func``)
     - +201.9 ps
     - +56.9 ps
     - +315.0 ps
     - +20.5 ps
   * - scan outputs (``func``)
     - +27.8 ps
     - +119.9 ps
     - +202.8 ps
     - +48.3 ps

The worst arcs of each group, read by ``make GRADE=lp report-port-arcs`` on
the same views, against those of the 1.125 GHz grade (run signoff-17):

.. list-table::
   :header-rows: 1

   * - Port group
     - SS, grade
     - SS, derivative
     - FF, grade
     - FF, derivative
   * - pixel inputs, setup and hold
     - 27.5 ps, 79.4 ps
     - 29.7 ps, 84.4 ps
     - -10.4 ps, 65.5 ps
     - -8.5 ps, 69.5 ps
   * - AXI inputs, setup and hold
     - 251.0 ps, 127.2 ps
     - 240.8 ps, 131.6 ps
     - 106.9 ps, 82.1 ps
     - 96.8 ps, 84.5 ps
   * - resets, setup
     - -35.3 ps
     - -24.8 ps
     - -29.9 ps
     - -27.4 ps
   * - scan inputs, setup and hold
     - 24.2 ps, 109.6 ps
     - 11.6 ps, 99.7 ps
     - -7.8 ps, 68.1 ps
     - -15.5 ps, 71.5 ps
   * - pixel outputs, clock to output (min to max)
     - 268.5 to 370.5 ps
     - 279.4 to 383.2 ps
     - 148.0 to 196.5 ps
     - 156.0 to 206.7 ps
   * - AXI outputs, clock to output
     - 312.3 to 442.9 ps
     - 318.5 to 471.4 ps
     - 166.9 to 226.2 ps
     - 170.0 to 238.2 ps
   * - scan outputs, clock to output
     - 298.7 to 495.3 ps
     - 336.7 to 553.5 ps
     - 167.0 to 278.5 ps
     - 177.0 to 314.5 ps

The pixel arcs lie within 13 ps of the grade's and the AXI outputs' maxima
within 29 ps, and the scan outputs' within 59 ps, all inside the port
budgets of section Port timing. A chip that has closed the grade's ports
must still time the derivative's own views, since no arc is the same. The
slew at the clock pins is 25.4 to 27.2 ps on ``clk`` and 14.4 to 14.9 ps on
``axi_clk`` at SS.

Timing, power and leakage
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.125 GHz grade (run signoff-17)
     - Derivative (run signoff-22)
   * - setup, ``func`` SS
     - +23.9 ps
     - +25.6 ps
   * - hold, ``func`` FF and SS
     - +9.9 ps, +27.7 ps
     - +8.9 ps, +28.1 ps
   * - setup, ``shift`` SS
     - +1,812.1 ps
     - +2,015.4 ps
   * - power on the workload
     - 17.21 mW
     - 16.74 mW
   * - macros
     - 1.56 mW
     - 0.93 mW
   * - leakage at SS
     - 1.452 mW
     - 0.937 mW
   * - of the macros
     - 1.160 mW (9 x 128.9 uW)
     - 0.645 mW (5 x 128.9 uW)
   * - of the standard cells
     - 0.292 mW
     - 0.292 mW
   * - standard cells, SLVT, LVT and RVT
     - 1,597 (4.5%), 10,912, 23,366
     - 1,610 (4.3%), 10,524, 25,508

With the clocks stopped the derivative draws 0.937 mW at SS, within its
limit of 1.00 mW. The macro figures rest on the memories' typical-only views
and are estimates (section Estimates from the memories' views).

Differences from the 1.125 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- five macros in the south row instead of nine, each 256x256 with its own
  pin channel of 18.738 um on its west side;
- the later answer to a lane-3 write, by up to two ``axi_clk`` cycles;
- feed points on the M8 crossings of the grade's straps;
- its own clock trees, whose macro clock gates are fed for the macros'
  input hold (Albula-DMR specification, section Macro clock gates), scan
  order (chains of 935 and 936 flops) and port arcs, given above;
- 39 spare clusters as in the grade, in its own places.

Three and four gray nodes
-------------------------

Every released level has five gray nodes. A derivative for a panel
calibrated at three or four gray levels is built from the same RTL with
``GRAY_NODES`` at 3 or 4 (Albula-DMR specification, section Sizing). Run
sizing-1 built both settings in both memory organizations, ran them
bit-exact against the reference model, synthesized them with the 1.125 GHz
grade's settings, proved each netlist equal to the RTL and laid the grade's
netlists out to global routing in its outline. None of them is a released
level, and no views of them are delivered.

Such a derivative keeps the ports, the pins and their order, the outline, the
clocks and constraints, the latency of 13 cycles, one pixel a cycle, the
memories, the address map and the load sequence below. ``CONFIG`` reads N,
the node and reciprocal registers end at ``GRAY_NODE[N-1]`` and
``RECIP[N-2]``, and the words after them answer SLVERR. A control word holds
24N bits of points and an exception entry 21N bits of corrections below its
index, and the other bits are stored but not used. ``ID`` keeps its value and
rules, so firmware reads ``CONFIG`` to find N, and the chip level tells such
a level from the grades by the views it takes, as for the other levels.

Its placed timing and congestion were better than the grade's in the trials
(setup +22.8 and +19.4 ps placed, +23.1 and +20.0 ps at global routing, at
N = 3 and 4), and its utilization in the grade's outline was lower (51.9%
and 52.8% placed). A derivative still needs its own clock tree, detailed
routing, post-route repair, sign-off at every corner and mode, power and
supply drop analysis, scan shift simulation and views before the chip can
take it.

Estimates from the memories' views
----------------------------------

The memories have one typical timing and power view, which every corner
reads. The following rest on it and are estimates:

- the block's power on the workload (17.21 mW at 1.125 GHz and 20.68 mW at
  1.25 GHz, of which 1.558 mW and 1.602 mW in the macros), its leakage and
  the static IR drop of both power variants (runs signoff-17 and
  signoff-25);
- the same figures of the derivative (16.81 mW, of which 1.557 mW in the
  macros, run signoff-20) and its drop (runs compact-2 and signoff-20);
- the same figures of the low-leakage derivative (16.74 mW, of which
  0.93 mW in the macros, and its leakage of 0.937 mW, of which 0.645 mW in
  the macros, run signoff-22) and its drop (run signoff-22);
- the internal paths that start or end at a memory, which sign-off times with
  a 10% derate on the memories in place of 5%, and the block's setup slack at
  SS that includes them.

On release 1.0 no port path started or ended at a memory (run views-1), so
the port figures of its models did not rest on the memories' views. This was
not checked again for release 1.3.

MCU load sequence
-----------------

The memories can be written only while the engine is disabled and idle
(Albula-DMR interface specification, section Registers, subsection
Memories). The registers named below are described in section Registers,
and the engine's readiness in section Pixel stream, subsection Ready.

1. Read ``ID`` to find the release. A read that answers SLVERR means
   release 1.0, 0xD3A1_0011 release 1.1, and 0xD3A1_0012 release 1.2 or
   later in any level, which behave alike at the registers. From
   release 1.2 on, a write to ``CONFIG`` or ``ID`` is answered with SLVERR.
2. Clear ``CTRL.ENABLE`` and wait until ``STATUS.BUSY`` reads 0.
3. Load the control-grid and exception memories, each word as four writes
   ending with lane 3.
4. Write ``FRAME_WIDTH``, ``FRAME_HEIGHT``, ``EXC_COUNT``, ``GRAY_NODE`` and
   ``RECIP``, N and N - 1 of the last two, with N read from ``CONFIG``.
5. Write ``CTRL`` with ``UPDATE`` and ``ENABLE`` set.
6. Wait until ``STATUS.READY`` reads 1.

The first frame start after that copies the new settings and is corrected. A
frame start that comes before ``READY`` passes uncorrected and sets
``STATUS.FRAME_UNCORRECTED``.
