Jwaneng-TLW release notes
=========================

Release 2.2
-----------

Release 2.2 of ``jwaneng_tlw`` mends three faults of release 2.1 in the RTL
and is laid out again from synthesis. Both grades are timed on the one
layout of commit ef86275, ``jwaneng_tlw`` at 0.889 ns and
``jwaneng_tlw_1250`` at 0.800 ns. *Run 023: release 2.2* records the record
sign-off runs from which the figures below come. Both runs end in SIGNOFF
PASS.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2, 0.889 ns
     - release 2.2, 0.800 ns
     - release 2.1, 0.889 ns / 0.800 ns
   * - standard-cell power with the ``workload`` run at TT
     - 13.980 mW (goal 14.27 mW, locked 17.1 mW)
     - 15.167 mW (goal 15.46 mW, locked 18.6 mW)
     - 14.115 mW / 15.309 mW
   * - power in all, IR drop
     - 77.1 mW (63.1 mW in the macros), 2.41%
     - 82.3 mW (67.2 mW in the macros), 2.52%
     - 77.2 mW, 2.41% / 82.5 mW, 2.52%
   * - worst setup slack, SS, both modes
     - +40.9 ps (``clk_fab``), ``clk_core`` +117.5 ps
     - +26.1 ps (``clk_core``), ``clk_fab`` +40.9 ps
     - +43.0 ps, ``clk_core`` +120.2 ps / +31.2 ps
   * - worst hold slack at FF, ``func`` and ``scan_shift``
     - +14.3 ps
     - +14.3 ps
     - +14.7 ps
   * - hits with a new state on every primitive, four bins
     - 1,000 cycles per 1,000 primitives
     - 1,000
     - 1,500 / 1,500
   * - ``clk_core`` insertion and skew at SS, ``scan_clk`` skew
     - 252.7 ps, 58.4 ps, 77.9 ps
     - same layout
     - 263.6 ps, 51.6 ps, 54.3 ps
   * - least electrical room, ``test_mode`` room
     - 16.1%, 42.1%
     - same layout
     - 10.5%, 37.7%
   * - hold buffers and delay cells, utilization, placed cells
     - 2.53%, 53.8%, 47,145
     - same layout
     - 2.76%, 53.5%, 46,913
   * - coverage, lines and branches
     - 99.2%, 98.6%
     - 99.2%, 98.6%
     - 100.0%, 99.8%
   * - mutants, whole draw and control draw
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 27 of 30, 20 of 20 / 27 of 30, 18 of 20

Changes:

- Events into ``pclk`` from ``clk_core`` and ``clk_fab`` are acknowledged
  four ``pclk`` cycles after ``EVENTS`` takes them, once the reset
  synchronizer shows that ``rst_apb_n`` was high at that edge, so a reset of
  ``pclk`` no longer loses an event on its way. Events reach ``EVENTS`` within
  17 ``pclk`` cycles plus 8 cycles of the sending clock, four ``pclk`` cycles
  more than before, and the ``clk_core`` sender waits 80 cycles after its own
  reset (32 before).
- ``PASS_DROPPED`` at a ``clk_core`` reset is decided from a count of pass
  begins that the reset freezes against the closure count of the last event
  bundle that ``EVENTS`` kept, so every pass that the core opened ends with
  exactly one of ``PASS_DONE`` and ``PASS_DROPPED``, apart from the three
  cases that the interface's ``rst_core_n`` row names. ``rst_core_n`` must
  stay high for 40 ns between two pulses.
- The state log holds a second full line behind the one at the FIFO push,
  with a clock gate on each of its four records, so hits with a new state on
  every primitive run at one primitive a cycle.
- The bench has three new tests, each failing on release 2.1's RTL:
  ``reset_apb_events`` in the ``reset_apb`` run, ``reset_core_pass`` in the
  ``reset_core`` run and ``state_stream`` in the ``directed`` run, whose
  second pass holds the fabric off so that full lines wait behind the head.
  The bench reads ``EVENTS`` 18 ``pclk`` cycles after an event.
- Each macro feed repeater is driven by a copy of the tree driver above it,
  and the ECO stage sizes up or splits routed clock nets with less than 12% of
  room under the clock slew limit. The spare fit skips paths that end at an
  output port.
- The interface and integration notes state the partial last state-log line,
  unmapped writes, bits outside fields, ``apb_pready`` after ``rst_apb_n``,
  the counters after ``rst_core_n``, the outstanding-burst count, the walker
  bounds, the combine buffer's replacement and when a clock may stop.

The spare gate no longer fits the "other" path class at 0.800 ns
(``u_core.slots_reserved_q[4]``, -15.8 ps with the gate), which release 2.1
met.

Release 2.1
-----------

Release 2.1 of ``jwaneng_tlw`` is release 2.0's RTL and bench, unchanged,
laid out again with five weaknesses of release 2.0 fixed where they arise.
Release 2.0's figures are kept within the goals of release 2.1, except that
``clk_core`` setup reads 2.4 ps less. Both grades are timed on the one
layout of commit a296da8, ``jwaneng_tlw`` at 0.889 ns and
``jwaneng_tlw_1250`` at 0.800 ns. *Run 022: release 2.1* records the record
sign-off runs from which the figures below come. Both runs end in SIGNOFF
PASS.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1, 0.889 ns
     - release 2.1, 0.800 ns
     - release 2.0, 0.889 ns / 0.800 ns
   * - standard-cell power with the ``workload`` run at TT
     - 14.115 mW (goal 14.27 mW, locked 17.1 mW)
     - 15.309 mW (goal 15.46 mW, locked 18.6 mW)
     - 13.974 mW / 15.164 mW
   * - power in all, IR drop
     - 77.2 mW (63.1 mW in the macros), 2.41%
     - 82.5 mW (67.2 mW in the macros), 2.52%
     - 77.1 mW, 2.41% / 82.3 mW, 2.52%
   * - worst setup slack, SS, both modes
     - +43.0 ps (``clk_fab``), ``clk_core`` +120.2 ps
     - +31.2 ps (``clk_core``), ``clk_fab`` +43.0 ps
     - +28.6 ps (``clk_fab``), ``clk_core`` +122.6 ps / +33.6 ps
   * - worst hold slack at FF, ``func`` and ``scan_shift``
     - +14.7 ps
     - +14.7 ps
     - +13.9 ps
   * - ``clk_core`` insertion and skew at SS
     - 263.6 ps, 51.6 ps
     - same layout
     - 287.4 ps, 40.5 ps
   * - worst clock gate net at SS
     - 46.2 ps
     - same layout
     - 200.4 ps
   * - nets under 10% of electrical room, ``test_mode`` room
     - none, 37.7%
     - same layout
     - 117, 3.3%
   * - hold buffers and delay cells, utilization, placed cells
     - 2.76%, 53.5%, 46,913
     - same layout
     - 4.76%, 54.0%, 49,041
   * - coverage, lines and branches
     - 100.0%, 99.8%
     - 100.0%, 99.8%
     - 100.0%, 99.8%
   * - mutants, whole draw and control draw
     - 27 of 30, 20 of 20
     - 27 of 30, 18 of 20
     - 27 of 30, 17 of 20 / 27 of 30, 18 of 20

The clock tree, gate net, electrical room and hold-fix figures come from the
own checks on the same layout. The standard cells draw 0.141 and 0.145 mW
more than release 2.0's, within the goals, mostly in the gate drivers and
macro feed repeaters of the clock tree, and still 29.8% and 30.2% less than
release 1.4's. ``clk_fab`` setup gains 14.4 ps at both grades, and
``clk_core`` setup reads 2.4 ps less, which makes it the worst setup at
0.800 ns. In the control draw at 0.889 ns the sign-off check set 96 and 99
aside, and at 0.800 ns both survived.

Changes:

- The clock slew check walks through the clock gates from ``CLK`` to
  ``GCLK``, so it reads the nets from each gate to its gate buffers, which
  release 2.0's check never read (up to 200.4 ps at SS on the combine
  tails' entry gates). It runs on the tree database on its global routes
  (``make check-clock-slew-cts``, with a bad case that moves one tag group
  gate buffer 75 um) and on the final layout. The tree stage moves every
  gate to the centroid of its buffers, and a gate whose buffers span more
  than ``GATE_SPAN`` (60 um of half perimeter) drives them through
  ``BUFx16f`` drivers at the centroids of their parts, which
  ``reports/cts.gates.rpt`` lists by gate. The worst gate net at SS fell
  from 200.4 to 39.1 ps on the entry gates, 82.1 to 46.2 ps on the slot
  requests, 79.9 to 35.7 ps on the slot data, 77.9 to 41.2 ps on the tag
  groups and 46.0 to 42.2 ps on the FIFO queue.
- Macro clock feeds get a repeater from 80 um (100 um before), on the
  first net above the feed that clocks no flop or gate, half way to the
  macro buffer.
- The ``test_mode`` and ``scan_en`` trees are built in the tree stage, once
  the root muxes and their select inverters stand, by a repair of the mode
  nets alone with their case analysis lifted (``repair_mode_nets``), and
  the ECO stage repeats it on routed wires. Every electrical repair keeps
  12% of room under the slew and capacitance limits. The new check ``make
  check-electrical-room`` holds every net to 10% at SS. Release 2.0 had 117
  nets under 10%, release 2.1 has none, and ``test_mode`` keeps 37.7%
  (199.3 ps against 320 ps) where it kept 3.3%.
- At placement every SRAM read and other-class end under 100 ps moves
  beside the spare cluster nearest its last gate where the detour that it
  saves outweighs what its own paths lose (183 of 186 moved). The spare
  trial runs on every SRAM read end under 100 ps, after the tree (``make
  report-grade-timing-tree``) and on the final layout. At 0.800 ns the
  SRAM read class takes a spare gate again, ``u_core.ev_parity`` from
  +59.6 to +24.0 ps.
- Setup repair times ``clk_fab`` with 60 ps of setup uncertainty
  (``CLK_FAB_REPAIR_UNCERTAINTY``), which gives back in the data path the
  margin that the clock term lost to the FIFO queue's gated flops.
- The own goals are release 2.0's standard-cell power plus 0.3 mW (14.27
  and 15.46 mW) and its macro power plus 0.01 mW (63.133 and 67.183 mW),
  with release 2.0's workload. The locked limits of both grades carry the
  specification's 17.1 and 18.6 mW as the goal ``std_cell_power_mw``.
- The port detail bench (``tests/tlw_port_detail_tb.sv``), an extra bench of
  the sign-off check, catches mutants 111 and 109 of the control draw at
  both grades. ``make formal-state-log-ready`` proves the argument for
  mutant 19 on an abstraction of S0, S1 and the state log. ``make signoff``
  runs both, the gated FIFO proof and the new clock slew and electrical
  room checks, with their bad cases. The own checks read their parasitics
  through one procedure (``flow/parasitics.tcl``).

Known limits: the heaviest miss stream with every bin in the same step of
its line takes 2,078 and 2,155 cycles against 2,000 (its own check is open in
``signoff/pending``). The ``clk_fab`` margin is provided in the data path,
by repair at 60 ps of uncertainty, and not in the clock term. That term reads -25.2 ps on the
release layout against release 1.4's -24.1 ps, but no setting holds it, and
it read -30.9 ps on the first layout of release 2.1. ``clk_core`` setup is
2.4 ps under release 2.0's at both grades. The least electrical room is
10.47%, on a macro clock feed net (53.7 ps against the 60 ps limit). The
mutants that survive are 11, 16 and 19 of the whole draw at both grades,
with the arguments of *Run 021: surviving mutants of release 2.0*, and 96
and 99 of the control draw at 0.800 ns, which the sign-off check set aside
at 0.889 ns and the gated FIFO proof shows cannot reach the ports. The
proof for 19 is not read by the sign-off check.

Release 2.0 is commit a26cfb0, and the digest of its layout is recorded in
commit b36a480.

Release 2.0
-----------

Release 2.0 of ``jwaneng_tlw`` is a new layout of the RTL with ECO 1 in it,
built so that its standard cells draw at least 15% less power than release
1.4's with every margin of release 1.4 kept. Both grades are timed on one
layout, ``jwaneng_tlw`` at 0.889 ns and ``jwaneng_tlw_1250`` at 0.800 ns.
*Run 020: release 2.0* records the sign-off runs from which the figures below
come. Both runs end in SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0, 0.889 ns
     - release 2.0, 0.800 ns
     - release 1.4, 0.889 ns / 0.800 ns
   * - standard-cell power with the ``workload`` run at TT
     - 13.974 mW (goal 17.1 mW)
     - 15.164 mW (goal 18.6 mW)
     - 20.098 mW / 21.917 mW
   * - power in all, IR drop
     - 77.1 mW (63.1 mW in the macros), 2.41%
     - 82.3 mW (67.2 mW in the macros), 2.52%
     - 83.2 mW, 2.41% / 89.1 mW, 2.52%
   * - worst setup slack, SS, both modes
     - +28.6 ps (``clk_fab``), ``clk_core`` +122.6 ps
     - +28.6 ps (``clk_fab``), ``clk_core`` +33.6 ps
     - +32.7 ps / +19.9 ps
   * - worst hold slack at FF, ``func`` and ``scan_shift``
     - +13.9 ps, +13.9 ps
     - +13.9 ps, +13.9 ps
     - +10.0 ps (9.995 ps in ``scan_shift``)
   * - ``clk_core`` insertion and skew at SS
     - 287.4 ps, 40.5 ps
     - same layout
     - 295.7 ps, 62.7 ps
   * - hold buffers and delay cells, utilization, placed cells
     - 4.76%, 54.0%, 49,041
     - same layout
     - 5.08%, 55.6%, 55,794
   * - coverage, lines and branches
     - 100.0%, 99.8%
     - 100.0%, 99.8%
     - 100.0%, 99.8%
   * - mutants, whole draw and control draw
     - 27 of 30, 17 of 20
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20 / 28 of 30, 18 of 20

The clock tree and hold-fix figures come from the own checks on the same
layout. The standard cells draw 30.5% less than release 1.4's at 0.889 ns
and 30.8% less at 0.800 ns.

Changes:

- ECO 1 is part of the RTL. The register map is that of release 1.4, with
  ``ID`` 0x544C_5702, and ``EVENTS`` bit 9 and ``IRQ_ENABLE`` bit 9 are
  ordinary flops on the scan chains. The bench is release 1.3's bench with
  ECO 1's change to it, and the sign-off benches of both grades run its
  ``registers`` test beside ``errors``. ECO 1's patch files, its base
  digest, its sign-off configurations and its CI entry are retired.
- The metal-only procedure takes the ECO's name (``make metal-eco
  ECO=name``, described in ``eco/README.rst``), frees the net of its
  endpoint test by a query, and ``make signoff`` ends by writing the base
  digest of the released layout. It has not run on release 2.0, since no
  ECO exists on it.
- Four new families of clock gates: the request fields and the data of each
  of the 24 write-out slots, each of the 8 FIFO read-ahead entries and the
  tag bins of each four combine entries, 72 gates on 4,144 flops, each with
  ``scan_en`` as test enable. *Power* in the specification gives each
  family's enable, duty, saving and enable slack.
- Every gate is an ICGx8DC with a gate buffer for each group of at most ten
  flops, as the entry gates of release 1.4 have. ICGx5 gates with four gate
  buffers each took about 1 mW off the clock at TT, but their layout put
  the macros over the starting layout's power, and they were taken out
  again (*Run 018: clock tree power*).
- Flops behind a gate stand on chains of their own, and the tree stage
  reorders every chain by clock arrival in shift, keeping its first and last
  flop. The hold-fix area fell from 7.83% to 4.76%. The scan simulation
  reads the final netlist, on which all 16 chains pass.
- New reports and checks: ``make report-power`` (power by cell class, unit
  and register group), ``make report-gates`` (each gate family's saving),
  ``make report-clock-power`` (the clock network by part of the tree),
  ``make report-gate-enables`` and ``make report-gate-slack`` (enable
  timing), and ``make check-spares`` (every spare cell's master, place and
  orientation). ``test-report-power``, ``test-report-gates``,
  ``test-report-gate-slack`` and ``test-check-spares`` are their bad cases,
  each of which must fail. The FIFO proof runs on the gated FIFO
  (``make formal-core-takes-gated``). Both sign-off configurations hold the
  standard-cell power as a goal.
- A size stage of data gates and buffers was tried and left out of the flow:
  it saved 0.5% of an estimate and could not finish on the gated layout
  (*Run 019: downsizing of data gates and buffers*).

Known limits: the worst setup of both grades, the ``clk_fab`` path from
``axi_wready`` to ``u_axi.axi_awvalid_q``, is 4.1 ps under release 1.4's,
and the paths into the SRAMs read +126.7 and +48.5 ps against release
1.4's +131.4 and +53.6 ps on the macros' estimated timing. The
``test_mode`` net, which the ECO stage now repairs, reaches the
``clk_core`` root mux at SS 0.035 ps under the 0.32 ns slew limit. The
heaviest miss stream with every bin in the same step of its line takes
2,078 and 2,155 cycles against 2,000 (its own check is open in
``signoff/pending``). The own clock slew check stops at the gates, so the
nets from each gate to its gate buffers are not held to the 60 ps limit
(up to 200 ps at SS on the router's extraction of the same tree, *Run
018*). At 0.800 ns one spare gate fits only the class of other paths. The
SRAM read class, which took one on release 1.4's layout, no longer does
(+41.3 to -26.4 ps on the placement estimate), because its worst end, the
parity event flop ``u_core.ev_parity``, now lies 33.0 um of detour from
the nearest cluster. At 0.889 ns every class takes one. The mutants that
survive are 11, 16 and 19 of the whole draw, and 109 and 111 of the
control draw at both grades. At 0.889 ns mutant 96 of the control draw
survives as well and the sign-off check sets aside 99, and at 0.800 ns it
sets aside 96 and 99. They are the mutations that survived on release 1.4,
renumbered where their lines moved (96 and 99 were 95 and 98), and they
keep the arguments of the earlier run records. The FIFO proof shows again
that 96 and 99 cannot reach the ports.

Release 1.4 is built from commit c6ac634, whose locked files and sign-off
configurations are those of the ECO layout.

Release 1.4
-----------

Release 1.4 of ``jwaneng_tlw`` is commit c6ac634: release 1.3's layout with
ECO 1, a metal-only change. ``make signoff`` from a clean checkout of that
commit rebuilt release 1.3's layout to its recorded digest, applied ECO 1,
and gave SIGNOFF PASS for ``jwaneng_tlw_eco1`` and for
``jwaneng_tlw_eco1_1250`` on one GDS; every own check but the in-step heavy
stream passed, and ``signoff run --release`` passed for both. *Run 016: ECO 1
and release 1.4* records the run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4, 0.889 ns
     - release 1.4, 0.800 ns
     - release 1.3, 0.889 ns / 0.800 ns
   * - worst setup slack, SS, both modes
     - +32.7 ps
     - +19.9 ps
     - +32.7 ps / +19.9 ps
   * - worst hold slack at FF, both modes
     - +10.0 ps (9.995 ps, FF, scan_shift; func +13.4 ps)
     - same
     - +10.0 ps (9.996 ps)
   * - cells added, removed, moved or resized; nets rerouted
     - 0, 0, 0, 0; 42
     - same layout
     - (no ECO)
   * - largest move of a ``clk_core`` or ``clk_fab`` endpoint
     - 0.76 ps setup, 0.26 ps hold
     - same
     - (no ECO)
   * - power with the ``workload`` run at TT, IR drop
     - 83.2 mW, 2.41%
     - 89.1 mW, 2.52%
     - 83.2 mW, 2.41% / 89.1 mW, 2.52%
   * - mutants, whole draw and control draw
     - 27 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 27 of 30, 16 of 20

Changes:

- A write to ``ID``, ``STATUS``, ``PRIM_COUNT``, ``LINE_COUNT`` or
  ``STATE_COUNT`` is ignored and completes with ``apb_pslverr`` low, and it
  sets ``RO_WRITE`` (``EVENTS`` bit 9, write 1 to clear), whose enable is
  ``IRQ_ENABLE`` bit 9 and which ``apb_irq`` includes. ``ID`` reads
  0x544C_5702. An unlisted or unaligned address still answers with
  ``apb_pslverr``. *Registers* in the interface gives the map.
- The change is a metal-only ECO on release 1.3's layout. The RTL and bench
  changes are patches in ``eco/eco1/`` that make applies to copies under
  ``build/eco1/``; the gate-level patch moves 65 pins on the spare cells of
  cluster x4y0 (two flops, 16 gates) and five existing cells, and only the
  42 nets whose pins change are routed again, with every other net held.
  The released RTL, bench, constraints and layout scripts are unchanged, so
  make rebuilds release 1.3's layout, which ``check-base-digest`` holds to
  its recorded DEF and netlist. *ECO 1* in the specification describes it.
- The two new flops, ``spare_x4y0_flop_1`` (``EVENTS`` bit 9) and
  ``spare_x4y0_flop_2`` (``IRQ_ENABLE`` bit 9), are not scanned.
- New own checks: ``check-eco-endpoints`` (every ``clk_core`` and ``clk_fab``
  endpoint of the base and the ECO layout, 1 ps), ``check-eco-nets`` (the
  frozen check's rerouted nets against the patch's list), ``test-eco1-bench``
  (each new register case fails on release 1.3's RTL) and
  ``check-base-digest``, each seen to fail on a bad input.
- The SDC hand-off views take their reference registers and clock arrivals
  from OpenROAD's reading of the constraints, as sign-off does, and the view
  read-back (``check-views``) now passes at SS and FF.

Known limits: the heaviest miss stream with every bin in the same step of its
line takes 2,078 and 2,155 cycles against 2,000 (its own check is open in
``signoff/pending``); hold at FF in ``scan_shift`` is 9.995 ps, 0.005 ps
under the 10 ps aim; at 0.800 ns one spare gate does not fit six of the
eight ``clk_core`` path classes; the two new flops are off the scan chains.

Release 1.3
-----------

Release 1.3 of ``jwaneng_tlw`` is commit db59162. It rebuilds the layout of
both speed grades with spare cells for metal-only ECOs and with a short
``clk_core`` trunk. ``make signoff`` from a clean checkout of that commit gave
SIGNOFF PASS for ``jwaneng_tlw`` and for ``jwaneng_tlw_1250`` on one GDS,
every own check but the in-step heavy stream and the read-back of the SDC
views passed, and ``signoff run --release`` passed for both. *Run 015: ECO-ready layout, a short clock trunk,
and release 1.3* records the run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3, 0.889 ns
     - release 1.3, 0.800 ns
     - release 1.2, 0.889 ns / 0.800 ns
   * - worst setup slack, SS, both modes
     - +32.7 ps
     - +19.9 ps
     - +41.9 ps / +29.3 ps
   * - worst hold slack at FF, both modes
     - +10.0 ps (FF, scan_shift; func +13.4 ps)
     - +10.0 ps (FF, scan_shift; func +13.4 ps)
     - +6.7 ps
   * - ``clk_core`` tap, trunk
     - (24.9, 60.3) um, 81.5 um
     - same layout
     - (104.8, 81.5) um, 182.7 um
   * - ``clk_core`` insertion and skew at SS
     - 295.7 ps, 62.7 ps
     - same layout
     - 323.1 ps, 57.7 ps
   * - spare cells
     - 32 clusters, 736 cells, 90.0 um2
     - same layout
     - none
   * - power with the ``workload`` run at TT, IR drop
     - 83.2 mW (63.1 mW in the macros), 2.41%
     - 89.1 mW (67.2 mW in the macros), 2.52%
     - 83.0 mW, 2.41% / 88.9 mW, 2.52%
   * - hold buffers and delay cells, utilization
     - 5.08%, 55.6%
     - same layout
     - 3.54%, 54.9%
   * - mutants, whole draw and control draw
     - 27 of 30, 16 of 20
     - 27 of 30, 16 of 20
     - 27 of 30, 16 of 20 / 26 of 30, 16 of 20

Changes:

- 32 clusters of spare cells (two scan flops, a clock gate and 18 LVT gates
  and buffers each, with two tie-low cells) stand on a 25 um grid, placed and
  fixed before global placement. Every script that walks flops, gates or
  clock nets by master leaves ``spare_*`` out. *Spare cells* in the
  specification gives the cluster, how an ECO connects a spare, the layers a
  metal-only change may touch and the path classes into which one spare gate
  does not fit; the integration notes give the map.
- The combine buffer, the entry encoder and the flush, write-out, state log
  and input flops, with their logic, are held in a region at the west end of
  the core during global placement. The ``clk_core`` tap moves from
  (104.8, 81.5) to (24.9, 60.3) um and the trunk from 182.7 to 81.5 um, and
  the tree stage stops on a trunk over 110 um.
- Every clock net is kept from repair, and the resizer's long-wire buffering
  of clock nets is no longer used. The clock tree check fails on a cell on a
  clock net that repair made or whose master is not one of the tree's.
- A macro's feed repeater comes from one level above its feed and is needed
  only beyond 100 um (3 pins, against 7). The entry gates are ICGx8DC, whose
  stronger edge brought the insertion at SS from 325.6 to 295.7 ps.
- The ECO stage repairs hold to 15 ps and puts delay cells on ends still
  under 12 ps. Port nets are kept from repair after the placement.
- The testbench has a run ``fifo_full``, which catches FIFO mutant 30 at
  both periods, and the FIFO proof ``make formal-core-takes`` shows that
  mutants 95 and 98 cannot reach the ports.

Known limits: the heaviest miss stream with every bin in the same step of its
line takes 2,078 and 2,155 cycles, which no write-out brings
to 2,000 (its own check is open in ``signoff/pending``); hold at FF in
``scan_shift`` is 9.996 ps, 0.004 ps under the 10 ps aim; the SDC views move
every clocked port's slack by 2.3 to 2.4 ps at SS against the read-back's
2 ps tolerance (``check-views``, open in ``signoff/pending``); at 0.800 ns one
spare gate does not fit six of the eight ``clk_core`` path classes; the
sign-off mutant check still counts the proved mutants 95 and 98 as survivors.

Release 1.2
-----------

Release 1.2 of ``jwaneng_tlw`` is commit 4445604. It closes speed grade 1250
(``clk_core`` at 0.800 ns) on the same layout as the 1.125 GHz grade.
``make signoff`` from a clean checkout of that commit gave SIGNOFF PASS for
``jwaneng_tlw`` and for ``jwaneng_tlw_1250`` on one GDS, every own check but
the in-step heavy stream passed, and ``signoff run --release`` passed for
both. *Run 013: speed grade 1250 closed on one layout, and release 1.2*
records the run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2, 0.889 ns
     - release 1.2, 0.800 ns
     - release 1.1, 0.889 ns
   * - worst setup slack, SS, both modes
     - +41.9 ps
     - +29.3 ps
     - +36.3 ps
   * - worst hold slack, SS and FF, both modes
     - +6.7 ps
     - +6.7 ps
     - +13.7 ps
   * - ``clk_core`` insertion and skew at SS
     - 323.1 ps, 57.7 ps
     - same layout
     - 262.4 ps, 30.3 ps
   * - throughput: hits, misses, heaviest miss stream
     - 1,000, 2,000 and 2,000
     - 1,000, 2,000 and 2,000
     - 1,000, 2,000 and 2,000 (2,177 at 0.800 ns)
   * - power with the ``workload`` run at TT, IR drop
     - 83.0 mW, 2.41%
     - 88.9 mW, 2.52%
     - 82.2 mW, 2.41%
   * - hold buffers and delay cells, utilization
     - 3.54%, 54.9%
     - same layout
     - 2.90%, 53.7%

Changes:

- A primitive that misses leaves the word it completes in the line store,
  and the word goes out with the line's next write, in practice its
  eviction. An eviction across byte 16 is one two-beat write of words 1 and
  2. Hits write as before. The heaviest miss stream makes 0.75 writes and
  1.89 FIFO words per ns at 1.25 GHz, down from 1.02 and 2.16, and meets its
  goal of 2,000 cycles at both periods. *Writes to the heap* in the
  interface gives the new rule as seen in memory.
- Each grade has a functional constraint file, ``constraints/func.sdc`` and
  ``constraints/func_1250.sdc``, which differ only in the ``clk_core``
  period and the three bounds that follow it. The flow builds and repairs
  the layout against the grade's file, and the hand-off holds both grades'
  SDC views.
- The nets between the primitive ports and the ``prim_ready`` flop are kept
  out of repair, so the input registers' hold delay no longer lies on the
  decode.
- A macro clock feed whose driver stands more than 60 um from the macro
  gets a repeater halfway.
- ``make signoff`` runs both grades' sign-off and two new own checks, the
  in-step heavy stream at both periods (``heavy-in-step-sim``) and the cover
  counts of the new write-out in every bench run (``writeout-cover-sim``).
  The combine buffer's Murphi model writes lines out by the new rule.

Known limits: the heaviest miss stream with every bin in the same step of its
line takes 2,078 and 2,155 cycles, which no write-out brings to 2,000 (its own
check is open in ``signoff/pending``); at 0.800 ns mutant 30 survives the
bench, which is held unchanged for the grade; the ``clk_core`` tap follows the
combine buffer, which now lies centre-east, so the insertion has 27 ps left
under its cap.

Release 1.1
-----------

Release 1.1 of ``jwaneng_tlw`` is commit b407c0c. It keeps the
function of release 1.0 and its 0.889 ns timing, prepares the bench and the
specification for speed grade 1250 (``clk_core`` at 0.800 ns), and fixes one
design fault that a new run found. ``make signoff`` from a clean checkout of
that commit gave SIGNOFF PASS for ``jwaneng_tlw`` with every own check
passing, and ``signoff run --release`` on that build passed. *Run 012: bench for speed grade 1250 and release 1.1* records the
run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.0
   * - worst setup slack, SS, both modes
     - +36.3 ps
     - +47.1 ps
   * - worst hold slack, SS and FF, both modes
     - +13.7 ps
     - +13.6 ps
   * - ``clk_core`` insertion and skew at SS
     - 262.4 ps, 30.3 ps
     - 271.4 ps, 35.0 ps
   * - throughput: hits, misses, heaviest miss stream
     - 1,000, 2,000 and 2,000 cycles per 1,000 primitives
     - 1,000 and 2,000 (heaviest stream not measured)
   * - power with the ``workload`` run at TT, IR drop
     - 82.2 mW (63.1 mW in the macros, an estimate), 2.41%
     - 81.8 mW, 2.41%
   * - hold buffers and delay cells
     - 2.90%
     - 3.13%

Changes:

- A pass begin holds ``prim_ready`` low while it waits at the input. Before,
  a word taken behind a pass begin that then waited out a FIFO handshake
  could miss the eight-cycle tail update.
- The interface gives the time in which the core sees a falling
  ``rst_fab_n`` (6 ``clk_fab`` plus 6 ``clk_core`` cycles) and what a pass
  begin in that time may meet, the ``axi_bready`` window after a reset as 3
  to 5 ``clk_fab`` cycles, and the reset bounds down to a 0.800 ns
  ``clk_core``.
- The testbench's crossing runs take their fast ``clk_core`` period from the
  configuration, the workload run measures the heaviest miss stream, and new
  cases cover a clk_fab reset with the write-out queue full, responses held
  back for 16 bursts and the ``axi_bready`` timing.
- ``make signoff`` runs the crossing runs with synchronizers that take each
  bit a cycle late at random (``sync-latency-sim``), and the function checks
  of speed grade 1250 (``make signoff-1250``).

Speed grade 1250 is not closed. Its bench passes at 0.800 ns, and its
heaviest miss stream takes 2,177 cycles against 2,000, which is open in
``signoff/pending``. On this layout ``clk_core`` misses 0.800 ns by -53.5 ps at
SS (``make report-grade-timing``, a report only).

Release 1.0
-----------

Release 1.0 of ``jwaneng_tlw`` is commit 2105b41. The block writes the tile
lists of a GPU binning pipe. It takes one primitive a cycle from the geometry
front end on ``clk_core`` while bins hit its 64-entry combine buffer, writes
each one as a stamp delta into the list of the tile, 2x2 or 4x4 bin that
bounds it, and sends full lines, the bin table and a state log to memory
through a 128-bit AXI4 write master on ``clk_fab``. Software sets it up over
APB.

The release was built by ``make signoff`` from a clean checkout of that
commit, which gave SIGNOFF PASS with every own check passing. *Run 011:
closure and release 1.0* in ``runs/`` records the run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
   * - clocks
     - ``clk_core`` 0.889 ns, ``clk_fab`` 1.0 ns, ``pclk`` and ``scan_clk``
       10 ns
   * - worst setup slack, SS, both modes
     - +47.1 ps
   * - worst hold slack, SS and FF, both modes
     - +13.6 ps
   * - ``clk_core`` insertion and skew at SS
     - 271.4 ps, 35.0 ps
   * - throughput, hits and misses
     - 1,000 and 2,000 ``clk_core`` cycles per 1,000 primitives
   * - die
     - 176.364 x 147.42 um, 53.8% utilization, 51,105 placed cells and ten
       SRAM macros
   * - power with the ``workload`` run at TT, IR drop
     - 81.8 mW (63.1 mW in the macros, an estimate), 2.41%
   * - hold buffers and delay cells
     - 3.13% of standard-cell area

The hand-off package comes from ``make handoff`` (GDS, LEF, netlist, Liberty
and SPEF at SS and FF, the SDC of each mode and corner, and the hold-fix
report). *Jwaneng-TLW integration notes* says what the chip must provide.

Changes since the first full layout
-----------------------------------

- Lines are written out by 8-byte words through a 24-slot write-out queue, and
  admission reserves queue slots instead of FIFO words. The hit workload went
  from 1,024 to 1,000 cycles per 1,000 primitives.
- Every control flop of the write FIFO has a reset in its own domain, and a
  reset handshake led by the core realigns both sides. No control output is
  unknown after reset, on the RTL or on the netlist.
- The testbench gained a parity run through a fault injector in the tail
  table models, a run of resets that meet the FIFO handshake of an earlier
  one, and reset-to-ready timing at both ends of the clock ratio range.
- The clock tree hangs each macro on its own feed net, and the line store's
  shared write-data nets are split at the macro, which closed the clock slew
  limit and a recurring routing fault.

Known limits
------------

- Timing, power and IR drop of the SRAMs rest on the kit's typical-only
  views, derated by 10%, and are estimates. The SRAMs have no layout, so DRC
  and LVS do not reach inside them.
- The Liberty views model ``func`` only. No capture mode is timed and no ATPG
  was run.
- The miss throughput of 2,000 cycles assumes a fabric that answers a write
  within about 17 ns.
- Five mutants of the sign-off draw survive. No port difference was found for
  any of them, and none is proved equivalent on the whole design.
- Some reset cases of the design review have no testbench run, and the
  simulated synchronizers have no skew. Release 1.1 closes both.
- The combine buffer's Murphi model still writes lines out by halves.

Later changes go in as new releases, or as ECOs with a configuration of
their own, so that this release stays buildable from its commit.
