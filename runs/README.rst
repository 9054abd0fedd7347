Runs
====

One row for each run that decided something. Setup and hold are the worst
slack over both modes (setup at SS, hold at SS, TT and FF); rows marked
"router" are the router's own timer, the others are the sign-off run's. Area is
standard-cell area without fill. The runs were made on a moving RTL, so the
netlists differ slightly between rows. Figures that touch the SRAMs rest on
their typical-only timing views and are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS (ps)
     - TNS (ps)
     - worst hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - S1 first synthesis, 32 and 64 entries
     - synthesis
     - -170, -246 (estimate before repair)
     - n/a
     - n/a
     - n/a
     - n/a
     - 10,449 / 11,708 with macros
     - `001-combine-depth.rst`
   * - P0 first placement
     - detailed placement
     - +9.7 (clk_core, ideal clocks)
     - 0
     - n/a
     - n/a
     - n/a
     - 8,662, 53.6%
     - `002-placement-and-trial-tree.rst`
   * - T0 trial clock tree
     - stock tree on P0
     - -45.9
     - -683
     - n/a
     - n/a
     - n/a
     - n/a
     - `002-placement-and-trial-tree.rst`
   * - R1 first route
     - detailed route
     - +21.0 (router)
     - 0
     - +10.7 (router)
     - 0
     - 374
     - 8,695, 53.7%
     - `003-first-layouts.rst`
   * - P1 partial sign-off
     - final
     - +30.6
     - 0
     - +9.5
     - 0
     - 0
     - 8,463
     - `003-first-layouts.rst`
   * - P3 partial sign-off
     - final
     - +51.2
     - 0
     - -0.9
     - 0
     - 0
     - 8,591, 53.6%
     - `003-first-layouts.rst`
   * - P4 partial sign-off
     - final
     - +42.5
     - 0
     - -3.4
     - 0
     - 0
     - 8,710
     - `003-first-layouts.rst`
   * - P5 partial sign-off
     - final
     - +31.5
     - 0
     - -8.7
     - 0
     - 0
     - 8,769
     - `003-first-layouts.rst`
   * - F1 full sign-off
     - final
     - +31.5
     - 0
     - +0.3
     - 0
     - 0
     - 8,770
     - `004-full-signoff.rst`
   * - F2 full sign-off
     - final
     - +31.5
     - 0
     - +12.5
     - 0
     - GDS older than DEF
     - 8,769
     - `004-full-signoff.rst`
   * - F3 full sign-off
     - final
     - +23.0
     - 0
     - +12.9
     - 0
     - 0
     - 8,665, 53.9%
     - `004-full-signoff.rst`
   * - F4 release run, clean checkout of db9f0bc
     - final, GDS
     - +23.0
     - 0
     - +12.9
     - 0
     - 0
     - 8,665, 53.9%
     - `005-release-run.rst`
   * - F5 ``make signoff``, clean checkout of 10c488a
     - final, GDS, views
     - +23.0
     - 0
     - +12.9
     - 0
     - 0
     - 8,665, 53.9%
     - `007-make-signoff.rst`
   * - S2 synthesis, line write-out by words
     - synthesis
     - -278 (estimate before repair)
     - n/a
     - n/a
     - n/a
     - n/a
     - 11,694 with macros (6,901 cells)
     - `008-line-write-out-by-words.rst`
   * - F6 ``make signoff``, clean checkout of 4691b42
     - final, GDS, views
     - +39.6
     - 0
     - +14.1
     - 0
     - 0
     - 8,568, 53.5%
     - `011-closure-and-release-1.0.rst`
   * - T1 one macro per feed net
     - detailed route, stopped
     - n/a
     - n/a
     - n/a
     - 0
     - 10 to 16, not converging
     - n/a
     - `011-closure-and-release-1.0.rst`
   * - T2 a macro's second clock pin on the feed of its first
     - clock tree, stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `011-closure-and-release-1.0.rst`
   * - T3 feeds at the leaves' usual depth
     - final
     - +23.5 (router)
     - 0
     - +14.1 (router)
     - 0
     - 0
     - 8,656
     - `011-closure-and-release-1.0.rst`
   * - T4 feed drivers sized up
     - final, sign-off
     - +31.7 (router)
     - 0
     - +13.8 (router)
     - 0
     - 0
     - 8,703
     - `011-closure-and-release-1.0.rst`
   * - T5 own mux select inverters, SDC views from the SPEF
     - detailed route, stopped
     - n/a
     - n/a
     - n/a
     - 0
     - 8 to 21, not converging
     - n/a
     - `011-closure-and-release-1.0.rst`
   * - T6 line store write data split, sign-off with ``--record``
     - final, sign-off
     - +47.1
     - 0
     - +13.6
     - 0
     - 0
     - 8,637, 53.8%
     - `011-closure-and-release-1.0.rst`
   * - F7 ``make signoff``, clean checkout of 2105b41 (release 1.0)
     - final, GDS, views
     - +47.1
     - 0
     - +13.6
     - 0
     - 0
     - 8,637, 53.8%
     - `011-closure-and-release-1.0.rst`
   * - F8 ``signoff run --release`` on the build of F7
     - sign-off
     - +47.1
     - 0
     - +13.6
     - 0
     - 0
     - 8,637, 53.8%
     - `011-closure-and-release-1.0.rst`
   * - F9 ``make signoff``, clean checkout of 1e5c806 (release 1.0 RTL)
     - final, GDS, sign-off (record failed)
     - +47.1
     - 0
     - +13.6
     - 0
     - 0
     - 8,637, 53.8%
     - `012-speed-grade-bench-and-release-1.1.rst`
   * - F10 ``make signoff``, clean checkout of e87ead0 (pass begin holds ``prim_ready``), then ``--record``
     - final, GDS, sign-off
     - +36.3
     - 0
     - +13.7
     - 0
     - 0
     - 8,621, 53.7%
     - `012-speed-grade-bench-and-release-1.1.rst`
   * - F11 ``make signoff``, clean checkout of b407c0c (release 1.1)
     - final, GDS, views, own checks
     - +36.3
     - 0
     - +13.7
     - 0
     - 0
     - 8,621, 53.7%
     - `012-speed-grade-bench-and-release-1.1.rst`
   * - V1 release 1.1 layout at 0.800 ns (``make report-grade-timing``, own timing)
     - report
     - -53.5
     - -8,490
     - n/a
     - n/a
     - n/a
     - 8,621, 53.7%
     - `012-speed-grade-bench-and-release-1.1.rst`
   * - G5 release 1.1 RTL built against 0.800 ns (0840cbe), grade's timing groups
     - final, sign-off timing only
     - +22.1 (0.800 ns)
     - 0
     - +13.0
     - 0
     - n/a
     - 8,746, 53.9% (router)
     - `013-speed-grade-1250-closure-and-release-1.2.rst`
   * - G6 the same with the ``prim_ready`` decode kept from repair (393b1f3), both grades
     - final, sign-off
     - +66.1 (0.889 ns), +36.9 (0.800 ns)
     - 0
     - +12.9
     - 0
     - 0 (grade run; the first run read a stale GDS)
     - 8,684, 54.0%
     - `013-speed-grade-1250-closure-and-release-1.2.rst`
   * - G7 deferred words (4f37502)
     - final, sign-off of ``jwaneng_tlw``, own checks
     - +37.7 (0.889 ns), +16.3 at 0.800 ns (router)
     - 0
     - +12.0
     - 0
     - 0
     - 8,894, 54.8%; own clock slew 64.2 ps, failed
     - `013-speed-grade-1250-closure-and-release-1.2.rst`
   * - G8 macro feed repeaters (b4919a6), ``--record`` of both grades
     - final, sign-off of both grades, own checks
     - +41.9 (0.889 ns), +29.3 (0.800 ns)
     - 0
     - +6.7
     - 0
     - 0
     - 8,932, 54.9%
     - `013-speed-grade-1250-closure-and-release-1.2.rst`
   * - F12 ``make signoff``, clean checkout of 4445604 (release 1.2), then ``--release`` for both grades
     - final, GDS, views, both grades' sign-off, own checks
     - +41.9 (0.889 ns), +29.3 (0.800 ns)
     - 0
     - +6.7
     - 0
     - 0
     - 8,932, 54.9%
     - `013-speed-grade-1250-closure-and-release-1.2.rst`
   * - E1 combine region trials: the buffer's flops and cones alone, then with the write-out, state log and inputs, densities 0.55 to 0.70 (router)
     - ECO stage, or global route
     - -143.9 to +30.2 (0.800 ns); the first with cones overflowed global routing
     - n/a
     - n/a
     - 5,051 nets over 3,287 tracks at the first region's edge
     - n/a
     - 54.0 to 55.8%
     - `015-eco-ready-layout-and-release-1.3.rst`
   * - E2 region at 0.70 with the input flops, taken off after global placement (4fa84d5), 0.800 ns only
     - final, sign-off of ``jwaneng_tlw_1250``
     - +11.2 (0.800 ns)
     - 0
     - +13.4
     - 0
     - 0
     - 9,137, 55.8%
     - `015-eco-ready-layout-and-release-1.3.rst`
   * - E3 spares with two tie cells, entry gates ICGx8DC (dfef6dc), ``--record`` of both grades
     - final, sign-off of both grades
     - +32.7 (0.889 ns), +19.9 (0.800 ns)
     - 0
     - +10.0
     - 0
     - 0
     - 9,101, 55.6%
     - `015-eco-ready-layout-and-release-1.3.rst`
   * - F13 ``make signoff``, clean checkout of db59162 (release 1.3; that of dfef6dc stopped at ``check-views``), then ``--release`` for both grades
     - final, GDS, views, both grades' sign-off, own checks
     - +32.7 (0.889 ns), +19.9 (0.800 ns)
     - 0
     - +10.0
     - 0
     - 0
     - 9,101, 55.6%
     - `015-eco-ready-layout-and-release-1.3.rst`
   * - G1 ECO 1 on clusters x4y1 and x4y0, 44 nets routed again with every other net held (83a294f)
     - ECO layout, endpoint check; 22 readings moved over 1 ps, up to 5.37 ps
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - 9,101, 55.6%
     - `016-eco1-and-release-1.4.rst`
   * - G2 ECO 1 on x4y0 alone, nets that only gain pins keep their wires (8faadeb), sign-off of both ECO configurations but the function group
     - ECO layout, sign-off; endpoints move at most 0.76 ps
     - +32.7 (0.889 ns), +19.9 (0.800 ns)
     - 0
     - +10.0
     - 0
     - 0
     - 9,101, 55.6%
     - `016-eco1-and-release-1.4.rst`
   * - G3 ``--record`` of ``jwaneng_tlw_eco1`` and ``jwaneng_tlw_eco1_1250``
     - ECO layout, sign-off of both configurations
     - +32.7 (0.889 ns), +19.9 (0.800 ns)
     - 0
     - +10.0
     - 0
     - 0
     - 9,101, 55.6%
     - `016-eco1-and-release-1.4.rst`
   * - F14 ``make signoff``, clean checkout of c6ac634 (release 1.4), then ``--release`` for both ECO configurations
     - base rebuilt and matched, ECO 1, GDS, views, both ECO sign-offs, own checks
     - +32.7 (0.889 ns), +19.9 (0.800 ns)
     - 0
     - +10.0
     - 0
     - 0
     - 9,101, 55.6%
     - `016-eco1-and-release-1.4.rst`
   * - B1 starting layout: the RTL with ECO 1 under release 1.4's flow (5c8f3fd), power check alone at each grade
     - final
     - +22.1 (router, 0.800 ns)
     - 0
     - n/a
     - 0
     - n/a
     - 9,088, 55.3%
     - `017-starting-layout-and-clock-gating.rst`
   * - B2 write-out slots and read-ahead queue gated (8375e35), sign-off at 0.800 ns
     - final
     - +11.0
     - 0
     - +13.8
     - 0
     - 0
     - 8,772
     - `017-starting-layout-and-clock-gating.rst`
   * - B3 tag bins gated, chains split and reordered by clock arrival (17e921d), sign-off at 0.889 ns
     - final
     - +28.6
     - 0
     - +13.9
     - 0
     - 0
     - 8,686
     - `017-starting-layout-and-clock-gating.rst`
   * - D1 size stage on the layout of 8375e35, with the stage of 7bb84ad
     - size stage and final; 1,279 cells resized in 4 route rounds
     - +3.9 (router, 0.800 ns), unchanged
     - 0
     - +14.6 (router, FF), from +15.0
     - n/a
     - 0
     - 8,807, 54.2% (8,840 before)
     - `019-downsizing-stage.rst`
   * - C0 layout of 17e921d, rebuilt from its stage databases (router)
     - final
     - +21.6 (0.800 ns)
     - 0
     - +15.1
     - 0
     - 0
     - 8,754, 54.0%
     - `018-clock-tree-power.rst`
   * - C1 to C7 clock tree trials on C0's placement: gate grouping, gate cell, leaf slew aim, leaf clusters (router)
     - tree stage's repair
     - +4.9 to +26.4 (0.800 ns)
     - 0
     - n/a
     - n/a
     - n/a
     - 8,108 to 8,483
     - `018-clock-tree-power.rst`
   * - C3 ICGx5 clock gates (router)
     - final
     - +25.7 (0.800 ns)
     - 0
     - +16.0
     - 0
     - 0
     - 8,785, 54.1%
     - `018-clock-tree-power.rst`
   * - C5 ICGx5 clock gates and four gate buffers per gate (9f26453) (router)
     - final
     - +24.3 (0.800 ns)
     - 0
     - +15.5
     - 0
     - 0
     - 8,453, 52.8%
     - `018-clock-tree-power.rst`
   * - C8 ``--record`` of both grades with the C5 tree (c54a242): electrical (``test_mode`` 0.364 ns) and macro power goal fail
     - final
     - +29.6 (``clk_fab``; ``clk_core`` +33.9 at 0.800 ns)
     - 0
     - +14.4
     - 0
     - 0
     - 8,385, 52.8%
     - `020-release-2.0.rst`
   * - H1 ``--record`` of both grades, release 1.4's tree and the ECO stage's ``test_mode`` repair (1fa07b2), both SIGNOFF PASS
     - final
     - +28.6 (``clk_fab``; ``clk_core`` +33.6 at 0.800 ns)
     - 0
     - +13.9
     - 0
     - 0
     - 8,686, 54.0%
     - `020-release-2.0.rst`
   * - F15 ``make signoff``, clean checkout of a26cfb0 (release 2.0), then ``--release`` for both grades
     - final, both sign-off runs and ``--release``: SIGNOFF PASS
     - +28.6 (``clk_fab``; ``clk_core`` +122.6 and +33.6)
     - 0
     - +13.9
     - 0
     - 0
     - 8,686, 54.0%
     - `020-release-2.0.rst`
   * - J1 first layout of release 2.1 (7df8ea9): gates at their buffers' centroid with drivers, ``test_mode`` tree at the tree stage; ``--only`` timing, electrical, clocks and power at 0.800 ns
     - final, partial sign-off run
     - +27.2 (``clk_fab``; ``clk_core`` +25.3 on the router)
     - 0
     - +14.6
     - 0
     - 0
     - 8,629, 53.5% (router)
     - `022-release-2.1.rst`
   * - J2 trials E1 to E6 and L5 to L10b: spare-fit moves, ``clk_fab`` clock and repair terms, macro feed repeaters
     - final, router and own checks
     - +26.7 to +40.4 (``clk_fab``, router)
     - 0
     - +40.7 to +45.4 (router, SS)
     - 0
     - 0
     - 8,630 to 8,675
     - `022-release-2.1.rst`
   * - J3 ``--record`` of both grades on the layout of a296da8, both SIGNOFF PASS
     - final
     - +43.0 (``clk_fab``; ``clk_core`` +120.2 and +31.2)
     - 0
     - +14.7
     - 0
     - 0
     - 8,579, 53.5%
     - `022-release-2.1.rst`
   * - F16 ``make signoff``, clean checkout of c154291 (release 2.1), then ``--release`` for both grades
     - final, both sign-off runs and ``--release``: SIGNOFF PASS
     - +43.0 (``clk_fab``; ``clk_core`` +120.2 and +31.2)
     - 0
     - +14.7
     - 0
     - 0
     - 8,579, 53.5%
     - `022-release-2.1.rst`
   * - K1 layouts of release 2.2's RTL: spare fit stopped at an output port, then the tree's clock slew (82.0 ps routed) and one leaf net's room (9.5%), mended by the repeater drivers and the ECO stage's clock nets
     - final, router and own checks
     - +19.8 to +39.9 (``clk_core``, router, 0.800 ns)
     - 0
     - +39.9 to +40.7 (router, SS)
     - 0
     - 0
     - 8,701 to 8,748 (router)
     - `023-release-2.2.rst`
   * - K2 ``--record`` of 1250 on the layout with every line behind clocked: goals failed, standard cells 15.487 mW against 15.46
     - final, SIGNOFF FAIL (goals)
     - +23.7 (``clk_core``)
     - 0
     - +14.2
     - 0
     - 0
     - 8,665.5
     - `023-release-2.2.rst`
   * - K3 ``--record`` of both grades on the layout of 63a86d1, both SIGNOFF PASS
     - final
     - +40.9 (``clk_fab``; ``clk_core`` +117.5 and +26.1)
     - 0
     - +14.3
     - 0
     - 0
     - 8,648, 53.8%
     - `023-release-2.2.rst`
   * - F17 ``make signoff``, clean checkout of ef86275 (release 2.2), then ``--release`` for both grades
     - final, both sign-off runs and ``--release``: SIGNOFF PASS
     - +40.9 (``clk_fab``; ``clk_core`` +117.5 and +26.1)
     - 0
     - +14.3
     - 0
     - 0
     - 8,648, 53.8%
     - `023-release-2.2.rst`
