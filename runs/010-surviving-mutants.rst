Run 010: surviving mutants
==========================

The sign-off mutant check on commit 4691b42 caught 27 of the 30 mutants of the
full draw and 18 of the 20 of the control draw. Five survived. We applied each
of them by hand to a copy of the RTL, built the bench against the copy and ran
every run of the design's bench and the ``reset_handshake`` run on it. Each
copy also counted the cycles in which the mutant changes its own signal, and a
copy of the bench printed every event at the ports (each AW, W and B handshake
with the data under its strobes and the raw data, every change of
``prim_ready`` and ``apb_irq``, every APB access and every reset edge), so that
the trace of a mutant could be compared with that of the unchanged RTL cycle by
cycle.

None of the five changes the memory image, the events, the registers,
``prim_ready`` or the AXI protocol in any way that the interface defines. Three
leave every port cycle-identical. Mutant 106 moves writes in time and can let
one more write of a pass that is being dropped reach the fabric. Mutant 107
changes only bytes whose strobe is low. We found no input sequence that the
interface allows and that tells any of them apart from the RTL, so no test was
added and the draw stays at 27 of 30 and 18 of 20. Mutant 19 is also proved by
induction on an abstraction of the front of the core. The others rest on
reading the RTL and on the runs below.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - mutant
     - draw
     - before
     - after
     - test or reason
   * - 11, tail tile bank 2 writes on every access
     - all
     - survived
     - survives
     - the word written lies in a bin that is in the combine buffer or
       entering it, and is overwritten before it is read
   * - 16, odd line-store macro written on the falling edge
     - all
     - survived
     - survives
     - a word is never read and written on one edge, so an earlier write is
       never seen
   * - 19, state log ready with its line term held high
     - all
     - survived
     - survives
     - admission reserves a log place for every waiting word, so no record
       arrives while the term is low (proved on an abstraction)
   * - 106, line record committed when the next header follows it
     - control
     - survived
     - survives
     - commits earlier, which changes timing, the order of independent writes
       and whether the last record of a pass dropped by a reset is written
   * - 107, line store written on every S5 word
     - control
     - survived
     - survives
     - the extra bytes are never read under a strobe
   * - 30 (run 006), bit of the issue pointer's synchronizer stuck at 1
     - all
     - caught (``reset_fab``, run 008)
     - not drawn
     - number 30 of this draw is a constant bit of the FIFO's staged data,
       caught by ``directed``
   * - 92 (run 006), fab side leaves its realign state a cycle early
     - control
     - survived
     - not drawn
     - number 92 of this draw is ``flush_load`` stuck at 1, caught by
       ``directed``
   * - 102 (run 006), FIFO pointers zeroed early
     - control
     - survived
     - not drawn
     - number 102 of this draw is ``apb_psel`` stuck at 0, caught by
       ``directed``

The numbers of a draw are its own, so 30, 92 and 102 name other changes this
time, and this draw gives no verdict on the earlier three. The FIFO handshake
mutants that it did draw (29, 103 and 104) were all caught, 104 by
``reset_handshake``.

Why each survivor survives
--------------------------

**11.** The stuck term holds the write enable of tail tile 2 high, so the table
writes whenever it is enabled. During the dump it writes over each word that it
reads. The model returns the old word on a write cycle, so the dump is
unchanged, and the sweep that follows the dump, or that any reset or dropped
pass starts, clears every word written. Outside the dump the table is enabled
only for a write-back, which writes anyway, or for the lookup of a cell in S2.
That lookup writes the write-back bus into the cell's own bin. The bin is then
either in the combine buffer (a hit) or enters it in the next cycle (a miss,
whose lookup data is the old word). Every entry in the buffer is written back
in full when it is evicted or at pass end, before the dump reads the table and
before any later miss can read the bin. A drop or reset that empties the buffer
first also starts the sweep. The mutant could show only through a lookup of a
bin that then never enters the buffer, and S2 has no such path.

**16.** On the falling edge the odd macro takes the write of the cycle that has
just begun, since its inputs all come from S5 flops, half a cycle before the
rising edge on which it would otherwise take it. A read in the same cycle of
the same word then returns the new data instead of the old. The line store
never reads and writes one word on one edge, because an append that completes a
word skips it and the write-out takes those bytes from the append. The RTL
asserts this. The counter found no such cycle in 18,920 odd-macro writes. The
half cycle matters for timing only, which zero-delay simulation does not see.

**19.** The term is low only while a state line waits (``record_valid``), its
pop is not due and the line being filled holds three records. A difference
needs a record to arrive in such a cycle. The log's ``room`` is then 0, and S0
admits a word only while ``room``, less the place of the cell moving this
cycle, covers every word that waits in S0 and the one at the pins. Each record
lowers ``room`` by at most one, and a pop, a pass begin or a drop only raises
it. Every word in S0 or S1 that will write a record therefore has a place
counted in ``room``, and a waiting record with ``room`` at 0 cannot exist. We
checked this formally on an abstraction of S0, S1 and the state log, with the
rest of the core as free inputs. The pass state is kept as in the core, and the
assumptions read from the core are that a drop comes only with a pass open,
that nothing is admitted from a pass end until the pass is done, and that the
log's flush comes only in that interval. Under these, no cell that would move
with a record finds the term low. A bounded check held for 40 cycles from
reset, and induction closed at depth 8 once we added five invariants of S0 (at
most two words wait, the read and write pointers agree with the count, ready is
high only with at most one word and no walker or pass end waiting, nothing
waits between a pass end and its done, and a walk in progress has its walker at
the head). The assumptions come from reading the RTL and were not checked
formally.

**106.** When a 3-word line record follows the last word of the one before in
the same cycle, the RTL commits neither and commits both in the next cycle. The
mutant commits the first record and the new header at once. If the next cycle
cannot push (``fifo_free`` below 6), the header waits committed on its own. The
fab side starts a one-beat record only when all its words are in the read-ahead
queue and, once stopped, reads only the rest of a burst already started, so a
lone header is never sent and is dropped by the realignment. What changes is
time. The first record becomes visible a cycle or more earlier, its write goes
out earlier, and a state line that waits can take a different record boundary.
In the 13 runs without a core or fab reset, the AW and W sequences are the same
except that a few writes to different addresses changed places (in ``random``
seeds 2, 5 and 7), and every write keeps its address and data. In the runs with
such resets the mutant made 6 writes that the RTL did not make, 3 of them in
``reset_handshake``, 2 in ``clock_ratio`` and 1 in ``reset_min``. Each is a
line record of the pass being dropped. Four were accepted in the fab cycle in
which ``rst_fab_n`` fell or the one before. Two were accepted 25 and 26
``clk_fab`` cycles after ``rst_core_n`` fell, with ``clk_core`` at 6.7 ns and
``clk_fab`` at 1.0 ns, within the 30.8 ns (4 ``clk_core`` plus 4 ``clk_fab``
cycles) in which the interface lets the block still present a record committed
before the reset. The interface leaves the order of writes to different words
free and the memory of a dropped pass undefined, so none of this is a fault
that a test at the ports may count.

**107.** The mutant writes the line store on every S5 word. The extra writes
come from two kinds of word. One opens a bin's first line, and its offset is
the fill of a table word with no valid line. The other closes a line, and its
bytes land at and above the old fill. Appends of the new line overwrite every
byte below its fill before a request reads it, and the write-out replaces bytes
at or above the fill of a close with padding and the link. What remains are
bytes that an eviction or a completed word carries outside its strobes. Those
bytes differed in 11,968 of the 283,820 W beats of the runs, and the data under
the strobes in none. The RTL assertion that no word is read and written on one
edge fires in the RTL simulation of this mutant, because a close reads the word
that its extra write hits. The sign-off check simulates the netlist, which
holds no assertions.

What was run
------------

Each mutant was applied to its own copy of the RTL, with a counter of the
cycles in which the mutant acts. The bench copy added only the port trace.
The runs were the design bench's runs (``workload``, ``random`` seeds 1 and 2,
``directed``, ``errors``, ``stall``, ``reset_core``, ``reset_fab``,
``reset_apb``, ``reset_min``, ``clock_ratio``) and ``reset_handshake``, all
with start values from seed 1 and ``clk_core`` at 0.889 ns, and ``random``
with seeds 3 to 8. That makes 18 runs for each copy, and their traces of the
unchanged RTL hold 650,301 port events and 283,820 W beats. Every run passed
on every copy, with one exception. A copy of 107 that keeps the RTL
assertions stopped at the first collision in each of the 12 runs of the first
list, so the runs quoted for 107 are from a copy without that assertion.

.. list-table::
   :header-rows: 1

   * - mutant
     - acts, over the 18 runs
     - port trace against the RTL
   * - 11
     - 7,385 extra writes at lookups, 55,390 in dumps
     - identical
   * - 16
     - 18,920 writes on the falling edge, 0 reads of the same word
     - identical
   * - 19
     - 40 cycles with the term low, 0 with a record arriving
     - identical
   * - 106
     - 20,543 early commits, 7,959 followed by a cycle without a push
     - shifted in time, same writes apart from the 6 above
   * - 107
     - 22,355 extra writes with no request, 33,722 at a close
     - identical under the strobes

We also repeated ``stall``, ``reset_fab`` and ``workload`` with start values
from seed 2, which changed no count and no trace.

``make sim`` on the unchanged RTL of commit 4691b42 passed all 13 runs,
``parity`` included, each in 2.2 s or less.

Not checked: the parity run was not repeated on the copies, and neither the
netlist simulation of the sign-off check nor the four-state runs were repeated.
No mutant is proved equivalent on the whole design. Mutant 19 is proved on an
abstraction whose assumptions about the rest of the core were read from the
RTL, and the other four rest on the reasons above and on these runs. No test
was added, so the bench time of sign-off is unchanged.
