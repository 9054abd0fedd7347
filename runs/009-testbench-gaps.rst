Run 009: testbench gaps
=======================

Several rules of the design had no case at the ports. No run read a tail with
bad parity, no reset met the FIFO handshake of an earlier one, and nothing
timed ``prim_ready`` after a reset against the bound in the interface. The
FIFO model's counterexamples N1 to N11, and the older CE2 to CE8 apart from
CE5, were checked in the model only. ``clock_ratio`` also ran one pair at a
``clk_fab`` of 0.9 ns, outside the range that the block is timed for. We added
runs for these to the testbench, and the RTL is unchanged.

The runs were written on the RTL of 8a37f77 and merged in b0f1d7d onto the RTL
that writes lines out by words and realigns the FIFO through the core-led
handshake. The figures in their commit messages come from the earlier RTL.
Everything below was run on the testbench and RTL of 4691b42, which this
record leaves unchanged, unless it says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 16 60 12 12

   * - run
     - what it does
     - simulated
     - verdict
   * - ``parity`` (new)
     - Flips one bit of a stored tail through a fault injector bound into
       every tail table SRAM model, after checking that the stored word is
       the reference tail. Six bins, one in each table (tile banks 0 to 3,
       2x2, and 4x4 through a walker), are then read by primitives and three
       more only by the pass-end dump. ``PARITY``, the lists that start again
       at line ``b`` and the lost tails dumped as zero are checked, then a
       third pass on the same bins.
     - 8 us
     - pass
   * - ``stall`` (extended)
     - Twelve more passes leave 64 to 69 bins at fill 4 in the combine
       buffer and end behind a stalled fabric, so that the flush fills the
       FIFO with one-beat records. The fabric then takes one beat in every 56
       ``clk_fab`` cycles, and each bin table record checks its space as the
       free count rises two words a beat.
     - 113 us
     - pass
   * - ``clock_ratio`` (changed)
     - Runs 6.7/1.0 ns in place of 6.7/0.9 ns. At 0.889/7.9 and 6.7/1.0 ns,
       the two ends of the ratio, it applies a minimum ``rst_core_n`` and a
       minimum ``rst_fab_n``, each once in mid-pass and once just after the
       address of a bin table burst, and holds the time to ``prim_ready`` to
       the bound of *Resets* in the interface.
     - 174 us
     - pass
   * - ``reset_handshake`` (new)
     - Resets that meet the FIFO handshake of an earlier one, at 0.889/7.9
       and 6.7/1.0 ns, each group followed by a checked pass. *Protocol
       models* (section *Counterexamples in the testbench*) lists the case
       for each counterexample.
     - 499 us
     - pass

``make sim SIM_JOBS=4`` passed. It took 48.7 minutes of wall time on a shared
machine, nearly all of it in compiling the two benches (27 and 22 minutes),
and the thirteen runs took 0.2 to 2.5 s each::

    directed        0.2 s  BENCH PASS
    random-2        0.5 s  BENCH PASS
    workload        0.6 s  BENCH PASS
    random-1        0.7 s  BENCH PASS
    errors          0.5 s  BENCH PASS
    reset_apb       0.3 s  BENCH PASS
    reset_core      0.8 s  BENCH PASS
    reset_fab       0.8 s  BENCH PASS
    stall           1.2 s  BENCH PASS
    parity          0.8 s  BENCH PASS
    clock_ratio     1.3 s  BENCH PASS
    reset_handshake    2.0 s  BENCH PASS
    reset_min       2.5 s  BENCH PASS

Reset to ready
--------------

``clock_ratio`` prints the time from each rising reset pin to ``prim_ready``.
The bound is 262 ``clk_core`` cycles in every case. The other terms, counted
from the last answer to a burst owed at the rising pin or in ``clk_fab``
cycles after a ``rst_fab_n``, come out lower, so the sweep term binds.

.. list-table::
   :header-rows: 1

   * - reset
     - where
     - ``clk_core``/``clk_fab`` (ns)
     - bursts owed
     - cycles to ``prim_ready``
   * - ``rst_core_n``
     - mid-pass
     - 0.889/7.9
     - 4
     - 260
   * - ``rst_fab_n``
     - mid-pass
     - 0.889/7.9
     - 0
     - 218
   * - ``rst_core_n``
     - after bin table AW
     - 0.889/7.9
     - 1
     - 260
   * - ``rst_fab_n``
     - after bin table AW
     - 0.889/7.9
     - 0
     - 223
   * - ``rst_core_n``
     - mid-pass
     - 6.7/1.0
     - 0
     - 260
   * - ``rst_fab_n``
     - mid-pass
     - 6.7/1.0
     - 0
     - 260
   * - ``rst_core_n``
     - after bin table AW
     - 6.7/1.0
     - 0
     - 260
   * - ``rst_fab_n``
     - after bin table AW
     - 6.7/1.0
     - 0
     - 260

The two ``rst_fab_n`` times at 0.889/7.9 ns are shorter because the core
starts its sweep when it sees the fab side stop, which is during the 63 ns of
the pulse, and the count starts at the rising pin. At 6.7/1.0 ns the pulse is
shorter than two ``clk_core`` cycles. The commit that added the timing gave
224 to 261 cycles, on the earlier RTL and with 6.7/0.9 ns in place of
6.7/1.0 ns.

Seen to fail
------------

Both bad-case targets were rerun here and fail as they must.
``make test-sim-parity`` runs the parity run with the flips left out
(``+parity_flip=none``), which stops at the testbench's limit of 25 errors
after one pass, and with each flip put into another bin of the same table
(``+parity_flip=elsewhere``), which ends with 32 errors after two passes.
Both report ``EVENTS`` without ``PARITY`` and wrong stamps at the start of the
reopened lines, and the second also 21 wrong bytes in the image of the dump
pass::

    ERROR at 1616.013 ns: corrupted tails read by primitives: EVENTS 00000000, expected 00000020
    ERROR at 3196.013 ns: line 66 byte 0 is 3b, expected 1a of the stamp that reopened it
    ERROR at 4966.013 ns: pass 2 image: 11432 bytes expected, 0 missing, 21 wrong, 0 repeated, 0 stray

``make test-sim-reset-ready`` runs ``clock_ratio`` with the sweep term
tightened to 255 cycles. Six of the eight times fail. The two ``rst_fab_n``
times at 0.889/7.9 ns (218 and 223) stay under 255::

    ERROR at 68545.149 ns: rst_core_n in mid-pass at clk_core 0.889 ns, clk_fab 7.900 ns: prim_ready rose 260 clk_core cycles after the reset, bound 255
    ERROR at 163600.693 ns: rst_fab_n in the dump at clk_core 6.700 ns, clk_fab 1.000 ns: prim_ready rose 260 clk_core cycles after the reset, bound 255
    BENCH FAIL test clock_ratio: 6 errors

The commit messages describe three more failures, all on the earlier RTL when
the commits were made. Two of them were not rerun here. ``stall`` failed with
surviving mutant 30 of the sign-off draw applied (a bit of the synchronized
issue pointer of FIFO macro 1 stuck at 1), with a header read as data and four
bin table bytes never written, for bench seeds 1 to 4. The parity run built
without the injector fails with "no tail table fault injector answered".

``reset_handshake`` failed on a copy whose fab side realigned without waiting
for its open burst. That copy changed a signal of the earlier FIFO which the
core-led handshake no longer has, so we made the same fault in a copy of this
RTL: ``fab_clear`` and ``fab_zeroed`` in ``tlw_fifo`` no longer wait for
``master_idle``, which undoes decision 6 of the FIFO model. The copy was
built with the same options as ``make sim`` and run with the same plusargs.
It is not committed.

.. list-table::
   :header-rows: 1

   * - run
     - on the copy without decision 6
   * - ``reset_handshake``
     - fail, 25 errors, from the short pass after the held bin table burst
       at 0.889/7.9 ns
   * - ``reset_min``
     - fail, 9 errors, headers read as data and no ``PASS_DONE``
   * - ``clock_ratio``
     - fail, 3 errors, from ``rst_core_n`` in the dump at 0.889/7.9 ns
   * - ``reset_core``, ``reset_fab``
     - pass

::

    ERROR at 82870.461 ns: awcache 0 awprot 0, the pass sampled 3 and 0
    ERROR at 82941.561 ns: awlen 4 is none of 0, 1 and 15
    BENCH FAIL test reset_handshake: 25 errors
    ERROR at 72118.040 ns: rst_core_n in the dump at clk_core 0.889 ns, clk_fab 7.900 ns: prim_ready rose before the fabric answered 1 bursts

On the earlier RTL ``reset_min`` passed on the matching copy, so on this RTL
``reset_handshake`` is no longer the only run that sees the fault. Its 25
errors are again the limit.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - case
     - before (210f3ca)
     - after (4691b42)
   * - runs in ``make sim``
     - 11
     - 13
   * - tails with bad parity
     - none
     - 9, in all six tables, 6 read by primitives and 3 by the dump
   * - ``clock_ratio`` pairs in the timed ``clk_fab`` range
     - 3 of 4
     - 4 of 4
   * - times from a reset to ``prim_ready`` held to the bound of the
       interface
     - none, only a limit of 400 ``clk_core`` cycles (1,000 in
       ``clock_ratio``)
     - 8, the limit elsewhere unchanged
   * - FIFO model counterexamples with a testbench case
     - CE1, CE5
     - CE1 to CE8, N1 to N11
   * - reset pulses in ``reset_handshake``
     - no such run
     - 224 at 0.889/7.9 ns, 266 at 6.7/1.0 ns
   * - response held back across a reset
     - none
     - 1 at each of the two pairs
   * - pass-end dumps refilled a beat at a time
     - 4, in ``clock_ratio``
     - 16, with 12 in ``stall`` behind one-beat records

Not checked
-----------

The sign-off run was not made, so coverage, the mutant draw, the gate-level
runs and the four-state runs of these benches are not measured on this RTL.
The branch coverage of 99.3 to 99.6% that the parity commit gives is from the
earlier RTL. Mutant 30 was not reapplied to this RTL.

The simulated synchronizers have no skew, so the mixed sample of N1 and the
undefined pointer copies of N6 and N7 cannot occur in any run.
``reset_handshake`` does not record the phase that each reset meets. Several
of its cases reach the phase that a counterexample needs at one clock pair
only, as *Protocol models* explains. Still without a run: a ``rst_fab_n`` that
drops a pass with a full write-out queue or a waiting state line, more than
256 words of responses held back at ``PASS_DONE``, and the times at which
``axi_bready`` falls and rises around ``rst_fab_n``.
