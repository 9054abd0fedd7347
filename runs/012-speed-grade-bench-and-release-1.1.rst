Run 012: bench for speed grade 1250 and release 1.1
===================================================

Release 1.1 prepares the bench and the specification for speed grade 1250
(``clk_core`` at 0.800 ns) and closes the testbench gaps that release 1.0
listed. The crossing runs now take their fast ``clk_core`` period from
``+period_ns``, the workload run measures the heaviest miss stream, a new own
check runs the crossing runs with synchronizers that take a bit a cycle late,
and three review rows got their cases. One of the new runs found a design
fault, so the RTL changed and the layout was built and signed off again.

Heaviest miss stream
--------------------

The workload run sends the stream of *Write FIFO and records* in the
specification: 512 tile bins in turn, so that every primitive misses and
evicts a written-to victim, each line opening at fill 4, taking a 2-byte
entry and then 4-byte entries up to fill 26, and a state change every four
primitives, which fills a state line every 16. Bin b is in step
(turn + b) mod 7 of its line's seven-primitive cycle, so every seven
primitives in a row carry one of each step. The figure is the mean over seven
whole turns after a warm-up of seven. A trace of the addresses showed 836 to
838 bursts per turn of 512 primitives in steady state, 0.92 per ns at
1.125 GHz, as the specification derives.

.. list-table::
   :header-rows: 1

   * - stream
     - 0.889 ns
     - 0.800 ns
   * - ``miss_heavy_cycles_per_kprim``, steps spread over the bins
     - 2,000
     - 2,177
   * - the same with every bin in the same step (``+heavy_in_step``)
     - 2,198
     - 2,346

The goal of 2,000 holds at 0.889 ns, where the core, at one miss in two
cycles, is the limit. At 0.800 ns the fab side is the limit, as the plan
expected (about 2,160), and the figure stands in ``signoff/pending`` for
``jwaneng_tlw_1250``. With every bin in the same step, the turns that cross
bytes 8, 16 and 24 make two writes per primitive, and the write-out queue
and FIFO are far too small to carry a turn's excess into the lighter turns,
so the stream misses 2,000 at both periods. That variant is not the
specification's figure and is not in sign-off. It is listed as review row
35.

Synchronizer latency and the fault it found
-------------------------------------------

``sync-latency-sim`` builds the bench with ``tests/sync_latency/`` in place
of ``tlw_sync_bit``, ``tlw_sync_clear`` and ``tlw_reset_sync``. Each changed
input bit enters the chain at once or a cycle late, drawn per bit from
``+sync_seed``. It runs ``reset_handshake``, ``clock_ratio`` and ``random``
(seeds 1 and 2) at 0.889 and 0.800 ns with latency seeds 1 to 3, 24 runs in
about 15 seconds in the four-state simulator. Its first run on 1e5c806 failed
``reset_handshake`` at every seed::

   ERROR: rtl/tlw_core.sv:712: tail update 6 cycles after the handshake
   ERROR at 368336.013 ns: after two rst_fab_n at clk_core 6.700 ns, clk_fab
         1.000 ns: pass 226 EVENTS 00000103, expected 00000003

The assertion prints the distance modulo 64. The trace showed a pass begin
and a primitive taken in the two cycles in which the core, with no pass open,
saw the second of two ``clk_fab`` resets. ``prim_ready`` is a flop and fell
a cycle after the FIFO's ready, the begin then waited in S1 through the
handshake, and the primitive's tail was updated 16 cycles after its
handshake. This is a design fault, since the front end may present a pass
begin at any time. A pass begin now holds ``prim_ready`` low while it waits
in S0 or S1, as a pass end did already (e87ead0). A port check in the bench,
``prim_ready`` low in the cycle after a pass begin is taken, fails on the
RTL before the change in every run that opens a pass.

The ``EVENTS`` failure is not a fault of the RTL. A pass begin taken before
the core sees a reset of ``clk_fab`` is a begin inside the open pass, which
the interface discards with ``SEQUENCE``. The interface did not say how long
that window lasts. A monitor of the time from each falling ``rst_fab_n`` to
the core's drop, over ``reset_handshake``, ``clock_ratio`` and ``reset_fab``
at both periods and three latency seeds, gave at most 41.97 ns at
0.889/7.9 ns (5.3 ``clk_fab`` cycles) and 38.3 ns at 6.7/1.0 ns (5.7
``clk_core`` cycles). *Resets* in the interface now gives 6 ``clk_fab`` plus
6 ``clk_core`` cycles and what a pass begin in that time may meet, and
``reset_handshake`` presents its next pass begin after it. The ``axi_bready``
window of the interface changed for the same reason, from 3 to 4 cycles to 3
to 5, because the model takes a reset edge a cycle late as a real first flop
may.

With these changes all 24 runs pass. The bad cases of
``test-sync-latency-sim`` each fail runs that the RTL passes, and each passes
all eight plain runs::

   sync_bus_data_synchronized: 19 runs fail that the RTL passes
   ERROR at 167046.013 ns: no PASS_DONE within 100000 ns (EVENTS 00000002)
   sync_fifo_binary_pointers: 24 runs fail that the RTL passes
   ERROR at 12276.061 ns: awcache 0 awprot 0, the pass sampled 3 and 0

New cases for review rows 19/27, 28 and 30
------------------------------------------

``reset_fab`` now stalls the fabric until ``prim_ready`` has been low for 300
cycles, lets the fabric take a beat every 16 ``clk_core`` cycles while
new-state hits fill a state line, takes a miss, and drops the pass with a
minimum ``rst_fab_n`` in the next cycle, at the run's period/1.0, 0.889/7.9
and 6.7/1.0 ns. The next pass begin must be taken in the first cycle of
``prim_ready``, and the next pass is checked against the model. A probe kept
outside the repository read 24, 23 and 22 queued records at the drop, with a
state line waiting at the first two clock pairs. No bursts may appear
between the drop and the next pass begin, in every run. ``stall`` holds every
response from the first bin table burst on until 16 bursts wait, then
answers one in 50 cycles, and every run now checks that ``PASS_DONE`` (the
event, and ``apb_irq`` where it is the only enabled event) never comes while
a burst of that pass is unanswered. Every run checks ``axi_bready`` on each
edge of ``rst_fab_n``. Each check was seen to fail on a changed copy of the
RTL: ``PASS_DONE`` taken from the issue pointer or from a 7-bit compare, a
drop that leaves the queue or the state log's line, and ``axi_bready`` a
flop late or taken from the pin.

Layout and sign-off
-------------------

``make signoff`` on a clean checkout of 1e5c806 (the release 1.0 RTL with the
new configurations) rebuilt the release 1.0 layout exactly (setup +47.1 ps,
hold +13.6 ps) and failed only the record check, which did not hold the new
figure. The clean run of e87ead0, with the pass-begin change, gave setup
+36.3 ps and hold +13.7 ps and failed the same way. It was run again with
``--record``, which passed and wrote ``runs/signoff.csv``.

The release run was ``make signoff`` on a clean checkout of b407c0c, with
eight threads. It rebuilt the layout from synthesis, gave SIGNOFF PASS, and
every own check passed, the synchronizer-latency check and its bad cases
among them. It ended with exit 0 after 4,780 s, most of them in the two
testbench builds of the parity and reset-to-ready bad cases::

   PASS  mutants      2 of 2 items passed, 803 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS jwaneng_tlw: 29 passed; not applicable: frozen, antenna,
         rebuilt, levels, faults
   report_hold_fix: hold-fix area within budget
   total  3256  251.73  2.90%

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (2105b41)
     - release 1.1 (b407c0c)
   * - worst setup, SS
     - +47.1 ps
     - +36.3 ps
   * - worst hold, FF
     - +13.6 ps
     - +13.7 ps
   * - clk_core insertion and skew, SS
     - 271.4 ps, 35.0 ps
     - 262.4 ps, 30.3 ps
   * - worst clock pin slew
     - 52.6 ps
     - 49.6 ps
   * - hold-fix cells
     - 3.13%
     - 2.90%
   * - SLVT cells
     - 1.65%
     - 1.94%
   * - placed cells, utilization
     - 51,105, 53.8%
     - 50,946, 53.7%
   * - power, IR drop (estimates)
     - 81.8 mW, 2.41%
     - 82.2 mW, 2.41%
   * - mutants, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 16 of 20

``signoff run --release`` on the same build also gave SIGNOFF PASS with the
release bars, and CI passed on the final documents in 765 s with an empty
HOME.

The worst setup path moved to the primitive input decode, which now also
looks for a pass begin. Control mutants 95 and 98 (``core_takes`` in
``tlw_fifo`` without its test of the core's next phase) were set aside in
release 1.0 by the sign-off command's analysis and stay undecided in this
run, so they count as survivors. All twelve runs in the four-state
simulator, plain and with latency seed 1, pass on a copy with that change,
so no run here reaches a difference. Mutant 104 is still caught only by the
extra ``reset_handshake`` bench, which a release does not count, so the
design's bench alone catches 15 of 20.

The function checks of ``jwaneng_tlw_1250`` (``make signoff-1250``, bench at
0.800 ns, gate simulation on the release netlists, placement for the die
goal) ran on the build of the release run::

   PASS  bench        17 of 17 items passed, 158 s
   PASS  coverage     3 of 3 items passed, 239 s
   PASS  gatesim      22 of 22 items passed, 440 s
   PASS  mutants      2 of 2 items passed, 460 s
   OPEN  goals        3 of 4 items passed, 0 s
           fail bench_miss_heavy_cycles_per_kprim: 2177 (at most 2000) [open: ...]
   SIGNOFF PARTIAL jwaneng_tlw_1250 (not signed off): 7 passed; open: goals

Coverage is 100% of lines and 99.8% of branches, and the mutants 27 of 30
and 16 of 20, as at 0.889 ns.

Speed grade 1250 on this layout
-------------------------------

``make report-grade-timing`` times the final layout at SS with the
functional constraints at 800 ps (period and the three bounds that follow
it). It is a report for the grade's closure, not a check.

.. list-table::
   :header-rows: 1

   * - layout
     - worst clk_core (ps)
     - TNS (ps)
     - failing endpoints
     - prim_data to prim_ready (ps)
     - bounds at 800 ps, worst (ps)
   * - release 1.0
     - -48.3
     - -8,771.6
     - 463
     - -32.6
     - +276.7
   * - release 1.1
     - -53.5
     - -8,490.0
     - 539
     - -53.5
     - +262.7

The primitive input path carries about 96 ps of hold buffers ahead of the
input buffer and then a five-gate decode into the ``prim_ready`` flop. The
pass-begin term made that decode the worst path of the block at 0.800 ns.

Not run or not met
------------------

- The layout of speed grade 1250, its own constraint file and its sign-off
  timing come with its closure. The heavy stream at 0.800 ns is open.
- ``sync-latency-sim`` does not count how often a mixed sample of the
  handshake phase or a stale pointer copy occurs.
- The cases of review row 27 reach a full queue and a waiting state line
  together only at two of the three clock pairs.
- The heavy stream with bins in step misses 2,000 at both periods.
