signoff-10 and signoff-11: the first sign-off of release 1.2.1
==============================================================

Run signoff-10 is ``make signoff`` in the working tree at commit b87f678, on
the layout of run layout-1.2.1 (its third layout). Every own check and the
``ir`` variant passed, and the sign-off command failed two checks:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 0 s
           error run: frozen.start: there is no file build/release/1.2/src/build/flow/albula_dmr.final.def
   FAIL  record       18 of 21 items passed, 0 s
           fail excepted_endpoints: 10, recorded as 16 (within 0.02)
           fail power_mw: 17.135, recorded as 45.212 (within 0.904)
           fail setup_slack_ns: 0.022495, recorded as 0.052972 (within 0.0178)
   SIGNOFF FAIL albula_dmr (not signed off): 29 passed; failed: frozen, record; not applicable: antenna, rebuilt, levels
   signoff-ir               PASS  SIGNOFF PARTIAL albula_dmr (not signed off): 2 passed; not run: ...
   check-vt-routed          PASS  Vt check: PASS
   check-views              PASS  views check: PASS
   make signoff: FAIL (signoff-run), logs in build/signoff_setup/steps

The frozen start had lost its folder when the configuration's layout paths
moved from the metal-only ECO's folder to the main flow's, so it named a file
that the release 1.2 build does not write. With the path mended, ``frozen``
alone passed on the same build (ports, pins, pin order, outline: 0 changes).
``record`` compared the figures with runs/signoff.csv, which held release
1.2's, and the release renews that file.

Run signoff-11 is ``make signoff-run SIGNOFF_ARGS=--record`` on the same
build after the fix (commit 18de8c6, the layout unchanged). It
passed and wrote runs/signoff.csv:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 139 s
   PASS  slack        36 of 36 items passed, 215 s
   PASS  power        4 of 4 items passed, 908 s
   PASS  ir           2 of 2 items passed, 1057 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS albula_dmr: 30 passed; not applicable: antenna, rebuilt, levels, record

Its goals include the two of release 1.2.1, ``power_mw`` at most 30.0 and
``leakage_power_mw`` at most 1.50. The figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (signoff-8)
     - Release 1.2.1 (signoff-11)
   * - ``power_mw``
     - 45.21
     - 17.14
   * - ``macro_power_mw``, ``clock_power_mw``
     - 28.43, 2.30
     - 1.56, 2.12
   * - ``sequential_power_mw``, ``combinational_power_mw``
     - 7.19, 7.31
     - 6.98, 6.48
   * - ``leakage_power_mw``
     - 1.737
     - 1.455
   * - setup, ``func`` SS
     - +53.0 ps
     - +22.5 ps
   * - hold, ``func`` FF and SS
     - +9.5 ps, +26.9 ps
     - +7.3 ps, +24.5 ps
   * - IR drop, VDD and VSS
     - 2.61%, 1.39%
     - 2.10%, 1.20% (workload); 2.45%, 1.34% (``ir``, run signoff-10)
   * - wire length
     - 565,905 um
     - 561,020 um
   * - placed cells, SLVT share
     - 35,983, 17.6%
     - 35,590, 5.0%

The ``ir`` variant drew 40.14 mW, the workload's 17.14 mW and the 23.0 mW
added for the nine macros, and its worst drop lies at a clock leaf buffer
in the middle of the band (``clkbuf_leaf_17__08679_`` at 91.8, 130.4 um),
as in the workload variant, not at the line buffer.

Both worst paths moved. Setup is tightest from the memory access unit's
macro select register to its read lanes, which the leakage stage left at its
25 ps margin by the flow's extraction (+22.5 ps here). Hold is tightest at
the write data of ``u_cp5``, whose clock now arrives through its gate:

.. list-table:: Setup, ``func``, SS (ps)
   :header-rows: 1

   * - Start
     - End
     - Slack
   * - ``u_mem_access.macro_q[0]$_DFFE_PP_``
     - ``u_mem_access.read_lane_q[1]$_DFFE_PP_``
     - +22.5
   * - ``u_mem_access.macro_q[0]$_DFFE_PP_``
     - ``u_mem_access.read_lane_q[10]$_DFFE_PP_``
     - +24.3
   * - ``u_pixel_pipe.u_bracket.rank3_recip_b_q[10]$_DFF_P_``
     - ``u_pixel_pipe.u_gray_interp.rank4_fraction_high_b_q[17]$_DFF_P_``
     - +26.0
   * - ``u_pixel_pipe.u_horizontal_eval.rank3_weight_r_q[12]$_DFF_P_``
     - ``u_pixel_pipe.u_horizontal_eval.rank4_low_product_r_q[106]$_DFF_P_``
     - +26.0
   * - ``u_vertical_eval.select_value_q[2]$_DFFE_PP_``
     - ``u_vertical_eval.tap_q[10]$_DFFE_PP_``
     - +26.7

.. list-table:: Hold, ``func``, FF (ps)
   :header-rows: 1

   * - Start
     - End
     - Slack
   * - ``u_mem_access.g_lane[2].staging_q[27]$_DFF_P_``
     - ``u_cp5.u_macro``
     - +7.3
   * - ``u_pixel_pipe.rank10_frame_start_q$_DFF_P_``
     - ``u_vertical_eval.g_macro[3].capture_q[4]$_DFF_P_``
     - +9.8
   * - ``s_axi_rready``
     - ``u_axi.rvalid_q$_DFF_P_``
     - +10.0
   * - ``u_core_reset.second_q$_DFF_P_``
     - ``u_core_reset.g_delay[0].delay_q$_DFF_P_``
     - +10.3
   * - ``u_pixel_pipe.u_horizontal_eval.rank5_low_sum_r_q[6]$_DFF_P_``
     - ``u_pixel_pipe.u_horizontal_eval.rank5_low_sum_r_q[7]$_DFF_P_``
     - +10.3

The macros' read paths keep over 478 ps of setup at SS, and their inputs at
least +72 ps of hold at SS and +9.5 ps at FF, by the flow's timing on the
views' SPEF. Not run here: the release faults, which only ``--release``
plants.
