Run 014: FIFO mutants 30, 95 and 98
===================================

The mutant check of release 1.2 left three survivors in the FIFO. Mutant 30
(full draw) holds bit 0 of macro 1's synchronized issue pointer at 1 where the
core side decodes it, so ``issued_core[1]`` is off by one. It was caught by
``clock_ratio`` at 0.889 ns and survived at 0.800 ns. Mutants 95 and 98
(control draw) both drop the ``core_state_next == RUN`` term of
``core_takes``, at two pins of the same net, and survived at both periods.
We applied each by hand to its own copy of the RTL outside the repository
(95 and 98 give the same source text). For 95 and 98 we proved formally that
the change cannot reach the ports. For 30 the first cases we wrote did not
reach the condition that shows it. A later directed run, ``fifo_full``, counts
the FIFO words from the resets and stops the read side at a chosen word, and
it catches 30 at both periods.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - mutant
     - draw
     - before (0.889 / 0.800 ns)
     - after
     - test or reason
   * - 30, ``issued_core[1]`` bit 0 held at 1
     - all
     - caught by ``clock_ratio`` / survived
     - caught at both periods
     - ``fifo_full``, a bin table record that finds 32 words free with the
       read side stopped at an issue position of 1 modulo 8
   * - 95, ``core_state_next == RUN`` held at 1 in ``core_takes``
     - control
     - survived / survived
     - equivalent at the ports
     - formal proof in two parts (``make formal-core-takes``), whose link
       is read from the RTL
   * - 98, the same term held at 1 at the AND gate of ``core_takes``
     - control
     - survived / survived
     - equivalent at the ports
     - the same proof as 95

Mutant 30
---------

The decode error makes ``issued_core[1]`` one too high when macro 1's issue
count is 0 modulo 4 and one too low when it is 3 modulo 4. (The first version
of this record gave 1 modulo 4. Gray code 00 read as 01 decodes to 1, and 10
read as 11 decodes to 2, so the counts are 0 and 3.) ``fifo_free`` then
overstates the space by one word at the first kind of count, and
understates it by one at the second. The line stream leaves a word to
spare, so only a record that checks for exactly its own size can use the extra
word: a state line (5 words at a count of 5) or a bin table record (33 at 33).
If the count settles one short at such an issue count while a record of this kind
waits, and the fabric takes nothing during its push, the last word
overwrites the oldest unread word and the image or the AXI protocol is wrong.

The ``clock_ratio`` run meets this by chance at 0.889 ns, where the last word
of a bin table record was pushed with no word free at 43,547 ns, and the run
failed with::

   ERROR at 43608.661 ns: awlen 2 is none of 0, 1 and 15
   ERROR at 52226.013 ns: pass 4 image: 21570 bytes expected, 44 missing, 0 wrong, 0 repeated, 2 stray
   BENCH FAIL test clock_ratio: 13 errors

At 0.800 ns the same run pushed into too little space twice by the
synchronized view, but the fab side had read the words by then, and the run
passed. The ``stall`` run has a sweep built for this, where the pass end
fills the FIFO with one-beat records and the fabric takes one beat in 56
cycles. On a copy of the mutant that also printed every cycle in which the
count begins to overstate, the sweep's records never brought it to 32 while a
bin table record waited. The over-reads there start at true counts of 31, 33
and 35, because the words still in the FIFO behind two-word records and the
five-word state line are odd in number at each step. Between bin table
records the count steps from 31 to 33 and skips 32 for the same reason. A
true count of 4 read as 5 occurs 5 and 6 times in ``stall`` (0.800 and 0.889
ns) and 17 and 14 times in ``clock_ratio``, and no push into too little space
followed any of them, so no state line was waiting then.

We tried a second sweep of 16 settings in ``stall``, after a ``clk_fab`` reset
that puts every pointer at 0, with 64 to 67 one-beat bins and zero to three
bins of six primitives each. It did not reach a count of 32 either (no
overflow on the printing copy at 0.800 ns, and ``BENCH PASS`` on the plain
copy at both periods), and with 48 settings the run hit its 300 us watchdog.
We did not keep it.

The fifo_full run
~~~~~~~~~~~~~~~~~

The sweeps above stall the fabric for set numbers of cycles, so where the
read side stops depends on how far the core has got. The new run stops it at a chosen word
instead. The memory model has a budget of W beats, and once it is spent
``axi_wready`` stays low. A pass whose primitives are single hits on distinct
bins has a stream that we can count word by word. Its flush writes one
two-word line record per bin, then the five-word state line, and the dump
then writes 42 records of 33 words, so a pass with *n* bins moves 2\ *n* +
1,391 words. We checked these counts on the RTL with a scratch copy of the
bench that printed the FIFO's pointers after every single beat, for 30 to 56
bins (a pass with no primitive has no state line and moves 1,386 words). The
6-bin pass was not printed, and its count is confirmed only by the outcome of
the run on the mutant. With W held from the pass
begin, the master takes the first record and the read-ahead queue fills, so
the read side stops 10 words into the pass, and every beat after that moves it
two words.

For the overflow, the waiting record must find exactly 32 free words (or a
state line 4), and the read side must stop where macro 1 is the macro that
limits ``fifo_free``. Working ``stream_room`` through all positions modulo 16
gives one case for each count. The issue position must be 1 modulo 8, with
the waiting record starting 96 words (or 124 for a state line) after it.

.. list-table::
   :header-rows: 1

   * - step
     - stream words
     - issue position
   * - pass of 6 bins, fabric free
     - 0 to 1,402
     - \-
   * - pass of 40 bins, W held: 85 words before the dump, the first dump
       record pushed, the second waits at word 118 of the pass (1,521)
     - 1,403 to 2,873
     - 1,413 (10 into the pass)
   * - budget of six beats, then 300 ``clk_fab`` cycles with W held
     - \-
     - 1,425, which is 1 modulo 8 and 96 behind the waiting record
   * - W released, pass checked
     - \-
     - \-

On the unchanged RTL the record waits until W is released. On the mutant
the core reads 33 free words and pushes the record, and its last word
overwrites the oldest unread word, the header of a flush record. The master
then sends a burst with the wrong attributes, and the pass check finds that
record's four bytes missing and one stray byte at address 0::

   0.889 ns
   ERROR at 3311.811 ns: awcache 0 awprot 0, the pass sampled 3 and 0
   ERROR at 4486.013 ns: pass 2: byte 1010001180 never written, expected 4d
   ERROR at 4486.013 ns: pass 2: byte 0000000000 written (4d) where nothing is expected
   ERROR at 4486.013 ns: pass 2 image: 10920 bytes expected, 4 missing, 0 wrong, 0 repeated, 1 stray
   BENCH FAIL test fifo_full: 7 errors
   0.800 ns
   ERROR at 3211.811 ns: awcache 0 awprot 0, the pass sampled 3 and 0
   ERROR at 4316.013 ns: pass 2: byte 1040001180 never written, expected 4d
   ERROR at 4316.013 ns: pass 2: byte 0000000000 written (4d) where nothing is expected
   ERROR at 4316.013 ns: pass 2 image: 10920 bytes expected, 4 missing, 0 wrong, 0 repeated, 1 stray
   BENCH FAIL test fifo_full: 7 errors

The run checks at the ports that no beat was taken while W was held and that
the budget took exactly six. It cannot check the FIFO positions themselves,
since it holds no reference into the design. A change to the record sizes,
the flush or the read-ahead depth moves the positions, and the run would then
pass without reaching the condition. The counts above must be taken again
after such a change.

Mutants 95 and 98
-----------------

Without its RUN term, ``core_takes`` also loads ``fifo_free`` and
``writes_idle`` in handshake cycles in which the core sees the fab side in RUN
or RESUME, for example in the two cycles after a core reset, while the
synchronizer still reads 0. In those cycles the FIFO is not ready. Both
registers are loaded again in the cycle in which the core returns to RUN,
because that step needs the fab side in RESUME. The core reads them in four
places. The line stream and the state line start only with ``fifo_ready``
high. The bin table record checks ``fifo_free`` only in the dump, and
``PASS_DONE`` needs ``writes_idle`` only while the pass end waits for
answers. Both of these states need a pass open, and the first cycle with
``fifo_ready`` low drops the pass.

The proof has two parts, both by k-induction with SymbiYosys and Yices.

#. The FIFO itself, both clocks free, with the mutant's two registers built
   beside its own from the same state (``tb/formal``, the FIFO source through
   a sed script). Every input is free, so no assumption is needed. After the
   first core reset, the mutant's ``free_words`` and ``writes_idle`` equal
   the FIFO's whenever ``ready`` is high and in the first cycle after it
   falls. Depth 12, with two helper assertions (``ready`` equals
   ``core_state == RUN``, and a difference exists only with ``ready`` low in
   this cycle and the last, outside RUN). The register file macros return
   zero, since no read data reaches the control logic.
#. ``tlw_flush`` twice, each with the core's pass state (``pass_open_q``,
   ``drop``) copied from ``tlw_core``, and pass begin and pass end as
   ``tlw_level_select`` forms them. The two copies get the same inputs except
   the free count and idle flag, which are assumed equal only where part 1
   proves them equal. From the fourth cycle after a reset both copies agree
   on the pass state, ``PASS_DONE``, every table access and every push. Depth
   20, with the flush registers compared as helpers and one invariant (the
   sequence is busy only with a pass open).

.. code-block:: text

   make formal-core-takes
   fifo_core_takes_prove: successful proof by k-induction (49 s)
   fifo_core_takes_cover: both differences reached at step 3
   flush_pair_prove: successful proof by k-induction (2 s)
   flush_pair_cover: differing inputs with fifo_ready low reached at step 4

To see that part 1 can fail, we ran it on a shadow that loads the free
count in every RUN cycle, also while the core sees the fab side stopped and
its pointers may jump (``tests/cases/core_takes_ignores_fab_view.sed`` applied
to ``tb/formal/fifo_shadow.svh``, with the sby file's ``[files]`` entry for
the shadow pointed at the result). The proof fails. The base case holds to
depth 12, which is too short to reach RUN from a reset, and the induction
step fails at the two assertions that compare the free counts while
``ready`` is high or has just fallen:

.. code-block:: text

   engine_0.induction: Assert failed in tlw_fifo: fifo_shadow.svh:33.9-33.58
   engine_0.induction: Assert failed in tlw_fifo: fifo_shadow.svh:35.9-35.50
   summary: engine_0 (smtbmc yices) returned pass for basecase
   summary: engine_0 (smtbmc yices) returned FAIL for induction
   summary: Elapsed clock time [H:MM:SS (secs)]: 0:03:12 (192)

This is a failure to prove, with a counterexample to induction, and not a
trace from reset. The run takes over three minutes, so it was not added as a
make target.

The link between the parts is read from the RTL and not proved: that
``tlw_core`` reads ``fifo_free`` and ``writes_idle`` nowhere else, and that the
two starts outside ``tlw_flush`` are gated by ``fifo_ready``. The pass state of
part 2 is a copy of the core's code, not the core itself.

What was run
------------

Each mutant copy holds the whole RTL with one line changed in
``tlw_fifo.sv``. Benches were built with the simulator as ``tb/tb.mk`` builds
them, the mutant copies compiled at ``-O1`` to save time. All runs used
``+verilator+rand+reset+2 +verilator+seed+1``, except where the table gives
more seeds. The ``fifo_full`` runs on the mutant and the RTL used benches
compiled at ``-O0`` from the committed bench files (2 minutes a build, against
about 19 at the default level). Its rows also used the seeds of the sign-off
repeat command (``+verilator+rand+reset+1 +verilator+seed+1``) and bench
seeds 2 and 3 (``+verilator+seed+N +seed=N``), all with the same result.

.. list-table::
   :header-rows: 1

   * - copy
     - runs
     - 0.889 ns
     - 0.800 ns
   * - 30, release bench
     - ``clock_ratio``, ``stall``
     - ``clock_ratio`` FAIL (13 errors), ``stall`` PASS
     - both PASS
   * - 30 with the mixed sweep
     - ``stall``
     - PASS
     - PASS
   * - 30 printing, with the mixed sweep
     - ``stall``, 16 and 48 settings
     - not run
     - PASS with 16, watchdog with 48, no overflow
   * - 30, this branch's bench
     - ``fifo_full``, four seed sets
     - all FAIL (7 errors)
     - all FAIL (7 errors)
   * - unchanged RTL, this branch's bench
     - ``fifo_full``, four seed sets
     - all PASS, 5 us simulated
     - all PASS, 5 us simulated
   * - 95 (the same source as 98)
     - ``reset_handshake``, ``reset_core``, ``reset_fab``, ``reset_apb``,
       ``reset_min``, ``clock_ratio``
     - all PASS
     - all PASS
   * - FIFO with the bad shadow
     - part 1 of the proof
     - fails (induction), 192 s
     - no clock period

``make sim SIM_JOBS=4`` on the unchanged RTL with the bench of this branch,
which is that of release 1.2, passed all 13 runs at 0.889 ns, each in 2.2 s
or less (``reset_min`` and ``reset_handshake`` 2.2 s, ``clock_ratio`` 1.3 s,
``stall`` 1.2 s).

With the new run, ``make sim SIM_JOBS=4`` on the unchanged RTL (bench of
commit 7c92fbd, built at the default level) passed all 14 runs at 0.889 ns.
``fifo_full`` took 0.1 s of the 40 s, and it also passed at 0.800 ns from
the same build. The other runs took between 0.3 s (``directed``) and 3.0 s
(``reset_handshake``).

Changes to the testbench
------------------------

.. list-table::
   :header-rows: 1

   * - change
     - serves
   * - ``tb/formal/``: FIFO sed script and added registers, register file
       stand-in, the flush pair, two sby files
     - proof of 95 and 98
   * - ``tb/tb.mk``: target ``formal-core-takes``
     - proof of 95 and 98
   * - ``tb/tlw_axi_memory.sv``: budget of W beats (``w_beats_left``, -1 for
       none), after which ``axi_wready`` stays low
     - ``fifo_full``
   * - ``tb/tlw_tb.sv``: task ``test_fifo_full`` and its test name
     - ``fifo_full``
   * - ``tb/tb.mk``: run ``fifo_full`` in ``make sim``
     - ``fifo_full``
   * - ``tests/cases/core_takes_ignores_fab_view.sed``
     - failing input of the proof of 95 and 98

No existing case, check or assertion was removed or changed. The budget is
off unless a case sets it, so the other runs see the same ``axi_wready`` as
before.

Sign-off runs the design bench from the list of plusargs in the design
configuration (``design.json``, ``bench.plusargs``). The new run is not in
that list, and this branch does not change it. For the mutant check to run it,
``"+test=fifo_full"`` must be added there. No ``signoff/*.toml`` file needs a
change, since the run needs no fault injector and is not an extra bench. The
proof is not run by sign-off, and the check will still report 95 and 98 as
survivors.

Not done
--------

The netlist simulation of the sign-off check was not repeated on any copy, so
``fifo_full`` was not run on a flattened mutant netlist. The run was not tried
with other values of its counts, and nothing in it checks at the ports that
the FIFO positions are the ones worked out above. The failing input of the
proof has no make target, since it takes over three minutes.
