speed-2: the four changes of release 1.3, and the one withdrawn
===============================================================

Commit 8ec72c5 carried the four RTL changes of the specification, section
Speed grades: one-hot read selects in the memory access unit, Booth codes of
the horizontal evaluator's weight halves at rank 3 and of the gray
interpolator's fraction parts at rank 7, and the vertical product over two
cycles. Both grades were laid out from it, and the 1.25 GHz grade was signed
off in its build folder (run signoff-14). A third layout of each grade left
out the horizontal evaluator's codes, and a fourth of the 1.125 GHz grade
left out both codes. Figures are the flow's, at SS with its extraction,
before and after the leakage stage.

.. list-table::
   :header-rows: 1

   * - Layout
     - Synthesized cells
     - Placed cells
     - Wire (um)
     - Setup before the leakage stage
     - SLVT after
     - Standard-cell leakage after
   * - 1.25 GHz, release 1.2.1 RTL (run speed-1)
     - 31,886
     - 36,079
     - 563,953
     - +18.6 ps
     - 9.3%
     - 0.356 mW
   * - 1.25 GHz, four changes
     - 32,726
     - 37,397
     - 604,160
     - +32.4 ps
     - 4.4%
     - 0.295 mW
   * - 1.25 GHz, without the weight codes
     - 31,043
     - 35,646
     - 588,013
     - +20.4 ps
     - 4.7%
     - 0.306 mW
   * - 1.125 GHz, four changes
     - 33,091
     - 37,992
     - 643,298
     - +2.3 ps
     - 10.9%
     - 0.405 mW
   * - 1.125 GHz, without the weight codes
     - not kept
     - 35,858 (after repair)
     - 560,053
     - +30.9 ps
     - 4.5%
     - 0.270 mW
   * - 1.125 GHz, without either code
     - not kept
     - 35,514 (after repair)
     - 557,143
     - +30.0 ps
     - stopped in the stage
     - not reached

**The weight codes at 1.125 GHz.** With the codes stored, synthesis can no
longer share the recoding between the multipliers that take the same weight
half, and it built 1,700 more cells at either period. At 888.889 ps it chose
smaller cells, and global routing found the code nets long and slow:

.. code-block:: text

   timing slow: setup wns -252.7 tns -8601.7, hold wns 16.6 tns 0.0
   23   23.1   74.3   31.8  349.3 v _46342_/Y (INVx3_ASAP7_75t_SL)
    1   19.2  308.1  143.0  546.6 ^ _46482_/Y (AO21x1_ASAP7_75t_R)
    3   21.0  522.0  235.2 1005.5 ^ _46485_/CON (FAx1_ASAP7_75t_L)

Repair brought it to -44.9 ps, and the routed layout reached only +2.3 ps,
so the leakage stage could raise few cells, and the standard cells leaked
0.405 mW, against 0.273 mW in release 1.2.1. With the macros' 1.160 mW that
is over the grade's 1.50 mW. Writing each partial product with its sign
inverted and one constant for the sign extensions gave the same synthesized
and placed cell counts (33,091 and 37,992), so synthesis had already folded
the extensions. The weight
codes were withdrawn, and the other three changes stay (run speed-3).

**The 1.25 GHz sign-off of the four changes (run signoff-14).** 30 checks
passed, among them slack, frozen, faults and goals, and ``record`` failed
because ``runs/signoff.csv`` had no row for ``albula_dmr_1g25`` yet. It
showed that the new configuration, its constraint files and its faults run
as written: setup +26.5 ps, hold +9.7 ps, 20.38 mW and 1.495 mW of leakage
on the workload, drop 2.32% on the workload and passing in the ``ir``
variant.

**A flow fault found on the way.** The layout without either code stopped
in the leakage stage, on a hold path in ``shift`` from ``rst_n`` to the first
stage of its synchronizer, which routing had left at -1.4 ps and which moved
to -1.52 ps when the constraints were read again. The stage stopped for any
negative path with no swap on it. It now stops only for a path that passed
before it, and leaves one that routing left failing to the post-route ECO,
which repairs hold.
