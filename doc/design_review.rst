Jwaneng-TLW design review
=========================

The table records the findings of the review of the plan and what covers them.
Each finding is a case worked through the plan that broke it. The fixes are
part of *Jwaneng-TLW specification*. Rows 1 to 13 come from the first review
of the plan, rows 14 to 18 from a second review of the plan against the
requirements, rows 19 to 26 from the review of the change to line write-out by
words with the write-out queue as a buffer in front of the FIFO, and rows 27
to 34 from the review of the FIFO reset handshake, in which every control flop
of the FIFO takes its own domain's reset. Rows G1 to G4 come from the review of
speed grade 1250 (*Speed grade 1250* in the specification), and rows 35 and
36 from the runs that measure the heaviest miss stream and that give the
synchronizers a random extra cycle. Rows W1 to W6 come from the review of the
change to deferred words, in which a word completed by a missed cell goes out
with its line's eviction (*Line write-out* in the specification). Rows E1 to
E5 come from the review of the ECO-ready layout of release 1.3 (*Spare cells*
and *Clock tree* in the specification). Rows C1 to C3 come from the review of
ECO 1 and stand in a table of their own under *ECO 1* below, rows P1 to
P5 from the review of the plan for release 2.0 under *Release 2.0*, and rows
H1 to H5 under *Release 2.1* record the weaknesses of release 2.0 that
release 2.1 fixes.

The last column names what covers each row in the repository. A testbench run
is named by its test (``+test=NAME``), and every run starts from random SRAM
contents with the resets falling at a random time. The RTL carries its own
assertions, which are armed at the first reset and therefore act in every
testbench run. They are named by module. Where a row is not covered, the
column says so and why.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 24 34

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
     - The assertion in ``tlw_core`` that every single-cell word updates its
       tail within eight cycles of its handshake. It is exercised by
       ``random`` (seeds 1 and 2, six passes each of walkers, misses and hits)
       and by ``directed``, which sends the walker x 3 to 4, y 3 to 4 while
       its four cells close full lines, and a full-window walker followed at
       once by 16 hits.
   * - 2
     - Reserving FIFO space for all accepted words cannot work for a wide
       word. A full-window box that misses in each cell needs 128 to 384
       words against a FIFO of 128, so the input deadlocks or the walk blocks
       the hits behind it.
     - high
     - Each cell reserves its worst case in S1, and a walk that lacks space
       stalls only itself.
     - ``stall``: 24 full-window walkers, each followed by two tile hits, with
       ``axi_awready`` and ``axi_wready`` held low for 2,000 ``clk_fab``
       cycles. The pass must then finish, and its memory image is compared
       with the reference model. The assertions in ``tlw_core`` that no push
       exceeds the free space and that reservations never exceed it act
       throughout.
   * - 3
     - FIFO Gray pointers step by two. Up to two words move a cycle on each
       side, and a two-step Gray change flips two bits, so a read of 2 going to
       4 can be sampled as 5 and an unwritten word taken as a header.
     - high
     - One Gray pointer pair per macro, with word ``k`` in macro ``k mod 2``.
       Each pointer steps at most once a cycle.
     - The assertions in ``tlw_fifo`` that no commit, issue or retire pointer
       moves more than one Gray step a cycle, except in the jumps of a
       realignment. ``clock_ratio`` runs a pass at each of four clock pairs
       (``clk_core``/``clk_fab`` of 0.889/3.7, 0.889/7.9, 3.1/1.0 and
       6.7/1.0 ns) with random ready and response delay, and
       ``reset_handshake`` realigns the FIFO after each of its resets at
       0.889/7.9 and 6.7/1.0 ns under the same assertions. The sign-off
       crossings check holds the pointers to their listed synchronizers,
       but it does not judge Gray coding.
   * - 4
     - The tail tables are never cleared. After power-up a quarter of the
       random words read as valid with good parity, and the first primitive
       appends at a random line anywhere in 512 MB. After a dropped pass the
       next pass continues stale lists, and combine tags survive pass end.
     - high
     - All six tables are swept after each ``clk_core`` reset and dropped pass
       (256 cycles, ``prim_ready`` low). Tags are invalidated at reset and
       pass end, and the allocator restarts. The SRAM models start random.
     - Every run, since the project's macro models fill themselves with
       random words and each pass is checked against the reference model.
       ``reset_core`` resets ``clk_core`` after 250 of 600 words and checks
       the next full pass. ``random`` checks six passes in a row, which
       would show tags that survive pass end. ``parity`` flips one bit of a
       stored tail in each of the six tables, checks that ``PARITY`` is
       raised and that a bin read with bad parity starts its list again at
       line ``b``, and then checks a pass on the same bins. The sign-off
       gatesim check runs the testbench on the synthesized and final
       netlists from three random starts and from all ones.
   * - 5
     - Back-to-back hits lose the new line at a close. Bin X is at line L1,
       fill 27. Hit A (2 bytes) closes it and gets L2. Hit B, forwarded only
       the stamp and fill, writes the tail back as (L1, 5), so its entry lands
       in L1 and L2 is never written.
     - high
     - The whole tail (line, fill, written-out offset, last stamp) is
       forwarded from S4 and S5. The line select is part of the one-cycle
       loop.
     - ``directed``: at all three levels, a line closed by each width class
       and by deltas of 0 and 2^30, at fills from 9 to 28, each close followed
       at once by two hits on the same bin. Bin 1 is the case above, closed at
       fill 27 by a 2-byte entry, and the testbench checks its padding and
       link bytes directly. The forwarding mutations of the combine buffer
       model in *Protocol models* (section *Results*) fail its checks.
   * - 6
     - Lower-half bytes are lost. The lower half went out only once the fill
       passed 16, and eviction named only the upper half, so a bin evicted at
       fill 5 or 10, or a line closed early by a delta of 2^30, never wrote
       its stamp or entries.
     - medium
     - At a close, an eviction and pass end, each half with unwritten bytes
       goes out.
     - ``directed``: bins evicted at fill 5, 10, 16 and 17 that later come
       back, take more entries and close on 2^30, early closes on 2^30 at fill
       12 and 20, and seven lines left open at fills 4 to 28 at pass end. The
       assertion in ``tlw_combine_match`` checks that a victim's unwritten
       bytes lie in one half.
   * - 7
     - A registered AXI ready repeats transfers. With ``axi_awready``
       registered, an always-ready slave sees the address of A again in the
       next cycle. AW and W counts then differ and pass end waits forever.
     - high
     - ``axi_awready`` and ``axi_wready`` drive the load enables of the output
       registers directly, and ``axi_bready`` is held high.
     - The testbench's AXI slave in every run. It checks burst size, type,
       length, alignment and 4 KB crossings, valid and payload held until
       accepted, ``axi_wlast``, at most 16 bursts outstanding and
       ``axi_bready`` high while a response waits. A repeated transfer shows
       in the pass check as bytes written twice. ``tlw_axi_master`` asserts
       the same hold and ``axi_wlast`` rules. ``workload`` runs with an
       always-ready fabric and ``random`` with 30 to 100% ready.
   * - 8
     - A core reset in mid-record hangs the reset handshake. The fab side has
       sent the address of a 16-beat dump burst when the core resets after 21
       of its 33 words. The other beats never come, and neither does the
       acknowledge.
     - medium
     - Records are committed whole, and the fab side issues an address only
       when the whole record is visible.
     - ``reset_core`` puts a minimum ``clk_core`` reset in each cycle from the
       primitive that completes a lower half until 6 cycles after that
       write's address is issued. ``reset_min`` does the same in each cycle
       from 36 cycles before to 18 cycles after the address of the first bin
       table burst. Each reset is followed by a pass that is checked against
       the model. ``reset_handshake`` resets the core after the address of a
       bin table burst whose beats the fabric holds back with ``axi_wready``
       low, and again while they are held, and once after the address of a
       state line, at 0.889/7.9 and 6.7/1.0 ns.
   * - 9
     - The ``pclk`` reset and the event crossings lose updates. After two
       configuration writes the toggle is back at 0, so a ``pclk`` reset makes
       no edge and the core keeps stale values. A one-cycle core pulse is seen
       by ``pclk`` with a probability of 0.09, and a toggle cancels two
       adjacent events.
     - medium
     - Events are sticky in their own domain until ``EVENTS`` has taken them.
       Configuration, status, counters and events cross as held buses under a
       four-phase handshake, and the first three are sent continuously, so a
       reset of either side is followed by a fresh copy.
     - ``reset_apb`` makes two configuration writes in mid-pass and then
       resets ``pclk`` for its minimum length. The registers must read their
       defaults, the pass must finish on its sampled configuration and the
       next pass must run on the defaults. It also checks that an event still
       on its way survives a ``pclk`` reset. ``reset_apb`` and ``errors`` send
       a reserved marker directly followed by a bad box, and both events must
       be reported.
   * - 10
     - One AXI write per state record needs 1.125 writes per ns when the state
       changes with each primitive, more than one address a fab cycle.
     - low
     - Four records go in one 32-byte line, written as one two-beat burst.
     - ``workload``: 1,200 hits with a new state every fourth primitive, and a
       sustained pass that includes 500 primitives each with a new state. The
       state log is part of each pass's image checked against the model.
   * - 11
     - The ``clk_core`` insertion budget left out the root clock mux (about
       45 ps), and the tree was too deep. 45 + 120 + 220 is about 385 ps
       against 350.
     - medium
     - The budget is split 45 for the mux, 120 for the trunk and 185 for the
       tree. Each per-entry gate has at most one buffer below it, the combine
       buffer is pulled toward the southwest, and a trial tree on the first
       placement checks the split.
     - ``scripts/check_clock_tree.tcl`` in ``make signoff``. It holds the
       insertion delay of ``clk_core`` and ``clk_fab`` to 350 ps in both
       modes at both corners, on the database after global routing and on
       the final layout, and a bad case must fail it. It checks the total
       only. The split into mux, trunk and tree is reported by the trial tree
       (``make cts-trial``), which ``make signoff`` does not run.
   * - 12
     - ``scan_clk`` skew in ``scan_shift``. The three domain trees differ by
       about 220 ps, plus about 60 ps of ``scan_clk`` wire, against 80 ps.
     - medium
     - The ``scan_clk`` branches into the ``pclk`` and ``clk_fab`` muxes are
       delayed to match the ``clk_core`` tree.
     - ``scripts/check_clock_tree.tcl``, which in ``scan_shift`` takes
       ``scan_clk`` as one domain over all three trees and holds its skew to
       80 ps at both corners, on the same two databases as row 11.
   * - 13
     - The core was sized before scan and tree growth. 21,100 um2 gives 55.9%
       after the scan swap and about 57% at sign-off.
     - medium
     - The core is sized for the area after scan with a tree and hold
       allowance, about 22,500 um2 (164 x 137 um), and the outline is fixed
       from the first placement at RTL freeze.
     - ``scripts/check_floorplan.tcl`` in CI, which holds the placed design to
       49 to 55%, and ``scripts/check_utilization.tcl`` in ``make signoff``,
       which holds the final layout to 54% within 2 points. Each has a bad
       case that must fail it.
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
     - ``errors``: heap limits of 1,400, 1,000, 1,344 and 0 lines, a state log
       of two lines with 13 records and one of one line with exactly four, and
       three passes back to back with 1,360 heap lines and a one-line state
       log, which checks that both allocators restart. ``random`` also sets
       small limits (1,344 plus 1,500 to 6,000 heap lines and 16 to 1,024
       state log lines).
   * - 15
     - A full FIFO stalls an accepted hit far past eight cycles. With
       ``axi_awready`` low, a single-cell word accepted with too little FIFO
       space waits in S1 for as long as the fabric stalls, 200 cycles or
       more.
     - high
     - Space is reserved before acceptance. ``prim_ready`` rises only when
       the unreserved space covers the worst case of the incoming word and of
       each accepted word that has not reserved yet.
     - ``stall``: 240 hits on 40 bins sent while the fabric is held
       stalled for 600 ``clk_fab`` cycles, with the eight-cycle and
       reservation assertions of ``tlw_core`` acting throughout.
   * - 16
     - A pass that starts in the state the previous one ended in gets no
       state record. Records were written only when the state ID changed, so
       the rasterizer has no state for the first primitives of such a pass, or
       after reset when the first primitive uses state 0.
     - high
     - A state-known flag, cleared at reset and at pass begin, makes the first
       primitive of each pass write a record.
     - ``directed``: state 0 in the first pass after reset, and a pass whose
       first primitive keeps the state that the previous pass ended in, where
       the testbench reads the record's state byte. ``errors`` runs three
       passes back to back on one state ID.
   * - 17
     - The reservation of two half-line writes and a state line (11 words) is
       too small. A miss on a bin evicted at fill 4, with a delta of 2^30,
       needs 3 words for the victim, 6 to close the old line and 5 for a state
       line, 14 in all. With exactly 11 free and the fabric stalled, the last
       record overwrites unread FIFO data.
     - high
     - Each cell reserves 14 words (three half-line records of three words
       and a five-word state line).
     - ``directed`` and ``stall`` send this miss (bin 1000, evicted at fill 4,
       with a delta of 2^30 and a new state) with the fabric stalled, behind
       30 to 65 queued misses, and the assertion in ``tlw_core`` that no push
       exceeds the free space acts throughout. The testbench varies the queue
       length and does not measure the free space, so it does not show that
       exactly 11 to 13 words were free when the miss arrived.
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
     - ``reset_core`` and ``reset_fab`` reset their clock after 250 of 600
       words. The rest must be discarded, with ``PASS_DROPPED``, ``STATUS``
       and no ``PASS_DONE`` checked, and the next pass must be correct.
       ``reset_core`` also resets with no pass open and in the pass end
       sequence, and ``reset_fab`` resets with no pass open, after which a
       primitive must raise ``SEQUENCE``.
   * - 19
     - Queued records outlive a ``clk_fab`` reset. Hits run with
       ``axi_awready`` low until the queue holds 24 records and the state log
       a waiting line. ``rst_fab_n`` drops the pass and the realignment
       empties the FIFO, but nothing empties the queue or the log. Once the
       FIFO is ready they are pushed and written, and with a pass begin in
       the first cycle after ready their headers take the new pass's heap base
       and limit.
     - high
     - A pass dropped by a ``clk_fab`` reset also empties the queue, the
       records on their way into it, the record being built and pushed, the
       log's waiting line, the words in S1 to S5 and all reservations, and
       the discarded words queue nothing until the next pass begin. The RTL
       kills all of these with the drop.
     - ``reset_fab`` drops passes in mid-traffic, several with records
       queued (up to 23 slots in a run measured for this change), and checks
       the next pass against the model. The assertion in ``tlw_core`` that a dropped pass leaves the
       queue, the reservations and the log's waiting line empty acts in every
       run. No run drops a pass with a state line waiting, or sends a pass
       begin in the first cycle after ``fifo_ready`` rises, so that case is
       not covered.
   * - 20
     - The word trigger is undefined at fill 8, 16 and 24. If an entry that
       ends exactly at the boundary completes its word, S5 reads the word
       while the append writes it. If it does not, a line at fill 16 has its
       written-out offset at 8, and a close there would need three records.
     - medium
     - Word k goes out with the append that takes the fill from below
       8(k+1) to 8(k+1) or more. That append skips writing the word and the
       write-out takes its bytes from the append, whether the entry ends at
       the boundary or runs past it, so the offset is never left behind the
       fill's word. Since the deferred words (rows W1 to W6) this holds for
       hits, and a missed cell leaves the offset behind the fill's word by
       at most four bytes.
     - Every run, through the assertion in ``tlw_line_store`` that no word
       is read and written on one edge and the assertion in
       ``tlw_line_writeout`` that a request's line bytes lie in the word that
       it reads, with each pass's memory image checked against the model.
       The ``workload`` run's 1-byte entries end on the boundary at every
       word, and ``random`` sends 4-byte entries at fill 4 about a thousand
       times a seed. No directed case aims at fill 12 or 20.
   * - 21
     - The miss stream is understated. A tile line of 4-byte entries whose
       every primitive misses makes 11 writes per seven primitives (evictions,
       the three completed words and the close), 0.92 bursts and 1.94 FIFO
       words per ns with state lines. Sixteen outstanding bursts then cover a
       response latency of only 17 ns, not 28.
     - medium
     - The heaviest stream is restated with completed words and state lines,
       and the master section gives the 17 ns that the miss goal assumes. The
       limit of 16 bursts stays, since the interface states it. With halves
       the same stream made 9 writes per seven primitives.
     - Not covered. The ``workload`` miss figure of 2,000 is taken with a
       slave that answers within 4 ``clk_fab`` cycles and with 2-byte entries,
       and no run measures the miss rate at a slower fabric.
   * - 22
     - The follow rule let a line header go beside the fifth word of a state
       line, leaving six words uncommitted, which the new commit assertion
       would reject on legal traffic.
     - medium
     - A line header goes beside the last word of a line record only. A
       state line is pushed as 2, 2 and 1 words and is committed with its
       fifth word, which goes alone. The RTL's line stream is idle while the
       log pushes, so it already behaved this way.
     - The assertion in ``tlw_core`` that outside the dump at most four
       pushed words wait for their commit, in every run. ``workload`` and
       ``random`` interleave state lines with line records.
   * - 23
     - A dirty victim's slot is handed back as its cell leaves S2, but its
       request enters the queue two cycles later. With the fabric stalled,
       the freed slot could go to a new word and the eviction would find the
       queue full.
     - low
     - The request counts as an occupied slot from the edge at which the cell
       leaves S2, while it waits for the S5 bubble, so the slot passes from
       reserved to occupied on one edge. The RTL counts the two delay stages
       as occupied.
     - The assertions in ``tlw_core`` that reserved and occupied slots never
       exceed the queue, and in ``tlw_line_writeout`` that no request finds
       the queue full, in every run. ``stall`` sends misses that evict
       written-to victims while the fabric is stalled.
   * - 24
     - With FIFO space no longer reserved, nothing says when a bin table
       record may start. A tile record that started at ``fifo_free`` 6 would
       stop with its table reads in flight.
     - low
     - A dump record starts only when ``fifo_free`` is 33 or more, which the
       RTL already required. The queue and the log are empty by then, so the
       condition is always reached.
     - The assertion in ``tlw_core`` that no push exceeds ``fifo_free``, in
       every run. The pass end of every run dumps the tables, and
       ``clock_ratio`` does it behind a stalled fabric that frees the FIFO a
       beat at a time. ``stall`` ends twelve passes with 64 to 69 bins at
       fill 4 behind a stalled fabric, so that the flush fills the FIFO with
       one-beat records, and then takes one beat in every 56 ``clk_fab``
       cycles. The free count then rises two words a beat, and each bin table
       record checks its space against a settled count.
   * - 25
     - The floorplan's estimate of about 7,000 flops cannot hold a queue of
       2,928 flops beside 4,100 tail flops, and at about 9,000 flops the
       utilization would be 57% and the chains 570 flops long.
     - medium
     - The estimate was already behind the design. The floorplan section now
       gives the synthesized flops by unit, 12,624 with words against 12,716
       with the 16-slot queue of halves, and the scan section the chain length
       of the first placement (12,904 scan flops, about 800 a chain). The
       state log's waiting line of 232 flops was part of the design before.
     - Synthesis of the change gives 6,901 um2 of standard cells against
       6,953 um2 before it. No layout was built from the change, so its
       utilization is not measured.
   * - 26
     - Text from the half-line write-out is left over, and the combine model
       still writes halves without the documents saying so.
     - low
     - The run table, the assertion list and *Protocol models* are updated,
       and the combine model's section says that the word write-out, the
       merge from an append that completes a word and the paired close are
       left out. CE1 in the FIFO section still speaks of a half-line record,
       and holds for any line record.
     - Not covered by the model. The word write-out is covered by the
       testbench and the assertions named in rows 20, 22 and 23.
   * - 27
     - A ``rst_fab_n`` of 8 ``clk_fab`` cycles drops a pass while the fabric
       stalls, with 16 requests in the write-out queue, three words in S2 to
       S5 and a miss in its first cycle. Nothing said that the core empties
       these. Left in place, the requests would push heap halves of the
       dropped pass once the FIFO is ready, the miss's victim could be
       written after the sweep had cleared its row, and the reservations of
       the dropped words would never come back.
     - medium
     - *Dropped passes* states that the core empties S1 to S5, the write-out
       queue and the partial state line and hands back every reservation in
       the cycle in which ``fifo_ready`` falls, that the sweep takes the
       tables' port from a victim write-back, and that no drain time enters
       the reset-to-ready bound.
     - The RTL does this through the ``kill`` inputs of the combine stages,
       the line write-out and the state log, and the reservations clear on
       the drop. ``reset_fab`` resets in mid-pass, but with the fabric ready,
       so the queue is not full at the reset. A ``reset_fab`` case with a full
       write-out queue is not in the testbench yet. ``clock_ratio`` times
       ``prim_ready`` after a minimum ``rst_core_n`` and ``rst_fab_n``, in
       mid-pass and just after the address of a bin table burst, at
       0.889/7.9 and 6.7/1.0 ns, and holds each time to the bound of
       *Resets* in the interface. It does so with a prompt fabric, so it is
       not the full-queue case either.
   * - 28
     - ``writes_idle`` would compare the 7-bit commit pointer with the 9-bit
       retire pointer. With 8 dump bursts (132 words in each macro)
       unanswered, the retire pointer is 128 words behind in each macro after
       four responses, the two compare equal, and ``PASS_DONE`` comes with 7
       bursts unanswered.
     - medium
     - *Write FIFO and records* gives the widths: the core keeps 10-bit write
       and commit positions and compares its 9-bit share in each macro with
       the retire pointer, which runs up to 666 words behind.
     - The RTL compares the 9-bit share of the 10-bit commit position, as
       stated. No run holds back more than 256 words of responses, since
       ``stall`` holds ``axi_awready`` and ``axi_wready`` low and not B, and
       the model counts modulo 8. ``reset_handshake`` holds every response
       back for 300 ``clk_fab`` cycles, but resets the core after the third
       address of the pass, so that pass never reaches ``PASS_DONE``. Not
       covered.
   * - 29
     - The interface stated the bounds down to a 0.9 ns ``clk_fab``, which the
       block is not timed for. At 0.9 ns the readies have 420 ps to the flop
       enables, and a Gray crossing constrained to 1.0 ns can deliver a code
       that its source never had, so ``fifo_free`` can overstate the space.
       The text also had ``clk_core`` up to 8.9 times slower, where 6.7
       times is the most.
     - medium
     - The supported ``clk_fab`` is 1.0 to 7.9 ns. The crossing's maximum
       delay is the period of the sending clock at its fastest, and the
       ratios are given per clock. The 284-cycle figure is taken at 6.7 and
       1.0 ns.
     - Partly covered. ``clock_ratio`` runs at 6.7/1.0 ns in place of
       6.7/0.9 ns, so all four of its clock pairs lie in the supported
       range, and at 0.889/7.9 and 6.7/1.0 ns, the two ends of the ratio, it
       holds the time from each reset to ``prim_ready`` to the bound of
       *Resets* in the interface. ``reset_handshake`` runs at the same two
       pairs. ``sync-latency-sim`` gives every bit of every synchronizer a
       random extra destination cycle in ``clock_ratio``,
       ``reset_handshake`` and ``random`` at 0.889 and 0.800 ns, and a copy
       of the FIFO with binary pointers fails it while it passes the plain
       runs. No check measures the crossing delay itself, which is left to
       the constraints.
   * - 30
     - The interface had ``axi_bready`` rise 1 cycle after ``rst_fab_n``
       rises, while the fab side leaves reset 3 cycles after the rise. Either
       a testbench written from the interface fails, or a response would be
       taken while the logic behind it is still in reset.
     - medium
     - The interface states 3 to 4 ``clk_fab`` cycles after each edge of
       ``rst_fab_n``, which is what the flop reset from the synchronized
       reset does.
     - Not covered. The testbench does not check when ``axi_bready`` falls
       or rises.
   * - 31
     - "Responses to earlier bursts are ignored" fails once a new burst is
       out. With a fabric that keeps its port through ``rst_fab_n``, the late
       response of burst X is counted for burst Y of the next pass, so
       ``writes_idle`` comes early and a 17th burst can go out.
     - medium
     - The interface requires ``rst_fab_n`` to reset the fabric's port and
       states that a fabric that keeps its port is not supported. The
       ignored responses are only those that arrive while no burst is
       outstanding.
     - The testbench's slave clears its channels and pending responses while
       ``rst_fab_n`` is low, and the model resets the fabric with it. A
       fabric that keeps its port is excluded, so no run has one.
   * - 32
     - The counterexamples N1 to N11 of the FIFO model, and the cases for the
       older CE2 to CE4 and CE6 to CE8, have no testbench run. No run puts a
       minimum ``rst_fab_n``, or both resets, in each cycle of a transfer, no
       fabric holds back B across a reset, and ``clock_ratio`` has no fab
       reset.
     - medium
     - The ``reset_handshake`` run, whose case for each counterexample is
       listed in *Protocol models* (section *Counterexamples in the
       testbench*).
     - ``make model`` checks the sequences in the model, and nine changed
       models that must fail keep the checks honest. ``reset_handshake``
       puts each sequence at the ports at 0.889/7.9 and 6.7/1.0 ns and
       checks a pass after each group, and ``clock_ratio`` adds a minimum
       ``rst_fab_n`` at both ends of the ratio. ``sync-latency-sim`` runs
       ``reset_handshake`` with a random extra cycle on each bit of each
       synchronizer, where the mixed sample of N1 and the stale pointer
       copies of N6 and N7 can occur, at three latency seeds and both
       periods. It does not count how often they occur. Still partly open:
       several cases reach the phase that they need at one of the two clock
       pairs only, and the plain run has been seen to fail only on a copy of
       the RTL without decision 6 (N11 and CE4).
   * - 33
     - The list of flops that "take a reset" included the pointers and their
       Gray copies. Wired straight to the reset line, they would jump in the
       same edge as the phase, which is counterexample N6.
     - low
     - *FIFO reset handshake* says that the positions and Gray copies are
       cleared by the STOP logic, which the reset forces, and not by the
       reset line.
     - The RTL clears them only in STOP. The FIFO's assertions that no
       pointer moves more than one Gray step, except in the cycle after a
       STOP clear, act in every run, and ``make model`` requires the changed
       model with the same-edge jump to fail.
   * - 34
     - A fab side that runs on a mixed sample was said to stop in the next
       cycle. It cannot act on the core's phase for two cycles after its own
       step, so it stops in its third.
     - low
     - The text says "within three cycles".
     - The model lets a side take one step on a mixed sample and then
       requires a fresh sample. ``sync-latency-sim`` lets each bit of the
       phase arrive a cycle late at random, so a run can see a mixed sample,
       but it does not record whether one occurred.
   * - 35
     - The heaviest miss stream is heavier when the bins move in step. If
       every bin of the stream takes the same step of its seven-primitive
       line cycle in the same turn, each primitive of the turns that cross
       bytes 8, 16 and 24 makes two writes, 1.1 per ns at 1.125 GHz. The
       write-out queue and the FIFO hold about 150 records, so they cannot
       spread a turn of 512 such primitives over the lighter turns.
     - medium
     - None in this release. The figure of the specification is for the
       stream with its steps spread over the bins, which the ``workload``
       run measures. The grade's change to fewer writes per miss (a completed
       word sent with its line's eviction) also takes the second write out of
       these turns.
     - ``make heavy-in-step-sim``, an own check of ``make signoff``, runs
       ``workload`` with ``+heavy_in_step`` at both periods and holds it to
       2,000. It failed with 2,198 and 2,346 on the release 1.1 RTL and fails
       with 2,078 and 2,155 on the deferred words, against a bound from W
       beats of 2,112 and 2,188 less what the queue and FIFO carry over (row
       W2). Open in ``signoff/pending`` (*Run 013: speed grade 1250 closed on one layout, and release 1.2*).
   * - 36
     - A word behind a pass begin misses the eight-cycle tail update. With no
       pass open, the core takes a pass begin and then a primitive in the
       cycles in which it sees a ``clk_fab`` reset, since ``prim_ready`` is a
       flop and falls a cycle after the FIFO's ready. The begin waits in S1
       through the FIFO handshake, and the primitive's tail is updated 16
       cycles after its handshake. The same window lets a pass begin taken
       before the core sees the reset fall into the dropped pass.
     - high
     - A pass begin holds ``prim_ready`` low while it waits in S0 or S1, as a
       pass end does. The interface gives the time in which the core sees a
       falling ``rst_fab_n`` (6 ``clk_fab`` plus 6 ``clk_core`` cycles) and
       says that a pass begin taken in that time may fall into the dropped
       pass. ``reset_handshake`` presents its next pass begin after that time.
     - Found by ``sync-latency-sim`` (``reset_handshake``, latency seed 3 at
       0.889 ns, the core's assertion that a single-cell word updates its
       tail within eight cycles). The same runs pass with the change, and
       the layout was redone from it (*Run 012: bench for speed grade 1250
       and release 1.1*).
   * - G1
     - The heaviest miss stream outruns ``clk_fab`` at 1.25 GHz. A tile line
       of 4-byte entries, every primitive missing and evicting a written-to
       victim and a state line every 16 primitives, makes 1.02 writes and
       2.16 FIFO words per ns at 1.25 GHz against the one address and two
       words per ns that the fab side reads, about 2,160 cycles per 1,000
       primitives. The testbench's miss workload uses 2-byte entries and does
       not show it.
     - high
     - Figures corrected in *Write FIFO and records*. The grade needs fewer
       writes per miss, which comes with its closure.
     - ``workload`` prints ``miss_heavy_cycles_per_kprim`` for this stream:
       2,000 at 0.889 ns and 2,177 at 0.800 ns on the release 1.1 RTL (*Run
       012: bench for speed grade 1250 and release 1.1*). With the deferred
       words (rows W1 to W6) the stream makes 0.75 writes and 1.89 FIFO words
       per ns, and the goal of 2,000 is met at both periods in the sign-off
       of ``jwaneng_tlw`` and ``jwaneng_tlw_1250`` (*Run 013: speed grade 1250 closed on one layout, and release 1.2*).
   * - G2
     - The crossing bounds stay at 889 ps. A constraint file that changes
       only the ``clk_core`` period leaves the bounds on ``clk_core`` to
       ``clk_fab``, ``rst_core_n`` and ``pclk`` to ``clk_core`` at 889 ps, so
       two Gray steps launched 800 ps apart can arrive out of order.
     - high
     - The grade's constraints set all three to 800 ps (*Speed grade 1250*),
       and rule 1 of *FIFO reset handshake* names 0.800 ns.
     - ``constraints/func_1250.sdc`` and ``constraints/func.sdc`` differ only
       in ``core_period``, from which ``constraints/func_shared.sdc`` takes the
       three bounds; the run record shows the difference of the two files'
       SDC views. The sign-off of ``jwaneng_tlw_1250`` times the one layout
       with them, and ``sync-latency-sim`` runs the crossing runs at
       0.800 ns with a random extra cycle on each bit of every synchronizer
       (*Run 013: speed grade 1250 closed on one layout, and release 1.2*).
   * - G3
     - The testbench's crossing runs never reach 0.800 ns. ``reset_handshake``
       and ``clock_ratio`` set 0.889 ns themselves, so at the grade the
       ratio of 9.9 against a 7.9 ns ``clk_fab`` is never run, beyond the 8.9
       that the reset bounds assumed.
     - high
     - The runs take their fast ``clk_core`` period from ``+period_ns``, and
       *Resets* in the interface gives the bounds at a ratio of 9.9.
     - ``clock_ratio`` and ``reset_handshake`` at 0.800 ns in the bench,
       coverage and mutant checks of the sign-off of ``jwaneng_tlw_1250``, and
       in ``sync-latency-sim`` at both periods (*Run 012: bench for speed
       grade 1250 and release 1.1*, *Run 013: speed grade 1250 closed on one layout, and release 1.2*).
   * - G4
     - ``prim_data`` to ``prim_ready`` does not fit 418 ps. On the release
       layout the path carries about 100 ps of hold buffers on the input and
       a five-gate decode after the input buffer.
     - high
     - Budget row in *Speed grade 1250*. Hold repair on the branch after the
       fork, or an earlier clock tap for the input flops, before any RTL
       change.
     - ``make report-grade-timing``: on the release 1.1 layout the path
       missed 0.800 ns by 53.5 ps at SS with 16 hold buffers between the
       primitive ports and the ``prim_ready`` flop. The repair now keeps the
       54 nets between them out of its reach, so the input registers' hold
       delay goes behind the fork. On the release 1.2 layout the report finds
       no hold buffer or delay cell among the decode's 37 cells, and the path
       has +57.0 ps at 0.800 ns. The RTL decode is unchanged, so the
       eight-cycle assertion of row 1 still covers it (*Run 013: speed grade 1250 closed on one layout, and release 1.2*).
   * - W1
     - The heaviest miss stream leaves under 1% in hand at 0.800 ns. With
       every request as one-beat records it makes 9 writes of 20 FIFO words
       per seven primitives, 1.98 words per ns at 1.25 GHz, and a cycle model
       of the fab side gives a load of 0.991. The plan's aim of 1.8 words
       per ns cannot be met with one-beat records.
     - high
     - An eviction across byte 16 is one two-beat record of words 1 and 2
       (header bit 58), which the master starts with its first beat and
       finishes from a held word, and every two-beat record loads its
       address with its first beat. 8 writes of 19 words, 1.89 words per ns.
       The aim of 1.8 stays out of reach, since a line needs at least 19
       words (*Write FIFO and records*).
     - ``workload`` on commit a9d1b65: 2,000 cycles per 1,000 primitives at
       0.889 and 0.800 ns, and with ``+period_ns`` down to 0.770 ns (2,004
       at 0.765 ns). On commit 321ce83, with one-beat records only, down to
       0.790 ns.
   * - W2
     - The in-step stream cannot reach 2,000 cycles with any write-out. Its
       closing turn writes two lines a primitive, and its turn across byte
       16 two halves a primitive, 1,088 W beats a turn against 910 ns of core
       time at 0.889 ns.
     - medium
     - *Speed grade 1250* gives the in-step figure as measured beside its
       bound from W beats, not as a goal.
     - ``workload`` with ``+heavy_in_step`` on commit a9d1b65: 2,078 at 0.889
       ns and 2,155 at 0.800 ns. Not met, and not a goal.
   * - W3
     - The interface and the specification still describe a word written
       with the append that completes it and an eviction within one word,
       and the stale figures of the heavy stream, the largest cell need and
       the response latency that the master covers.
     - medium
     - *Writes to the heap* in the interface, and *Line write-out*,
       *Admission and reservation*, *Write-out queue depth*, *Write FIFO and
       records*, *AXI4 write master*, *Speed grade 1250* and *Verification*
       in the specification.
     - The bench checks the memory image, which the change leaves alone. No
       run compares the writes themselves with the text.
   * - W4
     - No run is shown to reach the new paths: an append to a line left
       behind, closes of such lines, evictions and flushes across a word
       boundary, an entry reused right after a two-word read, and the
       largest cell need.
     - medium
     - ``make writeout-cover-sim`` counts these cases over every bench run
       at both periods and fails if one never occurs.
     - Every case occurs on commit a9d1b65, the largest cell need (a victim
       across byte 16 whose own cell closes from below byte 16) 17 times.
       It counts that cell without its state line.
   * - W5
     - The window as first written needed each byte to pick one of two
       macros at two lane positions, a 4:1 select on the line store's read
       path.
     - low
     - A window byte keeps the lane of its place in a word, so each lane
       picks one of two macros, and the record builder only places the
       window.
     - Synthesis of commit a9d1b65 and every bench run. No layout timing.
   * - W6
     - The push side was said to drain faster than misses fill it. A 3-word
       record followed by a 2-word one takes two push cycles, so the push is
       busy about 12 of 14 cycles in the heaviest stream, as before.
     - low
     - Corrected in *Line write-out*. Admission counts slots, so nothing
       else changes.
     - ``workload`` at both periods.
   * - E1
     - Spare flops stop scan stitching. Flops with their clock tied low reach
       the stitcher's domain trace, which finds no clock, and if stitching
       skipped them the floorplan check would still count them off every
       chain.
     - high
     - Scan stitching and its domain trace, the floorplan check's chain
       count and the hold-fix report leave ``spare_*`` out by name.
     - CI's placement and floorplan check (``make check-floorplan``: 16
       chains, every scan flop but the 64 spares on a chain) and
       ``scan-sim`` through every chain, in the release run of *Run 015:
       ECO-ready layout and release 1.3*.
   * - E2
     - The spare clock gate stops the tree stage, whose gate loop swaps every
       ICG and reads its open ``GCLK`` net. A clock check that rejects every
       cell not placed by the tree builder also rejects the flow's own
       trunk, gate, macro and scan branch buffers.
     - high
     - The tree stage leaves ``spare_*`` out. The clock tree check fails on
       a cell on a clock net that repair made (by its name) or whose master
       is not one of the tree's cells.
     - The tree stage of the release run; ``make check-clock-tree`` (825
       cells on clock nets of the final layout, none failing) and
       ``test-signoff-scripts``, and
       the check seen to fail on release 1.2's layout at ``wire6028`` alone
       (*Run 015*).
   * - E3
     - RVT x1 spares do not fit the tight ``clk_core`` paths: one spare gate
       with its detour costs about 50 ps at SS, and a metal-only ECO cannot
       change the master later.
     - medium
     - Spare logic and buffers in LVT; the specification lists the path
       classes where one spare gate does not fit at each grade.
     - ``make report-grade-timing`` on the release layout, which puts the
       nearest spare NAND2 ahead of each class's worst end (*Spare cells* in
       the specification, *Run 015*).
   * - E4
     - Placing the tap by design does not shorten the clock path: with the
       flops still centre-east, a tap in the southwest moves wire from the
       wide trunk into the thinner tree.
     - medium
     - The combine buffer and the cells that share most of its nets are held
       at the west end by a region in global placement, and the flow stops
       on a trunk over 110 um.
     - Tree reports of release 1.2 and the release 1.3 layout in *Run 015*:
       tap (104.8, 81.5) to (24.9, 60.3) um, trunk 182.7 to 81.5 um, and
       insertion at SS 323.1 to 295.7 ps, which took entry gates of a larger
       size as well.
   * - E5
     - A short trunk does not bring hold at FF back; release 1.2's +6.7 ps
       came with the macro feed repeaters.
     - medium
     - Hold at FF is a step of its own: the ECO stage repairs to 15 ps and
       puts delay cells on ends still under 12 ps.
     - Sign-off hold at FF in both modes of both grades in the release run
       (*Run 015*).

Two smaller points were settled in the plan as well. Pseudo-LRU is updated in
S2, which keeps the victim clear of words in S3 to S5. An assertion in
``tlw_combine_match`` checks this on every miss in every run. The FIFO rate of
the miss stream was corrected to 1.2 to 1.8 words per ns, and row 21 restates
it for the word write-out. No test measures that rate by itself. The ``workload`` miss figure is taken with an
always-ready fabric, so a read side that fell behind would show there as a
slower miss rate.

ECO 1
-----

Release 1.4 changes the APB registers by ECO 1, a metal-only ECO on the
release 1.3 layout (*ECO 1* in the specification). Its review took the
change, the gate-level patch, the routing and the sign-off through normal
operation, limits, mode changes and the budgets.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 24 34

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The flow's incremental route does not keep the other nets' wires. Its
       global and detailed route also move neighbours and clock trunks. On
       the release 1.3 layout two to four delay cells routed that way moved
       the router's worst setup from +15.1 to +3.9 ps, against +19.9 ps at
       0.800 ns and a hold at FF of +10.0 ps (*Run 015*). ECO 1's nets lie
       along the south edge, where the ``clk_core`` trunk runs.
     - high
     - Only the patch's nets are routed, in a scratch session from the base
       DEF in which every other net is special wiring with its shapes held,
       and their wiring is spliced into the patched DEF. A net that only
       gains pins keeps its wires. An own check reads every ``clk_core`` and
       ``clk_fab`` endpoint on the base and the ECO layout with the same
       timer and fails on a move beyond 1 ps.
     - ``make check-eco-endpoints``, setup at SS and hold at FF under the
       constraints of both grades, with ``test-check-eco-endpoints`` on a
       layout routed with ``clknet_leaf_124_clk_core_trunk_net_2`` left
       free, and the frozen check's rerouted nets in both ECO sign-off runs.
       A patch with wiring in cluster x4y1, among the FIFO's input stage
       registers, moved ``clk_core`` endpoints by up to 5.4 ps, and the patch
       on x4y0 alone moves none by more than 0.76 ps (*Run 016: ECO 1 and
       release 1.4*).
   * - C2
     - The goal for rerouted nets was short by the nets that gain or lose a
       pin. It counted the new nets, the cut tie branches and two ``pclk``
       leaf nets, but the buffered ``apb_pwdata[9]``, the ``pclk`` reset net
       and the tapped decode nets gain pins, and the old D nets of
       ``apb_pslverr``, ``apb_prdata[0]``, ``[1]``, ``[9]`` and ``apb_irq``
       lose them. A correct patch would exceed that goal by 10 to 15 nets,
       or a goal set from a short list would hide real reroutes.
     - medium
     - The patch file lists every net whose pins change (42), the goal's
       maximum is that count, and an own check compares the frozen check's
       rerouted nets with the list by name.
     - The frozen figures of ``jwaneng_tlw_eco1`` and
       ``jwaneng_tlw_eco1_1250`` and ``make check-eco-nets``, with
       ``test-check-eco-nets``, which must fail on the list with ``_44574_``
       left out (*Run 016*).
   * - C3
     - The frozen check could not run. Its start named the base's routed
       database, which the sign-off tools cannot read.
     - medium
     - The start is the base's final DEF, which make rebuilds to the same
       content and ``check-base-digest`` holds to the digest recorded from
       release 1.3.
     - The frozen check in the sign-off runs of ``jwaneng_tlw_eco1`` and
       ``jwaneng_tlw_eco1_1250`` (*Run 016*).

The review settled three smaller points as well. The spare SDFHx1 has only
a ``QN`` output, so the new flops store their true next state and the logic
reads ``QN``, through an inverter where it needs the true value. The event
count is defined in ``tlw_pkg``, so the RTL patch changes that package too.
The two new clock sinks move the clock-pin slew of their leaf nets, which had
5.4 ps left under the 60 ps limit on the release 1.3 layout (*Run 015*), so
the clock slew check runs on the ECO layout.

The review found no fault in the following points:

- an RW1C clear and a write to a read-only register, which cannot meet in
  one cycle on one APB port
- the timing of the response and the event across the setup and access
  phases
- a reset during an open transfer
- the crossing bounds, which the change does not touch
- the scan chain trace with two unscanned flops
- the estimated gate count against the spares of two or three clusters
- the APB budgets and hold on the new paths

Release 2.0
-----------

Release 2.0 takes ECO 1 into the RTL and is a new layout whose standard
cells must draw at least 15% less power than release 1.4's, with every margin
of release 1.4 kept (*Power* in the specification). The review of its plan
took the clock gates, the tree stage, a size stage and the retirement of
ECO 1 through timing, power, resets and later ECOs.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 24 34

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A gate samples its enable at the edge at the gate, about 80 ps ahead
       of the edge at its flops, and placement and the tree stage see the
       enable as an ordinary data path. A gated port register would also move
       its port budget by that much.
     - high
     - The port registers stay on free clocks. Every enable is timed at
       0.800 ns after the tree stage and on the final layout, and each
       family's enable setup at SS and hold at FF is read from the sign-off
       runs.
     - ``make report-gate-enables`` after the tree stage and on the final
       layout, and ``make report-gate-slack`` on both sign-off runs, with
       ``test-report-gate-slack`` on a run whose FF table lacks the enables.
       On the first gated layout the worst enable read +172.2 ps after the
       tree and +134.0 ps routed, and +146.5 ps in sign-off at 0.800 ns
       (*Run 017: starting layout and clock gating*). On the release layout
       the worst, a tag group's, reads +54.0 and +55.3 ps on the router's
       timer, and +62.0 ps in sign-off at 0.800 ns, with every enable's hold
       at FF at +110.9 ps or more (*Run 020: release 2.0*).
   * - P2
     - A gate draws power of its own, in its cell, its clock pin on the
       ungated tree and its gate buffers. A family with a high duty or few
       flops a gate can cost more than it saves, and the plan gave no figure
       for each family.
     - medium
     - Each family's gates, gate buffers and flops are summed against the
       same register bits before gating, with their enable duty. ICGx5
       gates with four gate buffers each were tried on the tree stage and
       taken out again, and the release keeps ICGx8DC with a gate buffer
       per ten flops.
     - ``make report-gates`` on the first gated layout against the starting
       layout: the three families save 3.668 of 4.439 mW, the FIFO entries
       at 18.2% duty 0.273 of 0.632 mW (*Run 017*), with
       ``test-report-gates`` on four bad inputs. ICGx5 with four gate
       buffers took the clock power at TT from 4.558 to 3.593 mW, but the
       record runs of commit c54a242 on that tree read the macros 2.6 and
       2.8 uW over the starting layout's, against the macro power goal
       (*Run 018: clock tree power*).
   * - P3
     - A size stage on the routed layout reaches cells that no timed path
       covers, such as the spares and cells on constant nets, and spends the
       setup and hold room that a spare gate of a later metal-only ECO
       needs.
     - high
     - The stage kept spare, clock, constant-net, port and hold-fix cells,
       kept 50 ps of setup at 0.800 ns and 10 ps of hold at FF, and read its
       database back against its input. It was not taken into the flow.
       ``check-spares`` holds every spare cell's master, place and
       orientation to the floorplan's, and the spare-fit table is read at
       both grades.
     - The stage of commit 7bb84ad with its read-back and
       ``test-check-size``, which fails with a line for each kind of kept
       cell (*Run 019: downsizing of data gates and buffers*).
       ``make check-spares`` on the release layout (736 cells) with
       ``test-check-spares`` on one NAND2 resized in a copy of the list, and
       ``make report-grade-timing`` at both grades on the final layout of
       commit 1fa07b2 (*Spare cells* in the specification). At 0.800 ns only
       the class of other paths takes a spare gate (+29.9 to +7.4 ps). The
       SRAM read class, which took one on release 1.4's layout, goes from
       +41.3 to -26.4 ps with its 33.0 um detour, which is open. At
       0.889 ns every class takes one.
   * - P4
     - A clock gate on a register with a synchronous reset or clear holds
       the reset off while its enable is low, so a gated register could keep
       its state through a reset of its domain.
     - high
     - None of the four gated groups has a synchronous reset or clear. Their
       contents are read only under a count or valid bit on a free clock,
       which the reset clears, so each enable is the load condition alone.
     - The locked bench's resets of each domain alone (``reset_core``,
       ``reset_fab``, ``reset_apb`` and ``reset_min``), the four-state runs
       of the RTL and the final netlist (``reset-x-sim``,
       ``sim-four-state``), and equivalence in the release run: every one of
       the 12,745 registers' next state, clock and reset in the final
       netlist proved equal to the synthesized netlist, and the synthesized
       netlist compared with the RTL, where 6 of 39,508 compare points rest
       on 20,000 random cycles (*Run 020*).
   * - P5
     - Retiring ECO 1's patch and configurations could leave release 1.4
       unbuildable, and the metal-only procedure tied to ECO 1's files and
       to a base that no longer exists, with nothing to show that it still
       works.
     - medium
     - Release 1.4 stays buildable from commit c6ac634 with the locked files
       of that commit. The procedure takes an ECO's name, its nets from the
       patch file, and the net that its endpoint test frees by a query.
       ``make signoff`` writes the base digest of the released layout.
     - The replay of ECO 1 on the release 1.3 layout from files kept outside
       the tree (commit b8d2331): a byte-identical final DEF, endpoint moves
       of 0.758 and 0.261 ps, and both bad cases failing. The base digest of
       release 2.0 is written by the release run (*Run 020*). The README
       says that the procedure has not run on release 2.0.

Release 2.1
-----------

Release 2.1 is the RTL and bench of release 2.0, unchanged, laid out again
with five weaknesses of release 2.0 fixed where they arise. The review of
its plan took the gate nets, the mode nets, the spare fit, the ``clk_fab``
margin and the power goals through the tree, repair and ECO stages, the
clock slew check and the constraints. Every figure of release 2.0 is kept within the goals of release
2.1, except that ``clk_core`` setup reads 2.4 ps less at both grades
(*Release 2.1 against release 2.0* in the specification).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 24 34

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - A macro power goal held to release 2.0's figure to the microwatt
       fails on any change behind the SRAMs. The tree trial of run 018
       missed such a goal by 2.6 and 2.8 uW when repair resized 176 AO221
       loads of the SRAM outputs, and release 2.1 changes the gate stage,
       places the SRAM read ends anew and repairs every net to 10% room,
       each of which moves those loads.
     - high
     - The own goals are release 2.0's standard-cell power plus 0.3 mW
       (14.27 and 15.46 mW) and its macro power plus 0.01 mW (63.133 and
       67.183 mW), with the workload held to release 2.0's length. The
       locked limits of both grades carry the specification's 17.1 and
       18.6 mW as the goal ``std_cell_power_mw``.
     - The power goals in both sign-off runs of release 2.1 (*Run 022:
       release 2.1*): 14.115 and 15.309 mW in the standard cells,
       63.123 and 67.173 mW in the macros, with the workload of release 2.0.
   * - H2
     - A ``test_mode`` tree built at placement is rewired by the tree
       stage, which moves the three root muxes to their clock pins and puts
       a select inverter beside each. With case analysis restored, later
       repairs skip the net, and without the ECO stage's repair the routed
       net returns to 0.364 ns against 0.32 ns, as in run 018's record runs.
       A room list read with the mode constraints would leave the net out,
       since the timer gives constant nets no slew. On release 2.0 the net
       reached ``u_clk_core_mux.u_mux/B2`` 0.035 ps under its limit.
     - high
     - The tree stage builds the ``test_mode`` and ``scan_en`` trees once
       the root muxes and their select inverters stand, by a repair with
       the mode ports' case analysis lifted and every other net held
       (``repair_mode_nets``), which the ECO stage repeats on routed wires.
       Every electrical repair keeps 12% of room. An own check holds every
       net to 10%.
     - ``make check-electrical-room`` on the final layout, with
       ``test-check-electrical-room``, which asks for 50%. It fails on
       release 2.0's layout with 117 nets, and on release 2.1's no net has
       less than 10.47%, ``test_mode`` keeps 37.7% and ``scan_en`` 18.4%.
       The electrical check of both sign-off runs, whose least room is
       now on ``scan_en`` (0.2517 ns against 0.32 ns) (*Run 022: release
       2.1*).
   * - H3
     - Moving ``u_core.ev_parity`` alone, which stood 16.5 um from the
       nearest cluster and lost the SRAM read class its spare gate at
       0.800 ns (+41.3 to -26.4 ps), passes the judgement to the next SRAM
       read end, since the trial reads only each class's worst end. The
       clusters cannot leave their 5 um window, and a table read at
       placement with ideal clocks cannot judge a margin measured with
       propagated clocks and about 40 ps of skew.
     - medium
     - At placement every SRAM read and other-class end under 100 ps moves
       beside the spare cluster nearest its last gate where the detour it
       saves, at 1.3 ps a micron, outweighs what the flop's own paths lose
       and the end still meets timing (183 of 186 moved). The trial runs on
       every SRAM read end under 100 ps, after the tree and on the final
       layout.
     - ``make report-grade-timing`` and ``make report-grade-timing-tree``
       at both grades (*Run 022: release 2.1*). At 0.800 ns
       ``u_core.ev_parity`` goes from +59.6 to +24.0 ps with the spare and
       every SRAM read end keeps +24.0 ps or more, and the other class goes
       from +53.9 to +41.7 ps. After the tree the lowest are +5.3 and
       +18.2 ps. At 0.889 ns every class takes one. These are reports and
       not checks, so no target fails when a class stops taking a spare.
   * - H4
     - The plan compared the ``clk_fab`` margin with the wrong path and
       named a fix that cannot work. Release 1.4's +32.7 ps ended at
       ``u_axi.outstanding[4]``, not at release 2.0's ``u_axi.axi_awvalid_q``
       (+28.6 ps). The AXI pins stand across the FIFO macros at the east
       edge, so no logic can move nearer, and the input budget counts from
       the mean ``clk_fab`` arrival, which moves with the delay behind the
       FIFO queue's gates that the slew fix changes.
     - medium
     - The worst ``axi_wready`` ends of release 1.4, 2.0 and 2.1 are split
       into reference arrival, capture clock, data delay and setup time.
       Setup repair after the tree, on the global routes and in the ECO
       stage times ``clk_fab`` with 60 ps of setup uncertainty, so the data
       path keeps the margin. Two clock-term fixes, an early tap for the
       queue gates and a delay buffer on the AXI capture registers' leaves,
       gained nothing and were dropped. The port budgets were read again on
       the new layout.
     - The setup check of both sign-off runs, in which the path reads
       +43.0 ps at both grades, with a clock term of -25.2 ps (*Run 022:
       release 2.1*). The router reads +38.2 ps on the final layout. No
       check holds the clock term, which read -30.9 ps on the first layout
       of release 2.1.
   * - H5
     - The extended slew check's bad case named release 2.0's layout, which
       a clean checkout of release 2.1 cannot build without a two-hour run of
       another commit, so the test could not run. One fix option, leaf nets
       that carry the gate's span, moves long wire off M6 and M7 onto the
       leaf layers, and run 018's trial of it read 76 ps at the flops. The
       check itself stopped at the clock gates, which the kit marks as
       sequential, and never read the gate nets (200.4 ps at SS on
       release 2.0).
     - high
     - The check walks through every gate from ``CLK`` to ``GCLK`` to every
       sink and runs after the tree stage on the global routes as well as
       on the routed layout, and its bad case is made from release 2.1's own
       tree database. The tree stage moves each gate to the centroid of its
       buffers and drives buffers that span more than 60 um through
       ``BUFx16f`` drivers at the centroids of their parts; the leaf-net
       option was dropped and the gate nets stay on M6 and M7.
     - ``make check-clock-slew`` and ``make check-clock-slew-cts``, with
       ``test-check-clock-slew-cts``, which moves one tag group gate buffer
       75 um from its gate in a copy of the tree database and must fail at
       that buffer's input alone. On release 2.0's layout the check fails on
       113 gate nets. On release 2.1's the worst clock pin reads 58.8 ps
       after the tree and every pin is within 60 ps routed, and the worst
       gate net at SS went from 200.4 to 39.1 ps on the entry gates
       (*Run 022: release 2.1*).

The release also adds two tests that the mutants of release 2.0 asked for.
The port detail bench catches mutants 111 and 109 of the control draw at
both grades, and ``make formal-state-log-ready`` proves, on an abstraction
of S0, S1 and the state log, that mutant 19 of the full draw cannot act. Mutants 11 and 16 keep their arguments, and 11, 16
and 19 stay survivors of the sign-off check (*Run 021: surviving mutants of
release 2.0*).

Release 2.2
-----------

Release 2.2 mends three faults of release 2.1 in the RTL and lays the block
out again: events on their way to ``EVENTS`` were lost when ``rst_apb_n``
fell, ``PASS_DROPPED`` after a ``clk_core`` reset rested on a lagging copy of
the pass state, and a hitting stream with a new state on every primitive ran
at 1.5 cycles a primitive. The review took the three changes as the
specification states them (*Crossings*, *Clocks, resets and modes*, *State
log*, *Admission and reservation*) through concrete cases cycle by cycle,
against the clocks, the reset synchronizers and the write-out's sizing
stream, with the requirements and the plan alone.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 24 34

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ``pclk`` takes the bundle carrying ``PASS_DONE`` at 100 ns and
       ``rst_apb_n`` falls at 105 ns, so ``EVENTS`` loads it after the fall
       and the ``pclk`` reset cancels the take. ``rst_core_n`` falls at
       151 ns, just after the shortest ``rst_apb_n`` pulse, and withdraws
       the request before the bundle is sent again. The ``pclk`` side had
       already taken the bundle's closure count, so the begin and closure
       counts agree and the pass ends with neither flag.
     - medium
     - The ``pclk`` side takes over a bundle's closure count only at the
       acknowledge decision, four cycles after the take, and decides
       against the count of a bundle whose decision is still pending.
     - The last case of ``reset_core_pass`` in the ``reset_core`` run,
       which fails 4 of 4 tries before the fix and passes after it, at both
       grades (*Run 023: release 2.2*).
   * - R2
     - An event that joins the pending set just after a bundle left waits
       for that bundle's round trip, which the acknowledge delay lengthens
       from 5 to 6 ``pclk`` cycles to 9 to 10, so it reaches ``EVENTS``
       after 14 ``pclk`` cycles, beyond the interface's 12.
     - medium
     - The interface gives 18 ``pclk`` cycles, which covers a late
       resolution at each of the three ``pclk`` synchronizations on that
       path. ``STATUS`` and the counters keep 12.
     - The bench reads ``EVENTS`` 18 cycles after an event. ``make
       sync-latency-sim`` saw one ``PASS_DROPPED`` arrive after the old
       14-cycle wait and passes with 18.
   * - R3
     - Two ``rst_core_n`` pulses 22 ns apart at 0.800 ns: the second acts
       before the pass counts restart, 32 ``clk_core`` cycles after the
       first, while ``pclk`` has already cleared its closure count, so it
       raises ``PASS_DROPPED`` with no pass open.
     - low
     - ``rst_core_n`` must stay high for 40 ns (four ``pclk`` periods)
       between two pulses, stated in the interface and the integration
       notes.
     - No test. The rule binds the chip.
   * - R4
     - The write-out's sizing stream, 48 bins whose lines close in one
       burst, with a new state on every primitive: the burst needs 84 push
       cycles in 48, more than the queue and the second waiting line can
       defer, so the stream cannot take one primitive a cycle.
     - medium
     - The interface's hit rate already holds only while the writes need no
       more than one W beat and two FIFO words a ``clk_fab`` cycle, which
       this burst exceeds. The specification states the case.
     - Measured with a bench stream outside the twelve runs at
       1,069 cycles per 1,000 primitives at both grades (1,500 on
       release 2.1). One bin with a new state on every primitive, or every
       second, runs at 1,000 (*Run 023: release 2.2*).
   * - R5
     - The specification said that a dropped pass empties "the state log's
       waiting line". If the line behind the head were kept, it would move
       up after the next pass's first full line and go out one line off.
     - low
     - A dropped pass empties both places, as the RTL's kill does, and the
       specification says so.
     - The ``reset_fab`` run drops passes mid-stream, with every line of
       the next pass checked against the model. Whether a line waited
       behind the head at one of those drops was not measured.

Three questions were left open by the plan and are settled in the RTL and
the documents. The ``pclk`` side's view of the core reset and its closure
count have no reset of their own, so an APB reset alone leaves them, and at
power-on ``pclk`` must run while ``rst_core_n`` is low. The core reset
clears a crossing's request but not its held bundle, so a bundle that
``pclk`` takes late still carries whole counts. A single bin with stamps one
apart and a new state on every primitive needs 1.96 FIFO words per ns at
0.800 ns against the fab side's 2.0, and runs at 1,000 cycles per 1,000
primitives at both grades. Also checked with no fault found: a ``pclk``
reset in the four cycles after a take, the acknowledge decision against the
reset synchronizer's own chain, a sender reset while an acknowledge is
pending, the guards of 80 ``clk_core`` and 64 ``clk_fab`` cycles against the
50 ns in which ``pclk`` can still act on a withdrawn request, the latest take
of a bundle against the drop decision, the width of the pass counts, a
``clk_fab`` drop followed by a core reset, the free-place count through each
move of the state log, the eight-cycle tail update, the largest need of one
cell, the pass end order and the state log's overflow rule.
