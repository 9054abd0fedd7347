Run 017: starting layout and clock gating
=========================================

Release 2.0 folds ECO 1 into the RTL and has to bring standard-cell power
(the sign-off power figure less its macro power, at TT on the bench's
workload) at least 15% under release 1.4: 17.1 mW at 0.889 ns and 18.6 mW at
0.800 ns. This run lays out the folded RTL with release 1.4's flow (the
starting layout), breaks its power down, and takes the first lever the
breakdown points at, clock gates on the register groups that hold their value
in most cycles. The gates alone bring the figure at 0.889 ns from 19.90 to
13.97 mW. They also doubled the hold-fix area on the scan chains, which a new
chain order at the tree stage took back.

Starting layout
---------------

The starting layout is commit 5c8f3fd (the RTL with ECO 1, release 1.4's
flow and settings). The sign-off power check was run alone on it at each
grade (``--only power``, eight and a half minutes and 3.4 GB each), and
``make report-power`` summed its power table:

.. list-table::
   :header-rows: 1

   * - figure (mW)
     - release 1.4, 0.889 ns
     - start, 0.889 ns
     - release 1.4, 0.800 ns
     - start, 0.800 ns
   * - power
     - 83.22
     - 83.02
     - 89.09
     - 88.87
   * - macros
     - 63.12
     - 63.12
     - 67.17
     - 67.17
   * - standard cells
     - 20.10
     - 19.90
     - 21.92
     - 21.70
   * - workload (ns)
     - 36,675.811
     - 36,675.811
     - 34,565.811
     - 34,565.811

.. list-table:: Standard-cell power of the starting layout by class (mW)
   :header-rows: 1

   * - class
     - cells
     - 0.889 ns
     - 0.800 ns
   * - flops on a free clock
     - 8,521
     - 10.798
     - 11.832
   * - clock buffers, inverters and muxes
     - 799
     - 5.252
     - 5.758
   * - data buffers, inverters and ties
     - 12,450
     - 2.181
     - 2.329
   * - data gates
     - 22,579
     - 1.271
     - 1.352
   * - flops behind a clock gate (the combine tails)
     - 4,224
     - 0.147
     - 0.156
   * - hold-fix cells
     - 5,387
     - 0.146
     - 0.159
   * - clock gates
     - 64
     - 0.105
     - 0.115
   * - spares, taps and fill
     -
     - 0
     - 0
   * - total
     -
     - 19.900
     - 21.701

A free flop draws about 1.3 uW at 0.889 ns, almost all of it the internal
power of its clock pin, and a gated one 0.03 uW. The free flops are more than
half of the figure, so gating comes first. The largest free groups, with the
lower bound of their load duty that the workload's Q toggles give:

.. list-table:: Largest free register groups of the starting layout at 0.889 ns
   :header-rows: 1

   * - group
     - flops
     - mW
     - duty at least
   * - ``u_line_writeout.slot_data_q``
     - 1,536
     - 1.977
     - 0.75%
   * - ``u_combine_match.tag_bin_q``
     - 704
     - 0.883
     - 0.34%
   * - ``u_line_writeout.slot_link_q``
     - 576
     - 0.768
     - 0.71%
   * - ``u_line_writeout.slot_line_q``
     - 576
     - 0.752
     - 1.01%
   * - ``u_fifo.queue`` (``clk_fab``)
     - 512
     - 0.632
     - 8.1%
   * - ``u_line_writeout.buffer_word_q``
     - 384
     - 0.557
     - 29.7%
   * - ``u_line_writeout.delay_request_q``
     - 198
     - 0.270
     - 23.5%
   * - ``u_line_writeout.slot_first_q``, ``slot_last_q``
     - 240
     - 0.309
     - 0.40%

The write-out slots, the tag bins and the read-ahead queue are large, load
rarely, and each slot, entry or group of entries loads on a condition of
registers only. ``buffer_word_q`` and ``delay_request_q`` load in a quarter
to a third of the cycles and stay free. The full reports are
``build/power/p_1125/power_breakdown.rst`` and ``p_1250`` of this run's
build; both sum to the sign-off figure to the microwatt.

Clock gates
-----------

Four families of gates went into the RTL behind ``tlw_clock_gate``, with
``scan_en`` as the test enable (commits 8375e35 and 17e921d):

.. list-table::
   :header-rows: 1

   * - family
     - gates
     - flops a gate
     - enable
   * - ``u_line_writeout.g_slot_request``
     - 24
     - 58 (first, last, line, link)
     - the slot is entered (``enter`` and ``tail_q``)
   * - ``u_line_writeout.g_slot_data``
     - 24
     - 64
     - the slot's data is captured (``capture_q`` and ``capture_slot_q``)
   * - ``u_fifo.g_queue`` (``clk_fab``)
     - 8
     - 64
     - a read word lands in the entry
   * - ``u_combine_match.g_tag_group``
     - 16
     - 44 (four entries, each keeping its own load)
     - a fill of any of the four entries

None of these groups has a synchronous reset or clear, so no enable needs a
reset term; the groups with ``rst``, ``kill`` or ``flush_clear`` (the tag
valid bits, for one) stay free. No port register is gated. Each gate drives
at least 44 flops, which the tree stage's gate cell and buffers pay for at
the duties above.

Every enable was timed at 0.800 ns after the tree stage and on the routed
layout (``make report-gate-enables``, the router's timer): worst +172.2 ps
after the tree and +134.0 ps routed on the first gated layout, and +54.0 and
+55.3 ps on the release layout (1fa07b2), whose tag-bin enables are the
tightest. The sign-off
run of the first gated layout at 0.800 ns read the worst enable at +146.5 ps
(``make report-gate-slack``).

.. list-table:: Standard-cell power at 0.889 ns (mW, sign-off power check)
   :header-rows: 1

   * - class
     - start
     - slots and queue gated
     - and tag bins, chains reordered
   * - flops on a free clock
     - 10.798
     - 6.363
     - 5.493
   * - flops behind a clock gate
     - 0.147
     - 0.530
     - 0.551
   * - clock buffers, inverters and muxes
     - 5.252
     - 4.391
     - 4.239
   * - clock gates
     - 0.105
     - 0.237
     - 0.259
   * - data gates
     - 1.271
     - 1.317
     - 1.356
   * - data buffers, inverters and ties
     - 2.181
     - 1.930
     - 2.004
   * - hold-fix cells
     - 0.146
     - 0.131
     - 0.073
   * - total
     - 19.900
     - 14.899
     - 13.974

The middle column is the layout of 8375e35 and the right one that of
17e921d, each with the sign-off run at 0.889 ns. The workload stayed at
36,675.811 ns and the macros at 63.123 mW. ``make report-gates`` puts each
family's saving against the same register bits before gating: on the layout
of 8375e35 the slot requests saved 1.635 mW (1.17 uW a flop), the slot data
1.760 mW and the queue 0.273 mW, since its entries open in 18% of the
``clk_fab`` cycles.

A full sign-off run of the layout of 8375e35 at 0.800 ns passed every check
but two: ``rtl``, which read the gated arrays as a memory with one write port
a slot (``$mem_v2``), and ``record``. Each gated register now stands in its
gate's generate block, and ``rtl`` passes. Setup was +11.0 ps and hold
+13.8 ps there.

Hold-fix cells on the scan chains
---------------------------------

With the slots and queue gated the router's summary put the hold-fix area at
6.4% of cell area, and with the tag bins at 7.8%, against 4.6% on the
starting layout and a budget of 8%. Nearly all of it stood on shift paths:

.. list-table:: Shift hops of the layout of 17e921d before the reorder
   :header-rows: 1

   * - hop
     - hops
     - hold cells
   * - gated to gated, other leaf net
     - 7,517
     - 7,831
   * - gated to gated, same leaf net
     - 795
     - 0
   * - free to free, other leaf net
     - 1,446
     - 221
   * - free to free, same leaf net
     - 2,726
     - 81

The stitch follows location, and each gate drives its flops through gate
buffers of ten loads, so neighbours on a chain often sit under different gate
buffers, whose arrivals at FF spread from 208 to 268 ps against 217 to 235 ps
for the free flops. Two changes fix it. The stitch puts gated and free flops
on chains of their own, and the tree stage (``flow/scan_reorder.tcl``) walks
each chain in windows of 24 flops from the latest scan-shift clock arrival to
the earliest, keeping every chain's first and last flop, so the stitch report
still holds. Hops into a later clock fell from 5,705 to 509, the hold-fix
area to 4.76% (412.5 um2), and the cells from 52,601 to 49,041. The scan shift
simulation now reads the final netlist, since the chains change after
placement, and passes on all 16 chains; the cut chain still fails.

The bench's own job file for the FIFO proof lists no clock gate, so
``make formal-core-takes`` no longer elaborates the gated FIFO.
``make formal-core-takes-gated`` runs the same proof with the gate and the
cell's model added; induction and cover pass. It is the argument for the
FIFO mutants now drawn as 96 and 99.

What was not done
-----------------

The starting layout had no full sign-off run, only the power check at each
grade and the router's reports (setup +22.1 ps at 0.800 ns, hold-fix 4.6%,
54,760 cells). Gating of ``u_apb.u_config_sync.recv_data`` (0.20 mW),
``u_state_log.send_q`` and ``record_q`` (0.37 mW) and ``u_flush.data_q``
(0.18 mW) was not tried, since the target was met with room to spare; each
would need the test enable brought into its module.
