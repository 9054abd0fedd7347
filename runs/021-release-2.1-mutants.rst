Run 021: surviving mutants of release 2.0
=========================================

The mutant check of release 2.0 left survivors in the tail tables (11), the
line store (16 and 111), the state log (19), the line write-out (109) and the
FIFO (96 and 99). The same changes were studied in runs 010 and 014 under
older numbers (107 and 106 there are 111 and 109 here, 95 and 98 are 96 and
99). Two of them change something at the ports, and a new bench now catches
both at both periods. The other five change nothing that a port shows, for
the reasons given below. The sign-off check keeps 11, 16 and 19 as
survivors and sets 96 and 99 aside.

We applied each mutant by hand to its own copy of the RTL (``build/mutants``),
with the one line changed as ``mutants.csv`` describes it, and ran the new
bench and the design's bench on each copy. The copies were run with the
RTL's assertions off, as the sign-off check runs its mutants.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - mutant
     - draw
     - release 2.0 (0.889 / 0.800 ns)
     - this run (0.889 / 0.800 ns)
     - test or reason
   * - 11, tail tile 2 written on every access
     - all
     - survived / survived
     - survived / survived
     - every word it writes is swept or written back before it is read
   * - 16, odd line-store macro written on the falling edge
     - all
     - survived / survived
     - survived / survived
     - the write lands half a cycle early with the same data, and no word is
       read and written on one edge
   * - 19, state log ready with its line term held high
     - all
     - survived / survived
     - survived / survived
     - admission keeps a log place for every record, so the term is never
       low when a record arrives (``make formal-state-log-ready``)
   * - 96 and 99, ``core_state_next == RUN`` held at 1 in ``core_takes``
     - control
     - set aside / survived
     - set aside / set aside
     - the proof ``make formal-core-takes-gated`` (run 014)
   * - 109, a record committed beside the next header
     - control
     - survived / survived
     - caught by ``close_commit`` / caught
     - the lower half of an early close leaves one ``clk_fab`` cycle early
   * - 111, line store written on every S5 word
     - control
     - survived / not drawn
     - caught by ``stale_lanes`` / caught
     - a close writes its byte into the line store, and a later write
       carries it in an unstrobed lane

The port detail bench
---------------------

``tests/tlw_port_detail_tb.sv`` is a second extra bench in
``signoff/bench.toml``. It instantiates the design with the bench's primitive
and APB drivers, and answers AXI itself: ``axi_awready`` and ``axi_wready``
high out of reset and an OKAY for each burst once its address and last beat
are in. It records every AW and W handshake with its ``clk_fab`` cycle, so a
run can check data under low strobes and the cycle of an address. Each run
resets the block, configures one region and sends one pass. Both finish in
2 us of simulated time.

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
     - check
   * - ``stale_lanes``
     - tile bin 0: line 0 filled to 28 with entries whose delta is their byte
       position, line 1344 taken to fill 6 and closed by a delta of 0, line
       1345 taken to fill 6, pass end
     - the flush of line 1345 strobes bytes 0 to 5, and its unstrobed byte 6
       is 06, the entry that line 0 left in the entry's line store
   * - ``close_commit``
     - tile bin 163: opened, two 1-byte entries to fill 6, closed by a delta
       of 0, pass end
     - the address of the lower half of line 163 comes 19 ``clk_fab`` cycles
       after the handshake of the closing primitive at 0.889 ns, 18 at
       0.800 ns

``make port-detail-sim`` runs both at both periods, and
``make test-port-detail-sim`` applies the two mutants from sed scripts in
``tests/cases`` and requires each run to fail with the bench's own error.

Mutant 111
~~~~~~~~~~

The RTL leaves a close and the first primitive of a bin out of the line
store, because their bytes are merged into the records. The mutant writes
them anyway. The close of line 1344 at fill 6 then puts its byte (00) at
byte 6 of the entry's word 0. The flush of line 1345 reads that word and
sends the whole 8-byte window, so bytes 6 and 7 go out under low strobes.
In the RTL, byte 6 still holds line 0's entry. Byte 7 was never written in
this run, since the append that completes a word skips writing it, and the
run does not check it. From the sign-off run at 0.889 ns::

   ERROR at 2136.013 ns: unstrobed byte 6 of the flushed line is 00, where line 0 left 06
   BENCH FAIL test stale_lanes: 1 errors

The mutant also trips the RTL assertion that no line-store word is read and
written on one edge, which the sign-off check does not simulate.

Mutant 109
~~~~~~~~~~

A close from fill 6 writes the whole line as two 3-word records, and the
upper half's header is pushed beside the last word of the lower half. The
RTL commits neither in that cycle and both in the next, with the upper
half's data. The mutant commits at the first push, so the fab side sees the
lower half one ``clk_core`` cycle earlier. At both periods its address then
leaves one ``clk_fab`` cycle earlier, and the upper half's with it::

   0.889 ns: ERROR at 2106.013 ns: lower half address 18 clk_fab cycles after the closing primitive, expected 19
   0.800 ns: ERROR at 2006.013 ns: lower half address 17 clk_fab cycles after the closing primitive, expected 18

The expected latencies are the RTL's own. The run fails at any other
``clk_core`` period, and a change to the pipeline, the write-out or the
FIFO crossing will move them, so they must then be measured again. We found
no check of this mutant that does not rest on timing. With the fabric free,
the early commit only moves the record in time. Where the next cycle cannot
push, the FIFO is nearly full of words that wait for the fabric, and the
record waits behind them in both. A core reset in the cycle after the push
lets the mutant send the lower half where the RTL drops both (run 010 saw
such writes), but that needs the reset in one exact cycle, which is again a
latency.

Mutants without a test
----------------------

**11.** The stuck term holds the write enable of tail tile 2 high, while its
chip enable, address and data follow the RTL. It writes in two kinds of
cycle. In a dump, each tile-2 address is read exactly once, the model
returns the old word, and the clear that follows the dump sweeps every
address. In an S2 lookup, the bin's word takes the write-back bus and the
lookup still returns the old word. The bin is then in the combine buffer
(a hit) or enters it in the next cycle (a miss), and every buffer entry is
written back in full at its eviction or at pass end, before the dump and
before any later lookup of the bin. A drop or reset starts the sweep. In a
write-back cycle the table takes the write-back, which writes in the RTL as
well. So the mutant shows only if a lookup
is followed by neither a write-back nor a sweep, and no path of the core
allows that.

**16.** The odd macro's write inputs are all flops of S5 on the same clock,
so they change only on a rising edge. Written on the falling edge, the
mutant takes in cycle *k* exactly the write that the RTL takes on the next
rising edge, half a cycle later. A read sees the difference only if it hits
that word on that rising edge, and the line store never reads and writes
one word on one edge (an RTL assertion checks this in every run of the
design's bench). The two other differences are before the first reset,
where the RTL's first edge writes the flops' power-up values, and after the
last falling edge of a run. Neither reaches a port. Driving ``scan_clk``
through ``test_mode`` changes nothing, since the macro and the flops share
one clock net whose edges alternate. We also ran both bench runs with
``scan_en`` high, and the RTL itself stopped with assertion failures.

**19.** The term is low only while a full line waits for the FIFO, its pop
is not due and the line being filled holds three records. S1 moves a cell
with a record only with ``ready`` high, and admission counts the log's
``room`` (3 - n with a line waiting) against every waiting word and the one
at the pins. With three records in the line and one waiting, ``room`` is 0,
so no word with a record can be in S0 or S1 in such a cycle. A pass begin
finds no line waiting, because the pass end flushed the log, and a drop
clears the waiting line.

``make formal-state-log-ready`` proves this on S0, S1 and the state log as
the core connects them, with the core's pass state copied from it and the
rest of the core as free inputs (``fifo_ready``, the sweep, the write-out
slots, S2's ready, the log's pop). The pass end sequence is a flag from the
end word to a free "answered" input, and the log's flush may come only
while it is set, which is how the flush sequence behaves. The property is
that a cell that S1 would move with a record never finds ``ready`` low,
which is the only case in which the mutant acts, since ``ready`` goes
nowhere else. Eight helper invariants close the induction: the log's room
covers the words in S0 that may still write a record and the one that
``prim_ready`` admits, nothing waits in S0 and ``prim_ready`` is low while
the pass end sequence runs, the sequence runs only with a pass open, and
four of S0 itself (at most two words, the pointers agree with the count,
``prim_ready`` high only with at most one plain word waiting, a walk only
with its walker at the head). ``make test-formal-state-log-ready`` runs the
same check on a log whose room ignores the waiting line
(``tests/cases/state_log_room_ignores_waiting_line.sed``), and it fails
from reset:

.. code-block:: text

   make formal-state-log-ready
   state_log_ready_prove: successful proof by k-induction (depth 12, 1 s)
   state_log_ready_cover: a cell with a record beside a waiting line with two records, step 11
   make test-formal-state-log-ready
   state_log_ready_bad: Assert failed in state_log_check: state_log_check.sv:70 (BMC, depth 32, 2 s)

The link between the flag and the flush sequence is read from the RTL and
not proved.

**96 and 99.** These are the mutants that run 014 proved cannot reach the
ports. ``make formal-core-takes-gated``, the job on the FIFO with its
read-ahead queue behind clock gates, passed again on this branch in 29 s:

.. code-block:: text

   gated_core_takes_prove: PASS (basecase and induction, 26 s)
   gated_core_takes_cover: PASS (both differences reached at step 3)
   flush_pair_prove: PASS (basecase and induction, 2 s)
   flush_pair_cover: PASS

The sign-off check set both aside at both periods in this run, as a change
of idle RAM pins, unused reads or the order of words, without proof.

What was run
------------

The benches were built with Verilator, as ``make sim`` builds them but at
``-O0``, from this branch against the RTL and against each copy. The port detail runs used
``+verilator+rand+reset+N`` with N of 0, 1 and 2 and seeds 1, 7 and 99, and
every combination gave the same result. The design's bench was run with a
scratch monitor added in ``build/mutants`` (not committed), which printed
every change of every output port on its own domain's clock (AXI, APB,
``prim_ready``, ``scan_out``). Its 13 runs were the design bench's 12 and
``reset_handshake``, with the start values and seed of the sign-off repeat
command (``+verilator+rand+reset+1 +verilator+seed+1``).

.. list-table::
   :header-rows: 1

   * - copy
     - runs
     - 0.889 ns
     - 0.800 ns
   * - unchanged RTL
     - ``stale_lanes``, ``close_commit``
     - both PASS
     - both PASS
   * - 111
     - ``stale_lanes``
     - FAIL, byte 6 is 00
     - FAIL, byte 6 is 00
   * - 109
     - ``close_commit``
     - FAIL, 18 cycles
     - FAIL, 17 cycles
   * - 111 and 109
     - the other run
     - PASS
     - PASS
   * - 11, 16, 19
     - both port detail runs, with their trace of every AW and W beat
     - PASS, traces identical to the RTL's
     - PASS, traces identical to the RTL's
   * - unchanged RTL
     - design bench with the port monitor, 13 runs
     - all PASS, 217,677 port changes
     - all PASS, 212,160 port changes
   * - 11, 16
     - the same 13 runs
     - all PASS, traces identical
     - all PASS, traces identical
   * - 19
     - the same 13 runs
     - all PASS, traces identical
     - all PASS, traces identical

``make port-detail-sim`` and ``make test-port-detail-sim`` passed on this
branch (the simulator of ``tests/tests.mk``), with the same four failures on
the copies as above.

Sign-off mutant check
---------------------

``signoff run signoff/jwaneng_tlw.toml --only mutants --out
build/signoff/mut_1125`` and the same for ``jwaneng_tlw_1250.toml`` into
``build/signoff/mut_1250`` ran one after the other on commit 023c7c1, which
listed the new bench. The draw is that of release 2.0.

.. list-table::
   :header-rows: 1

   * - grade
     - full draw, release 2.0
     - full draw, this run
     - control draw, release 2.0
     - control draw, this run
     - check time
   * - 0.889 ns
     - 27 of 30
     - 27 of 30 (11, 16, 19 survive)
     - 18 of 20 (109, 111 survive, 96 and 99 set aside)
     - 20 of 20 (96 and 99 set aside)
     - 370 s
   * - 0.800 ns
     - 27 of 30
     - 27 of 30 (11, 16, 19 survive)
     - 17 of 20 (96, 99, 109 survive)
     - 20 of 20 (96 and 99 set aside)
     - 390 s

::

   all pass 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   control pass 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 2 set aside)
   note: control: 85.0% by the design's own bench alone, which is what binds at a release

Mutant 1 of the full draw and 102 of the control draw are proved
equivalent, as in release 2.0. Since the check set 96 and 99 aside at both
grades this time, both control draws took the same two replacements (111
and 112), so 111 is now drawn at 0.800 ns as well. 109 is caught by
``tlw_port_detail_tb.test=close_commit`` and 111 by
``tlw_port_detail_tb.test=stale_lanes`` at both grades. Each run of the new
bench took 0.025 to 0.054 s of wall time, and its build about 10 s beside
the design bench's three minutes.

.. list-table:: Wall time of the unmutated runs in the sign-off check (s)
   :header-rows: 1

   * - bench
     - runs
     - 0.889 ns
     - 0.800 ns
   * - design bench
     - 12
     - 34.8
     - 29.8
   * - ``tlw_tb`` extra bench (``parity``, ``reset_handshake``)
     - 2
     - 7.3
     - 6.9
   * - ``tlw_port_detail_tb``
     - 2
     - 0.05
     - 0.10

The release bar counts the design's bench alone, which still catches 17 of
the 20 control mutants.

With the new bench listed, ``signoff run signoff/jwaneng_tlw.toml --only
lock,bench,coverage`` (into ``build/signoff/check_1125``) also passed: lock
3 of 3, bench 18 of 18, and coverage 100% of 1,198 lines and 99.8% of 563
branches, as in release 2.0 (the one branch missed is the ``else`` at line
226 of the combine match).

Not done
--------

The runs of ``stale_lanes`` and ``close_commit`` were not made on a
netlist. With the new bench listed, only the mutant checks of both grades
and the lock, bench and coverage checks at 0.889 ns were run. No proof covers 11 or
16, whose arguments rest on reading the RTL and on the runs above, and the
proof of 19 covers an abstraction whose link to the flush sequence was read
from the RTL. None of the proofs replaces a mutant in the sign-off check,
so 11, 16 and 19 stay survivors there. The parity run was not repeated on
the copies. The new targets are not in ``make signoff``'s list of own
checks, nor in the steps table of the tools README.
