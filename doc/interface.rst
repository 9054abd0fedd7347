Jwaneng-TLW interface
=====================

Jwaneng-TLW takes primitives from the geometry front end on ``clk_core``, appends
each one to the tile list of every bin that it is written to, and writes the
lists, a bin table and a state log to memory through a 128-bit AXI4 write
master on ``clk_fab``. Software programs it over APB on ``pclk``. This document
gives everything that is seen at the ports and in the registers. A testbench
written from it can predict every byte that reaches memory and every status bit.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - use
   * - ``clk_core``
     - in
     -
     - core clock, 0.889 ns (1.125 GHz), or 0.800 ns (1.25 GHz) in speed grade 1250
   * - ``clk_fab``
     - in
     -
     - memory fabric clock, 1.0 ns, asynchronous to ``clk_core``
   * - ``pclk``
     - in
     -
     - APB clock, 10 ns, asynchronous to both
   * - ``scan_clk``
     - in
     -
     - scan shift clock, 10 ns, used only while ``test_mode`` is high
   * - ``rst_core_n``
     - in
     - async
     - reset of the ``clk_core`` domain, active low
   * - ``rst_fab_n``
     - in
     - async
     - reset of the ``clk_fab`` domain, active low
   * - ``rst_apb_n``
     - in
     - async
     - reset of the ``pclk`` domain, active low
   * - ``prim_valid``
     - in
     - clk_core
     - a primitive word is offered
   * - ``prim_data[63:0]``
     - in
     - clk_core
     - the primitive word (see `Primitive word`_)
   * - ``prim_ready``
     - out
     - clk_core
     - the word is taken in a cycle where ``prim_valid`` and ``prim_ready`` are high
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - clk_fab
     - AXI4 write address handshake
   * - ``axi_awaddr[39:0]``
     - out
     - clk_fab
     - byte address, always 16-byte aligned
   * - ``axi_awlen[7:0]``
     - out
     - clk_fab
     - beats minus one: 0, 1 or 15; bits 7:4 are always 0
   * - ``axi_awsize[2:0]``
     - out
     - clk_fab
     - always 3'b100 (16 bytes a beat)
   * - ``axi_awburst[1:0]``
     - out
     - clk_fab
     - always 2'b01 (INCR)
   * - ``axi_awcache[3:0]``, ``axi_awprot[2:0]``
     - out
     - clk_fab
     - from ``AXI_ATTR``, as sampled at pass begin
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - clk_fab
     - AXI4 write data handshake
   * - ``axi_wdata[127:0]``, ``axi_wstrb[15:0]``, ``axi_wlast``
     - out
     - clk_fab
     - write data; byte k of a beat is ``axi_wdata[8k+7:8k]``
   * - ``axi_bvalid``, ``axi_bresp[1:0]``
     - in
     - clk_fab
     - write response
   * - ``axi_bready``
     - out
     - clk_fab
     - held high out of reset
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``
     - in
     - pclk
     - APB requester signals
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - pclk
     - APB completer signals
   * - ``apb_irq``
     - out
     - pclk
     - interrupt, active high, level
   * - ``test_mode``, ``scan_en``
     - in
     -
     - both low in functional use
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - scan_clk
     - sixteen scan chains; ``scan_out`` is 0 while ``test_mode`` is low

All outputs come from flip-flops. ``prim_ready``, ``axi_awvalid``,
``axi_wvalid`` and ``apb_pready`` then pass an AND gate with their domain's
reset pin, and ``scan_out`` one with ``test_mode``. ``axi_awready`` and
``axi_wready`` are used in the cycle that they arrive, so a transfer is never
repeated.

Primitive word
--------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - ``stamp``, the draw-order stamp
   * - 36:32, 41:37
     - ``x0``, ``y0``, first tile of the bounding box
   * - 46:42, 51:47
     - ``x1``, ``y1``, last tile of the box (inclusive)
   * - 61:52
     - ``state``, the state ID
   * - 63:62
     - ``marker``: 0 primitive, 1 pass begin, 2 pass end, 3 reserved

For a pass begin or pass end word only the marker is read.

Passes
------

Software programs the configuration registers and then the front end sends a
pass begin word, primitives and a pass end word. Pass begin samples the
configuration, restarts the heap allocator at line 1,344 and the state log at
record 0, and marks the state as unknown. Primitives are binned as described
below. Pass end writes out every open line and every tail, clears all tails,
waits for the response of every write of the pass and then sets
``EVENTS.PASS_DONE``. Words that arrive during the pass end sequence wait at
the input (``prim_ready`` low).

A primitive word or pass end word that arrives with no pass open is discarded
and sets ``EVENTS.SEQUENCE``. A pass begin word that arrives while a pass is
open is discarded and sets ``EVENTS.SEQUENCE``. A word with the reserved marker
is discarded and sets ``EVENTS.MARKER``. A primitive whose box has ``x0 > x1``
or ``y0 > y1`` is discarded and sets ``EVENTS.BOX``. A discarded word writes
nothing. A word is checked in this order: the reserved marker first (``MARKER``
is raised even while the block discards after a reset), then the pass state,
then the box, which is checked only inside a pass.

Bins and levels
---------------

The bin window is 32 by 32 tiles. There are three grids, and each bin has a
number ``b`` from 0 to 1,343.

.. list-table::
   :header-rows: 1

   * - level
     - cell
     - bins
     - bin number
   * - tile
     - 1 x 1 tile
     - 1,024
     - ``b = 32*y + x``
   * - 2x2
     - 2 x 2 tiles
     - 256
     - ``b = 1024 + 16*(y/2) + x/2``
   * - 4x4
     - 4 x 4 tiles
     - 64
     - ``b = 1280 + 8*(y/4) + x/4``

A primitive goes to the finest level one of whose cells holds its whole box:
the tile level when ``x0 = x1`` and ``y0 = y1``, else the 2x2 level when
``x0/2 = x1/2`` and ``y0/2 = y1/2``, else the 4x4 level when ``x0/4 = x1/4``
and ``y0/4 = y1/4``. The requirements speak of the coarsest grid whose one cell
bounds the box. Read literally, every box inside one 4x4 cell would go to the
4x4 level and the tile lists would stay empty, so the finest such grid is
meant. A box that no single 4x4 cell holds (a walker) is written to every 4x4
cell that it touches, in row order (``y`` outer, ``x`` inner), one cell a cycle.
For example the box x 3 to 4, y 3 to 4 is written to 4x4 bins 1280, 1281, 1288
and 1289, in that order.

Lists and lines
---------------

Each bin's list is a chain of 32-byte lines in the heap. Line ``i`` lies at
``HEAP_BASE + 32*i``. The first line of bin ``b`` is line ``b``. Later lines
come from a bump allocator that starts at line 1,344 at every pass begin and
hands out consecutive line numbers in the order that lines are opened.

.. list-table::
   :header-rows: 1

   * - bytes
     - content
   * - 0 to 3
     - absolute stamp of the line's first entry, little-endian
   * - 4 to 27
     - entries, then 0x00 padding up to byte 27 once the line is closed
   * - 28 to 31
     - link: the next line's number, little-endian, bits 31:24 zero; written when the line is closed

An entry is a stamp delta, ``d = stamp - last`` modulo 2^32, where ``last`` is
the stamp of the bin's previous entry. Its first byte carries the class in its
top bits, and the delta follows most significant byte first.

.. list-table::
   :header-rows: 1

   * - class
     - bytes
     - levels
     - deltas
     - encoding
   * - short
     - 1
     - tile
     - 1 to 127
     - ``{1'b0, d[6:0]}``
   * - medium
     - 2
     - all
     - 1 to 16,383 (coarse levels), 128 to 16,383 (tile)
     - ``{2'b10, d[13:8]}``, ``d[7:0]``
   * - long
     - 4
     - all
     - 16,384 to 2^30 - 1
     - ``{2'b11, d[29:24]}``, ``d[23:16]``, ``d[15:8]``, ``d[7:0]``

The smallest class that holds the delta is used. Byte 0x00 is padding and
never starts an entry.

The fill offset of a line is the number of bytes in use, 4 to 28. A primitive
is appended to its bin as follows.

1. If the bin has no line yet in this pass, line ``b`` is opened with the
   primitive's stamp in bytes 0 to 3, and the fill becomes 4.
2. Otherwise, if ``d`` is 0 or at least 2^30, or the entry does not fit in bytes
   fill to 27, the line is closed and a new line is allocated and opened with
   the primitive's stamp. Closing writes 0x00 to bytes fill to 27 and the new
   line's number to bytes 28 to 31.
3. Otherwise the entry is written at the fill offset and the fill grows by its
   size.

In each case ``last`` becomes the primitive's stamp. A line that is full
(fill 28) stays open until the next primitive of its bin closes it.

For example, a tile bin that gets stamps 100, 101, 300 and 70,000 in a pass
holds the line ``64 00 00 00 01 80 c7 c0 01 10 44``, with fill 11. With a fill of 27, a
further medium entry closes the line.

Writes to the heap
------------------

A line is written in pieces, each with ``axi_wstrb`` set for the bytes that
have not been written to memory before, and the bytes that one write carries
are always contiguous. A write is a one-beat burst to one of the line's halves
(bytes 0 to 15 or 16 to 31), or a two-beat burst to the whole line when an
eviction's bytes cross byte 16. Such bytes are at most four, so its strobes
lie within bytes 8 to 23. Writes go out:

- for each 8-byte word (bytes 0 to 7, 8 to 15 and 16 to 23), its unwritten
  bytes, with the append that takes the fill to the end of the word or past it
  (8, 16 or 24 or more) when the bin is in the combine buffer. When the bin
  has to be brought into the combine buffer for that primitive, the word
  stays unwritten and goes out with the line's next write;
- with the next append to a line whose unwritten bytes start in a word before
  the fill's word, those bytes up to the end of that word;
- at a close, every unwritten byte of the line with the padding and the link,
  one write for each half that holds such bytes;
- when the bin is evicted from the combine buffer and at pass end, the
  unwritten bytes, which then lie within one word or within four bytes across
  one word boundary. Across byte 8 or 24 they are one one-beat write, across
  byte 16 one two-beat write.

A full line whose bin stays in the combine buffer is written by four writes,
three as the fill passes bytes 8, 16 and 24 and one at its close. Each byte of
a line is written exactly once in a pass, except that bytes beyond the fill of
a line that was never closed are never written. The order of writes to
different words is free. Two writes that touch one word carry disjoint
strobes, and the earlier write is issued first.

A write to a line whose number is ``HEAP_LINES`` or more is suppressed, and
sets ``EVENTS.HEAP_OVERFLOW``. The allocator stops at line 16,777,215, which is
never below ``HEAP_LINES``, so line numbers never wrap. Everything else goes on as usual, so links and
the bin table can name such lines, and the pass completes normally.

Bin table
---------

At pass end every bin's tail is written to the bin table, eight bytes a bin, at
``BINTAB_BASE + 8*b``, as 16-beat bursts (42 of them). The order of the bursts
is free.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - ``last``, the last stamp written to the bin
   * - 36:32
     - ``fill``, the fill offset of the bin's last line
   * - 60:37
     - ``line``, the number of the bin's last line
   * - 61
     - 0
   * - 62
     - parity, the XOR of bits 61:0
   * - 63
     - valid: the bin was written in this pass

A bin that got no primitive in the pass has an all-zero entry. A table word
with bad parity found during the dump is written as all zeros and raises
``EVENTS.PARITY``.

State log
---------

A state record is written for the first primitive of each pass, and for every
later primitive whose state ID differs from the one before it in the pass
(discarded words do not count). A walker counts once. The record is eight bytes
at ``STATELOG_BASE + 8*k`` for the k-th record of the pass.

.. list-table::
   :header-rows: 1

   * - bytes
     - content
   * - 0 to 3
     - the primitive's stamp, little-endian
   * - 4 to 5
     - the state ID, little-endian, bits 15:10 zero
   * - 6 to 7
     - zero

Records are collected four to a 32-byte line and each line goes out as a
two-beat burst once it is full. At pass end a partial last line goes out as a
two-beat burst with strobes only for its records, so the second beat of a line
with one or two records has no strobe set. Record ``k`` is written only while
``k < 4*STATELOG_LINES``; the first record beyond sets
``EVENTS.STATELOG_OVERFLOW``, and later ones are dropped.

AXI4 write master
-----------------

Every burst is INCR with 16-byte beats. The master has no ID signals and keeps
at most 16 bursts outstanding, counted from a burst's address handshake to its
response. ``axi_awvalid`` and ``axi_wvalid`` stay high until accepted and
their payload is stable meanwhile. ``axi_wvalid`` can come before, with or
after ``axi_awvalid`` of the same burst. A response other than
OKAY sets ``EVENTS.AXI_ERROR``; the write is not retried and the pass completes.

Throughput
----------

With the fabric always ready and ``prim_valid`` held high, the block accepts
one primitive per ``clk_core`` cycle while its bins hit in the combine buffer,
as long as the stream's writes need no more than one W beat and two FIFO words
a ``clk_fab`` cycle, and one per two cycles when every primitive misses and
evicts a written-to bin. A new state on every primitive keeps the rate of
one a cycle on hits. ``prim_ready`` falls for a walker until its last cell
has been binned, and while the write path is short of space. The word after a
walker of n cells is taken at least n + 1 cycles after the walker's handshake.
While the write path has room, it is taken at most n + 1 cycles after it when
every cell hits, plus one for each miss among the walker's cells and the up to
two cells ahead of it.

The combine buffer holds the tails of ``COMBINE_ENTRIES`` bins (64, or 32) and
replaces by a tree pseudo-LRU over all its entries. Every cell updates the
tree, hit or miss, and empty entries are not preferred, so a miss never evicts
an entry that one of the last six cells touched (five with 32 entries).

Registers
---------

Registers are 32 bits wide at 4-byte aligned addresses. Bits outside a
register's fields read 0 and ignore writes. ``apb_pready`` is high in the
access phase of every transfer, except that a transfer which starts before
``apb_pready`` has risen after ``rst_apb_n`` waits for it. An address that is
not listed, or that is not 4-byte aligned, reads 0 and answers with
``apb_pslverr``. A write to such an address changes nothing and does not set
``RO_WRITE``. A write to a read-only register (``ID``, ``STATUS``,
``PRIM_COUNT``, ``LINE_COUNT`` or ``STATE_COUNT``) is ignored, completes with
``apb_pslverr`` low and sets ``EVENTS.RO_WRITE``. A driver can therefore save
and restore the whole map without bus errors. A write transfer returns
``apb_prdata`` of 0. Counters are 32 bits wide, and a walker counts once in
``PRIM_COUNT``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x544C_5702
     - block ID and version of the programming interface
   * - 0x010
     - ``HEAP_BASE_LO``
     - RW
     - 0
     - bits 31:12 of the heap base; bits 11:0 read 0
   * - 0x014
     - ``HEAP_BASE_HI``
     - RW
     - 0
     - bits 39:32 of the heap base in bits 7:0
   * - 0x018
     - ``HEAP_LINES``
     - RW
     - 0x00FF_FFFF
     - bits 23:0, the number of lines in the heap
   * - 0x020
     - ``BINTAB_BASE_LO``
     - RW
     - 0
     - bits 31:8 of the bin table base; bits 7:0 read 0, so no dump burst
       crosses a 4 KB boundary
   * - 0x024
     - ``BINTAB_BASE_HI``
     - RW
     - 0
     - bits 39:32 of the bin table base in bits 7:0
   * - 0x028
     - ``STATELOG_BASE_LO``
     - RW
     - 0
     - bits 31:5 of the state log base; bits 4:0 read 0
   * - 0x02C
     - ``STATELOG_BASE_HI``
     - RW
     - 0
     - bits 39:32 of the state log base in bits 7:0
   * - 0x030
     - ``STATELOG_LINES``
     - RW
     - 0x0001_0000
     - bits 23:0, the number of 32-byte lines in the state log
   * - 0x034
     - ``AXI_ATTR``
     - RW
     - 0x0000_0003
     - ``axi_awcache`` in bits 3:0, ``axi_awprot`` in bits 6:4
   * - 0x040
     - ``EVENTS``
     - RW1C
     - 0
     - sticky events, see below; writing 1 clears a bit
   * - 0x044
     - ``IRQ_ENABLE``
     - RW
     - 0
     - one enable for each bit of ``EVENTS``
   * - 0x048
     - ``STATUS``
     - RO
     - 0x0000_0004
     - bit 0 pass open, bit 1 pass end in progress, bit 2 discarding until pass begin
   * - 0x050
     - ``PRIM_COUNT``
     - RO
     - 0
     - primitives binned in the current or last pass
   * - 0x054
     - ``LINE_COUNT``
     - RO
     - 0
     - lines allocated from 1,344 in the current or last pass; it stops
       with the allocator
   * - 0x058
     - ``STATE_COUNT``
     - RO
     - 0
     - state records of the current or last pass, dropped ones included

.. list-table:: ``EVENTS`` bits
   :header-rows: 1

   * - bit
     - name
     - set when
   * - 0
     - ``PASS_DONE``
     - a pass end sequence has finished
   * - 1
     - ``PASS_DROPPED``
     - a pass was dropped by a reset of ``clk_core`` or ``clk_fab`` alone
   * - 2
     - ``HEAP_OVERFLOW``
     - a write to a line at or above ``HEAP_LINES`` was suppressed
   * - 3
     - ``STATELOG_OVERFLOW``
     - the first state record beyond the state log was dropped
   * - 4
     - ``AXI_ERROR``
     - a write response was not OKAY
   * - 5
     - ``PARITY``
     - a tail read from a table had bad parity
   * - 6
     - ``MARKER``
     - a word with the reserved marker arrived
   * - 7
     - ``BOX``
     - a primitive with ``x0 > x1`` or ``y0 > y1`` arrived
   * - 8
     - ``SEQUENCE``
     - a pass begin inside a pass, or a primitive or pass end outside one
   * - 9
     - ``RO_WRITE``
     - a write to a read-only register was ignored

``apb_irq`` is high while any bit of ``EVENTS & IRQ_ENABLE`` is set. Events are
raised in the domain where they happen and reach ``EVENTS`` within 17 ``pclk``
cycles plus 8 ``clk_core`` cycles, or plus 8 ``clk_fab`` cycles for
``AXI_ERROR``. An event is held in its own domain until the ``pclk`` side has
seen, through its reset synchronizer, that ``rst_apb_n`` was high at the edge
at which ``EVENTS`` took the event, three ``pclk`` cycles later. A reset of
``pclk`` therefore loses no event that is still on its way and delivers none
twice that ``EVENTS`` held before ``rst_apb_n`` fell, while a reset of the
other domain loses only the events that ``EVENTS`` has not taken. One case
remains. An event that ``EVENTS`` takes at the ``pclk`` edge at which
``rst_apb_n`` falls inside the setup and hold window of the reset
synchronizer's first flop can be released in its own domain and then cleared
with ``EVENTS``, and it is lost. A clear takes effect in ``EVENTS`` at
once. An event that reaches ``EVENTS`` in the same cycle as its clear is kept.
``STATUS`` and the counters reach their registers within 12 ``pclk`` cycles
plus 8 ``clk_core`` cycles of changing, and the counters restart from 0 at
pass begin.

``RO_WRITE`` is raised in the ``pclk`` domain by the ignored write itself. It
is set at the clock edge that ends the write's access phase, so the next
transfer reads it, and ``apb_irq`` rises at the same edge when ``IRQ_ENABLE``
bit 9 is set. A clear of ``RO_WRITE`` is a write to ``EVENTS``, which is a
transfer of its own, so the clear and the event never meet in one cycle.

Configuration written over APB reaches the ``clk_core`` domain within 8
``pclk`` cycles plus 12 ``clk_core`` cycles of the write. A pass uses the
configuration that it sampled at pass begin, whatever is written during the
pass.

A tail read with bad parity is taken as an empty bin, so that bin's list starts
again at its first line.

This map came with ECO 1 in release 1.4, and release 2.0 keeps it unchanged,
so ``ID`` 0x544C_5702 names this programming interface in both. ``EVENTS`` and
``IRQ_ENABLE`` have ten bits, and ``RO_WRITE`` is bit 9 of each. Release 1.3
read ``ID`` as 0x544C_5701, answered a write to a read-only register with
``apb_pslverr``, and had only bits 0 to 8 in both registers. Software can tell
the two interfaces apart by ``ID``.

Resets
------

Each reset pin is asynchronous at the pin and takes effect in its own domain
through a synchronizer. While a reset acts, no port of its domain accepts a
transfer: ``prim_ready`` is low from the falling edge of ``rst_core_n``,
``axi_awvalid`` and ``axi_wvalid`` are low from the falling edge of
``rst_fab_n``, and ``apb_pready`` is low from the falling edge of
``rst_apb_n``.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - effect of this reset alone
     - ready again
   * - ``rst_core_n``
     - 40 ``clk_core`` cycles
     - the pass in flight is dropped and the tails are cleared. A burst whose
       address the block has presented is completed, and other queued writes
       are lost. ``PRIM_COUNT``, ``LINE_COUNT`` and ``STATE_COUNT`` then read
       0 once the core sends its status again. Every pass that the core opened
       ends with exactly one of ``PASS_DONE`` and ``PASS_DROPPED``:
       ``PASS_DONE`` if it reached ``EVENTS``, else ``PASS_DROPPED``. There
       are three exceptions. A pass begin word that was taken but has not yet
       opened its pass when the reset acts (it was taken as the core saw a
       reset of ``clk_fab``, and waits for the FIFO's reset handshake that
       follows, and for the table sweep if that reset dropped a pass) sets
       neither event. ``PASS_DROPPED`` is not set when ``rst_apb_n`` also
       acts in the cycles in which the flag would enter ``EVENTS``. If ``rst_apb_n`` is
       held while 16 or more passes end and a ``clk_core`` reset follows
       before the ``pclk`` side has taken an event from the core, the
       block's counts of passes can wrap, and the pass can end with neither
       event. ``rst_core_n`` must stay high for at least 40 ns (four
       ``pclk`` periods) between two pulses.
     - ``prim_ready`` rises within 262 ``clk_core`` cycles after
       ``rst_core_n`` rises, and within 20 ``clk_core`` plus 12 ``clk_fab``
       cycles after the fabric has answered every burst whose address the
       block presented before ``rst_core_n`` rose, whichever is later
   * - ``rst_fab_n``
     - 8 ``clk_fab`` cycles
     - the pass in flight is dropped as above. Bursts that were not yet
       accepted are lost, and the fabric's port is reset with them (see
       below). ``axi_bready`` is low from 3 to 5 ``clk_fab`` cycles after
       ``rst_fab_n`` falls until 3 to 5 cycles after it rises. It takes the
       pin's level on the 4th or 5th rising edge of ``clk_fab`` after the
       pin's edge, the 5th when the synchronizer takes the edge a cycle late.
     - new bursts can start within 16 ``clk_core`` plus 16 ``clk_fab`` cycles
       after ``rst_fab_n`` rises. ``prim_ready`` rises within 262
       ``clk_core`` cycles and within 16 ``clk_core`` plus 12 ``clk_fab``
       cycles after ``rst_fab_n`` rises, whichever is later
   * - ``rst_apb_n``
     - 4 ``pclk`` cycles
     - the registers return to their reset values and are sent to the other
       domains again. A pass in flight keeps the configuration that it sampled.
       Events and counters are sent to ``EVENTS`` and the counters again,
       including an event that ``EVENTS`` took at most three ``pclk`` cycles
       before the reset acted.
     - ``apb_pready`` rises 4 to 6 ``pclk`` cycles after ``rst_apb_n`` rises

The bounds hold for ``clk_core`` periods from 0.800 to 6.7 ns and ``clk_fab``
periods from 1.0 to 7.9 ns in any combination, so ``clk_fab`` may be up to
9.9 times slower than ``clk_core``, and ``clk_core`` up to 6.7 times slower
than ``clk_fab``. The block is timed for 0.889 ns or, in speed grade 1250,
for 0.800 ns, and a faster ``clk_fab`` is not supported. Written as one
figure, ``prim_ready`` rises within 282 ``clk_core`` plus 12 ``clk_fab``
cycles after ``rst_core_n`` rises, plus the time that the fabric takes after
that edge to answer the bursts described above. If both resets act together,
the later of the two bounds applies.

.. list-table::
   :header-rows: 1

   * - ``clk_core``, ``clk_fab`` (ns)
     - ratio
     - after ``rst_core_n`` (``clk_core`` cycles, plus the fabric's time)
     - after ``rst_fab_n`` (``clk_core`` cycles)
   * - 0.889, 7.9
     - 8.9
     - 389
     - 262
   * - 0.800, 7.9
     - 9.9
     - 401
     - 262
   * - 6.7, 1.0
     - 0.15
     - 284
     - 262

Each reset's minimum holds over the whole range. At 0.800 ns the 40 cycles of
``rst_core_n`` last 32 ns, more than the three ``pclk`` periods below, and the
minimums of ``rst_fab_n`` and ``rst_apb_n`` are in their own clocks.

For up to 4 ``clk_core`` plus 4 ``clk_fab`` cycles after ``rst_core_n``
falls, the block may still present the address of a record that the core
committed before its reset. That burst is completed and answered like any
other, and its bytes belong to the dropped pass.

The minimum of ``rst_core_n`` is three ``pclk`` periods, so that the ``pclk``
domain sees every ``clk_core`` reset and can flag a dropped pass. The
``pclk`` domain decides from counts of passes opened and closed that the core
keeps through its reset, so the decision does not depend on when the pass
began or ended. A reset during the pass end sequence drops the pass, since
``PASS_DONE`` is raised only at its end. The minimum high time gives the
counts time to restart after one reset before the ``pclk`` domain decides on
the next. For ``rst_fab_n`` the core decides, at the cycle it sees the reset.

The core sees a falling ``rst_fab_n`` within 6 ``clk_fab`` plus 6 ``clk_core``
cycles, the synchronizers' uncertainty included. A word that the block takes
in that time may still belong to the pass in flight. A pass begin among such
words is then discarded with ``SEQUENCE`` if a pass was open, and a pass that
it opens may be dropped at once. A front end that starts a pass right after a
reset of ``clk_fab`` should wait that long, or read ``EVENTS`` to learn which
case occurred. A pass begin that waits at the port while the core handles the
reset is taken once ``prim_ready`` rises, and no word is taken behind a pass
begin until the begin has left the input.

``rst_fab_n`` must reset the fabric's port of this block too, as AXI4
requires of a reset, and the block does not support a fabric that keeps its
port through it. A burst cut short by the reset is then gone from both
sides. A write response that still arrives while no burst is outstanding is
ignored, but one that arrives after a new burst has started would be counted
for it.

After a reset of ``clk_core``, and after a pass dropped by a reset of
``clk_fab``, the block discards every word up to the next pass begin word
without raising ``SEQUENCE``. The rest of a dropped pass (its primitives and its
pass end) so writes nothing, and its pass end does not set ``PASS_DONE``.
``STATUS`` bit 2 shows this state. The next pass begin opens a pass normally.
A reset of ``clk_fab`` with no pass open drops nothing.

When all three resets act together, every register returns to its reset value
and no event is set. Memory contents after a dropped pass are undefined for the
dropped pass's heap lines, bin table and state log.

Requests that meet
------------------

- Two primitives in a row to one bin: the second sees the first's update; its
  entry follows the first's in the same line or in the line that the first
  opened.
- A line close while a write of one of its words is still queued: both writes
  go out, the earlier first, with disjoint strobes.
- Two writes to one line: they cover different bytes, so their order does not
  change memory.
- Pass end with traffic in flight: the primitives before the pass end word are
  binned first, and every write that they cause goes out before
  ``PASS_DONE``. Words after the pass end word wait until the sequence ends.
- A clear of an ``EVENTS`` bit in the same cycle as the event: the event wins.
- A configuration write during a pass: it takes effect at the next pass begin.
