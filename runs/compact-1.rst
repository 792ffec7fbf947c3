compact-1: macro arrangements of the compact derivative
=======================================================

The compact derivative's outline of 214.272 x 142.830 um (specification,
section Compact derivative) cannot hold the grades' macro row with its 14 um
pin channels. Three arrangements were laid out with the whole flow of the
1.125 GHz grade, from the netlist of release 1.3, each with settings of its
own: ``flow/compact.tcl`` (one row, chosen), ``flow/compact_corner.tcl``
(line buffer in the north-west corner) and ``flow/compact_corner_late.tcl``
(the same with the exception pair third). A trial builds with ``make
GRADE=compact FLOW_LEVEL=compact_corner BUILD=build/compact_corner
vt-recovery congestion``. Figures are the flow's, at SS with scan flops,
clock gates, OCV and uncertainty in; the congestion lines come from
``flow/congestion_picture.py`` over the global router's report.

.. list-table::
   :header-rows: 1

   * - Figure (flow)
     - One row
     - Corner
     - Corner, exception third
   * - pin channels
     - 7.668 um
     - 18.144 um
     - 18.144 um
   * - band local utilization
     - 50.7%
     - 65.7%
     - 65.7%
   * - setup, placed (ideal clocks)
     - +18.7 ps
     - +13.5 ps
     - +18.3 ps
   * - setup after the tree
     - +23.7 ps
     - +23.8 ps
     - +21.2 ps
   * - setup at global routing, before and after repair
     - -2.0 / +22.5 ps
     - -328.5 / -73.6 ps
     - -56.1 / -12.5 ps
   * - edges over the adjusted capacity
     - 1,040
     - 2,168
     - 1,702
   * - congestion boxes, worst excess
     - 485, 7 tracks
     - 1,235, 7 tracks
     - 1,033, 6 tracks
   * - detailed routing violations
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

.. code-block:: text

   one row:  congestion: 485 boxes over capacity (457 horizontal, 28 vertical), worst usage over capacity 7 tracks
             band: x 2.700 to 211.464 um, y 88.560 to 133.110 um, standard cell area 4715.0 um2 of 9300.4 um2 free, local utilization 50.7%
   corner:   worst slack max -73.56
             Endpoint: u_pixel_pipe.u_gray_interp.rank5_fraction_product_b_q[16]$_DFF_P_

The corner arrangements pack the band into 162 um, and their congestion
lies over ranks 4 and 5. Both end global routing with setup failing, which
the flow's closure rule does not route on. They were routed here only to
compare. The one row was chosen. The figures come from the settings committed with
this record.

Two faults were found on the way and fixed in the flow. The first corner
layout placed the line buffer on the row grid at y 90.99 um, with its M4
pins off the M4 tracks; detailed routing stopped with DRT-0073 for 445 pins.
Macros off the row now stand on a 2.16 um step from the core's south edge.
The first outline, 214.245 um wide, put the core's west edge at 2.174 um,
off the grades' site phase (review R71). The arrangements above were laid
out again on 214.272 um. On the first outline the three had reached +27.3,
+11.8 and +6.8 ps after detailed routing, with the same ranking.

In the chosen layout the five channels below the band hold 390 buffers,
197 inverters, 2,989 taps and 136 tie cells. Hold after the post-route ECO
is +10.1 ps at FF in the flow.

.. image:: albula_dmr_compact.congestion.png
   :width: 100%
