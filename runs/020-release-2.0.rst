Run 020: release 2.0
====================

Release 2.0 is commit a26cfb0: the RTL with ECO 1 folded in, the clock gates
of run 017, the chain reorder, the ECO stage's repair of the ``test_mode``
net, and release 1.4's clock tree. Both grades were recorded on its layout
(``--record``, SIGNOFF PASS each), and ``make signoff`` on a clean checkout of
that commit then rebuilt the layout from synthesis to GDS and ran both
sign-off runs and every own check. Both sign-off runs passed
with the power goals, ``signoff run --release`` passed for each on that build,
and the layout's final DEF is byte for byte the one that the record runs
read (SHA-256 c839d2a4...).

The levers
----------

The breakdown of run 017 put the free flops first (10.8 of 19.9 mW at
0.889 ns), the clock buffers second (5.3 mW) and the data gates and buffers
last (3.5 mW). The levers were taken in that order, each read again on the
same workload.

.. list-table:: Standard-cell power by class at 0.889 ns (mW, sign-off power check)
   :header-rows: 1

   * - class
     - starting layout (5c8f3fd)
     - release 2.0 (a26cfb0)
     - ICGx5 tree (c54a242)
   * - flops on a free clock
     - 10.798
     - 5.493
     - n/a
   * - flops behind a clock gate
     - 0.147
     - 0.551
     - n/a
   * - clock buffers, inverters and muxes
     - 5.252
     - 4.239
     - n/a
   * - clock gates
     - 0.105
     - 0.259
     - n/a
   * - data gates
     - 1.271
     - 1.356
     - n/a
   * - data buffers, inverters and ties
     - 2.181
     - 2.004
     - n/a
   * - hold-fix cells
     - 0.146
     - 0.073
     - n/a
   * - standard cells
     - 19.900
     - 13.974
     - 12.963
   * - macros
     - 63.123089
     - 63.122926
     - 63.125688

At 0.800 ns the same columns read 21.701, 15.164 and 14.060 mW in the
standard cells and 67.173034, 67.172869 and 67.175804 mW in the macros.

.. list-table:: Layout figures (sign-off runs, and the router's timer where marked)
   :header-rows: 1

   * - figure
     - starting layout
     - release 2.0
     - ICGx5 tree
   * - setup at 0.800 ns, ``clk_core``
     - +22.1 ps (router)
     - +33.6 ps
     - +33.9 ps
   * - setup, worst of all groups
     - n/a
     - +28.6 ps (``clk_fab``)
     - +29.6 ps (``clk_fab``)
   * - hold at FF, ``func`` / ``scan_shift``
     - n/a
     - +13.9 / +13.9 ps
     - +14.4 / +14.4 ps
   * - ``clk_core`` insertion at SS, skew (router)
     - n/a
     - 287.4 ps, 40.5 ps
     - 278.5 ps, 45.2 ps
   * - clock pin slew at SS (router)
     - n/a
     - 45.6 ps
     - 47.4 ps
   * - hold-fix cells
     - 4.65%
     - 4.76%
     - 3.91%
   * - cells, utilization
     - 54,760, 55.3%
     - 49,041, 54.0%
     - 47,424, 52.8%
   * - electrical
     - n/a
     - pass
     - ``test_mode`` net 0.364 ns against 0.32 ns
   * - spare gate fits at 0.800 ns
     - SRAM read (+22.9 ps), other (+18.7 ps)
     - other (+7.4 ps)
     - SRAM read (+6.1 ps), other (+16.7 ps)

The third column is the clock tree of run 018 (ICGx5 gates, four gate
buffers a gate), which took another 1.0 mW off at 0.889 ns. Its record runs
failed two checks. The ``test_mode`` net reached the root mux selects and the
scan_out gates with 0.364 ns edges, which the ECO stage now repairs (3a94de7).
The macro power goal failed by 2.6 and 2.8 uW: the SRAM outputs' switching
rose with their loads, since the timing repair took 176 of the AO221 gates
behind them from x2 to x1 and changed 218 of the 640 output nets in all. The
release therefore keeps release 1.4's tree (1fa07b2), on which the macros
draw 0.16 uW less than on the starting layout at both grades. The size stage
of run 019 was the third lever; its estimate was 0.17 mW, and it was not
taken.

Workload
--------

The activity is the same workload on the same bench: ``workload_ns`` is
36,675.811 ns at 0.889 ns and 34,565.811 ns at 0.800 ns on both the starting
layout and the release, the workload runs every clock at its signed-off
period (``clk_core`` 0.889 or 0.800 ns, ``clk_fab`` 1 ns, ``pclk`` and
``scan_clk`` 10 ns), and sign-off annotates 100% of the pins from it
(237,777 pins on the starting layout, 212,844 on the release, which has
fewer cells). Of the pins in the activity file, 80.8% toggle on the starting
layout and 80.1% on the release, the difference being mostly the clock pins
behind closed gates.

Clock gates
-----------

``make report-gates`` on the release run at 0.889 ns against the starting
layout's run:

.. list-table::
   :header-rows: 1

   * - family
     - gates
     - flops
     - duty (mean)
     - before (mW)
     - after (mW)
     - saving (mW)
     - worst enable at 0.800 ns (router)
   * - ``g_slot_request``
     - 24
     - 1,392
     - 1.59%
     - 1.829
     - 0.192
     - 1.636
     - +120.8 ps
   * - ``g_slot_data``
     - 24
     - 1,536
     - 1.59%
     - 1.977
     - 0.217
     - 1.760
     - +228.3 ps
   * - ``g_queue`` (``clk_fab``)
     - 8
     - 512
     - 18.2%
     - 0.632
     - 0.357
     - 0.275
     - +177.0 ps
   * - ``g_tag_group``
     - 16
     - 704
     - 1.73%
     - 0.883
     - 0.080
     - 0.803
     - +55.3 ps
   * - total
     - 72
     - 4,144
     -
     - 5.322
     - 0.847
     - 4.475
     - +55.3 ps

"After" counts each gate, its gate buffers and its flops. Every family saves
more than its gates cost, the queue least, since its entries open in 18% of
the ``clk_fab`` cycles.
In the sign-off timing of the release at 0.800 ns the tag-bin enables read
+62.0 ps of setup, and every enable's hold at FF is +110.9 ps or more
(``make report-gate-slack``).

Release run
-----------

``make signoff`` ran on a clean clone of a26cfb0 with eight threads,
started at 19:04. The layout rebuilt from synthesis to GDS in about seven
minutes. The sign-off lines:

::

   SIGNOFF PASS jwaneng_tlw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS jwaneng_tlw_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   goals (0.889 ns): cell_power_mw 13.974 (at most 17.1), macro_power_mw 63.123 (at most 63.123),
     workload_ns/min 36676 (at least 36676), workload_ns/max 36676 (at most 36676)
   goals (0.800 ns): cell_power_mw 15.164 (at most 18.6), macro_power_mw 67.173 (at most 67.173),
     workload_ns/min 34566 (at least 34566), workload_ns/max 34566 (at most 34566)

The worst paths, the same at both grades but for ``clk_core``:

.. list-table::
   :header-rows: 1

   * - check
     - 0.889 ns
     - 0.800 ns
     - path
   * - setup, all groups
     - +28.6 ps
     - +28.6 ps
     - ``axi_wready`` to ``u_axi.axi_awvalid_q`` (``clk_fab``)
   * - setup, ``clk_core``
     - +122.6 ps
     - +33.6 ps
     - ``u_combine_tails.g_entry[0].stored_q`` to ``u_entry_encode.bytes_q[14]``
   * - hold at FF, ``func``
     - +13.9 ps
     - +13.9 ps
     - ``u_combine_match.fill_word_q[14]`` to ``fill_word_q[12]`` (``clk_core``)
   * - hold at FF, ``scan_shift``
     - +13.9 ps
     - +13.9 ps
     - the same path
   * - IR drop, VDD
     - 2.41%
     - 2.52%
     - at ``u_fifo.u_fifo_1``

Mutants: 27 of 30 and 17 of 20 at 0.889 ns (survivors 11, 16, 19 and 96,
109, 111; 99 set aside as equivalent, 1 and 102 proved equivalent), 27 of 30
and 18 of 20 at 0.800 ns (96 and 99 set aside). The gate enables' own
mutants were caught (23 on a combine tail gate, 95 on a queue entry, 101 on a
tag bin). Coverage 100.0% of lines and 99.8% of branches.

``signoff run --release`` on the same build passed for both configurations
(release true; 20:06 and 20:15). CI (``.ci/run`` with only ``PATH`` and an
empty ``HOME``, on a clean clone of a26cfb0) passed in 803 s.

The own checks, in the order ``make signoff`` runs them, all passed but
the listed one: ``check-floorplan``, ``check-clock-tree-cts``,
``check-clock-tree``, ``check-clock-slew``, ``check-utilization``,
``report-hold-fix`` (4.76%) and its test, ``test-signoff-scripts``,
``check-views`` (SS and FF) and its test, ``scan-sim`` (16 chains on the
final netlist) and its test, ``reset-x-sim`` and its test,
``sim-four-state`` (15 runs), ``test-sim-parity``, ``test-sim-reset-ready``,
``sync-latency-sim`` and its test, ``heavy-in-step-sim`` (OPEN, listed),
its test, ``writeout-cover-sim`` and its test, ``check-spares`` (736 spare
cells as placed) and its test, ``test-report-power`` and
``test-report-gate-slack``:

::

   FAIL in step at 0.889 ns: miss_heavy_cycles_per_kprim 2078, goal at most 2000
   FAIL in step at 0.800 ns: miss_heavy_cycles_per_kprim 2155, goal at most 2000
   CHECK OPEN heavy-in-step-sim (listed in signoff/pending, exit 2)

The reports followed: the power breakdown of both runs, the gate slack of
both runs, the enable timing (+54.0 ps after the tree stage, +55.3 ps
routed) and the grade timing with the spare-fit table (the SRAM read class
at 0.800 ns does not take a spare gate, -26.4 ps; see *Spare cells* in the
specification). ``make base-digest`` then wrote ``eco/base.sha256`` (final
DEF c839d2a4..., netlist b6a85152...), which a later metal-only ECO checks
its base against. ``make signoff`` ended with exit 0 after 2 h 16 min
(8 GB at most in one process).

The metal-only ECO procedure was not run on this layout, since no ECO
exists on it; it was last run for ECO 1 on release 1.3's layout (run 016).
