mutants-2: the survivors of release 1.8 and their reasons
=========================================================

Sign-off's mutant run was repeated on the RTL of release 1.8 for every
level, with the locked bench that now ends ``test=exceptions`` with a run of
200 consecutive outliers and reads ``STATUS`` during it. The draw is the one
of release 1.7. In each level 28 of 30 mutants over all modules and 17 of 20
in control logic are caught (run signoff-26), against bars of 26 and 14.

Survivor 96
-----------

Run mutants-1 said that survivor 96 shows nothing at the ports, because
"the rewind timer covers every rewind". That was not true. The mutant holds
``'read_q | fetched_q'`` at 0 in ``assign busy = read_q | fetched_q |
fill_q`` (``rtl/dmr_exception_unit.sv``), so ``BUSY`` leaves out the first
two of the three cycles in which the queue reads the entry after each one
that is consumed or dropped, with no pass or rewind running. The new case
of the locked bench reads ``STATUS`` during a run of consecutive outliers,
where the fill stage is busy in every cycle, so it catches ``busy`` held at
0 but not this mutant, which survives it in every level. Both were planted
by hand in the 1.125 GHz grade's RTL and run through sign-off's bench: with
``busy`` held at 0 ``test=exceptions`` fails ("STATUS.BUSY read 1 in 0 of
21 reads during the run of outliers"), and with ``busy = fill_q`` all 15
runs pass.

``tests/busy_timing_tb.sv`` (``make test-busy-timing``, in CI and in
``make signoff``) places six outliers at x = 430 to 491 of both lines of a
512-pixel frame, where no pass or rewind runs, and reads ``STATUS`` once
for each, with the AR handshake 0, 2, 3, 4, 5 and 2 ``clk`` cycles after the
outlier's sampling edge, in two frames. The design reads ``BUSY`` 0, 1, 1,
1, 0 and 1, as the interface specification's ``BUSY`` row gives. With the
mutant planted (fault ``busy_without_queue_reads``)::

    ERROR: second frame: BUSY read 0 with the AR handshake 2 cycles after outlier x = 460, y = 0; 1 expected
    ERROR: second frame: BUSY read 0 with the AR handshake 3 cycles after outlier x = 491, y = 0; 1 expected
    ERROR: second frame: BUSY read 0 with the AR handshake 2 cycles after outlier x = 490, y = 1; 1 expected

The test passes on the RTL of every level. Sign-off's mutant figures count
only the locked bench, so the mutant stays a survivor there.

The survivors
-------------

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutant
     - Seen at the ports
   * - 0
     - ``dmr_vertical_eval.sv``: the core reset left out of ``setup_q``
     - no: the setup shift register empties within three cycles of a reset
       of at least eight, and what it loads in them the next pass loads
       again
   * - 29
     - ``dmr_pixel_pipe.sv``: bit 5 of the pass timer's reset value
     - no: ``ENABLE`` resets to 0, so the first running edge after the reset
       clears the timer, and the ready outputs rise only at that edge or
       later; the abort pulse that the timer gives then finds no pass
   * - 96
     - ``dmr_exception_unit.sv``: the queue's read and fetch stages left out
       of ``BUSY``
     - yes, by ``make test-busy-timing``; not by the locked bench
   * - 104
     - ``dmr_exception_unit.sv``: the reset left out of a queue slot's gate
     - no: the slots have no reset, and every rewind reads four entries into
       the four slots before the engine is ready, so no slot is compared
       before it is filled
   * - 105
     - ``dmr_mem_access.sv``: the exception entry register loaded every
       cycle
     - no: the AXI side holds the address from request to reply, and the
       register is read only between the two

The low-leakage derivative has the same five under the numbers 0, 28, 95,
103 and 104.
