Albula-DMR interface specification
==================================

Albula-DMR adds a per-channel mura correction to a stream of 10-bit RGB
pixels. It receives one pixel per ``clk`` cycle on its west edge and returns
it, in quarter codes with the correction added, exactly 13 cycles later on its
east edge. Corrections come from bicubic B-spline surfaces stored as control
points, and from a list of outlier pixels, both loaded by the chip's MCU over
AXI4-Lite. This document states everything that can be seen at the ports and
registers. The reference model in ``model/`` implements the same rules.

The sizing parameter ``GRAY_NODES`` (written N below) is 5 in every released
level. The architecture accepts 3 to 5, and every table below is given for a
general N. Settings of 3 and 4 were built in both memory organizations, run
bit-exact against the reference model, synthesized, proved equal to the RTL
and laid out to global routing (Albula-DMR specification, section Sizing,
run sizing-1). No level at 3 or 4 nodes is released, and such a level reads
the same ``ID``, so that software tells N from ``CONFIG``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Description
   * - ``clk``
     - 1
     - in
     -
     - core clock, 1.125 GHz (``albula_dmr``, ``albula_dmr_compact`` and ``albula_dmr_lp``) or 1.25 GHz (``albula_dmr_1g25``)
   * - ``axi_clk``
     - 1
     - in
     -
     - AXI clock, 562.5 MHz or 625 MHz, rising edges aligned with every second ``clk`` edge
   * - ``rst_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``axi_rst_n``
     - 1
     - in
     - async
     - AXI interface reset, active low
   * - ``pix_in_data``
     - 30
     - in
     - ``clk``
     - R in bits 29:20, G in 19:10, B in 9:0
   * - ``pix_in_valid``
     - 1
     - in
     - ``clk``
     - a pixel is presented in this cycle
   * - ``pix_in_line_start``
     - 1
     - in
     - ``clk``
     - first pixel of a line, qualified by ``pix_in_valid``
   * - ``pix_in_frame_start``
     - 1
     - in
     - ``clk``
     - first pixel of a frame, qualified by ``pix_in_valid``
   * - ``pix_out_data``
     - 36
     - out
     - ``clk``
     - R in bits 35:24, G in 23:12, B in 11:0, quarter codes
   * - ``pix_out_valid``, ``pix_out_line_start``, ``pix_out_frame_start``
     - 1 each
     - out
     - ``clk``
     - the input flags, delayed with their pixel
   * - ``s_axi_*``
     - 114
     - in/out
     - ``axi_clk``
     - AXI4-Lite slave, 16-bit byte address, 32-bit data, no PROT
   * - ``scan_en``, ``scan_mode``
     - 1 each
     - in
     - ``clk``
     - scan shift enable and scan mode, held low in functional operation
   * - ``scan_in``, ``scan_out``
     - 8 each
     - in, out
     - ``clk``
     - scan chain inputs and outputs

There is no back-pressure on the pixel stream. Every output of the block
comes from a register, and ``s_axi_bvalid`` and ``s_axi_rvalid`` are also
gated by ``axi_rst_n`` (section Resets).

Pixel stream
------------

Timing and latency
~~~~~~~~~~~~~~~~~~

A pixel is sampled at the ``clk`` edge at which ``pix_in_valid`` is high. If it
is sampled at edge n, its result and its flags are sampled by the receiver at
edge n + 13. The latency is 13 cycles for every pixel and every flag, whether
the pixel is corrected or not. The block accepts a pixel in every cycle, also
when outliers fall on consecutive pixels.

In every cycle in which ``pix_out_valid`` is low, ``pix_out_data``,
``pix_out_line_start`` and ``pix_out_frame_start`` are zero. A line or frame
start flag presented with ``pix_in_valid`` low is ignored.

Position
~~~~~~~~

The block counts a column x and a line y for each valid pixel:

.. list-table::
   :header-rows: 1

   * - Pixel flags
     - Line y
     - Column x
   * - frame start (line start ignored)
     - 0
     - 0
   * - line start only
     - previous y + 1, held at 4095
     - 0
   * - neither
     - previous y
     - previous x + 1, held at 2047

After ``rst_n`` no frame has started, and every pixel is outside the frame
until the first frame start. A pixel is inside the frame when x < W and
y < H, where W and H are the frame's shadowed width and height. Its raster
index is y * W + x, at most 4,607,999.

Frames
~~~~~~

A frame is corrected when, at its frame start, ``ENABLE`` is set and the
engine is ready (``STATUS.READY``). Otherwise every pixel of the frame passes
uncorrected and ``STATUS.FRAME_UNCORRECTED`` is set if ``ENABLE`` was set.

Within a corrected frame a pixel is corrected when it is inside the frame, its
line is complete, and no earlier event of the frame has ended the correction.
Every other pixel passes uncorrected. An uncorrected pixel's output is four
times its code in each channel.

Column values of a line are computed during the line before it. A line is
complete when its line start comes at least 420 cycles after the line start
(or frame start) of the line before it, counted between the edges at which the
two pixels are sampled. Line 0 of a corrected frame is complete by the
definition of ready. When a line start inside the frame (1 <= y < H) finds its
line incomplete while the frame's correction has not ended,
``STATUS.LINE_INCOMPLETE`` is set and the rest of the frame
passes uncorrected. The engine then drops the pass in progress and starts a
line-0 pass and a queue rewind at once, so that the next frame can be
corrected.

Lines at or beyond H are outside the frame. They don't end the correction, so
a frame that is longer than H lines (a missing frame start) is corrected up to
line H - 1, and pixels beyond the width of a line pass uncorrected.

Ready
~~~~~

The engine is ready when the column values of line 0 are complete and the
exception queue holds the list's first entries. ``READY`` falls at the frame
start of a corrected frame and rises again once the line-0 pass during line
H - 1 and the queue rewind after the last pixel are done.

* Line 0 is computed during the last line of each corrected frame (line
  H - 1, which is line 0 itself when H = 1) while the frame's correction has
  not ended. It is complete for the next frame start if that frame start comes
  at least 420 cycles after the start of line H - 1.
* The exception queue rewinds after the last pixel of a frame, that is the
  pixel at x = W - 1, y = H - 1 of any frame while ``ENABLE`` is set. It is
  loaded for a frame start that comes at least 16 cycles after that pixel.
* When ``ENABLE`` changes from 0 to 1, and when a frame start with ``ENABLE``
  set finds the engine not ready, the engine starts whatever of the two is
  missing: a line-0 pass and a queue rewind. Both are done, and the engine is
  ready, within 600 cycles of the later of two events: the event that started
  them (the enabling write's response, or the frame start or line start that
  found the engine not ready) and the response of the last memory access. A
  pass of any other line that is still in progress is dropped. A frame start
  during a recovery does not restart it. During an uncorrected frame the engine
  runs no other pass and keeps the line-0 result until a frame start uses it.

The line buffer has two halves, one read by the current line and one written
by the pass. They change places only at the frame start of a corrected frame
and at line starts with 1 <= y <= H - 1 while the frame's correction has not
ended. Passes start only at those events and at the recovery events above.

Clearing ``ENABLE`` stops the engine. Pixels sampled after the write's
response pass uncorrected, as does the rest of the frame even if ``ENABLE`` is
set again. ``READY`` reads 0 until the engine has been enabled again and has
finished its line-0 pass and queue rewind.

Correction
~~~~~~~~~~

The arithmetic is exact integer arithmetic. Round half up means add half of
the unit that is dropped, then take the floor (an arithmetic right shift).

.. list-table:: Number formats
   :header-rows: 1

   * - Quantity
     - Format
   * - control point P
     - 8-bit two's complement, quarter codes
   * - exception correction E
     - 7-bit two's complement, quarter codes
   * - basis weight w
     - 12-bit unsigned, each row of four sums to 4096
   * - column value V, surface value S
     - 12-bit two's complement, quarter codes with four fraction bits
   * - gray fraction f
     - 13-bit unsigned, 4096 is one
   * - output
     - 12-bit unsigned quarter codes, 0 to 4095

**Basis table.** For phase p = 0 to 63 and t = p / 64 the cubic B-spline
weights, scaled by 4096, are rounded half up as follows (all integer
divisions exact before rounding, numerators are never negative):

* w[p][0] = round((64 - p)^3 / 384)
* w[p][1] = round((3 p^3 - 384 p^2 + 1048576) / 384)
* w[p][3] = round(p^3 / 384)
* w[p][2] = 4096 - w[p][0] - w[p][1] - w[p][3]

Phase 0 gives 683, 2731, 682, 0.

**Control grid.** Control point P[r][c][n][ch] belongs to control row r (0 to
52), control column c (0 to 25), gray node n (0 to N - 1) and channel ch (0 is
R, 1 is G, 2 is B).

**Vertical pass.** For line y, with r = y div 64 and p = y mod 64, each column
value is

  V[c][n][ch] = (sum over j = 0..3 of w[p][j] * P[r + j][c][n][ch] + 128) >> 8

**Horizontal pass.** For a pixel at column x, with c = x div 64 and
q = x mod 64, the surface value at node n is

  S[n][ch] = (sum over j = 0..3 of w[q][j] * V[c + j][n][ch] + 2048) >> 12

**Bracket.** Let G[0..N-1] be the shadowed gray nodes (10 bits each) and v the
channel's 10-bit input code. The lower node is k = the number of nodes
G[1] to G[N-2] that are at most v, so 0 <= k <= N - 2. When the nodes are
strictly increasing, this is the interval that contains v, clamped to the
first and last interval. For other settings the same rule applies, and
``STATUS.NODE_ORDER`` is set at the shadow copy.

**Fraction.** With the shadowed reciprocal R[k] (16 bits) and the offset
d = v - G[k] (signed), f = 0 if d < 0, else
f = min(4096, (d * R[k] + 8) >> 4). The reciprocal is meant to be
round(65536 / (G[k+1] - G[k])), held at 65535.

**Exception substitution.** For a pixel that hits an exception entry, each
channel's surface values are replaced by the entry's corrections at its own
two nodes: S[k][ch] = E[k][ch] * 16 and S[k+1][ch] = E[k+1][ch] * 16.

**Blend and output.** With S0 = S[k][ch] and S1 = S[k+1][ch],

  B = S0 + (((S1 - S0) * f + 2048) >> 12)

  out = min(4095, max(0, 4 * v + ((B + 8) >> 4)))

Exception list
~~~~~~~~~~~~~~

The list holds up to 512 entries in exception memory, each with a raster index
and N by 3 corrections. ``EXC_COUNT`` entries (shadowed) are in use. In a
corrected frame, each corrected pixel is compared with the head entry of the
list, in list order, and at most one entry is consumed per pixel:

.. list-table::
   :header-rows: 1

   * - Head entry
     - Result
   * - none left (all ``EXC_COUNT`` entries consumed)
     - no hit
   * - index equal to the pixel's raster index
     - hit, entry consumed
   * - index below the pixel's raster index
     - no hit, entry dropped, ``STATUS.EXC_STALE`` set
   * - index above the pixel's raster index
     - no hit

The queue always prefetches the first four entries of the list, whatever the
count, and an entry counts as none left when it reaches the head with a number
at or beyond the frame's shadowed ``EXC_COUNT``. A count written together with
``UPDATE`` before a frame start therefore applies in full to that frame.
Uncorrected pixels are not compared and consume nothing. A list in raster
order is therefore applied in full, also with outliers on consecutive pixels.
An unsorted list loses the entries that fall behind, one per corrected pixel.
The list restarts at entry 0 in every frame.

Registers
---------

Registers are 32 bits wide at word-aligned addresses. Address bits 1:0 and
``s_axi_wstrb`` are ignored: every write writes the whole word. Bits not
listed read 0 and ignore writes. A write to a register whose every bit is RO
(``CONFIG`` and ``ID``) returns SLVERR and has no effect. A read of such a
register returns OKAY. An access to an address not listed, or to a memory
while it is locked, returns SLVERR (read data 0) and has no effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Description
   * - 0x0000
     - ``CTRL``
     - 0 ``ENABLE``
     - RW
     - 0
     - engine enable
   * -
     -
     - 1 ``UPDATE``
     - RW1S
     - 0
     - writing 1 requests a shadow copy at the next frame start; reads 1
       until that copy is done; writing 0 has no effect
   * - 0x0004
     - ``STATUS``
     - 0 ``BUSY``
     - RO
     - 0
     - a pass, a queue rewind or a read of the next exception entry is in
       progress. A read whose AR handshake comes 1 to 419 ``clk`` cycles after
       the sampling edge of the line start or frame start that starts a pass
       reads 1, at every N, since ``BUSY`` follows a pass timer of 419
       cycles and not the evaluator's own cycles. The rewind shows from 1 to
       15 cycles after the last pixel, and the read of the next entry from 2
       to 4 cycles after each pixel that consumes or drops an entry, longer
       for consecutive ones. A read held with a write counts from that
       write's response. A memory access never overlaps a read of this
       register, since the interface holds one access at a time
   * -
     -
     - 1 ``READY``
     - RO
     - 0
     - line 0 complete and the queue loaded
   * -
     -
     - 2 ``CORRECTING``
     - RO
     - 0
     - the current frame is corrected and its correction has not ended
   * -
     -
     - 8 ``FRAME_UNCORRECTED``
     - W1C
     - 0
     - a frame start found ``ENABLE`` set and the engine not ready
   * -
     -
     - 9 ``LINE_INCOMPLETE``
     - W1C
     - 0
     - a line start in a corrected frame found its line incomplete while
       the frame's correction had not ended
   * -
     -
     - 10 ``NODE_ORDER``
     - W1C
     - 0
     - a shadow copy took gray nodes that are not strictly increasing
   * -
     -
     - 11 ``EXC_STALE``
     - W1C
     - 0
     - an exception entry was dropped
   * -
     -
     - 12 ``OUT_OF_FRAME``
     - W1C
     - 0
     - a valid pixel lay outside the frame
   * -
     -
     - 13 ``CLAMPED``
     - W1C
     - 0
     - a width, height or count write was clamped
   * - 0x0008
     - ``FRAME_WIDTH``
     - 10:0
     - RW, shadowed
     - 1440
     - W, writes clamped to 512 to 1440
   * - 0x000C
     - ``FRAME_HEIGHT``
     - 11:0
     - RW, shadowed
     - 3200
     - H, writes clamped to 1 to 3200
   * - 0x0010
     - ``EXC_COUNT``
     - 9:0
     - RW, shadowed
     - 0
     - entries in use, writes clamped to 0 to 512
   * - 0x0014
     - ``CONFIG``
     - 3:0
     - RO
     - N
     - the number of gray nodes
   * - 0x0018
     - ``ID``
     - 31:16 ``PRODUCT``
     - RO
     - 0xD3A1
     - product code of Albula-DMR
   * -
     -
     - 7:4 ``MAJOR``
     - RO
     - 1
     - major revision
   * -
     -
     - 3:0 ``MINOR``
     - RO
     - 2
     - minor revision
   * - 0x0020 + 4n
     - ``GRAY_NODE[n]``
     - 9:0
     - RW, shadowed
     - see below
     - gray node n, n = 0 to N - 1
   * - 0x0040 + 4k
     - ``RECIP[k]``
     - 15:0
     - RW, shadowed
     - see below
     - reciprocal of interval k, k = 0 to N - 2

``ID`` reads 0xD3A1_0012 in release 1.2. ``MAJOR`` and ``MINOR`` are set
by tie cells that a change of the metal layers alone can rewire (Albula-DMR
specification, section Identification), so a corrected die reads a new
revision. Earlier releases answer some accesses differently, and firmware can
tell the three apart from the table below. Every other access behaves the
same in all three.

.. list-table:: Release history
   :header-rows: 1

   * - Access
     - Release 1.0
     - Release 1.1
     - Release 1.2
   * - read of 0x0018 (``ID``)
     - SLVERR, read data 0
     - OKAY, 0xD3A1_0011
     - OKAY, 0xD3A1_0012
   * - write to 0x0018 (``ID``)
     - SLVERR, no effect
     - OKAY, no effect
     - SLVERR, no effect
   * - write to 0x0014 (``CONFIG``)
     - OKAY, no effect
     - OKAY, no effect
     - SLVERR, no effect

The nodes reset to round(1023 n / (N - 1)) and the reciprocals to
round(65536 / (G[k+1] - G[k])) of those nodes. For N = 5 these are 0, 256,
512, 767, 1023 and 256, 256, 257, 256.

A write to a shadowed register changes the register at once, and the pixel
path at the first frame start after ``UPDATE`` has been set. A change that
takes several writes is therefore made with ``UPDATE`` written last. Clamping
applies to the whole 32-bit write data taken as unsigned, before the field is
stored (0x800 written to ``FRAME_WIDTH`` gives 1440). Every pixel of
a frame sees one set of shadow values. The shadow values reset to the reset
values. Sticky status bits are set by their event even in the cycle of a
write that clears them. A read sees the event of a pixel sampled at least 3
``clk`` cycles before its AR handshake. A write that clears a sticky bit
clears the events of pixels sampled at least 3 cycles before the later of its
AW and W handshakes and none of a pixel sampled at or after it. Nearer events may go either way.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Memory
     - Word
   * - 0x4000 + 0x1000 m + 16 a + 4 l
     - control grid macro m (0 to 5), word a (0 to 255)
     - 128 bits, lane l (0 to 3) is bits 32 l + 31 : 32 l
   * - 0xA000 + 16 e + 4 l
     - exception entry e (0 to 511)
     - 128 bits, lane l as above

Control row r is stored in macro r mod 6 at word (r div 6) * 26 + c. Word a
holds P[n][ch] of its point in bits 8 (3n + ch) + 7 : 8 (3n + ch). An
exception entry holds its raster index in bits 127:105 and E[n][ch] in bits
7 (3n + ch) + 6 : 7 (3n + ch). Bits that no field uses are stored and read
back.

A write to lanes 0 to 2 fills a 128-bit staging word. A write to lane 3
completes the staging word and writes it to the addressed word, so a word is
written by four writes ending with lane 3, and only the lane-3 write's address
selects the word. A read returns the addressed lane of the memory word. In
``albula_dmr_lp`` two words of the map share one physical word, and the
lane-3 write is answered up to two ``axi_clk`` cycles later than in the other
levels, after the shared word has been read and written back. Its outcome is
the same.

The memories are locked while ``ENABLE`` is set or ``STATUS.BUSY`` is 1. A
locked access returns SLVERR and changes nothing, the
staging word included. The staging word keeps its lanes across other
accesses, and ``rst_n`` clears it.

AXI4-Lite behaviour
-------------------

The interface holds one read and one write. AW and W are accepted
independently, and the write is carried out when both are held. When a write
and a read are both ready to be carried out in the same ``axi_clk`` cycle, the
write goes first, so a read of the same address returns the new value. A
response is given only after the access has been carried out in the core, so
a register read issued after a write's B response returns the written value.

.. list-table:: Responses
   :header-rows: 1

   * - Case
     - Response
   * - read of a register, or write to a register other than ``CONFIG`` and
       ``ID``
     - OKAY
   * - write to ``CONFIG`` or ``ID``
     - SLVERR, no effect
   * - unlocked memory
     - OKAY
   * - address not listed, or a locked memory
     - SLVERR, read data 0, no effect
   * - ``rst_n`` asserted while the access waits for the core
     - SLVERR (see Resets)

Resets
------

Each reset is asynchronous at its pin and is synchronized to its own clock,
after which it acts as a synchronous reset. The minimum length of either reset
is 8 cycles of its own clock (8 ``clk`` cycles for ``rst_n``, 8 ``axi_clk``
cycles for ``axi_rst_n``). Both may be asserted together, in any order. A
shorter low pulse, a glitch included, is not allowed: on ``axi_rst_n`` it can
hide a response from the master while the interface takes it as delivered.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - ``rst_n``
     - pixel pipeline and output registers, position, frame state, vertical
       pass, exception queue, registers and shadows (engine disabled), status,
       staging word
     - memory contents, AXI interface state
   * - ``axi_rst_n``
     - AXI channel state; an accepted access that has not been answered is
       dropped without a response, though it may already have taken effect
     - every core register, the memories and the pixel stream

**Lag.** ``rst_n`` passes two synchronizer stages. Its first tap (the early
reset) drops the AXI ready outputs, and the core resets from a tap three
``clk`` stages later, so the ready outputs are low before the core enters
reset and stay low until after it has left it. Counting from the ``clk`` edge
that first samples ``rst_n`` low (or high):

* the core registers take their reset values at edge +5 and run again from
  edge +5 after release;
* the last pixel delivered is the one sampled at edge -8 (received at
  edge +5), and every pixel sampled from edge -7 of assertion to edge +4 after
  release is lost;
* the receiver sees ``pix_out_valid`` low from edge +6 of assertion until
  pixels sampled after the release arrive;
* the AXI ready outputs are low from the first ``axi_clk`` edge at or after
  edge +2 of assertion until the first ``axi_clk`` edge at or after edge +5
  after release.

``axi_rst_n`` passes two ``axi_clk`` stages; the AXI interface is in reset
from ``axi_clk`` edge +2 to edge +2 after release, and its ready outputs are
low throughout. ``s_axi_bvalid`` and ``s_axi_rvalid`` are gated by the pin
itself, so they are low at every ``axi_clk`` edge at which ``axi_rst_n`` is
low, and stay low until the interface leaves reset. At the first such edge
this holds when the pin fell at least the path's delay before it, which the
constraints bound to one ``axi_clk`` period less 1,007 ps (770.8 ps, or
593 ps in ``albula_dmr_1g25``), the output delay of the bus included. A
response held across the pulse is dropped when the synchronizer acts, two
edges after the pin is first sampled low.

**Accesses around a reset.** An access accepted before the AXI side sees the
early reset reaches the core before the core's own reset, and takes effect.
When the AXI side sees the early reset while an accepted access still waits
for the core, it ends that access with SLVERR (read data 0). An access whose
response would come at the very ``axi_clk`` edge at which the early reset is
first seen may get either response, and takes effect in both cases. An access whose
handshake completes at the AXI edge at which the early reset is first seen
also ends with SLVERR and has no effect. No access is
accepted from the AXI edge at which the AXI side sees either reset until its
ready outputs rise again. When both resets are asserted together, an access
that waits for the core ends with SLVERR or with no response. A write whose AW or W handshake came
before the AXI side saw the early reset, and whose other half comes after the
ready outputs rise, keeps the accepted half and is carried out and answered
OKAY, in either order. The first access after a reset may be presented in the
first ``axi_clk`` cycle after the ready outputs rise.

Scan
----

``scan_mode`` high bypasses both reset synchronizers, so the reset pins reach
the logic directly, and ``scan_en`` high shifts every scan chain and enables
every clock gate. While ``scan_en`` is high the memories are neither read nor
written, so a shift leaves their contents unchanged. There are eight chains,
from ``scan_in[i]`` to ``scan_out[i]``, balanced to within one flip-flop. In
functional operation ``scan_en`` and ``scan_mode`` are held low and
``scan_out`` carries no function.

Malformed input
---------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - pixels before the first frame start, or beyond W or H
     - uncorrected, not compared, ``OUT_OF_FRAME``
   * - a line shorter than W
     - its missing pixels are never compared; the next line starts at x = 0;
       a short last line has no last pixel, so the next frame start finds the
       queue not loaded, that frame is uncorrected and the engine recovers for
       the one after it
   * - a line longer than W
     - pixels at x >= W uncorrected
   * - a frame with fewer than H lines
     - the next frame start finds line 0 not ready; that frame is uncorrected
       and the engine recovers for the one after it
   * - a frame with more than H lines
     - lines at or beyond H uncorrected; the next frame is corrected
   * - a line start less than 420 cycles after the previous one
     - ``LINE_INCOMPLETE``; rest of the frame uncorrected
   * - a frame start less than 16 cycles after the last pixel, or less than
       420 cycles after the start of line H - 1 of a frame whose correction
       has not ended
     - that frame uncorrected, ``FRAME_UNCORRECTED``
   * - gray nodes not strictly increasing
     - bracket rule as stated, ``NODE_ORDER``
   * - an unsorted or duplicated exception list
     - entries behind the current pixel are dropped, one per pixel,
       ``EXC_STALE``

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - AXI read and write ready in the same cycle
     - write first
   * - AXI memory access and a pass, a queue rewind or a read of the next
       exception entry
     - cannot meet: memories are locked while the engine is enabled or busy
   * - enable set while a memory access is in progress
     - the line-0 pass and rewind start once the access is done
   * - line-buffer window fetch and a pass write in the same cycle
     - fetch first, write one cycle later; no effect on timing at the ports
   * - a register write and a frame start
     - a write whose response came before the frame start's sampling edge is
       seen by it; one whose W handshake comes after is not; in between the
       order is free, but every pixel of the frame sees one setting
   * - ``UPDATE`` set and a frame start
     - as a register write; ``UPDATE`` reads 1 until the copy
   * - ``ENABLE`` cleared while pixels stream
     - pixels sampled after the write's response are uncorrected; between the
       W handshake and the response the change may come at any pixel, and
       every pixel after the first uncorrected one is uncorrected
