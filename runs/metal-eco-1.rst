metal-eco-1: the first metal-only layout of release 1.2, 7 ps short at SS
=========================================================================

The first form of ``flow/metal_eco.tcl`` ORed the new write error behind the
release 1.1 AND2 (``id_reply_error_gate``) with an AOI21 and an inverter, and
took ``busy_write`` for the new NAND2 from the ID path's inverter
``id_busy_write_gate``. The stage itself ran clean:

.. code-block:: text

   metal eco: id_revision_0 moved from id_revision_0_high/H to id_revision_0_low/L, bit 0
   metal eco: id_revision_1 moved from id_revision_1_low/L to id_revision_1_high/H, bit 1
   metal eco: spares used 13, revision bits rewired 2
   metal eco: router violations 0
   metal eco: neighbouring nets rerouted 1: _10421_

The post-route ECO in ``func`` then stopped, as its metal-only form must on
a setup miss:

.. code-block:: text

   timing slow: setup wns -7.0 tns -7.0, hold wns 26.9 tns 0.0
   u_axi.reply_error_q$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1000.44 1007.47   -7.03 (VIOLATED)
   Error: eco.tcl, 249 eco func: 1 setup endpoints and 0 limit pins fail, and a metal-only change cannot repair them

The failing path is the release 1.1 ID read path into the reply error
register, from ``busy_write_q`` through the decode, ``id_take`` and the AND2.
Timed the same way (one corner, SS, extracted, propagated clocks) on the
release 1.1 database, it has 157.4 ps. The stages compare as follows:

.. list-table::
   :header-rows: 1

   * - Stage of the path
     - Release 1.1 (ps)
     - First layout (ps)
     - Cause
   * - ``id_busy_write_gate`` (INVx1, 14 then 15 loads)
     - 76.1, slew 122
     - 100.0, slew 174
     - a NAND2 input 13 um away, in cluster 16
   * - ``id_address_n_15_gate`` (AO22x1)
     - 64.8
     - 101.6
     - the input slew, and a NAND2 input 14 um away
   * - ``id_decode_2_gate``, ``id_hit_gate``
     - 59.3, 61.3
     - 70.6, 77.1
     - an inverter input on ``id_hit`` in cluster 16
   * - ``id_take_gate``
     - 130.0
     - 139.2
     - the slower inputs
   * - AOI21 and inverter behind the AND2
     - none
     - 52.2
     - the new OR
   * - AND2 and setup time
     - 45.1, 18.1
     - 54.0, 23.6
     - the AOI21's input wire, the inverter's slew
   * - slack
     - +157.4
     - -7.0
     -

The fix, in the second layout (run metal-eco-2), puts nothing behind the
AND2. The write to word 5 is ORed into the AND2's release 1.0 input, which
has 239 ps, and the AND2's ID input takes a NAND2 of ``id_take`` and the
inverted ``busy_write`` in place of the release 1.1 inverter, so that only a
read of word 6 clears the error. ``busy_write`` and its inverse are read from
the buffer and the inverter that release 1.0 hangs on ``busy_write_q`` for
its slower loads (``net497`` and ``net6751``, over 1.2 ns of slack), and the
ID path's own buffer and inverter get no load. ``id_hit`` is no longer read.
