Run 008: line write-out by words
================================

The hit workload took 1,024 ``clk_core`` cycles per 1,000 primitives against
the goal of 1,000. Its 48 bins advance in step, so all of them cross byte 16
within the same 48 cycles. Their lower-half records of 3 FIFO words and three
state lines bring 159 words in those cycles, while the FIFO takes two words a
cycle. The backlog waited in the 16-slot write-out queue, whose words were
counted against the FIFO together with 14 reserved words a cell, so the queue
held only about five waiting records before ``prim_ready`` fell. A deeper
queue alone gave 1,015 at 24 and at 32 slots.

We made the change in two steps, each with every bench run passing. The first
reserves two queue slots and one state log place a cell at admission instead
of FIFO words, and records move into the FIFO only when ``fifo_free`` covers
them. The hit figure stayed at 1,024, now set by the 16-slot queue alone. The
second writes lines out by 8-byte words. Every line write then carries one data
word in 2 FIFO words, a burst of them one a cycle keeps up with the push, and
only 9 records wait at the end of a burst. The queue has 24 slots of 122 flops,
one data word each, instead of 16 slots of 186.

Before choosing, we measured the queue depth on copies of the RTL with the
workload run. With halves and the queue as a buffer, 28 slots gave 1,006, 32
gave 1,001 and 34 gave 1,000, and a 32-slot version added 1,579 um2 of
standard cells in synthesis. With words, 20 slots gave 1,003 and 24 gave 1,000.
The first word prototype hung a pass end in the ``workload`` run's sustained
pass. Two-word records, each starting beside the last word of the one before,
were never committed, and the FIFO filled with uncommitted words. A line header
now follows only a 3-word line record, and an assertion in the core bounds the
uncommitted words to four.

Lines from the sign-off runs on commit c251280::

    PASS  bench        17 of 17 items passed, 186 s
    PASS  coverage     3 of 3 items passed, 186 s
    figures: bench_hit_cycles_per_kprim=1000 bench_miss_cycles_per_kprim=2000
    lines pass 99.825 % (at least 90), 1140 of 1142 covered
    branches pass 99.259 % (at least 90), 536 of 540 covered
    all pass 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    control pass 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - figure
     - before (8a37f77)
     - after (c251280)
   * - hit workload, cycles per 1,000 primitives
     - 1,024
     - 1,000
   * - miss workload, cycles per 1,000 primitives
     - 2,000
     - 2,000
   * - coverage, lines and branches
     - 99.8% / 99.2%
     - 99.8% / 99.3%
   * - mutants, full and control draw
     - 26 of 30, 16 of 20
     - 27 of 30, 16 of 20
   * - synthesized registers
     - 12,716
     - 12,624
   * - synthesized area with macros (standard cells)
     - 11,745 um2 (6,953)
     - 11,694 um2 (6,901)
   * - worst synthesis slack, before repair
     - -243 ps
     - -278 ps

The synthesis figures are from ``make synth`` on four threads. The worst slack
before repair moved to a different path (from the queue count through the
admission to a tail table address), and the synthesis estimate of the layout
puts ``clk_core`` about 3 ps short, against about 12 ps before the change.

Of the mutants, the issue-pointer synchronizer bit that survived in run 006 is
now caught by ``reset_fab``, and the new line write-out mutants are caught. The
survivors are the odd line-store macro clocked on the other edge, the extra
term of the state log's ready, the fab side's early step out of realignment,
the early zeroing of the FIFO pointers, the early commit of a chained record
and the extra line-store writes, and the tile table bank that writes on every
read, each for the reason that run 006 gives.

Each new assertion was seen to fail once on a broken copy of the RTL: the
commit bound with the follow rule removed (``workload``), the empty queue after
a dropped pass with the queue kept through the drop (``reset_fab``), the S1
room check with the log places left out of admission (``reset_fab``), the
one-word victim rule with the old crossing at byte 16 only (``random``), and
the word that a request reads with its word bit held at 0 (``random``).

Not checked: no layout was built from the new RTL, so timing, hold,
utilization, routing, DRC, LVS, equivalence and the gate-level runs are those
of the earlier RTL. The four-state runs were not repeated. The combine model
still writes halves. No run drops a pass while a state line waits, or sends a
pass begin in the first cycle after ``fifo_ready`` rises, and no run measures
the miss rate with a fabric slower than the workload run's slave.
