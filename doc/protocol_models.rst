Protocol models
===============

Two parts of Jwaneng-TLW have ordering and replay rules that the RTL must get
exactly right: the combine buffer, which reads a bin's tail in S3 and writes it
back in S5, and the two-clock FIFO with its reset handshake between
``clk_core`` and ``clk_fab``. We model-checked both in Murphi before writing
their RTL. ``make model`` generates each verifier with rumur, compiles it with
``cc -O2 -mcx16`` and runs it on two threads. It fails on any error, crash or
time-out of 300 s. The models are ``model/combine.m`` and
``model/fifo_reset.m``. It also runs each changed model in ``tests/cases``
and fails unless that model stops with the error it names.

Combine buffer pipeline
-----------------------

The model steps S2 to S5 once per ``clk_core`` cycle with all the state that
they share: combine tags and tails (line, fill, written-out offset ``w``, last
stamp), the LRU bit, one tail table with its write-back register, the
allocator, the line store of each entry, the two-cycle delay of an eviction's
request, the write-out queue and a memory image. Every value that a stage
reads is taken from the start of the cycle. Idle stages, queue slots,
unwritten bytes and the line store bytes of a line that has been evicted or
closed are undefined, so a read of one is an error.

Lines go out with deferred words (*Line write-out* in the specification). A
miss leaves the word that it completes in the line store, and the word goes
out with the line's next write. The model writes as follows, with ``f`` the
fill.

.. list-table::
   :header-rows: 1
   :widths: 8 28 32 32

   * - kind
     - when
     - bytes written
     - line store
   * - C
     - a hit completes the fill's word
     - ``w`` to the end of that word, with the append's own bytes taken from
       the append
     - reads the word of ``w``, which the append skips
   * - none
     - a miss completes a word
     - nothing, and the line is then behind
     - the append writes both of its words
   * - B
     - a hit appends to a line that is behind
     - ``w`` to the end of the word before the fill's word
     - reads that word while the append writes the fill's word
   * - K
     - a close, by a hit or a miss
     - ``w`` to the end of the line, padding from ``f`` and the link
     - reads the word of ``w``, and the next word on a line that is behind
   * - E
     - an eviction, two cycles after its install, or the flush
     - ``w`` to ``f - 1``
     - as K

A close writes nothing to the line store. A line that holds only its opening
stamp has not been written there yet, so its requests take the stamp from the
tail, and the stamp is written with the line's first append. Each request
takes one queue slot. The slot keeps the line, the link, the first and last
byte and a window of one word's length from the half-word of ``w``, in which
each byte sits in its own lane. The queue drains only at pass end. A slot
holds its own bytes and no stage waits for the queue, so the time at which a
slot leaves changes neither the pipeline nor the order of the writes. Each
slot becomes a one-beat record for each half that it reaches, except an
eviction across the halves, which is one two-beat record of words 1 and 2.
The padding and link of a close beyond the window are made as its record is
built.

A reference updates each bin's tail and stamp list at the handshake. The
checks are as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - check
     - rule
   * - ownership
     - A bin is in at most one entry. For every bin without a word in S2 to
       S5, its one current copy (entry, else write-back register, else table)
       equals the reference tail.
   * - data
     - After pass end, walking each bin's chain from line ``b`` gives the
       reference stamp list. The bin table matches the reference tail. Every
       byte of a closed line and every byte below the fill of a last line is
       written, no byte beyond that fill is, and no line outside every chain
       is written.
   * - order
     - No memory byte is written twice, and the bytes of a line are written
       from low to high. The victim has no word in S3 to S5, and S5 and an
       install never write one entry in one cycle.
   * - write-out
     - The unwritten bytes of every combine tail and of the tail in S5 lie in
       one word, or within half a word across one word boundary. A missed
       cell has no unwritten bytes, and a hit to a line that is behind never
       completes a word. The line bytes of a request lie in its window, only
       a close strobes a byte past the window, and a two-beat record holds
       only words 1 and 2.
   * - line store
     - No request takes a byte that the line store does not hold. No word is
       read and written on one edge, each macro is read at most once a cycle,
       and an eviction never enters in the same cycle as an S5 request. No
       eviction is still waiting when the flush starts.
   * - coverage
     - Every kind of write occurs. So do C at the half boundary, in the upper
       half and with the opening stamp, a miss that crosses a boundary, K and
       E of a behind line across each word boundary, and E across the halves
       both at a miss and at the flush. rumur reports a cover point that is
       never hit as an error.
   * - deadlock
     - From every state the pass can be finished (a rumur liveness property).

Size. 2 entries, 3 bins, 5 primitives per pass, one pass at a time. The line
is drawn at half scale: 16 bytes in words of 4 and halves of 8, a 2-byte
stamp and link, entries of 1 or 2 bytes and a 4-byte window. Byte ``b`` of
the model stands for bytes ``2b`` and ``2b + 1`` of the line, so its word
boundaries 4, 8 and 12 are the line's 8, 16 and 24. An entry is still at most
half a word, and the bounds of the rule rest on that. A third class
(``BREAK``) stands for a delta of 0 or of 2^30 and more and closes the line at
any fill. Stamps are the primitive's sequence number. A pass starts with
empty tables, or with bin 0's first line filled to 3, 7 or 11 and written
out, as a bin evicted earlier in a longer pass would be. Five primitives from
an empty line bring a miss only to the first boundary, while from one byte
short of a boundary a miss of either width completes the word or crosses it.
The queue has 12 slots, enough for a victim and a request of every primitive
and a flush of both entries.

Left out: S0 and S1, the ``prim_ready`` flop, the skid buffer, walks and the
level select (a word can reach S2 in any cycle that S2 takes it), the
eight-cycle update bound, the delta encoding (the width class comes with the
word), parity, the state log, pass begin, dropped passes and resets, heap
overflow, the write-out reservation and queue depth, and the record buffer,
FIFO and master. The six tables are one table with one port. The model keeps
the planned victim mask and write-back register (decisions 1 and 2 below).
At half scale every fill is even, so a crossing has two line bytes on each
side of the boundary or ends on it. Crossings with one byte on one side and
one or three on the other, which odd fills give, are not in the model, and
neither is a word with three unwritten bytes. Those are left to the
testbench and the RTL's assertions.

Decisions
~~~~~~~~~

The plan left these open, and the first model took the following, which went
into the specification. The current model keeps decisions 1, 2, 5 and 6, and
takes the close and the line store reads in their RTL form (*In the RTL*
below) in place of 3 and 4.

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

The first model, which wrote lines out by halves, passed with these
decisions. The following changes to it were each seen to fail, so its checks
could catch them.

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

Deferred words
~~~~~~~~~~~~~~

The current model passes with no counterexample, in 1,662,652 states and 50 s
(``make model`` at commit a93a011, *Run figures* below). Every state that it
reaches keeps the bounds of the rule, including a hit to a line that is behind
right after the miss that deferred its word, a close of such a line across
bytes 8, 16 and 24, an eviction across byte 16 at a miss and at the flush, and
a victim that is behind while the new bin writes the same line store entry.
The victim's bytes are read in the S5 bubble, one cycle before that first
write. The flush starts once S2 to S5 are empty, as in the RTL, and no
eviction is then still waiting, because an eviction enters the queue before
its own miss reaches S5.

Each change below is a case in ``tests/cases/combine_*.sed``, and ``make
model`` requires the error named there. The sequences are given in line
bytes, twice the model's.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - change
     - failing sequence
     - error
   * - a miss that completes a word also queues it, and the line stays behind
     - Bin 0 was evicted at fill 14. A miss appends a 2-byte entry to 16,
       and the flush writes bytes 14 and 15 a second time.
     - byte written to memory twice
   * - an eviction of a line that is behind writes only the bytes in the
       fill's word
     - As above. The fill's word holds no byte, so the flush writes nothing
       and bytes 14 and 15 never go out.
     - line has a hole
   * - an eviction enters one cycle after its install, ahead of the S5
       bubble
     - Bins 0 and 1 open, and a hit on bin 1 appends a 4-byte entry at
       fill 4, completing word 0. A miss on bin 2 evicts bin 0, whose
       request enters in the cycle of that completion.
     - eviction meets an S5 request
   * - a hit that completes a word also writes it to the line store
     - Bin 0 opens, and two hits append 2-byte entries. The second completes
       word 0 and writes it as its request reads it.
     - line store word read and written on one edge
   * - a hit to a line that is behind appends without writing the earlier
       word
     - Bin 0 was evicted at fill 6. A miss appends a 2-byte entry to 8 and
       a hit a 4-byte entry to 12, which leaves bytes 6 to 11 unwritten.
     - invariant on the unwritten bytes
   * - the window starts at the word of ``w`` rather than at its half-word
     - Bin 0 was evicted at fill 6. A miss appends a 4-byte entry to 10 and
       a hit closes the line. Bytes 8 and 9 lie beyond a window from byte 0.
     - line byte of a request outside its window
   * - a close across the halves goes out as one two-beat record
     - Bin 0 was evicted at fill 14, and a miss closes it. The close writes
       bytes 14 to 31, words 1 to 3.
     - two-beat record outside words 1 and 2

FIFO and reset handshake
------------------------

This model follows the handshake as the RTL builds it, described in *FIFO
reset handshake* of the specification. Every event on either side, every
crossing of a synchronizer and every AXI transfer is its own rule, in any
order, so a synchronized copy can lag its source for any length of time.
Either reset can come in any state, any number of times. A reset puts its
side into STOP, clears its view of the other side and, a step later, its
pointers.

The core writes records of a header and one or two data words and commits
each with its last word. The fab side reads committed words into a
read-ahead queue of two words, which frees their places, starts a burst only
when the whole record is visible, sends its beats after AW and keeps at most
two bursts outstanding. Responses move the retire pointer.

A crossing is modelled as follows.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - what crosses
     - as modelled
   * - phase
     - The view takes the current phase of the other side whenever its rule
       fires. A reset from RESUME changes both bits, and the view may then
       show RUN or CLEARED for one sample, in which its side takes one step at
       most.
   * - view after an own step
     - A view sampled before a side's own last step, or before its reset,
       is not acted on until it has been sampled again.
   * - Gray pointer, in a step
     - The copy moves one step at a time towards the source.
   * - Gray pointer, in a jump
     - Steps made before the jump can still arrive until the other side has
       seen the phase step ahead of the jump. After that the copy is
       undefined until it settles, so any use of it is an error.

Size. 4 FIFO words, pointers modulo 8, two records of 2 or 3 words in a
pass, a read-ahead queue of 2 words and 2 outstanding bursts.

Left out: data contents, the two macros (one pointer stands for the pair,
and a copy that lags covers every mix of the two), W before AW, the pass end
sequence and the sweep, the crossings to ``pclk``, and the free count's
one-cycle delay. The pointer widths are left out too. The model counts
modulo 8 with at most six words in a pass, so it cannot show a pointer that
is too narrow for the words that wait for their responses, and the
specification sizes those widths by hand. A crossing whose skew exceeds one
source period, which lets a Gray copy show a value that its source never
had, is outside the model as well. The model takes the timing rules of the specification as
given: a jump reaches the other side no sooner than the phase step before it,
the copies have settled once a round trip has passed since the other side
showed CLEARED, and a mixed sample lasts one cycle.

The checks are as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - check
     - rule
   * - ownership
     - No word is read before it is committed, and no word is written over
       while the fab side can still read it. A word read into the queue frees
       its place. A word stays readable while it lies between the read
       pointer and the write pointer of the same start, in the open burst, or
       below a commit pointer whose jump the fab side has not yet seen.
   * - order
     - A burst starts on a header, its beats are the data words of that
       record in order, and the records of a pass go out in order. No record
       of a dropped pass goes out once the core runs again.
   * - pointers in flux
     - No side uses a copy of the other side's pointers while it is
       undefined. When either side runs again, the other side's pointers
       stand at 0 and have not moved during the handshake, no burst is open
       and no response is owed. ``writes_idle`` never shows a write that has
       not been answered.
   * - resets
     - After a ``rst_fab_n`` in mid-pass the fab side does not run again
       before the core has dropped its pass.
   * - deadlock
     - From every state, once the resets stop, both sides get back to RUN
       with the FIFO empty and aligned (a rumur liveness property). A state
       with no rule left is an error.

Decisions
~~~~~~~~~

The model settled the following, which the specification takes over.

#. **The core leads.** The core takes each step of the handshake and the
   fab side follows it, so neither side can finish a handshake that the
   other has not seen.
#. **A restart goes through STOP.** A core in RESUME that sees the fab side
   stop starts again from STOP, through one cycle of CLEARED.
#. **Fresh views.** A side does not act on the other side's phase for two
   cycles after each step of its own.
#. **Jumps after the phase.** A side clears its pointers only in STOP and a
   cycle after entering it, and pointers cross through one flop more than
   phases.
#. **Use only while both run.** A side uses the other's pointers only while
   it is in RUN and sees the other side in RUN or RESUME.
#. **Answers first.** The fab side clears only when every burst is answered,
   and it reads the rest of an open burst after it has stopped.

Counterexamples
~~~~~~~~~~~~~~~

N1 and N2 were found on a first, symmetric form of the protocol, in which
each side stepped on the other side's phase alone. Each of N3 to N11 is a
change to the final model that fails, and ``make model`` runs each of them
from ``tests/cases/fifo_reset_*.sed`` and requires the error named there.
The sequences are given at the ports. A slow ``clk_fab`` is 7.9 ns against a
``clk_core`` of 0.889 ns, and a slow ``clk_core`` is 6.7 ns against a
``clk_fab`` of 1.0 ns.

.. list-table::
   :header-rows: 1
   :widths: 6 52 42

   * - #
     - failing sequence and error
     - fix
   * - N1
     - After the power-up resets, ``rst_fab_n`` of minimum length falls while
       the fab side is in RESUME. The core samples the fab phase as both bits
       change and sees CLEARED for one cycle, which it takes for the fab
       side's answer. A second ``rst_core_n`` in RESUME does the same the
       other way, and the fab side takes the commit pointer before it has
       settled.
     - The core leads (decision 1). A step that waits for a round trip is
       never taken on one mixed sample.
   * - N2
     - At a slow ``clk_fab``, ``rst_fab_n`` falls while the core waits in
       CLEARED. The core still sees the fab side's RESUME from before the
       reset, runs, commits a record, then sees the fab side stop and goes
       through a whole handshake within one ``clk_fab`` cycle. The fab side,
       which stepped on its first view of the core after its reset, never
       sees that handshake and reads words that the core has freed.
     - Decisions 1 and 3.
   * - N3
     - At a slow ``clk_fab``, ``rst_fab_n`` falls after the fab side has
       cleared and before the core runs. The core resumes, sees the fab side
       stop, backs off to CLEARED and resumes again, while the fab side
       follows a stale RESUME and backs off in turn. The core runs on the
       fab side's stale RESUME and commits a record, and the fab side resumes
       against a commit pointer that has moved (commit pointer moved during
       the handshake).
     - Decision 2.
   * - N4
     - As N3, with the restart through STOP but without the two blind
       cycles. The core leaves its new STOP on the fab side's STOP from
       before the restart.
     - Decision 3.
   * - N5
     - ``rst_core_n`` falls while the core is in RESUME and the fab side in
       CLEARED. If the core may leave STOP on the fab side's CLEARED, both
       resume on views from before the reset and the core runs before the
       fab side has followed (commit pointer moved during the handshake).
     - The core leaves STOP only when the fab side shows STOP.
   * - N6
     - At a slow ``clk_fab``, the core commits its first half-line record
       after a reset, and ``rst_core_n`` falls before the fab side has read
       it. If the commit pointer jumps to 0 in the cycle that the core
       enters STOP, the fab side still sees RUN and samples the jumping
       pointer (no side uses a pointer in flux).
     - Decision 4.
   * - N7
     - At a slow ``clk_core``, ``rst_fab_n`` falls while the fab side reads a
       record and the core pushes. The issue pointer jumps to 0, and a core
       that updates ``fifo_free`` in the cycle in which it sees the fab side
       stop, as the earlier RTL did, reads its copy mid-jump and can
       overstate the space (no side uses a pointer in flux).
     - Decision 5.
   * - N8
     - ``rst_core_n`` falls while the response of an issued burst is held
       back by the fabric. If the fab side clears before the response, the
       late response moves the cleared retire pointer and ``writes_idle`` of
       the next pass comes too early (pointers rest at zero outside RUN and
       STOP).
     - Decision 6.
   * - N9
     - ``rst_fab_n`` falls after the core has reached RESUME. A core that
       waits in RESUME for the fab side's RESUME never gets it, since the
       fab side waits for the core's CLEARED (deadlock).
     - Decision 2.
   * - N10
     - ``rst_core_n`` falls while the fab side is in CLEARED. A fab side that
       stays in CLEARED never shows the STOP that the core waits for
       (deadlock).
     - The fab side follows the core back to STOP.
   * - N11
     - ``rst_core_n`` falls after AW of a 2-beat or 16-beat record whose data
       words are still in the FIFO, with ``axi_wready`` low. A fab side that
       stops reading on the core's STOP can never finish the burst
       (deadlock).
     - Decision 6.

The earlier message model found CE1 to CE8 on a protocol whose handshake
numbers had no reset. Three of them still describe sequences that the new
protocol must pass. CE1 is now the window given in *Resets* of the
interface, in which the block may still present the address of a record
committed before ``rst_core_n`` fell. CE5, a ``rst_fab_n`` between AW and
the beats of a burst, leaves nothing behind, since the fab side clears its
pointers and queue. The others are mapped below. Each is reachable from the
ports, and each row gives the case of the ``reset_handshake`` run that puts
it there. The clock ratios are the two above, 0.889/7.9 and 6.7/1.0 ns. In
the CE2, CE3 and CE7 cases the first reset falls as many ``clk_core`` cycles
after the last word of a pass as the delay of the second, so a record of 13
hits on bin 77 meets the first reset at a point of its crossing that moves
with the delay. The words of the next pass wait at the port through both
resets.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - old
     - in the new protocol
     - testbench case
   * - CE2
     - A fab reset while the core finishes its handshake. The core in
       RESUME starts again from STOP (N9), and the core in CLEARED waits for
       the fab side to clear again.
     - ``rst_core_n`` at its minimum, then ``rst_fab_n`` at its minimum
       falling in each ``clk_fab`` cycle from 0 to 30 after ``rst_core_n``
       rises, at both clock ratios. A pass is checked after the 31 pairs.
   * - CE3
     - A second core reset after the core has released. The reset clears the
       core's view, so an old answer is never taken for a new one, and the
       fab side falls back to STOP (N5, N10).
     - two ``rst_core_n`` pulses at their minimum, the second falling in each
       ``clk_core`` cycle from 0 to 40 after the first rises, at both clock
       ratios. A pass is checked after the 41 pairs.
   * - CE4
     - A second core reset while the fab side finishes a burst. The fab side
       never drops part of a record, and a further reset leaves it
       finishing (N11).
     - ``rst_core_n`` after AW of a 16-beat bin table burst with
       ``axi_wready`` held low, a second ``rst_core_n`` 40 ``clk_fab`` cycles
       after the first rises while the beats are still held, then
       ``axi_wready`` released 100 ``clk_fab`` cycles later, at both clock
       ratios, and a short pass checked
   * - CE6
     - Two fab resets before the core sees the first. There is no toggle to
       cancel, and the fab side stays in STOP until the core has followed,
       so the core always drops its pass.
     - two ``rst_fab_n`` pulses at their minimum, 2 to 10 ``clk_fab`` cycles
       apart, in mid-pass at 6.7/1.0 ns. ``PASS_DROPPED`` and ``STATUS`` are
       checked after each pair, and a short pass after the nine pairs.
   * - CE7
     - A fab reset during the handshake of an earlier one. Each reset puts
       the fab side into STOP, which the core must see before it runs, so
       none merges with another.
     - two ``rst_fab_n`` pulses at their minimum, the second falling in each
       ``clk_fab`` cycle from 0 to 30 after the first rises, at both clock
       ratios. A pass is checked after the 31 pairs.
   * - CE8
     - Four fab resets that wrapped a two-bit count. There is no count to
       wrap, so the aliasing cannot occur.
     - four ``rst_fab_n`` pulses at their minimum in mid-pass, falling 3, 7
       and 11 ``clk_fab`` cycles after the one before rises, at both clock
       ratios. ``PASS_DROPPED`` and ``STATUS`` are checked, then a short
       pass.

Run figures
-----------

Both models were run with rumur 2025.02.02 on two threads by ``make model``
at commit a93a011.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - ``combine.m``
     - 1,662,652
     - 3,842,722
     - 50 s
     - no error
   * - ``fifo_reset.m``
     - 5,409,400
     - 37,242,090
     - 138 s
     - no error

Most of each run goes to the liveness proof, since the states themselves take
44 s in the FIFO model and 25 s in the combine model. Each of the nine changed
FIFO models stops with its error within 2 s and each of the seven changed
combine models within 16 s. The whole of ``make model`` took 5 min 21 s. A
pass of two records keeps the FIFO model within the limit. It still fills the
four words, wraps them and has two bursts outstanding, but never holds three
records at once. The first combine model, which wrote by halves, reached
426,441 states in 20 s, and 55,620 states in 2 s with the 4 primitives that
its failing changes were run with.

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
     - Replaced by fixed read times. Each write-out request reads the words
       that hold its unwritten bytes, one or, on a line that is behind, two,
       in the cycle that it is queued, and an eviction's request enters two
       cycles after its miss, in the S5 bubble that the miss leaves. No word
       is read and written on one edge, and an assertion in the line store
       checks this.
   * - 5, written-out offset
     - As modelled. An installed tail takes its written-out offset from its
       fill.
   * - 6, pass end
     - The flush starts once S2 to S5 are empty, since there is no write-back
       register, and walks one combine entry every two cycles.

The model now takes decisions 3 and 4 in these forms. Decisions 1, 2 and 6
are still modelled as planned, so their forms above are covered by the
testbench and the assertions, not by the model.

The FIFO is built as modelled, with one Gray pointer for each macro in place
of the model's single pointer. Three points differ:

- A write response that arrives with no burst outstanding is ignored, because
  it can belong to a burst from before a fab reset. The model resets the
  fabric port with ``rst_fab_n`` and has no such response.
- W never leaves the master ahead of its own AW at the register level. The
  model left W before AW out.
- ``fifo_free`` is one cycle late, and the core may push in the cycles
  between seeing the fab side stop and leaving RUN, at most three, within
  the count that it keeps. The model lets the core write only while it uses
  the fab pointers.

The crossings into ``pclk`` wait 32 ``clk_core`` or 64 ``clk_fab`` cycles
after a reset of their own domain. These counts assume nominal clocks and are
outside both models.

Counterexamples in the testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These model cases have a matching testbench case. The runs are named by their
test. CE2 to CE4 and CE6 to CE8 are in the table under *Counterexamples*
above.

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
       the burst is cut between beats rather than between AW and the first
       beat.
   * - N1
     - ``reset_handshake``: the CE2 case at 0.889/7.9 ns, whose
       ``rst_fab_n`` also falls while the fab side is in RESUME, and the CE3
       case at 6.7/1.0 ns, whose second ``rst_core_n`` also falls while the
       core is in RESUME. The mixed sample itself does not occur in
       simulation (see below).
   * - N2, N3, N4, N9
     - ``reset_handshake``: the CE2 case at 0.889/7.9 ns, whose
       ``rst_fab_n`` delays span the core's whole handshake
   * - N5, N10
     - ``reset_handshake``: the CE3 case at 6.7/1.0 ns, whose second
       ``rst_core_n`` delays span the whole handshake on both sides
   * - N6
     - ``reset_handshake``: the first ``rst_core_n`` of the CE2 and CE3
       cases at 0.889/7.9 ns, 0 to 40 ``clk_core`` cycles after the last word
       of a pass, so that it meets the bin 77 record, the first after a
       reset, at each point of its way to the fab side
   * - N7
     - ``reset_handshake``: the first ``rst_fab_n`` of the CE7 case at
       6.7/1.0 ns, 0 to 30 ``clk_core`` cycles after the last word of a pass,
       so that it meets the bin 77 record and the words behind it while they
       are pushed and read
   * - N8
     - ``reset_handshake``: ``rst_core_n`` after the third AW of a pass while
       the fabric holds every response back for 300 ``clk_fab`` cycles, at
       both clock ratios, then a short pass
   * - N11
     - ``reset_handshake``: the CE4 case for a 16-beat bin table burst, and
       one ``rst_core_n`` after AW of a 2-beat state line with ``axi_wready``
       held low until 100 ``clk_fab`` cycles after the reset rises, at both
       clock ratios

The interlock case has no testbench case of its own. The nearest is
``directed``, where bins evicted at fill 5 and 10 hand their line store
entries to new bins whose first primitive writes its stamp there, with the
fabric ready.

Several of the N rows name one clock ratio, because a delay counted in cycles
of one clock covers very different times at the two. After ``rst_core_n``
rises, the core runs again within 16 ``clk_core`` and 8 ``clk_fab`` cycles
once the fab side is idle, about 77 ns at 0.889/7.9 ns and 115 ns at
6.7/1.0 ns. After ``rst_fab_n`` rises, the handshake ends within 14
``clk_core`` and 12 ``clk_fab`` cycles, about 107 ns at 0.889/7.9 ns and
106 ns at 6.7/1.0 ns (*FIFO reset handshake* in the specification). The delays of 0 to 30 ``clk_fab``
cycles in the CE2 and CE7 cases span 237 ns at 0.889/7.9 ns, past either
handshake, but only 30 ns, less than five ``clk_core`` cycles, at 6.7/1.0 ns.
The second ``rst_core_n`` of CE3, at 0 to 40 ``clk_core`` cycles, spans
268 ns at 6.7/1.0 ns but only 36 ns at 0.889/7.9 ns. The run does not record
the phase that each reset meets, so the rows rest on these times and not on a
measurement. The run also puts ``rst_fab_n`` in each of the first 16
``clk_fab`` cycles of a minimum ``rst_core_n``, as far as the pulse lasts (0
to 4 cycles at 0.889/7.9 ns), which starts both handshakes together at
different offsets. No counterexample needs that case.

Two parts of the FIFO model cannot occur in simulation. A synchronizer in the
RTL is a chain of flops with no skew, so every bit of a phase or a Gray
pointer is taken on the same edge. No sample is ever mixed, which N1 needs,
and the copies that the model leaves undefined in N6 and N7 arrive as a clean
old or new value. For these the run shows only that the block comes back
from the sequence and writes the next pass correctly. A crossing with skew is
outside every run.

The ``reset_handshake`` run passes on the RTL. On a copy of the RTL with
decision 6 undone, whose fab side clears its pointers and queue without
waiting for its open burst, it fails in the held bin table burst at
0.889/7.9 ns. Once the beats are released, the fab side reads headers as data
and issues bursts with ``awcache`` 0 where the pass sampled 3. That copy
stands for CE4 and N11, and ``reset_min`` and ``clock_ratio`` fail on it as
well. No copy with another decision undone has been run, so for the other
rows the run shows that the RTL passes the sequence, not that it would catch
the fault that the model found.
