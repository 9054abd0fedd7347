Run 011: closure and release 1.0
================================

The first ``make signoff`` after the word write-out and the FIFO reset
handshake ran from a clean checkout of 4691b42. Every sign-off check of the
layout passed (setup +39.6 ps, hold +14.1 ps, DRC and LVS clean), and for the
first time the four-state runs passed on the RTL and the netlist
(``reset-x-sim``, ``sim-four-state``). The run still failed in three places::

   FAIL  record       16 of 17 items passed, 0 s
           fail bench_hit_cycles_per_kprim: 1000, recorded as 1024 (within 20.5)
   SIGNOFF FAIL jwaneng_tlw (not signed off): 28 passed; failed: record
   FAIL  12216 of 12671 scan flops on a chain                      (check-floorplan)
   FAIL func_slow clk_core slew 76.1 ps over 60 ps at
        clkbuf_u_core_u_tail_tables_u_tail_tile0_u_macro_clk/A     (check-clock-slew)

The record failure only says that the hit figure had moved to 1,000 since the
record was taken, so the record was taken again once the layout was final.

The floorplan check followed each chain from QN to the next SI through
buffers and inverters named BUF, HB or INV. Chain 6 runs through a
CKINVDCx16 that repair had put on a high-fanout QN, so the trace stopped after
409 flops. The chain itself was whole (the stitch report and ``scan-sim``
agree). The check and the hold-fix report now share one trace that also
follows clock inverters.

The clock slew failure came from the macro clock buffers. Each hangs on the
net above the leaf buffer nearest its macro, and the four tail tables, which
stand side by side, all chose the net of one BUFx12. Its eight leaf buffers
then shared it with four long wires to the macros, and their inputs saw 60 to
76 ps. Tail tables 1 and 3 had even taken the net of their neighbour's macro
buffer as a leaf. We changed the hook-up in three steps, each judged on the
router's result and the slew check before the next:

- A feed net serves one macro at most, and macro nets no longer count as
  leaves (T1). Its route stopped at the fault described below. With the
  second clock pin of a macro on the feed of its first (T2), tail table 2
  hung on the top net of the tree, three levels above the others, because a
  leaf buffer stood there. We stopped that run after the tree, and only
  leaves at the tree's usual depth now count (T3). The slew fell to 59.1 ps.
- The driver of each feed net is sized up to the macro buffer, BUFx16f (T4).
  The worst clock pin fell to 52.9 ps.

Two sign-off faults then showed on T4 (a rebuild of 312f21a, run with
``--record``)::

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 4 pins over; worst u_clk_core_mux.u_mux/A2 0.3378 ns
           (at most 0.32), u_pclk_mux.u_mux/A2 0.3364 ns (at most 0.32)
   FAIL apb_irq setup: the SDC view moves slack by -2.01 ps         (check-views)
   FAIL axi_awaddr[4] setup: the SDC view moves slack by -2.96 ps

The select of the three root muxes comes from one inverter of ``test_mode``,
and the muxes stand at three edges of the block. The net is constant in both
modes, so repair leaves it alone, and on the first layout the far muxes had
been just under the limit. Each mux now gets its own copy of the inverter
beside it. The SDC views took the clock arrival of their reference registers
from the router's own extraction, while the read-back times the netlist with
the SPEF view, and the two differed by up to 3 ps on the ``clk_fab`` and
``pclk`` trees. The SDC views now take the arrivals from the SPEF view of
their corner, which is what a top would read.

Two of the five routes of these trials (T1 and T5, with both fixes above)
stopped with 8 to 21 spacing faults that the router did not clear in 16 to 20
iterations, all at the write-data pins of the odd line store macro::

   violation type: Metal Spacing
        srcs: net:net2178 net:net2180
        bbox = (141.7440, 126.4430) - (141.7680, 126.4690) on Layer M5

The word lanes repeat every 32 bits, so one net reaches ``wdata_in[k]`` and
``wdata_in[k+32]`` of that macro, 4.6 um apart on the same edge, and the 32
such nets ran side by side down the macro edge on M5. Repair behind the tree
now gives each of those 32 upper-half pins a buffer of its own beside the
macro. The next route (T6) ended with no violation, and the sign-off run on
it (rebuild of ac7ea52, ``--record``) gave SIGNOFF PASS with every own check
passing. Its figures were taken into ``runs/signoff.csv``.

Release run
-----------

We cloned commit 2105b41 into an empty folder and ran ``make signoff`` at
eight threads. It rebuilt everything from synthesis to GDS and the hand-off
views and ran the sign-off command, which passed every check::

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS jwaneng_tlw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_hit_cycles_per_kprim=1000 bench_miss_cycles_per_kprim=2000 synth_cells=42824
   die_area_um2=26000 core_area_um2=25305 cell_area_um2=8637.3 wire_length_um=4.121e+05
   power_mw=81.798 period_ns=0.889 setup_slack_ns=0.047057 hold_slack_ns=0.013641

Every own check that followed passed (floorplan, clock tree, clock slew,
utilization, hold-fix report, the view read-back, scan shift, the four-state
runs and the bad case of each), and ``make signoff`` exited 0 after 66
minutes, most of them in the sign-off run and the two bench builds of the
parity and reset-to-ready cases. Its figures equal those of T6 to the last
digit, so the layout repeats at a fixed thread count. On the same
build, ``signoff run --release`` gave the same verdict under the release
bars, where coverage and mutants count the design's own bench alone (lines
99.1%, branches 98.5%, mutants 27 of 30 and 17 of 20). The one mutant that
only the extra bench catches is control mutant 104 (a constant inverted in
the fab side's test for the core's STOP), which the ``reset_handshake`` run
finds::

   SIGNOFF PASS jwaneng_tlw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Worst paths of the release layout, from the sign-off timing reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``)::

   setup, func, SS
   +47.1 ps  axi_wready (input, clk_fab) -> u_axi.axi_wvalid_q
             input BUFx6f, INV, AO21, rebuffer BUFx6f, INV, OR2, rebuffer
             BUFx6f (fanout 20), AO32, then three hold buffers ahead of D
   +51.6 ps  u_core.u_line_writeout.pending_line[7] -> buffer_word_q[0][162]
             (clk_core) 22 stages: five FAx1 carries, then OA332, AO32,
             OR3 and AO221 into the word select
   +52.2 ps  u_fifo.g_fab_sync[0].u_commit_sync.stages[2][6]
             -> u_fifo.queue_count[3] (clk_fab)

   hold, FF
   +13.6 ps  func        u_core.u_combine_match.tag_valid_q[37] -> tag_valid_q[53]
   +13.6 ps  scan_shift  the same pair of flops

The worst setup path is an AXI ready input that carries three hold buffers,
which repair added for its hold at FF, where the input's minimum delay is
0 ps.

Hold-fix report of the release layout (``make report-hold-fix``), its largest
groups and the total::

   served                          cells  area_um2   share  func_SS  func_FF shift_SS shift_FF
   clk_core -> clk_core               96      7.26   0.08%    113.5     23.9    113.5     23.9
   scan chain 0 (clk_core)           422     31.73   0.36%     71.0     21.1     71.0     21.1
   scan chain 1 (clk_core)           424     31.79   0.37%     72.1     22.2     72.1     22.2
   shift clk_core tree -> pclk tree  239     19.93   0.23%    145.9     61.5     74.7     28.0
   shift pclk tree -> clk_core tree  172     16.04   0.18%    132.0     56.2    132.0     46.5
   shift inputs -> pclk tree         158     13.21   0.15%    148.7     63.4     86.3     35.2
   total                            3512    272.23   3.13%
   standard-cell area 8705.2 um2, budget 8%

No hold cell serves a macro pin. Most of the hold-fix area is on the scan
chains and on shift paths between trees, where ``scan_clk`` reaches the
three trees through separate branches.

.. list-table::
   :header-rows: 1

   * - figure
     - 4691b42, clean checkout
     - release layout
   * - sign-off verdict
     - SIGNOFF FAIL (record)
     - SIGNOFF PASS, and PASS at ``--release``
   * - setup, worst of both modes at SS (ps)
     - +39.6
     - +47.1
   * - hold, worst of both modes and corners (ps)
     - +14.1
     - +13.6
   * - worst clock-tree pin slew at SS (ps, limit 60)
     - 76.1
     - 52.6
   * - scan flops traced on a chain
     - 12,216 of 12,671
     - 12,671 of 12,671
   * - placed cells
     - 50,891
     - 51,105
   * - standard-cell area (um2), utilization
     - 8,568, 53.5%
     - 8,637, 53.8%
   * - hold buffers and delay cells
     - passed (report not kept)
     - 3.13%
   * - IR drop, power
     - 2.41%, 81.7 mW
     - 2.41%, 81.8 mW
   * - own checks
     - floorplan and clock slew fail
     - all pass

Nothing here was waived. The layouts of the trials are not kept. The router's
violations were read from its own report, and the slew figures from
``make check-clock-slew`` on each trial.
