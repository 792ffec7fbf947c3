sizing-1: three and four gray nodes, function, netlists and trial layouts
=========================================================================

The RTL was built at N = 3 and 4 in both memory organizations, next to N = 5,
from commits 881032f to 4759f3f (specification, section Sizing). N comes
from the define ``DMR_GRAY_NODES`` in the design files ``design_n3.json``,
``design_n4.json``, ``design_lp_n3.json`` and ``design_lp_n4.json``, which
make selects with ``GRADE=n3``, ``n4``, ``lp_n3`` and ``lp_n4``. The
1.125 GHz grade's netlist at N = 5 stayed byte-identical (7e7d42f1...), and
the trials are not released levels.

Function
--------

Lint at N = 3 and 4 gave the warnings of N = 5 once the exception unit's
fill word had a waiver for the bits that no correction uses below five
nodes. Elaboration at N = 2 and 6 stops with an error in synthesis and in
the simulator.

The sizing bench (``tests/sizing_tb.sv``) ran its three tests at every N on
the RTL of both organizations (``make test-sizing``), on the synthesized
netlists (``make test-sizing-netlist``), and on the locked cases at N = 5
beside the locked bench (``make test-sizing-locked``). Every run passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - N = 3
     - N = 4
     - N = 5
   * - register checks (``CONFIG``, reset values, words after the last node and reciprocal)
     - 14 of 14
     - 14 of 14
     - 14 of 14
   * - vector checks, seven cases bit-exact with the sticky status
     - 42 of 42
     - 42 of 42
     - 42 of 42
   * - latency, spread
     - 13, 0
     - 13, 0
     - 13, 0
   * - pixels out a valid input, full and 64% load
     - 1.0000
     - 1.0000
     - 1.0000
   * - load of the 64% case, cycles with a pixel
     - 63.4%
     - 62.8%
     - 61.6%
   * - vertical pass, cycles a line (26 x 3N + 8, plus one for a refused write)
     - 242 to 242
     - 320 to 321
     - 398 to 398
   * - last column word after the line start's sampling edge, at most
     - 244 (176 left of 420)
     - 323 (97 left)
     - 400 (20 left)
   * - passes with a refused write
     - 1 of 14
     - 9 of 14
     - 6 of 14
   * - wide-memory bench, tests a to h and the node registers
     - pass
     - pass
     - pass
   * - sizing bench on the synthesized netlist (grade, and wide at N = 3)
     - pass, pass
     - pass
     - not run
   * - sign-off's bench and coverage with the sizing bench alone, lines and branches (grade)
     - 99.79%, 98.52%
     - 99.79%, 98.52%
     - not run
   * - the same in the wide-memory organization
     - 99.79%, 98.56%
     - 99.79%, 98.56%
     - not run

Coverage comes from ``signoff run signoff/albula_dmr_n3.toml --only
lock,design,bench,coverage`` and the three other trial configurations, whose
design files name the sizing bench and its cases in place of the locked
bench. Every line and branch of the code whose extent depends on N was
reached at N = 3 and 4. The two lines and five branches not reached lie
outside it: a grid read over AXI4-Lite (``dmr_mem_access``), the clear of
sticky status bits, an AXI read answered while another is held, and the
reset bypass of ``scan_mode``. The locked bench covers them at N = 5. The
vertical pass test reads the evaluator's own signals, so it is compiled only
with ``SIZING_PROBES`` in make, and sign-off runs the port tests alone.

The bench was seen to fail on bad inputs (``make check-sizing-fault``): the
N = 3 RTL on the cases of four nodes differs in every case (node_order 1,984
of 2,048 pixels), and a register decode of five nodes planted in a copy of
the RTL (``tests/faults/sizing_node_decode.patch``) answers OKAY at 0x002C
to 0x003C and 0x0048 to 0x005C, 8 misses in each range. The wide-memory bench
built for five nodes fails on the N = 3 RTL with 59 misses.

Netlists
--------

Synthesis used the 1.125 GHz grade's settings (``make synth GRADE=...``).
Cells exclude the macros. Equivalence is eqcheck's verdict against the RTL
(``make equiv GRADE=...``), about 17 s each.

.. list-table::
   :header-rows: 1

   * - Netlist
     - N = 3
     - N = 4
     - N = 5
   * - grade: cells, registers
     - 27,303, 6,506
     - 29,334, 7,011
     - 30,320, 7,516
   * - grade: equivalence
     - EQUIVALENT
     - EQUIVALENT
     - EQUIVALENT (release runs)
   * - wide memories: cells, registers
     - 29,213, 6,474
     - 30,514, 6,979
     - 32,224, 7,484
   * - wide memories: equivalence
     - EQUIVALENT
     - EQUIVALENT
     - EQUIVALENT (release runs)

Each node takes out 505 registers, as the section counts.

Trial layouts
-------------

The grade's netlists at N = 3 and 4 went through the grade's stages to global
routing in its frozen outline, with its settings and no change to them
(``make global-route place GRADE=n3``, about 100 s each on 4 threads). The
slice script takes every field and its width from the register names of the
netlist, and the own checks take the slots from the slice script's record
and the chains from the layout, so none of them needed a change for N. The
N = 5 column is the grade's database of release 1.5, whose first twelve
stages rebuilt bit-identical here. Placed timing is ``make report-modes``
on the detailed placement (ideal clocks, placement parasitics, scan flops,
clock gates, OCV and uncertainty in); global routing gives the flow's own
figures after the stage's repair, with parasitics of the global routes.

.. list-table::
   :header-rows: 1

   * - Figure
     - N = 3
     - N = 4
     - N = 5
   * - starting utilization (core 34,435.0 um2)
     - 51.53%
     - 52.39%
     - 53.20%
   * - placed utilization, own floorplan check (cells and macros)
     - 51.88%
     - 52.79%
     - 53.69%
   * - placed standard cells, taps excluded
     - 30,986
     - 33,350
     - 34,172
   * - func setup at SS, placed
     - +22.8 ps
     - +19.4 ps
     - -14.2 ps (1 endpoint)
   * - func hold at SS and FF, placed
     - +16.9, +2.2 ps
     - +18.9, +2.2 ps
     - +18.9, +2.2 ps
   * - shift setup at SS, placed
     - +1,764.3 ps
     - +1,808.5 ps
     - +1,352.0 ps
   * - shift hold at SS and FF, placed
     - +16.9, +2.2 ps
     - +18.9, +2.2 ps
     - +18.9, +2.2 ps
   * - func setup at global routing, before and after repair
     - -11.5 / +23.1 ps
     - -7.4 / +20.0 ps
     - -69.3 / +12.8 ps
   * - func hold at global routing after repair, SS and FF
     - +28.7, +10.0 ps
     - +28.4, +10.2 ps
     - +25.0, +9.8 ps
   * - edges over the adjusted capacity after repair, all with free tracks
     - 753
     - 1,596
     - 2,506
   * - slice registers, largest distance from slot after placement
     - 3,921, 0.000 um
     - 4,254, 0.000 um
     - 4,587, 0.000 um
   * - pin order against ranks 1 and 13
     - matches
     - matches
     - matches
   * - scan chains
     - 8, 813 to 814 flops
     - 8, 876 to 877 flops
     - 8, 939 to 940 flops
   * - sign-off's early run on the globally placed database
     - PARTIAL, 5 of 5 passed
     - PARTIAL, 5 of 5 passed
     - PARTIAL in CI
   * - the same on the detailed placement, chains stitched
     - PARTIAL, 5 of 5 passed
     - PARTIAL, 5 of 5 passed
     - not run

The early runs (``make early GRADE=n3``, ``signoff/albula_dmr_n3.toml``
under the grade's limits) passed lock, placement (taps), exceptions,
constrained and sdc::

    n3  figures: timed_endpoints=35264 exceptions=5 excepted_endpoints=8 max_delays_ns=0.88889
    n4  figures: timed_endpoints=37871 exceptions=5 excepted_endpoints=10 max_delays_ns=0.88889

and on the detailed placement (``signoff run signoff/albula_dmr_n3.toml
--early build/n3/flow/albula_dmr.placed.def``), with the scan chains
stitched::

    n3  figures: timed_endpoints=35284 exceptions=5 excepted_endpoints=8 max_delays_ns=0.88889
    n4  figures: timed_endpoints=37891 exceptions=5 excepted_endpoints=10 max_delays_ns=0.88889

The flow's lines at global routing::

    n3  timing slow: setup wns 23.1 tns 0.0, hold wns 28.7 tns 0.0
        timing fast: setup wns 238.4 tns 0.0, hold wns 10.0 tns 0.0
        [INFO GRT-9010] 753 gcell edges exceed the adjusted capacity by 911 tracks; all have free tracks.
    n4  timing slow: setup wns 20.0 tns 0.0, hold wns 28.4 tns 0.0
        timing fast: setup wns 254.4 tns 0.0, hold wns 10.2 tns 0.0
        [INFO GRT-9010] 1596 gcell edges exceed the adjusted capacity by 1879 tracks; all have free tracks.

Every placed figure lies within 5% of the period (44 ps) of N = 5's, and
fewer nodes leave more slack and less congestion, since the window, the
bracket selects and the exception slots narrow while the multipliers stay.
The utilization in the fixed outline falls with N, to 51.5% at start at
N = 3, inside the 53% +- 1.5 band that the own check applies. The window
stage of the slices narrows from 20.4 um at N = 5 to 17.5 um and 13.1 um.

Not run: detailed routing, the clock tree's and the routed database's
sign-off, power, supply drop, scan shift simulation and views at N = 3 and
4. At global routing the flow leaves shift hold to the post-route ECO, as at
N = 5: ``make report-modes MODES_STAGE=15_global_route``, with placement
parasitics and the tree, gives shift hold of -4.5 ps at SS and -10.9 ps at
FF at N = 3 and -4.8 and -8.9 ps at N = 4, two endpoints each, against +3.2
and -0.4 ps (one endpoint) at N = 5. After the stage's repair six hold
buffers of N = 3 drive slews of 323 to 402 ps against the 320 ps limit (none
at N = 4, one buffer at 344 ps at N = 5). Both are left to the stages after
global routing, which were not run at N = 3 and 4, so whether they close
there is not shown. A level at N = 3 or 4 would need its own layout to
routing and sign-off.

.. image:: albula_dmr_n3.placed.png
   :alt: the 1.125 GHz grade at three gray nodes, globally placed and legalized, cells coloured by unit
