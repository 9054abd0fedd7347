Protocol models
===============

Two parts of Jwaneng-TLW have ordering and replay rules that the RTL must get
exactly right: the combine buffer, which reads a bin's tail in S3 and writes it
back in S5, and the two-clock FIFO with its reset handshake between
``clk_core`` and ``clk_fab``. We model-checked both in Murphi before writing
their RTL. ``make model`` generates each verifier with rumur, compiles it with
``cc -O2 -mcx16`` and runs it on two threads. It fails on any error, crash or
time-out of 300 s. The models are ``model/combine.m`` and
``model/fifo_reset.m``.

Combine buffer pipeline
-----------------------

The model steps S2 to S5 once per ``clk_core`` cycle with all the state that
they share: combine tags and tails (line, fill, written-out offset, last
stamp), the LRU bit, one tail table with its write-back register, the
allocator, the line store with two halves per entry, the write-out queue and a
memory image. Every value that a stage reads is taken from the start of the
cycle. Idle stages, queue slots and unwritten bytes are undefined, so a read of
one is an error.

A reference updates each bin's tail and stamp list at the handshake. The
checks are as follows.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - check
     - rule
   * - ownership
     - A bin is in at most one entry. For every bin without a word in S2 to
       S5, its one current copy (entry, else write-back register, else table)
       equals the reference tail.
   * - data
     - After pass end, walking each bin's chain from line ``b`` gives the
       reference stamp list. The bin table matches the reference tail, no byte
       beyond the fill of a last line is written, and no line outside every
       chain is written.
   * - order
     - No memory byte is written twice. A half is written from low to high
       bytes. The victim has no word in S3 to S5, and S5 and an install never
       write one entry in one cycle.
   * - deadlock
     - From every state the pass can be finished (a rumur liveness property).

Size. 2 entries, 3 bins, 5 primitives per pass, one pass at a time. A line has
six slots (header, four entry slots, link), and the halves are slots 0 to 2
and 3 to 5. An entry is one or two slots wide, so it can straddle the halves.
A third class (``BREAK``) stands for a delta of 0 or of 2^30 and more and
closes the line at any fill. Stamps are the primitive's sequence number.

Left out: S0 and S1, the ``prim_ready`` flop, the skid buffer, walks and the
level select (a word can reach S2 in any cycle that S2 takes it), the eight-cycle
update bound, the delta encoding (the width class comes with the word), parity,
the state log, pass begin, heap overflow and the write-out reservation. The six
tables are one table with one port, and the write-out engine takes the head of
the queue in any cycle or waits, which covers every back-pressure pattern.
The model writes a line out by halves. The RTL writes it by 8-byte words
(*Line write-out* in the specification), with the bytes of an append that
completes a word merged into its write and a close below fill 16 as one queue
entry of two records. That form is covered by the testbench and the RTL's
assertions, not by the model.

Decisions
~~~~~~~~~

The plan leaves these open, and the model takes the following. They go into
the specification.

#. **Victim mask.** The victim is the LRU entry among the entries without a word
   in S3 to S5 at the start of the lookup cycle. A miss with no such entry
   stays in S2. Tree pseudo-LRU does not give this by itself: in a 4-entry tree,
   hits on entries 0, 1 and 2 in a row leave entry 0 as the victim while its
   word is in S5. At 64 entries the stall never happens, but the mask is
   needed.
#. **Write-back register.** The victim's tail is loaded in the second miss cycle
   and written to its table in the next cycle without a miss read. The second
   cycle of the next miss always has a free port, so at most one write-back is
   pending. A miss read of that bin takes the register.
#. **Close in two steps.** At a close, S5 first writes the padding and link
   into the old line and queues its halves. The new line's header goes into
   the lower half of the same line store entry, so it waits in S5 while that
   half is queued, and S2 to S5 hold meanwhile.
#. **Interlock timing.** An append checks the queue as it stood at the start of
   the cycle, so the write-out engine never reads a half in the cycle that S5
   writes it.
#. **Written-out offset.** The tables do not hold it. An eviction writes out
   every unwritten byte, so an installed tail starts with its written-out
   offset at the fill.
#. **Pass end.** The flush starts once S2 to S5 and the write-back register are
   empty, and writes one entry per cycle.

Results
~~~~~~~

The planned pipeline with these decisions passes. The following changes to
the model were each seen to fail, so the checks can catch them.

.. list-table::
   :header-rows: 1

   * - change
     - failing check
   * - no S4 forwarding (review finding 5)
     - current tail differs from the reference
   * - no S5 forwarding
     - current tail differs from the reference
   * - no write-back register bypass
     - current tail differs from the reference
   * - no append interlock
     - line header differs
   * - victim chosen without the mask
     - victim has a word in S3 to S5, or the current tail differs when that assertion is removed
   * - eviction writes only the upper half (review finding 6)
     - half written out of order
   * - close writes only the upper half
     - line header missing
   * - header of the new line written in the close cycle
     - line header differs
   * - write-out engine yields to a stalled S5
     - deadlock

These were to become directed tests at the ports, and *Counterexamples in the
testbench* below lists the ones that did. The tail-forwarding case is two
primitives in consecutive cycles to one tile bin, the first closing the line
at fill 27 with a medium entry. The interlock case is a bin evicted at
fill 10, whose entry is taken at once by a bin that appends at fill 4, with
``axi_wready`` held low for 20 cycles.

FIFO and reset handshake
------------------------

This model is one of messages. Every event on either side, every crossing of a
synchronizer and every AXI transfer is its own rule, in any order. A
synchronized pointer moves one step at a time, as a Gray pointer does. The
core writes records of a header and one or two data words. The fab side issues
AW only when the whole record is visible, sends its beats after AW is accepted
and keeps at most two bursts outstanding. Either reset can fire in any state,
any number of times.

A message that a state does not expect is an error: a data word where a
header was expected, a read of an empty word, a header sent as a beat, a beat
without AW or out of order, a B without an outstanding burst, and a record of a
dropped pass issued after the core has resumed. On resuming, the core must find
the FIFO empty and no burst open. The fab side must not leave reset in mid-pass
before the core has dropped its pass. From every state both sides can get back
to idle with the FIFO aligned (liveness).

Size. 4 FIFO words, 3 records of 2 or 3 words, pointers modulo 8, 2
outstanding bursts.

Left out: timing (only the order of events is modelled), data contents, W
before AW, the pass end sequence, events crossing to ``pclk``, and the table
sweep after a core reset. The model takes one timing condition as given. Each
handshake number has at most one change in flight, because the reset minimums
(40 ``clk_core``, 8 ``clk_fab`` cycles) and the round trip between two changes
of one number are longer than a synchronizer. The RTL must keep any two
changes of one handshake number at least four cycles of the receiving clock
apart.

Protocol
~~~~~~~~

The plain level request and acknowledge failed in four ways (CE2 to CE5
below). The protocol that passes works as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - signal
     - from
     - meaning
   * - ``request``
     - core
     - 2-bit Gray count, stepped when the core stops for a reset of either side
   * - ``ack``
     - fab
     - copy of ``request`` once any started burst is finished and every response is in
   * - ``done``
     - core
     - copy of ``request`` once the core sees the read pointer equal to its write pointer
   * - ``fab_done``
     - fab
     - copy of ``done``. It is set back one step at every acknowledge.
   * - ``fab_reset``
     - fab
     - toggle, flipped by ``rst_fab_n`` only if the previous one was taken
   * - ``fab_reset_taken``
     - core
     - copy of ``fab_reset``

None of these, and no synchronizer between the two clocks, is reset. The
core's handshake state is not reset either. A core reset starts a handshake
only when none is running. The fab side drops every visible word while
``request`` differs from ``fab_done``, and the core resumes only when
``fab_done`` equals ``done``. A fab reset halts the fab side until its toggle
is taken. The core takes it by starting a handshake, or by starting a new one
if it is waiting for ``fab_done``. The fab side frees FIFO words, and sends its
read pointer to the core, only when a record has been read completely, and a
fab reset returns the read pointer to that point.

We assume that ``rst_fab_n`` also resets the fabric port. Otherwise a slave
that has taken AW waits for the cut-off beats forever. The interface must
state this as an integration rule.

Counterexamples
~~~~~~~~~~~~~~~

The sequences are given at the ports. *Counterexamples in the testbench*
below lists the ones that the testbench has.

.. list-table::
   :header-rows: 1
   :widths: 6 50 44

   * - #
     - failing sequence
     - fix
   * - CE1
     - A half-line record is complete in the FIFO. ``rst_core_n`` falls, and
       the fab side issues AW for that record before the request crosses.
     - Allowed, because the dropped pass's memory is undefined. The write must
       complete and be answered before ``prim_ready`` rises. Test: reset in
       the cycle after the last word of a record is written, then check that
       the next pass is correct.
   * - CE2
     - ``rst_fab_n`` falls while the core waits for the acknowledge to fall.
       The reset clears the acknowledge, the core resumes, and the fab side
       takes the old core request as a new one and drops words of the new
       pass.
     - The core answers a fab reset explicitly, and the handshake numbers
       replace levels.
   * - CE3
     - ``rst_core_n`` falls again after the core has released. The core sees
       the previous acknowledge, still high, as the answer to its new request
       and resumes. The fab side sees the request late and drops the new pass.
     - A new request waits until the previous one has been answered. With
       handshake numbers a stale answer cannot match.
   * - CE4
     - A second ``rst_core_n`` withdraws the request while the fab side has
       dropped half a record. The fab side resumes and reads a data word as a
       header.
     - A reset never lowers a request. Only the core's pointer check ends a
       handshake.
   * - CE5
     - ``rst_fab_n`` falls after AW of a record is accepted and before its W
       beats. The read pointer is left inside the record, and after the reset
       a data word is read as a header.
     - Read pointer committed at record end, and restored on a fab reset.
       Test: ``rst_fab_n`` for 8 ``clk_fab`` cycles in the cycle after each
       AW handshake, with ``axi_wready`` low.
   * - CE6
     - Two ``rst_fab_n`` pulses before the core has seen the first cancel the
       toggle, so the core never drops its pass.
     - The toggle flips only when the previous one has been taken.
   * - CE7
     - The core takes a fab reset while waiting for ``fab_done`` and resumes
       while the fab side is still in reset. A second ``rst_fab_n`` then merges
       with the first and is lost.
     - A fab reset taken during a handshake starts a new one.
   * - CE8
     - Four ``rst_fab_n`` pulses, each during a handshake. ``request`` wraps
       while the core's view of ``fab_done`` still shows an old value, so the
       core resumes before the fab side has finished.
     - ``fab_done`` is set back one step at every acknowledge. The remaining
       alias needs more than one change in flight, which the timing condition
       above excludes.

The following changes to the final model were each seen to fail:
``rst_fab_n`` always flipping its toggle (CE6), no read pointer restore
(CE5), the core resuming without ``fab_done``, dropping words while a burst
is open, no set-back of ``fab_done``, and no new handshake for a fab reset
taken in the done state.

Run figures
-----------

Both models were run with rumur 2025.02.02 on two threads.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - ``combine.m``
     - 426,441
     - 1,927,618
     - 19 s
     - no error
   * - ``fifo_reset.m``
     - 4,624,768
     - 20,980,480
     - 69 s
     - no error

With 4 records instead of 3, the FIFO model reaches 11,977,664 states in
207 s, which leaves too little margin under the limit. The combine model
with 4 primitives, which was used for the failing changes above, reaches
55,620 states in 2 s.

In the RTL
----------

The RTL keeps the rules that the models check, but realises most of the
combine buffer's decisions differently, because nothing behind S2 ever waits
in the pipeline that was built.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - decision
     - in the RTL
   * - 1, victim mask
     - Not built. Every cell touches the pseudo-LRU tree as it leaves S2, and
       a tree of five or six levels (32 or 64 entries) never picks any of the
       last five or six entries touched. S3 to S5 hold at most three, so the
       victim is never among them. The 4-entry counterexample needs a tree of
       two levels. An assertion in the combine match checks the rule on every
       miss.
   * - 2, write-back register
     - Not needed. The victim's tail is registered in the lookup cycle and
       written to its table in the second miss cycle, before any later lookup
       reads the table, so there is no register to bypass.
   * - 3, close in two steps
     - Realised differently. A close writes nothing to the line store. The
       padding, the link and the new line's opening stamp are merged into the
       write-out records, and the stamp is written to the line store with the
       new line's first append, so nothing waits in S5.
   * - 4, interlock timing
     - Replaced by fixed read times. Each write-out request reads the one word
       that holds its unwritten bytes in the cycle that it is queued, and an
       eviction's request enters two cycles after its miss, in the S5 bubble
       that the miss leaves. No word is read and written on one edge, and an
       assertion in the line store checks this.
   * - 5, written-out offset
     - As modelled. An installed tail takes its written-out offset from its
       fill.
   * - 6, pass end
     - The flush starts once S2 to S5 are empty, since there is no write-back
       register, and walks one combine entry every two cycles.

The model still has the two-step close and the interlock. The forms above are
covered by the testbench and the assertions, not by the model.

The FIFO carries its handshake in one two-bit phase per side, stepped in Gray
order, in place of the model's ``request``, ``ack``, ``done``, ``fab_done``
and ``fab_reset``. These are still numbers rather than levels, so a stale value
is never taken for an answer. A fab reset puts the fab side into its stopped
phase, which the core answers with a handshake of its own, so no separate
toggle is needed. A fab reset does not restore the read pointer to a record
boundary either. After either reset the fab side moves its read and retire
pointers to the core's commit pointer, which drops any record that a reset
cut. The phases, pointers and synchronizers have no reset, and the FIFO
recovers from any power-up state once the resets have acted. The model does
not describe this encoding, and the testbench's reset runs are what cover it.

A few further points differ from the message model:

- A write response that arrives with no burst outstanding is ignored, because
  it can belong to a burst from before a fab reset. The model took it as an
  error, on the assumption that ``rst_fab_n`` also resets the fabric port.
- W never leaves the master ahead of its own AW at the register level. The
  model left W before AW out.
- ``fifo_free`` holds its value while the pointers realign, and
  ``writes_idle`` is 0 for the whole realignment.
- The model's timing condition becomes a rule on the clocks. Each side waits
  three cycles after its pointers last move before it hands them over, and
  the crossings into ``pclk`` wait 32 ``clk_core`` or 64 ``clk_fab`` cycles
  after a reset of their own domain. These counts assume nominal clocks.
  The reset-to-ready bound of 400 ``clk_core`` cycles holds with ``clk_fab``
  at 1.0 ns, and took 522 cycles with ``clk_fab`` at 10 ns.

Counterexamples in the testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These model cases have a matching testbench case. The runs are named by their
test.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - model case
     - testbench case
   * - no S4 or S5 forwarding
     - ``directed``: tile bin 1 is filled to 27 and closed by a 2-byte entry,
       and two hits follow at once. The same is done for each width class at
       all three levels.
   * - eviction writes only the upper half
     - ``directed``: bins evicted at fill 5 and 10, which later come back and
       close.
   * - close writes only the upper half
     - ``directed``: closes below fill 16, at fill 9 by a delta of 0 and at
       fill 12 by a delta of 2^30.
   * - victim chosen without the mask
     - every run, through the victim assertion in the combine match
   * - write-out engine yields to a stalled S5
     - ``stall``: hits sent while the FIFO is full and the fabric stalled
   * - CE1
     - ``reset_core``: a minimum ``rst_core_n`` in each cycle from the
       primitive that completes a lower half until just after its write's
       address is issued. ``reset_min`` does the same around the first bin
       table burst.
   * - CE5
     - ``reset_fab``: ``rst_fab_n`` for 8 ``clk_fab`` cycles after 0, 3, 6,
       9, 12 and 15 beats of a bin table burst. The fabric stays ready, so
       this is not the model's sequence with ``axi_wready`` held low.

The interlock case has no testbench case of its own. The nearest is
``directed``, where bins evicted at fill 5 and 10 hand their line store
entries to new bins whose first primitive writes its stamp there, with the
fabric ready. CE2, CE3, CE4, CE6, CE7 and CE8 need a further reset while a
handshake is running, and no run gives one. The resets together, at the start
of every run and in ``reset_min``, start both sides' handshakes at once, which
is the nearest case. These remain open.
