Run 006: surviving mutants
==========================

The sign-off mutant check at the first full run caught 25 of 30 mutants of the
full draw, one short of the 85% bar, and 15 of 20 of the control draw. We
answered each survivor with a check at the ports where the specification gives
an observable effect: ``prim_ready`` must stay low on the cycles after a walker
is taken, throughput after six passes dropped by ``rst_fab_n`` under
back-pressure must be no worse than before them, and at every clock ratio the
pass-end dump refills the FIFO a beat at a time behind a long stall, with a
core reset in mid-pass at the two fast-core ratios. The draw then stood at 26
of 30 and 16 of 20, and both bars passed in the release run.

.. list-table::
   :header-rows: 1

   * - mutant
     - draw
     - verdict
     - why, for a survivor
   * - 4, drop stuck at 0 in the pending count
     - all
     - caught (reset_fab)
     -
   * - 90, walker hold stuck at 0
     - control
     - caught (walker check)
     -
   * - 30, bit of the issue pointer's synchronizer stuck at 1
     - all
     - survives
     - caught by the refill on an earlier RTL, missed after the reservation change moved the timing; needs more variety in the refill
   * - 10, tile bank 2 writes on every read
     - all
     - survives
     - each such read is of a bin in or entering the combine buffer, which is written back before it is read again, and dump-time writes are cleared by the sweep that follows
   * - 15, odd line-store macro clocked on the other edge
     - all
     - survives
     - nothing reads that word in the half cycle between, since no word is read and written on one edge; zero-delay simulation cannot see it
   * - 18, extra term of the state log's ready
     - all
     - survives
     - a state line cannot complete before the waiting one has left, so the term never matters
   * - 92, fab side leaves its realign state a cycle early
     - control
     - survives
     - the core still holds its release state and pushes nothing in that cycle
   * - 102, FIFO pointers zeroed early
     - control
     - survives (not proved)
     - the fab side sees the state change no later than the pointers, and realignment gives it the commit position anyway
   * - 104, chained record's header committed a cycle early
     - control
     - survives
     - the fab side issues AW only for a whole record and drops partial ones when it realigns
   * - 105, extra line-store writes
     - control
     - survives
     - they land only on bytes overwritten before they are read or sent with their strobe low, which the bench must not check

The reasons for survivors 10 to 105 come from reading the RTL against the
specification; only 102 was also run against extra core resets, and none of
them is proved equivalent.
