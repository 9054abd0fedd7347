Jwaneng-TLW specification
=========================

Jwaneng-TLW writes the tile lists of one geometry pipe in the binning pipe of a
tile-based mobile GPU. Primitives come from the geometry front end on
``clk_core``. For each one the block finds the bin that bounds it, appends a
stamp delta to that bin's list, and sends the finished parts of lines through a
two-clock FIFO to a 128-bit AXI4 write master on ``clk_fab``. Software sets it
up over APB on ``pclk``. The GPU has two instances, one per geometry pipe.

The block is built for ASAP7 at 1.125 GHz as one flat level, ``jwaneng_tlw``,
with about 50,000 placed instances and ten SRAM macros. We keep it flat because
all units depend on the timing around the combine buffer, and the whole block
places in minutes. What is seen at the ports and in the registers is specified
in *Jwaneng-TLW interface*, and this document does not repeat it. Here we
describe how the block does it, and how it is floorplanned, clocked and
verified.

Data flow
---------

Bins and levels
~~~~~~~~~~~~~~~

A primitive word carries a 32-bit draw-order stamp, a tile bounding box in a
32 by 32 tile window, a state ID and a marker. Bins exist at three levels
(tiles, 2x2 macro-tiles and 4x4 macro-tiles), 1,344 in all, numbered as
*Bins and levels* in the interface gives.

The level selector writes a primitive to the finest level one of whose cells
holds its whole box. The requirements speak of the coarsest grid whose one cell
bounds the box. Read literally, any box that fits in a 4x4 cell would land at
the 4x4 level and the tile lists would stay empty, so we take the finest such
grid. Each primitive then sits in the smallest cell that contains it, and the
rasterizer of a tile reads one list at each level.

For example, the box x 4 to 5, y 6 to 7 fits in 2x2 cell (2, 3) and goes to bin
1,074. The box x 5 to 6 at y 0 covers only two tiles, but it straddles the
border between 2x2 cells 2 and 3 and therefore goes to 4x4 bin 1,281.

A box that no single 4x4 cell holds is called a walker. It is written to each
4x4 cell that it touches, one cell a cycle, and the input stalls meanwhile.
The 64 cells of a full-window box take 64 cycles, and the next word is taken
one cycle later at the earliest.

Tails and lists
~~~~~~~~~~~~~~~

Each bin has a 64-bit tail with a valid bit, a parity bit, a 24-bit line
number, a 5-bit fill offset and the last stamp written. Its layout is that of
the bin table entry (*Bin table* in the interface). Tails live in six
single-port tables and, while a bin is in use, in the combine buffer. A tail
read from a table with bad parity is taken as an empty bin and raises the
``PARITY`` event.

A list is a chain of 32-byte lines in the heap. Bin ``b`` always starts at
line ``b`` and needs no head table. Further lines come from a bump
allocator that starts at line 1,344. A line opens with an absolute stamp,
which lets the rasterizer merge the three levels in draw order starting from any
line. At pass end all tails are dumped to the bin table in memory, which gives
the rasterizer each list's last line and fill. The line format and the append
rules are in *Lists and lines* of the interface.

The combine buffer holds the tails of the 64 bins used most recently. Its depth
is the parameter ``COMBINE_ENTRIES``, which moves the block's size more than
anything else. The pseudo-LRU tree needs a power of two, so the parameter is
either 32 or 64, and an assertion in the RTL flags any other value. Tags and
tails are kept in flops.
The open line of each entry is kept in the line store, two 128x64 two-port
macros that are written with byte masks.

Entry classes
~~~~~~~~~~~~~

An entry is a stamp delta of 1, 2 or 4 bytes. Tile bins use all three classes.
The 2x2 and 4x4 levels use only the 2-byte and 4-byte classes, because fewer
primitives reach them and their deltas are seldom below 128. A delta of 0 would
encode as the padding byte, and a delta of 2^30 or more does not fit the long
class. Either one closes the line and opens a new one with an absolute stamp.

Line write-out
~~~~~~~~~~~~~~

When a bin is evicted, its entry in the line store is reused and the bytes of
its open line are gone from the block. A line is therefore written out piece by
piece, each piece a write with strobes for only the bytes that memory does not
hold yet. The combine buffer keeps a written-out offset ``w`` beside each tail
for this, and the unwritten bytes run from ``w`` to the fill ``f``.

A cell that hits writes word k of the line (bytes 8k to 8k+7, k from 0 to 2)
with the append that takes the fill from below 8(k+1) to 8(k+1) or more. An
entry that ends exactly at the boundary (a 4-byte entry at fill 4, for
example) completes its word in the same way as one that crosses it. A cell
that missed does not write the word that it completes. Its tail came from the
table with ``w = f``, and its bin will usually be evicted before it gets
another primitive, so the word stays in the line store and goes out with the
line's next write, as one write where it would have been two. A line whose
unwritten bytes start in a word before the fill's word is called behind. An
append by a cell that hits a line that is behind writes the part before the
fill's word. At a close, all bytes from ``w`` to the end of the line go out
with the padding and the link. At an eviction and at pass end the unwritten
bytes go out. A line closed early or evicted at a small fill loses nothing.
*Writes to the heap* in the interface gives the rules as seen in memory.

Only a missed cell leaves a line behind, and only by the bytes of its own
entry, so the unwritten bytes of a line lie in one word, or within four bytes
across one word boundary with at most three of them in the fill's word. The
next append, at most four bytes, cannot reach the next boundary. A cell
therefore makes at most one request of its own (a completed word, the part
before the fill's word, or a close), and its victim at most one (an eviction).
The line bytes of any request lie in the eight bytes from ``4*w[4:2]``, which
we call its window. Assertions check both rules.

A request becomes one-beat writes to the line's 16-byte halves, one for each
half that holds its bytes, except that an eviction across byte 16 becomes one
two-beat write that carries only words 1 and 2. A write of one data word is
two FIFO words (header and data), a write of two is three.

For example, a tile line is opened with its stamp in bytes 0 to 3 and filled to
11 by hits, and then its bin is evicted. The append that took the fill to 8 or
past it wrote bytes 0 to 7, and the eviction writes bytes 8 to 10. The bin
later comes back on a miss, and its 4-byte entry takes the fill to 15. A hit
takes it to 17 and writes bytes 11 to 15. A delta of 2^30 then closes the
line, and the close writes bytes 16 to 31 with the entry byte at 16, padding in
17 to 27 and the link in 28 to 31. Each byte of the line has gone out once, in
four writes. Had the bin been evicted at fill 15 and come back on a miss with a
2-byte entry, that miss would have taken the fill to 17 and left bytes 15 and
16 to its eviction, as one two-beat write.

We write words and not halves for hits because of the FIFO's push, which takes
at most two words a cycle. A write of one data word is two FIFO words, so a
stream of them, one a cycle, keeps up with the push. A half would be three.
*Write-out queue depth* below works this through for the hit workload. A
miss takes two cycles and brings at most two requests, and in the heaviest
miss stream of *Write FIFO and records* the push is busy about 12 of every 14
cycles, as it was with words for every cell, since a 3-word record followed by
a 2-word one takes two push cycles.

Write-out requests wait in a 24-slot queue. Each request reads the word of
``w`` from the line store in the cycle that it is queued, and also the word
after it when its bytes below the fill cross into it. Consecutive words sit in
different macros, so this is at most one read per macro. The window, merged
with padding, the link, the opening stamp or the bytes of an append that
completes a word, lands in the request's slot in the next cycle, so the line
store is free again before any later append can reach that entry. A window
byte keeps the lane of its place in a word, so lane l of a slot comes from the
macro of word ``w[4:3]``, or for l below ``4*w[2]`` from the macro of the next
word. A slot holds the window, the line number, the first and last byte of the
request in the line and the link (122 flops). The record builder places the
window in each data word and fills bytes past it with padding, or with the
link in bytes 28 to 31, which only a close strobes.

A close writes nothing to the line store. Its padding, link and the new line's
opening stamp are merged into the records, and the new line's stamp is written
with its first append, or goes out with it when that append already completes
word 0. An append by a hit that completes a word skips writing that word, and
the write-out takes its bytes from the append itself, whether the entry ends
at the boundary or runs past it. The write-out reads that word from one macro
while the append writes its bytes beyond the boundary, if any, into the next
word in the other, since even and odd words sit in separate macros. An append
by a miss that completes a word writes both words, since no request takes its
bytes. An append to a line that is behind writes the fill's word while its
request reads the word before it in the other macro. An eviction's request is
delayed two cycles into the S5 bubble that its own miss leaves, where nothing
writes the line store. So each macro is read at most once a cycle, no word is
read and written on the same edge (an assertion checks this), and S2 to S5
never stall.

The queue drains into the FIFO as space allows, oldest first. A record in the
queue holds no FIFO space, and it moves on once ``fifo_free`` covers it (*Write
FIFO and records*). The queue is therefore a buffer in front of the FIFO, and
a burst of writes is held in both.

State log
~~~~~~~~~

State IDs are not stored per bin. A state record (stamp and state ID) is
written for the first primitive of each pass and for each later primitive whose
state differs from the one before it, as *State log* in the interface gives.
The rasterizer reads the log beside the lists.

The core keeps the last state ID and a state-known flag. Reset and pass begin
clear the flag. The first primitive of a pass then always writes a record, also
when it carries the state that the previous pass ended with, or state 0 after
reset. A walker makes at most one record. Discarded words change neither the
flag nor the stored ID.

Records are packed four to a 32-byte line, and each full line goes out as one
two-beat burst. One write per record would need 1.125 writes per ns when the
state changes with each primitive, more than the one address a fab cycle that
the master can issue. Packing four to a line brings this down to 0.28. The
partial last line goes out at pass end.

The log holds the line being filled, up to three records, and up to two full
lines waiting for the FIFO: the head, which the push reads, and one line behind
it. The record that completes a line moves the line to the head place if that
is free, and behind the head otherwise. The line behind moves up on the edge of
the head's last push. The head goes out at the next record boundary once
``fifo_free`` is 5 or more, ahead of further line records, and takes three push
cycles. With a new state on every primitive a line completes every four cycles,
so the second place lets the next line complete while the head waits for its
boundary, and such a stream runs at one primitive a cycle. The line behind is
always the next full line of the log, so its header is the head's with the
address one line (32 bytes) on, and only its four records are stored. Each of
those records has a clock gate of its own (``g_behind``), enabled by the move
into that place, so its 168 flops take no clock while one line or none
waits. With the fabric stalled the lines wait in the log and not in the
FIFO. Admission keeps a
place in the log for the record of every accepted word (*Admission and
reservation*), so a word never waits in S1 for the log.

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - stage
     - unit
     - work
   * - S0
     - prim_in
     - port registers, two-entry skid buffer, ``prim_ready`` from a flop
   * - S1
     - level_select
     - level, bin, 4x4 walk, marker decode, write-out reservation
   * - S2
     - combine_match
     - 64-entry tag match and hit select in one cycle, pseudo-LRU update and
       victim choice
   * - S3
     - combine_read
     - tail read from the flops, forwarding from S4 and S5
   * - S4
     - entry_encode
     - delta, width class, byte lanes and mask, line-full decision
   * - S5
     - line_write
     - line store write, tail update

A hit updates its tail in S5, five cycles after its handshake. The front end
sends pass end eight cycles after the last primitive when it flushes, so the
architecture requires the tail update of any word that fits in one 4x4 cell
to happen within eight cycles of its handshake.

Two paths are fixed at one cycle. The first is the tag match and hit select in
S2 across all 64 entries. The second is the loop between back-to-back hits on
one bin. The later hit takes the whole updated tail (line number, fill,
written-out offset and last stamp) from S4 or S5. The loop is therefore the
5-bit fill update, the line-full decision and the choice between the current
and the newly allocated line number. If only the stamp and fill were
forwarded, a hit behind one that closes a line would write to the old line,
and the new line would never be written.

Pseudo-LRU is updated in S2, and the victim is never an entry that has a word
in S3 to S5. No victim mask is needed for this. Every cell touches the tree as
it leaves S2, hit or miss, and a tree of five levels (32 entries) or six (64
entries) never points at any of the last five or six entries touched. S3 to S5
hold at most three words, so their entries are always among those. An
assertion in the combine match checks the rule on every miss.

Misses
~~~~~~

A miss stalls S0 to S2 for one cycle. In the first cycle the new bin's tail is
read from its table and the victim is chosen. In the second the victim's tail
is written back, its unwritten bytes are queued for write-out and the new tag is
installed. The victim's tail is registered in the lookup cycle and written to
its table in that second cycle, before any later lookup reads the table. There
is no write-back register, so no bypass from one is needed. When all
primitives miss, the block takes one primitive in two cycles.

Admission and reservation
~~~~~~~~~~~~~~~~~~~~~~~~~

``prim_ready`` is a flop. Its next value is decoded from the pipeline, from
the free write-out slots and state log places and from the word at the pins,
and it is high only when all of these hold:

- no pass end sequence, table sweep or reset handshake is running, and the
  FIFO is ready
- at most two words wait in S0 and S1
- no walker is in S0 or S1 (a walker is seen at the pins when ``x0[4:2]``
  differs from ``x1[4:2]`` or ``y0[4:2]`` from ``y1[4:2]``, and it holds
  ``prim_ready`` low until its last cell has left S1)
- no pass begin or pass end waits in S0 or S1
- the unreserved write-out slots cover two for each accepted word that has
  not reserved yet, plus two for the word that may arrive next (the victim's
  request and the cell's own)
- the free places of the state log cover one for each accepted word that has
  not left S1, plus one for the word that may arrive next

No FIFO space is reserved. What a cell may write waits in the write-out queue
or the state log until the FIFO has room, so only the slots and the log places
are counted before a word is accepted.

In S1 each cell reserves two slots, one for the request of its victim (the
entry that the bin replaces) and one for its own crossing or close. The
victim's slot is handed back as the cell leaves S2. A dirty victim's request
counts as an occupied slot from that same edge, while it waits two cycles for
the S5 bubble, so its slot passes from reserved to occupied and is never free
in between. The cell's own slot is handed back in S5, on the edge where its own
request, if any, enters the queue. A close below fill 16 needs one slot for its
two records. A word writes its state record into the log in S1, so its place is
taken there and not reserved further.

The log's free places are 7 - n while the place behind the head is free and
3 - n while two full lines wait, where n (0 to 3) is the number of records in
the line being filled. In the first case the log takes the three open places
of that line, the record that completes it and three records of the next
line. For example, with two records in the line being filled and two full
lines waiting, one place is free. If a word waits in S0 it holds that place,
and ``prim_ready`` stays low until the head line has gone to the FIFO.

The largest need of one cell is a primitive that misses on a bin whose line
was evicted at fill 4, with a delta of 2^30 or more and a new state, and
whose victim is behind across byte 16. It takes the victim's slot (one
two-beat record of 3 FIFO words), its own slot (the close of the old line as
two records of 3 words) and one log place (at most a full state line of 5
words). With the FIFO full, all 14 words wait in the queue and the log, and
nothing behind S1 waits. Every request takes one slot, whatever its records,
so the reservation of two slots a cell is as before the change to the line
write-out.

Because the slots and places are reserved before a word is accepted, an
accepted single-cell word does not wait for the fabric. A walker is different.
A full-window box could need two slots in each of 64 cells, more than the
queue holds, so it reserves cell by cell in S1. A cell that finds too few free
slots stalls the walker itself, and nothing waits behind it since
``prim_ready`` is low for the whole walk. The walker's state record, if any,
is written with its first cell, whose place was kept at admission.

This gives the tail-update bound. S2 to S5 never stall, so a single-cell word
that hits reaches S5 five cycles after its handshake. Only misses add a cycle
each, its own and those of at most two words ahead of it, so it reaches S5
within eight cycles. An assertion in the core checks the bound on every
single-cell word.

Write-out queue depth
~~~~~~~~~~~~~~~~~~~~~

The queue is sized for the hit workload of *Verification*, in which 48 tile
bins take one primitive each in turn with a stamp step of one. Every bin
appends a 1-byte delta of 48 once in 48 cycles, so the 48 lines advance in
step, and a line holds 25 primitives (its opening stamp and 24 entries). All
48 lines pass a word boundary within the same 48 cycles, four times per line
(at bytes 8, 16 and 24, and at the close). A new state every fourth primitive
completes a state line every 16 cycles. Averaged over a line the stream is
0.63 FIFO words a cycle, but each of these bursts brings 48 records of 2 words
and three state lines of 5 words, 111 words in 48 cycles. The FIFO takes at
most two words a cycle, and a state line takes three push cycles, so 39 of the
48 records go out during the burst and 9 wait at its end. The FIFO itself
stays far from full, because the fab side reads about 1.8 words per core
cycle.

While the burst runs at one primitive a cycle, the slots are taken as the
table shows, 21 of 24, which leaves room for a state line that falls at the
end of the burst.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - slots at the end of a hit burst
     - slots
   * - records waiting for the push
     - 9
   * - the record being captured
     - 1
   * - reserved by the cells in S1 and S2, two each
     - 4
   * - reserved by the cells in S3 to S5, one each
     - 3
   * - kept free by admission for the next two words
     - 4
   * - total
     - 21

As an example, take the burst at byte 16. In its first cycle the queue is
empty. Each cycle then brings one record, and the push takes one record a
cycle except in the three cycles of each state line, so the queue holds 9
records after 48 cycles and is empty again about 12 cycles later. No
primitive waits.

The deferred words of *Line write-out* do not change this. A cell that hits
never leaves a word behind, so the hit workload writes exactly as it did with
words for every cell. Misses come at most one in two cycles, and each brings
at most its own request and its victim's, each in one slot of one or two
records.

With halves instead of words, the same burst would bring 48 records of 3
words, 159 words in 48 cycles or 3.3 a cycle, and about 22 records would wait
at its end. A slot of a half holds two data words and has 186 flops. For
misses the question is the other way round, since a missed bin is evicted
soon after its append and a word completed by it makes a second write to the
line. The table compares the ways we looked at. The heaviest miss stream is
the one of *Write FIFO and records*, and its cycle figures are those of the
testbench's workload run.

.. list-table::
   :header-rows: 1
   :widths: 30 10 14 46

   * - write-out
     - slots
     - queue flops
     - effect
   * - halves, queue as a buffer in front of the FIFO
     - 34
     - 6,324
     - 8-cycle bound, reservation and pass end order as for words, but
       utilization rises to about 60%
   * - halves with fewer FIFO words a record
     -
     -
     - not possible, since the header stays one word and a half needs two
       data words
   * - lower half at the close, as a two-beat record
     -
     -
     - doubles the burst at the close, and a victim's unwritten bytes span both
       halves, which needs two line-store reads in the one S5 bubble of a
       miss and a second miss cycle that breaks the 8-cycle bound
   * - words for every cell, queue as a buffer
     - 24
     - 2,928
     - 8-cycle bound kept, two slots and one log place a cell and no FIFO
       words. The heaviest miss stream makes 11 writes of 22 FIFO words per
       seven primitives and takes 2,177 cycles per 1,000 primitives at
       0.800 ns
   * - words for hits, a missed cell's word with the eviction, its second
       data word in a side buffer
     - 24 and 8
     - 2,928 and 512
     - each cell also reserves a side word, held by a hit until S5, which
       adds a term to the ``prim_ready`` decode and about 250 um2
   * - words for hits, a missed cell's word with the eviction, an
       eight-byte window a slot
     - 24
     - 2,928
     - slots, reservation, admission and the 8-cycle bound as for words. 9
       writes of 20 FIFO words per seven primitives, 2,000 cycles at 0.800
       ns and down to a ``clk_core`` period of 0.790 ns (commit 321ce83)
   * - as above, and an eviction across byte 16 as one two-beat record
       started with its first beat (chosen)
     - 24
     - 2,928
     - 8 writes of 19 FIFO words, 2,000 cycles down to 0.770 ns (commit
       a9d1b65). The master gains a held data word (65 flops), and every
       two-beat record loads its address with its first beat
   * - as above, but the two-beat record loading its address first
     -
     -
     - the record costs the master a cycle more than the two records it
       replaces, and in a cycle model of the fab side the heaviest stream
       then needs about 1% more than the fab side gives at 0.800 ns

At 0.38 um2 for a scan flop the chosen queue is about 1,110 um2, and its read
multiplexer selects 122 bits from 24 slots. That is about the area of a
16-slot queue of halves (2,976 flops, 186 bits from 16). A 34-slot queue of
halves would add about 1,300 um2 of flops and, with its multiplexer, about
1,600 um2 of standard cells. The words cost FIFO and fabric bandwidth
instead. A full line goes out as 8 FIFO words in four writes when its bin
hits, where halves took 6 words in two writes.

The deferred words and the straddling write add 72 flops, 65 of them the
master's held word and its flag. Synthesis of commit a9d1b65 gives 6,978.9 um2
of standard cells against 6,900.6 um2 for commit c0640ce, 78 um2 more, which
takes utilization from 53.7% to about 54.0%. Syntheses of small variants of
the same RTL gave between 42 and 78 um2 more, so the figure holds to about
that spread.

Passes
------

Pass begin samples the configuration (heap base and size, bin table base,
state log base and size, AXI attributes), which then stays fixed in
``clk_core`` for the pass. It restarts the heap allocator at line 1,344, the
state log at record 0 and the three counters, and clears the state-known flag.
The tables and combine tags are already clear at this point, from the previous
pass end or from the sweep after a reset. A pass begin word waits in S1 while
the tables are being swept or the FIFO is not ready, so a pass never opens on
half-cleared tables or during a reset handshake. No word is taken behind it
while it waits. A handshake can start after the begin was taken, and a
primitive behind it would then miss the eight-cycle tail update
(*Jwaneng-TLW design review*, row 36).

The heap and the state log have limits, both sampled at pass begin. A write to
a heap line at or above ``HEAP_LINES`` is not pushed to the FIFO and raises
``HEAP_OVERFLOW``. The allocator and the lists carry on, and links and the
bin table can name such lines. The allocator stops at the last 24-bit line
number, which is never below ``HEAP_LINES``, so no line number wraps to a bin's
first line. A state record beyond ``4 * STATELOG_LINES`` is
dropped and raises ``STATELOG_OVERFLOW``. Both events stay set in ``EVENTS``
until software clears them, and the pass completes. As an example of the
scale, a full-window primitive is written to all 64 4x4 cells, and a line
holds 13 primitives with 2-byte deltas. Each such primitive uses about 4.9
lines. A heap of 65,536 lines (2 MB) overflows after about 13,000 of them.

The pass end sequence runs in this order:

1. Once S2 to S5 are empty, the flush walks the combine entries, one entry
   every two cycles. Each entry's tail is written back to its table and its
   unwritten bytes are queued for write-out. The combine tags are then
   invalidated.
2. The partial state line, if any, is written.
3. The six tables are read and dumped to the bin table in 42 bursts of 16
   beats. A tile burst reads two tables at once and pushes two words a
   cycle, and a 2x2 or 4x4 burst pushes one. A tail with bad parity is
   dumped as zero and raises ``PARITY``.
4. A separate sweep of 256 cycles then clears all six tables at once.
5. The core waits until all writes of the pass have been answered
   (``writes_idle``).
6. ``PASS_DONE`` is raised.

Words after the pass end word wait at the input. The dump alone moves 1,386
FIFO words (42 records of 33). A dump record starts only when ``fifo_free`` is
33 or more, so its table reads never wait for the FIFO. At two words a cycle on
the fab side, a pass end takes at least about 700 ``clk_fab`` cycles.

The flush reserves nothing. Each entry with unwritten bytes waits for a free
slot, so with the fabric stalled and the queue full the walk pauses until the
queue drains. The partial state line waits in the same way until no full line
waits in the log. The dump starts only once the queue, the log and the line
stream are empty, so every line and state write of the pass is in the FIFO
ahead of the first bin table record, however full the queue was at pass end.

Each dump burst covers 256 bytes. ``BINTAB_BASE`` holds only bits 39:8, so no
burst crosses a 4 KB boundary.

Dropped passes
~~~~~~~~~~~~~~

A reset of ``clk_core`` or ``clk_fab`` alone drops the pass in flight. After a
reset of ``clk_core``, and after a pass dropped by a reset of ``clk_fab``, the
core enters a discarding state (``STATUS`` bit 2). It accepts and discards
all words up to the next pass begin, without raising ``SEQUENCE``. The rest
of the dropped pass therefore writes nothing, and its pass end does not raise
``PASS_DONE``. We discard rather than bin these words because after a core
reset the pass's tails and allocator are gone, and after a fab reset the block
would report half a pass as done. The next pass begin opens a pass normally.

A pass dropped by a reset of ``clk_fab`` also empties the write-out queue, with
the records on their way into it, the line being built and pushed, and both
of the state log's waiting lines. The words in S1 to S5 are dropped with their
reservations, and nothing is queued until the next pass begin, since the
discarded words bin nothing. The realignment drops whatever the FIFO held that
was not committed, so no write of the dropped pass reaches the fabric after
the handshake. A pass begin in the first cycle after ``fifo_ready`` rises
starts from an empty queue, and its headers are built from its own sampled
configuration.

``PASS_DROPPED`` is an event like the others and raises ``apb_irq`` when it is
enabled. For a ``clk_fab`` reset the core raises it when ``fifo_ready`` falls
while a pass is open. A ``clk_core`` reset clears the events held in the core,
so the ``pclk`` side decides instead, from two 4-bit counts kept in
``clk_core``. One counts pass begins. The other counts pass closures
(``PASS_DONE`` or the core's own ``PASS_DROPPED``) in the cycle in which the
event joins the core's pending events. The core reset does not clear them.
They hold while it is asserted and for 32 ``clk_core`` cycles after it, and
then restart from 0, a begin in that cycle included. No pass can begin or
close in that time, since the 256-cycle sweep holds the next pass begin.

The begin count crosses into ``pclk`` in Gray code through a two-flop
synchronizer. The closure count travels with every bundle of core events, and
the ``pclk`` side keeps the count of the last bundle that ``EVENTS`` kept. It
takes the count over at the acknowledge decision and not at the take
(*Crossings*), and its copy has no reset, so it survives a reset of ``pclk``
alone. Two ``pclk`` cycles after the ``pclk`` side sees the core reset, it
raises ``PASS_DROPPED`` if the synchronized begin count differs from the kept
closure count, or from the count of a bundle still waiting for its decision.
It clears its copy two cycles after it sees the reset end, before the core's
80-cycle guard lets the next bundle go. Four bits are enough, since a pass
takes far longer than the two round trips of the event crossing that can lie
between the last bundle kept and the reset.

For example, a reset in mid-pass finds the begins one ahead of the closures
and raises ``PASS_DROPPED``. A ``PASS_DONE`` that ``EVENTS`` kept brings the
closures level, so a reset after it raises nothing. A ``PASS_DONE`` still in
the core when the reset comes is cleared with the other pending events, while
the kept closure count is still one behind, so ``PASS_DROPPED`` takes its
place. Every pass that the core opens therefore ends with exactly one of the
two, apart from the cases that *Resets* in the interface lists.

A pass dropped by a ``clk_fab`` reset leaves nothing behind in the core. In
the cycle in which ``fifo_ready`` falls, the core empties S1 to S5, the
write-out queue and the partial state line, hands back every reserved FIFO
word and write-out slot, and starts the sweep. Words still waiting in S0 are
discarded as they pass S1. The sweep writes all six
tables in every cycle and takes the tables' port from a victim write-back,
so a tail of the dropped pass that is due in the sweep's first cycle is not
written. The FIFO takes no push until it is ready again, and from then on the
core pushes nothing of the dropped pass, so the reset-to-ready bound needs no
time to drain the core.

Units and memories
------------------

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - unit
     - clock
     - contents
   * - tlw_combine_*
     - clk_core
     - tag match, tails in flops with a clock gate per entry, tag bins with
       a clock gate per four entries, pseudo-LRU
   * - tlw_tail_tables
     - clk_core
     - six tables, parity check, miss read, write-back, dump and clear
   * - tlw_line_*
     - clk_core
     - entry encode, line store, heap allocator, line write-out with a
       clock gate per slot for its request fields and one for its data
   * - tlw_state_log, tlw_flush
     - clk_core
     - state records, pass end sequence
   * - tlw_fifo
     - clk_core, clk_fab
     - two-clock FIFO with Gray pointers and the reset handshake, read-ahead
       entries with a clock gate each
   * - tlw_axi_master
     - clk_fab
     - AW, W and B channels, outstanding count, response errors
   * - tlw_apb_regs
     - pclk
     - configuration, status, events, interrupt, counters, crossings

.. list-table::
   :header-rows: 1
   :widths: 26 20 14 40

   * - instance
     - macro
     - size (um)
     - contents and address
   * - ``u_tail_tile0`` to ``u_tail_tile3``
     - fakeram_256x64
     - 16.72 x 42.0
     - tile tails, bank ``{y[0], x[0]}``, address ``{y[4:1], x[4:1]}``
   * - ``u_tail_2x2``
     - fakeram_256x64
     - 16.72 x 42.0
     - 2x2 tails, address ``{y[4:1], x[4:1]}``
   * - ``u_tail_4x4``
     - fakeram7_128x64
     - 16.72 x 21.6
     - 4x4 tails in words 0 to 63, address ``{1'b0, y[4:2], x[4:2]}``
   * - ``u_line_even``, ``u_line_odd``
     - fakeregfile_128x64
     - 8.36 x 33.6
     - line words 0 and 2 (even) or 1 and 3 (odd) of each combine entry
   * - ``u_fifo_0``, ``u_fifo_1``
     - fakeregfile_64x64
     - 8.36 x 28.0
     - FIFO words ``k`` with ``k mod 2`` equal to 0 or 1

The tile level is split into four banks so that the sweep and the dump cover
all six tables in 256 cycles, the depth of one fakeram_256x64. The 4x4 level
needs only 64 words, but 128 is the smallest 64-bit-wide single-port macro of
the kit, so its top address bit is held at 0. The tail macros have no write
mask, which does no harm because a tail is always written whole. The line store
is split by word so that an entry of up to four bytes that straddles a word
boundary writes one word in each macro in the same cycle. Its bit masks are
driven from the byte mask.

Each macro sits behind a wrapper (``tlw_sram_256x64``, ``tlw_sram_128x64``,
``tlw_regfile_128x64``, ``tlw_regfile_64x64``), as do the clock gates
(``tlw_clock_gate``, on the kit's ICGx1_ASAP7_75t_R), the clock muxes
(``tlw_clock_mux``) and the synchronizers (``tlw_sync_*``,
``tlw_reset_sync``). The instance names above must be present in the netlist
because the layout scripts find the macros by name. The kit ships no usable
simulation model for fakeram7_128x64 or the fakeregfiles, and the project keeps
models of all four macros. They start from random contents and give
read data one cycle after the read.

Write FIFO and records
----------------------

The FIFO holds 128 64-bit words in two fakeregfile_64x64 macros. Word ``k`` of
the stream goes to macro ``k mod 2``. Each side moves up to two words a cycle,
but each macro has a separate pair of Gray pointers that moves at most one
step a cycle. A pointer sampled in the other domain is then either its old or
its new value.

The core pushes records. A record is a header word followed by its data words
in address order, where word ``j`` holds bytes ``8j`` to ``8j+7`` of the burst,
little-endian. A record is pushed whole before it is committed, and the fab
side issues the address of a burst only when its whole record is visible. A
burst can therefore always be finished, even when the core is reset in the
middle of the next record.

.. list-table:: Header word
   :header-rows: 1
   :widths: 14 86

   * - bits
     - field
   * - 35:0
     - byte address bits 39:4
   * - 39:36
     - beats minus one (0, 1 or 15)
   * - 44:40
     - first strobed byte of the burst (0 to 31), for one- and two-beat records
   * - 49:45
     - last strobed byte of the burst, inclusive, for one- and two-beat records
   * - 50
     - all bytes strobed (the 16-beat dump bursts, which ignore bits 49:40)
   * - 54:51
     - ``awcache``
   * - 57:55
     - ``awprot``
   * - 58
     - straddling line write: a two-beat record that carries only data words
       1 and 2 of its 32 bytes
   * - 63:59
     - zero

.. list-table:: Records
   :header-rows: 1
   :widths: 30 10 16 44

   * - record
     - beats
     - FIFO words
     - data words carried
   * - line write
     - 1
     - 2 or 3
     - only the words that hold a strobed byte
   * - line write across byte 16
     - 2
     - 3
     - words 1 and 2
   * - state line
     - 2
     - 5
     - all four
   * - bin table dump
     - 16
     - 33
     - all 32

The strobed bytes of one write are contiguous, and a first and a last byte
describe them. A straddling line write carries at most four bytes around byte
16, so its first byte lies in word 1 and its last in word 2.

The heaviest stream for the FIFO is a miss that evicts a written-to victim
once in two core cycles, 0.56 primitives per ns at 1.125 GHz and 0.63 at 1.25
GHz. Take a tile line that opens at fill 4, takes a 2-byte entry and then
4-byte entries to fill 26, and is closed by the next 4-byte entry, while every
primitive misses and evicts a written-to victim. Its seven primitives make
seven evictions and one close. The entries that cross bytes 8 and 24 leave
with their evictions as one-beat writes of two data words (bytes 6 to 9 and
22 to 25), and the one that crosses byte 16 as a straddling write (bytes 14
to 17). The line costs 8 writes of 19 FIFO words, where words for every cell
made 11 writes of 22 words, and a full state line every 16 primitives adds a
two-beat write of 5 words.

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - heaviest stream
     - GHz
     - writes per ns
     - FIFO words per ns
     - W beats per ns
   * - words for every cell
     - 1.125
     - 0.92
     - 1.94
     - 0.95
   * - words for every cell
     - 1.25
     - 1.02
     - 2.16
     - 1.06
   * - deferred words (chosen)
     - 1.125
     - 0.68
     - 1.70
     - 0.79
   * - deferred words (chosen)
     - 1.25
     - 0.75
     - 1.89
     - 0.88

The fab side reads at most 2 words a ``clk_fab`` cycle into its 8-word
read-ahead queue, and the master issues at most one address and one beat a
cycle. It takes a one-beat record, or a two-beat record with its first beat,
in one cycle once the record's first words are in the queue. A 3-word record
that reaches the head with only 2 words in the queue waits a cycle, so in a
steady stream it costs 1.5 cycles, as its words do at two a cycle. The second
beat of a two-beat record takes a W cycle but no words. The heaviest stream
therefore needs about 10.6 ``clk_fab`` cycles per seven primitives, against
11.2 ns of core time at 0.800 ns. The workload run on the RTL of commit
a9d1b65 keeps it at 2,000 cycles per 1,000 primitives at 0.889 and 0.800 ns,
and with
``+period_ns`` at 0.770 ns, where it needs 1.97 FIFO words per ns. At 0.765
ns it takes 2,004, so the fab side has about 4% in hand at 0.800 ns.

The plan's aim of 1.8 FIFO words per ns at 1.25 GHz cannot be met with one
header word a write. Each primitive's bytes must leave before its bin is
evicted, and the close and the new line's stamp are writes to two lines, so
the line needs at least 8 writes. Their bytes (0 to 3, 4 to 5, 6 to 9, 10 to
13, 14 to 17, 18 to 21, 22 to 25 and 26 to 31) span 11 data words, so the
line needs at least 19 FIFO words, and the stream 1.89 words per ns with its
state lines. The header must stay one word. A second header word would raise
this stream to about 2.4 words per ns at 1.125 GHz and 2.7 at 1.25 GHz, more
than the read side can take.

On the core side, ``fifo_free`` may understate the free space but not
overstate it, and the core checks each push against it. Nothing is reserved in
the FIFO. The line stream pushes only while ``fifo_free`` is 6 or more, room
for the rest of one record and a whole next one, and a state line starts only
when it is 5 or more. The header of a 3-word line record may go out in the same
cycle as the last word of the line record before it, and the next cycle's two
words then commit both. A state line is pushed as 2, 2 and 1 words and is
committed with its fifth word, which goes out alone. A 2-word line record never
starts beside the last word of another. The FIFO commits every word pushed so
far, so a run of 2-word records that each started beside the last word of the
one before would never be committed.

``writes_idle`` tells the core that all committed words have been read and all
bursts answered. It is computed in ``clk_core`` from the commit pointer and a
synchronized pointer of answered words, so it can only be late in rising.

Each macro's pointers are Gray coded, 7 bits for the commit and issue
pointers, which stay within 64 words of each other, and 9 bits for the retire
pointer. The retire pointer runs up to 666 words behind the commit position
(128 words in the FIFO, 10 in the read-ahead queue and on their way to it,
and 16 bursts of 33 words that wait for their responses), 333 in each macro.
The core therefore keeps its write and commit positions in 10 bits and
compares its 9-bit share in each macro with the retire pointer, never the
7-bit commit pointer. The other side reads a pointer through three flops,
one more than a handshake phase, for the reason given in *FIFO reset
handshake*.

``fifo_free`` and ``writes_idle`` come from flops that reset to 0. The core
side computes them from the fab side's pointers only in a cycle in which its
next phase is RUN and it sees the fab side in RUN or RESUME, and
``writes_idle`` is 0 in every other cycle. From the cycle in which the core
sees the fab side stop, and for the whole handshake, ``fifo_free`` keeps its
last value. The pushes that the core still makes before it leaves RUN, in at
most three cycles, stay within it, and the handshake only empties the FIFO,
so the kept value never overstates the space. A pass end that meets a reset never
sees its writes as answered.

AXI4 write master
-----------------

The master turns each record into an address, its data beats and a response.
All its outputs come from flops. ``axi_awready`` and ``axi_wready`` are not
registered at the pins. They drive the load enables of the AW and W output
registers directly, because a registered ready would let the master present a
transfer again after it had been taken. This puts about 200 flop enables behind
the two readies, to be reached in the 520 ps that the 450 ps input budget
leaves of the 1 ns period after 30 ps of uncertainty. ``axi_bready`` is held
high from a flop that is set out of reset, and B is registered at the pins.

A one-beat record loads its address and its beat into the output registers
in the same cycle, once all its words are in the read-ahead queue. A two-beat
record loads its address and its first beat in the same cycle, once the whole
record is visible and its header and first data words are in the queue, and
its second beat follows. A straddling line write takes all three of its words
at once and keeps word 2 in a held register for its second beat, during which
the master starts no other record. A 16-beat record loads its address first,
once the whole record is visible, and then one beat a cycle. W therefore never
leaves the master ahead of its own AW at the register level. A slave that
holds ``axi_awready`` low can still take the beats before the address, as the
interface allows. When the fab side stops, the rest of a started burst is
either still in the FIFO (a state line or dump) or in the held register (a
straddling write), and it is sent before the fab side clears.

The master keeps at most 16 bursts outstanding. At the heaviest miss stream of
0.75 bursts per ns at 1.25 GHz (*Write FIFO and records*) this covers a
response latency of about 21 ns before the master has to wait, and the miss
goal assumes a fabric that answers within that. A slower fabric slows the miss
stream in proportion, through the full queue and ``prim_ready``. The
testbench's slave answers within 4 ``clk_fab`` cycles in the workload run. A
response other than OKAY raises the ``AXI_ERROR`` event in the ``clk_fab``
domain. A response that arrives with no burst outstanding belongs to a burst
from before a reset and is ignored. ``awcache`` and ``awprot`` come from each
record's header. No configuration crosses into ``clk_fab``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - clock
     - period
     - source and pin
   * - clk_core
     - 0.889 ns (1.125 GHz)
     - GPU clock generator, pin at the southwest corner where its spine taps in
   * - clk_fab
     - 1.0 ns
     - memory fabric, asynchronous, east edge
   * - pclk
     - 10 ns
     - APB, asynchronous, south edge
   * - scan_clk
     - 10 ns
     - scan shift only, south edge

The block has two modes. In ``func``, ``test_mode`` and ``scan_en`` are low.
In ``scan_shift`` both are high, and a ``tlw_clock_mux`` at each root puts
all domains on ``scan_clk``.

Each clock has its own reset pin (``rst_core_n``, ``rst_fab_n``,
``rst_apb_n``). A three-flop ``tlw_reset_sync`` turns the pin into a
synchronous active-high reset for its domain, because the kit has no scan flop
with an asynchronous reset. A clock must therefore run while its reset is low.
The synchronizer would leave the ready and valid outputs high for up to three
cycles, while the front end and the AXI protocol need them low from the reset
edge. So ``prim_ready`` is also gated by the ``rst_core_n`` pin,
``axi_awvalid`` and ``axi_wvalid`` by the ``rst_fab_n`` pin, and
``apb_pready`` by the ``rst_apb_n`` pin.

FIFO reset handshake
~~~~~~~~~~~~~~~~~~~~

Every control flop of the FIFO is reset from its own domain. The handshake
state, the synchronizers of the other side's pointers and phase, the free
count and the read-ahead queue take the domain's reset directly. The write,
commit, issue and retire positions and their Gray copies are cleared by the
STOP logic instead, which the reset forces, because wired to the reset line
they would jump in the same edge as the phase. A reset of one side therefore
moves that side's pointers back to 0 while the other side's pointers may
stand anywhere. The handshake brings both sides
back to an empty FIFO with all pointers at 0, and it runs after every reset
of either side, alone or together.

Each side publishes a two-bit phase, RUN (00), STOP (01), CLEARED (11) and
RESUME (10), which steps one bit at a time. The core leads the handshake and
the fab side follows it step by step. A reset puts its side into STOP.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - side
     - step
     - taken when
   * - core
     - RUN to STOP
     - ``rst_core_n`` acts, or the fab side shows STOP or CLEARED. The pass in
       flight is dropped.
   * - core
     - STOP to CLEARED
     - the reset has ended, the pointers have been cleared and the fab side
       shows STOP
   * - core
     - CLEARED to RESUME
     - the fab side shows CLEARED
   * - core
     - RESUME to RUN
     - the fab side shows RESUME
   * - core
     - RESUME to CLEARED to STOP
     - the fab side shows STOP. The core starts again from STOP, one cycle
       in CLEARED, because the phase may change only one bit at a time.
   * - fab
     - RUN to STOP
     - ``rst_fab_n`` acts, or the core shows STOP or CLEARED
   * - fab
     - STOP to CLEARED
     - the reset has ended, every burst is answered, the pointers and the
       read-ahead queue have been cleared and the core shows CLEARED
   * - fab
     - CLEARED to RESUME
     - the core shows RESUME
   * - fab
     - CLEARED to STOP
     - the core shows STOP
   * - fab
     - RESUME to RUN
     - the core shows RUN
   * - fab
     - RESUME to CLEARED
     - the core shows STOP or CLEARED, and then STOP as above

In STOP the core pushes nothing and clears its write and commit positions.
The fab side starts no new burst, reads from the FIFO only the rest of a
burst whose address it has issued (that record is whole in the macros, which
keep their contents), sends its beats and waits for every response. It then
clears its issue and retire positions and its read-ahead queue. The core
clears its pointers in every STOP cycle after the first and the fab side in
every idle one after the first, so a reset clears them from its second
cycle on.

A side uses the other side's pointers only while it is in RUN and sees the
other side in RUN or RESUME. The core computes ``fifo_free`` and
``writes_idle``, and the fab side looks for whole records and starts bursts,
only then. Three timing rules make this safe.

#. A pointer jumps only in STOP and at least one cycle after its side
   entered STOP, and the other side reads it through one flop more than the
   phase. The phase step therefore reaches the other side no later than the
   jump, as long as the crossing delivers bits launched one source cycle
   apart in order. The Gray pointers need the same of the crossing. Its
   maximum delay is therefore the period of the sending clock at its
   fastest, 0.889 ns from ``clk_core`` (0.800 ns in speed grade 1250) and
   1.0 ns from ``clk_fab``, and a faster clock needs a tighter constraint.
#. A side uses the other's pointers again only after a round trip that starts
   when it first sees the other side in CLEARED, after the jump. The round
   trip takes at least three cycles of its clock, and the extra pointer flop
   settles within two.
#. For two cycles after each step of its own, a side does not act on the
   other side's phase. Its decisions then rest on samples taken after its
   step, so a view from before a reset or a restart is never taken for an
   answer to the step.

A phase changes two bits at once only when a reset finds its side in RESUME.
The other side may then see RUN or CLEARED for one cycle. Such a sample moves
it one step at most, and the STOP that follows starts its handshake again. A
fab side that runs on such a sample finds the core's pointers at 0, and it
stops within three cycles, after the two in which it does not act on the
core's phase.

The handshake keeps no state across a reset, so it needs no minimum reset
length of its own. A reset pin that is low for two cycles of its clock
reaches its domain, and the side stays in STOP until the other side has
followed. The minimums in *Resets* of the interface come from the ``pclk``
side and the synchronizers. The pointers are cleared on both sides before
``prim_ready`` or ``axi_awvalid`` can rise. The model of this handshake, and
what it found, are in *Protocol models*.

After each ``clk_core`` reset and each dropped pass, the six tables are swept
to zero, which is an invalid tail with good parity. The sweep takes 256 cycles
with all tables written at once. The combine tags are invalidated and the
allocators restart, all before ``prim_ready`` rises. Since the SRAM models
start from random contents, a missing sweep shows up in simulation.

A reset of ``pclk`` alone returns the registers to their reset values. The
configuration is sent to ``clk_core`` continuously, so the defaults arrive
there within 8 ``pclk`` cycles plus 12 ``clk_core`` cycles after ``rst_apb_n``
rises, the bound of a write (*Crossings*). A pass in flight keeps the
configuration that it sampled. Status and counters are sent continuously as
well. An event is held in its own domain until the ``pclk`` side has seen that
``rst_apb_n`` was high when ``EVENTS`` took it (*Crossings*), so a reset of
``pclk`` loses none that is on its way.

The ``clk_core`` copy of the configuration has no reset and keeps its value
through a core reset, so a pass that begins after a core reset uses the
configuration last written. After a core reset, ``STATUS`` and the counters
keep their old values until the core sends its status again, about 32
``clk_core`` cycles plus 3 ``pclk`` cycles after the reset ends.

The minimum reset lengths and the times to ready are given in *Resets* of the
interface. They follow from the design as below.

- ``rst_core_n`` must be seen by the ``pclk`` side to flag a dropped pass, and
  its three-flop synchronizer needs three ``pclk`` periods (30 ns). The 40
  ``clk_core`` cycles of the minimum are 35.6 ns.
- ``rst_core_n`` must stay high for at least four ``pclk`` periods (40 ns)
  between two pulses. The pass counts restart 32 ``clk_core`` cycles after the
  core leaves reset, about 31 ns after the pin rises at 0.889 ns. The ``pclk``
  side clears its closure count about 60 ns after the rise at the latest,
  with one late synchronizer resolution. For a reset that falls 40 ns after
  the last one rose, it reads the counts no earlier than about 70 ns after
  that rise, so it finds both restarted. A shorter gap can find the begin
  count still frozen and the closure count cleared, and raise
  ``PASS_DROPPED`` with no pass open.
- Each step of the handshake is seen on the other side within three of its
  cycles and taken in the next, and a side's view of the other restarts two
  cycles after its own reset. After ``rst_core_n`` rises, the core is in RUN
  again within 16 ``clk_core`` and 8 ``clk_fab`` cycles once the fab side is
  idle. The fab side is idle once the fabric has taken the beats of a burst
  already started and answered every burst whose address the block
  presented before ``rst_core_n`` rose. The sweep ends 259 cycles after
  ``rst_core_n`` rises, so ``prim_ready`` rises within 262 ``clk_core``
  cycles, or within 20 ``clk_core`` and 12 ``clk_fab`` cycles after the last
  such answer, whichever is later.
- After ``rst_fab_n`` rises, the fab side leaves reset after 3 ``clk_fab``
  cycles, and the handshake ends within 14 ``clk_core`` and 12 ``clk_fab``
  cycles of the rise. The fab reset ends every burst, so no answer is waited
  for. A dropped pass adds the sweep. It starts when the core sees the fab
  side stop, which is no later than 4 ``clk_core`` cycles after a reset of
  the minimum length rises, so ``prim_ready`` rises within 262 ``clk_core``
  cycles and within 16 ``clk_core`` and 12 ``clk_fab`` cycles after
  ``rst_fab_n`` rises, whichever is later.
- The minimums of ``rst_fab_n`` and ``rst_apb_n`` cover their
  synchronizers with margin, since no other domain has to see those pins.
- After a reset of its own domain, an event crossing into ``pclk`` waits
  before it sends again, 80 cycles on the ``clk_core`` side and 64 on the
  ``clk_fab`` side, 64 ns at 0.800 ns and at 1.0 ns. The ``pclk`` side can
  take the bundle that the reset withdrew up to two ``pclk`` edges after the
  request falls, and it decides on the acknowledge four cycles after the
  take, from the request as it then sees it. It is therefore busy with the
  withdrawn request for up to about 50 ns, and a new request that it saw in
  that time would be acknowledged for the old bundle and then lost. The
  guard must exceed 50 ns at the fastest sender clock. The status crossing
  has no acknowledge delay and waits 32 ``clk_core`` cycles.

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - signals
     - from, to
     - scheme
   * - FIFO commit pointers, one Gray pointer per macro
     - clk_core to clk_fab
     - three-flop synchronizer (``tlw_sync_clear``), cleared by the
       receiving domain's reset
   * - FIFO issue and retire pointers
     - clk_fab to clk_core
     - three-flop synchronizer, cleared by the receiving domain's reset
   * - FIFO data
     - clk_core to clk_fab
     - written into the macros, read once the pointers show the whole record
   * - FIFO handshake phases
     - both ways
     - two-bit phase stepped one bit at a time, through a two-flop
       synchronizer cleared by the receiving domain's reset
   * - configuration
     - pclk to clk_core
     - held bus under a four-phase request and acknowledge
       (``tlw_bus_sync``), sent continuously
   * - status and counters
     - clk_core to pclk
     - held bus under a four-phase request and acknowledge, sent continuously
   * - events
     - clk_core and clk_fab to pclk
     - collected in their own domain and carried by a held bus under a
       four-phase request and acknowledge (``tlw_event_sync``), which the
       receiver acknowledges four cycles after the take
   * - ``clk_core`` reset
     - clk_core to pclk
     - synchronizer, for ``PASS_DROPPED``
   * - count of pass begins
     - clk_core to pclk
     - 4-bit Gray code through a two-flop synchronizer, held through a
       ``clk_core`` reset, for ``PASS_DROPPED``

Each change of a handshake flop reaches the other side within three cycles
of the receiving clock, two in the synchronizer and one to act on it, or four
when the synchronizer resolves a cycle late. A round trip of the four-phase
handshake crosses twice each way, so it takes up to 6 ``pclk`` cycles plus 6
cycles of the other clock, and it is how often the configuration, status and
counters are sent again. A value that changes just after the bus was loaded
waits for that round trip and one more crossing. ``STATUS`` and the counters
reach their registers within 9 ``pclk`` cycles plus 6 ``clk_core`` cycles of
changing, or 12 ``pclk`` plus 8 ``clk_core`` cycles when each of the three
``pclk`` and two ``clk_core`` synchronizations on the way resolves late. The
configuration reaches ``clk_core`` within 6 ``pclk`` cycles plus 9
``clk_core`` cycles of the write, or 8 ``pclk`` plus 12 ``clk_core`` cycles
late (two ``pclk`` and three ``clk_core`` synchronizations). An event
crossing acknowledges four ``pclk`` cycles after the take, so its round trip
takes up to 10 ``pclk`` cycles plus 6 ``clk_core`` cycles. An event alone
reaches ``EVENTS`` within 4 ``pclk`` cycles plus 2 ``clk_core`` cycles, or 5
plus 2 when late. One that joins the pending events just after a
bundle left waits for that bundle's round trip and reaches ``EVENTS`` within
14 ``pclk`` cycles plus 6 ``clk_core`` cycles, or 17 ``pclk`` plus 8
``clk_core`` cycles when each of the three ``pclk`` and two ``clk_core``
synchronizations on that path resolves late. The interface gives the late
figures, with ``clk_fab`` in place of ``clk_core`` for ``AXI_ERROR``.

No event crosses as a single pulse. A one-cycle pulse of ``clk_core`` would be
caught by ``pclk`` only about one time in eleven, and a toggle alone would
cancel two events in adjacent cycles. Events collect in the domain that raises
them instead, and a held bus carries them until ``EVENTS`` has taken them. An
event counts as sent once it is acknowledged. The receiver takes a bundle at
edge T and ``EVENTS`` loads it at T+1. The acknowledge rises at T+4, the first
edge at which the ``pclk`` reset synchronizer shows ``rst_apb_n`` as sampled
at T+1, and only while the request is still seen. A ``pclk`` reset from T+1
to T+4 clears ``EVENTS`` and the pending acknowledge, and the sender, which
still holds its request, delivers the bundle again after the reset. So no
event on its way is lost, and none that ``EVENTS`` held before ``rst_apb_n``
fell is delivered twice. An event that ``EVENTS`` loads at the edge at which
``rst_apb_n`` falls inside the setup and hold window of the synchronizer's
first flop can still be acknowledged and then cleared. A reset of its own
domain retracts the events that are not taken yet, and a bundle that
``EVENTS`` has taken is kept without an acknowledge. Software clears
``EVENTS`` in the ``pclk`` domain, so a clear needs no crossing.

Scan
----

The block has 16 scan chains from ``scan_in[15:0]`` to ``scan_out[15:0]``,
shifted on ``scan_clk`` in ``scan_shift``. Every flop of the design is on a
chain, and only the spare flops are not. No chain changes clock domain, since
a chain across two trees would add a hold path between them, and flops behind
a clock gate go on chains of their own, because the gate and its buffer clock
them later than the free flops beside them. Chains are given to these five
groups in proportion to their flops, at least one each.

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - clock
     - flops each
   * - 0 to 3
     - clk_core
     - free
     - 842 to 845
   * - 4 to 12
     - clk_core
     - behind a gate
     - 872 to 873
   * - 13
     - clk_fab
     - free
     - 517
   * - 14
     - clk_fab
     - behind a gate
     - 512
   * - 15
     - pclk
     - free
     - 483

The test enable of every clock gate is ``scan_en``, so gated flops shift as
well. The SRAMs are not scanned.

Flops are swapped for scan flops after the floorplan and stitched by location
after the first global placement. The kit's SDFH has only a QN output, and each
stage inverts. A chain of ``n`` flops gives back its input ``n`` shifts later,
inverted when ``n`` is odd. The design has 12,745 scan flops, so a chain is
about 800 flops long, or 8 us of shift at 10 ns.

A stitch by location often hops from a flop on one gate buffer's net to a
flop on another that is clocked later, and each such hop needs hold delay in
shift. Once the tree is built, the tree stage therefore reorders each chain by
the ``scan_shift`` clock arrival at its flops. A chain keeps its flops and its
first and last flop, so the stitch report still names its ends. The flops in
between are taken in windows of 24 along the chain, about two gate buffers'
groups, and each window is walked from the latest arrival to the earliest, so
that no hop within a window runs into a later clock. On the layout of commit
17e921d this took the hops into a later clock from 5,705 to 509 and the
hold-fix area from 7.83% to 4.76% of the standard cells (*Run 017: starting
layout and clock gating*). The scan shift simulation reads the final netlist,
which holds the reordered chains.

The interface holds ``scan_out`` at 0 while ``test_mode`` is low, so each
chain reaches its ``scan_out`` pin through an AND gate with ``test_mode``. The
RTL ties ``scan_out`` to 0 until the chains are stitched.

Floorplan
---------

The core is sized from the estimated areas in the table. The first synthesis
replaces the cell estimate, and the outline is fixed from the first placement's
figures at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - area (um2)
   * - standard cells (about 7,000 flops, 4,100 of them combine tails)
     - 6,500
   * - growth from the scan flop swap
     - 420
   * - clock tree and hold buffers (about 3%)
     - 330
   * - macros (five 702.2, one 361.2, two 280.9, two 234.1)
     - 4,902
   * - total
     - 12,150

At 54% utilization the core needs 12,150 / 0.54 = 22,500 um2. At 1.2:1 wide
this is 164 x 137 um. Utilization counts placed cells and macros over the core
area, as the sign-off figure does, and it is judged on the final layout.

Synthesis found many more flops than the estimate, and the first placement
(8,662 um2 of cells at 53.6%) fixed the core at 174.204 x 145.26 um. The table
gives the flops by unit as synthesized with the line write-out by words, 12,624
in all and 6,901 um2 of standard cells. With the 16-slot queue of halves that
the first layouts were built from, synthesis gave 12,716 flops and 6,953 um2,
so the word write-out leaves utilization at about 54%. The table also counts
the state log's second waiting line (169 flops) and the pass counts and
acknowledge delays of the event crossings (47), which bring the total to
12,840.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - unit
     - flops
   * - combine tails
     - 4,224
   * - line write-out (2,928 of them in the 24 queue slots)
     - 3,798
   * - combine match (tags and pseudo-LRU)
     - 1,026
   * - write FIFO
     - 866
   * - APB registers and crossings
     - 823
   * - entry encode
     - 401
   * - state log (400 of them in the two waiting lines)
     - 561
   * - AXI master
     - 327
   * - pass end, dump and sweep
     - 216
   * - input buffer, combine read, allocator, configuration and counters
     - 589
   * - reset synchronizers
     - 9
   * - total
     - 12,840

The tail tables and the line store form a row along the north edge. Each of
these macros has all its pins on its west edge on M4 and blocks M1 to M4, so
we mirror them in pairs, and each pair's pins face one 8 um channel. The pairs
are ``u_tail_tile0`` with ``u_tail_tile1``, ``u_tail_tile2`` with
``u_tail_tile3``, ``u_tail_2x2`` with ``u_tail_4x4``, and the line store pair
at the east end, above the line write-out. The macros add up to 117 um of
width and the four channels to 32 um. The row is therefore about 150 um long
in the 164 um core, and 42 um deep. The cell rows next to each channel must
keep room for hold buffers, which the macro inputs need at both corners.

The two FIFO macros stand on the east edge with their pins facing the core.
The AXI pins are on M6 and cross over them to the master's flops. The APB
registers and the test logic are in the south.

The combine buffer sets the place of the ``clk_core`` tap (see *Clock tree*),
so global placement holds it at the west end of the core. A region there takes
the flops of the combine buffer, the entry encoder, the pass end and sweep,
the line write-out, the state log, the input registers, the level selector and
the core's reset synchronizer, with every gate of their input and output
cones. That is 35,434 cells and 6,470 um2, and at a density of 0.70 the region
runs from the west edge to x = 92.4 um, over the full height below the macro
row. Global placement keeps every other cell out of a region, so its members
must include what shares most nets with the combine buffer. A first region
that held the combine buffer alone, north of the write-out, cut over 5,000
nets that the write-out's deferred words share with the combine tails, and
global routing overflowed. The region is taken off once global placement is
done, because legalization would also keep the tree's and repair's buffers
out of it. At densities of 0.62 and 0.55 the same members spread further, and
the ECO stage's timing missed 0.800 ns by 36 and 144 ps. No macro is turned by
90 degrees, because that would put its M4 pins and rails across the track
direction.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - side
     - pins
   * - west
     - ``prim_valid``, ``prim_ready``, ``prim_data[63:0]``, ``rst_core_n``
   * - east
     - all ``axi_*`` pins (on M6), ``clk_fab``, ``rst_fab_n``
   * - south
     - all ``apb_*`` pins, ``pclk``, ``rst_apb_n``, ``scan_clk``,
       ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
   * - southwest corner
     - ``clk_core``, on the south edge next to the corner

Clock tree
----------

``clk_core`` enters at the southwest corner. A buffered trunk with double
width and spacing on M6 and M7 runs to the centroid of the combine buffer, and
the tree builder balances the sinks below that tap. The trunk is common to all
core sinks, so common-path pessimism removal takes its variation off hold
paths within the domain. The clock pin sits at a corner while the combine
buffer and line write-out fill the centre and east. The trunk is long and the
common path short, and hold spread at the fast corner is the risk this
leaves.

The insertion delay of ``clk_core`` and ``clk_fab`` is capped at 350 ps at the
slow corner by the GPU clock tree's budget. For ``clk_core`` it is split as
follows.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - part
     - budget (ps)
   * - root clock mux
     - 45
   * - trunk to the tap
     - 120
   * - tree below the tap
     - 185
   * - total
     - 350

The mux and the trunk are set by the pin and the tap, and the tree below the
tap gets what remains. A tree of the usual depth there would take about 220 ps
and bring the total to about 385 ps. We keep it within 185 ps in two ways. The
combine buffer has one clock gate per entry in place of about 4,000 enable
muxes, and each gate drives its entry's 64 flops through at most one buffer.
The tap follows the combine buffer's flops, which the region of *Floorplan*
holds at the west end of the core.

Up to release 1.1 the tap stood at (45.7, 60.4) um with a trunk of 102.5 um
and 262 ps of insertion at SS. With the deferred words of release 1.2 the
combine buffer settled centre-east, the tap moved to (104.8, 81.5) um, the
trunk grew to 182.7 um and the insertion to 323 ps. Between the two the trunk
cost about 0.76 ps a micron, so the flow stops when the trunk would exceed
110 um, which keeps it within about 6 ps of release 1.1's. With the region the
tap stands at (24.9, 60.3) um and the trunk is 81.5 um.

The trunk length does not set the insertion alone. The tree below the tap
must still reach the north macro row and the east end of the core, and a tap
in the southwest corner lengthens those branches in the thinner tree. A
placement that put the tap at (39.1, 26.6) um, with a 62.0 um trunk, read
313.9 ps at SS, and one with an 81.5 um trunk read 325.6 ps. In both the latest
sinks were combine tails behind their entry gates. Each gate drives the
buffers of its flop groups across the combine region, and with eight groups
and an ICGx4 that net of 63 fF slowed the gate's edge to 184 ps and the group
buffer to 107 ps. Release 1.3 therefore used ICGx8DC and read 295.7 ps at SS,
54 ps under the cap. The run record of release 1.3 lists the placements that
were tried.

Every DC gate of the kit has a 6.39 fF clock pin, and the 140 gates (the 64
entry gates, the 72 of *Power* and the four of the state log's line behind)
hang on the ungated tree, where their clock
pins and the leaf buffers that drive them drew about a fifth of the clock
power. ICGx5 gates, whose clock pin is 2.35 fF, with four gate buffers each
took about 1 mW off the clock at TT, but the layout built with them drew more
in the SRAM outputs than the macro power goal of *Power* allows (*Run 018:
clock tree power*). The release therefore keeps ICGx8DC on every gate, and
each gate buffer drives a group of at most ten flops. *Clock gate nets*
below describes how a gate reaches its buffers.

On the final layout of release 2.1 (commit a296da8) ``make check-clock-tree``
reads 263.6 ps of ``clk_core`` insertion at SS and 177.5 ps at FF, with 51.6
and 31.7 ps of skew (*Run 022: release 2.1*). Release 2.0 read 287.4 and
203.3 ps with 40.5 and 41.9 ps of skew. The insertion keeps 86.4 ps under
the 350 ps cap at SS, and the skew 28.4 ps under the 80 ps limit.

The SRAM clock pins are not left to the tree builder, which would give them a
tree of their own clocked well ahead of the flops. Each pin gets a buffer
beside its macro, fed from a net one level above the leaf buffers, so the
macro is clocked at about the same time as the flops around it. A feed net
serves one macro and its driver is sized up for the wire, because the four
tail tables stand side by side and once shared one feed, whose edges then
missed the 60 ps clock slew limit.

Where the feed's driver is more than ``MACRO_FEED_REACH`` (80 um) from the
macro, the macro buffer gets a repeater of its own size. The repeater is fed
from the first net above the feed that clocks no flop and no gate, so the
macro keeps the leaf level and no register pin hangs on the repeater's long
wire. It stands half way from that net's driver to the macro buffer and is
driven by a copy of that driver, placed beside it and fed like it, so the
copy and the repeater each drive half the wire and the tree net keeps only
its own loads. Hung on the tree net itself, as up to release 2.1, the seven
repeaters of release 2.2's tree shared one net with eight tree buffers,
whose edges then reached 82 ps at SS. Fed from the feed itself, the repeaters made
the tail tables the latest sinks, at 329.5 ps against 313.9 ps on the same
placement. Up to release 2.0 the repeaters started at 100 um, were fed from
the net one level up and stood a quarter of the way from its driver. On the
release 1.3 placement a repeater every 60 um put one on 11 of the 13 macro
clock pins, 100 um on 5 with every clock pin under 56 ps at SS, and 120 um on
2 with two macro buffers' edges at 65 ps.

Each of the three changes comes from a trial on the gated tree of release
2.1. At 100 um one feed net (to the macro buffer of ``u_tail_tile1``) read
58.97 ps at SS, 1.7% under the 60 ps limit, where 80 um kept 10.9% of room
with 12 repeaters. A net one
level up that also clocked six slot data gates and four repeaters (55 fF)
read 61.5 ps on the global routes after the tree. A repeater a quarter of
the way from the farther driver of a higher net left 69.1 ps at the FIFO's
write clock buffer, and 73.1 ps with 100 um. With 80 um and the repeater
half way, the worst clock pin after the tree reads 58.8 ps on the global
routes, at a macro clock pin of ``u_tail_2x2`` (*Run 022: release 2.1*).

Only the tree stage's own cells stand on clock nets. Every clock net and its
cells are marked don't-touch when the tree is built and again at the start of
each later repair, and the resizer's long-wire buffering of clock nets is not
used, because in release 1.2 it put an RVT data buffer (``wire6028``) into the
trunk. The clock tree check fails on any cell on a clock net whose name is one
that repair gives (``wire``, ``rebuffer``, ``split``, ``hold``, ``clone``)
or whose master is not one of the tree's buffers, gates and muxes.

Skew is held to 80 ps within each domain. In ``scan_shift``, ``scan_clk``
counts as one domain across all three trees. Its branches into the ``pclk``
and ``clk_fab`` muxes are delayed to match the ``clk_core`` tree, so that the
three shift-mode insertions agree within the same 80 ps. This matters because
scan shift merges the domains, and crossings and SRAM pins then become hold
paths on one clock.

Clock gate nets
~~~~~~~~~~~~~~~

A gate's net runs from its ``GCLK`` pin to its gate buffers. Placement puts
each gate near the logic of its enable, and on release 2.0 the combine
tails' entry gates stood about 77 um from the centroid of their buffers,
which spanned up to 36 by 66 um. On the router's extraction of release
2.0's final layout these nets read 152.5 to 200.4 ps at SS against the
60 ps clock-path limit. The clock slew check of release 2.0 did not see
them, because it stopped its walk at every sequential cell, and the kit
marks the gates as sequential.

The tree stage now moves every gate to the centroid of the loads on its net
before the tree below the tap is built, so the leaf nets are built to the
gates where they stand. Where a gate's buffers span more than ``GATE_SPAN``
(60 um of half perimeter), they are split by location into halves until
each part spans at most that, and each part gets a ``BUFx16f_ASAP7_75t_SL``
driver at its centroid. The gate then stands at the centroid of its
drivers. Of the 136 gates on the release 2.1 layout, 48 drive their buffers
directly, 77 through two drivers and 11 through three.
``reports/cts.gates.rpt`` lists each gate with its buffers, their spread, how
far the gate moved and its drivers. A gate net reaches no register, so it
keeps M6 and M7, which the router gives to every such clock net.

The span was chosen from three layouts. At 75 um the driven parts read at
most 28.4 ps at SS, but gates left undriven with buffers 72 to 75 um apart
read 67 to 72 ps. At 50 um no net broke a limit, but the ECO stage's
``clk_fab`` setup fell to +23.1 ps. At 60 um the worst gate net at SS was
46.3 ps, ``clk_fab`` kept +27.4 ps and the router counted 2.7% of hold-fix area (*Run 022:
release 2.1*). The table gives the worst gate net of each family at SS on
the final layouts of release 2.0 and 2.1.

.. list-table::
   :header-rows: 1

   * - gate family
     - worst gate net at SS, release 2.0 (ps)
     - release 2.1 (ps)
   * - combine tails (entry gates)
     - 200.4
     - 39.1
   * - ``g_slot_request``
     - 82.1
     - 46.2
   * - ``g_slot_data``
     - 79.9
     - 35.7
   * - ``g_tag_group``
     - 77.9
     - 41.2
   * - ``g_queue`` (``clk_fab``)
     - 46.0
     - 42.2

At FF the entry gates' nets went from 191.8 to 24.4 ps. Every clock pin of
the final layout is now within the 60 ps limit at both corners in both
modes.

The clock slew check walks through the gates from ``CLK`` to ``GCLK``, so it
reads every net from each clock port to every sink. It reports the worst net
of each clock and scene with its driver and worst sink, and lists every net
over the limit in a second report. On release 2.0's final layout it reads
13,971 ``clk_core`` pins, where the old walk read 3,939, and fails on 113
gate nets at SS. ``make check-clock-slew`` reads the final layout and
``make check-clock-slew-cts`` the tree database on its global routes, which
*Verification* describes with their bad cases.

Mode nets
~~~~~~~~~

``test_mode`` drives the selects of the three root muxes, through their
select inverters, and the ``scan_out`` gates at three edges of the core.
``scan_en`` drives the test enables of the gates and the scan flops. Both
ports are held by case analysis in each mode, so the router's timer gives
their nets no slew and repair passes them over, while the sign-off timer
reads their full slew at the far pins against the 320 ps limit. Release
2.0 repaired ``test_mode`` in the ECO stage alone, and its net reached the
``clk_core`` root mux 0.035 ps under the limit in sign-off.

The tree stage now builds the trees of both ports once the root muxes and
their select inverters stand where they stay, with ``repair_mode_nets`` in
``flow/clock_nets.tcl``. It lifts the case analysis on ``test_mode`` and
``scan_en`` and holds every other net while it repairs, so only the mode
nets' own buffers change and no functional path is timed by the shift
clock. The ECO stage repeats the same repair on the routed wires after its
normal electrical repair. On the release 2.1 layout ``test_mode`` reaches
``u_clk_core_mux.u_mux/B2`` at 199.3 ps, 37.7% under the limit, and the
worst ``scan_en`` pin, the ``SE`` pin of the gate of ``g_entry[47]``, reads
261.0 ps, 18.4% under it (*Electrical room* in *Timing*).

Spare cells
-----------

A late functional change must be possible as a metal-only ECO, in which every
cell keeps its master and its place, fill included, and only wires and vias
change. The layout therefore carries spare cells in clusters on a 25 um grid
over the standard-cell area. The grid starts half a pitch inside the core, and
each cluster takes the nearest legal spot within 5 um of its grid point, clear
of the macros and their halos, the channel mouths, the taps and the M5 straps,
under which the via stacks from the rails take the M3 and M4 tracks that an
ECO needs. Points inside the macro row or its halo find no spot and get no
cluster. The clusters are placed and fixed in the floorplan stage, before
global placement, so the placer flows around them.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - cell
     - count
     - master
   * - scan flop
     - 2
     - SDFHx1_ASAP7_75t_R
   * - clock gate
     - 1
     - ICGx1_ASAP7_75t_R
   * - inverter
     - 4
     - INVx1_ASAP7_75t_L
   * - buffer
     - 2
     - BUFx2_ASAP7_75t_L
   * - NAND2, NOR2
     - 3, 3
     - NAND2x1_ASAP7_75t_L, NOR2x1_ASAP7_75t_L
   * - AOI22, OAI22
     - 2, 2
     - AOI22x1_ASAP7_75t_L, OAI22x1_ASAP7_75t_L
   * - AO22, XOR2
     - 1, 1
     - AO22x1_ASAP7_75t_L, XOR2x1_ASAP7_75t_L
   * - tie-low
     - 2
     - TIELOx1_ASAP7_75t_L

A cluster is four rows, 2.7 by 1.1 um: the two flops in the first, the gate,
the XOR, one AOI22 and the AO22 in the second, the OAI22s, the other AOI22 and
the NAND2s in the third, and the NOR2s, inverters, buffers and tie cells in
the fourth. The logic gates and buffers are LVT, because a metal-only ECO cannot
change a master later and an RVT gate with its detour would not fit the
tightest paths (see below). The flops and the gate are RVT like the design's.
The layout has 32 clusters, 736 cells and 90.0 um2, which is 1.0% of the
standard-cell area and 0.36 points of utilization. No row site is more than
27.0 um of Manhattan distance from a cluster's centre. The floorplan stage
fails if one is more than 30 um away.

Every input of a cluster, the flops' clock pins included, is tied low, and
every output is left open, so the spares draw no clock power and stand in no
scan chain. Two tie cells serve a cluster, one for each pair of rows, because
its 51 input pins on one cell read up to 46.2 fF at SS against the cell's
46.1 fF limit. The tie cells are LVT because the placement's tie repair splits
every RVT tie cell's fanout. The spare logic cells and the tie nets are don't-touch, so no
repair moves or resizes them. The spare flops are left free, because a
don't-touch flop stops the tree builder. Every spare's name starts with
``spare_`` and gives its cluster (``spare_x3y1_nand_2`` is the second NAND2 of
the cluster in the fourth column and second line of the grid), and every
script that walks flops, clock gates or clock nets by master leaves
``spare_*`` out: scan stitching and its domain trace, the floorplan check's
chain count, the tree stage's clock-gate swap and gate buffers, and the
hold-fix report's area. No sign-off check needs a list of the spares: the
structure, equivalence, crossings, LVS and DRC checks pass with them as they
are.

In an ECO a spare gate takes its inputs by cutting the pin's branch of the
tie net and routing the new net to it. Unused inputs stay tied. A spare flop
gets its clock from the nearest leaf net of the domain that it needs, and its
``SE`` and ``SI`` stay tied low, so the ECO's notes must say that it is not
scanned. The spare clock gate takes ``CLK`` from a leaf net and ``ENA`` from
logic, keeps ``SE`` tied, and drives its flops from ``GCLK``. Cells draw on
M1 and the layers below it, and the signal routes use V1 and M2 to M7, so a
metal-only change may touch V1 to V6 and M2 to M7. M1, V0 and everything
below stay as they are, and so do the rails and straps, and M8 and M9, which
the block leaves to the chip.

Release 1.4 took the spares of cluster x4y0 for ECO 1 (*ECO 1*). Releases
2.0 and 2.1 have that change in the RTL, so all 32 clusters are untouched,
and ``make check-spares`` holds each of the 736 spare cells to the master,
place and orientation that the floorplan gave it.

A spare gate with its detour costs more than the tightest paths have. The
grade timing report puts the nearest cluster's NAND2, with its other input
held at 1, ahead of the worst end of each ``clk_core`` path class in turn,
and reads the slack before and after on placement-estimated wires. A class
whose slack turns negative cannot take even one spare gate at that grade, so
an ECO there needs its logic moved to a register boundary. The worst end of
a class need not be the one farthest from a cluster, and a change may land
at any end, so the report also tries the spare on every SRAM read end under
``SPARE_TRIAL_SLACK`` (100 ps, above the largest spare cost measured,
85.4 ps). ``make report-grade-timing`` reads the final layout, and ``make
report-grade-timing-tree`` the tree database on its global routes. The path
classes are defined once, in ``flow/path_classes.tcl``, which placement
reads as well.

Spare fit at placement
~~~~~~~~~~~~~~~~~~~~~~

A spare gate goes between an end's last gate and its flop, so where the two
stand together the detour is about twice the distance to the cluster. On
release 2.0 the worst SRAM read end, the parity event flop behind the tail
tables (``u_core.ev_parity``), stood 16.5 um from the nearest cluster, and
its 33.0 um detour took the class from +41.3 to -26.4 ps at 0.800 ns.

Detailed placement now moves the ends of the SRAM read and other classes
(``SPARE_FIT_CLASSES``) that have less than ``SPARE_FIT_SLACK`` (100 ps) of
setup at 0.800 ns with ideal clocks. Each such flop goes beside the cluster
nearest its last gate, and legalization then gives it a site there. The
spare trials cost about 1.3 ps for every micron of detour
(``SPARE_DETOUR_COST``), so a flop that stood 10 um from its nearest cluster
saves 20 um of detour, or about 26 ps. A move stands only where the worst
path into or out of the flop loses less than that saving and still meets
timing, because a flop far from its last gate or its loads can lose more in
its own paths. On the release layout 183 of the 186 candidate ends moved
(*Run 022: release 2.1*). With a threshold of 60 ps only the parity event
flop moved, and the flush data registers, 28 um of detour from a cluster,
lost their whole slack to a spare (+60.5 to -0.0 ps).

Spare fit of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~

The table gives each class's worst end at 0.800 ns on the final layout of
commit a296da8, without and with the spare, beside release 2.0's on the
final layout of commit 1fa07b2 (``make report-grade-timing``,
placement-estimated wires, *Run 022: release 2.1*).

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - class
     - release 2.0 (ps)
     - with the spare
     - release 2.1 (ps)
     - with the spare
   * - prim_ready decode
     - +34.6
     - -16.7
     - +31.3
     - -18.3
   * - SRAM read
     - +41.3
     - -26.4
     - +59.6
     - +24.0
   * - SRAM write
     - +40.0
     - -45.3
     - +42.8
     - -10.2
   * - tag match and hit select
     - +44.6
     - -40.7
     - +58.6
     - -14.5
   * - tail read and entry encode
     - +22.3
     - -56.0
     - +34.1
     - -44.0
   * - write-out and records
     - +30.3
     - -13.3
     - +35.0
     - -17.6
   * - primitive input
     - +32.2
     - -49.2
     - +45.7
     - -38.3
   * - other
     - +29.9
     - +7.4
     - +53.9
     - +41.7

At 0.800 ns the SRAM read class now takes a spare gate. Its worst end is
still ``u_core.ev_parity``, which goes from +59.6 to +24.0 ps with 8.4 um of
detour, and every SRAM read end under 100 ps takes one, the lowest with
+24.0 ps. The other paths take one at ``u_core.prims_q[31]``, from +53.9 to
+41.7 ps with 2.6 um. The six remaining classes do not take one at
0.800 ns, as on release 2.0. At 0.889 ns every class takes one, the tail
read and entry encode with the least room (+45.0 ps with the spare) and the
primitive input next (+50.7 ps).

After the tree, on the global routes at 0.800 ns (``make
report-grade-timing-tree``), the SRAM read class goes from +40.2 to +5.3 ps
at ``u_core.ev_parity``, and +5.3 ps is the lowest of its 127 ends under
100 ps. The other paths go from +39.3 to +18.2 ps (``u_core.prims_q[9]``).
The tag match class takes one there too, from +52.2 to +34.6 ps, but not on
the final layout. The tree database is the first in the flow on which the
fit is read with the clocks propagated.

ECO 1
-----

ECO 1 is the first functional change after release 1.3. A driver that saves
and restores the register map writes every address, the read-only ones too,
and release 1.3 answered each such write with ``apb_pslverr``. With ECO 1 a
write to ``ID``, ``STATUS``, ``PRIM_COUNT``, ``LINE_COUNT`` or
``STATE_COUNT`` is ignored and completes with ``apb_pslverr`` low, and it
sets a new event, ``RO_WRITE`` (``EVENTS`` bit 9), whose enable is
``IRQ_ENABLE`` bit 9 and which ``apb_irq`` includes. ``ID`` reads
0x544C_5702, where release 1.3 read 0x544C_5701. An unlisted or unaligned
address still answers with ``apb_pslverr``, and nothing else changes, the
timing of every transfer included. *Registers* in the interface gives the
whole map.

The change lies in ``tlw_apb_regs`` on ``pclk``. ``RO_WRITE`` is raised by the
write in the ``pclk`` domain, so it needs no crossing. No port is added, and
no ``clk_core`` or ``clk_fab`` path changes.

Release 1.4 made the change as a metal-only ECO on the release 1.3 layout, as
the subsections below describe. Release 2.0 takes it into the RTL.
``tlw_apb_regs`` and the event count in ``tlw_pkg`` carry it, ``EVENTS`` bit 9
and ``IRQ_ENABLE`` bit 9 are ordinary flops on the scan chains, and the bench
is release 1.3's bench with ECO 1's change to it. The sign-off benches of
both grades run its ``registers`` test beside ``errors``, and ``make sim``
runs it as a run of its own. ECO 1's patch files, its base digest, its two
sign-off configurations (``jwaneng_tlw_eco1`` and ``jwaneng_tlw_eco1_1250``)
and its CI entry were retired with commit 5c8f3fd.
Release 1.4 stays buildable from commit c6ac634. The metal-only procedure
stays in ``eco/`` for the next change and now takes the ECO's name
(*Metal-only procedure* below).

Gate-level patch
~~~~~~~~~~~~~~~~

No step of the flow derives a gate-level patch from an RTL change. The
patched RTL was synthesized with the released script, and the difference in
the cones of the changed registers (``apb_pslverr``, ``apb_prdata`` bits 0, 1
and 9, ``apb_irq`` and the two new bits) was written as a list of pin moves
on spare and existing cells.

Every spare came from cluster x4y0, at about x 110 to 113 um and y 13.5 to
14.7 um near the south edge, whose neighbours within 8 um are all ``pclk``
registers. Cluster x4y1 is nearer to the ``EVENTS`` flops, but it sits among
the FIFO's input stage registers on ``clk_core``. A patch with wiring there
moved ``clk_core`` endpoints by up to 5.4 ps, more than the 1 ps that the
endpoint check allows, while the patch on x4y0 moved none by more than
0.76 ps (*Run 016: ECO 1 and release 1.4*).

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - cluster
     - cell
     - function
   * - x4y0
     - ``spare_x4y0_nand_1``, ``spare_x4y0_nor_1``
     - strobe of a write to a read-only register in its access phase, from
       the access, write and read-only decode nets
   * - x4y0
     - ``spare_x4y0_flop_1``
     - ``EVENTS`` bit 9 (``RO_WRITE``), clocked by ``clknet_leaf_7__13450_``
   * - x4y0
     - ``spare_x4y0_nand_2``
     - keeps ``RO_WRITE`` unless a write to ``EVENTS`` has bit 9 set
   * - x4y0
     - ``spare_x4y0_inv_1``
     - true value of ``RO_WRITE`` from the flop's ``QN``
   * - x4y0
     - ``spare_x4y0_aoi_1``, ``spare_x4y0_nor_2``
     - next state of ``RO_WRITE`` (set by the strobe, kept, or cleared by
       write-one), and its synchronous reset from the ``pclk`` reset net
   * - x4y0
     - ``spare_x4y0_flop_2``
     - ``IRQ_ENABLE`` bit 9, clocked by ``clknet_leaf_3__13450_``
   * - x4y0
     - ``spare_x4y0_inv_2``
     - ``apb_pwdata[9]`` inverted
   * - x4y0
     - ``spare_x4y0_ao_1``, ``spare_x4y0_nor_3``
     - next state of ``IRQ_ENABLE`` bit 9 (load on a write to ``IRQ_ENABLE``,
       else hold), and its reset
   * - x4y0
     - ``spare_x4y0_aoi_2``, ``spare_x4y0_inv_3``
     - next state of ``apb_irq``, the old term ORed with the next
       ``RO_WRITE`` ANDed with its next enable
   * - x4y0
     - ``spare_x4y0_oai_1``, ``spare_x4y0_inv_4``
     - read value of bit 9 under the ``EVENTS`` and ``IRQ_ENABLE`` decodes
   * - x4y0
     - ``spare_x4y0_oai_2``
     - read data bit 9, the old bit ORed with that value. It serves as a NAND2,
       with both pins of each pair on one net.
   * - x4y0
     - ``spare_x4y0_xor_1``
     - read data bit 0, the old bit XOR the ``ID`` decode
   * - x4y0
     - ``spare_x4y0_nand_3``
     - read data bit 1, the old bit OR the ``ID`` decode

Bits 0 and 1 of the read data needed no new decode. Only ``ID`` drives its
decode net, and release 1.3's ``ID`` reads bit 0 high and bit 1 low, so XOR
with the decode clears bit 0 and OR sets bit 1 for ``ID`` alone.

Existing cells kept their masters and places and took new inputs. The AO32
of ``apb_pslverr``'s next state took the unmapped decode in place of its old
error term, so a write to a read-only register no longer raises it. The AO32s
of ``apb_prdata[0]``, ``[1]`` and ``[9]`` took the new read values, and the
``apb_irq`` flop took its new next state.

In all the patch moved 65 pins and changed the pins of 42 nets. Of these
nets 18 were new, and 17 gained pins: the decode and strobe nets that the
patch taps, the buffered net of ``apb_pwdata[9]``, the ``pclk`` reset net
``net1465`` and the two ``pclk`` leaf nets. Six lost pins (the old D terms of
``apb_pslverr`` and ``apb_prdata[0]``, ``[1]`` and ``[9]``, and two tie
nets). The old D net of ``apb_irq`` lost the flop's ``D`` and gained the
interrupt's term. The patch file listed each of these nets with its kind, and
the script that applies a patch fails when the moves change any other set.

The spare SDFHx1 has only a ``QN`` output. Both new flops took their true
next state on ``D``, and the logic read ``QN``, through an inverter where it
needed the true value. Their ``SE`` and ``SI`` stayed on the cluster's tie
cell, so in release 1.4 ``spare_x4y0_flop_1`` and ``spare_x4y0_flop_2`` were
not scanned. In ``scan_shift`` they were clocked by ``scan_clk`` through the
``pclk`` tree, and their paths were timed there like every other path.

Routing and layers
~~~~~~~~~~~~~~~~~~

Only wires and vias on V1 to V6 and M2 to M7 changed, the layers that
*Spare cells* allows. The bottom enclosure of a V1 via sits on an M1 pin, so
M1 is held to the same list of changed nets as the routing layers. No cell
was added, removed, moved or resized, fill included.

The flow's incremental global and detailed route cannot keep the other nets
as they are, because the router also moves neighbours and clock trunks
whatever their wire type. On the release 1.3 layout two to four delay cells
routed that way moved the router's worst setup from +15.1 to +3.9 ps (*Run
015: ECO-ready layout, a short clock trunk, and release 1.3*). A metal-only
ECO is therefore routed in three steps.

1. ``eco/apply.tcl`` moves the pins on the released final DEF. A net that
   only gains pins keeps every wire and later gets a branch to its new pins,
   so a tapped clock or decode net keeps its route and its coupling. Every
   other changed net loses its wires.
2. ``eco/route.tcl`` reads that DEF in a scratch session, turns every other
   net into special wiring with its shapes held, and routes the changed nets
   around them.
3. ``eco/splice.py`` copies the wiring of the changed nets alone from the
   scratch session into the patched DEF, and fails if a net connects other
   pins there.

ECO 1's two new sinks loaded two ``pclk`` leaf nets, which moved ``pclk``
skew and the clock-pin slew of those nets a little. The clock slew check read
the ECO layout as well, because the worst clock-pin slew at SS on the release
1.3 layout was 54.6 ps against the 60 ps limit (*Run 015*).

Sign-off
~~~~~~~~

Release 1.4 was signed off by two configurations on the one ECO layout,
``jwaneng_tlw_eco1`` at 0.889 ns and ``jwaneng_tlw_eco1_1250`` at 0.800 ns.
They kept the base's limits and added a ``[frozen]`` table that started from
the final DEF of release 1.3, because the sign-off tools cannot read the
router's database. The table kept the ports, the base layers, the placement,
the pins and their order, the outline and the clock tree, and its exceptions
named the two used spare flops and the 42 changed nets. The goals were no
cell added, removed, moved or resized, and at most 42 nets rerouted. The
equivalence check compared the ECO netlist with the synthesized patched RTL,
and the bench, coverage and mutants ran on the patched copies of ``rtl/`` and
``tb/``.

A metal-only ECO has own checks of what the sign-off runs do not measure,
each with a test on a bad case that it must reject.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - check
     - what it reads
     - bad case that must fail
   * - ``check-base-digest``
     - the released final DEF and netlist as rebuilt, against
       ``eco/base.sha256``
     - ``test-check-base-digest``: a copy of the DEF with one line added
   * - ``check-eco-endpoints``
     - every ``clk_core`` and ``clk_fab`` endpoint, setup at SS and hold at
       FF under the constraints of both grades, on the base and the ECO
       layout with the same timer. It fails on a move of more than 1 ps.
     - ``test-check-eco-endpoints``: the ECO routed again with the
       ``clk_core`` leaf net whose driver stands nearest to a cell of the
       patch left free, a net found by query on the patched layout
   * - ``check-eco-nets``
     - the nets that the frozen check of each ECO sign-off run finds
       rerouted, against the patch's list by name
     - ``test-check-eco-nets``: the patch's list without its first net

The base's own layout and simulation checks ran again on the ECO layout of
release 1.4, its views and netlist and the patched sources. The floorplan
check and the tree-stage check were left out, because the ECO layout kept the
placement and the tree database of release 1.3, which the frozen check held.

Metal-only procedure
~~~~~~~~~~~~~~~~~~~~

``make metal-eco ECO=name`` builds an ECO from its own files: the patch and
the RTL and bench patches under ``eco/NAME/``, its design file, its frozen
check and the sign-off configurations of both grades. Its results go under
``build/NAME/``, and ``make eco-signoff ECO=name`` runs both sign-offs. The
files, targets and variables are listed in ``eco/README.rst``. Without a name
every ECO target stops with a message.

``make signoff`` ends by writing the digest of the released final DEF and
netlist to ``eco/base.sha256`` (``make base-digest``), and the release commits
it. An ECO's patch is applied only when make has rebuilt the released layout
to that digest.

The procedure was last run for ECO 1 on release 1.3 (*Run 016*). Commit
b8d2331 replayed it in its generic form on the release 1.3 layout, with ECO
1's files read from outside the tree. The final DEF came out byte-identical
to that of the release 1.4 build, the worst endpoint moved by 0.758 ps in
setup and 0.261 ps in hold, and 42 nets were listed and 42 rerouted. Its own
tests failed on their bad cases: the query freed
``clknet_leaf_47_clk_core_trunk_net_2``, which moved 212 endpoint readings by
more than 1 ps. The procedure has not run on release 2.0 or 2.1, since no ECO
exists on either.

Power grid
----------

Signals are routed on M1 to M7. The grid has M1 and M2 rails and straps on M5,
M6 and M7, and the block's supply pins are the M7 straps. The macros' supply
pins on M4 are joined from the M5 straps.

Static IR drop is held to 3% of the supply on each rail, which is 21 mV at the
typical 0.7 V, counted from the block's pins. The analysis takes 2 mW for
each macro (20 mW for the ten), which is an estimate since the kit's macros
have no power data. The chip's drop up to the block's pins comes on top of
this share.

Power
-----

Release 2.0 is a new layout of the RTL with ECO 1 in it, made to draw less
power in the standard cells. The figure is ``power_mw - macro_power_mw`` of
the sign-off power check, which runs at TT with the activity of the
``workload`` testbench run. The macros are left out, because their power
rests on the kit's typical-only views and moves with the layout only by a
few microwatts, in the switching of the nets that they drive. Release 1.4
drew 20.098 mW in the standard cells at 0.889 ns and 21.917 mW at 0.800 ns
(*Run 016: ECO 1 and release 1.4*). Release 2.0 must draw at least 15% less,
at most 17.1 and 18.6 mW, and keep every margin of release 1.4. Both sign-off
configurations carry the figure as a goal. The macro power is held to at
most the starting layout's (63.123089 and 67.173034 mW) and the workload to
its length (36,675.811 and 34,565.811 ns), so that a lower figure can only
come from the cells.

Release 2.1 must keep release 2.0's figures. Its own goals are release 2.0's
standard-cell power plus 0.3 mW, about 2%, which makes 14.27 and 15.46 mW,
and its macro power plus 0.01 mW (63.133 and 67.183 mW), because repair of
the loads on the SRAM outputs moves their switching by a few microwatts. The
workload keeps release 2.0's length. The locked limits of both grades now
carry the 15% target of release 2.0, 17.1 and 18.6 mW, as the goal
``std_cell_power_mw``, which the project's own configurations cannot
loosen.

``make report-power`` sums the power table of a sign-off run by cell class,
by unit and by register group, and its classes must add up to the sign-off
figure within 0.1%. Clock cells are found by tracing the netlist from the
clock ports, and a flop counts as gated when a clock gate lies on its clock
path.

Starting layout
~~~~~~~~~~~~~~~

The starting layout is the RTL of commit 5c8f3fd, ECO 1 included, built by
the flow of release 1.4 (*Run 017: starting layout and clock gating*). Its
standard cells draw 19.900 mW at 0.889 ns and 21.701 mW at 0.800 ns.

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - 0.889 ns (mW)
     - 0.800 ns (mW)
     - share at 0.889 ns
   * - flops on a free clock
     - 8,521
     - 10.798
     - 11.832
     - 54.3%
   * - clock buffers, inverters and muxes
     - 799
     - 5.252
     - 5.758
     - 26.4%
   * - data buffers, inverters and ties
     - 12,450
     - 2.181
     - 2.329
     - 11.0%
   * - data gates
     - 22,579
     - 1.271
     - 1.352
     - 6.4%
   * - flops behind a clock gate
     - 4,224
     - 0.147
     - 0.156
     - 0.7%
   * - hold-fix cells
     - 5,387
     - 0.146
     - 0.159
     - 0.7%
   * - clock gates
     - 64
     - 0.105
     - 0.115
     - 0.5%
   * - spare, tap, fill and decap cells
     - 336,766
     - 0.000
     - 0.000
     - 0.0%
   * - total
     - 390,790
     - 19.900
     - 21.701
     - 100%

More than half of it is drawn by the flops on free clocks. A flop takes most
of its power in the internal power of its clock pin, at every edge whether
its data changes or not, about 1.3 uW at 0.889 ns. The 4,224 combine tails,
which have had a gate per entry since the first layout, draw 0.03 uW each.
The clock tree that drives the free flops takes another quarter.

The table gives the largest register groups on free clocks at 0.889 ns. The
duty of a free group is a lower bound on how often it needs the clock: the
highest toggle rate of any of its outputs over the rate of its clock's edges.

.. list-table::
   :header-rows: 1

   * - register group
     - flops
     - power (mW)
     - duty
   * - ``u_core.u_line_writeout.slot_data_q``
     - 1,536
     - 1.977
     - 0.75%
   * - ``u_core.u_combine_match.tag_bin_q``
     - 704
     - 0.883
     - 0.34%
   * - ``u_core.u_line_writeout.slot_link_q``
     - 576
     - 0.768
     - 0.71%
   * - ``u_core.u_line_writeout.slot_line_q``
     - 576
     - 0.752
     - 1.01%
   * - ``u_fifo.queue`` (``clk_fab``)
     - 512
     - 0.632
     - 8.08%
   * - ``u_core.u_line_writeout.buffer_word_q``
     - 384
     - 0.557
     - 29.7%
   * - ``u_core.u_line_writeout.delay_request_q``
     - 198
     - 0.270
     - 23.5%
   * - ``u_fifo.stage_data``
     - 128
     - 0.230
     - 36.2%
   * - ``u_core.u_state_log.send_q``
     - 168
     - 0.211
     - 0.99%
   * - ``u_apb.u_config_sync.recv_data``
     - 150
     - 0.204
     - 0.005%
   * - ``u_core.u_line_writeout.slot_first_q``
     - 120
     - 0.156
     - 0.35%
   * - ``u_core.u_line_writeout.slot_last_q``
     - 120
     - 0.153
     - 0.40%

The write-out slots, the tag bins and the FIFO's read-ahead entries hold
4,144 flops and 5.32 mW. A slot or a tag is loaded in about 1 to 2% of
cycles and a read-ahead entry in about 18% (the duties of their gates below),
so these are the groups we gated. Groups with a duty near 30%, such as the
write-out's buffered words and the FIFO's staged data, are loaded too often
for a gate to pay. The smaller groups with a low duty, such as the state
log's waiting line and the configuration copy, stay on free clocks in this
release.

Clock gates
~~~~~~~~~~~

Four new families of clock gates clock these groups. Each gate is a
``tlw_clock_gate``, the kit's integrated gate, whose enable is the group's
load condition and whose test enable is ``scan_en``, so that its flops shift
in ``scan_shift``. The gated registers are declared inside their gate's
generate block and only read out into the arrays, because the sign-off RTL
check took arrays written from generate blocks for memories.

.. list-table::
   :header-rows: 1
   :widths: 22 7 12 25 8 10 16

   * - family
     - gates
     - flops a gate
     - enable
     - duty
     - saving (mW)
     - enable slack at 0.800 ns (ps)
   * - ``u_core.u_line_writeout.g_slot_request``
     - 24
     - 58 (first, last, line, link)
     - a request enters the queue at this slot
     - 1.59%
     - 1.635
     - +137.2
   * - ``u_core.u_line_writeout.g_slot_data``
     - 24
     - 64
     - the slot's capture, the cycle after its line store read
     - 1.59%
     - 1.760
     - +236.2
   * - ``u_fifo.g_queue`` (``clk_fab``)
     - 8
     - 64
     - a word from the macros lands in this read-ahead entry
     - 18.2%
     - 0.273
     - +190.2
   * - ``u_core.u_combine_match.g_tag_group``
     - 16
     - 44 (four entries of 11)
     - a miss installs a tag in one of the four entries
     - 1.73%
     - 0.803
     - +62.0

The duty is the mean probability that a gate's ``ENA`` is high over the
workload at 0.889 ns. The saving is the power of the gate cells, their gate
buffers and their flops against the same register bits before gating, at
0.889 ns, with the ICGx8DC gates and gate buffers that the release keeps.
For the first three families it comes from
``make report-gates`` on the first gated layout (commit 8375e35) against the
starting layout. The tag bins were gated
later (commit 17e921d), and their row is summed the same way from the power
table of that layout's sign-off run at 0.889 ns (both in *Run 017*). The
enable slack is each family's worst enable setup at SS in the 0.800 ns
sign-off run of release 2.0 (``make report-gate-slack``, *Run 020: release
2.0*), where the worst enable hold at FF is +110.9 ps. The FIFO's gates run
on ``clk_fab`` at 1.0 ns. The 64 entry gates of the combine tails are as
before (66 flops each, duty 0.59%, worst enable +168.5 ps).

The first gated layout, with the slots and the FIFO entries, drew 14.899 mW
at 0.889 ns against 19.900 mW. The sequential power fell from 10.945 to
6.892 mW, the clock power from 5.348 to 4.619 mW and the combinational power
from 3.607 to 3.388 mW (*Run 017*). That is more than the families' own
3.668 mW, because the load multiplexers that the gates replaced and the
clock tree above the gated flops went as well.

A gate's latch samples its enable at the rising edge at the gate, which comes
earlier than the edge at its flops by the delay of the gate and its buffer,
about 80 ps in the router's timing of the release 2.0 layout. An enable therefore
has less time than a data path to the same flops. ``make
report-gate-enables`` times every enable at 0.800 ns after the tree stage and
on the final layout, and ``make report-gate-slack`` reads each family's
enable setup at SS and hold at FF from a sign-off run. The tag bins' enables
are the tightest, because they come from the miss decode. On the release
2.0 layout they read +54.0 ps after the tree stage and +55.3 ps routed on
the router's timer, and +62.0 ps in sign-off. On the release 2.1 layout the
worst enable of the 136 gates reads +94.4 ps routed on the router's timer at
0.800 ns (*Run 022: release 2.1*).

No enable has a reset term. None of the four gated groups has a synchronous
reset or clear, since its contents are only read under state that is reset
on a free clock: a slot while the queue's count covers it, a read-ahead entry
while the FIFO's queue count covers it, and a tag while its valid bit is set.
A gated flop with a synchronous reset would need its gate opened by the reset
as well, or a reset that found the gate closed would be lost.

The port registers stay on free clocks. Port budgets count from the mean
clock arrival at the registers, and a gated register is clocked later by its
gate and buffer. ``axi_awready`` and ``axi_wready`` drive load enables
directly, and as gate enables they would have to arrive about 80 ps earlier
within their 520 ps.

The RTL instantiates ``ICGx1_ASAP7_75t_R``. The tree stage swaps every gate
but the spare for ``ICGx8DC_ASAP7_75t_SL`` and splits each gate's flops by
location into groups of at most ten, each behind a ``BUFx12f_ASAP7_75t_SL``
gate buffer at its centroid (``GATE_GROUP_SIZE`` 10). *Clock tree* gives the
reasons.

Clock tree power
~~~~~~~~~~~~~~~~

Once most large groups were gated, the clock buffers, inverters and muxes
drew 4.39 mW of 14.90 mW on the first gated layout, second only to the free
flops. *Run 018: clock tree power* measured where the clock power of the
layout of commit 17e921d goes and tried seven settings of the tree stage. The
gates' clock pins and the leaf buffers that serve them were the largest share
that the tree could change. ICGx5 gates, with a 2.35 fF clock pin against the
6.39 fF of every DC gate, and four gate buffers a gate in place of eight took
the clock power at TT from 4.558 to 3.593 mW on the router's extraction and
the hold-fix area from 4.76% to 3.91%. A lower leaf slew aim, leaf clusters
of 64 flops and stronger gate buffers each gained less or cost setup or slew.

The ICGx5 tree went into the flow at commit 9f26453 and came out again at
commit 1fa07b2. The record runs of commit c54a242 on its layout read
63.125688 and 67.175804 mW in the macros, against the starting layout's
63.123089 and 67.173034 mW. Repair on the new tree had resized the first
gates behind the SRAM outputs (176 of the 218 loads that changed went from
AO221x2 to AO221x1), and the outputs' switching rose by 2.6 and 2.8 uW. The
macro goal exists so that a lower standard-cell figure can only come from the
cells, and we kept it. The release has the ICGx8DC gates with one gate buffer
per ten flops, the tree of the layout of commit 17e921d. Its sign-off runs
read 13.974 and 15.164 mW in the standard cells and 63.122926 and
67.172869 mW in the macros (*Run 020: release 2.0*), so about 1 mW of clock
power is given up for the goal.

Size stage
~~~~~~~~~~

A size stage between the ECO stage and the final database gave data gates and
buffers narrower cells of the same function and threshold voltage where setup
kept 50 ps at 0.800 ns and hold at FF the flow's 10 ps. Spare, clock,
constant-net, port and hold-fix cells stayed as they were, and a read-back of
its result, with a bad case of its own, checked that (*Run 019: downsizing of
data gates and buffers*). On the layout of commit 8375e35 it resized 1,279
cells, after taking back 1,085 whose new wires had disturbed tight paths, and
saved 0.171 mW (0.5%) of an estimate at TT with every input at 0.1 toggles a
cycle. Hold at FF went from 15.0 to 14.6 ps. On the layout of commit 17e921d
it stopped after its route rounds, with two ends 0.003 and 0.006 ps worse
than its rules allow, and wrote no database.

We did not take it into the flow (commit ce38b66). Its saving is 0.5% of an
estimate, it reroutes data nets and lowers hold at FF, which a later
metal-only ECO relies on, and it could not finish on the gated layout. The
final database comes from the ECO stage as before.

Scan chains and hold
~~~~~~~~~~~~~~~~~~~~

Gating made scan shift costly in hold cells. With the chains stitched by
location, a shift hop from a flop on one gate buffer's net to a later-clocked
flop on another needed about one hold cell. The hold-fix area grew from 4.65%
of the standard cells on the starting layout to 6.4% with the slot and FIFO
gates and 7.83% with the tag bins, where 7,517 such hops took 7,831 cells.
The chains are now split into gated and free chains and reordered by clock
arrival at the tree stage (*Scan*). That took the hold-fix area to 4.76% and
the layout from 52,601 to 49,041 cells (*Run 017*), which the release 2.0
layout keeps (412.5 um2 in ``make report-hold-fix`` on the final layout of
commit 1fa07b2). On the release 2.1 layout ``make report-hold-fix`` counts
3,106 hold-fix cells of 236.3 um2, 2.76% of the standard-cell area, in 46,913
cells (*Run 022: release 2.1*).

Release 2.0 against release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures of release 2.0 come from its sign-off runs at both grades on the
one layout (*Run 020: release 2.0*), except the hold-fix area and the clock
tree, which come from the own checks on the same layout.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0, 0.889 ns
     - 2.0, 0.800 ns
     - 1.4, 0.889 ns
     - 1.4, 0.800 ns
   * - standard-cell power at TT (mW)
     - 13.974
     - 15.164
     - 20.098
     - 21.917
   * - clock, sequential, combinational (mW)
     - 4.488, 6.044, 3.442
     - 4.906, 6.594, 3.664
     - 5.467, 10.946, 3.686
     - 5.998, 11.990, 3.928
   * - macros (mW)
     - 63.123
     - 67.173
     - 63.123
     - 67.173
   * - worst setup at SS, both modes (ps)
     - +28.6 (``clk_fab``)
     - +28.6 (``clk_fab``)
     - +32.7 (``clk_fab``)
     - +19.9 (``clk_core``)
   * - worst ``clk_core`` setup at SS (ps)
     - +122.6
     - +33.6
     - +108.9
     - +19.9
   * - worst setup into the SRAMs at SS, an estimate (ps)
     - +126.7
     - +48.5
     - +131.4
     - +53.6
   * - worst hold at FF, both modes (ps)
     - +13.9
     - +13.9
     - +10.0
     - +10.0
   * - static IR drop
     - 2.41%
     - 2.52%
     - 2.41%
     - 2.52%
   * - ``clk_core`` insertion and skew at SS (ps)
     - 287.4, 40.5
     - same layout
     - 295.7, 62.7
     - same layout
   * - hold-fix area, utilization, placed cells
     - 4.76%, 54.0%, 49,041
     - same layout
     - 5.08%, 55.6%, 55,794
     - same layout

The standard cells draw 30.5% less than release 1.4's at 0.889 ns and 30.8%
less at 0.800 ns, against the 15% asked. ``clk_core`` gains 13.7 ps of setup
at both grades and hold at FF gains 3.9 ps. Two margins are smaller. The
worst setup of both grades is the ``clk_fab`` path from ``axi_wready`` to
``u_axi.axi_awvalid_q``, 4.1 ps short of release 1.4's, and the paths into
the SRAMs read 4.7 and 5.1 ps less, on the macros' estimated timing. Both
sign-off runs end in SIGNOFF PASS. The electrical check has the least room
on the ``test_mode`` net that the ECO stage repairs, whose slew at SS reaches
the ``clk_core`` root mux 0.035 ps under the 0.32 ns limit.

Release 2.1 against release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures of release 2.1 come from its record sign-off runs at both grades
on the layout of commit a296da8 (*Run 022: release 2.1*), except the clock
tree, the hold-fix area and the electrical room, which come from the own
checks on the same layout. Both runs end in SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.1, 0.889 ns
     - 2.1, 0.800 ns
     - 2.0, 0.889 ns
     - 2.0, 0.800 ns
   * - standard-cell power at TT (mW)
     - 14.115
     - 15.309
     - 13.974
     - 15.164
   * - macros (mW)
     - 63.123
     - 67.173
     - 63.123
     - 67.173
   * - worst setup at SS, both modes (ps)
     - +43.0 (``clk_fab``)
     - +31.2 (``clk_core``)
     - +28.6 (``clk_fab``)
     - +28.6 (``clk_fab``)
   * - worst ``clk_core`` setup at SS (ps)
     - +120.2
     - +31.2
     - +122.6
     - +33.6
   * - worst hold at FF, both modes (ps)
     - +14.7
     - +14.7
     - +13.9
     - +13.9
   * - static IR drop
     - 2.41%
     - 2.52%
     - 2.41%
     - 2.52%
   * - least slew room in the sign-off electrical check
     - 21.3% (``scan_en``)
     - same layout
     - 0.01% (``test_mode``)
     - same layout
   * - ``clk_core`` insertion and skew at SS (ps)
     - 263.6, 51.6
     - same layout
     - 287.4, 40.5
     - same layout
   * - hold-fix area, utilization, placed cells
     - 2.76%, 53.5%, 46,913
     - same layout
     - 4.76%, 54.0%, 49,041
     - same layout

The standard cells draw 0.141 and 0.145 mW more than release 2.0's, within
the 0.3 mW that the goals allow, and still 29.8% and 30.2% less than
release 1.4's. The power tables of the record runs put the cost in the
clock network (the gate drivers and the macro feed repeaters, about
+0.13 mW at 0.889 ns) and in the data buffers of the electrical margin and
the ``clk_fab`` repair (about +0.04 mW), less 0.02 mW in the clock gates. The
``clk_fab`` path gains 14.4 ps at both grades (*clk_fab margin* in
*Timing*). One margin is smaller. ``clk_core`` setup reads 2.4 ps less at
both grades, +31.2 ps at 0.800 ns on the path from
``u_core.u_combine_read.read_select[55]`` to
``u_core.u_entry_encode.bytes_q[7]``, which is now the worst setup of that
grade. The sign-off electrical check has its least room on ``scan_en`` at
the ``SE`` pin of a combine tails gate (0.2517 ns against 0.32 ns), where
release 2.0's was ``test_mode`` at the ``clk_core`` root mux, 0.035 ps
under the limit.

Timing
------

Setup is checked at SS, 0.63 V, 100 C. Hold is checked there and at FF,
0.77 V, 0 C, in both modes. Sign-off adds derates of 5% on cells and nets and
10% on the macros, which have only a typical timing view. Figures on paths
through a macro are therefore estimates.

The block is one flat level, so no path is split between levels of a
hierarchy and there is no flat timing across a hierarchy to check. The
sign-off command times the flat layout directly, with parasitics extracted
from it.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - clock
     - mode
     - setup uncertainty (ps)
     - hold uncertainty (ps)
   * - clk_core
     - func
     - 27
     - 8
   * - clk_fab
     - func
     - 30
     - 8
   * - pclk
     - func
     - 30
     - 8
   * - scan_clk
     - scan_shift
     - 30
     - 8

Port delays count from the mean clock arrival at the block's registers.
Inputs are driven by a BUFx2_ASAP7_75t_R, and outputs see 4 fF, or 8 fF on the
AXI pins. The last column is what a path inside the block has left after the
outside delay and the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 34 14 16 16 20

   * - ports
     - clock
     - input (ps)
     - output (ps)
     - inside (ps)
   * - ``prim_valid``, ``prim_data``
     - clk_core
     - 355
     -
     - 507
   * - ``prim_ready``
     - clk_core
     -
     - 355
     - 507
   * - ``axi_*`` inputs
     - clk_fab
     - 450
     -
     - 520
   * - ``axi_*`` outputs
     - clk_fab
     -
     - 500
     - 470
   * - ``apb_*``
     - pclk
     - 5,000
     - 5,000
     - 4,970

Outputs come from flops next to their pins, and inputs are registered there,
with two exceptions. ``axi_awready`` and ``axi_wready`` drive load
enables directly, and ``prim_valid`` and the box bits also feed the
``prim_ready`` flop within the same 507 ps. The targets give no budget for
``prim_ready``, and we constrain it like the primitive inputs. ``test_mode``
and ``scan_en`` are held constant in each mode, and the scan ports are timed in
``scan_shift`` only.

Hold buffers and delay cells must stay under 8% of the standard-cell area,
about 520 um2 at the estimate above. A script on the routed database reports
this area by what each buffer serves (a domain pair, a macro pin or a scan
segment). SLVT cells may be at most 28% of all cells.

Hold at FF must be at least +10 ps in both modes, because the chip's flat
timing reads hold inside a block 4 to 6 ps worse than the block alone. The
ECO stage on the routed layout repairs hold to a 15 ps margin, since the
router's extraction read release 1.2's worst hold end 1.3 ps above the
sign-off run, and it puts a delay cell ahead of every end still under 12 ps
whose setup slack has 60 ps of room for it.

Electrical room
~~~~~~~~~~~~~~~

Every net must keep 10% of room under its slew and capacitance limits at SS
in both modes. The slew limit is the SDC's 60 ps on clock pins and the
Liberty ``max_transition`` elsewhere (320 ps on the mode nets), and the
capacitance limit is the driver's Liberty ``max_capacitance``. A clock net
may therefore reach 54 ps and a mode net 288 ps. The room covers the
difference between the timers. On release 2.0 the router's extraction read
the ``test_mode`` net at the ``clk_core`` root mux at 309.3 ps, while the
sign-off run found it 0.035 ps under its limit, about 11 ps more.

Electrical repair after the tree, on the global routes and in the ECO stage
keeps 12% of room (``ELECTRICAL_MARGIN``), and so does the repair of the mode
nets (*Mode nets* in *Clock tree*), so that the extracted wires still leave
10%. The repairs leave clock nets alone, so the ECO stage first gives each
routed clock net with less than 12% of room the next larger clock buffer as
its driver, and where that driver is already ``BUFx16f`` it moves half of
the net's loads, split by location, to a copy of the driver at their
centroid. On release 2.2 one leaf net of nine tag group gates was split so,
after it read 54.3 ps (9.5% of room) behind a ``BUFx16f``. ``make check-electrical-room`` reads the final layout with
``test_mode`` and ``scan_en`` free, as the sign-off timer reads them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure at SS
     - release 2.0
     - release 2.1
   * - nets under 10% of room
     - 117
     - none
   * - of which clock gate nets
     - 113, over the 60 ps limit
     -
   * - least room on any net
     - gate nets over their limit
     - 10.47%, 53.7 ps, a macro clock feed
   * - ``test_mode`` at ``u_clk_core_mux.u_mux/B2``
     - 3.3%, 309.3 ps
     - 37.7%, 199.3 ps
   * - ``scan_en``, least room
     - 1.2%
     - 18.4%, 261.0 ps

The other nets under 10% on release 2.0 were the tag group 5 gate net
(3.5%) and a second ``scan_en`` net (8.1%). The net with the least room on
release 2.1 is ``clknet_3_6_0``, the feed into the repeater of the odd line
store's write clock, and the next is the feed of ``u_tail_4x4`` at 14.6%
(51.2 ps) (*Run 022: release 2.1*).

``clk_fab`` margin
~~~~~~~~~~~~~~~~~~

The worst ``clk_fab`` setup path starts at ``axi_wready``, which drives load
enables directly. Its slack is the 1,000 ps period plus the capture clock's
early arrival, less the setup time, the 30 ps uncertainty, and the arrival
of the data, which is the reference clock arrival (late), the 450 ps input
delay and the data path. The reference is the register whose clock the
input budget counts from. On release 2.0, for example, the slack is
1,000 + 118.4 - 18.0 - 30 - (156.9 + 450 + 434.9) = +28.6 ps. The table
splits the path by term in the sign-off runs at SS, where release 2.1 reads
the same at both grades (*Run 022: release 2.1*). Release 1.4's path is read
on release 1.3's layout, which release 1.4 kept apart from ECO 1's nets.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - term (ps)
     - release 1.4
     - release 2.0
     - first layout of 2.1
     - release 2.1
   * - end
     - ``u_axi.outstanding[4]``
     - ``u_axi.axi_awvalid_q``
     - ``u_fifo.queue_count[3]``
     - ``u_axi.axi_awvalid_q``
   * - reference arrival, late
     - 147.7
     - 156.9
     - 167.6
     - 163.0
   * - data path
     - 431.4
     - 434.9
     - 427.9
     - 430.4
   * - capture arrival, early
     - 123.6
     - 118.4
     - 136.7
     - 137.8
   * - setup time
     - 31.7
     - 18.0
     - 34.0
     - 21.3
   * - slack
     - +32.7
     - +28.6
     - +27.2
     - +43.0
   * - clock term, capture less reference
     - -24.1
     - -38.5
     - -30.9
     - -25.2

Release 2.0 lost its 4.1 ps in the clock term, which fell by 14.4 ps. The
data path lost another 3.5 ps, and the smaller setup time of its end gave
back 13.7 ps. The AXI budgets
count from the mean ``clk_fab`` arrival at the registers, and that mean now
sits with the 512 flops of the FIFO queue behind their gates, which are
clocked later than the free capture registers of the AXI master. The
reference registers of release 2.0 and 2.1 are such gated queue flops.

Two fixes of the clock term were tried on the first layouts of release 2.1
and dropped. An early tap for the queue gates, their ``CLK`` taken from the
net above their leaf, clocked the queue flops 20 ps ahead of the free ones,
but the eight gate clock pins on that net made the free ``clk_fab`` flops
28 ps later, and the router's ``clk_fab`` setup stayed at +31.6 ps. A delay
buffer ahead of the 12 leaves of the 330 AXI input capture registers took
it to +40.4 ps with ``BUFx4``, but those leaf nets then read 66.9 and
62.3 ps at SS, over the 60 ps limit, and with ``BUFx12`` the gain was gone
(+29.4 ps).

The margin is instead provided in the data path. Setup repair after the
tree, on the global routes and in the ECO stage times ``clk_fab`` with
60 ps of setup uncertainty (``CLK_FAB_REPAIR_UNCERTAINTY``), 30 ps more than
the constraints, and reads the constraints again after. Repair stops 5 to
10 ps above its aim, and at 45 ps the AXI input paths kept only +26.7 ps.
On the release layout the router reads +38.2 ps and sign-off +43.0 ps at
both grades. The clock term there reads -25.2 ps, near release 1.4's, but
no setting of the flow holds it, and it read -30.9 ps on the first layout
of release 2.1.

Speed grade 1250
----------------

A faster grade runs ``clk_core`` at 0.800 ns (1.25 GHz). ``clk_fab``,
``pclk`` and ``scan_clk`` keep their periods, and every other target is the
same. One layout serves both grades, as parts are sorted by speed. It is
synthesized, placed, routed and repaired against the grade's constraints, and
both sign-off configurations time that one layout: ``jwaneng_tlw`` at
0.889 ns and ``jwaneng_tlw_1250`` at 0.800 ns.

The function does not change with the grade. The cycle counts of *Pipeline*
and the throughput goals hold in ``clk_core`` cycles, the supported
``clk_core`` range of *Resets* in the interface runs from 0.800 to 6.7 ns, and
the testbench's crossing, reset-handshake and clock-ratio runs take their fast
``clk_core`` period from the configuration. At 0.800 ns against a 7.9 ns
``clk_fab`` the ratio is 9.9, and the reset bounds are given there for it.

Three bounds of the functional constraints follow the ``clk_core`` period and
must be 800 ps in the grade's constraints, because a Gray step or a handshake
phase launched one ``clk_core`` cycle after another must not arrive ahead of
it (rule 1 of *FIFO reset handshake*).

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - bound
     - 0.889 ns
     - 0.800 ns
   * - ``set_max_delay`` from ``clk_core`` to ``clk_fab``
     - 889 ps
     - 800 ps
   * - ``set_max_delay`` from ``rst_core_n``
     - 889 ps
     - 800 ps
   * - ``set_max_delay`` from ``pclk`` to ``clk_core``
     - 889 ps
     - 800 ps

Each grade has its own functional constraint file, and the two differ only
in the period and these bounds. Both set ``core_period`` and source the shared
part, ``constraints/func_shared.sdc``, which takes the three bounds from it.
Scan shift has one file for both grades.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - grade
     - ``clk_core``
     - constraints
   * - 1.125 GHz (``jwaneng_tlw``)
     - 0.889 ns
     - ``constraints/func.sdc``, ``constraints/scan_shift.sdc``
   * - 1250 (``jwaneng_tlw_1250``)
     - 0.800 ns
     - ``constraints/func_1250.sdc``, ``constraints/scan_shift.sdc``

The port budgets stay in picoseconds (355 ps on the primitive inputs and on
``prim_ready``), and so do the uncertainties. A path inside the block then has
418 ps after the primitive input budget, against 507 ps at 0.889 ns. That is
the tightest budget of the block, on the path from ``prim_data`` through the
walker decode to the ``prim_ready`` flop. The input registers at the same pins
need hold delay, since the inputs' minimum delay is 0 ps, and it must not land
ahead of the fork to the decode. The layout keeps the nets between the
primitive ports and the ``prim_ready`` flop out of repair, so hold delay goes
onto each input register's own branch.

The heaviest miss stream (*Write FIFO and records*) makes 0.75 writes and
1.89 FIFO words per ns at 1.25 GHz with the deferred words of *Line
write-out*. The workload run on the RTL of commit a9d1b65 measures 2,000
``clk_core`` cycles per 1,000 primitives on it at 0.800 ns and at 0.889 ns,
which meets the goal. With words for every cell it took 2,177 at 0.800 ns
(*Run 012: bench for speed grade 1250 and release 1.1*).

With every bin of the stream in the same step of its line (``+heavy_in_step``)
the same run measures 2,155 cycles at 0.800 ns and 2,078 at 0.889 ns, where
words for every cell took 2,346 and 2,198. No write-out brings this stream to
2,000. In the turn in which every bin closes its line, each primitive writes
two lines (the old line's end and the new line's stamp, which must reach
memory before the bin is evicted, because a tail in a table is always fully
written), and in the turn across byte 16 each primitive's bytes lie in both
halves. Either way a primitive needs two W beats, and with its 32 state lines
a turn of 512 primitives needs 1,088 beats. The fab side sends one beat a
``clk_fab`` cycle, so these turns take at least 1,088 ns against 910 ns of
core time at 0.889 ns and 819 ns at 0.800 ns. With the other five turns at
1,024 cycles, this bounds the stream to at least 2,112 cycles per 1,000
primitives at 0.889 ns and 2,188 at 0.800 ns, less what the queue and the
FIFO hold over from one turn to the next (about 100 records). The in-step
figure is therefore a measured figure beside this bound, and not a goal that
the write-out can meet.

Verification
------------

A SystemVerilog reference model predicts the memory image of each pass (heap
lines, bin table and state log) and the events it raises. The self-checking
testbench drives the block, models the AXI slave and APB, and compares the
writes against the model after each pass, where a byte written twice, a byte
missing and a byte outside the image are all errors. Its AXI slave checks the
protocol: aligned INCR bursts of 1, 2 or 16 beats within 4 KB, ``axi_wlast``
on the last beat, valid and payload held until accepted, at most 16 bursts
outstanding and ``axi_bready`` high while a response waits. The SRAM models
start from random contents, and each run's resets fall at a random time.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - what it covers
   * - workload
     - sustained hits, then sustained misses that evict written-to victims,
       then the heaviest miss stream of *Write FIFO and records* (with
       ``+heavy_in_step``, its bins in step), with frequent state changes and
       an always-ready fabric. It prints ``FIGURE hit_cycles_per_kprim``,
       ``FIGURE miss_cycles_per_kprim`` and ``FIGURE
       miss_heavy_cycles_per_kprim`` and gives the activity for power.
   * - random
     - two seeds, six passes each, of random walkers, misses, hits and state
       changes against a fabric with random ready, with small heap and state
       log limits and configurations written during a pass
   * - directed
     - back-to-back hits where the first closes the line, in each class and
       at each level, delta boundaries, wrapping stamps, evictions at fill 5,
       10, 16 and 17, early closes on a delta of 2^30, short lines at pass
       end, the walker x 3 to 4, y 3 to 4, a full-window walker followed by
       hits, state 0 after reset, a pass whose first primitive keeps the
       previous pass's state, and the largest miss of *Admission and
       reservation* with the fabric stalled
   * - errors
     - register reset values, unmapped and read-only addresses, words before
       the first pass, reserved marker, bad boxes, sequence errors, the
       interrupt and its enables, responses other than OKAY, heap and state
       log limits over several passes, two events from consecutive words
   * - stall
     - ``axi_awready`` and ``axi_wready`` held low for 2,000 cycles under
       full-window walkers and single-cell hits, hits while the FIFO is full,
       that miss behind 30 to 65 queued misses, heavy back-pressure, and
       twelve pass-end dumps of one-beat records behind a stalled fabric
       that then takes one beat in every 56 ``clk_fab`` cycles
   * - reset_core
     - ``rst_core_n`` alone in mid-pass, with no pass open, in the pass end
       sequence, and in each cycle from a line write's primitive to its
       address on the fabric, each followed by a checked pass
   * - reset_fab
     - ``rst_fab_n`` alone in mid-pass, after 0, 3, 6, 9, 12 and 15 beats of
       a bin table burst, and with no pass open, each followed by a checked
       pass
   * - reset_apb
     - ``rst_apb_n`` alone in mid-pass after two configuration writes, two
       events from consecutive words, and an event on its way across a
       ``pclk`` reset
   * - reset_min
     - the power-up reset and each reset alone at its minimum length in
       mid-pass, all three together, and a minimum ``rst_core_n`` in each
       cycle while the first bin table burst crosses to ``clk_fab``, with the
       next word on offer in the first cycle after each reset
   * - clock_ratio
     - ``clk_core`` and ``clk_fab`` of 0.889 and 3.7 ns, 0.889 and 7.9 ns,
       3.1 and 1.0 ns, and 6.7 and 1.0 ns, with random back-pressure, a
       minimum ``rst_core_n`` in mid-pass at the first two, a pass-end dump
       refilled a beat at a time at each, and at 0.889/7.9 and 6.7/1.0 ns
       (the two ends of the supported ratio) the time from each reset's
       rising pin to ``prim_ready``, held to the bound of *Resets* in the
       interface
   * - reset_handshake
     - resets that meet the FIFO handshake of an earlier one, at 0.889/7.9
       and 6.7/1.0 ns: ``rst_fab_n`` in each ``clk_fab`` cycle 0 to 30 after
       a ``rst_core_n``, a second ``rst_core_n`` in each ``clk_core`` cycle 0
       to 40 after the first, a second ``rst_fab_n`` in each ``clk_fab``
       cycle 0 to 30 after the first, both resets at once, four
       ``rst_fab_n`` each in the handshake of the one before, a
       ``rst_core_n`` while the fabric holds back its answers, a
       ``rst_core_n`` after the address of a burst with ``axi_wready`` low
       and a second one while its beats are held, and two ``rst_fab_n`` 2 to
       10 cycles apart in mid-pass, each followed by a checked pass
   * - fifo_full
     - a bin table record that finds exactly 32 words free: after the
       resets, a pass of 6 one-hit bins and then one of 40 with the fabric's
       W channel stopped after six beats, so the read side waits at a chosen
       word of the FIFO while the record is pushed, and the image and the
       AXI checks then find any word written over
   * - parity
     - one bit flipped in a stored tail of each of the six tables, read by
       primitives and by the pass-end dump, with ``PARITY`` and the restarted
       lists checked, then a pass that checks the sweep leaves good words.
       It reaches the table models through a fault injector bound into the
       SRAM model (``tb/tlw_tail_fault.sv``), so it is built as a bench of
       its own and never runs on a netlist

The throughput goals are at most 1,000 ``clk_core`` cycles per 1,000
primitives when all bins hit and at most 2,000 when all primitives miss. Each
figure counts the cycles taken to accept 1,000 primitives in steady state with
``prim_valid`` held high.

The RTL asserts these rules. The assertions are armed at the first reset, so
they act in every testbench run:

- a single-cell word updates its tail within eight cycles of its handshake
  (core)
- no push exceeds ``fifo_free``, the write-out slots that are reserved or
  occupied never exceed the queue, and outside the dump at most four pushed
  words wait for their commit (core)
- a dropped pass leaves the write-out queue, the reservations and the state
  log's waiting line empty in the next cycle (core)
- a single-cell word in S1 always finds its two slots and, for a state record,
  a free place in the log (level select)
- the unwritten bytes of every tail that S5 writes lie in one word, or within
  four bytes across one word boundary, and an append to a line that is behind
  never reaches the next word boundary (entry encode)
- the victim never has a word in S3 to S5, and a victim's unwritten bytes lie
  in one word, or within four bytes across one word boundary (combine match)
- an eviction never enters the write-out queue in the cycle of an S5 request,
  no request finds the queue full, the line bytes of a request lie in its
  window, a request reads the word after the word of ``w`` only when its bytes
  below the fill reach into it, and a straddling record holds bytes of words 1
  and 2 only (line write-out)
- no line store word is read and written on the same edge, and no read goes
  past word 3 (line store)
- no FIFO commit, issue or retire pointer moves by more than one Gray step a
  cycle, except when its side clears it in STOP (FIFO)
- AW and W are held until accepted, ``axi_wlast`` matches the burst length,
  at most 16 bursts are outstanding, and a straddling record's bytes lie in
  words 1 and 2 (AXI master)

The testbench itself checks that no port accepts a transfer while its domain
is in reset, and that ``prim_ready``, the AXI valid outputs and
``apb_pready`` fall with their reset pins.

Besides the testbench, short scripts of the project cover a scan shift
simulation through each chain of the final netlist, a short four-state
simulation of the RTL and the synthesized netlist in which no control output
is unknown after reset, insertion delay and skew on the tree database and the
final layout, clock slew on both, the electrical room of every net,
utilization and SLVT share, the hold-fix area by what it serves, and the
floorplan targets (utilization, pin sides, macro orientation, chains and
routing layers), which CI checks on the placed design. Each script has a bad
case that it must reject.

Release 2.1 extends the clock slew check and adds two checks.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - check
     - what it reads
     - bad case that must fail
   * - ``check-clock-slew``
     - every net of each clock network of the final layout, through the
       gates from ``CLK`` to ``GCLK`` to every sink, at SS and FF in both
       modes against the 60 ps clock-path limit
     - ``test-signoff-scripts``: constraints with a clock slew limit that no
       tree meets
   * - ``check-clock-slew-cts``
     - the same on the tree database, on its global routes, before detailed
       routing
     - ``test-check-clock-slew-cts``: one gate buffer of a tag group gate
       moved 75 um from its gate in a copy of the tree database and routed
       again globally. That buffer's input must be the only failing pin.
   * - ``check-electrical-room``
     - every pin of the final layout against its slew and capacitance limits
       at SS in both modes, with ``test_mode`` and ``scan_en`` free. It
       fails on any net with less than 10% of room and lists the ten nets
       with the least room and the least room on each mode port's nets.
     - ``test-check-electrical-room``: the same check asking for 50% of room

The tree-stage bad case moves the buffer far enough to fail with some
margin. On the trial layouts of release 2.1 the moved buffer's input read
57.5 ps at 60 um, inside the limit, and 61.8 and 63.8 ps at 70 and 75 um,
where it was the only pin over (*Run 022: release 2.1*). The placement
estimate is not used for this check, because it gives every clock net the
resistance of M5 and read 82.1 ps at the macro clock pins where the global
routes read 58.5 ps.

A second extra bench, ``tests/tlw_port_detail_tb.sv``, checks two details
at the ports that the design's bench does not look at. It drives primitives
and APB with the bench's drivers, answers AXI itself and records every AW
and W handshake with its ``clk_fab`` cycle. Each run resets the block,
configures one region and sends one pass.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - what it checks
   * - stale_lanes
     - the flush of a line at fill 6 strobes bytes 0 to 5, and its unstrobed
       byte 6 still holds the entry that an earlier line left in the line
       store (a line store written on every S5 word puts a close's byte
       there)
   * - close_commit
     - the address of the lower half of a line closed at fill 6 comes 19
       ``clk_fab`` cycles after the handshake of the closing primitive at
       0.889 ns and 18 at 0.800 ns (a record committed beside the next
       header goes out one cycle early)

The sign-off bench check lists it as an extra bench, and ``make port-detail-sim``
runs both tests at both periods. ``make test-port-detail-sim`` applies each
of the two mutants that the tests were written for (111 and 109 of the
control draw) to a copy of the RTL, and each must fail its run with the
bench's own error. The latencies of ``close_commit`` are the RTL's own at
each period, so a change to the pipeline, the write-out or the FIFO crossing
will move them, and they must then be measured again (*Run 021: surviving
mutants of release 2.0*).

``make formal-state-log-ready`` proves on S0, S1 and the state log, with the
core's pass state and the rest of the core as free inputs, that no cell
which S1 would move with a record finds the log's ``ready`` low. That is the
only case in which mutant 19 of the full draw acts. It closes by
k-induction at depth 12 with eight helper invariants, and ``make
test-formal-state-log-ready`` runs it on a log whose room ignores the waiting
line, which must fail. The link between the abstraction's pass end flag and
the flush sequence was read from the RTL and is not proved. The sign-off
mutant check does not read the proof, so mutant 19 stays a survivor there,
as do 11 and 16, whose arguments rest on the RTL and on simulation alone.
``make signoff`` runs the port detail bench, the state log proof and the
gated FIFO proof, each with its bad case where it has one, among the own
checks.

``make writeout-cover-sim`` runs every testbench run at 0.889 and 0.800 ns with
a cover module bound into the core (``tests/writeout_cover.sv``). It counts
the write-out's rarer cases: crossings deferred by a miss, appends to a line
that is behind, closes of such lines behind bytes 8, 16 and 24, evictions and
pass-end flushes across each word boundary, an entry written right after a
two-word read, and a victim across byte 16 whose own cell closes from below
byte 16. It fails when a run fails or a case never occurs. On commit a9d1b65
every case occurs, the last one least often (17 times). It has no bad case of
its own and is not part of ``make signoff``.

Protocol models
---------------

The combine buffer's read and later write-back of tails, and the reset and
FIFO handshake between ``clk_core`` and ``clk_fab``, are model-checked. The
models are described in *Protocol models*.
