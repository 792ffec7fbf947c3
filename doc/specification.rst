Albula-DMR specification
========================

Albula-DMR is the spline demura engine of a phone OLED display driver. It is
hardened as one flat ASAP7 block in two speed grades from one RTL,
``albula_dmr`` at 1.125 GHz and ``albula_dmr_1g25`` at 1.25 GHz (section
Speed grades), and in the compact derivative ``albula_dmr_compact``, the
1.125 GHz grade in a smaller 3:2 outline (section Compact derivative). Pixels
arrive on the west edge from the decompression stage, one per ``clk`` cycle,
pass west to east through a pipeline of 13 register ranks, and leave on the
east edge toward dither and gamma. The chip's MCU loads control points and
exceptions over AXI4-Lite on the north edge. The block is planned at about
33,500 placed standard cells and 7,400 flops (section Sizing) and has nine SRAM
macros, which stand in one row along the south edge.

What is seen at the ports and registers is given in the Albula-DMR interface
specification. This document describes how the block is built.

Function
--------

Each channel of a pixel gets a correction from a bicubic B-spline surface over
a control grid with a knot spacing of 64 pixels, one surface for each gray
node. Once per line the vertical evaluator reduces four control rows to column
values for every node and channel and writes them to the line buffer. For each
pixel the horizontal evaluator forms the surfaces at the two nodes that
bracket the pixel's code, the exception unit substitutes the corrections of an
outlier, and the gray interpolator blends the two values using the programmed
reciprocal of the node interval. The arithmetic and the frame, line and
exception rules are defined in the Albula-DMR interface specification,
sections Pixel stream and Exception list.

The column values of a line are computed while the line before it is
displayed, and the pass started at the last line of a frame computes line 0 of
the next frame. The line buffer has two halves. A toggle bit, not the line
parity, selects the half that the current line reads, and each pass writes the
other half and the start window. The toggle changes only at the line starts
and the frame start of a corrected frame. During an uncorrected frame only the
line-0 pass runs, and its result is kept until a frame start uses it.

Units
-----

The RTL has one module per file. Memories, clock gates and reset synchronizers
are instantiated only through their wrappers.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - top
     - ``albula_dmr``
     - connects the units and the macro wrappers
   * - AXI interface
     - ``dmr_axi_slave``
     - AXI4-Lite slave in ``axi_clk`` with one read and one write held, write
       first when both are ready, every output from an ``axi_clk`` register
       (``s_axi_bvalid`` and ``s_axi_rvalid`` gated by ``axi_rst_n``)
   * - register file
     - ``dmr_regfile``
     - control, status, frame width and height, exception count, gray nodes
       and reciprocals, with write clamping, and the identification register
       (release 1.1), writes to read-only registers refused (release 1.2)
   * - memory access
     - ``dmr_mem_access``
     - 128-bit staging word committed by the lane-3 write, lock while the
       engine is enabled or busy
   * - vertical evaluator
     - ``dmr_vertical_eval``
     - reads four control rows of a column at once, selects each 8-bit field
       next to its macro, runs one 4-tap multiply-add a cycle (each product
       over two cycles from release 1.3) and writes a
       180-bit column word to the line buffer (columns 0 to 3 also to the
       start window)
   * - pixel pipeline
     - ``dmr_pixel_pipe``
     - position and raster index, frame control, shadow registers, and the
       rank registers that carry the code and flags
   * - bracket
     - ``dmr_bracket``
     - per channel, compares the code with the nodes and gives node k, the
       offset and the reciprocal
   * - column window
     - ``dmr_column_window``
     - 720-bit window shifted at each 64-pixel boundary from a prefetched next
       column, loaded in one cycle from the start window at a line start, and
       the line-buffer toggle
   * - horizontal evaluator
     - ``dmr_horizontal_eval``
     - node selects of the window into 24 multipliers (3 channels by 2 nodes
       by 4 taps) and six 4-term sums
   * - basis table
     - ``dmr_basis_table``
     - 64-phase weight ROM, one copy for each evaluator, generated from the
       basis rule
   * - exception unit
     - ``dmr_exception_unit``
     - prefetch queue of four entries over the even and odd exception macros,
       23-bit compare and advance in one cycle
   * - gray interpolator
     - ``dmr_gray_interp``
     - fraction, substitution, difference and blend
   * - output stage
     - ``dmr_output_stage``
     - adds four times the code, saturates, zeroes invalid cycles
   * - reset synchronizer
     - ``dmr_reset_sync``
     - synchronizer chain with taps, bypassed in ``scan_mode``
   * - clock gate
     - ``dmr_clock_gate``
     - ASAP7 ICG cell with its test enable
   * - metal tie
     - ``dmr_metal_tie``
     - a tie-high and a tie-low cell side by side, the output joined to one
       of them (release 1.1)
   * - SRAM wrappers
     - ``dmr_sram_256x128``, ``dmr_sram_64x256``
     - one macro each, clocked through a clock gate in the cycles that access
       it, chip enable held off while ``scan_en`` is high (release 1.2.1)

Pipeline
--------

The pixel path has 13 register ranks from the input pins to the output pins,
the input and output registers included. The flags and the 30-bit input code
travel with the pixel through every rank, so corrected and uncorrected pixels
have the same latency.

.. list-table::
   :header-rows: 1

   * - Rank
     - Work
   * - 1
     - input register at the west edge
   * - 2
     - bracket compares, weight lookup, raster index
   * - 3
     - window selects, offset, reciprocal select, exception compare and
       advance, exception node select
   * - 4, 5
     - 24 multipliers in two stages, fraction multiply
   * - 6
     - 4-term sums rounded to surface values, fraction rounded and clamped
   * - 7
     - exception substitution, difference of the two surfaces, Booth codes
       of the fraction parts
   * - 8, 9
     - blend multiply in two stages
   * - 10
     - blended correction
   * - 11, 12
     - add four times the code, round, saturate, gate by valid
   * - 13
     - output register at the east edge

The select, weight and fraction registers are duplicated per channel and per
multiplier group to bound their fanout, since the 720-bit window and the
phase weights would otherwise drive all 24 multipliers from one register.
Paths found too long at the first placement are fixed in the RTL. Retiming is
not used, because it would move registers out of their bit-slice slots.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Contents
     - Organisation
   * - ``fakeram_256x128``
     - 6
     - control grid, 53 rows by 26 columns, one point's 5 nodes by 3
       channels by 8 bits (120 bits) a word
     - row r in macro r mod 6 at word (r div 6) times 26 plus column, so the
       four rows of a line are in four different macros
   * - ``fakeram_256x128``
     - 2
     - 512 exception entries, raster index in bits 127:105 and 105
       correction bits
     - even entries in one macro, odd entries in the other
   * - ``fakeram7_64x256``
     - 1
     - column values of two lines, one 180-bit word a column
     - two halves of 26 words, selected by the toggle bit

Every macro is single-ported and clocked by ``clk``. Read data is registered
next to the macro before it travels toward the pipeline. The four-entry
exception queue lets the unit issue a registered read request and still stream
hits on consecutive pixels, because the refill loop takes four cycles. In the
line buffer a window fetch has priority over a pass write, which then waits
one cycle.

The testbench and sign-off use the project's own behavioural models of both
macros, which write the addressed word. The kit provides only an empty stub
for the 64x256 macro.

Clocks and resets
-----------------

Both clocks come from one source outside the block and reach its pins with
aligned rising edges, ``axi_clk`` at half the rate of ``clk``. They are
defined at their ports and timed together, so every path between the two
domains is a single-cycle path of one ``clk`` period (888.889 ps, or 800 ps
in the 1.25 GHz grade). There are
no asynchronous clocks and no synchronizers on data. An event passed from
``clk`` to ``axi_clk`` is held as a level or for two ``clk`` cycles, so that an
``axi_clk`` edge samples it. A value launched by ``axi_clk`` is stable for two
``clk`` cycles and is sampled by ``clk`` registers directly.

Each reset pin is asynchronous and goes through a synchronizer of its own
clock (``dmr_reset_sync``). The synchronized reset acts as a synchronous
reset, because no ASAP7 scan flop has an asynchronous reset. For the same
reason every enable of a register clock gate includes the reset, so that a
register behind a closed gate is still cleared. The nine macro clock gates of
release 1.2.1 are the exception, since no register behind them is cleared
by a reset (section Power).

The AXI reset rule (AMBA AXI protocol specification, section A3.1.2) wants
``s_axi_bvalid`` and ``s_axi_rvalid`` low throughout a reset, and the
synchronizer clears their registers only two ``axi_clk`` edges after the pin
is first sampled low. Both outputs are therefore the register ANDed with the
``axi_rst_n`` pin. This departs from section A3.1.1 of the same
specification, which allows no combinational path from an input to an
output and output changes only after a rising clock edge, because only a
path from the pin can give low outputs at the first edge of a reset. It is
the block's one path from an input pin to an output pin. The pin's fall is
asynchronous, and its rise never changes the outputs, since both registers
hold 0 until the synchronizer releases. The path has its own bound of one
bus cycle less the setup uncertainty, within which the output delay of the
bus counts, so both outputs fall within 770.8 ps of the pin (593 ps in the
1.25 GHz grade), and no hold check applies. Both registers stay scan flops.
In test the pin forces both outputs low, and the gate is seen at those two
outputs alone, since no register samples it.

The ``rst_n`` chain has two taps. The AXI side watches the early tap, and the
core is reset from a tap three ``clk`` stages later. The AXI ready outputs
therefore fall before the core enters reset and rise only after it has left
it. A transfer accepted before the early tap asserts reaches the core before
its reset and takes effect. When the AXI side sees the early tap while an
accepted access still waits for the core, it ends the access with SLVERR.
Each reset also cancels any request pending between the two domains, so
neither side waits for an answer that will not come. The lags, the minimum
lengths and what each reset clears are given in the Albula-DMR interface
specification, section Resets.

In ``scan_mode`` both synchronizers are bypassed, and the reset pins reach the
reset logic directly.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``axi_clk``
     - ``scan_en``, ``scan_mode``
   * - ``func``
     - 888.889 ps (800 ps at 1.25 GHz)
     - 1777.778 ps (1600 ps at 1.25 GHz)
     - 0, 0
   * - ``shift``
     - 5 ns (200 MHz)
     - 5 ns (200 MHz)
     - switching, 1

Each mode has its own constraints, and the scan ports are constrained in both
modes. Capture at speed is not a signed-off mode.

The tester switches ``scan_en`` between shift and capture cycles at the
200 MHz shift clock, so ``shift`` does not hold it by case analysis. Its path
from the pin through the buffer tree to the SE pin of every scan flop, the
test enable of every clock gate and the chip enables of the macros is timed
for setup and hold at SS and FF. The tester has 2 ns of the 5 ns cycle on
the pin, as for the other scan inputs, and the tree has the rest. The capture
cycles of a stuck-at test, with ``scan_en`` low, are then timed at 200 MHz in
the same mode. ``scan_mode`` is static during a test, so it keeps its case
analysis. In ``func`` both are held at 0.

The ``scan_en`` budget is timed twice, by the sign-off command on its own
extraction and by the project's scan enable check on the SPEF of the hand-off
views, which the layout tool extracts. Both use the same shift constraints,
derates and uncertainty. The layout tool's extraction gives the nets of the
``scan_en`` tree 4 to 12% more capacitance, so the own check reads the setup
slack 35 to 37 ps lower than sign-off on the same path, at
``u_vertical_eval.rounded_q[2]`` (+1,590.6 against +1,626.1 ps at SS in run
signoff-6, +1,588.8 against +1,625.8 ps in run signoff-7). With sign-off's
SPEF the own check read +1,625.6 ps on the database of run signoff-6. Sign-off's figure is the one
of record. The own check stays on the views' SPEF, because the top level
times the block with it.

With ``scan_mode`` high the reset synchronizers are bypassed, and the reset
pins act on the registers in the capture cycles like any other test input.
In ``shift`` they are therefore timed as scan inputs of their own clock, with
2 ns for the tester, for setup and for hold. In ``func`` they are asynchronous
and reach only the first stage of their synchronizers and, for ``axi_rst_n``,
the gates of the two response valids.

The block has full scan in eight chains, balanced to within one flop. At the
planned 7,400 flops a chain holds about 920, and the routed block of run
signoff-4 has 7,370 scan flops in chains of 922, 922 and six of 921. The
RTL of release 1.3 has 7,516, in four chains of 940 and four of 939 in both
speed grades (run signoff-17). The
chains are stitched by location after the first global placement, so a chain
follows the placed order of its flops. A lockup latch is inserted wherever a
chain passes between the ``clk`` and ``axi_clk`` trees. Clock gates are ASAP7
ICG cells behind ``dmr_clock_gate``, with the test enable driven by
``scan_en``, so every gate is open during a shift. Ranks 1 and 13 are not
gated, to keep the port registers within the skew limit. The macro chip
enables are held off while ``scan_en`` is high, because the flops that drive
them change on every shift cycle and would otherwise write the memories.

Clock tree
----------

Each clock gets one tree, built by the clock tree stage on the placed
database with M5 wire values. The macro clock gates leave the tree while it
is built and join it afterwards (section Macro clock gates). The register
clock gates stay in it. The tree builder balances the branch behind each
gate against the ungated leaves, with the gate's own delay and that of its
subtree counted, by hanging the gate on a net of the level that the
subtree's delay calls for, and it stops once the tree's skew is within its
limit.

A register on a port path must be clocked within 5% of its clock's period
or 30 ps of the mean arrival of its tree's registers, whichever is smaller,
at every corner and in every mode that sign-off times. For both clocks in
both modes the smaller figure is 30 ps. The mean and each register's
arrival are taken midway between the early and the late clock arrival.
Macros and clock gates are not registers of the rule. It covers these
registers:

.. list-table::
   :header-rows: 1

   * - Ports
     - Registers in ``func``
     - Registers in ``shift``
   * - ``pix_in_*``, ``pix_out_*``
     - rank 1 (33) and rank 13 (39)
     - the same
   * - ``s_axi_*``
     - the AXI interface's input registers (105) and output registers (39)
     - the same
   * - ``scan_in``, ``scan_out``
     - the first and the last flop of each chain
     - the same
   * - ``scan_en``
     - none, held at 0
     - every scan flop
   * - ``scan_mode``
     - none, held at 0
     - none, held at 1
   * - ``rst_n``, ``axi_rst_n``
     - none, since the pins are asynchronous and bounded without clock
       latency (section Modes)
     - every register that a reset reaches through the bypassed
       synchronizers

In ``shift`` every register of both trees is therefore held to the limit.
The limit is stricter than sign-off's bound, which takes the larger of the
two figures (40 ps at 800 ps, 250 ps in ``shift``). The project's clock
check finds the registers of each group by timing from the inputs and by
the fan-in of the outputs, judges each group against its clock's mean on
the extracted parasitics of the routed block, and fails the level where
one register lies outside.

The builder's skew limit bounds the spread of the register arrivals at the
tree stage, and so the distance of any register from the mean. Routing then
moves whole branches, by up to 15 ps in the 1.25 GHz grade of release 1.6
(run clock-1). The 1.25 GHz grade's builder is therefore held to 15 ps,
half the port limit, and the stage then moves register groups that still
lie off the mean. A group is the subtree of a register clock gate, or an
ungated leaf buffer whose loads are registers alone. It moves only to a net
of the ungated tree of its own clock, never to one behind a gate or its
own output.

.. list-table::
   :header-rows: 1

   * - Setting
     - 1.25 GHz grade
     - Other levels
   * - builder's skew limit
     - 15 ps
     - 30 ps
   * - groups moved when their mean lies farther from the register mean than
     - 6 ps
     - no moves
   * - new net within
     - 20 um of the group's input
     -
   * - rounds of moves, one group a net and round
     - at most five
     -
   * - a move is taken back where its group gains less than
     - 1 ps, or where another group on the new net loses more than 1 ps and
       ends farther off than the farthest group before the move
     -

The step takes no move that leaves its own group worse and stops when a
round finds none. It does not promise that every group ends within 6 ps,
since a small leaf may have no better net within reach. The other three
levels keep the builder's tree, because their routed layouts of release 1.6
hold every register within 13.7 ps of the mean in both modes, against the
limit of 30 ps (run clock-1). The clock check after routing judges every
level. A later layout of any of them that leaves the limit fails that
check, and the level then takes the 1.25 GHz grade's settings.

Floorplan
---------

The outline is a rectangle twice as wide as tall at 53% starting utilization
of cells and macros. It is sized from the synthesized netlist and fixed at
RTL freeze. The figures are:

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Figure
   * - standard cells
     - 30,319 synthesized cells of the frozen netlist at scan-flop area, with taps
     - 5,441 um\ :sup:`2`
   * - macros
     - 8 x 16.72 x 84 um plus 33.25 x 46.8 um
     - 12,792 um\ :sup:`2`
   * - core area
     - (cells + macros) / 0.53, rounded up to the site grid
     - 34,435 um\ :sup:`2` (52.95%)
   * - outline
     - width = 2 x height, core plus the edge margins
     - 268.920 x 134.460 um, 36,159 um\ :sup:`2`

The outline is taken from the synthesized area and not from a count of cells,
because the 7,400 scan flops at 0.3645 um\ :sup:`2` take 2,700 um\ :sup:`2`,
half of the cell area.

**Macro row.** The nine macros stand in one row along the south edge, in
orientations R0 and MY only. The 256x128 macros are 84 um tall. Their signal
pins are on M4 along one side edge, the west edge in R0 and the east edge in
MY. They are placed in pairs whose pin edges face a shared channel of at
least 14 um, so that the channel rows are wide enough for tap cells. The line
buffer is at the west end, under the column window, with a pin channel of its
own. The exception pair is under ranks 5 to 7, and the three control-grid
pairs fill the rest of the row. The row takes 8 x 16.72 + 33.25 + 5 x 14 =
237 um of the width.

**Datapath band.** The pixel datapath runs west to east in a band of about
45 um above the macro row. A script places every register of ranks 1 to 13,
and of the column, start and next-column windows, in a bit slice. Stage
columns run west to east. Rows follow the pin order, with R at the north, then
G, then B. Slots are sized for the scan flop, and the registers are fixed in
them before global placement. The placer then fills the logic around them.
After all repair, no scripted register may lie more than 1.5 um from its
slot.

**Pins.** The ``pix_in_*`` pins are spread on the west edge and the
``pix_out_*`` pins on the east edge, each at the height of its bit's slice
row, so the west and east pin order equals the slice bit order. The AXI,
clock, reset and scan pins are grouped at the middle of the north edge. The
south edge has no pins.

**North rows.** The macro row and the datapath band take nearly the whole
height. The AXI interface and the register file are therefore placed in the
north rows of the band, below their pins.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Use
   * - M1, M2
     - along the rows
     - standard-cell rails
   * - M5
     - vertical
     - straps over the standard cells, and straps over the macros that
       connect to their M4 supply pins
   * - M6
     - horizontal
     - straps
   * - M7
     - vertical
     - straps, shared with signal routing
   * - M8
     - horizontal
     - straps of the chip grid
   * - M9
     - vertical
     - straps of the chip grid, which are the block's supply pins

Signal routing uses M1 to M7. M8 and M9 belong to the chip grid, which feeds
the block at the chip's bump pitch, as stated in the Albula-DMR integration
notes, section Power grid.

Power
-----

Release 1.2.1 recovers power. It has the function, the testbench and the ID
(0xD3A1_0012) of release 1.2, and it is synthesized and laid out anew on the
floorplan of release 1.2. Its RTL clocks every macro only in the cycles that
access it, and a stage after detailed routing raises the threshold voltage of
cells whose paths have slack to spare. The figures are taken on the
sign-off workload at the power corner, SS at 0.63 V and 100 C. The macro
figures are estimates, because the macros have a typical view only.

Release 1.2
~~~~~~~~~~~

Release 1.2 draws 45.21 mW on the workload (run signoff-8). Sign-off gives
the power of every instance in ``power/instances.tsv`` of its build folder
and the clock and sequential instances in ``power/clocks.log``. Summed in
those groups, the instances give the figures of its ``report.json``
(``power_mw``, ``internal_power_mw``, ``switching_power_mw``,
``leakage_power_mw``, ``clock_power_mw``, ``sequential_power_mw``,
``combinational_power_mw`` and ``macro_power_mw``) to within 0.0001 mW. The
group figures are therefore sign-off's. The cell counts, the split by
threshold voltage and the macro accesses below are the project's own count
from the same files, which ``checks/report_power.py`` prints for a sign-off
build folder.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
   * - macros
     - 9
     - 27.237 mW
     - 0.028 mW
     - 1.160 mW
     - 28.425 mW
   * - clock (248 tree buffers, 45 clock gates, 9 macro clock buffers)
     - 302
     - 0.798 mW
     - 1.476 mW
     - 0.022 mW
     - 2.296 mW
   * - sequential (7,370 scan flops, 39 spare flops, 2 lockup latches)
     - 7,411
     - 5.796 mW
     - 1.249 mW
     - 0.140 mW
     - 7.185 mW
   * - combinational
     - 28,270
     - 2.880 mW
     - 4.011 mW
     - 0.415 mW
     - 7.305 mW
   * - block
     - 35,983 and 9 macros
     - 36.711 mW
     - 6.764 mW
     - 1.737 mW
     - 45.212 mW

Sign-off's combinational group also holds the 91,095 fill, decap and tap
cells, which draw no power. The macros' Liberty charges 1.345 pJ on each
edge of the clock pin, whatever ``ce_in`` does, so each macro draws 2.69 pJ
in every cycle, 3.026 mW at 1.125 GHz. The nine macro clocks take 27.23 mW,
which is 60% of the block's power and 96% of the macros'.

.. list-table::
   :header-rows: 1

   * - Leakage at SS
     - Cells
     - Share of cells
     - Leakage
     - Each, mean
   * - SLVT (``_SL``)
     - 6,343
     - 17.63%
     - 0.363 mW
     - 57.2 nW
   * - LVT (``_L``)
     - 10,484
     - 29.14%
     - 0.183 mW
     - 17.4 nW
   * - RVT (``_R``)
     - 19,156
     - 53.24%
     - 0.032 mW
     - 1.65 nW
   * - standard cells
     - 35,983
     - 100%
     - 0.577 mW
     -
   * - macros, fixed by their Liberty
     - 9
     -
     - 1.160 mW
     - 128.9 uW
   * - block (``leakage_power_mw``)
     -
     -
     - 1.737 mW
     -

The shares count the placed standard cells as the project's threshold-voltage
check does, spares included and fill, decap and tap cells left out.

Memory accesses
~~~~~~~~~~~~~~~

A macro is accessed in the cycles in which its ``ce_in`` is high, so the
fraction of time that ``ce_in`` is high is its accesses per cycle, and a cycle
with ``we_in`` high as well is a write. The counts are taken from the
activity of run signoff-8 (``activity/activity.tcl`` of its build folder),
which gives the toggles per second and the fraction of time high of every
pin over the workload's saturated window, 8,031.1 to 14,442.7 ns. The same
activity gives the workload's clock, line and frame.

.. list-table::
   :header-rows: 1

   * - Item
     - Activity
     - Figure
   * - ``clk``
     - 2.2497 x 10\ :sup:`9` toggles/s
     - 1.125 GHz at two toggles a cycle, 7,212 cycles in the window
   * - line starts
     - ``pix_in_line_start``, 1.5597 x 10\ :sup:`6` toggles/s
     - 779,840 a second, 5 in the window
   * - frame starts
     - ``pix_in_frame_start``, 311,937 toggles/s
     - 1 in the window
   * - valid pixels
     - ``pix_in_valid``, high 0.998322 of the time
     - 7,200 in the window
   * - line
     - 7,200 pixels over 5 line starts
     - 1,440 pixels, with no blanking between lines
   * - frame
     - 5 line starts a frame start
     - 1440 x 5

In this window the vertical pass alone reads the control-point macros. For
each of the 26 columns of a line it reads one word from each of four macros,
within its 390 cycles at 5 nodes. The five lines of the frame lie in its
first knot interval, so every pass reads rows 0 to 3 from ``u_cp0`` to
``u_cp3``, and ``u_cp4`` and ``u_cp5`` are not accessed. The pass writes the
line buffer once a column. The column window reads it at each fetch, once
after the load at a line start and once at each of the 22 64-pixel
boundaries of a 1440-pixel line. The exception macros are read when the
queue refills, once for each entry consumed and four times at the rewind
after the frame's last pixel. The workload has 102 entries, which gives 106
reads split between the even and odd macro by entry. In the window the
``we_in`` pins of the control-point macros stay low, the line buffer's
``we_in`` is low in exactly its 115 fetch cycles, and no AXI request reaches
the exception macros, so the counts split into reads and writes as follows.

.. list-table::
   :header-rows: 1

   * - Macro
     - Planned in the window
     - Counted, reads and writes
     - Accesses per cycle, reads and writes
     - Clock power of release 1.2
   * - ``u_cp0`` to ``u_cp3``, each
     - 26 reads a line, 130
     - 130, 0
     - 0.0180, 0
     - 3.026 mW
   * - ``u_cp4``, ``u_cp5``, each
     - none
     - 0, 0
     - 0, 0
     - 3.026 mW
   * - line buffer
     - 23 reads and 26 writes a line, 115 and 130
     - 115, 130
     - 0.0159, 0.0180
     - 3.026 mW
   * - ``u_exc_even``
     - about half of 106 reads
     - 53, 0
     - 0.0073, 0
     - 3.026 mW
   * - ``u_exc_odd``
     - about half of 106 reads
     - 52, 0
     - 0.0072, 0
     - 3.026 mW
   * - nine macros
     -
     - 870
     - 0.1206
     - 27.23 mW

The counts agree with the plan but for one exception read. In the nine
macros together 0.12 accesses a cycle cost 27.23 mW of clock, while a clock
that ran only in the access cycles would cost 0.365 mW. This power report is
the reason for changing the RTL after its freeze, and the design review
table records the change with it. The function, the ports and the registers
stay as in release 1.2.

Macro clock gates
~~~~~~~~~~~~~~~~~

Each SRAM wrapper (``dmr_sram_256x128``, ``dmr_sram_64x256``) clocks its macro
through a ``dmr_clock_gate`` enabled by the macro's chip enable ``ce``. The
macro then sees a clock edge only in the cycles that read or write it. The
chip enable comes from registers through at most two gates, so the gate's
latch has the whole cycle to take it.

.. list-table::
   :header-rows: 1

   * - Macros
     - Chip enable
   * - ``u_cp0`` to ``u_cp5``
     - OR of the vertical evaluator's enable register and the memory access
       unit's enable register of the macro
   * - line buffer
     - OR of the fetch register and the pass's write-valid register
   * - ``u_exc_even``, ``u_exc_odd``
     - select between the queue's read register and the memory access unit's
       request register

The test enable is ``scan_en``, as for every other gate, so a shift clocks
the macros while their chip enables are held off (section Modes). The gate's
enable does not include the reset, unlike the register gates (section Clocks
and resets), because no register behind it is cleared by a reset. The array
keeps its contents through a reset (Albula-DMR interface specification,
section Resets). The behavioural models change ``rd_out`` only at a read, so
a macro holds its read data between reads, and the gated clock does not
change the function. For the same reason the testbench cannot see a gate
whose enable is held on, which clocks its macro in every cycle and changes
the power alone. Sign-off's power of each macro shows that case, and a gate
held off fails the testbench at the macro's first access.

The gate is placed beside its macro's clock pin, resized to ICGx5, and fed
from the clock tree two levels above the nearest register leaf. The RTL's
ICGx1 drove the macro pin at 385 ps at SS, over the library's 320 ps (run
layout-1.2.1). The macro is then clocked
at about the time of the registers that capture its read data, as the macro
clock budget of section Budgets assumes.

The low-leakage derivative chooses each feed by hold instead. Its macros
take their write data from their own capture registers beside them
(section Low-leakage derivative), so each data pin's hold path is a flop and
an inverter long against the macro's hold time of 50 ps, and a macro clocked
with those registers needs hold buffers on most of its data pins. Its gates
are ICGx5 of low Vt. For each gate the flow tries every tree net within
60 um, the root buffer's output included, and takes the net that clocks the
macro latest of those that give the macro's inputs 20 ps of hold at FF with
placement wires, or the net with the most hold where none does. The gate's
clock pin stays within the tree's slew limit of 80 ps, and the macro's
inputs and read paths and the gate's enable keep the setup and hold margins
of timing repair. The choice is made twice, because gates on one net slow
each other, and the stage fails if a gate on its final net breaks a margin
or the slew limit. The extra load on the chosen nets makes every register
of the tree a few picoseconds later, which the port budgets follow, since
they count from the mean register arrival. On the routed layout the
derivative's macro inputs keep 25.7 to 41.7 ps of hold at FF without hold
buffers and at least 186 ps of setup at SS, and the gates' clock pins see
29 to 68 ps of slew (run lp-3).

Leakage recovery
~~~~~~~~~~~~~~~~

A scripted stage after detailed routing swaps standard cells to a higher
threshold voltage, SLVT to LVT and LVT to RVT, wherever setup at SS keeps
25 ps and hold at FF the flow's 10 ps hold margin. The three flavours of a cell share
its footprint and pins, so a swap changes no wire. The stage never swaps the
clock tree, the clock gates, the spare cells, the tie cells, the lockup
latches or the reset synchronizers, whose recovery from a metastable state
static timing does not judge. A swap stands only if setup and hold at SS and
FF in ``func`` and ``shift`` keep their margins and no slew, capacitance or
fanout limit is newly broken. It runs after
routing because only there is the slack that it spends the extracted one,
and a swap moves no wire. The post-route ECO of section Closure then runs
on its result. In release 1.2.1 every spare cell is RVT, where release 1.2
has 39 SLVT and 39 LVT spares (section Spare cells).

In run signoff-8 the cells that the stage may swap (34,962 of the 35,983)
leak 0.553 mW, and the others 0.025 mW. All at RVT, the swappable cells
would leak about 0.074 mW, taking each master at the mean leakage of its RVT
instances in the run. The target below needs 0.238 mW of leakage recovered,
half of the 0.479 mW that the stage could recover at most.

Targets
~~~~~~~

The predicted power of release 1.2.1 takes the macros at their gated clock
with every other figure of run signoff-8, adds the nine gates, and takes the
standard cells as in release 1.2 less the leakage recovered. The nine macro
clock buffers of release 1.2 (0.119 mW) are kept in that figure, since the
new clock tree is not yet known. The gates are ICGx1 RVT cells, estimated
with their SS Liberty at the workload's enables and 27 fF on the gated clock
(the macro pin's 25 fF and a short wire). With the clocks stopped the block
draws its leakage alone.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Figure
   * - macros
     - 0.365 mW of gated clock, with 0.004 mW internal power of the other
       pins, 0.028 mW switching and 1.160 mW leakage
     - 1.558 mW (estimate)
   * - clock gates
     - 9 ICGx1, 0.36 to 0.84 uW each
     - about 0.005 mW
   * - standard cells
     - 16.786 mW less at least 0.238 mW of leakage
     - at most 16.549 mW
   * - power on the workload
     - the three above
     - about 18.1 mW (estimate)
   * - standard-cell leakage at SS, gates included
     - 1.50 mW less the macros' 1.160 mW
     - at most 0.339 mW, from 0.577 mW
   * - leakage at SS
     - macros and standard cells
     - at most 1.50 mW, from 1.737 mW
   * - draw with the clocks stopped
     - leakage alone
     - at most 1.50 mW at SS
   * - SLVT share
     - the leakage above needs about 1,300 SLVT cells raised even after
       every LVT cell is, so about 5,000 SLVT cells at most remain
     - at most 17.6%, about 14%

The targets of release 1.2.1 are judged by sign-off in the ``workload``
variant (section IR analysis) and by the project's threshold-voltage check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.2 (run signoff-8)
   * - ``power_mw`` on the workload, as sign-off measures it
     - at most 30.0 mW
     - 45.21 mW
   * - ``leakage_power_mw``
     - at most 1.50 mW
     - 1.74 mW
   * - SLVT share of the placed standard cells
     - at most 17.6%
     - 17.63%
   * - every other target of release 1.2
     - unchanged at SS and FF, with the same uncertainty and 5% OCV
     - met

The layout of release 1.2.1 measures 17.14 mW on the workload, of which the
macros draw 1.56 mW, with 1.455 mW of leakage at SS (0.295 mW in the standard
cells) and 4.98% of the cells in SLVT (run signoff-11). The standard cells
draw 0.97 mW less than predicted, most of it in the combinational group,
since the raised cells also draw less internal power and the new layout has
fewer cells and less wire than release 1.2.

IR analysis
~~~~~~~~~~~

For the static IR drop the macros are taken at 2.5 mW for each 256x128 and
3 mW for the 64x256 at one access per cycle, as estimates (section Budgets).
With gated clocks the workload draws far less, 1.56 mW for all nine. Sign-off
therefore judges the drop in a second power variant of the same
configuration, ``ir``, selected by the configuration's variable ``power``
(``-D power=ir``). It adds each macro's whole figure to its Liberty power on
the workload, so each macro counts at no less than its figure. The default
variant, ``workload``, gives the block's power. The power figures of the
``ir`` variant are not the block's power. From release 1.2.1 this rule takes
the place of the one in section Budgets, under which a higher Liberty figure
stood alone. The ``ir`` variant adds 23 mW and draws about 41.1 mW. A lower
total than the 45.21 mW of release 1.2 does not bound the drop, because the
line buffer at the west end draws about 3.23 mW there against 3.16 mW in
release 1.2, so the drop is judged by the ``ir`` run alone.

``make signoff`` runs both variants. The ``workload`` run is the whole
sign-off, and its power goals stand in the variant's own file. The ``ir``
run repeats only the power and the drop, under the same locked limits, and
it fails on any failed item. Its drop is the figure that the README gives.

Reference layout
~~~~~~~~~~~~~~~~

The release 1.2 database stays the reference for the chip. The frozen check
of sign-off compares the layout of release 1.2.1 with it on the ports, the
pin shapes, the pin order and the outline.

Speed grades
------------

The block is built in two speed grades from one RTL. They have the same
function, ports, ``ID``, latency in cycles, outline and floorplan, and they
are pin-compatible with release 1.2, so the chip takes either in its place.
The 240 Hz panel mode needs 0.64 x 240/144 x 1.125 = 1.20 Gpixel/s, which
only the 1.25 GHz grade carries (96% of its cycles).

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk``, ``axi_clk``
     - Sign-off configuration
     - Build folder
     - Leakage at SS
     - SLVT
     - Macro figures for IR analysis
   * - ``albula_dmr``
     - 888.889 ps, 1,777.778 ps
     - ``signoff/albula_dmr.toml``
     - ``build/``
     - at most 1.50 mW
     - at most 17.6%
     - 2.5 mW and 3 mW, 23 mW in all
   * - ``albula_dmr_1g25``
     - 800 ps, 1,600 ps
     - ``signoff/albula_dmr_1g25.toml``
     - ``build/1g25/``
     - at most 2.00 mW
     - at most 25%
     - 2.78 mW and 3.33 mW, 25.57 mW in all

Both grades share every other target: at most 67,000 cells, at most
30.0 mW on the workload, a static drop of at most 3% a rail (18.9 mV), the
port budgets, one pixel a cycle at a fixed latency of 13 cycles, the
outline, and the frozen ports, pin shapes, pin order and outline of release
1.2, which each configuration checks. The macro figures of the 1.25 GHz
grade are those of the requirements scaled by 10/9 to its clock.

A grade is selected by ``GRADE`` (``1g125`` or ``1g25``, and ``compact`` for
the derivative of section Compact derivative) in make. Its clock
periods stand in ``constraints/grade_1g125.sdc`` or
``constraints/grade_1g25.sdc``, which every tool reads ahead of
``constraints/func.sdc``. The shift mode runs at 200 MHz in both grades.
The port budgets are absolute (356, 400 and 980 ps), because the
neighbours' clock-to-pin delays do not shrink with the period. At 800 ps the
input path therefore keeps 800 - 356 - 27 = 417 ps and the output path
373 ps, and the rank 1 and rank 13 registers stay at the edges. Every path
between ``clk`` and ``axi_clk`` is a single-cycle path of 800 ps. The scan
ports keep their external delay of 444 ps in ``func`` in both grades, half
a cycle of the 1.125 GHz grade. There they reach only the first and last
flops of each chain, whose scan paths are held by ``scan_en`` at 0, so at
800 ps a ``scan_out`` path keeps 800 - 444 - 27 = 329 ps for a flop and a
port buffer. In ``shift`` they have 2 ns of the 5 ns cycle in both grades.

The vertical pass keeps its 390 cycles at 5 nodes. From release 1.3 its
product takes two cycles, so the last column word is taken 26 x 15 + 8 =
398 cycles after the pass starts, plus one cycle at most for a write that
the window fetch refused (the fetch never refuses two cycles in a row). The
pass starts two cycles after the edge that samples its line start, which is
where the 420-cycle line completeness timer counts from, so the last column
word is taken at most 401 cycles after that edge, 19 cycles inside the timer
at 5 nodes (97 and 175 at 4 and 3 nodes, section Sizing). A 1440x3200 line
at 240 Hz lasts at most 1.25 GHz / (240 x 3200) = 1,627 cycles, and the
shortest legal line 512 cycles, so the pass fits either grade.

Trial at 800 ps
~~~~~~~~~~~~~~~

The RTL of release 1.2.1 was synthesized for 800 ps and laid out with the
flow as it stood (run speed-1). Synthesis estimated a miss of 9 ps at the
pixel output flags, with 31,886 cells. Placement reached 36,079 cells with
15.8% SLVT, timed at SS with scan flops, clock gates, OCV and uncertainty in
and ideal clocks. Setup slack by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Endpoints
     - Worst (ps)
     - Below 50 ps
     - Below 25 ps
     - Below 0
     - Below -25 ps
     - Below -50 ps
   * - memory access
     - 396
     - -4.1
     - 2
     - 2
     - 1
     - 0
     - 0
   * - vertical evaluator
     - 2,516
     - 26.1
     - 15
     - 0
     - 0
     - 0
     - 0
   * - horizontal evaluator
     - 3,212
     - 26.5
     - 77
     - 0
     - 0
     - 0
     - 0
   * - gray interpolator
     - 1,356
     - 33.6
     - 19
     - 0
     - 0
     - 0
     - 0
   * - pixel pipeline (position, ranks)
     - 1,236
     - 42.6
     - 3
     - 0
     - 0
     - 0
     - 0
   * - exception unit
     - 2,276
     - 48.1
     - 1
     - 0
     - 0
     - 0
     - 0
   * - every other unit and port
     - 6,416
     - 68.3 or more
     - 0
     - 0
     - 0
     - 0
     - 0

Routed, with the tree, the leakage stage and both ECO sessions, the trial
closed at +18.6 ps setup at SS and +9.8 ps hold at FF (flow extraction),
with 9.3% SLVT. The leakage stage found no slack above its 25 ps margin
on the worst paths, and the horizontal evaluator (+18.6 ps, 296 endpoints
below 50 ps), the gray interpolator (+20.1 ps, 114) and the vertical
evaluator (+21.8 ps, 57) held the worst of them. The paths of release 1.2
therefore do not miss at 800 ps once synthesis targets that period, but
three units leave no slack for leakage recovery and one misses at
placement.

Changes of release 1.3
~~~~~~~~~~~~~~~~~~~~~~

The units changed are the one that missed at placement and the three that
held the worst routed paths, each below 22 ps and so below the leakage
stage's 25 ps margin. The column window (+25.3 ps routed) and the scan
outputs (+24.2 ps) are left as they are, since their paths are a 4:1 select
and a port budget. Each change keeps the function and the 13 ranks. The
predictions are placed slack at 800 ps for the same netlist sizes; synthesis
spends part of any gain on smaller and slower cells, so the gain shows as
well in the SLVT share and the leakage. The new grade is judged on its
routed slack, which the leakage stage brings down to its 25 ps margin where
it can.

The memory access unit keeps its reply cycles. The one-hot selects are set
with ``error_q`` for every memory request, and ``read_lane_q`` loads only on
a grid read or an exception reply, as before. A refused request (engine
enabled or busy) answers SLVERR with zero data from ``done_q``, whatever the
selects hold. The exception word comes from the exception unit, which has
already chosen the even or odd macro by the entry's lowest bit.

.. list-table::
   :header-rows: 1

   * - Unit and path
     - Cause
     - Change
     - Predicted slack
   * - memory access, macro capture to ``read_lane_q``
     - a 3-bit compare of ``macro_q`` for each of the six macros, a 6:1
       select across the macro row and the 4:1 lane select in one cycle
     - the macro and lane are stored one-hot when the request is taken, and
       the read lane is an AND-OR of the six captured words, with the
       exception word as a seventh input
     - about +35 ps
   * - horizontal evaluator, rank 3 to the rank 4 half products
     - each 12 x 6 multiplier starts with the radix-4 Booth recoding of its
       weight half (about 110 ps on the worst path)
     - none in release 1.3: the recoding at rank 3 was tried and withdrawn
       (below)
     - about +100 ps planned
   * - gray interpolator, rank 7 to the rank 8 blend products
     - the same recoding of the fraction parts heads each 13 x 7 multiplier
     - the fraction parts are recoded at rank 7 from the rank 6 fraction,
       a copy path with 622 ps to spare
     - about +90 ps
   * - vertical evaluator, ``tap_q`` to ``product_q``
     - a whole 8 x 12 multiplier in one cycle
     - the product is formed in two cycles, two 8 x 6 half products
       registered and summed in the next cycle, which adds one cycle to
       the pass latency
     - about +150 ps for the half products, +60 ps for their sum

The Booth digit of each pair of multiplier bits is kept as its sign, one
and two selects, and the last digit of a fraction part, which can only be 0
or 1 for the 6-bit high part and 0 to 2 for the 7-bit low part, as its one
or two bits. A digit
whose three multiplier bits are all one is stored as plus zero, so no
digit is a negative zero. The recoded registers are per channel, as the
fractions before them, and join the bit slices of rank 7.

The same recoding of the horizontal evaluator's weight halves at rank 3 was
laid out in both grades (run speed-2). At 1.25 GHz it raised the setup slack
after routing, before the leakage stage, from +20.4 to +32.4 ps. It also
added about 1,700 synthesized cells, because the stored digits keep
synthesis from sharing the recoding, and at 1.125 GHz, where synthesis picks
smaller cells, the layout grew by 4,100 placed cells and 83,000 um of wire
(643,300 against 560,100 um), reached only +2.3 ps before the leakage stage
and leaked 0.40 mW in its standard cells, which breaks the grade's 1.50 mW.
The change was withdrawn, and the horizontal evaluator keeps the multipliers
that synthesis builds. At 1.25 GHz it holds the worst paths, which the
leakage stage leaves at its margin.

Results of release 1.3
~~~~~~~~~~~~~~~~~~~~~~

With the three changes, both grades were laid out from one RTL (run
speed-3). At 1.25 GHz synthesis built 31,043 cells against 31,886 for the
RTL of release 1.2.1, the leakage stage started at +20.4 ps and left 4.7%
SLVT (9.3% before) and 0.306 mW of standard-cell leakage (0.356 mW). The
placed slack of a unit follows what synthesis spends on it more than its
depth, so the predictions of the table above were not seen at placement:
the memory access read lane placed at +39.2 ps in one synthesis and at
-19.8 ps in the next, with the same RTL of that unit, and routing repair
closed both. After routing the horizontal evaluator (+20.8 ps), the gray
interpolator's fraction product (+21.1 ps) and the vertical evaluator's half
products (+22.0 ps) keep the worst paths of the 1.25 GHz grade, below the
leakage stage's margin. At 1.125 GHz every unit ends at the margin, with
4.5% SLVT and 0.270 mW of standard-cell leakage.

Compact derivative
------------------

The compact derivative ``albula_dmr_compact`` is the 1.125 GHz grade in a
smaller die, for a driver whose slot for the block is three halves as wide
as tall. It is built from the same RTL and the same constraints as
``albula_dmr``, so its function, ports, ``ID``, clocks and latency in cycles
are those of the grade. Its outline and pin shapes are its own, so it is not
pin-compatible with the speed grades. The ports and their order along each
edge are those of release 1.2.

For this level the derivative's limits take the place of the requirements'
outline of twice the width over the height at 53% starting utilization. The
largest 3:2 core inside 30,700 um\ :sup:`2` is about 29,170
um\ :sup:`2`, so the 18,233 um\ :sup:`2` of cells and macros start at no
less than 62.5%.

The level is selected by ``GRADE=compact`` in make. Its layout settings
stand in ``flow/compact.tcl``, which ``flow/settings.tcl`` reads after its
own when ``FLOW_LEVEL`` names it. It builds in ``build/compact/`` and signs
off with ``signoff/albula_dmr_compact.toml``.

Area budget
~~~~~~~~~~~

The limit is a die of at most 30,700 um\ :sup:`2` with a width of 1.49 to
1.51 times its height. With the cells and macros of section Floorplan
(5,441 and 12,792 um\ :sup:`2`) the figures are:

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Figure
   * - largest height
     - the square root of 30,700 / 1.5
     - 143.06 um
   * - core height
     - the rows that fit inside the 2.16 um margins, 513 of 0.27 um
     - 138.51 um
   * - core width
     - 3,888 sites of 0.054 um, with the margins of 2.16 um that keep the
       rows in the phase of the grades' tracks
     - 209.952 um
   * - outline
     - the core and its margins
     - 214.272 x 142.830 um, 30,604.5 um\ :sup:`2`, width 1.5002 x height
   * - core area
     - 
     - 29,080.5 um\ :sup:`2`
   * - starting utilization
     - 18,233 um\ :sup:`2` of section Floorplan over the core
     - 62.7%
   * - starting utilization of the release 1.3 netlist
     - 5,352.1 um\ :sup:`2` of cells at scan-flop area, 155.5 um\ :sup:`2` of
       taps and the macros over the core (``outline.txt`` of the floorplan
       stage)
     - 62.93%

The outline is 15.4% smaller than the grades' 36,159 um\ :sup:`2`. The
floorplan check judges the starting utilization against 63% within 1.5
points, and the outline against a width of 1.5 times the height within one
row height.

The macro row of the grades takes 8 x 16.72 + 33.25 = 167.01 um of macros,
four 1 um gaps and five pin channels. With channels of at least 14 um it
needs 241 um, and the core is 209.95 um wide. The macros cannot stack
either, since two 256x128 macros are 168 um tall against a core of 138.51
um, and the datapath band needs 45 um of height over the length of the
pipeline. The row therefore fits only with narrower channels, or with a
macro moved out of it.

Pin channels
~~~~~~~~~~~~

The Floorplan section asks for channels of at least 14 um. In the grades
the row spreads the spare width over the channels, which are 18.576 um wide,
with row pieces of 14.526 um between the 2 um halos. A channel must hold the
taps, the hold buffers of the macro inputs that face it, the macro clock
gates (which stand above the macros) and the spare cells near it. A pair of
256x128 macros has 276 inputs in its channel, and at FF each needs two to
three buffers of about 0.3 um of row to meet the macro's hold, about
224 um of row. A channel of 7.668 um keeps row pieces of 3.618 um on the
site grid, 3.402 um inside the end caps, or 1,058 um of row over the
macros' 84 um, so the buffers take about a fifth of it. The derivative
therefore requires channels of at least 7.5 um. In the chosen layout the
five channels hold 390 buffers, 197 inverters and 2,989 taps below the band
(run compact-1).

Arrangements
~~~~~~~~~~~~

Three arrangements that follow the data flow were laid out with the flow of
the grades on this outline through detailed routing (run compact-1). Each
keeps the pixels west to east in the band, AXI and the register file at the
north and the control-grid pairs next to the vertical evaluator in the
south row.

* **One row** (``flow/compact.tcl``): the row of the grades, line buffer at
  the west under the column window, exception pair under ranks 5 to 7, with
  channels of 7.668 um. The band spans the core.
* **Corner** (``flow/compact_corner.tcl``): the line buffer in the
  north-west corner, its pins facing east across a 14 um channel to the
  column window, and the four pairs in the south row with channels of
  18.144 um. The band starts east of the line buffer's channel, so it is
  162 um long, and the exception pair lies under ranks 3 and 4.
* **Corner, exception third** (``flow/compact_corner_late.tcl``): the
  corner arrangement with the exception pair third in the row, under ranks 5
  to 7.

Setup is the worst slack at SS with scan flops, clock gates, OCV and
uncertainty in, after detailed placement with ideal clocks, after the tree,
at global routing before and after its repair, and after detailed routing
ahead of the leakage stage. The band's local utilization counts the
standard cells inside the bounding box of the slot registers, taps and
fillers left out, over that box less any macro area. The congestion figures
are the global router's, on the edges where the demand exceeds the capacity
as reduced by the layer adjustment. In each arrangement every such edge
still had free tracks.

.. list-table::
   :header-rows: 1

   * - Figure
     - One row
     - Corner
     - Corner, exception third
   * - pin channels
     - 7.668 um
     - 18.144 um
     - 18.144 um
   * - band
     - x 2.70 to 211.46 um
     - x 49.95 to 211.46 um
     - x 49.95 to 211.46 um
   * - band local utilization (placed)
     - 50.7%
     - 65.7%
     - 65.7%
   * - setup, detailed placement
     - +18.7 ps
     - +13.5 ps
     - +18.3 ps
   * - setup after the tree and its repair
     - +23.7 ps
     - +23.8 ps
     - +21.2 ps
   * - setup at global routing, before and after repair
     - -2.0 / +22.5 ps
     - -328.5 / -73.6 ps
     - -56.1 / -12.5 ps
   * - edges over the adjusted capacity, global routing
     - 1,040
     - 2,168
     - 1,702
   * - boxes in the congestion report, worst excess
     - 485, 7 tracks
     - 1,235, 7 tracks
     - 1,033, 6 tracks
   * - detailed routing violations left
     - 0
     - 0
     - 0
   * - wire length
     - 502,359 um
     - 521,315 um
     - 535,288 um
   * - setup after detailed routing
     - +35.7 ps
     - +23.9 ps
     - +7.5 ps

In the corner arrangements the band holds the same registers and logic in
162 um instead of 210 um, at two thirds local utilization, and the
congestion concentrates over ranks 4 and 5, where the horizontal
evaluator's products cross. Their pixel inputs also cross the line buffer on
M5 to M7. Both end global routing with setup still failing, on one gray
interpolator path (-73.6 ps) and on the exception unit's corrections
(-12.5 ps), so neither would go on to
detailed routing. In the first trial of the corner arrangement the line
buffer stood on the row grid at y 90.99 um, which put its M4 pins off the M4
tracks, and detailed routing found no access point for 445 of them. Macros
off the row therefore stand on a 2.16 um step from the core's south edge,
where the rows (0.27 um) and the M4 tracks (0.048 um) coincide.

The one row is chosen. It keeps the floorplan of the grades, with the line
buffer under the column window and the exception pair under ranks 5 to 7,
and it has the least congestion, the shortest wire and the best setup at
every stage from the tree on. Its price is the narrower channels of the
section above.

Floorplan
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - die
     - 214.272 x 142.830 um, 30,604.5 um\ :sup:`2`
   * - core
     - 2.160 to 212.112 um by 2.160 to 140.670 um
   * - macro row
     - at y 2.16 um, west to east: line buffer, control pair 0 and 1,
       exception pair, control pairs 2 and 3, 4 and 5, channels of 7.668 um
   * - datapath band
     - 166 rows from y 88.56 um, the full core width
   * - pins
     - as in section Floorplan: pixel pins on the rows of their slices on the
       west and east edges, AXI, clocks, resets and scan at the middle of the
       north edge
   * - spare cell clusters
     - 35, on a grid of at most 28 um over the free areas
   * - power grid
     - as in section Power grid, with the M8 and M9 straps at 12.5 um

Supply feed
~~~~~~~~~~~

The chip grid feeds the M9 straps from bumps 50 um apart for each rail, as
for the grades (Albula-DMR integration notes, section Power grid). Over this
outline that gives 15 feed points on VDD and 12 on VSS, against 18 and 15 in
the grades, and ``signoff/feed_points.py`` writes them into
``signoff/albula_dmr_compact.toml``. Scaled from the 1.125 GHz grade's
2.45% and 1.34% in the ``ir`` variant (run signoff-17) by the local density,
which is a quarter higher in the band and along the macro row, the drop was
predicted at up to 3.1% on VDD and 1.7% on VSS.

With the points placed as for the grades, on their straps and centred in
rows 25 um apart, sign-off read VDD at 1.48% and VSS at 3.38%, over the 3%
limit (run compact-2). Every VSS point then lay 2.75 um from the nearest
crossing of its M9 strap with a VSS M8 strap, while the VDD points lay on
VDD crossings. The supply solver reads a point between two crossings as far
more resistive than the metal between them: the 1.6 um strap over 2.75 um is
about 0.7 ohm, worth at most 4 mV at the 5 mA of a bump, while moving the
VSS points onto the crossings alone took that rail from 21.3 to 8.4 mV. A
bump's pad covers several such crossings. The derivative's feed points are
therefore placed at the crossing of their rail nearest each bump's row
(``--on-crossings``), which gives VDD 1.61% and VSS 1.50% (run compact-2).
The grades keep the points of their release. Their VDD points lie 5 um from
the VDD crossings, so their VDD figure is read with the same pessimism.

The analysis holds for the chip's bumps at the places that it assumes. VDD
bumps must stand over x = 9.76 + 50 k um and y = 9.76 + 50 k um from the
block's origin, and VSS bumps over x = 31.16 + 50 k um and y = 31.16 + 50
k um, each within half the strap pitch. A bump grid shifted across the block
can leave four VDD columns instead of five, and the analysis must then be
repeated (Albula-DMR integration notes, section Compact derivative).

Targets
~~~~~~~

The derivative's limits are those of the 1.125 GHz grade, with the outline
of this section: clocks of 888.889 and 1,777.778 ps in ``func`` and 5 ns in
``shift``, uncertainty of 8 and 27 ps, the same port budgets, at most
67,000 cells, a static drop of at most 3% a rail, routing on M1 to M7, one
pixel a cycle at a fixed latency of at most 13 cycles, a die of at most
30,700 um\ :sup:`2` and a width of 1.49 to 1.51 times the height. Its
configuration adds at most 30.0 mW on the workload, a leakage of at most
1.50 mW at SS, the macro figures of the 1.125 GHz grade in the ``ir``
variant, and the ports and pin order of release 1.2 in ``[frozen]``. The
own checks judge an SLVT share of at most 25%, the requirements' cap, a slot
deviation of at most 1.5 um after routing, the pin order, the port register
skew, ``scan_en`` in ``shift``, eight balanced chains, the clock pin slew
and the views' read-back, as for the grades. The leakage goal binds before
the SLVT cap: at 57 nW a SLVT cell, 25% SLVT would leak about 1.67 mW.

Low-leakage derivative
----------------------

The low-leakage derivative ``albula_dmr_lp`` is the 1.125 GHz grade with the
control grid and the exception list in fewer, wider memories, for the
always-on display mode, in which the block stays powered and its leakage is
what the phone's standby sees. It drops into the slot of the 1.125 GHz
grade: its function, programming model, ``ID`` (0xD3A1_0012), ports, pin
shapes, pin order, outline, clocks, constraints and latency in cycles are
the grade's. Only the memories and the logic that serves them differ.

The level is selected by ``GRADE=lp`` in make. Its sources are those of the
grades, read with the define ``DMR_WIDE_MEMORIES`` (``design_lp.json``), and
the wide organization stands in the same units under that define, so the
released levels elaborate exactly as before. Its layout settings stand in
``flow/lp.tcl``, read after ``flow/settings.tcl``. It builds in
``build/lp/`` and signs off with ``signoff/albula_dmr_lp.toml``.

Leakage budget
~~~~~~~~~~~~~~

The Liberty views of the kit's macros give 128.9 uW of leakage an instance,
whatever the size, so the macro count sets most of the block's leakage.
These views are typical only (0.7 V, 25 C) and sign-off reads them at every
corner, so every macro figure of this section is an estimate. The
derivative's limit is 1.00 mW at SS.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Figure
   * - macros of the 1.125 GHz grade
     - 9 x 128.9 uW
     - 1.160 mW
   * - standard cells of the 1.125 GHz grade
     - 1.452 mW of run signoff-17 less the macros
     - 0.292 mW
   * - macros of the derivative
     - 4 ``fakeram7_256x256`` and the ``fakeram7_64x256``, 5 x 128.9 uW
     - 0.645 mW
   * - left for the standard cells
     - 1.00 less 0.645 mW
     - 0.355 mW
   * - margin over the grade's cells
     - 0.355 less 0.292 mW
     - 63 uW, 22%

The write merge of the next sections adds about 1,000 multiplexer cells,
some 8 uW at the grade's 8 nW a cell. The leakage stage of section Power
keeps its margin of the grade, so the derivative is planned at 0.95 mW.

Memory organization
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Macro
     - Instances
     - Contents
   * - ``fakeram7_256x256``
     - ``u_cp0`` to ``u_cp2``
     - control grid: control macro m of the map in half m mod 2 of
       ``u_cp`` (m div 2), at the same word
   * - ``fakeram7_256x256``
     - ``u_exc``
     - exception list: entry e in half e mod 2 of word e div 2
   * - ``fakeram7_64x256``
     - line buffer
     - as in the grades

Half h of a 256-bit word is bits 128 h + 127 : 128 h, and holds the 128-bit
word of the map (Albula-DMR interface specification, section Memories)
unchanged. The address map, the lanes, the staging word and the lock are
those of the grades, so software sees the same ``ID`` and map.

The capture registers beside each physical macro keep the 768 bits of the
grades in the same order: the capture of ``u_cp`` p is bits 256 p + 255 :
256 p, so control macro m is still bits 128 m + 127 : 128 m, and the field
selects, the tap rotation and the read lanes of the memory access unit are
those of the grades.

**Four-row reads.** A pass for knot row r reads rows r to r + 3, row
r + j from control macro (r + j) mod 6 at word ((r + j) div 6) x 26 + c for
column c. Two of the four rows share a physical macro only if their control
macros are 2p and 2p + 1. Four consecutive rows have four different control
macros, and their macro numbers differ by the row difference modulo 6, so
such a pair is two neighbouring rows q and q + 1 with q mod 6 = 2p. Then
q mod 6 is at most 4, so q and q + 1 have the same q div 6 and the same
word. Every four-row read therefore reads at most one word of each physical
macro, both halves of it where two rows share it:

.. list-table::
   :header-rows: 1

   * - r mod 6
     - control macros
     - ``u_cp0``
     - ``u_cp1``
     - ``u_cp2``
   * - 0
     - 0, 1, 2, 3
     - word b, both halves
     - word b, both halves
     - idle
   * - 1
     - 1, 2, 3, 4
     - word b, half 1
     - word b, both halves
     - word b, half 0
   * - 2
     - 2, 3, 4, 5
     - idle
     - word b, both halves
     - word b, both halves
   * - 3
     - 3, 4, 5, 0
     - word b + 26, half 0
     - word b, half 1
     - word b, both halves
   * - 4
     - 4, 5, 0, 1
     - word b + 26, both halves
     - idle
     - word b, both halves
   * - 5
     - 5, 0, 1, 2
     - word b + 26, both halves
     - word b + 26, half 0
     - word b, half 1

Here b is (r div 6) x 26 + c. The vertical evaluator gives ``u_cp`` p the
word of control macro 2p where that row is read and of 2p + 1 otherwise. An
assertion in the evaluator checks that the two agree whenever both rows are
read, and ``tests/four_row_reads.py`` walks every knot row and column of the
53 by 26 grid through the same mapping.

**Writes.** The 256x256 macro has no write mask, so the lane-3 commit is a
read-modify-write of the 256-bit word. The lock is decided when the commit
is presented, as in the grades: a locked commit reads and writes nothing and
replies with SLVERR in the next cycle. In the cycle after an unlocked commit
is accepted, the memory access unit reads the physical word into the
capture registers beside the macro. In the next cycle the addressed half of
the capture is loaded with the staging word, and the capture, which now
holds the merged word, drives the macro's write data, so the other half is
written back bit for bit as it was read. The capture registers are split in
halves with a clock gate each for this. Merging in the capture rather than
in a multiplexer between the capture and the macro took the routed cell
area from 6,060 to 5,957 um\ :sup:`2` (run lp-2). The write command stands in the fourth cycle after
the commit, the macro writes at its end, and the reply is given in that
cycle instead of the first, so the commit's response comes three ``clk``
cycles later than in the grades, at most two ``axi_clk`` cycles. A write to
lanes 0 to 2 replies in the next cycle as before. The exception list works
the same way through the exception unit: the commit reads word e div 2 into
the unit's read register, the write data takes the staging word for entry e
and the read register's half for the other entry, the write is issued in
the same cycle as a grid write, and the reply follows the write's
return through the unit, in the seventh cycle after the commit instead of
the fourth.

An access accepted before the AXI side sees the early reset must take
effect (Albula-DMR interface specification, section Resets). The core
resets at ``clk`` edge +5, and a commit presented from edge +1 on would
have its write after that edge. The merge sequence therefore runs to its
write through a core reset: its shift register has no reset and clears
itself, the commands and the capture loads that it issues win over the
reset, the capture of its read is taken whatever the reset does, and the
reset clears the staging word only once the merged word is written. The sequence ends four cycles
after the commit, and a reset lasts at least eight, so the staging word is
still cleared by every reset, and the core leaves reset as in the grades.

The AXI interface holds one access in the core at a time and sends the next
only after the reply (Albula-DMR interface specification, section AXI4-Lite
behaviour), so a read of the same address right after a commit is carried
out after its write and returns the new word. The memory access unit is busy
from the commit to its reply, so a frame start that finds ``ENABLE`` set
waits for the write before the engine's first pass, as it waits for any
access. A write to ``ENABLE`` cannot reach the core before the commit's
reply, so a commit in the last cycle before ``ENABLE`` is complete before
the lock. Bits that no field uses are stored and read back as in the grades,
since the other half of the word is written back as it was read. The load at
power-on of 1,378 grid words and 512 entries takes about 1,890 x 2
``axi_clk`` cycles, 6.7 us, longer than in the grades.

**Exception prefetch.** The queue reads one entry a cycle as before, now
the word e div 2 of ``u_exc``, and the fill takes half e mod 2 of the word
from the read register beside the macro. The single-ported macro takes a
read in every cycle, so back-to-back outliers stream as in the grades, the
two entries of a word being read in two cycles. The refill loop and the
head compare are those of the grades.

**Supply planning.** For the IR analysis each 256x256 macro is taken at
5.0 mW at one access a cycle, the figure of the two 256x128 macros that it
replaces (an estimate), and the 64x256 at 3 mW, as in section IR analysis.
The macros then total 23 mW, as in the grades.

Macro row
~~~~~~~~~

The 256x256 macro is 33.25 x 84 um, the height of a 256x128 and about the
width of two (33.44 um), with its 523 signal pins on M4 along its west edge
at a pitch of 0.144 um, every third M4 track (0.288 um on the 256x128). The
five macros take 4 x 33.25 + 33.25 = 166.25 um of row against the grades'
167.01 um. The flow keeps a 1 um gap after every macro but the last, so
with five units the row keeps its four gaps and its five channels, and the
0.76 um that the wide memories free widen each channel from 18.576 to
18.738 um. A single 256x256 brings 523 pins to its channel, fewer than a
pair of 256x128 facing a shared channel (2 x 267), so the channels of the
grades serve with the same load, at twice the pin density along each macro
edge.

The row follows the data flow of the grades: the line buffer at the west
under the column window, the control macros toward the vertical evaluator,
the exception macro under ranks 5 to 7, pixels west to east in the band, AXI
and the register file at the north. Two arrangements are laid out to global
routing and compared:

* **Five channels** (``flow/lp.tcl``): west to east the line buffer,
  ``u_cp0``, ``u_exc``, ``u_cp1`` and ``u_cp2``, each in R0 with a pin
  channel of its own on its west side.
* **Shared channel** (``flow/lp_shared.tcl``): the line buffer, ``u_cp0``,
  ``u_exc``, then ``u_cp1`` in MY and ``u_cp2`` in R0 facing one shared
  channel, with four wider channels, one of them with 1,046 pins.

Both were laid out with the flow of the grades on the grade's outline
through global routing (run lp-1), beside the 1.125 GHz grade's own layout
of release 1.3 read with the same scripts. The figures are those defined in
section Compact derivative, subsection Arrangements.

.. list-table::
   :header-rows: 1

   * - Figure
     - Five channels
     - Shared channel
     - 1.125 GHz grade
   * - pin channels
     - 18.738 um
     - 23.706 um
     - 18.576 um
   * - ``u_exc`` or the exception pair
     - x 126.95 to 160.20 um
     - x 141.86 to 175.11 um
     - x 108.11 to 160.14 um
   * - band local utilization (placed)
     - 45.1%
     - 44.9%
     - 43.5%
   * - setup, detailed placement
     - +20.8 ps
     - +20.6 ps
     - -14.2 ps
   * - setup after the tree and its repair
     - +18.2 ps
     - +18.1 ps
     - +28.7 ps
   * - setup at global routing, before and after repair
     - -50.4 / +9.9 ps
     - -306.9 / -119.7 ps
     - -69.3 / +12.8 ps
   * - edges over the adjusted capacity, global routing
     - 3,842
     - 3,768
     - 2,506
   * - boxes in the congestion report, worst excess
     - 2,260, 11 tracks
     - 2,077, 13 tracks
     - 1,403, 10 tracks

In every layout each edge over the adjusted capacity still had free
tracks. The congestion of all three lies in the same two columns that run
down the band from its north edge, at x 30 to 37 um and 92 to 100 um
(runs/albula_dmr_lp.congestion.png, the released layout). The wide macros
widen both and add
horizontal congestion over the north end of ``u_cp0``, whose 512 data pins
all lie on its west edge. The shared channel
puts 1,046 pins into one channel, and its global routing detoured the
window's nets until slew repair failed (27 endpoints, down to -119.7 ps).
The five channels are chosen: they keep the grade's row and the exception
macro under ranks 5 to 7, and end global routing with setup met.

Supply feed
~~~~~~~~~~~

The derivative drops into the grade's slot, so the chip's bumps over it are
the grade's: one a rail every 50 um, VDD over x = 9.76 + 50 k um and VSS
over x = 31.16 + 50 k um from the block's origin (Albula-DMR integration
notes, section Power grid). Each bump feeds the block at the crossing of its
rail's M9 strap with the nearest M8 strap of the same rail, the rule of the
compact derivative (section Compact derivative, subsection Supply feed),
which ``signoff/feed_points.py --on-crossings`` applies: 18 points on VDD
and 15 on VSS, the grade's VDD points moved by 5 um and its VSS points by
1.43 um along their straps. With the macros at the planning figures above,
the block draws the grade's power over the grade's area, so its drop was
planned at the grade's. Sign-off read 1.62% on VDD and 1.29% on VSS in the
``ir`` variant (run signoff-22), and the grade's released layout, fed on the
same rule, reads 1.62% and 1.34% (``make signoff-ir-crossings``).

Targets
~~~~~~~

The derivative's limits are those of the 1.125 GHz grade, with the grade's
outline as a fixed die area and a leakage of at most 1.00 mW at SS. Its
configuration adds at most 30.0 mW on the workload, the macro figures of
this section in the ``ir`` variant, and the ports, pins, pin order and
outline of release 1.2 in ``[frozen]``, so it is pin-compatible with the
grade. The own checks are those of the grade, with the requirements' SLVT
cap of 25%, and the floorplan check judges it against 53% within 1.5
points.

Closure
-------

Detailed routing continues from its own wires while a violation is left.
The wires of the nets that the violation names are removed and routed again,
and from the second round those of every cell within 2 um of it, which gives
the router room to move the others (run layout-1.2.1). The stage fails if a
violation is left after three rounds.

From release 1.2.1 the leakage recovery of section Power runs next, on the
routed database. The routed block is then closed by an ECO on the routed
database, one session a mode, ``func`` first and ``shift`` on its result, since each mode has its own
constraints. Each session extracts the parasitics at SS and FF and reads them
for each corner. A repair starts at any setup or limit violation, or at hold
below 2 ps, because the flow's extraction reads hold at FF up to 1.8 ps
better than sign-off's (run eco-1). Once started, it repairs setup with the
flow's 10 ps margin and hold to 4 ps, legalizes only new and resized cells,
and routes only the nets whose pins changed. The scripted registers are
fixed and the clock nets are not repaired, so the slots, the pin order and
the port register skew stay as the tree left them. The one exception is a
clock pin whose edge at SS is slower than 78 ps, which would break
sign-off's 60 ps at TT: the tree buffer that drives it is upsized by one
size, and its nets are routed again (run signoff-16). With nothing to repair
the database is left unchanged.

Releases
--------

Release 1.0 is the design as frozen at RTL freeze and routed. Release 1.1
adds an identification register and spare cells to it by a functional ECO on
the routed database of release 1.0. Release 1.2 answers writes to read-only
registers with SLVERR and reads revision 1.2, by a change of the metal layers
alone on the routed database of release 1.1, which uses spare cells and the
revision ties. Release 1.2.1 has the function of release 1.2 and recovers
power (section Power). It is synthesized and laid out anew on the floorplan
of release 1.2, with its spares and revision ties placed by the flow.
Release 1.3 adds the 1.25 GHz speed grade (section Speed grades). Its RTL
changes three units for speed and keeps the function, and both grades are
synthesized and laid out anew from it on the floorplan of release 1.2.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Start
     - Change
   * - 1.0
     - bc42053
     - RTL freeze
     - the full flow
   * - 1.1
     - d304040
     - routed database of 1.0
     - functional ECO: cells added, none moved
   * - 1.2
     - 8357330
     - routed database of 1.1
     - metal-only ECO: wiring and vias only
   * - 1.2.1
     - 098e3f9
     - RTL of 1.2 with the macro clock gates
     - the full flow, on the floorplan of 1.2
   * - 1.3
     - the release commit named in the README
     - RTL of 1.2.1 with the changes of section Speed grades
     - the full flow for each grade, on the floorplan of 1.2

The sources (``rtl/``, ``model/`` and ``tb/``) hold the newest release. The
RTL, model and testbench changes of releases 1.1 and 1.2 were patches on the
frozen sources, kept in their release commits, and release 1.2.1 has them
folded in. Make builds the routed database of release 1.2 from the files of
its own release commit, which it takes from the repository's history into
the build folder, and that commit's Makefile builds releases 1.0 and 1.1 from
the same history in the same way. The build fails if a commit cannot be
read. A release commit checked out on its own fails sign-off's lock check,
and that alone, because the lock holds the testbench of release 1.2 and the
commit's ``tb/`` is that of release 1.0.

Releases 1.2, 1.2.1 and 1.3, in both grades, read ``ID`` 0xD3A1_0012,
since the function that firmware sees is the same. The layouts differ, and
the chip level tells them apart by the views that it takes. A release
commit checked out on its own also lacks the limits of the 1.25 GHz grade
in its ``signoff/``, which the lock now holds.

Identification
~~~~~~~~~~~~~~

The register ``ID`` at 0x0018 gives the product code and the revision, as
stated in the Albula-DMR interface specification, section Registers. The
product code is a constant of the RTL. Each of the eight revision bits comes
from a ``dmr_metal_tie``, which holds a ``TIEHIx1`` and a ``TIELOx1`` cell
side by side, with the bit's net joined to the one that gives the
revision of the release. The other cell stays in the layout with its output
open, so that a later change of the metal layers alone can move the net to
it and give a new revision. In the layout the pair of bit n is
``id_revision_<n>_high`` and ``id_revision_<n>_low``, abutting in one row, and
its net is ``id_revision_<n>``. Release 1.1 joined the nets to give 0x11.
Release 1.2 moves bit 0 to its tie-low cell and bit 1 to its tie-high cell,
which gives 0x12. In release 1.2.1 the RTL gives 0x12, both cells of each
pair are kept by a ``keep`` attribute through synthesis, and the spare-cell
stage of the flow places each pair abutting in one row below the bus pins,
where the register file is placed. Its cells are
``u_regfile.g_revision[<n>].u_tie.u_high`` and ``u_low``.

In this kit the base layers are the wells, fins, active, gates, select and
threshold-voltage implants, the local interconnect (LISD and LIG) and V0. A
metal-only change keeps them and every shape that a cell master draws itself,
which is M1 in most masters and also V1 and M2 in the flip-flops, latches,
clock gates and a few others (SDFHx1 has its D, SE and SI pins on M2). It may
redraw the router's wiring on M1 to M7 and V1 to V6. The router reaches the
pins on M1 through V1, with no M1 wire of its own, and routes signals on M2 to
M7, within the M1 to M7 that the layer limit allows. The pins of ``TIEHIx1``
and ``TIELOx1`` are on M1 alone, so moving a revision net from one tie cell to
the other changes one V1 and a short M2 wire. The supply rails and straps
(section Power grid) are not changed.

The ID read path enters the release 1.0 netlist in front of the data inputs
of the two ``clk`` registers of the AXI interface that take the register
file's answer, the reply data and the reply error registers. They load in the
single ``clk`` cycle in which a request is presented to the core, whose
address is the held write address or the held read address, as the request
takes. In that cycle, for address 0x0018, each reply data register takes its
release 1.0 data input ORed with its ID bit, and the reply error register is
cleared. The release 1.0 data inputs give 0 for that address, since no other
register is hit. The decode reads the request registers and the reset taps,
with the ``scan_mode`` bypass of the taps, so that the added logic has the
same function as the RTL in every mode. In release 1.1 a write to 0x0018
was therefore answered OKAY and changed nothing, as in its RTL, and the added
logic was proved equal to it. Release 1.2 answers it with SLVERR (section
Metal-only ECO). No release 1.0 cell is removed, moved or renamed.

Spare cells
~~~~~~~~~~~

Clusters of spare cells stand over the standard-cell area, so that a later
logic fix can be made in the metal layers alone. Cluster centres lie on a grid
of at most 28 um in x and y within each free area, which are the datapath
band above the macro row, the channels between macro pairs, the strip west
of the line buffer and the area above it. Neighbouring clusters are therefore
at most 30 um apart, except across a macro and where the free sites nearest a
centre lie farther off. In the release 1.1 layout that happens once: the
upper cluster over the column window's slice band (``spare_11``) found its
free sites about 8 um east of its centre, 35 um from its west neighbour.
Release 1.1 placed the cells of a cluster in the free sites nearest its
centre, after the release 1.0 cells were fixed. From release 1.2.1 a stage of
the flow places them after the slice registers and before global placement,
each in the free site nearest its centre, and fixes them, so that placement
fills the logic around them and no repair moves, resizes or buffers them. In
the release 1.2.1 layout no spare cell lies more than 2 um from its centre.

.. list-table::
   :header-rows: 1

   * - Cells of a cluster
     - Count
   * - inverter
     - 2
   * - buffer
     - 2
   * - NAND2
     - 2
   * - NOR2
     - 2
   * - AOI21
     - 1
   * - OAI21
     - 1
   * - OAI22, a 2:1 mux with one of the inverters, since the kit has no mux
       cell
     - 1
   * - scan flip-flop
     - 1
   * - tie-low cells for the inputs, at most 8 inputs each
     - 4

In release 1.1 each function took the master, drive strength and threshold
voltage that the release 1.0 netlist uses most for it. From release 1.2.1
every spare is the RVT master of the smallest drive that release 1.2 used
(``INVx1``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``, ``AOI21x1``, ``OAI21x1``,
``OAI22x1``, ``SDFHx1``), to keep the leakage of unused cells low. All inputs
are tied low, the flip-flop's clock, scan enable and scan input included, so
that no spare joins a clock tree or a scan chain. The gates' outputs then stay
at fixed values. The flip-flop has no reset and never captures, so its output
is undefined, and every output is left open. The layout of the block gives 39
clusters of 16 cells, 624 cells in all, which is 1.7% of the placed cells.
The release 1.1 ECO script stopped if the spares fell outside 1.5 to 2% of
the placed cells. The stage of release 1.2.1 runs before repair and the clock
tree add their cells, so it does not judge that share. Spare instances are named
``spare_<cluster>_<cell>``. The integration notes list the clusters, and a
spare-cell list goes with the hand-off views. Release 1.2 uses 13 of them
(section Metal-only ECO), and release 1.2.1 none. In the release 1.2.1
database the spares and their tie nets are marked ``dont_touch``, which a
later change of the metal layers must clear on the cells that it takes.

The project's own checks treat the spares as follows. The threshold-voltage
share and the cell count include them, since they are placed cells that leak.
The floorplan check takes a flip-flop as a spare only if it is named
``spare_*`` and a tie cell drives each of its inputs, and requires every other
flip-flop to be on a chain. The scan test leaves the ``spare_*`` flip-flops
out of the scan flop count that it compares with the stitch record. The slot
check reads the scripted registers alone. The clock check reads the clock
pins that a clock reaches, which the tied spare flip-flops are not.

Functional ECO
~~~~~~~~~~~~~~

Release 1.1 was made by this ECO, which its release commit runs as stages of
the flow in a folder of its own, on the routed database of release 1.0:

#. The release 1.1 RTL is synthesized. This netlist is the reference for the
   equivalence checks of release 1.1.
#. The ID read path and its ties, and then the spare clusters, are entered
   into the release 1.0 database. The release 1.0 cells are locked, the fill
   is removed, and the new cells are placed in the free sites nearest their
   loads or their cluster centre.
#. Only the new nets and those whose pins changed are routed again.
#. The post-route ECO stage runs in ``func`` and then in ``shift``, as in
   section Closure, and the fill is placed again.

The clock tree, the ports, the pin shapes and order, the outline and the
names and places of every release 1.0 cell stay as they were. The sign-off
command's frozen check compares the final layout with the release 1.0
database on these items and gives the cells added, removed, resized and
moved and the nets routed again. A repair of the post-route ECO may resize a
release 1.0 cell, and legalizes only the new and resized cells. Where a
resized cell had to move, the frozen check fails. In the release 1.1 layout
neither session found anything to repair. The fill is removed as a whole and
placed again around the new cells, since it carries no function.

Metal-only ECO
~~~~~~~~~~~~~~

Release 1.2 refuses writes to the registers whose every bit is read-only. The
register file answers a write to ``CONFIG`` or ``ID`` with an error, as the
interface specification states, and its reply data and every register stay
as in release 1.1. In the layout the change lies at the reply error register
of the AXI interface, which loads in the request cycle (section
Identification). Release 1.1 feeds its data input from an AND2
(``id_reply_error_gate``) of the release 1.0 error and the inverted ID take.
Release 1.2 changes both inputs:

.. code-block:: text

   error = (release 1.0 error | (write & word 5)) & ~(id_take & ~busy_write)
   write = pending & busy_write & core_running & axi_running

A write to word 5 sets the error, and only a read of word 6 clears it, so a
write to ``ID`` keeps the release 1.0 error of an unlisted address. Nothing is
added behind the AND2, because its ID input is the tightest reply path of
release 1.1 (157 ps of setup slack at SS), and the release 1.0 input has
239 ps. The terms are nets of the release 1.1 ID path: the request pending,
the reset taps with their ``scan_mode`` bypass, the ID take and the inverted
held address. ``busy_write`` marks the request presented to the core as a
write and selects the held write address. It is read from the buffer and the
inverter that release 1.0 hangs on ``busy_write_q`` for its slower loads,
because the register's own output and the ID path's buffer lie on the
tightest path, and an extra load there cost 164 ps in a first layout (run
metal-eco-1). In the release 1.2 layout the reply error register has
+103.1 ps of setup slack at SS, and the tightest reply data register +62.3 ps
(run metal-eco-2, with the flow's extraction). The gates are spare cells
already placed, each the nearest
unused one of its function to the pins that it joins, taken in the order of
the table:

.. list-table::
   :header-rows: 1

   * - Net
     - Function
     - Inputs
   * - ``readonly_take_n``
     - NAND2
     - ``id_take``, ``busy_write`` inverted: a read of word 6, to the AND2's
       second input in place of the release 1.1 inverter
   * - ``readonly_upper_n``
     - NAND2
     - ``id_decode_0``, ``id_decode_1`` (address bits 5 to 12 clear)
   * - ``readonly_high_n``
     - NAND2
     - ``id_address_n_13``, ``id_address_n_14``
   * - ``readonly_clear``
     - NOR2
     - the two above: bits 5 to 14 clear
   * - ``readonly_config_set``
     - NOR2
     - ``id_address_n_2``, ``id_address_n_4``: bits 2 and 4 set
   * - ``readonly_config_clear_n``
     - NAND2
     - ``id_address_n_15``, ``id_address_n_3``
   * - ``readonly_config_word_n``
     - NAND2
     - ``readonly_clear``, ``readonly_config_set``
   * - ``readonly_config``
     - NOR2
     - ``readonly_config_clear_n``, ``readonly_config_word_n``: word 5
   * - ``readonly_pending_n``
     - NAND2
     - ``id_request_pending``, ``busy_write``
   * - ``readonly_running_n``
     - NAND2
     - ``id_core_running``, ``id_axi_running``
   * - ``readonly_write``
     - NOR2
     - the two above: a write request to the core
   * - ``readonly_config_error_n``
     - AOI21
     - A1 ``readonly_write``, A2 ``readonly_config``, B the release 1.0 error
   * - ``readonly_config_error``
     - inverter
     - to the AND2's first input

A NAND2 can also be taken from an OAI21 or OAI22 with its OR inputs joined,
where no NAND2 spare lies near, at a cost of 10 um in the choice. A spare
is unused while its output is open. The inputs that a taken spare drops leave
its cluster's tie net, and a tie net left without a load is removed. The
release 1.1 inverter ``id_take_n_gate`` is released: its input joins the
nearest spare tie-low net and its output is open, so it can serve as a spare
inverter. The revision bits 0 and 1 move to their other tie cell.

The release 1.2 commit runs the ECO as stages of the flow in a folder of its
own, on the routed database of release 1.1:

#. The release 1.2 RTL is synthesized. This netlist is the reference for the
   equivalence checks, which prove the final netlist equal to it and to the
   RTL register by register, with the scan inputs held off.
#. The revision is read from the RTL, the tie pins and the spare pins are
   rewired, and only the nets whose pins changed are routed again. The stage
   stops if any cell or any supply wire differs from release 1.1, and it
   counts the nets that the router redrew besides them.
#. The post-route ECO stage runs in ``func`` and then in ``shift``, as in
   section Closure, in its metal-only form. A hold miss takes the nearest
   unused spare buffer in front of its data pin. A setup or limit miss has no
   repair that keeps the base layers, so the stage stops with its paths.
#. The finish keeps the fill of release 1.1.

The sign-off command's frozen check compares the final layout with the
release 1.1 database. It keeps the base layers (the same cells in the same
places, fill included), the clock tree, the ports, the pin shapes and order
and the outline, and holds the wiring on V0, the one base layer that the
layout's technology names. M1 is not held there: the router lands every new
connection on an M1 pin through a V1 via, and the command counts the via's
lower pad as M1 wiring. In the GDS those pads lie within the cells' M1 pins,
and the M1 mask of release 1.2 equals that of release 1.1 (run signoff-8).
The command counts cells from the netlist and leaves out a cell with no
connected pin, so its figures give two cells added and two removed: the tie
cells whose outputs the revision change joined and opened. Its base-layer
item and the ECO stage's own comparison find every cell in place. The
project's own mask check compares the two GDS files layer by layer, merged
over the hierarchy. It fails if a layer outside the metal stack differs
(wells, fins, gates, gate cuts, active, selects, threshold-voltage implants,
LIG, LISD, V0 and the cell boundaries) and names the metal and via layers
that differ. Run on the release 1.0 and 1.1 files, whose functional ECO added
cells, it fails.

Budgets
-------

**Port and crossing paths.** Each budget is the period less the external
delay and the setup uncertainty of 27 ps. The 5% OCV derate and the register
setup time come off it as well.

.. list-table::
   :header-rows: 1

   * - Path
     - Derivation
     - Budget
     - At 1.25 GHz
   * - pin to rank 1 (pixel input)
     - 888.889 - 356 - 27 ps
     - 505.889 ps
     - 417 ps
   * - rank 13 to pin (pixel output)
     - 888.889 - 400 - 27 ps
     - 461.889 ps
     - 373 ps
   * - AXI pin to register, register to pin
     - 1777.778 - 980 - 27 ps
     - 770.778 ps
     - 593 ps
   * - ``clk`` to ``axi_clk``, either way
     - 888.889 - 27 ps
     - 861.889 ps
     - 773 ps
   * - macro clock to capture register
     - 888.889 - 218 x 1.10 - 27 ps
     - 622.089 ps
     - 533.2 ps

The input and output budgets leave no room for a wire across the block, so
the input register sits at the west edge and the output register at the east
edge. The AXI output budget rules out a path from a ``clk`` register. Such a
path, launched at a ``clk`` edge between two ``axi_clk`` edges, would have
888.889 - 980 ps (800 - 980 ps at 1.25 GHz), which is negative, so every AXI output comes from an
``axi_clk`` register, through the reset gate for the two response valids. The macros have a typical timing view only, so their
218 ps clock-to-output time gets a 10% derate in place of 5%. The read data
is captured next to the macro, so the rest of the budget covers only a short
wire and the setup time.

**Throughput.** The block takes one pixel every cycle.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Figure
   * - active pixel rate
     - 1440 x 3200 x 144 Hz
     - 663.552 Mpixel/s, 59.0% of 1.125 GHz
   * - pixel rate with blanking
     - about 64% of 1.125 GHz
     - about 720 MHz
   * - line period at 144 Hz
     - 1.125 GHz / (144 x 3200)
     - at most 2,441 ``clk`` cycles
   * - vertical pass at 5 nodes
     - 26 columns x 15 values
     - 390 cycles (78 a node)
   * - line completeness timer
     - Albula-DMR interface specification, section Frames
     - 420 cycles
   * - shortest legal line
     - minimum width 512 at one pixel a cycle
     - 512 cycles

The pass of 390 cycles fits within the 420-cycle timer. Its last column
word is taken 398 cycles after the pass starts (397 up to release 1.2.1),
plus one cycle at most for a write that a window fetch refused,
since a fetch never refuses two cycles in a row. The timer counts from the
edge that samples the line start, two cycles before the pass starts, so the
last column word comes at most 401 cycles after that edge, which leaves 19
cycles. The timer in turn lies 92 cycles inside the shortest legal line, so a stream of
lines of the programmed width always completes the next line. A 1440x3200
panel at 144 Hz has lines of up to 2,441 cycles, and at 240 Hz in the
1.25 GHz grade up to 1,627 cycles, far longer than either.

**Sizes.**

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Figure
   * - control rows
     - 3200 / 64 = 50 intervals, plus 3 for the cubic
     - 53
   * - control columns
     - last pixel 1439 in interval 22, plus 3
     - 26
   * - control grid words
     - at most 9 rows a macro (53 rows over 6) x 26 columns
     - 234 of 256 (208 in macro 5)
   * - control word
     - 5 nodes x 3 channels x 8 bits
     - 120 of 128 bits
   * - exception entry
     - 23 + 5 x 3 x 7 bits
     - 128 of 128 bits
   * - line buffer
     - 2 lines x 26 columns
     - 52 of 64 words
   * - column word
     - 15 values x 12 bits
     - 180 of 256 bits
   * - column window
     - 4 columns x 15 values x 12 bits
     - 720 bits
   * - raster index
     - 1440 x 3200 = 4,608,000, below 2\ :sup:`23` = 8,388,608
     - 23 bits

**Physical.**

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Figure
   * - SLVT cells
     - at most 25% of the placed cells (33,500 planned)
     - at most about 8,400 (17.9% of 35,249 placed cells in run signoff-4)
   * - static IR drop
     - 3% per rail, shared with the chip level
     - 18.9 mV at 0.63 V
   * - macro power for IR analysis
     - 8 x 2.5 mW + 3 mW, at one access a cycle (8 x 2.78 + 3.33 mW at
       1.25 GHz)
     - 23 mW, 25.57 mW at 1.25 GHz (estimates)
   * - register slot deviation
     - after all repair
     - at most 1.5 um

The standard-cell power for IR analysis is taken from the activity of the
sustained-workload run. The IR analysis counts each macro at no less than the
figures above. Up to release 1.2 the macro's Liberty view gave a higher
figure (about 3.2 mW with the clock running every cycle), which stood alone.
From release 1.2.1, whose macro clocks are gated, the whole figure is added
to the Liberty power (section Power, IR analysis).

Sizing
------

The number of gray nodes N is the parameter ``GRAY_NODES`` of
``albula_dmr``. The architecture accepts 3 to 5, and the block is planned at
5, the setting of every level built so far. The parameter defaults to the
define ``DMR_GRAY_NODES``, which is 5 unless set. The top passes it to the
register file, the vertical evaluator and the pixel pipeline, and the pixel
pipeline passes it on to the bracket, the column window, the horizontal
evaluator and the exception unit.

Trials at 3 and 4 nodes set the define in their design files, which are not
released. ``design_n3.json`` and ``design_n4.json`` have the organization of
the 1.125 GHz grade (six 256x128 control macros, two 256x128 exception macros
and the 64x256 line buffer). ``design_lp_n3.json`` and ``design_lp_n4.json``
have the wide memories of the low-leakage derivative under
``DMR_WIDE_MEMORIES`` (three 256x256 control macros and one 256x256 exception
macro, section Low-leakage derivative). They are selected by ``GRADE=n3``,
``n4``, ``lp_n3`` and ``lp_n4`` in make. The grade's trials are laid out to
global routing in the grade's outline and settings, and the derivative's
trials are synthesized and simulated only.

A smaller N narrows the registers and memory fields that hold a value for
every node and shortens the vertical pass. The pixel path keeps its ranks,
because from rank 3 on each rank holds the values of the two nodes that
bracket the code, whatever N is.

Register file
~~~~~~~~~~~~~

``CONFIG`` reads N. The register file holds ``GRAY_NODE[n]`` at
0x0020 + 4n for n < N and ``RECIP[k]`` at 0x0040 + 4k for k < N - 1. It
decodes each block as eight words, 0x0020 to 0x003C and 0x0040 to 0x005C,
and takes a word only below N or N - 1. Any other word of the two blocks is
an address not listed in the Albula-DMR interface specification, section
Registers. A read or write there is answered with SLVERR and read data 0 and
changes nothing. The RTL, the reference model and the interface
specification agree on this at every N. At N = 5 it applies to 0x0034 to
0x003C and 0x0050 to 0x005C.

The nodes reset to round(1023 n / (N - 1)) and the reciprocals to
round(65536 / (G[k+1] - G[k])) of those nodes, both rounded half up. The
register file computes them by integer division at elaboration.

.. list-table::
   :header-rows: 1

   * - Item
     - N = 3
     - N = 4
     - N = 5
   * - ``CONFIG``
     - 3
     - 4
     - 5
   * - ``GRAY_NODE`` registers
     - 0x0020 to 0x0028
     - 0x0020 to 0x002C
     - 0x0020 to 0x0030
   * - SLVERR in the node block
     - 0x002C to 0x003C
     - 0x0030 to 0x003C
     - 0x0034 to 0x003C
   * - ``RECIP`` registers
     - 0x0040, 0x0044
     - 0x0040 to 0x0048
     - 0x0040 to 0x004C
   * - SLVERR in the reciprocal block
     - 0x0048 to 0x005C
     - 0x004C to 0x005C
     - 0x0050 to 0x005C
   * - reset nodes
     - 0, 512, 1023
     - 0, 341, 682, 1023
     - 0, 256, 512, 767, 1023
   * - reset reciprocals
     - 128, 128
     - 192, 192, 192
     - 256, 256, 257, 256

At N = 3 the middle node 511.5 rounds up to 512, and the spans of 512 and 511
both give 128 (65536 / 511 = 128.25). At N = 4 the nodes are exact and each
span of 341 gives 192 (192.19).

Bracket and shadow registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register file holds N nodes of 10 bits and N - 1 reciprocals of 16 bits,
and the pixel pipeline holds a shadow copy of both. The shadow copy checks
the N - 1 pairs of neighbouring nodes for ``NODE_ORDER``. For each channel
the bracket compares the code with the inner nodes G[1] to G[N-2] and counts
those at or below it. The count k is registered one-hot in N - 1 bits, in
three copies: the lower and upper window selects of the horizontal evaluator
and the node select. The node select picks the lower node and the reciprocal
from N - 1 candidates. The window selects pick each tap of the lower node
from nodes 0 to N - 2 and of the upper node from nodes 1 to N - 1, and the
exception unit selects the entry's corrections in the same way.

.. list-table::
   :header-rows: 1

   * - Item
     - N = 3
     - N = 4
     - N = 5
   * - inner node compares a channel
     - 1
     - 2
     - 3
   * - count k
     - 2 bits
     - 2 bits
     - 3 bits
   * - node, window and correction selects
     - 2:1
     - 3:1
     - 4:1
   * - select registers at rank 2, 3 channels by 3 copies
     - 18
     - 27
     - 36
   * - gray nodes
     - 3, 30 bits
     - 4, 40 bits
     - 5, 50 bits
   * - reciprocals
     - 2, 32 bits
     - 3, 48 bits
     - 4, 64 bits
   * - node and reciprocal bits, register file and shadow
     - 124
     - 176
     - 228

Memory words
~~~~~~~~~~~~

A control word holds P[n][ch] in bits 8 (3n + ch) + 7 : 8 (3n + ch), and an
exception entry holds its raster index in bits 127:105 and E[n][ch] in bits
7 (3n + ch) + 6 : 7 (3n + ch) (Albula-DMR interface specification, section
Memories). A column word of the line buffer holds V[n][ch] in bits
12 (3n + ch) + 11 : 12 (3n + ch). In the low-leakage derivative half h of a
256-bit word is bits 128 h + 127 : 128 h and holds one 128-bit word of the
map. Every field and unused range of that half lies 128 h bits higher.

.. list-table::
   :header-rows: 1

   * - Word
     - N = 3
     - N = 4
     - N = 5
   * - control word, fields
     - 71:0, 72 of 128 bits
     - 95:0, 96 of 128 bits
     - 119:0, 120 of 128 bits
   * - control word, unused
     - 127:72
     - 127:96
     - 127:120
   * - 256x256 control word, unused
     - 127:72, 255:200
     - 127:96, 255:224
     - 127:120, 255:248
   * - exception entry, fields
     - 127:105 and 62:0, 86 of 128 bits
     - 127:105 and 83:0, 107 of 128 bits
     - 127:0, 128 bits
   * - exception entry, unused
     - 104:63
     - 104:84
     - none
   * - 256x256 exception word, unused
     - 104:63, 232:191
     - 104:84, 232:212
     - none
   * - column word, fields
     - 107:0, 108 of 256 bits
     - 143:0, 144 of 256 bits
     - 179:0, 180 of 256 bits
   * - column word, unused
     - 255:108
     - 255:144
     - 255:180

The counts of words do not change. Control macros 0 to 4 of the map use 234
of their 256 words and macro 5 uses 208 (rows 5 to 47), every 256x256
control macro of the derivative uses 234, the list has 512 entries, and the
line buffer uses 52 of its 64 words. Unused bits of the control grid and the exception list are
stored and read back over AXI4-Lite at every N, and the derivative's commit
writes the other half of the word back as it was read. The engine ignores them
on read. The vertical evaluator selects field 3n + ch of each captured word
with a 4-bit value counter that runs from 0 to 3N - 1. The select keeps its 16
positions at every N, and bits 24N and above never reach a tap. The queue
slots load bits 127:105 and 21N - 1 : 0 of the entry, taken from half e mod 2
of the word in the derivative. The pass writes zeros above bit 36N - 1 of a
column word, and the column window reads bits 36N - 1 : 0 alone. To show that
the unused bits do not reach the output, the sizing bench's random grids and
lists must fill them with random data, as the released cases do with bits
127:120 of the grid words.

Vertical evaluator
~~~~~~~~~~~~~~~~~~

The pass selects the 3N values of each of the 26 columns, one a cycle, and
issues the reads of the next column at value 3N - 3, for their capture to
land just after the last select of the column. The rounded values load 3N
slot registers of 12 bits, each behind a clock gate of its own, and the
column word is written after value 3N - 1. The last column word is taken
26 x 3N + 8 cycles after the pass starts, plus one cycle at most for a write
that a window fetch refused (section Budgets derives this at N = 5). The
pass starts two cycles after the edge that samples its line or frame start,
and the line completeness timer counts from that edge.

.. list-table::
   :header-rows: 1

   * - Item
     - N = 3
     - N = 4
     - N = 5
   * - values a column, 3N
     - 9
     - 12
     - 15
   * - select cycles, 26 x 3N
     - 234
     - 312
     - 390
   * - last column word taken, 26 x 3N + 8
     - 242
     - 320
     - 398
   * - with a refused write
     - 243
     - 321
     - 399
   * - after the sampling edge of the line start, at most
     - 245
     - 323
     - 401
   * - cycles left in the 420-cycle timer
     - 175
     - 97
     - 19

The line completeness timer is a constant of the pixel pipeline and stays at
420 cycles at every N. The line rule, ``BUSY``, ``READY`` and the recovery
therefore keep their timing at the ports, and a smaller N only widens the
pass's margin. The timer lies 92 cycles inside the shortest legal line of 512
cycles, and far inside the longest lines of 2,441 cycles in the 1.125 GHz
grade at 144 Hz and 1,627 cycles in the 1.25 GHz grade at 240 Hz. The pass
therefore fits both grades at every N.

For a pass started at a line or frame start, when the pixels of the line
come on consecutive cycles, the window fetches fall at multiples of 64 cycles
after the pass start and the write of column c at 3N (c + 1) + 8 cycles. They
meet at column 7 at N = 5 and at columns 9 and 25 at N = 4, and never at
N = 3, whose first meeting would be at column 55. At full load the last
column word is therefore taken 242, 321 and 398 cycles after the pass start
at N = 3, 4 and 5.

Column window
~~~~~~~~~~~~~

The window holds 4 columns by 3N values of 12 bits, kept per channel as
4 x N values (48N bits). The start window has the same width and the next
column 36N bits. With the bracket's select registers at rank 2 these are the
slice registers that carry a value for each node. The slice script takes
every field and its width from the register names of the netlist and has no
setting for N. A narrower field is spread over the rows of its channel in
fewer sub-columns, and the window stage takes less of the band.

.. list-table::
   :header-rows: 1

   * - Registers
     - N = 3
     - N = 4
     - N = 5
   * - column window
     - 432
     - 576
     - 720
   * - start window
     - 432
     - 576
     - 720
   * - next column
     - 108
     - 144
     - 180
   * - window stage of the slices
     - 972
     - 1,296
     - 1,620
   * - rank 2, 105 + 9 (N - 1)
     - 123
     - 132
     - 141

A pass write still waits one cycle at most for a fetch, and the line buffer
holds two lines of 26 column words at every N.

Exception unit
~~~~~~~~~~~~~~

The prefetch queue holds four entries of 23 + 21N bits, the raster index and
the corrections: 86, 107 and 128 bits at N = 3, 4 and 5, and 344, 428 and
512 bits for the queue. Each entry is still one macro read. The refill loop
of four cycles, the one-cycle compare and advance and the streaming of
back-to-back outliers do not change.

Unchanged by N
~~~~~~~~~~~~~~

N leaves the latency of 13 cycles, one pixel a cycle, the 24 multipliers of
the horizontal evaluator and the taps of the vertical evaluator, the ranks
from rank 3 to rank 13, the gray interpolator and the output stage as they
are. The ports and pins, the ``ID`` (0xD3A1_0012) and its rules, the memory
part of the address map with its lanes, staging word and lock, the macros'
count and sizes in either organization, the timers of 420, 16 and 600 cycles
and the clocks and constraints do not change either. A level reads the same
``ID`` at every N, and software tells N from ``CONFIG`` alone.

Code that depends on N
~~~~~~~~~~~~~~~~~~~~~~

No logic exists at N < 5 alone. N sets the loop bounds, widths and padding
below. Above 5 the fields no longer fit (the value counter of the vertical
evaluator ends at 15, a control word has 128 bits, and the corrections would
run into the raster index at bit 105), so ``albula_dmr`` stops the
elaboration with an error for any N outside 3 to 5 (``g_nodes_range``, the
only branch on N, which holds no logic). Synthesis and simulation stop there
at N = 2 and 6, and the N = 5 netlist is unchanged by it. The trials of the low-leakage
derivative also run the ``DMR_WIDE_MEMORIES`` branches of the vertical
evaluator and the exception unit at N < 5, which depend on N only through
these widths. The testbench of the released levels fixes N = 5 in its
reference and its cases, and at N = 3 and 4 the sizing bench takes its
place. The reference model takes N from the number of nodes in its
settings, and it generates the sizing bench's vector cases at each N.

.. list-table::
   :header-rows: 1

   * - Module
     - Code
     - At N = 3 and 4
     - Sizing bench tests
   * - ``albula_dmr``
     - ``DMR_GRAY_NODES``, ``GRAY_NODES`` passed down, the widths of
       ``cfg_nodes`` (10N), ``cfg_recips`` (16 (N - 1)) and ``lb_wr_data``
       (36N)
     - 3 or 4 from the define
     - every test, the ``CONFIG`` register test showing the value taken
   * - ``dmr_regfile``
     - ``node_reset`` and ``recip_reset`` over ``Intervals`` = N - 1, the
       loops ``g_node`` and ``g_recip``, the bounds of ``hit_node`` and
       ``hit_recip``, the read-back loops of ``node_read`` and
       ``recip_read``, the ``CONFIG`` value
     - 3 or 4 nodes and 2 or 3 reciprocals with the reset values above,
       SLVERR at the words after them
     - register tests: ``CONFIG``, reset nodes and reciprocals, the first and
       last node and reciprocal registers and the addresses after them,
       writes and reads there
   * - ``dmr_pixel_pipe``
     - the shadows ``nodes_q``, ``recips_q`` and ``nodes_next``, and
       ``nodes_increasing`` over N - 1 pairs
     - 62 or 88 shadow bits, 2 or 3 pairs
     - malformed node order, programmed nodes at the range ends, full frames
       with line and frame starts
   * - ``dmr_bracket``
     - ``interval`` over G[1] to G[N-2] with a count of ``$clog2(N)`` bits
       and a one-hot result of N - 1 bits, ``node_offset`` and
       ``interval_recip`` over N - 1 nodes, the nine
       ``rank2_*_select_*_q`` registers
     - 1 or 2 compares, a 2-bit count, 2:1 or 3:1 selects
     - random grids and lists, programmed nodes at the range ends,
       malformed node order
   * - ``dmr_horizontal_eval``
     - ``node_taps`` over N - 1 candidates, the window index
       12 (Nj + n + first node)
     - 2:1 or 3:1 selects, a column stride of 12N bits
     - random grids, full frames with line and frame starts
   * - ``dmr_column_window``
     - ``COLUMN_BITS``, ``WORD_BITS`` and ``WINDOW_BITS``,
       ``channel_column`` over N nodes, the zero padding of
       ``buffer_write_data`` (256 - 36N bits), ``win_*``, ``start_win_*``
       and ``next_col_*``
     - padding of 148 or 112 bits (76 at N = 5), a window of 432 or 576
       bits
     - full frames with line and frame starts, full load and 64% load
   * - ``dmr_vertical_eval``
     - ``Values`` = 3N in ``column_end``, ``pass_end`` and ``read_next``
       (value 3N - 3), the loop ``g_slot`` of 3N slots and clock gates, the
       write after value 3N - 1, the held first value (``hold_first``,
       ``held_q``)
     - 9 or 12 values and slots, a pass of 234 or 312 select cycles
     - measure of the vertical pass's cycles per line, full frames with line
       and frame starts, full load (a refused write at N = 4 and 5) and
       64% load
   * - ``dmr_exception_unit``
     - ``CORRECTION_BITS`` = 21N in the slots' ``correction_q``, the load
       from ``fill_data`` and ``head_correction``, ``node_correction`` over
       N - 1 nodes, and the lint waiver on ``fill_data`` in both
       organizations for its unread bits 104 : 21N
     - 63 or 84 correction bits a slot, 42 or 21 bits unread
     - back-to-back outliers, a full 512-entry list, random lists

The latency and throughput measurement covers the whole pixel path at each
N and must give 13 cycles and one pixel a cycle, as at N = 5.

Size
~~~~

The registers that depend on N hold 505 N - 41 bits in the RTL (1,474, 1,979
and 2,484 at N = 3, 4 and 5), and synthesis keeps every register of the
RTL, so each node less takes out 505 registers. The table gives the
measured figures of run sizing-1, in which the 1.125 GHz grade's netlists at
N = 3 and 4 were laid out with its settings to global routing in its frozen
outline. N = 5 is the grade as released. Cells exclude the macros, and the
memory bits count the fields of the words in use.

.. list-table::
   :header-rows: 1

   * - Figure (run sizing-1)
     - N = 3
     - N = 4
     - N = 5
   * - synthesized cells and registers, grade's memories
     - 27,303, 6,506
     - 29,334, 7,011
     - 30,320, 7,516
   * - synthesized cells and registers, wide memories
     - 29,213, 6,474
     - 30,514, 6,979
     - 32,224, 7,484
   * - equivalence with the RTL, both organizations
     - proved
     - proved
     - proved
   * - placed standard cells, taps excluded
     - 30,986
     - 33,350
     - 34,172
   * - starting and placed utilization of the core
     - 51.53%, 51.88%
     - 52.39%, 52.79%
     - 53.20%, 53.69%
   * - placed setup at SS, ``func`` and ``shift``
     - +22.8, +1,764.3 ps
     - +19.4, +1,808.5 ps
     - -14.2, +1,352.0 ps
   * - placed hold at SS and FF, both modes
     - +16.9, +2.2 ps
     - +18.9, +2.2 ps
     - +18.9, +2.2 ps
   * - setup at global routing after repair, SS
     - +23.1 ps
     - +20.0 ps
     - +12.8 ps
   * - global routing edges over the adjusted capacity, all with free tracks
     - 753
     - 1,596
     - 2,506
   * - slice registers, largest distance from slot after placement
     - 3,921, 0.000 um
     - 4,254, 0.000 um
     - 4,587, 0.000 um
   * - vertical pass, measured cycles a line
     - 242
     - 320 to 321
     - 398
   * - control grid bits used of 196,608
     - 99,216
     - 132,288
     - 165,360
   * - exception list bits used of 65,536
     - 44,032
     - 54,784
     - 65,536
   * - line buffer bits used of 16,384
     - 5,616
     - 7,488
     - 9,360

The placed figures come with ideal clocks and placement parasitics, the
routing figures with the tree and the global routes. Detailed routing and
sign-off were not run at N = 3 and 4, so a level at either setting needs
its own layout to routing and sign-off.

The first plan estimated 53,000 placed cells and about 4,900 flops. The
first synthesis at N = 5 gave 29,814 cells and 7,320 registers (run synth-1).
N = 5 is the largest setting, so it is kept as the one nearest that estimate,
and the plan is corrected to the measured size: about 30,100 synthesized
cells, 33,500 placed cells and 7,400 flops (run place-2). This corrected plan
is the one used throughout this document. The design is not padded to reach
the first estimate. The frozen netlist has 30,319 synthesized cells and 7,370
registers, and the routed block of run signoff-4 has 35,249 placed cells.

Open points
~~~~~~~~~~~

* At N = 3 a line whose pixels come on consecutive cycles never has a window
  fetch on a pass write (subsection Vertical evaluator). The one-cycle wait
  of the pass and the held first value are reached only where gaps in the
  stream move the fetches. Only the cases with gaps reach them, and not by
  design: at N = 3 the 64% load case of the sizing bench has one pass with a
  refused write, which is not the last column's (run sizing-1).
* A level at 3 or 4 nodes reads the grade's ``ID``, and software tells N
  from ``CONFIG`` alone (Albula-DMR interface specification, section
  Registers). Whether a released derivative at fewer nodes needs a revision
  of its own is left to that derivative.
