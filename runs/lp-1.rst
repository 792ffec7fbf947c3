lp-1: macro arrangements of the low-leakage derivative
======================================================

The low-leakage derivative keeps the 1.125 GHz grade's outline, pins and
band, and has five macros in place of nine (specification, section
Low-leakage derivative). Two arrangements of the south row were laid out
from the derivative's netlist with the whole flow of the grade through
global routing, each with settings of its own: ``flow/lp.tcl`` (five
channels, chosen) and ``flow/lp_shared.tcl`` (the last two control macros
facing one shared channel). A trial builds with ``make GRADE=lp
FLOW_LEVEL=lp_shared FLOW_DIR=build/lp_shared/flow global-route place
congestion``. The grade's column comes from its release 1.3 layout, read
with the same scripts. Figures are the flow's, at SS with scan flops,
clock gates, OCV and uncertainty in; the congestion lines come from
``flow/congestion_picture.py`` over the global router's report.

.. list-table::
   :header-rows: 1

   * - Figure (flow)
     - Five channels
     - Shared channel
     - 1.125 GHz grade
   * - pin channels
     - 18.738 um
     - 23.706 um
     - 18.576 um
   * - band local utilization
     - 45.1%
     - 44.9%
     - 43.5%
   * - setup, detailed placement
     - +20.8 ps
     - +20.6 ps
     - -14.2 ps
   * - setup after the tree
     - +18.2 ps
     - +18.1 ps
     - +28.7 ps
   * - setup at global routing, before and after repair
     - -50.4 / +9.9 ps
     - -306.9 / -119.7 ps
     - -69.3 / +12.8 ps
   * - failing setup endpoints after repair
     - 0
     - 27
     - 0
   * - edges over the adjusted capacity (all with free tracks)
     - 3,842
     - 3,768
     - 2,506
   * - congestion boxes, worst excess
     - 2,260, 11 tracks
     - 2,077, 13 tracks
     - 1,403, 10 tracks

The global router's lines::

    five channels   timing slow: setup wns -50.4 tns -972.7, hold wns 27.2 tns 0.0
                    timing slow: setup wns 9.9 tns 0.0, hold wns 27.7 tns 0.0
                    [INFO GRT-9010] 3842 gcell edges exceed the adjusted capacity by 4519 tracks; all have free tracks.
    shared channel  timing slow: setup wns -306.9 tns -5061.6, hold wns 24.8 tns 0.0
                    timing slow: setup wns -119.7 tns -1556.8, hold wns 24.6 tns 0.0
                    [INFO GRT-9010] 3768 gcell edges exceed the adjusted capacity by 4379 tracks; all have free tracks.

The shared channel carries 1,046 macro pins in 23.7 um. Its repair after
global routing left 27 setup endpoints and slew violations up to 666 ps
against the 320 ps limit on the column window's registers
(``start_win_r_q``, ``win_r_q``) and the bracket's select, whose nets the
router had detoured, so that arrangement was not routed further. The five
channels end global routing with setup met at +9.9 ps, within the 5% of the
period that detailed routing needs, and every congested edge keeps free
tracks, as in the grade, which routes clean with 2,506 such edges.

Congestion stands in the same two columns of the band in all three layouts,
at x 30 to 37 um and 92 to 100 um. The derivative's are wider, and it adds
horizontal congestion over the north end of ``u_cp0``, whose 512 data pins
lie on its west edge at 0.144 um. The released layout, with the merge in
the capture registers (run lp-2), has less: 3,201 edges over the adjusted
capacity, each with free tracks, and 1,864 boxes with a worst excess of 9
tracks, setup -56.5 ps before and +1.8 ps after the repair at global
routing (runs/albula_dmr_lp.congestion.png is its map).

Not run: the shared channel beyond global routing; any arrangement with a
macro off the row, which the grade's outline does not need.
