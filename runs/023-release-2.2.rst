Run 023: release 2.2
====================

Release 2.2 mends three faults of release 2.1 (7a470b0) in the RTL and lays
the block out again from synthesis: events on their way to ``EVENTS`` were
lost when ``rst_apb_n`` fell, ``PASS_DROPPED`` after a ``clk_core`` reset
rested on a lagging copy of the pass state, and a hitting stream with a new
state on every primitive ran at 1.5 cycles a primitive. Each fault has a new
test in an existing run of the bench, written from the documents, which fails
on release 2.1's RTL and passes on release 2.2's. The new netlist gave a
different clock tree, on which two weaknesses of the flow broke the own
clock slew and electrical room checks, and both were mended in the flow. On
this machine the whole layout takes about 11 minutes at eight threads, and
release 2.1's commit rebuilt its recorded final DEF exactly (SHA-256
f50dafb1...).

Events lost at an APB reset
---------------------------

The ``pclk`` reset synchronizer asserts its reset three ``pclk`` edges after
the pin is sampled low. In those cycles the receivers of both event
crossings, from ``clk_core`` and from ``clk_fab``, still took a bundle into
``EVENTS`` and acknowledged it, the sender dropped the events, and the reset
then cleared ``EVENTS``. The receiver now takes a bundle as before but raises
its acknowledge four cycles later, at the first edge at which the
synchronizer shows the pin as it was when ``EVENTS`` loaded the bundle, and
only while the request is still seen. A reset in between clears the pending
acknowledge with ``EVENTS``, and the sender, still holding its request, sends
the bundle again. The acknowledge delay lengthens the event round trip from
about 5 to 6 ``pclk`` cycles to 9 to 10, so the ``clk_core`` sender's guard
after its own reset went from 32 to 80 cycles (64 ns at 0.800 ns) to cover
the 50 ns in which ``pclk`` can still act on a withdrawn request, and the
interface's event latency from 12 to 18 ``pclk`` cycles.

The test ``reset_apb_events`` (run ``reset_apb``) raises ``PASS_DONE`` (or
the ``MARKER`` of the word behind the pass end), ``SEQUENCE`` and
``AXI_ERROR`` at 26 times from 45 ns before to 5 ns after a shortest
``rst_apb_n``, reads whether ``EVENTS`` held the event at the fall from
``apb_irq``, and checks ``EVENTS`` after the reset.

.. code-block:: text

   7a470b0: event bit 0 raised 22.0 ns before a pclk reset, apb_irq 0 at the fall:
            EVENTS 00000040, expected 00000001
            PASS_DONE 2 of 6, SEQUENCE 10 of 12, AXI_ERROR 7 of 8 tries lost

The window that remains is a fall of ``rst_apb_n`` inside the first
synchronizer flop's setup and hold time at the edge at which ``EVENTS`` loads
a bundle. A model run in which every pin edge may be taken a cycle late loses
31 to 38 of 400 events there, and no fixed delay serves both directions of
that model.

Dropped-pass flag after a core reset
------------------------------------

``pclk`` raised ``PASS_DROPPED`` when it saw the core reset while its copy of
the core's ``pass_open`` was set, and that copy is refreshed once a status
round trip, so it lagged both after a pass begin and after a pass end. The
core now counts pass begins and pass closures (``PASS_DONE`` or its own
``PASS_DROPPED``) in 4-bit counters that its reset freezes, the begin count
crosses to ``pclk`` in Gray code and the closure count travels with each
event bundle. Two ``pclk`` cycles after it sees the core reset, ``pclk``
raises ``PASS_DROPPED`` where the begins differ from the closures of the last
bundle that ``EVENTS`` kept. The design review of the change (row R1) found
that a closure count taken over at the take could be cancelled by a
``pclk`` reset and then lost with a core reset, so it is taken over at the
acknowledge decision (85bb162).

The test ``reset_core_pass`` (run ``reset_core``) sweeps a shortest
``rst_core_n`` over 4 to 64 ns after a pass begin and 1 to 60 ns after the
end of a pass end sequence, and adds four tries in which a ``pclk`` reset
cancels the take of ``PASS_DONE`` and a core reset follows it. Every try must
end with exactly one of ``PASS_DONE`` and ``PASS_DROPPED``.

.. code-block:: text

   7a470b0: rst_core_n 4.2 ns after the pass begin handshake: EVENTS 00000000,
            expected PASS_DROPPED alone
            0.889 ns: after the begin 9 of 9, after the end 6 of 9, cancelled take 4 of 4
            0.800 ns: after the begin 5 of 9, after the end 5 of 9, cancelled take 4 of 4
   fa721f5 (before 85bb162): rst_apb_n 3.0 ns after PASS_DONE, rst_core_n 1.0 ns
            after its rise, apb_irq 0 at the fall: EVENTS 00000000, expected
            PASS_DONE or PASS_DROPPED alone (4 of 4)

New-state hits at 1.5 cycles a primitive
----------------------------------------

The state log kept one full line waiting for the FIFO. While it waited the
log's free places were 3 - n, so admission held ``prim_ready`` low until the
line had gone out in three push cycles, and every fourth record cost two
cycles. The log now keeps a second full line behind the head (169 flops),
whose header is the head's one line on, and counts 7 - n free places while
that place is free.

The test ``state_stream`` (run ``directed``) sends 3,000 hitting primitives
to four tile bins with 1-byte deltas and a new state on each, and fails above
1,000 ``clk_core`` cycles per 1,000 primitives from the 100th handshake on.
It runs at the period that sign-off gives the run. It first stood in the
``workload`` run, whose activity gives power, and moved to ``directed`` so
that the workload stays release 2.1's.

.. list-table:: Cycles per 1,000 primitives, fabric always ready
   :header-rows: 1

   * - stream
     - 7a470b0, 0.889 / 0.800 ns
     - release 2.2, 0.889 / 0.800 ns
   * - ``state_stream``, four bins, new state on every primitive (64 and 32 entries)
     - 1,500 / 1,500
     - 1,000 / 1,000
   * - one bin, stamps one apart, new state on every primitive
     - 1,500 / 1,500
     - 1,000 / 1,000
   * - the same, new state on every second primitive
     - 1,125 / 1,125
     - 1,000 / 1,000
   * - 48 bins closing their lines in one burst, new state on every primitive
     - 1,500 / 1,500
     - 1,069 / 1,069

The last three rows come from a bench stream that is not among the runs. The
48-bin burst needs three FIFO words a cycle, beyond the two a ``clk_fab``
cycle under which the interface promises one primitive a cycle (row R4 of the
design review). The workload's figures, the heavy miss streams and
``heavy-in-step-sim`` (2,078 and 2,155) are unchanged.

The bench
---------

The three tests add about 5 s to the twelve runs, which now take about 45 s
together against the 40 s that sign-off's bench asks for (the runs took
39.8 s before), so gatesim and the mutants take longer. The sweeps were cut
from 93 and 62 tries to 26 and 22 for this. The bench's event check waits 18
``pclk`` cycles instead of 14, since ``make sync-latency-sim`` saw a
``PASS_DROPPED`` of ``reset_handshake`` arrive after 14 at 0.800 ns, seed 2.

Layout
------

The first layout of the new RTL stopped in the spare fit, which took a path
to an output port for a candidate and found no flop behind it; such paths are
now skipped (fa721f5). The layout of release 2.2's RTL then met timing, but
its clock tree broke two own checks.

- Seven macro feed repeaters hung on one level-3 net of the ``clk_core``
  tree with eight tree buffers (15 loads, against 9 on release 2.1), and
  their edges reached 82.0 ps at SS routed and 89.9 ps on the global routes
  after the tree, against 60 ps. Each repeater now has a driver of its own, a
  copy of the tree driver above it, placed beside it and fed like it
  (3195283). The worst clock pin then read 49.8 ps routed.
- A leaf net of nine tag group gates behind a ``BUFx16f`` read 54.3 ps, 9.5%
  of room against the own check's 10%. The ECO stage now sizes up the driver
  of each routed clock net with less than 12% of room and, behind the
  largest clock buffer, moves half of the loads to a copy of the driver at
  their centroid (9c195b2). It split that one net, and the least room
  became 12.3% on ``scan_en``. On the final layout of release 2.2 no clock
  net needed either change.

The record run of speed grade 1250 on that layout failed one goal: its
standard cells drew 15.487 mW against 15.46 mW (release 2.1: 15.309 mW). The
168 flops of the line behind the state log's head took the clock on every
cycle although they load only while two lines wait, which no run of the
workload reaches, so they now take clock gates (7642263). One gate for all
of them drove 17 gate buffers, whose edges read 99 to 102 ps after the tree,
so each of the four records has a gate of its own, as the other gate
families have groups of 44 to 64 flops. The state log proof passes the clock
through a stand-in gate, since it reads no data of that line.

The tree-stage bad case of the clock slew check moves a tag group gate buffer
75 um and required that buffer's input alone to fail. On this tree the
longer gate net also slowed the gate's own edge (61.5 ps) and its other
buffers' inputs (63.5 to 64.0 ps), all on the net that the move lengthened,
so the test now asks that the moved input fail and no pin off that net
(b71be31).

.. list-table:: Layouts of release 2.2 (router's timer at 0.800 ns, own checks)
   :header-rows: 1

   * - layout
     - ``clk_core`` / ``clk_fab`` setup (ps)
     - worst clock pin, tree / routed (ps)
     - least room
   * - RTL of fa721f5, first flow
     - +39.9 / +35.4
     - not read
     - not read
   * - RTL of release 2.2, first flow
     - +22.1 / +30.8
     - 89.9 / 82.0
     - over the limit
   * - repeater drivers
     - +22.6 / +28.8
     - 59.9 / 49.8
     - 9.5%
   * - clock nets split in the ECO stage
     - +22.6 / +28.8
     - 59.9 / 49.8
     - 12.3%
   * - one clock gate on the line behind
     - +21.2 / +35.3
     - 101.6 / not read
     - not read
   * - a gate for each record of the line behind (release 2.2)
     - +19.8 / +35.9
     - 58.0 / 49.2
     - 16.1%

Figures
-------

Both grades were recorded with ``--record`` on the layout of 63a86d1, whose
RTL and flow are those of the release commit ef86275, and both ended in
SIGNOFF PASS with 28 checks passed and every goal met.

.. code-block:: text

   jwaneng_tlw       power_mw=77.104 setup_slack_ns=0.040933 hold_slack_ns=0.01433
                     std_cell_power_mw=13.98   SIGNOFF PASS jwaneng_tlw: 28 passed
   jwaneng_tlw_1250  power_mw=82.341 setup_slack_ns=0.026142 hold_slack_ns=0.01433
                     std_cell_power_mw=15.167  SIGNOFF PASS jwaneng_tlw_1250: 28 passed

.. list-table:: Release 2.1 and release 2.2, sign-off runs and own checks
   :header-rows: 1

   * - figure
     - release 2.1, 0.889 / 0.800 ns
     - release 2.2, 0.889 / 0.800 ns
   * - standard cells, workload at TT (mW)
     - 14.115 / 15.309
     - 13.980 / 15.167
   * - macros (mW)
     - 63.123226 / 67.173147
     - 63.123761 / 67.173759
   * - worst setup at SS (ps)
     - +43.0 ``clk_fab`` / +31.2 ``clk_core``
     - +40.9 ``clk_fab`` / +26.1 ``clk_core``
   * - ``clk_core`` setup at 0.889 ns (ps)
     - +120.2
     - +117.5
   * - worst hold at FF (ps)
     - +14.7
     - +14.3
   * - placed cells, synthesized cells
     - 46,913, 37,684
     - 47,145, 37,992
   * - ``clk_core`` insertion and skew at SS, ``scan_clk`` skew (ps)
     - 263.6, 51.6, 54.3
     - 252.7, 58.4, 77.9
   * - worst clock pin, after the tree and routed (ps)
     - 58.8, 53.7
     - 58.0, 49.2
   * - least electrical room, ``test_mode``
     - 10.47%, 37.7%
     - 16.1%, 42.1%
   * - clock gate enables at 0.800 ns, after the tree and routed (ps)
     - +88.8, +94.4
     - +15.5, +82.7
   * - hold buffers and delay cells
     - 2.76%
     - 2.53%
   * - spare gate at 0.800 ns, SRAM read and other classes (ps)
     - +24.0, +41.7
     - +55.5, -15.8
   * - coverage, lines and branches
     - 100.0%, 99.8%
     - 99.2%, 98.6%
   * - mutants, whole and control draw
     - 27 of 30, 20 of 20 / 27 of 30, 18 of 20
     - 27 of 30, 19 of 20 / 27 of 30, 19 of 20

The standard cells draw 0.14 mW less than release 2.1's at both grades
although the design has 308 more synthesized cells, since the new layout's
tree and repair differ; the four clock gates keep the 168 new flops off the
clock. The 0.800 ns grade's worst path is now the FIFO's core-side free-word
count, ``u_fifo.free_words[1]``, and ``clk_core`` at 0.889 ns reads 2.7 ps
less. The gate enables keep less after the tree, +15.5 ps at the state log's
new gates, and +82.7 ps routed. The "other" class no longer takes a spare
gate at 0.800 ns: its worst end, ``u_core.slots_reserved_q[4]``, has +32.0 ps
and the gate at ``spare_x2y1`` would cost 47.7 ps. The spare fit at placement
moves only ends under 100 ps with ideal clocks, and this one came under it
after the tree. No further layout was tried for it.

In the record runs the whole draw's mutant 17, a stuck bit of the line behind
the head (``rtl/tlw_state_log.sv``), survived with 11 and 16, since no run
put a line there. The second pass of ``state_stream`` (0cd2a57), made after
the record runs, holds the fabric off three times until ``prim_ready`` has
been low for 100 cycles, so that three or four lines pass behind the head,
and fails on hand-made copies of that mutation (bit 17 forced in the first
and in the last record) with ``pass 7: byte 1010800302 is 06, expected 04``.
It changes no recorded figure.

Release run
-----------

``make signoff`` on a clean clone of ef86275 (eight threads) rebuilt the
layout from synthesis to GDS in about 7 minutes, and its final DEF and
netlist equal those of the record runs (SHA-256 de9f39d0... and
32404b01...). Both sign-off runs passed, the record check included:

.. code-block:: text

   SIGNOFF PASS jwaneng_tlw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS jwaneng_tlw_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   note: all: 93.3% by the design's own bench alone (both grades; survivors 11 and 16)
   note: control: 95.0% by the design's own bench alone (both grades)

Mutant 17 of the whole draw, which survived the record runs, failed the
bench's held-fabric pass in both.

The own checks then passed one by one: check-floorplan, check-clock-tree-cts,
check-clock-tree, check-clock-slew-cts, check-clock-slew,
test-check-clock-slew-cts, check-utilization, check-electrical-room,
test-check-electrical-room, report-hold-fix, test-report-hold-fix,
test-signoff-scripts, check-views, test-check-views, scan-sim, test-scan-sim,
reset-x-sim, test-reset-x-sim and sim-four-state. Beside it, ``make`` built
the two bench binaries of ``test-sim-parity`` and ``test-sim-reset-ready`` in
the same clone so that they would be ready, but the fault-injecting one was
not done when the own checks reached it, so the run's own make started that
build again and the side build of it was stopped; each build of the bench's
largest C++ file takes about an hour here.

Before the release run reached them, the remaining own checks
(sync-latency-sim and its test, heavy-in-step-sim and its test, writeout-cover-sim and its test,
check-spares and its test, port-detail-sim and its test, the two state log
proofs and the gated FIFO proof, test-report-power, test-report-gate-slack),
the reports and ``make base-digest`` ran with the same make targets on a
checkout of e6eeddf whose build holds the same layout (final DEF de9f39d0...)
and the two record runs. All passed but ``heavy-in-step-sim``, which is listed
(2,078 and 2,155), and the port detail bench's ``close_commit`` latencies are
unchanged. ``make base-digest`` wrote the digest now in ``eco/base.sha256``.
``signoff run --release`` on the release build passed for both grades:

.. code-block:: text

   SIGNOFF PASS jwaneng_tlw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS jwaneng_tlw_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   report.json: verdict PASS, release true, not_run [] (both)
   note: survivor 109 (control): rtl/tlw_fifo.sv:581, which only the port detail bench kills

The release run's own make then built the fault bench again and ran the
remaining own checks: test-sim-parity, test-sim-reset-ready, sync-latency-sim
and its test, test-heavy-in-step-sim, writeout-cover-sim and its test,
check-spares and its test, test-report-power, test-report-gate-slack,
port-detail-sim and its test and the three proofs passed, and
``heavy-in-step-sim`` stayed open as listed. The reports and ``make
base-digest`` followed, and ``make signoff`` ended with exit 0 after
1 h 57 min. The digest that it wrote equals the committed one.

What was not run
----------------

The 48-bin and single-bin streams ran outside the twelve runs and are not in
the bench. No test covers two ``rst_core_n`` pulses closer than 40 ns (row R3
of the design review). Whether a line waited behind the head at one of the
``reset_fab`` run's dropped passes was not measured. The metal-only ECO
procedure in ``eco/`` was not run on this layout.
