views-2: the port timing of release 1.1, measured again
=======================================================

The port tables of the integration notes had come from the database of run
signoff-4 (run views-1), before the ECO of release 1.0 and the functional ECO
of release 1.1. They were measured again on the release 1.1 database
(``build/eco/flow/18_finish.odb``) with ``make views``, ``make check-views``
and the new ``make report-port-arcs``, which reads the worst arc of each port
group from the Liberty models at the same small top, at the clock pin's slew
that the top gives, 5 fF of load and the top's 5% derates. The database is
the one of commit 8fb7cc1 and later, which make rebuilds bit for bit, and run
signoff-7 printed the same views check lines.

.. code-block:: text

   PASS ss pixel_in setup: model 282.4 ps, flat 282.1 ps (as constrained 282.1 ps), +0.3 ps apart, limit 5.0 ps
   PASS ss reset setup: model 682.5 ps, flat 682.2 ps (as constrained 545.7 ps), +0.3 ps apart, limit 5.0 ps
   PASS ff axi_in hold: model 9.7 ps, flat 9.7 ps (as constrained 9.7 ps), +0.0 ps apart, limit 5.0 ps
   PASS ff scan_out hold: model 36.3 ps, flat 36.3 ps (as constrained 36.3 ps), +0.0 ps apart, limit 5.0 ps
   views check: PASS
   ss reset setup -12.5 (rst_n) hold no_check
   ff scan_out clock_to_output 159.5 (scan_out[5]) to 258.5 (scan_out[0])

The arc script was first run on the views of release 1.0. It gave every
figure of the old table within 0.1 ps except two. The reset setup arcs read
-24.5 ps (SS) and -28.9 ps (FF) against -56.7 and -43.8 ps, since release 1.0
has a hold buffer on the ``rst_n`` path that the database of run views-1
lacked. The AXI input hold arc read 129.9 ps against 132.0 ps at SS, and 83.5
against 84.3 ps at FF. That difference was not traced; reading the same arc
at ``axi_clk``'s slew in place of ``clk``'s would give 134.4 ps, so the old
figure may have been read at another slew.

.. list-table:: Model slack of each port group, worst of the group (ps)
   :header-rows: 1

   * - Group
     - views-1 SS
     - views-2 SS
     - views-1 FF
     - views-2 FF
   * - pixel in, setup and hold
     - +284.0, +73.3
     - +282.4, +71.8
     - +404.7, +21.5
     - +404.8, +21.7
   * - pixel out
     - +280.1, +63.7
     - +278.6, +62.1
     - +370.3, +25.7
     - +370.5, +25.8
   * - AXI in
     - +367.4, +33.0
     - +367.3, +35.3
     - +563.8, +8.7
     - +563.8, +9.7
   * - AXI out
     - +489.8, +104.9
     - +489.8, +104.9
     - +643.2, +43.5
     - +643.3, +43.5
   * - resets, setup
     - +728.2
     - +682.5
     - +793.2
     - +773.2
   * - scan in
     - +210.3, +55.0
     - +208.7, +52.9
     - +314.3, +18.0
     - +314.4, +17.9
   * - scan out
     - +125.4, +82.3
     - +123.8, +84.2
     - +252.4, +34.7
     - +252.6, +36.3

The reset setup lost 46 ps at SS, from the 48 hold buffers of the release
1.0 ECO on the ``axi_rst_n`` path (run eco-2) and from the load that the
functional ECO adds to the ``rst_n`` net behind its hold buffer (0.54 to
2.83 fF, which slows that buffer from 45.7 to 54.7 ps in a flat reading). The
minimum clock to output of ``scan_out[5]`` rose by 3.5 ps at SS, because the
QN net of ``u_axi.write_address_q[6]``, which drives it, also feeds the ID
decode. Every other group moved by 2.3 ps or less.

Not measured again: the pin placement and the abstract, which the frozen
check of run signoff-7 finds unchanged, and the via-resistance comparison of
the two extractions (at most 4.7 ps in run views-1).
