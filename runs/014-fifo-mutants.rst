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
the change cannot reach the ports. For 30 we found the condition that shows
it, but the case we wrote did not reach that condition, so no test was added
for it and it still survives.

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
     - survives at 0.800 ns
     - no case yet, since it needs a waiting state line or bin table
       record to find one word less than it checks for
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

The decode error makes ``issued_core[1]`` one too high when the issue
position is 1 modulo 4 and one too low when it is 3 modulo 4. ``fifo_free``
then overstates the space by exactly one word at the first kind of position,
and understates it by one at the second. The line stream leaves a word to
spare, so only a record that checks for exactly its own size can use the extra
word: a state line (5 words at a count of 5) or a bin table record (33 at 33).
If the count settles one short at an issue position of 1 modulo 4 while such a
record waits, and the fabric takes nothing during its push, the last word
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
We did not keep it. What is left is a case that places a record of odd
length among the last 99 words ahead of the state line, one that holds a
state line back while the fabric is stalled with 4 words free, or one that
counts the FIFO words of every burst since a ``clk_fab`` reset and stalls the
fabric at a chosen stream position.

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

The link between the parts is read from the RTL and not proved: that
``tlw_core`` reads ``fifo_free`` and ``writes_idle`` nowhere else, and that the
two starts outside ``tlw_flush`` are gated by ``fifo_ready``. The pass state of
part 2 is a copy of the core's code, not the core itself.

What was run
------------

Each mutant copy holds the whole RTL with one line changed in
``tlw_fifo.sv``. Benches were built with the simulator as ``tb/tb.mk`` builds
them, the mutant copies compiled at ``-O1`` to save time. All runs used
``+verilator+rand+reset+2 +verilator+seed+1``.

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
   * - 95 (the same source as 98)
     - ``reset_handshake``, ``reset_core``, ``reset_fab``, ``reset_apb``,
       ``reset_min``, ``clock_ratio``
     - all PASS
     - all PASS

``make sim SIM_JOBS=4`` on the unchanged RTL with the bench of this branch,
which is that of release 1.2, passed all 13 runs at 0.889 ns, each in 2.2 s
or less (``reset_min`` and ``reset_handshake`` 2.2 s, ``clock_ratio`` 1.3 s,
``stall`` 1.2 s).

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

No bench case was added or changed, so the design bench time in sign-off is
unchanged and no ``signoff/*.toml`` change is needed. The proof is not run
by sign-off, and the check will still report 95 and 98 as survivors.

Not done
--------

Mutant 30 has no case. The netlist simulation of the sign-off check was not
repeated on any copy.
