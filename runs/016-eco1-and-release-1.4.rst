Run 016: ECO 1 and release 1.4
==============================

Release 1.3 is frozen, and its first functional change, ECO 1, is made as a
metal-only change on its routed layout: a write to a read-only register no
longer raises ``apb_pslverr`` and sets ``RO_WRITE`` (``EVENTS`` bit 9)
instead. The released RTL, bench, constraints and layout scripts stay as they
are, make rebuilds the base layout to a recorded digest, and ``eco/`` holds
the change. This record covers the gate-level patch and its routing, the
clusters tried, the ECO's own checks, the read-back of the SDC views, and the
release run of commit c6ac634.

Figures are those of the sign-off runs of the ECO layout unless a row says
"own check" or "own report".

The base
--------

``make check-base-digest`` reads the final DEF and netlist that make rebuilt
and compares their SHA-256 with ``eco/base.sha256``, written by ``make
base-digest`` from the release 1.3 build. A clean clone of the ECO's flow
rebuilt the base from synthesis to GDS in about five minutes and matched::

   check_base_digest: 2 files read, 0 differ; the base equals release 1.3

Its test reads a copy of the DEF with one line added after ``DESIGN`` and
must fail, which it does::

   FAIL jwaneng_tlw/final/jwaneng_tlw.def: b13e3d3c19773d61... against the recorded e05fcf065969e39e...

The patch
---------

The patched RTL was synthesized with the released script (43,647 cells
against the base's 44,112, since the whole design is mapped afresh), and the
difference in the cones of ``apb_pslverr``, ``apb_prdata[0]``, ``[1]`` and
``[9]``, ``apb_irq`` and the two new bits was written by hand in
``eco/eco1/patch.txt``. The nets to tap were found by simulating the base
netlist's combinational logic over 32,768 patterns (every mapped address and
its one-bit neighbours, random other inputs) and matching each net against
the decode and strobe functions: the access strobe, the write and read-only
decodes, the unmapped decode, the ``ID``, ``EVENTS`` and ``IRQ_ENABLE``
decodes and the write strobes of ``EVENTS`` and ``IRQ_ENABLE``. The patched
netlist was simulated the same way against the new next states before any
layout was made.

The patch moves 65 pins: 16 gates and both flops of cluster x4y0, and five
existing cells (the AO32s of ``apb_pslverr`` and ``apb_prdata[0]``, ``[1]``,
``[9]``, and the ``D`` of ``apb_irq``). It changes the pins of 42 nets: 18
new, 17 that gain pins, 6 that lose pins and 1 that does both. The apply
script compares the nets that its moves change with the patch's list by name
and kind, and stopped on a first draft that listed none of them::

   FAIL apply: net spare_x4y0_tie_lo_2 loses is not listed in the patch
   Error: apply.tcl, 91 apply: 44 nets differ from the patch's list

Routing
-------

The nets that only gain pins keep their wires, and the router adds the
branches to the new pins. The others are unrouted. The scratch session reads
the patched DEF, turns the other 55,928 nets into special wiring shape by
shape, and routes the 42 (38 with wires; four keep only their driver). The
detailed router ended with 0 violations in seconds, and 314 um of wire was
added over the base. Only the 42 nets' entries are spliced into the patched
DEF.

The frozen check of both ECO runs compares the ECO layout with the base's
final DEF on M1 to M9 and V1 to V8, with the 42 nets and the two flops
excepted, and on cells, places, fill, pins, pin order, outline and the clock
tree (excerpt of the run at 0.889 ns)::

   PASS  frozen       25 of 25 items passed
           note: clock_tree: frozen.except allows 2 changes
           note: layer/M1: frozen.except allows 36 changes
           note: layer/V1: frozen.except allows 36 changes
           note: layer/M2: frozen.except allows 42 changes
           note: layer/M5: frozen.except allows 32 changes
           note: layer/V6: frozen.except allows 3 changes
           note: layer/M7: frozen.except allows 3 changes

V7, M8, V8 and M9 have no change at all. The 36 changes on M1 are the
bottom enclosures of the new V1 vias on cell pins; the router laid no M1
wire.

The goals read 0 cells added, removed, moved and resized, and 42 nets
rerouted against at most 42. ``make check-eco-nets`` reads each run's frozen
check and the patch's list and finds them equal by name::

   check_eco_nets: 42 nets listed, 42 rerouted by the frozen check, 0 differences

With ``_44574_`` left out of the list it fails::

   FAIL net _44574_ is rerouted but not in the patch's list

Which cluster
-------------

The first patch used cluster x4y1 for both flops and most gates, since it is
the nearest to the ``EVENTS`` and ``IRQ_ENABLE`` flops, and x4y0 for the
strobe and the interrupt. The endpoint check failed on it. x4y1 sits among
the FIFO's input stage registers on ``clk_core``, and the new wiring loaded
their output nets: the ``QN`` net of ``u_fifo.stage_data[0][3]`` went from
4.13 to 4.27 fF, which moved ``wdata_in[3]`` of the FIFO macro by 1.7 ps.
Each row below is an endpoint check of a full patch, route and splice, at
both grades.

.. list-table::
   :header-rows: 1

   * - patch and route
     - readings over 1 ps
     - worst move, setup (SS) / hold (FF)
   * - x4y1 and x4y0, every changed net routed again (44 nets)
     - 22
     - 5.37 / 2.18 ps
   * - the same, nets that only gain pins keep their wires
     - 8
     - 1.70 / 0.68 ps
   * - the same, with a rule of three times the spacing on the changed nets
     - 6
     - 2.12 / 0.86 ps
   * - the same, the changed nets on M5 to M7 only
     - 20
     - 4.48 / 1.81 ps
   * - x4y0 alone, kept wires (42 nets), the release
     - 0
     - 0.76 / 0.26 ps

Wider spacing and higher layers did not help, since the new nets still
crossed and ran beside those ``QN`` nets inside x4y1. A census of every
cluster's neighbours within 8 um showed x4y0 with 30 ``pclk`` registers and
nothing else, so the patch was rewritten for x4y0 alone. Its 16 gates fit
because bit 0 of the read data is the old bit XOR the ``ID`` decode, which
saves the decode's inverter, and the second OAI22 serves as a NAND2.

``make check-eco-endpoints`` reads 25,601 setup and 25,595 hold endpoints
of ``clk_core`` and ``clk_fab`` on the base and the ECO layout, each read
from its DEF with extracted parasitics in one session per layout, corner and
grade::

   check_eco_endpoints: 25601 endpoints, worst move 0.758 ps setup, 0.261 ps hold, at both grades

Its test routes the ECO again with the ``clk_core`` leaf net
``clknet_leaf_124_clk_core_trunk_net_2``, which clocks the FIFO's input
stage, left free, and must fail::

   FAIL SS setup 1125: u_apb.u_core_event_sync.u_bus.held_data[1]$_DFFE_PP_/SI (clk_core) moved -1.837 ps, 707.548 to 705.711 ps
   check_eco_endpoints: 25601 endpoints, worst move 4.263 ps setup, 2.705 ps hold, at both grades

The changed paths
-----------------

``make report-eco-paths`` times every path through the changed nets in both
modes of each grade (own report). Hold at FF is +34.3 ps in ``func`` and
+14.0 ps in ``scan_shift``, both on ``apb_pwrite`` to ``EVENTS`` bit 9, and
setup at SS has 3.7 ns or more. The new flops' clock pins see 33.6 and
33.9 ps of slew at SS (21.8 ps at FF) against 60 ps, and ``pclk`` keeps a
skew of 3.6 ps at SS over 483 sinks (481 on the base).

The testbench
-------------

The bench patch adds a ``registers`` test of seven cases (``id``,
``irq_enable``, ``read_only``, ``unmapped``, ``clear``, ``interrupt``,
``reset``), each of which can run alone. Since the design check allows at
most twelve runs, a run may take several tests separated by commas, and the
``errors`` entry of both grades runs ``errors,registers``. The reference
model takes the new ``ID``, ``RO_WRITE`` and the ten-bit ``IRQ_ENABLE``, and
the ``errors`` test expects read-only writes without an error.
``make test-eco1-bench`` runs each case alone on the patched RTL, where it
passes, and on release 1.3's RTL, where it must fail::

   id: ERROR at 766.013 ns: id: register 000 reads 544c5701, expected 544c5702 (mask ffffffff)
   irq_enable: ERROR at 826.013 ns: irq_enable, 00000200 written: register 044 reads 00000000, expected 00000200 (mask ffffffff)
   read_only: ERROR at 2626.013 ns: APB write to 000: pslverr 1, expected 0
   unmapped: ERROR at 1336.013 ns: APB write to 000: pslverr 1, expected 0
   clear: ERROR at 766.013 ns: APB write to 048: pslverr 1, expected 0
   interrupt: ERROR at 796.013 ns: APB write to 050: pslverr 1, expected 0
   reset: ERROR at 796.013 ns: APB write to 054: pslverr 1, expected 0

The whole bench of both ECO configurations passes on the patched copies,
with coverage of 100.0% of lines and 99.8% of branches (the one branch left
is the ``else`` at ``tlw_combine_match.sv`` line 225, as before). Mutants
reach 27 of 30 and 18 of 20 at 0.889 ns and 28 of 30 and 18 of 20 at
0.800 ns. No mutant of ``tlw_apb_regs`` survives: mutant 7 is caught by
``errors,registers``. Mutants 95 and 98, which survived on release 1.3, are
set aside as equivalent by the sign-off check in this draw, and the survivors
are 11, 16, 19, 107 and 109 at 0.889 ns and 11, 19, 107 and 109 at
0.800 ns, which keep the arguments of the earlier records. The twelve bench
runs take about 24 s against the design's 40 s.

The SDC views
-------------

``check-views`` had been open since release 1.3: the SDC views moved every
clocked port's slack by 2.3 to 2.4 ps at SS against the read-back's 2 ps
tolerance. The views were written with the router's timer, and the check and
sign-off read them with OpenROAD's. Both read the same netlist, SPEF and SDC,
but they differ on ``test_mode``, which case analysis holds at 0 and which
drives the select of the three root clock muxes. The router's timer gives
that net no slew. OpenROAD gives it the slew behind its port buffer (220 to
305 ps at SS), which sets the mux output's late slew to 27.7 ps instead of
17.7 ps, so every late clock arrival is 2.2 to 2.6 ps later there.

.. list-table::
   :header-rows: 1

   * - clock
     - register
     - view (router's timer)
     - flat reading (OpenROAD)
     - move
   * - clk_core
     - ``buffer_word_q[0][141]``
     - 266.52 ps
     - 268.86 ps
     - 2.40 ps
   * - clk_fab
     - ``queue[6][33]``
     - 145.35 ps
     - 147.63 ps
     - 2.30 ps
   * - pclk
     - ``bintab_base[15]``
     - 118.29 ps
     - 120.62 ps
     - 2.37 ps

With the buffer's output slew forced to 0, OpenROAD read 266.61, 145.45 and
118.40 ps. ``flow/views.tcl`` now takes the SDC views' reference registers
and arrivals from an OpenROAD session on the netlist and SPEF views, as
sign-off reads them. On the ECO layout the views read back within tolerance
at SS and at FF (the FF comparison ran for the first time), and the test
with the FF Liberty view in place of the SS one still fails::

   check_views: views at SS read back within tolerance
   check_views: views at FF read back within tolerance
   FAIL apb_paddr[1] setup: the Liberty view is +566.74 ps off the flat block

The Liberty, SPEF, LEF and netlist views are unchanged by this fix. The row
left ``signoff/pending``.

The release run
---------------

``make signoff`` ran on a clean clone of c6ac634 with eight threads. The first
invocation rebuilt the base, matched its digest, built ECO 1 and passed the
sign-off of ``jwaneng_tlw_eco1``; it was then killed by the kernel's
out-of-memory killer during the sign-off of ``jwaneng_tlw_eco1_1250``,
together with a ``--release`` run beside it, while a leftover simulation
build of another clone was also running. ``make signoff`` was started again in
the same clone, where the content stamps kept every built stage, and it ran
both sign-off runs and every own check from the start::

   CHECK PASS check-base-digest
   CHECK PASS test-check-base-digest
   SIGNOFF PASS jwaneng_tlw_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS jwaneng_tlw_eco1_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
   CHECK PASS check-eco-nets
   CHECK PASS test-check-eco-nets
   CHECK PASS check-eco-endpoints
   CHECK PASS test-check-eco-endpoints
   CHECK PASS test-eco1-bench
   CHECK PASS check-clock-tree
   CHECK PASS check-clock-slew
   CHECK PASS check-utilization
   CHECK PASS report-hold-fix
   CHECK PASS test-report-hold-fix
   CHECK PASS test-signoff-scripts
   CHECK PASS check-views
   CHECK PASS test-check-views
   CHECK PASS scan-sim
   CHECK PASS test-scan-sim
   CHECK PASS reset-x-sim
   CHECK PASS test-reset-x-sim
   CHECK PASS sim-four-state

   CHECK PASS test-sim-parity
   CHECK PASS test-sim-reset-ready
   CHECK PASS sync-latency-sim
   CHECK PASS test-sync-latency-sim
   CHECK OPEN heavy-in-step-sim (listed in signoff/pending, exit 2)
   CHECK PASS test-heavy-in-step-sim
   CHECK PASS writeout-cover-sim
   CHECK PASS test-writeout-cover-sim

The second invocation took 9,809 s with exit 0, most of it in the two bench
builds of ``test-sim-parity`` and ``test-sim-reset-ready`` (about 50 minutes
of compilation each) and in the sign-off runs, which shared the machine with
the ``--release`` runs. The in-step heavy stream measured 2,078 and 2,155
cycles per 1,000 primitives at 0.889 and 0.800 ns, as on release 1.3::

   FAIL in step at 0.889 ns: miss_heavy_cycles_per_kprim 2078, goal at most 2000
   FAIL in step at 0.800 ns: miss_heavy_cycles_per_kprim 2155, goal at most 2000

``signoff run --release`` on that build::

   SIGNOFF PASS jwaneng_tlw_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults       (release true)
   SIGNOFF PASS jwaneng_tlw_eco1_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults  (release true)

The first ``--release`` run at 0.800 ns was killed by the same memory limit
when it overlapped the heavy first half of the make run's own sign-off at
0.800 ns, and was run again after it. CI (``.ci/run`` with only ``PATH`` and
an empty ``HOME``) passed on a clean clone of c6ac634 in 912 s.

Summary of the sign-off run at 0.800 ns, and the worst paths of both runs::

   SIGNOFF PASS jwaneng_tlw_eco1_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
   figures: bench_hit_cycles_per_kprim=1000 bench_miss_cycles_per_kprim=2000 bench_miss_heavy_cycles_per_kprim=2000
     synth_cells=43637 cell_area_um2=9101 power_mw=89.09 period_ns=0.8 setup_slack_ns=0.019926
     hold_slack_ns=0.009995 timed_endpoints=53227 exceptions=20

   setup, func, SS, 0.889 ns: axi_wready -> u_axi.outstanding[4]                         +32.7 ps
   setup, func, SS, 0.800 ns: prim_valid -> u_core.u_prim_in.word_q[1][35]               +19.9 ps
   hold, scan_shift, FF:      prim_data[39] -> u_core.u_prim_in.word_q[1][39]            +10.0 ps (9.995)
   hold, func, FF:            u_core.u_combine_tails.g_entry[30].stored_q[0]
                              -> u_core.u_combine_tails.g_entry[28].stored_q[30]       +13.4 ps

These are the paths of release 1.3, with the same slacks to within 0.001 ps:
no path through the patch comes near them.

What was not run
----------------

The base configurations ``jwaneng_tlw`` and ``jwaneng_tlw_1250`` were not
signed off again: the release run matched the base's digest, and their
record is that of release 1.3 (*Run 015: ECO-ready layout, a short clock
trunk, and release 1.3*). The floorplan check and the tree-stage clock check
read the base's placement and tree database, which the frozen check holds,
and were not repeated on the ECO. The two new flops are not on a scan chain,
so no scan test covers their cones. The in-step heavy stream stays open.
