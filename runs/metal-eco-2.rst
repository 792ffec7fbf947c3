metal-eco-2: the metal-only ECO of release 1.2
==============================================

The second form of ``flow/metal_eco.tcl`` (commit 7e89b47), after run
metal-eco-1, on the routed database of release 1.1 that make builds from
commit d304040. Make first builds release 1.0 from commit bc42053 and checks
that the release 1.0 database inside the release 1.1 build is equal to it;
both had SHA-256 0a716b52..., and the release 1.1 database bac6b012..., the
figures of runs release-1.0 and release-1.1. The stage log:

.. code-block:: text

   metal eco: release 1.1 cells 127087, signal nets 39691, supply shapes 70079
   metal eco: ID 0xD3A1_0012
   metal eco: id_revision_0 moved from id_revision_0_high/H to id_revision_0_low/L, bit 0
   metal eco: id_revision_1 moved from id_revision_1_low/L to id_revision_1_high/H, bit 1
   metal eco: busy_write from net6751, its inverse from net497
   metal eco: spare_16_nand2_0 (NAND2x1_ASAP7_75t_R at 174.258 121.230) takes nand2 readonly_take_n: A id_take (was spare_16_low_0), B net497 (was spare_16_low_0), Y readonly_take_n (was open)
   metal eco: id_reply_error_gate/B moved from id_take_n to readonly_take_n
   ...
   metal eco: id_reply_error_gate/A moved from _34123_ to readonly_config_error
   metal eco: spare_16_inv_0 (INVx1_ASAP7_75t_R at 173.448 121.230) takes inv readonly_config_error: A readonly_config_error_n (was spare_16_low_1), Y readonly_config_error (was open)
   metal eco: id_take_n_gate/A moved from id_take to spare_16_low_3, released as a spare
   metal eco: id_take_n has no load left and is removed
   metal eco: spares used 13, revision bits rewired 2
   metal eco: router violations 0
   metal eco: neighbouring nets rerouted 3: _02139_ _10101_ _10421_
   eco func: failing setup endpoints 0, hold endpoints 0 (worst 9.7 ps), limit pins 0
   eco func: nothing to repair, database unchanged
   eco shift: failing setup endpoints 0, hold endpoints 0 (worst 9.7 ps), limit pins 0
   eco shift: nothing to repair, database unchanged

The 13 spares come from clusters ``spare_15`` (six) and ``spare_16``
(seven). Three of the NAND2 functions took an OAI21 or an OAI22 with its OR
inputs joined, since each cluster holds two NAND2. The stage routed 37 nets:
the new ones, the release 1.1 nets that gained or lost a pin, and the spare
tie nets whose loads moved. The router redrew 3 other nets, and the supply
wiring is unchanged. Sign-off's frozen check counts 41 nets rerouted, the 37
and the 3 with ``id_take_n``, which was removed.

``make report-changed-paths`` times the endpoints that the 37 changed nets
and the 3 rerouted ones reach through gates, 272 in all, on both databases,
one corner a session with the views' extraction. The worst of each and the
endpoints of the changed logic:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup SS, 1.1 / 1.2 (ps)
     - Hold FF, 1.1 / 1.2 (ps)
   * - ``u_axi.reply_error_q``
     - +157.4 / +103.1
     - +67.6 / +92.0
   * - ``u_axi.reply_rdata_q[0]`` (revision bit 0)
     - +168.3 / +157.9
     - +72.9 / +70.0
   * - ``u_axi.reply_rdata_q[1]`` (revision bit 1)
     - +122.4 / +109.4
     - +73.8 / +76.4
   * - ``u_axi.reply_rdata_q[5]``, the worst changed setup
     - +73.7 / +62.3
     - +69.8 / +69.8
   * - ``u_axi.rvalid_q``, the worst changed hold
     - unchanged
     - +12.7 / +12.7
   * - worst endpoint of the rerouted nets
     - +299.7 / +299.0
     - +22.2 / +23.0

Every endpoint of the reports, by group, with the worst slack of each:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Reached from
     - Count
     - Setup SS, 1.1 / 1.2 (ps)
     - Hold FF, 1.1 / 1.2 (ps)
   * - ``u_axi.reply_error_q``
     - changed nets
     - 1
     - +157.4 / +103.1
     - +67.6 / +92.0
   * - ``u_axi.reply_rdata_q[*]``
     - changed nets
     - 32
     - +73.7 / +62.3
     - +44.8 / +44.8
   * - ``u_axi.rdata_q[*]``
     - changed nets
     - 32
     - +359.1 / +358.7
     - +27.7 / +27.7
   * - other ``u_axi`` registers
     - changed nets
     - 10
     - +254.6 / +254.8
     - +12.7 / +12.7
   * - ``u_mem_access``
     - changed nets
     - 39
     - +217.7 / +205.6
     - +31.5 / +31.5
   * - ``u_regfile``
     - changed nets
     - 155
     - +90.9 / +79.5
     - +41.8 / +41.8
   * - ``u_pixel_pipe``
     - rerouted nets
     - 3
     - +299.7 / +299.0
     - +22.2 / +23.0

The register file and memory access registers are reached through
``busy_write`` and the address nets, which the new gates load. The reply
data registers lost up to 17.7 ps of setup at SS (6.1 to 7.4 ps
at FF) through the new loads on ``id_take`` and the address nets, and the
largest setup loss of any endpoint is 54.3 ps, at the reply error register.
The largest hold loss is 2.9 ps at FF, at the revision bit 0 register, which
keeps +70.0 ps. 220 endpoints at SS and 229 at FF moved by more than 1 ps,
and the reports list them. The block's worst paths lie elsewhere and did not
move (run signoff-8).
