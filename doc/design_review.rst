Jwaneng-TLW design review
=========================

The table records the findings of the review of the plan and what covers them.
Each finding is a case worked through the plan that broke it. The fixes are
part of *Jwaneng-TLW specification*. Rows 1 to 13 come from the first review
of the plan, and rows 14 to 18 from a second review of the plan against the
requirements. The last column names the testbench run or the script that
covers each row, and says "planned" while that test is not yet in the
repository.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The eight-cycle tail update fails behind walkers and misses. With a
       registered ``prim_ready``, a hit accepted right behind the walker x 3 to
       4, y 3 to 4 updates its tail 8 cycles after its handshake if the four
       cells hit, 12 if they miss and 68 behind a full-window box. Five queued
       misses give 9 to 11.
     - high
     - ``prim_ready`` is decoded from the word at the pins. A walker holds it
       low until its last cell leaves S1, and at most two words wait in S0 and
       S1. The bound applies to single-cell words.
     - ``random`` (two seeds) with the eight-cycle assertion, ``directed``
       (full-window walker then hits), planned
   * - 2
     - Reserving FIFO space for all accepted words cannot work for a wide
       word. A full-window box that misses in each cell needs 128 to 384
       words against a FIFO of 128, so the input deadlocks or the walk blocks
       the hits behind it.
     - high
     - Each cell reserves its worst case in S1, and a walk that lacks space
       stalls only itself.
     - ``stall`` (full-window walkers with ``axi_awready`` and ``axi_wready``
       low for 2,000 cycles), planned
   * - 3
     - FIFO Gray pointers step by two. Up to two words move a cycle on each
       side, and a two-step Gray change flips two bits, so a read of 2 going to
       4 can be sampled as 5 and an unwritten word taken as a header.
     - high
     - One Gray pointer pair per macro, with word ``k`` in macro ``k mod 2``.
       Each pointer steps at most once a cycle.
     - ``clock_ratio`` with the one-step assertion, and the sign-off crossing
       check, planned
   * - 4
     - The tail tables are never cleared. After power-up a quarter of the
       random words read as valid with good parity, and the first primitive
       appends at a random line anywhere in 512 MB. After a dropped pass the
       next pass continues stale lists, and combine tags survive pass end.
     - high
     - All six tables are swept after each ``clk_core`` reset and dropped pass
       (256 cycles, ``prim_ready`` low). Tags are invalidated at reset and
       pass end, and the allocator restarts. The SRAM models start random.
     - ``reset_core`` and all runs from random SRAM contents, planned
   * - 5
     - Back-to-back hits lose the new line at a close. Bin X is at line L1,
       fill 27. Hit A (2 bytes) closes it and gets L2. Hit B, forwarded only
       the stamp and fill, writes the tail back as (L1, 5), so its entry lands
       in L1 and L2 is never written.
     - high
     - The whole tail (line, fill, written-out offset, last stamp) is
       forwarded from S4 and S5. The line select is part of the one-cycle
       loop.
     - ``directed`` (consecutive hits where the first closes the line, each
       class) and the pipeline protocol model, planned
   * - 6
     - Lower-half bytes are lost. The lower half went out only once the fill
       passed 16, and eviction named only the upper half, so a bin evicted at
       fill 5 or 10, or a line closed early by a delta of 2^30, never wrote
       its stamp or entries.
     - medium
     - At a close, an eviction and pass end, each half with unwritten bytes
       goes out.
     - ``directed`` (eviction at fill 5 and 10, close on 2^30, short lines at
       pass end), planned
   * - 7
     - A registered AXI ready repeats transfers. With ``axi_awready``
       registered, an always-ready slave sees the address of A again in the
       next cycle. AW and W counts then differ and pass end waits forever.
     - high
     - ``axi_awready`` and ``axi_wready`` drive the load enables of the output
       registers directly, and ``axi_bready`` is held high.
     - ``workload`` (always ready) and ``random`` (random ready) with the AXI
       protocol checks, planned
   * - 8
     - A core reset in mid-record hangs the reset handshake. The fab side has
       sent the address of a 16-beat dump burst when the core resets after 21
       of its 33 words. The other beats never come, and neither does the
       acknowledge.
     - medium
     - Records are committed whole, and the fab side issues an address only
       when the whole record is visible.
     - ``reset_core`` and ``reset_min`` (a reset in each cycle of a dump burst
       and of a half-line record), planned
   * - 9
     - The ``pclk`` reset and the event crossings lose updates. After two
       configuration writes the toggle is back at 0, so a ``pclk`` reset makes
       no edge and the core keeps stale values. A one-cycle core pulse is seen
       by ``pclk`` with a probability of 0.09, and a toggle cancels two
       adjacent events.
     - medium
     - Events are sticky in their own domain and cross as a held,
       toggle-qualified bus that is sent again after a reset of either side.
       Clears use request and acknowledge, and ``pclk`` sends its
       configuration again after its reset.
     - ``reset_apb`` (after an even number of writes) and ``errors`` (two
       events in adjacent core cycles), planned
   * - 10
     - One AXI write per state record needs 1.125 writes per ns when the state
       changes with each primitive, more than one address a fab cycle.
     - low
     - Four records go in one 32-byte line, written as one two-beat burst.
     - ``workload`` with frequent state changes, state log checked against
       the model, planned
   * - 11
     - The ``clk_core`` insertion budget left out the root clock mux (about
       45 ps), and the tree was too deep. 45 + 120 + 220 is about 385 ps
       against 350.
     - medium
     - The budget is split 45 for the mux, 120 for the trunk and 185 for the
       tree. Each per-entry gate has at most one buffer below it, the combine
       buffer is pulled toward the southwest, and a trial tree on the first
       placement checks the split.
     - insertion-delay script at SS on the tree database and the final
       layout, planned
   * - 12
     - ``scan_clk`` skew in ``scan_shift``. The three domain trees differ by
       about 220 ps, plus about 60 ps of ``scan_clk`` wire, against 80 ps.
     - medium
     - The ``scan_clk`` branches into the ``pclk`` and ``clk_fab`` muxes are
       delayed to match the ``clk_core`` tree.
     - skew script in ``scan_shift`` at SS and FF on the tree database and
       the final layout, planned
   * - 13
     - The core was sized before scan and tree growth. 21,100 um2 gives 55.9%
       after the scan swap and about 57% at sign-off.
     - medium
     - The core is sized for the area after scan with a tree and hold
       allowance, about 22,500 um2 (164 x 137 um), and the outline is fixed
       from the first placement at RTL freeze.
     - utilization check in CI's floorplan check, on the placed and final
       layouts, planned
   * - 14
     - The heap has no limit, and a normal pass end does not restart the
       allocator. A heap of 65,536 lines overflows after about 13,000
       full-window primitives (about 4.9 lines each), and the block then
       writes over memory that belongs to others. The state log has no end
       either.
     - high
     - Heap and state log limits are sampled at pass begin, and both
       allocators restart at each pass begin. Writes beyond a limit are
       suppressed and raise a sticky overflow event, and the pass completes.
     - ``errors`` (small ``HEAP_LINES`` and ``STATELOG_LINES`` over several
       passes), planned
   * - 15
     - A full FIFO stalls an accepted hit far past eight cycles. With
       ``axi_awready`` low, a single-cell word accepted with too little FIFO
       space waits in S1 for as long as the fabric stalls, 200 cycles or
       more.
     - high
     - Space is reserved before acceptance. ``prim_ready`` rises only when
       the unreserved space covers the worst case of the incoming word and of
       each accepted word that has not reserved yet.
     - ``stall`` with the eight-cycle and reservation assertions, planned
   * - 16
     - A pass that starts in the state the previous one ended in gets no
       state record. Records were written only when the state ID changed, so
       the rasterizer has no state for the first primitives of such a pass, or
       after reset when the first primitive uses state 0.
     - high
     - A state-known flag, cleared at reset and at pass begin, makes the first
       primitive of each pass write a record.
     - ``directed`` (two passes in the same state, and state 0 after reset),
       planned
   * - 17
     - The reservation of two half-line writes and a state line (11 words) is
       too small. A miss on a bin evicted at fill 4, with a delta of 2^30,
       needs 3 words for the victim, 6 to close the old line and 5 for a state
       line, 14 in all. With exactly 11 free and the fabric stalled, the last
       record overwrites unread FIFO data.
     - high
     - Each cell reserves 14 words (three half-line records of three words
       and a five-word state line).
     - ``directed`` and ``stall`` (this miss with 11 to 13 words free and the
       fabric stalled), planned
   * - 18
     - The rest of a dropped pass had no defined treatment. After a reset of
       ``clk_fab`` alone, primitives 501 to 1,000 and pass end would build new
       lists and report half a pass as done. After a reset of ``clk_core``
       alone the sampled configuration is gone, and binned words would go to
       a wrong heap address.
     - high
     - After a reset of ``clk_core``, or a pass dropped by a reset of
       ``clk_fab``, all words are discarded up to the next pass begin. The
       discarded pass end does not set ``PASS_DONE``, and ``PASS_DROPPED`` is
       an event that can raise the interrupt.
     - ``reset_core`` and ``reset_fab``, planned

Two smaller points were settled in the plan as well. Pseudo-LRU is updated in
S2, which keeps the victim clear of words in S3 to S5, and an assertion in the
``random`` runs checks it (planned). The FIFO rate of the miss stream was
corrected to 1.2 to 1.8 words per ns.
