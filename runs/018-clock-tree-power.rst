Run 018: clock tree power
=========================

Once most register groups were gated, the clock buffers, inverters and muxes
became the largest class of standard-cell power at TT, about 4.4 mW of 14.9 mW
in the power breakdown of an earlier sign-off run at 0.889 ns. This run
measures where the clock power of the layout of 17e921d goes, tries the tree
stage's settings that the breakdown points at, and keeps two of them: ICGx5
clock gates and four gate buffers per gate. Together they take the clock power
from 4.56 to 3.59 mW on the routed layout, with every clock bound of the
layout kept. The pair went into the flow and later came out of it again, as
*Taken out again* at the end describes.

Figures are the router's own timer and extraction (the flow's stage reports
and own checks), not a sign-off run.

How the power is read
---------------------

``make report-clock-power`` reads the final database and
``make report-clock-power-tree`` the database behind the tree's repair. Both
time the layout with the TT libraries under the release grade's constraints
(``clk_core`` at 0.889 ns), on extracted wires when the layout is routed and
on the placement estimate otherwise. The clock ports toggle at their own
rates. Activity passes the root muxes without case analysis, so
``test_mode`` and ``scan_en`` are held still, as in the workload. Without that
the trunk read a rate of 0.97 G transitions a second at a duty of 0.44.
``scan_clk`` is no clock in the functional mode, and its branch takes the
workload's rate of its port.

Each gate's enable takes the rate and duty that the activity file of an
earlier sign-off run at 0.889 ns gives the ``ENA`` pin of the same name
(``POWER_RUN`` names that run). 120 of the 136 gates are found. The 16
tag-bin gates (``u_core.u_combine_match.g_tag_group[N]``) came later and are
set to a duty of 0.01, one enabled cycle at a time. Propagated through a gate
as through an AND, the gated clock of ``g_entry[10]`` read 2.05e7 transitions
a second against the workload's 1.37e7, since the enable's own toggles were
counted as well. The latch holds the enable while the clock is high, so the
script gives each gated net one pulse in each enabled cycle, which matches the
workload's gated nets to three places.

The power of each clock cell goes to its part of the tree. The switching
power of its output net is split by capacitance: the wire of a leaf net goes
to the leaf wires, flop clock pins on the tree to the flop pins, gate clock
pins to the gates and macro buffer inputs to the macro feeds, and the rest
stays with the driver's part. Only the gate and gate buffer rows depend on the
enables. Setting the tag-bin duty to 0.005 or 0.05 moves the totals below by
-0.010 and +0.073 mW before the change and by -0.005 and +0.041 mW after it.

Where the power goes
--------------------

Layout of 17e921d (run C0), routed, TT:

.. list-table::
   :header-rows: 1

   * - part
     - power (uW)
     - share
   * - trunk: root muxes, trunk buffers and their wires
     - 43.5
     - 1.0%
   * - upper tree: buffers above the leaves, their wires and loads
     - 575.5
     - 12.6%
   * - leaf buffers, their own power
     - 951.6
     - 20.9%
   * - leaf wires
     - 427.8
     - 9.4%
   * - flop clock pins on the tree
     - 1,020.6
     - 22.4%
   * - clock gates, their clock pins and gated nets
     - 731.2
     - 16.0%
   * - gate buffers, their wires and the gated flops' pins
     - 398.0
     - 8.7%
   * - macro feeds: buffers, repeaters, wires and macro clock pins
     - 400.4
     - 8.8%
   * - ``scan_clk`` port buffer, branch and delay chains
     - 9.0
     - 0.2%
   * - total
     - 4,557.6
     - 100%

``clk_core`` takes 3.93 mW of it, ``clk_fab`` 0.59 mW and ``pclk`` 0.03 mW.
The tree-stage estimate of the same layout reads 4.616 mW. The flop pins are
set by the flops. The next largest load is the gates' clock pins: every DC
gate of the kit has a 6.39 fF clock pin, so the 136 gates put 869 fF on the
ungated tree. The builder serves them with 66 leaf buffers of their own, 16 of
them BUFx16f with 64 gates, and those leaves draw 0.42 mW. A usual leaf is a
BUFx8 with about 40 flops, 7 fF of wire and 19 fF of pins, so wire is a
quarter of its load. The 15 macro clock pins are 25 fF each and take 0.24 mW
of the macro feeds' 0.40 mW. The 1,088 BUFx12f gate buffers draw 0.23 mW
internal and 0.09 mW of leakage, and a third of their row is behind the eight
FIFO gates, which are enabled 18% of the time.

Trials
------

Each trial changes one lever that the table points at. It ran in a build
folder of its own (``make BUILD=...``) from copies of C0's placement, with the
setting given on the make command line, and is judged on the repaired tree
with the placement estimate. Insertion and skew come from the clock tree
check's script on that database. The slews of the flop clock pins and of the
gated nets were read with ``report_slews`` in a session of their own, which
is not part of the flow.

On the placement estimate the macro feed nets read slow (82 ps at the
tail-table clock pins against 44 ps routed), since every clock net is given
M5 while the router puts those nets on M6 and M7. The insertion below
includes those pins, so the tree-stage readings are higher than the routed
ones. The slew column is that of the flop clock pins.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - leaf buffers
     - clock power (mW)
     - insertion, skew at SS (ps)
     - flop slew SS, FF (ps)
     - setup at 0.800 ns (ps)
     - cells, hold area
   * - C0
     - none (rebuilt, same databases)
     - 182
     - 4.616
     - 322.3, 55.3
     - 41.8, 32.5
     - +14.7
     - 45,982, 2.1%
   * - C1
     - ``GATE_GROUP_SIZE`` 17
     - 177
     - 4.463
     - 307.2, 47.2
     - 55.0, 47.9
     - +10.3
     - 44,310, 1.1%
   * - C2
     - ICGx5, ``GATE_GROUP_SIZE`` 33, BUFx16f gate buffers
     - 218
     - 3.831
     - 318.5, 53.4
     - 76.1, 72.6
     - +13.7
     - 43,462, 0.6%
   * - C3
     - ICGx5
     - 149
     - 3.999
     - 317.0, 41.3
     - 45.0, 26.3
     - +26.4
     - 45,467, 1.8%
   * - C4
     - leaf slew aim 54 ps (``-max_slew 54``)
     - 221
     - 4.644
     - 323.6, 48.6
     - 52.9, 30.2
     - +12.0
     - 46,005, 2.1%
   * - C5
     - ICGx5, ``GATE_GROUP_SIZE`` 17
     - 201
     - 3.663
     - 307.2, 48.7
     - 55.6, 48.0
     - +25.8
     - 43,863, 0.8%
   * - C6
     - C5 with BUFx16f gate buffers
     - 184
     - 3.837
     - 308.4, 43.2
     - 48.9, 43.1
     - +24.7
     - 44,292, 1.3%
   * - C7
     - C5 with sink clusters of 64 under BUFx8
     - 128
     - 3.620
     - 321.2, 57.5
     - 55.6, 48.0
     - +4.9
     - 43,863, 0.9%

C1 halves the gate buffers (1,088 to 544). Splitting by halves, a 64- or
66-flop gate gets four groups of 16 or 17 at any size from 17 to 32, and eight
at 10. The gate buffer row fell by 0.19 mW, but each buffer drives twice the
flops and their slew rose to 55 ps.

C2 to C6 follow the gates' row. ICGx5 is the strongest gate with the small
clock pin, but it is only a little stronger than ICGx4 on the gated net, so C2
first lightened that net to two buffers. Its gated flops then read 76 ps,
since a buffer of 33 flops spans half the combine buffer. C3 swaps the gate
alone and gives 0.62 mW. The gates' row halves, and the builder needs smaller
leaves for them. C5 adds the four groups of C1, and the two together give
0.95 mW. C6 buys back slew at the gated flops with BUFx16f gate buffers and gives
up 0.17 mW, of which about 0.05 mW is the buffers and the rest the builder's
different tree. Between runs that only change the gated branches, the upper
tree and the macro feeds moved by up to 0.1 mW, which is the noise of these
readings.

C4 and C7 follow the leaf and upper rows. The builder derives its aim of
46.2 ps at the registers from the 60 ps clock path limit. ``-load_ratio 0.7``
asked for 43.8 ps and the builder kept 46.2 ps (``CTS-0909``), so that tree
came out identical. With ``-max_slew 54`` the builder took 140 BUFx4 leaves
and a tenth level, and the leaves' saving went to the upper tree.
C7 fills the leaf clusters to 64 flops under BUFx8: 128 leaves, but
0.04 mW gained, inside the noise, for 21 ps of setup.

We did not try the leaf cluster diameter, because wire is a quarter of a leaf
net's load, nor the macro clock buffer, which could save at most about
0.05 mW next to the macro pins' fixed 0.24 mW. ``CLOCK_WIRE_LAYER`` sets only
the resistance and capacitance that the builder and repair assume for clock
nets, not the layers the router gives them.

Routed
------

C3 and C5 went on through routing, the ECO stage and the final database.

.. list-table::
   :header-rows: 1

   * - reading
     - C0 (17e921d)
     - C3
     - C5 (kept)
   * - clock power at TT (mW)
     - 4.558
     - 3.937
     - 3.593
   * - ``clk_core`` insertion at SS, FF, final (ps)
     - 287.4, 203.3
     - 302.7, 221.4
     - 278.5, 197.2
   * - ``clk_core`` insertion at SS on global routes (ps)
     - 299.5
     - 327.6
     - 285.1
   * - ``clk_core`` skew at SS, FF (ps)
     - 40.5, 41.9
     - 52.3, 59.8
     - 45.2, 45.6
   * - clock slew at SS, FF, any clock pin (ps)
     - 45.6, 38.2
     - 45.6, 38.4
     - 47.4, 39.8
   * - clock slew at flops, SS, FF (ps)
     - 43.3, 26.5
     - 45.6, 27.1
     - 47.4, 33.9
   * - ``clk_core`` setup at 0.800 ns (ps)
     - +21.6
     - +25.7
     - +24.3
   * - worst hold at SS, FF (ps)
     - +42.7, +15.1
     - +43.0, +16.0
     - +42.4, +15.5
   * - hold-fix area
     - 412.5 um2, 4.76%
     - 496.0 um2, 5.70%
     - 326.7 um2, 3.91%
   * - cells, utilization
     - 49,041, 54.0%
     - 49,947, 54.1%
     - 47,424, 52.8%
   * - worst gate enable slack at 0.800 ns (ps)
     - +55.3
     - not read
     - +76.3

C3 passes the own checks but its hold-fix area is 20% over that of C0, so it
was dropped. C5 was committed as 9f26453, and the flow rebuilt from the
committed settings gave the same databases. On it::

   check_clock_tree: insertion and skew within limits
   check_clock_slew: every clock pin within its limit
   check_utilization: utilization and SLVT share within limits
   report_hold_fix: hold-fix area within budget
   report_clock_power: 3.593 mW in 956 clock cells, 201 leaf buffers, extracted wires

The parts of C5 are, in the order of the table above, 44.6, 461.1, 686.2,
420.0, 1,020.6, 322.9, 226.2, 402.6 and 8.6 uW. The gates lost 0.41 mW, the
leaf and upper buffers 0.38 mW and the gate buffers 0.17 mW. The builder's
``clk_core`` tree has 171 leaf buffers against 149 and 50,148 um of wire
against 54,129 um. The trunk is unchanged (2 buffers, 77.1 um).

Open points
-----------

- No sign-off run was made on the databases of this run. Timing was read at
  0.800 ns only. The sign-off of the same tree in the flow is given below.
- The clock slew check stops at the gates, which the database holds as
  sequential cells, so the gated nets from each gate to its buffers are not
  checked against the 60 ps limit. The entry gates' nets read 200 ps at SS in
  C0 and 188 ps in C5, 272 ps in C3. The flops behind the buffers read at
  most 29.1 ps in C0 and 45.5 ps in C5.
- Global routing of C5 ends with 257 gcell edges over the adjusted capacity by
  275 tracks, against 51 by 55 in C0, around the combine region. Detailed
  routing of both ends without violations.
- Of the own checks of ``make signoff``, only ``check-clock-tree-cts``,
  ``check-clock-tree``, ``check-clock-slew``, ``check-utilization``,
  ``report-hold-fix``, ``test-signoff-scripts`` and ``test-report-hold-fix``
  ran on C5, besides ``make report-gate-enables``.

Taken out again
---------------

C5 went into the flow at commit 9f26453, and the record runs of commit
c54a242 signed off its layout at both grades. Both ended in SIGNOFF FAIL on
two checks. The electrical check read 0.364 ns of slew at SS on the
``test_mode`` net against the 0.32 ns limit, which the ECO stage now repairs
(commit 3a94de7). The macro power goal failed as well. It holds the macros to
the starting layout's power check, so that a lower standard-cell figure
cannot come from elsewhere, and the runs read 2.6 and 2.8 uW over it. The
difference is in the switching of the SRAM outputs. On the new tree, repair
had resized the first gates behind those outputs, and 176 of the 218 loads
that changed went from AO221x2 to AO221x1, about 2.7 uW more.

.. list-table::
   :header-rows: 1

   * - reading at TT, 0.889 and 0.800 ns (mW)
     - C5, record runs of c54a242
     - C0 tree, record runs of 1fa07b2
     - goal, at most
   * - standard cells
     - 12.963, 14.060
     - 13.974, 15.164
     - 17.1, 18.6
   * - macros
     - 63.125688, 67.175804
     - 63.122926, 67.172869
     - 63.123089, 67.173034

Commit 1fa07b2 therefore put back ICGx8DC gates with one BUFx12f per ten
flops (``GATE_GROUP_SIZE`` 10), the tree of C0. The middle column comes from
the record runs of that commit (*Run 020: release 2.0*), with the ECO stage's
``test_mode`` repair in place and the workload as long as the starting
layout's (36,675.811 and 34,565.811 ns). Both end in SIGNOFF PASS. The
release gives up about 1 mW of clock power for the macro goal. On the final
layout of 1fa07b2 the flow's own checks repeat the C0 column of *Routed* in
insertion, skew, clock-pin slew, worst hold, hold-fix area, cells and enable
slack, and setup at 0.800 ns reads +21.5 ps (``make report-grade-timing``).
