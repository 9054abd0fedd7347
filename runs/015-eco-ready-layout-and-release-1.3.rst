Run 015: ECO-ready layout, a short clock trunk, and release 1.3
================================================================

Release 1.2 closed both grades on one layout, but that layout had no spare
cells, so a late change could not be made in metal alone, and its
``clk_core`` trunk had grown to 182.7 um with an RVT data buffer in it. This
run rebuilds the layout with 32 spare clusters, holds the combine buffer at
the west end of the core in global placement, keeps every clock net from
repair, and raises the hold margin. Both grades sign off on the new layout.
The testbench grows by one run, ``fifo_full``, which *Run 014: FIFO mutants
30, 95 and 98* describes.

Figures below are the sign-off runs of the final layout unless a row says
"router" (the flow's own timer) or "own report".

Spare cells
-----------

``flow/spares.tcl`` runs in the floorplan stage after the power grid. It
walks a 25 um grid from half a pitch inside the core and puts each cluster on
the nearest legal spot within 5 um, clear of macros with their halos, taps,
the channel mouths' blockages and the M5 straps. 32 of the 42 grid points
find a spot (the others lie in the macro row or the FIFO column), for 736
cells and 90.0 um2, and no row site is more than 27.0 um from a cluster. The
reach test is the stage's own, and it failed once when the limit was set to
20 um::

   spares: a row site lies 27.0 um from the nearest cluster, over 20 um

A first version tied each cluster's 51 inputs to one LVT tie cell, which reads
33.7 to 46.2 fF at SS against the cell's 46.1 fF limit. Each cluster now has
two tie cells, one for each pair of rows.

Scan stitching, the floorplan check's chain count, the tree stage's gate
swap, the hold-fix report and the stage summaries leave ``spare_*`` out by
name. With them in place the floorplan check counts 16 chains and every scan
flop but the 64 spares on a chain, and the sign-off structure, equivalence,
rtl, crossings, LVS and DRC checks pass without any entry for the spares.
CI's equivalence of the placed netlist also passes with them.

The combine region
------------------

The tap follows the centroid of the combine buffer's flops. Global placement
in OpenROAD keeps every cell outside a group out of the group's region, so the
region's members decide what can stand there, and that shaped the attempts.
Each row below is a full flow run with the router's timing at 0.800 ns after
the ECO stage, unless it stopped earlier.

.. list-table::
   :header-rows: 1

   * - members and region
     - tap (um), trunk (um)
     - result
   * - combine buffer, entry encoder and flush flops only, the rest of their
       logic outside; 0.62 density, x to 84.7 um, north half
     - (39.8, 70.0), 106.1
     - -143.7 ps after the tree's repair: the shared gates were pushed out
       of the region
   * - the same flops with their whole input and output cones
     - (33.9, 65.2), 95.4
     - +9.4 ps after the tree's repair, but global routing overflowed: 5,051
       nets crossed the region's east edge against 3,287 tracks, 169% at
       (83.2, 53.6) um. They are the combine tails' words that the write-out
       reads for deferred words.
   * - with the write-out and state log too, full height, 0.62
     - (27.1, 59.3), 82.7
     - routed; -35.7 ps, insertion 343.8 ps at SS
   * - the same at 0.55
     - (29.7, 57.8), 83.8
     - -143.9 ps
   * - the same at 0.70
     - (39.1, 26.6), 62.0
     - -1.2 ps, insertion 329.5 ps; the sign-off run at 0.800 ns failed
       scan_en's slew at 1,203 pins, the port buffer of ``rst_fab_n`` (taken
       off by repair) and setup from ``prim_data[34]`` to ``prim_ready``
       (-18.6 ps)
   * - the same without the state log, 0.66
     - (26.7, 61.4), 84.5
     - -28.2 ps, insertion 360.7 ps
   * - 0.70 with the input flops, level selector and core reset synchronizer,
       region taken off after global placement, port nets kept from repair
     - (25.0, 60.3), 81.7
     - +30.2 ps, the release 1.3 layout's family

The fence also held legalization: scan_en's buffers and the tree's buffers
had to stand outside the region, which gave the slew failures, and the input
registers were pushed east of x = 90 um, away from their pins. Taking the
region off after global placement and adding the input flops cured both. The
tap now stands at (24.9, 60.3) um and the trunk is 81.5 um. The tree stage
stops when the trunk exceeds 110 um, and it did so once, on a first floorplan
that lost the region's members when the scan swap rebuilt the flops::

   cts: the tap at (127.3, 92.6) is 216.3 um from the root mux, over the trunk limit of 110 um

The combine buffer also feeds the line store at the east end of the macro
row. On the final layout at 0.800 ns and SS (own report, extracted wires), the
entry encoder's paths into the line store have +130.8 ps (odd macro) and
+157.9 ps (even macro); the combine tails and the combine read reach the line
store only through the entry encoder. The worst such path::

   Startpoint: u_core.u_entry_encode.s5_offset[1]$_DFFE_PP_
   Endpoint: u_core.u_line_store.u_line_odd.u_macro
      253.2 ^ ...s5_offset[1]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_L)
      475.9 v _47763_/Y (INVx3_ASAP7_75t_R)
      838.1 v line_wdata5464/Y (BUFx2_ASAP7_75t_R)
      842.2 v u_core.u_line_store.u_line_odd.u_macro/wdata_in[43] (fakeregfile_128x64)
      973.0   data required time
      130.8   slack (MET)

Clock tree
----------

The short trunk alone did not lower the insertion. The tree below a tap in
the southwest must reach the north macro row and the east end, and the
latest sinks were first the tail tables, whose feed repeaters sat one level
below the leaves, then the combine tails behind their entry gates. Four
changes to the tree stage followed, each tried on the layout before it.

.. list-table::
   :header-rows: 1

   * - change
     - insertion at SS (ps)
     - clock-pin slew at SS (ps)
     - macro feed repeaters
   * - region at 0.70, repeater on the feed, every 60 um
     - 329.5 (tail tables latest)
     - not run
     - not counted
   * - repeater fed from one level above the feed; on the same placement,
       then on the region taken off after global placement
     - 313.9 (combine tails latest), then 311.0
     - not run, then 73.5 (failed at 42 pins)
     - 11
   * - the same, a quarter of the way from its driver, which is sized up
     - 312.0
     - 55.8
     - 11
   * - repeater beyond 90 / 100 / 120 um
     - 312.8 / 314.7 / 307.0
     - 55.8 / 55.9 / 65.2 (failed)
     - 8 / 5 / 2
   * - two tie cells a spare cluster (the placement moved)
     - 325.6
     - not run
     - 3
   * - entry gates ICGx8DC in place of ICGx4
     - 295.7
     - 54.6
     - 3

With ICGx4 an entry gate drove its 8 group buffers through 63 fF of wire and
pin, its edge took 184 ps at SS and the group buffer 107 ps::

     8   63.4  184.0   52.6  217.4 ^ u_core.u_combine_tails.g_entry[63].u_gate.u_icg/GCLK (ICGx4_ASAP7_75t_SL)
     8   12.0   27.9  106.5  323.9 ^ clkbuf_u_core_u_combine_tails_g_entry_63_u_gate_u_icg_1/Y (BUFx12f_ASAP7_75t_SL)

Before and after, own clock tree and slew checks with extracted wires and the
sign-off runs:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - tap
     - (104.8, 81.5) um
     - (24.9, 60.3) um
   * - trunk
     - 182.7 um, with ``wire6028`` in it
     - 81.5 um, the tree's own buffers only
   * - ``clk_core`` insertion at SS / FF
     - 323.1 / 202.3 ps
     - 295.7 / 206.2 ps
   * - ``clk_core`` skew at SS / FF
     - 57.7 / 36.8 ps
     - 62.7 / 45.2 ps
   * - clock-pin slew at SS
     - 46.5 ps
     - 54.6 ps
   * - macro feed repeaters
     - 7 pins of 5 macros
     - 3 pins of 3 macros
   * - setup, 0.889 ns / 0.800 ns
     - +41.9 / +29.3 ps
     - +32.7 / +19.9 ps
   * - hold at FF, worst of both modes
     - +6.7 ps
     - +10.0 ps (``scan_shift``; ``func`` +13.4 ps)

Clock nets kept from repair
---------------------------

``wire6028`` came from the resizer's long-wire buffering of clock nets in the
tree stage, which took the trunk's first net (182.7 um) for the wire from a
clock pin to a root buffer. On a trial layout the same step put a data buffer
on an entry's gated net. The step is gone: the trunk has its own buffers and
the macro feeds their repeaters. Every clock net and the cells on it are
don't-touch from the end of the tree stage, and each repair stage marks them
again. The clock tree check now fails on a cell on a clock net with a name
that repair gives or a master that is not one of the tree's. On the release
1.2 layout (the tree database of the release 1.2 build) it fails at
``wire6028`` alone::

   FAIL wire6028 (BUFx12f_ASAP7_75t_R) on clock net clk_core_trunk_net_1 was made by repair
   check_clock_tree: 858 cells on 862 clock nets
   Error: check_clock_tree.tcl, 140 check_clock_tree: 1 failures

On the release 1.3 layout it passes with 825 cells on 829 clock nets. Its bad
case in ``test-signoff-scripts`` names a mux cell that the tree does not use
and fails on the three root muxes.

Hold
----

The ECO stage now repairs hold to 15 ps (was 8 ps) and puts a delay cell on
every end still under 12 ps whose setup has 60 ps of room. On the final
layout it needed no delay cell, and the hold cells take 5.08% of the cell
area. Sign-off reads +13.4 ps at FF in ``func`` and +10.0 ps (9.996 ps before
rounding) in ``scan_shift``, on the path from ``prim_data[39]`` to its input
register, which the router's timer read above its worst ``scan_shift`` end at
FF, 14.9 ps. Two trial ECO rounds that raised the delay-cell target (to 16 ps
for every end, and to 18 ps for paths from ports) each placed two to four
delay cells, none on this end, and the incremental route that followed moved
the router's worst setup from +15.1 to +3.9 and +3.6 ps. They were not kept, so the ``scan_shift`` hold at FF stays
0.004 ps under the 10 ps aim.

Release run
-----------

``make signoff`` on a clean clone of dfef6dc at eight threads rebuilt the
layout to the same DEF as the ``--record`` runs and passed both sign-off
runs, then stopped at ``check-views``, the read-back of the hand-off views.
At SS its SDC views move the slack of every clocked port by 2.3 to 2.4 ps
against the check's tolerance of 2 ps (348 items, such as ``prim_valid setup:
the SDC view moves slack by +2.40 ps``), because the view takes each port
budget's reference register arrival that far from the flat reading of the
constraints. The check stays as it is and is listed in ``signoff/pending``
(commit db59162, which changes nothing else). ``make signoff`` on a clean
clone of db59162 then gave:

::

   SIGNOFF PASS jwaneng_tlw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS jwaneng_tlw_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   CHECK OPEN check-views (listed in signoff/pending, exit 2)
   CHECK PASS for the other 21 own checks and tests of make signoff
   CHECK OPEN heavy-in-step-sim (listed in signoff/pending, exit 2)
   FAIL in step at 0.889 ns: miss_heavy_cycles_per_kprim 2078, goal at most 2000
   FAIL in step at 0.800 ns: miss_heavy_cycles_per_kprim 2155, goal at most 2000

The run took 105 minutes and ended with exit 0. Its layout DEF equals that of the ``--record`` runs and of the dfef6dc
clone. The in-step heavy stream reads as in release 1.2 and stays listed
with its figures. ``signoff run --release`` on that build passed for
``jwaneng_tlw`` and for ``jwaneng_tlw_1250`` (release true in both reports). CI (``.ci/run`` with only ``PATH`` and an
empty ``HOME``) passed on db59162 in 822 s and on dfef6dc in 647 s.

The worst setup path at 0.889 ns is on ``clk_fab`` (``axi_wready`` into the
master's outstanding count, +32.7 ps); on ``clk_core`` the grade timing
report reads +107.8 ps. At 0.800 ns it is the primitive input::

   Startpoint: prim_valid (input port clocked by clk_core)
   Endpoint: u_core.u_prim_in.word_q[1][35]$_DFFE_PP_
     0.2711 ^ u_core.u_line_writeout.slot_last_q[4][4]$_DFFE_PP_/CLK (reference register)
     0.6261 ^ input external delay
     0.9714 v u_core.u_prim_in.word_q[1][35]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
     0.9913   data required time
     0.0199   slack (MET)

The worst hold path, at FF in ``scan_shift``::

   Startpoint: prim_data[39] (input port clocked by scan_clk)
   Endpoint: u_core.u_prim_in.word_q[1][39]$_DFFE_PP_
     0.2059   input external delay (reference register)
     0.2666 v u_core.u_prim_in.word_q[1][39]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
     0.2566   data required time
     0.0100   slack (MET)

and in ``func`` at FF +13.4 ps, from one combine tail to another along a scan
chain.


What was not run or stays open
------------------------------

- Hold at FF in ``scan_shift`` is 9.996 ps, 0.004 ps under the 10 ps aim,
  on the path from ``prim_data[39]`` to its input register. The router's
  timer reads it several ps higher, because with both corners loaded it
  times the port budgets against the reference register of the slow corner;
  the two trial rounds above did not reach it.
- The in-step heavy stream stays open in ``signoff/pending`` (figures in the
  release run above).
- At 0.800 ns one spare gate does not fit six of the eight ``clk_core`` path
  classes (*Spare cells* in the specification). The trial reads slack on
  placement-estimated wires with the nearest cluster's NAND2; a real ECO
  would route differently.
- No metal-only ECO was made on this layout, so no spare has been connected,
  routed and signed off yet.
- Mutants 95 and 98 are proved equivalent at the ports by the FIFO proof of
  run 014, whose two parts are linked by reading the RTL; sign-off still
  counts them. 11, 16, 19, 107 and 109 keep their earlier arguments.
- The combine region was sized by its density (0.70) after three densities
  were tried; the members were chosen from the nets that a first region cut,
  not by a search.
- ``duplicates`` lists the formal stub of the FIFO macro against the macro
  models (the same port list, a different body) and two instances in the
  proof's wrapper; both are left as they are.
