Run 019: downsizing of data gates and buffers
=============================================

The size stage sits between the ECO stage and the final database
(``make size``, ``flow/size.tcl``). It gives data gates and buffers on the
routed layout narrower cells of the same function and threshold voltage
where timing allows, routes the nets whose pins moved, and reads its own
result back before the database takes the stage's name. This record covers
its run on the layout of 8375e35 with the stage of 7bb84ad, on four threads,
about five minutes for the stage.

Rules
-----

.. list-table::
   :header-rows: 1

   * - rule
     - how the stage keeps it
     - how it is checked
   * - spare, clock, constant-net, port and hold-fix cells stay as they are
     - ``flow/kept_cells.tcl`` names them: ``spare_*``, the clock network of
       ``flow/clock_nets.tcl``, any cell on a net that case analysis holds at
       0 or 1 in ``func`` or ``scan_shift``, any cell on a port net, and
       ``hold*``, ``eco_hold*`` and ``HB*`` cells
     - read-back of the written database (``scripts/check_size.tcl``), and
       its bad case
   * - a narrower cell of the same function and threshold voltage, no more
       drive, one that the flow may use, in the same place
     - trials take only such cells, so ``XOR2x2`` never stands for the wider
       ``XOR2x1``
     - read-back, and every cell's origin and orientation against the input
   * - setup at 0.800 ns (SS, ``func``) keeps 50 ps where it had it, and no
       end under 50 ps gets worse
     - trials keep 52 ps through the cell, the outputs of its loads and the
       drivers of its inputs, and the 71 ends under 52 ps within 0.001 ps
     - every one of the 26,657 ends compared after the last route
   * - hold at FF (``func`` and ``scan_shift``) keeps the flow's 10 ps, and
       no end under 10 ps gets worse
     - trials keep 12 ps through the drivers of the cell's inputs
     - every one of the 26,645 and 26,686 ends compared after the last route
   * - no new slew, capacitance or fanout violation
     - the timer's violation counts after each trial
     - the violator lists before and after compared
   * - 0 router violations
     - the router's detailed step, from the wires that stand
     - ``detailed_route -check_only`` on the result

The 2 ps between a trial's floors and the rules leaves room for the wires
that the route moves.

Cause and fix
-------------

``repair_timing -recover_power`` was tried first, with the kept cells under
``set_dont_touch``: it changed no cell. The stage therefore makes its own
trials with ``replace_cell``, widest saving first and each cell's narrowest
size first.

The first trials judged a cell by its own paths and by the drivers of its
inputs. Before any route, the ends ``u_fifo.free_words[1]`` to ``[5]`` then
lost 4.9 ps without a resized cell on their paths. The timer carries the worst
slew at a pin to every path through it, and a resized neighbour on the other
input of ``_38889_`` (NAND2x1) raised that gate's output slew from 29.4 to
57.8 ps. Trials now also judge the outputs of the cell's loads and hold every
end under a floor to its input value.

An incremental global route took the wires off the 4,500 nets whose pins had
moved, and the detailed route laid them anew. On that draft the setup of
``u_fifo.stage_data[1][6]`` went from 125.5 to 48.2 ps. The stage now runs the router's detailed step alone, which
keeps the wires that stand and mends them at the moved pins.

New wires still change the capacitance of the wires beside them, by up to
2.2 fF on one clock net in a draft with only the clock nets held, and ends
under 50 ps with no resized cell on their paths got worse by up to 0.37 ps. The stage holds clock nets
and the nets of tight paths as special wiring during each route, as ECO 1
did, and after each route it compares every end with the input. Where ends
got worse, it takes the nets of their worst paths (clock paths included)
whose capacitance moved, takes back every resized cell with a new wire within
0.2 um and two routing levels of them or on a net that feeds those paths,
gives their nets their own wires back, and routes again::

   size: route round 1, 2364 cells resized, 25 other nets moved, 55 ends and 8 limit checks break a rule
   size: round 1 took back 876 cells on 998 nets
   size: route round 2, 1488 cells resized, 16 other nets moved, 10 ends and 0 limit checks break a rule
   size: round 2 took back 178 cells on 226 nets
   size: route round 3, 1310 cells resized, 17 other nets moved, 5 ends and 0 limit checks break a rule
   size: round 3 took back 31 cells on 52 nets
   size: route round 4, 1279 cells resized, 16 other nets moved, 0 ends and 0 limit checks break a rule

A limit check breaks the rule the same way: in an early draft the slew at
``clkbuf_u_core_u_line_writeout_g_slot_data_6_u_gate_u_icg_0/A``, a clock
buffer behind a clock gate, went over its 60 ps. A net that the router moved
with no resized cell on it gets its own wire back in the same way.

Results
-------

From ``build/jwaneng_tlw/reports/size.rpt`` (the table of resized cells has
97 rows, of which the first ten)::

   from                       to                          cells
   INVx2_ASAP7_75t_R          INVx1_ASAP7_75t_R             337
   BUFx3_ASAP7_75t_R          BUFx2_ASAP7_75t_R             115
   INVx2_ASAP7_75t_L          INVx1_ASAP7_75t_L              94
   BUFx3_ASAP7_75t_L          BUFx2_ASAP7_75t_L              82
   BUFx4_ASAP7_75t_R          BUFx2_ASAP7_75t_R              60
   INVx3_ASAP7_75t_L          INVx2_ASAP7_75t_L              50
   AO32x2_ASAP7_75t_R         AO32x1_ASAP7_75t_R             42
   INVx4_ASAP7_75t_L          INVx2_ASAP7_75t_L              36
   INVx3_ASAP7_75t_R          INVx1_ASAP7_75t_R              36
   INVx5_ASAP7_75t_R          INVx2_ASAP7_75t_R              22
   total                                                   1279

   Cells left as they are, by the first rule that keeps them
   spare cell                                                        736
   clock network                                                    1324
   register, macro or tie cell                                     12942
   on a net held constant by case analysis                           791
   port buffer or on a port net                                      348
   hold-fix cell                                                    7327
   on no timed path                                                    0
   no narrower cell of the same function and threshold voltage     24237
   setup floor                                                      1103
   hold floor                                                          0
   new slew, capacitance or fanout violation                           1
   taken back after the route, beside a net it disturbed            1085

   Area (um2)
                                      before      after
   standard cells                     8839.8     8806.8
   resized cells                       116.8       83.8

   Worst slack (ps)
                                      before      after clk_core before clk_core after
   setup SS, 0.800 ns                    3.9        3.9            3.9            3.9
   setup SS, 0.889 ns                   42.7       42.7           92.9           92.9
   hold FF, func                        15.0       14.6           15.0           15.0
   hold FF, scan_shift                  15.0       14.6              -              -

Of the 1,279 cells, 1,129 are buffers and inverters and 150 are gates. The
worst setup at 0.889 ns over all groups is ``clk_fab``'s. Hold at FF went from
15.0 to 14.6 ps on ``clk_fab`` and ``scan_clk`` ends, above the 10 ps rule,
and hold at SS stays above 41 ps.

The read-back passed, and its bad case (``make test-check-size``) failed
with a line for each kind::

   check_size: 1279 cells resized, none of them a spare, clock, constant-net, port, hold or register cell, each to a narrower cell of its function and threshold voltage, and every cell where it stood
   FAIL: constant cell _63481_ resized from BUFx2_ASAP7_75t_L to HB1xp67_ASAP7_75t_L
   FAIL: spare cell spare_x0y0_aoi_1 resized from AOI22x1_ASAP7_75t_L to AOI22xp33_ASAP7_75t_L
   FAIL: clock cell clk_core_trunk_1 resized from BUFx16f_ASAP7_75t_SL to HB1xp67_ASAP7_75t_SL
   FAIL: hold cell hold10000 resized from BUFx2_ASAP7_75t_R to HB1xp67_ASAP7_75t_R

A copy of the read-back with the rule on kept cells taken out still failed
on the four cells, as none of them is an allowed narrower cell, but gave no
line for a kind, so the test failed on it.

Power estimate
--------------

``make report-size-power`` times both databases at TT in ``func`` at
0.800 ns on their extracted wires, with every input but the clocks toggling
0.1 times a clock period and the clocks at their own activity. This is an
estimate for comparing the two, not the sign-off figure, which comes from the
workload's activity.

.. list-table::
   :header-rows: 1

   * - class
     - internal before / after (mW)
     - switching before / after (mW)
     - total before / after (mW)
   * - data gates
     - 5.8192 / 5.8313
     - 4.9873 / 4.9698
     - 10.8152 / 10.8098
   * - data buffers, inverters and ties
     - 1.2994 / 1.1878
     - 8.2675 / 8.2324
     - 9.5703 / 9.4232
   * - all standard cells
     - 16.7251 / 16.6321
     - 16.8514 / 16.7736
     - 33.6905 / 33.5194

The stage saves 0.171 mW (0.5%) of this estimate, 0.147 mW of it in the
buffers and inverters. The gates' internal power rose by 0.012 mW, probably
because narrower drivers give them slower edges.

Not run
-------

The sized layout has had no sign-off run, and the own checks of
``make signoff`` (clock trees, clock slew, utilization, hold-fix report, hand-off
views, scan and reset simulations) have not run on it. ``make final`` ran and
wrote its DEF, netlist, GDS and picture. Equivalence was not checked on the
sized netlist: every new cell is one that the timer lists as equivalent to
the old one, which the read-back checks, but no proof was run.

1,085 of the 2,364 sizes that the trials kept were taken back for the route,
so that no end under 50 ps got worse (by 0.4 ps at most, in the drafts whose
ends we read). The estimate with all 2,364 was not made.
