reset-1: response valids low while axi_rst_n is low
=====================================================

The locked bench gained a check that ``s_axi_bvalid`` and ``s_axi_rvalid``
are low at every ``axi_clk`` edge at which ``axi_rst_n`` is low, as the AXI
reset rule (AMBA AXI protocol specification, section A3.1.2) asks of a
slave. Both registers were cleared only through the pin's two-flop
synchronizer, as a synchronous reset, so a held response stayed valid at
the first three edges with the pin low. This run mends the cause, lays out
the four levels again and brings them back to their limits (commits e281722
to 74f15ff).

Cause and test
--------------

``tests/axi_reset_tb.sv`` (``make test-axi-reset``) holds a read response
and then a write response with ``RREADY`` or ``BREADY`` low, drops the pin
0.6 ns after an edge for the minimum of eight cycles, and samples both
valids 0.1 ns before every edge with the pin low, edge 0 included; it also
checks them from power-up, when every register is unknown. On the RTL of
release 1.7 it fails as the cause predicts::

    ERROR: held read response, edge 0 of axi_rst_n low: BVALID 0 RVALID 1
    ERROR: held read response, edge 2 of axi_rst_n low: BVALID 0 RVALID 1
    ERROR: held write response, edge 0 of axi_rst_n low: BVALID 1 RVALID 0
    ERROR: power-up, edge 0 of axi_rst_n low: BVALID x RVALID x
    FATAL: TEST FAIL: 8 of 24 edges with a response valid not low

The locked bench itself was not run on the release 1.7 RTL here.

First mend, taken back
----------------------

Commit e281722 made both registers plain flops with an asynchronous reset,
asserted by the pin and released by the synchronizer's last stage, off the
scan chains (7,514 scan flops). The own test and the locked bench passed on
it, and on the 1.125 GHz grade's layout sign-off's crossings, structure,
constraint and exception checks passed, the crossings with an entry for the
two flops. A review of the
changed plan found two serious faults (design review R91, R92): two flops
off the chains break full scan, and the timer searches no clear arcs, so
the pin's path to the outputs had no bound at all. The four levels were not
signed off with it.

Gate on the pin
---------------

Commit 6992950 keeps both registers as scan flops with their synchronous
reset and ANDs each output with the pin. All 7,516 flops stay on the chains
(four of 940, four of 939 in every level). The first constraint tried left
the path to the outputs to the bus budget, with the reset pins' bound
narrowed to register data pins. The early run refused it::

    FAIL  constrained  fail port_hold: 1 ports are timed against a clock for
          setup, with hold cut (give an asynchronous one a set_max_delay): axi_rst_n
    FAIL  sdc          fail input_delay/func: axi_rst_n: no [[timing.port]] gives input_ns

The reset pins keep their bound of one ``clk`` cycle, and the path from
``axi_rst_n`` to the two valids has one of its own, the bus cycle less 27 ps
with the output delay of 980 ps counted in it, which the timer confirmed
(required 770.78 ps, arrival 139.43 ps after placement). The early run then
passed, and so did the crossings check with the reset entry alone. A second
review of the changed plan gave R97 to R102, all met in the documents and
the constraints' reasons.

Leakage of the 1.125 GHz grade
------------------------------

The new RTL synthesizes to a different netlist, and the four levels were
laid out anew from it. The first whole sign-off of the 1.125 GHz grade
(development build, ``make signoff-grade SIGNOFF_ARGS=--record``) failed::

    FAIL  goals        fail leakage_power_mw: 1.5259 (at most 1.5)
    FAIL  faults       fail axi_valid_ungated: the command exited with 2 and did not print 'TEST FAIL'

The grade's routed setup is about 12 ps, so the leakage stage's floor of
25 ps kept every cell on a path between the two from its swap, and its
standard cells leaked 0.366 mW against 0.292 mW in release 1.7. The floor
is 15 ps for that grade alone (commit 74f15ff). The faults had failed as
planned, but the make targets printed only the simulator's ERROR lines; they
now print its FATAL line as well.

.. list-table:: 1.125 GHz grade, development build, sign-off figures
   :header-rows: 1

   * - Figure
     - Floor 25 ps
     - Floor 15 ps
   * - cells swapped by the stage
     - 3,613
     - 4,998
   * - the stage's standard-cell leakage, after
     - 0.338 mW
     - 0.303 mW
   * - ``leakage_power_mw`` (limit 1.50)
     - 1.5259 mW
     - 1.4870 mW
   * - setup, func SS
     - +18.7 ps
     - +18.4 ps
   * - hold, FF
     - +9.4 ps
     - +9.4 ps
   * - power on the workload
     - 17.58 mW
     - 17.43 mW

The other three levels keep the floor of 25 ps. Their stage's standard-cell
leakage after recovery is 0.288 mW (1.25 GHz), 0.248 mW (compact) and
0.281 mW (low leakage), within their limits with the macros. The figures of
the released layouts are those of runs signoff-26 and release-1.8.

The derivative's floorplan band
-------------------------------

The low-leakage derivative's new layout passed sign-off but not the own
floorplan check of run signoff-26::

    FAIL utilization: 54.74% (cells 6121.5 + macros 12728.1 over core 34435.0 um2), target 53.0% +- 1.5 points, setting 0.53

It places 39,304 cells against 37,642 in release 1.7. Its hold repair after
the tree put in 1,614 buffers and after global routing 920, the second
round raising 41 endpoints from 2.1 to 10 ps. A trial with the derivative's
hold margin at 5 ps (commit d98b26b) read 54.72%, so the buffers serve real
misses and not the margin: at the tree stage 263 macro input pins lie under
10 ps of hold at FF (worst -16.5 ps), against 24 in the 1.125 GHz grade,
whose worst is +3.9 ps. The trial was taken back (commit 5b3f837), and the
miss stands in ``tb/pending`` with its figure. The macro clocks arrive at
their mean (104.8 to 117.3 ps at FF against a register mean of 113.0 ps),
and 152 of the 263 pins are control macro 0's, worst -16.5 ps; the next
macros have 47 each, worst -2.9 and -1.9 ps. Why control macro 0's inputs
lie so close to their drivers was not worked on.

.. list-table:: Hold endpoints under 10 ps at FF, tree stage, placement parasitics
   :header-rows: 1

   * - Endpoints
     - Low-leakage derivative
     - 1.125 GHz grade
   * - macro input pins
     - 263, worst -16.5 ps
     - 24, worst +3.9 ps
   * - scan inputs (SI)
     - 124, worst -13.6 ps
     - 177, worst -10.7 ps
   * - from the pixel input pins
     - 33, worst -25.2 ps
     - 32, worst -29.9 ps
   * - from the AXI address pins
     - 5, worst +7.5 ps
     - 7, worst +7.7 ps
