layout-1.2.1: the first layouts of release 1.2.1
================================================

The RTL of release 1.2 with the macro clock gates was synthesized (30,064
cells) and laid out anew on the floorplan of release 1.2, with the spare
cells and revision ties placed before global placement and the leakage
recovery after detailed routing. Three layouts decided something.

**Layout 1: a short left by the router.** The whole flow reached detailed
routing in 3.5 minutes, and the router stopped with one short on M6 that
three further calls from the same wires kept, each time between the same
clock net and another signal net:

.. code-block:: text

   [WARNING DRT-9910] 1 violations are left after 19 rounds; this call does not close the route.
   violation type: Short
   	srcs: net:_06325_ net:_08688_
   	bbox = (29.2690, 122.6880) - (29.3550, 122.7200) on Layer M6

``_08688_`` is the gated clock of the column window's next-column registers,
which a column of ten BUFx8 leaf buffers at x = 29.1 to 29.4 um carries up
the slice band, and the short lies beside the leaf buffer at y = 122.6 um,
which abuts the window's AO32 select cells. Removing the wires of the two
nets and routing again moved the short to another neighbour. The stage now
removes the wires of the nets that a violation names, and from its second
round those of every cell within 2 um of the violation too (157 nets here),
and routes again. That cleared the short, and the later layouts routed
clean at the first call.

**Layout 2: the macro clock gates too weak.** The RTL's ``dmr_clock_gate``
is an ICGx1, which the post-route ECO cannot resize, since clock nets are not
repaired. At SS it drove each macro's clock pin at about 385 ps, over the
library's 320 ps, and nine limit pins stayed after both ECO sessions:

.. code-block:: text

   u_cp3.u_clock_gate.u_icg/GCLK         320.00  388.34  -68.34 (VIOLATED)
   eco shift: failing setup endpoints 0, hold endpoints 0 (worst 10.1 ps), limit pins 9

The clock-tree stage now resizes each macro gate to ICGx5 when it places it
beside the macro's clock pin. Release 1.2 had a BUFx4 there.

**Layout 3: the leakage recovery.** With the gates resized the flow ran
clean to the final database. The recovery stage, on the extracted routed
database with both modes and corners timed together, gave:

.. list-table::
   :header-rows: 1

   * - Figure, flow extraction
     - Before the stage
     - After it
   * - cells SLVT, LVT, RVT
     - 6,751 (19.0%), 10,097, 18,709
     - 1,771 (5.0%), 10,301, 23,485
   * - standard-cell leakage at SS
     - 0.542 mW
     - 0.273 mW
   * - setup, ``func`` SS
     - +30.5 ps
     - +25.0 ps (the stage's margin)
   * - hold, ``func`` FF
     - +6.0 ps
     - +6.0 ps
   * - hold, ``shift`` FF
     - -8.4 ps
     - -8.4 ps (repaired by the ECO in ``shift`` to +8.3 ps)
   * - slew, capacitance and fanout violations
     - 0
     - 0

A trial of the stage on the release 1.2 database with a setup margin of
15 ps reached 0.258 mW but left 524 endpoints under 30 ps at SS, so the
stage keeps 25 ps, which still leaves the standard cells 0.07 mW under their
leakage budget of 0.339 mW. The stage swapped 8,698 cells. It keeps the clock tree, the 9 macro gates and 45 register gates,
the ties, the lockup latches and both reset synchronizers (review R57).
