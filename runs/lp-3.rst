lp-3: the low-leakage derivative's macro clocks and its hold buffers
====================================================================

Release 1.8 laid the low-leakage derivative out anew, and its routed
utilization read 54.74% against the own floorplan check's band of 53% plus
or minus 1.5 points (run reset-1)::

    FAIL utilization: 54.74% (cells 6121.5 + macros 12728.1 over core 34435.0 um2), target 53.0% +- 1.5 points, setting 0.53

This run finds the cause in the macro clocks, changes the derivative's tree
stage (commits 98096c1 and 273d0dc) and brings the level back inside the
band. The RTL is that of release 1.8.

Cause
-----

The hold buffers of release 1.8's layout were traced from each buffer to
the pin it serves. Of the 2,534 that the two hold repairs put in, 1,817
stand on macro data pins (``wd_in``): 817 on ``u_cp0``, 423 on ``u_cp2``,
282 on the line buffer, 169 on ``u_cp1`` and 126 on ``u_exc``. The 1.125 GHz
grade has 258 on macro pins, 194 of them on the line buffer. Every one of
the derivative's 152 failing pins on ``u_cp0`` starts at a capture register
of that macro, the worst path at the tree stage being::

    u_vertical_eval.g_macro[0].g_half[1].capture_q[51]$_DFF_P_/CLK   108.7
    .../QN (SDFHx4_ASAP7_75t_L)                                       138.9
    _36595_/Y (INVx1_ASAP7_75t_R)                                     167.1
    u_cp0.u_macro/wd_in[179]                                          170.7 arrival
    u_cp0.u_clock_gate.u_icg/GCLK (ICGx5_ASAP7_75t_R)                 129.1
    u_cp0.u_macro/clk                                                 132.7
    library hold time                                                  50.0
                                                                     -16.5 slack

The commit's merge makes the capture registers beside each wide macro its
write data, so each data pin's hold path is a flop and an inverter. The
grade's macros take theirs from the staging word, farther away. The gates
were fed two levels above the nearest register leaf, and the ICGx5 took
38.7 ps at FF, so the macros were clocked 4 to 24 ps after their capture
registers at FF, and nearly every data pin needed two to four buffers to
cover the macro's 50 ps hold time.

Fix
---

The derivative's gates are ICGx5 of low Vt, 7.7 ps faster at FF on the same
feed, and the tree stage feeds each gate from the tree net within 60 um
that clocks its macro latest of those that give the macro's inputs 20 ps
of hold at FF (specification, section Macro clock gates). Setup into the
macros' inputs had 270 ps or more at the tree stage, so the earlier clock
costs nothing there.

Three settings were tried to global routing on the same placement before
the one kept. The placed database (``12_detail_place.odb``) was the same
in each.

.. list-table::
   :header-rows: 1

   * - Trial
     - Feeds by hold
     - Hold buffers, tree and global route
     - Utilization at global route
   * - release 1.8
     - no, ICGx5 in RVT
     - 1,614 and 920
     - 54.73%
   * - 1
     - one round, gate clock slew up to 60 ps, RVT
     - 293 and 630
     - 54.35%
   * - 2
     - two rounds, 60 ps, low Vt
     - not taken further: the line buffer and ``u_cp1`` were left at 4.1
       and 11.1 ps, each best net being over 60 ps once the other gates
       joined it
     - not run
   * - 3, kept
     - two rounds, the tree's own slew limit of 80 ps, low Vt
     - 235 and 231
     - 54.26%

In trial 1 control macro 0 kept 280 buffers after global routing, since its
best net under 60 ps gave only 13.3 ps. The 60 ps was a figure of this
trial and not a limit of the design, and the kept setting uses the tree
builder's 80 ps. A review of the changed plan (R103 to R107) then asked
for a check of every gate on its final net, which the stage now makes; the
layout rebuilds bit for bit with it.

Final feeds at the tree stage, placement wires::

    u_cp0.u_macro/clk: final feed clknet_0_clk, input hold 41.9 ps at FF (target 20.0), clock 79.8 ps, gate clock slew 76.8 ps
    u_cp1.u_macro/clk: final feed clknet_leaf_1_clk, input hold 24.6 ps at FF (target 20.0), clock 103.9 ps, gate clock slew 65.9 ps
    u_cp2.u_macro/clk: final feed clknet_2_2__f_clk, input hold 32.5 ps at FF (target 20.0), clock 103.0 ps, gate clock slew 33.4 ps
    u_pixel_pipe.u_column_window.u_line_buffer.u_macro/clk: final feed clknet_2_0__f_clk, input hold 31.7 ps at FF (target 20.0), clock 109.7 ps, gate clock slew 44.7 ps
    u_pixel_pipe.u_exception_unit.u_exc.u_macro/clk: final feed clknet_leaf_1_clk, input hold 38.3 ps at FF (target 20.0), clock 92.3 ps, gate clock slew 52.2 ps

Results
-------

The routed figures are from the flow's databases with their own extracted
parasitics (``19_eco_shift``), read with the same probe for both layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.8
     - This run
   * - macro input pins under 10 ps of hold at FF, tree stage
     - 263, worst -16.5 ps
     - 0, worst +24.6 ps
   * - hold buffers on macro pins, routed
     - 1,861
     - 0
   * - macro input hold at FF, routed
     - 26.1 to 44.3 ps, with the buffers
     - 25.7 to 41.7 ps
   * - macro input setup at SS, routed
     - 198.5 ps or more
     - 186.8 ps or more
   * - memory gate clock slew, routed, worst corner
     - 35.4 to 65.3 ps
     - 29.2 to 68.0 ps
   * - mean register arrival on ``clk``, routed, FF and SS
     - 108.1 and 187.0 ps
     - 112.0 and 194.3 ps
   * - placed cells
     - 39,304
     - 37,459
   * - routed utilization, own check
     - 54.74%, FAIL
     - 54.27%, PASS
   * - setup and FF hold in the flow's final report
     - +22.7 and +9.8 ps
     - +24.1 and +9.0 ps
   * - own clock check, farthest register from the mean
     - 14.1 ps
     - 13.8 ps

The feed loads the chosen nets, so the whole tree is clocked 4 ps later at
FF and 7 ps later at SS, which the port budgets follow. The other three
levels keep their feeds, and their databases rebuilt bit for bit.

Not run here: the trials stopped at global routing, and the kept setting
went on to the full flow and sign-off in run signoff-27.
