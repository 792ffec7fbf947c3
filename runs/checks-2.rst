checks-2: the checks of release 1.2 on bad inputs
=================================================

Each check that release 1.2 adds, or changes, was run once on an input made
bad on purpose, at commit 7e89b47 and the working tree after it, on the
layouts of run metal-eco-2, and failed as it should.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input (make target)
     - What it printed
   * - mask check
     - the release 1.0 GDS against the release 1.1 GDS, whose functional ECO
       added cells (``check-masks-fault``)
     - ``mask check: FAIL (8 layers below M1 or outside the metal stack
       differ)``: GCut, Active, LIG, LISD, V0, SDT, SLVT and LVT
   * - post-route ECO, metal-only form, hold
     - the release 1.2 database before its post-route ECO, with six cells of
       the worst hold path at FF made SLVT, hold 1.2 ps
       (``eco-metal-probe``)
     - ``spare spare_15_buf_0 buffers u_axi.read_address_q[14]$_DFFE_PP_/D
       for hold (1.2 ps, 14.8 um away)``, router violations 0, hold after
       9.8 ps (a repair that must succeed)
   * - post-route ECO, metal-only form, setup
     - the same, with six cells of the worst setup path at SS made RVT as
       well (``eco-metal-probe``)
     - ``eco func: 3 setup endpoints and 0 limit pins fail, and a metal-only
       change cannot repair them``, and the stage stops
   * - testbench, release 1.2 rules
     - the release 1.1 RTL (writes to ``CONFIG`` and ``ID`` answered OKAY,
       ``ID`` 0xD3A1_0011)
     - all 11 runs fail, for example ``ID read after reset gave d3a10011 resp
       00, expected d3a10012 resp 00`` and ``write of fffffffa to CONFIG
       answered 00, expected SLVERR``
   * - model tests
     - a response function that answers as release 1.1
       (``response_check_catches_release_1_1`` in the model's tests)
     - the check reports the OKAY on a write to ``CONFIG`` and ``ID``

The ECO stage's own guards (a cell that differs from release 1.1, a supply
wire that differs, an open pin on a used spare) stop the stage with an error;
they were not run on a bad input. The first metal-only layout met the
setup guard of the post-route ECO in earnest (run metal-eco-1).
