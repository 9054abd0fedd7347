Run 022: release 2.1
====================

Release 2.1 is release 2.0's RTL and bench laid out again, with five
weaknesses of release 2.0 fixed where they start: the nets behind the clock
gates, the electrical room of the mode nets, the spare fit of the SRAM read
ends, the ``clk_fab`` input margin and the mutant survivors (the last in
*Run 021: surviving mutants of release 2.0*). The flow changes are in the commits from
82961d8 to a296da8. Each fix was judged on the layout of the whole flow,
which takes about four minutes from the tree stage to GDS at eight threads,
and the trials below name the layout each figure comes from. Release 2.0's
figures come from its release build (a26cfb0).

Clock slew through the gates
----------------------------

The own clock slew check walked the clock network from the ports and stopped
at every sequential cell. A clock gate is one, so the walk ended at each
gate's CLK pin and never read the gate's output net or anything below it.
Release 2.0 passed the check at 45.6 ps while the nets from the combine tails'
entry gates to their eight buffers read up to 200.4 ps at SS. The flow's own
electrical report of the ECO stage listed them as violations all along, but
that report decides nothing. The walk now passes each gate from CLK to GCLK,
and the report names the worst net of each clock and scene with its driver
and worst sink (13,971 ``clk_core`` pins against 3,939).

The slow nets had two causes, read from a table of every gate's net:
placement put each gate near its enable logic, up to 83 um from the centroid
of its buffers (77 um on average for the tails), and one gate's buffers span
its entry's bit slices across the combine buffer, up to 36 by 66 um. The
edges at FF (191.8 ps) were nearly those at SS, so the wire and not the
gate's drive set them. The tree stage now moves every gate to the centroid of
its buffers, and where the buffers span more than ``GATE_SPAN`` (60 um, half
perimeter) it splits them by location and gives each part a BUFx16f driver
at its centroid. The first trial (L1, 75 um) left seven tails gates undriven
at spans of 72 to 75 um with 67 to 72 ps edges, and 50 um (L2) gave the FIFO
queue's gates drivers that they did not need, since their 55 um span read
42.7 ps without one. Of the 136 gates, 48 now drive their buffers directly,
77 through two drivers and 11 through three (``reports/cts.gates.rpt``). The
gate and driver nets stay on M6 and M7 (entry 30's gate net went from 196 um
of wire to 42 um, 99% on those layers), and the gate buffers keep their
groups of ten flops, so no leaf net was lengthened.

.. list-table:: Worst gate-to-buffer net by gate family, routed, extracted (ps)
   :header-rows: 1

   * - family
     - gates
     - release 2.0, SS
     - release 2.1, SS
     - release 2.0, FF
     - release 2.1, FF
   * - combine tails entries
     - 64
     - 200.4
     - 39.1
     - 191.8
     - 24.4
   * - write-out slot requests
     - 24
     - 82.1
     - 46.2
     - 73.2
     - 31.2
   * - write-out slot data
     - 24
     - 79.9
     - 35.7
     - 66.9
     - 22.8
   * - tag bin groups
     - 16
     - 77.9
     - 41.2
     - 73.2
     - 26.6
   * - FIFO queue entries
     - 8
     - 46.0
     - 42.2
     - 33.9
     - 27.6

The check also runs after the tree stage, on the global routes of the tree
database (``check-clock-slew-cts``). The placement estimate gives every clock
net M5's resistance and read 82.1 ps at the tail tables' clock pins, which
the global routes put at 58.5 ps. Its bad case moves one buffer of the first
tag bin gate 75 um from its gate in a copy of that database, routes the copy
again incrementally and must fail at that buffer's input and nowhere else. At
60 um the same buffer read 57.5 ps and passed, and a write-out slot request
buffer moved 60 um failed together with a sibling on the same net at
60.2 ps (L7), which is why the case moves a tag bin buffer 75 um.

Macro clock feeds
-----------------

Three trials failed on the macro clock feeds once every net had to keep 10%
of room. At a reach of 100 um one feed net read 58.97 ps at the tail tile 1
buffer (E5, 1.7% room). At 80 um (12 repeaters instead of 10) a repeater hung
on a net that also clocked six slot data gates read 61.5 ps on the global
routes (L5), and with the repeater moved up to the first net that clocks no
flop or gate, the quarter-way place left the repeater 73.1 ps to drive at
the FIFO's write clock buffer (L9, L10b). The repeater now stands half way
from its net's driver to the macro buffer (L10a): 58.8 ps after the tree,
and the least room of the final layout, 10.47%, is on such a feed.

Mode nets and electrical room
-----------------------------

``test_mode`` is constant in both modes, so the timer gives its nets no slew
and repair passes them over, while sign-off reads their far pins against the
0.32 ns limit. Release 2.0 repaired the net only in the ECO stage, with its
case analysis lifted for a repair of every net, and reached the ``clk_core``
root mux at 0.319965 ns. The tree stage now builds the ``test_mode`` tree
right after it places the root muxes and their select inverters, with
``repair_mode_nets``: case analysis on ``test_mode`` and ``scan_en`` is
lifted, every other net is held, and only the mode nets' buffers change. The
ECO stage runs its normal repair and then the same procedure on the routed
wires. Every electrical repair keeps 12% of room (``ELECTRICAL_MARGIN``), so
that 10% survives extraction.

``check-electrical-room`` reads every pin of the final layout at SS in both
modes with ``test_mode`` and ``scan_en`` freed, as sign-off's timer reads
them, and fails under 10%. On release 2.0 it failed on 117 nets: the 113 gate
nets above, ``test_mode`` at 3.3% (309.3 ps; this timer reads about 11 ps
less than sign-off's), the tag bin 5 gate net at 3.5%, and two ``scan_en``
nets at 1.2% and 8.1%. Its bad case asks for 50% and fails on 496 nets.

.. list-table:: The ten nets with the least room, final layout of release 2.1, SS
   :header-rows: 1

   * - room
     - figure against limit
     - net, at the pin
   * - 10.5%
     - 53.7 / 60 ps
     - ``clknet_3_6_0_clk_core_trunk_net_2``, at the line store's odd write clock feed repeater
   * - 14.6%
     - 51.2 / 60 ps
     - ``clknet_2_0__f_clk_core_trunk_net_2``, at the 4x4 tail table's feed repeater
   * - 18.4%
     - 261.0 / 320 ps
     - ``net9064`` (``scan_en``), at ``u_core.u_combine_tails.g_entry[47].u_gate.u_icg/SE``
   * - 19.8%
     - 256.7 / 320 ps
     - ``net409`` (``scan_en``), at entry 27's gate
   * - 21.1%
     - 252.5 / 320 ps
     - ``net413`` (``scan_en``), at entry 42's gate
   * - 21.1%
     - 252.5 / 320 ps
     - ``net414`` (``scan_en``), at entry 54's gate
   * - 21.2%
     - 252.3 / 320 ps
     - ``net9067`` (``scan_en``), at entry 45's gate
   * - 21.8%
     - 250.3 / 320 ps
     - ``net9066`` (``scan_en``), at entry 34's gate
   * - 23.0%
     - 46.2 / 60 ps
     - slot request 23's gate net
   * - 23.1%
     - 46.2 / 60 ps
     - ``clknet_leaf_122_clk_core_trunk_net_2``, at a tag match flop

The ``test_mode`` tree keeps 37.7% (199.3 ps at ``u_clk_core_mux.u_mux/B2``).

Spare fit
---------

At 0.800 ns release 2.0's SRAM read class lost its spare gate (+41.3 ps,
-26.4 ps with the gate): its worst end, ``u_core.ev_parity``, stood 29 um
from its last gate and 16.5 um from the nearest cluster. The grade report
tried the gate only at each class's worst end, so it now also tries every
SRAM read end under ``SPARE_TRIAL_SLACK`` (100 ps, above the largest cost the
table has measured). On the first layout of 2.1 (L4) moving the parity flop
beside a cluster fixed the class's worst end (+21.5 ps), and the wider trial
found the flush data registers next: -0.0 ps at ``u_core.u_flush.data_q[0][11]``,
28 um of detour, while the other class fell to -10.8 ps.

The placement stage now moves every end of the SRAM read and other classes
under 100 ps (ideal clocks, 0.800 ns) beside the spare cluster nearest its
last gate. A move stands where the detour it saves, priced at 1.3 ps a
micron from the trial table, outweighs what the flop's own paths lose, and
the end still meets timing; 183 of 186 ends moved. The classes are one list
shared with the grade report (``flow/path_classes.tcl``). Two weaker rules
came first: SRAM read ends alone, which left the other class to chance (it
took a spare on E1's layout and missed by 1.7 ps on L5's), and a fixed 10 ps
allowance (L7: the other class's worst end stayed 35 um from a cluster and
missed by 13.0 ps).

.. list-table:: Spare trial at 0.800 ns, worst end of each class that must take one (ps, NAND2 ahead of the pin, placement-estimated wires)
   :header-rows: 1

   * - layout
     - SRAM read class
     - every SRAM read end under 100 ps, lowest with the gate
     - other class
   * - release 2.0, final
     - +41.3 -> -26.4 (``u_core.ev_parity``, 33.0 um of detour)
     - not tried
     - +29.9 -> +7.4
   * - L4 (7df8ea9), final
     - +45.6 -> +21.5 (``u_core.ev_parity``, 2.5 um)
     - -0.0 (``u_core.u_flush.data_q[0][11]``, 28 um)
     - +30.1 -> -10.8
   * - release 2.1, after the tree (global routes)
     - +40.2 -> +5.3 (``u_core.ev_parity``)
     - +5.3 (127 ends)
     - +39.3 -> +18.2 (``u_core.prims_q[9]``)
   * - release 2.1, final
     - +59.6 -> +24.0 (``u_core.ev_parity``, 8.4 um)
     - +24.0 (129 ends)
     - +53.9 -> +41.7 (``u_core.prims_q[31]``, 2.6 um)

At 0.889 ns every class takes a spare gate on the final layout, the tail
read class with the least left (+45.0 ps). The other classes at 0.800 ns
(the ``prim_ready`` decode, SRAM writes, tag match, tail read, write-out and
primitive input) take none, as on release 1.4 and 2.0
(``reports/grade_timing_1250.rpt``, ``grade_timing_tree_1250.rpt``).

clk_fab margin
--------------

Release 1.4's worst ``axi_wready`` end was read again from its commit's
layout (release 1.3's, rebuilt from db59162 and timed by ``signoff run
--only slack``: +32.7 ps, as recorded). The input budget counts from a
reference register near the mean ``clk_fab`` arrival, late, against the
capture register, early, so the split is by those two clock terms, the data
path and the setup time.

.. list-table:: Worst ``clk_fab`` path, ``axi_wready`` at SS in ``func`` (ps, sign-off timing)
   :header-rows: 1

   * - layout
     - end
     - reference (late)
     - data
     - capture (early)
     - setup time
     - slack
   * - release 1.4
     - ``u_axi.outstanding[4]``
     - 147.7
     - 431.4
     - 123.6
     - 31.7
     - +32.7
   * - release 2.0
     - ``u_axi.axi_awvalid_q``
     - 156.9
     - 434.9
     - 118.4
     - 18.0
     - +28.6
   * - L4 (7df8ea9, 0.800 ns)
     - ``u_fifo.queue_count[3]``
     - 167.6
     - 427.9
     - 136.7
     - 34.0
     - +27.2
   * - release 2.1
     - ``u_axi.axi_awvalid_q``
     - 163.0
     - 430.4
     - 137.8
     - 21.3
     - +43.0

The term that lost on release 2.0 is the clock: capture minus reference went
from -24.1 to -38.5 ps. The reference register is one of the FIFO queue's
gated flops, which are half of ``clk_fab``'s and pull the mean, and the AXI
capture registers ran ahead of it. Two fixes at that term were tried and
dropped. Taking the queue gates' clock one tree level up (E2) moved the
queue flops 20 ps ahead of the free ones, but the eight gate pins on the
upper net slowed it and moved every free flop 28 ps later, for no gain. A
clock buffer on the twelve leaves of the 330 AXI capture registers (E3) gave
+8.7 ps on the router's timing with a BUFx4, whose edges reached 66.9 ps, and
nothing with a BUFx12 (E5). The new tree itself brought the term back to
-30.9 ps (L4) and -25.2 ps on the release layout, since the gates now stand
at their buffers' centroid and the builder balances the queue's flops with
the free ones. The rest came from the data path and the capture register's
setup: every setup repair now times ``clk_fab`` with 60 ps of uncertainty
instead of 30 (``CLK_FAB_REPAIR_UNCERTAINTY``), and reads the constraints
again after it. At 45 ps the repair stopped at its own margin and left
+26.7 ps (L8).

The ``axi_*`` and ``prim_*`` budgets were read again on the release layout:
every port register lies within 8.4 ps of its clock's mean arrival at SS
(``clk_core``, limit 40), 2.7 ps (``clk_fab``, limit 50) and 1.3 ps
(``pclk``), and the output paths keep +125.2 ps (``prim_ready``) at 0.800 ns.

Power and the targets
---------------------

Both grades were recorded on the release layout (``--record``, SIGNOFF PASS
each, with the goals). Standard-cell power rose 0.141 mW at 0.889 ns and
0.145 mW at 0.800 ns over release 2.0, inside the 0.3 mW that the goals
allow, and the macros' power by 0.3 uW, inside 0.01 mW.

.. list-table:: Standard-cell power by class, sign-off power check at TT (mW)
   :header-rows: 1

   * - class
     - 2.0, 0.889 ns
     - 2.1, 0.889 ns
     - 2.0, 0.800 ns
     - 2.1, 0.800 ns
   * - clock buffers, inverters and muxes
     - 4.239
     - 4.365
     - 4.634
     - 4.766
   * - clock gates
     - 0.259
     - 0.243
     - 0.281
     - 0.265
   * - flops behind a clock gate
     - 0.551
     - 0.552
     - 0.586
     - 0.587
   * - flops on a free clock
     - 5.493
     - 5.493
     - 6.007
     - 6.008
   * - data gates
     - 1.356
     - 1.348
     - 1.441
     - 1.432
   * - hold-fix cells
     - 0.073
     - 0.073
     - 0.078
     - 0.078
   * - data buffers, inverters and ties
     - 2.004
     - 2.041
     - 2.135
     - 2.172
   * - standard cells
     - 13.974
     - 14.115
     - 15.164
     - 15.309
   * - macros
     - 63.122926
     - 63.123226
     - 67.172869
     - 67.173147

The fixes' cost is in the clock network: about 0.13 mW for the 187 gate
drivers and the two more macro feed repeaters (220 more clock cells), which
switch only while their gate is open, and 0.04 mW in data buffers for the
12% electrical margin and the ``clk_fab`` repair. The hold-fix cells fell from
5,420 to 3,106 at the same power.

.. list-table:: Release 2.1 against release 2.0, sign-off and own checks
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - setup, worst at 0.889 / 0.800 ns
     - +28.6 / +28.6 ps (``clk_fab``)
     - +43.0 ps (``clk_fab``) / +31.2 ps (``clk_core``)
   * - ``clk_core`` setup at 0.889 / 0.800 ns
     - +122.6 / +33.6 ps
     - +120.2 / +31.2 ps
   * - hold at FF, both modes
     - +13.9 ps
     - +14.7 ps
   * - worst electrical slew (sign-off)
     - 0.319965 ns (``test_mode``, limit 0.32)
     - 0.2517 ns (``scan_en`` at a gate's SE pin)
   * - worst clock net at SS (own check, routed)
     - 200.4 ps (gate net, not read then)
     - 53.7 ps
   * - insertion, ``clk_core`` at SS / FF
     - 287.4 / 203.3 ps
     - 263.6 / 177.5 ps
   * - skew, ``clk_core`` / ``clk_fab`` at SS
     - 40.5 / 31.0 ps
     - 51.6 / 8.0 ps
   * - hold-fix area (own report)
     - 4.76%
     - 2.76% (3,106 cells; chain reorder hops into a later clock 5,706 to 508)
   * - placed cells, utilization
     - 49,041, 54.0%
     - 46,913, 53.5%
   * - SLVT cells
     - 3.07%
     - 3.7%
   * - IR drop, VDD / VSS
     - 2.41 / 2.52%
     - 2.52 / 2.42%
   * - coverage, lines / branches
     - 100.0 / 99.8%
     - 100.0 / 99.8%
   * - mutants, whole draw / control draw
     - 27 of 30 / 17 (0.889) and 18 of 20
     - 27 of 30 / 20 (0.889) and 18 of 20

Trials
------

Every trial ran the flow from the stage that it changed to GDS at eight or
six threads. Router figures are the ECO stage's at SS with ``clk_core`` at
0.800 ns; "room" is ``check-electrical-room`` and "tree slew" the tree-stage
clock slew check.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - ``clk_core`` / ``clk_fab`` setup (router)
     - result
   * - L1
     - gates to their buffers' centroid, drivers above a 75 um span, ``test_mode`` tree at the tree stage, 12% electrical margin
     - +11.8 / +27.6
     - gate nets from 200 to 72 ps; seven tails gates at 72 to 75 um undriven
   * - L2
     - ``GATE_SPAN`` 50
     - +23.8 / +23.1
     - queue gates driven without need
   * - L3, L4
     - ``GATE_SPAN`` 60, the parity flop beside a cluster (7df8ea9)
     - +25.3 / +27.4
     - every own check passed; 0.800 ns partial sign-off: +27.2 ps (``clk_fab``), cells 15.249 mW; SRAM read ends -0.0, other -10.8
   * - E1
     - SRAM read ends under 100 ps beside clusters
     - +28.5 / +31.7
     - SRAM read ends +26.4, other +20.8
   * - E2
     - queue gates one tree level up
     - +30.8 / +31.6
     - free ``clk_fab`` flops 28 ps later, no gain; dropped
   * - E3, E5
     - clock buffer on the AXI capture registers' leaves (BUFx4, BUFx12)
     - +34.9 / +40.4; +30.3 / +29.4
     - 66.9 ps edges with BUFx4, no gain with BUFx12; room 1.7% on a macro feed; dropped
   * - E4
     - ``clk_fab`` repaired with 45 ps of uncertainty
     - +18.3 / +36.7
     - taken at 60 ps
   * - E6, L5
     - macro feed repeaters from 80 um
     - +27.6 / +27.8; +30.8 / +32.3
     - room 10.9%; L5: a repeater on a net with six gates read 61.5 ps after the tree
   * - L7, L8
     - end moves for both classes with a 10 ps allowance; repeaters on the first net that clocks no flop or gate
     - +33.6 / +33.4; +28.6 / +26.7
     - L7: other -13.0 (an end kept 35 um out), bad case failed on a sibling; L8: +26.7 ps ``clk_fab`` at 45 ps of uncertainty
   * - L9, L10b
     - end moves priced by detour, 60 ps of uncertainty
     - +36.5 / +36.8
     - spare fit met; a quarter-way repeater read 69.1 and 73.1 ps after the tree
   * - L10a
     - repeaters half way (a296da8)
     - +24.7 / +38.2
     - every own check passed; recorded at both grades, SIGNOFF PASS

Release run
-----------

Both grades were recorded on the layout of a296da8 with ``--record`` (the
rows in ``runs/signoff.csv``, committed in c154291), side by side and ten
minutes apart. Both gave SIGNOFF PASS with every goal::

   SIGNOFF PASS jwaneng_tlw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: power_mw=77.238 period_ns=0.889 setup_slack_ns=0.042979 hold_slack_ns=0.014683
   goal cell_power_mw 14.115 (at most 14.27), macro_power_mw 63.123 (at most 63.133), workload_ns 36676

   SIGNOFF PASS jwaneng_tlw_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: power_mw=82.482 period_ns=0.8 setup_slack_ns=0.031156 hold_slack_ns=0.014683
   goal cell_power_mw 15.309 (at most 15.46), macro_power_mw 67.173 (at most 67.183), workload_ns 34566

Worst paths of the two runs::

   setup, func, SS, 0.889 ns: axi_wready -> u_axi.axi_awvalid_q                                 +43.0 ps
   setup, func, SS, 0.800 ns: u_core.u_combine_read.read_select[55] -> u_core.u_entry_encode.bytes_q[7]  +31.2 ps
   hold, func and scan_shift, FF: u_fifo.write_index[0] -> u_apb.u_config_sync.recv_data[145]/SI   +14.7 ps
   electrical, SS: u_core.u_combine_tails.g_entry[12].u_gate.u_icg/SE 0.2517 ns (at most 0.32)

The mutant check sets the FIFO pair 96 and 99 aside only when its own
analysis ends in time. It did in the mutants-only runs of run 021 and in the
0.889 ns record run (20 of 20 on the control draw), and not in the 0.800 ns
record run or the release run's two runs (18 of 20), which shared the
machine with other runs; ``make formal-core-takes-gated`` proves the pair
unreachable at the ports either way.

``make signoff`` then ran on a clean clone of c154291 at eight threads. It
rebuilt the layout from synthesis to GDS, and the final DEF equals the one
that the record runs read (SHA-256 f50dafb1...). Both sign-off runs passed,
the record check included::

   SIGNOFF PASS jwaneng_tlw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS jwaneng_tlw_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run --release`` on that build passed for both (release true), with
the control draw at 16 of 20 by the design's own bench alone, which is what
binds at a release (the port detail bench is an extra bench). Every own check of ``make signoff`` passed but the listed in-step heavy
stream (2,078 and 2,155 cycles per 1,000 primitives, ``heavy-in-step-sim``
OPEN as in ``signoff/pending``), the new ones included: the clock slew
checks after the tree and routed with the tree-stage bad case, the
electrical room check and its bad case, the port detail bench and its two
mutant copies, the state log proof and its bad case, and the gated FIFO
proof. ``make signoff`` ended with exit 0 after 3 h 1 min (two Verilator
builds of the bench took about an hour each while other runs shared the
machine) and wrote the layout's digest to ``eco/base.sha256`` (final DEF
f50dafb1..., netlist 66ca27b9...), which is committed.

CI (``.ci/run`` with only ``PATH`` and an empty ``HOME``) passed on a clean
clone of 5c04c5d in 1,043 s and of 80ed175 in 949 s. 80ed175 folds two
copies in the flow scripts after the release commit; the layout rebuilt from
placement with it has the same final DEF, and the grade reports after the
tree and on the final layout are the same to the byte. The commits after it
change documents only.

What was not run
----------------

- The clock term of the ``clk_fab`` margin was not recovered by a fix of its
  own: both tries (E2, E3 and E5) were dropped, and the margin above
  release 1.4's comes from the new tree and the data path.
- The end moves are chosen at placement with ideal clocks, where the ends
  read 20 to 30 ps more than after the tree; only the tables after the tree
  and on the final layout judge the result.
- The release 1.4 reference for the ``clk_fab`` split was read with
  ``--only slack`` on release 1.3's layout, rebuilt from its commit, which
  equals release 1.4's timing to 0.001 ps (run 016).
- The electrical room check reads the router's timer with the mode ports
  freed; on release 2.0 it read 309.3 ps at the ``clk_core`` root mux where
  sign-off read 319.965 ps, so its room on the mode nets runs a few
  percent more generous than sign-off's would.
