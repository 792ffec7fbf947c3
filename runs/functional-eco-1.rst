functional-eco-1: the ID register and spare cells entered into release 1.0
==========================================================================

The functional ECO of release 1.1 (``flow/functional_eco.tcl``, stage
``15_functional_eco`` in ``build/eco/flow``) was brought up on the routed
database of release 1.0, which make rebuilds from the unchanged release 1.0
files, and judged with sign-off's logic checks and partial runs before the
whole sign-off. Each step below failed once and was mended at its cause.

.. code-block:: text

   functional eco: fill cells removed 86151, release 1.0 cells 39786
   functional eco: ID 0xD3A1_0011
   functional eco: u_axi.reply_rdata_q[0]$_DFFE_PP_/D moved from _10101_ to id_reply_data_0
   functional eco: spare flop is SDFHx1_ASAP7_75t_L (4606 in release 1.0)
   functional eco: 7 free areas, 39 spare clusters
   functional eco: 624 spare cells in 39 clusters, 1.73% of 35983 placed cells
   functional eco: cells added 686 (id path 62, spare 624), release 1.0 cells moved 0, removed 0
   functional eco: nets to route 263
   functional eco: router violations 0
   eco func: nothing to repair, database unchanged
   eco shift: nothing to repair, database unchanged

The stage takes under a minute, detailed routing of the touched nets
included, and the post-route ECO found nothing to repair in either mode.

.. list-table::
   :header-rows: 1

   * - Step
     - Seen
     - Cause and fix
   * - netlist names
     - sign-off's netlist reader stopped: "Cannot add cell
       ``\id_address_n_10`` because a signal with the same name was already
       created"
     - cells and nets of the ID path shared names. The cells now end in
       ``_gate`` and the spare tie nets are ``spare_<n>_low_<k>``.
   * - frozen clock tree
     - frozen failed on clock_tree: "39 changes: spare_00_flop_0 (added)"
       and the other spare flops
     - the check counts every added flop as a change of the tree, although
       their clock pins are tied low. ``except = ["spare_*"]`` in the frozen
       table, with the reason written there. Placement, pins, pin order,
       ports and outline pass with nothing excepted.
   * - tie pairs
     - the legalizer had placed six of the eight pairs up to 1.6 um apart
       and in different rows
     - each pair now takes the nearest row gap that holds both cells with a
       free site either side, and is locked before the other new cells are
       legalized. All eight pairs abut.
   * - parasitics, power, IR
     - "8 of 39570 loaded nets have no or partial parasitics:
       u_regfile.revision[0] ...", then "instance
       u_regfile.g_revision\[0\].u_tie.u_high:H not found"
     - names with brackets and dots inside, taken from the RTL, did not map
       between the SPEF and the netlist. The revision nets and tie cells are
       now ``id_revision_<n>`` and ``id_revision_<n>_high``/``_low``.
       Parasitics, power and IR then passed.
   * - setup
     - sign-off's worst setup at SS fell from +53.0 ps (release 1.0) to
       +45.7 ps, at ``u_axi.reply_rdata_q[5]``, which had +128.6 ps in
       release 1.0
     - the decode added 15 loads to ``busy_write_q``, which already drove 33
       on this path, and the RVT AO21 in front of the register took 43.6 ps.
       The decode now takes ``busy_write_q`` through one buffer, and the
       reply gates are LVT (AO21x2, OR2x2). The worst setup at SS is +53.0 ps
       again, on the vertical evaluator's multiplier as in release 1.0.

.. list-table:: Sign-off figures of the released database against release 1.0
   :header-rows: 1

   * - Figure
     - Release 1.0 (signoff-6)
     - Release 1.1 (this run, partial sign-off)
   * - setup, ``func``, SS
     - +53.0 ps
     - +53.0 ps
   * - hold, ``func``, FF
     - +9.5 ps
     - +9.5 ps
   * - power on the workload
     - 45.20 mW
     - 45.21 mW
   * - placed cells
     - 35,297
     - 35,983

The sign-off equivalence (equiv, against the synthesized release 1.1 RTL)
and rtl checks passed on the first database with the ID path, before the
fixes above, which change cell masters, names and places but not the logic.
Both ran again in run signoff-7.
