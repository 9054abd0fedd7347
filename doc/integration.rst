Jwaneng-TLW integration notes
=============================

Jwaneng-TLW is delivered as one hardened block, ``jwaneng_tlw``, which the GPU
instantiates twice, once for each geometry pipe. The two instances are
independent. Each has its own clock branches, resets, APB window, interrupt
and memory buffers, and no signal runs between them. The outline was fixed at
RTL freeze from the first full layout at 54% utilization: the die is 176.364
by 147.42 um (25,999.6 um2) and the core inside it 174.204 by 145.26 um, with
a 1.08 um margin on each side. The LEF view gives the exact outline.

Port behaviour and registers are specified in *Jwaneng-TLW interface*, and the
design itself in *Jwaneng-TLW specification*. These notes cover what the chip
must provide and what it gets. Release 2.0 is a new layout of the RTL, which
now holds ECO 1 (see *ECO 1* below), with clock gates on the large register
groups that are loaded rarely. Its ports, pins, outline, clocks, resets, port
budgets and crossings are those of release 1.4. Release 2.1 lays the same RTL
out again, with the clock gates' nets, the mode nets, the spare fit and the
``clk_fab`` margin repaired, and changes nothing at the ports. Its clock,
power, electrical and spare figures below come from the record runs, *Run
022: release 2.1*, and from the own checks on its final layout (commit
a296da8). The other figures are those of release 2.0 (*Run 020: release
2.0*) and were not read again on the new layout.

One layout serves two speed grades, and the chip picks the constraints of the
grade it runs. Only ``clk_core`` differs.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - grade
     - ``clk_core``
     - constraints
   * - 1.125 GHz
     - 0.889 ns
     - ``constraints/func.sdc`` and ``constraints/scan_shift.sdc``; views
       ``jwaneng_tlw_func_1125_SS.sdc`` and ``_FF.sdc``
   * - 1250
     - 0.800 ns
     - ``constraints/func_1250.sdc`` and ``constraints/scan_shift.sdc``;
       views ``jwaneng_tlw_func_SS.sdc`` and ``_FF.sdc``

Both functional files source ``constraints/func_shared.sdc`` and differ only
in the ``clk_core`` period and the three bounds that follow it (``clk_core``
to ``clk_fab``, ``rst_core_n`` and ``pclk`` to ``clk_core``).

Views
-----

``make handoff`` writes the hand-off views of the final layout into
``build/handoff/``. Timing views come for SS (0.63 V, 100 C) and FF (0.77 V,
0 C), the two corners at which the block is signed off.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - contents
   * - ``jwaneng_tlw.gds``
     - final layout of the block
   * - ``jwaneng_tlw.lef``
     - abstract with the outline, signal pins, the supply pins on the M7 straps
       and obstructions on M1 to M7
   * - ``jwaneng_tlw_SS.lib``, ``jwaneng_tlw_FF.lib``
     - timing model of the routed block in ``func``, one for each corner
   * - ``jwaneng_tlw.v``
     - final Verilog netlist with the scan chains stitched and the ten macros
       as instances
   * - ``jwaneng_tlw_SS.spef``, ``jwaneng_tlw_FF.spef``
     - parasitics extracted from the final layout, with coupling capacitance
       counted to ground. The kit has a single set of extraction rules, so the
       two files hold the same extraction.
   * - ``jwaneng_tlw_func_SS.sdc``, ``jwaneng_tlw_func_FF.sdc``,
       ``jwaneng_tlw_func_1125_SS.sdc``, ``jwaneng_tlw_func_1125_FF.sdc``,
       ``jwaneng_tlw_scan_shift_SS.sdc``, ``jwaneng_tlw_scan_shift_FF.sdc``
     - constraints of each mode at each corner, on the block's ports only;
       ``func`` is speed grade 1250, to which the layout is built, and
       ``func_1125`` the 1.125 GHz grade
   * - ``jwaneng_tlw_hold_fix.rpt``
     - hold buffers and delay cells by what they serve, with their area and
       the worst hold slack of each group at SS and FF in both modes

The memory macros are the kit's abstract fakeram and fakeregfile models. They
have a LEF and a single typical Liberty view but no layout, and the GDS holds
them as empty cells. Timing through them is an estimate at SS and FF.

Timing model
~~~~~~~~~~~~

Every arc of the Liberty views counts from the block's clock pin, so the
clock tree inside the block is part of each arc. A setup or hold value at an
input is the data delay to the capturing register less that register's clock
insertion, plus its own setup or hold time. A clock-to-output arc holds the
insertion to the launching register, its clock-to-output delay and the path to
the pin. Each output has two such arcs, the late one and the early one, which
is the group with an ``sdf_cond``, so hold at the chip sees the early time.
The chip must not add the block's insertion to these arcs a second time.

Each clock pin also carries its insertion as the block's own latency, the
earliest arrival at its registers and macros as ``min_clock_tree_path`` and
the latest as ``max_clock_tree_path``, without derates. These serve to balance
the chip's tree and appear in ``report_clock_latency
-include_internal_latency``. The timer does not add them to the arcs.

The block's derates (5% on cells and nets, 10% on the macros) are already in
the setup and hold values at the inputs. The clock-to-output arcs are nominal,
so the chip must derate the block's arcs as it derates its own cells
(``set_timing_derate -cell_delay``, 0.95 early and 1.05 late), and with that
they give the block's own output times. The Liberty views are written without
the ports' driving cell, so that the chip's drivers count once. An input pin's
capacitance holds the block's wire on the port net as a lumped load, and the
resistance of that wire is lost. On a port whose net reaches far into the
block, such as one with a hold buffer away from its pin, the chip's driver then
reads a faster edge than the block's own timing did, and hold at that input
reads a few picoseconds better. ``scan_shift`` is not modelled.

The SDC views state the port budgets of *Port budgets* against the clock at
each port, since a chip cannot name the block's registers. Each delay is the
budget moved by the clock arrival of the block's reference register at that
corner, late for a maximum and early for a minimum, so the files differ
between SS and FF. The reference registers and their arrivals are taken from
OpenROAD's reading of the constraints on the netlist and SPEF views, as
sign-off reads them. The router's own timer gives the ``test_mode`` net that
selects the root clock muxes no slew, and it put every late clock arrival
2.2 to 2.6 ps earlier at SS. Where a reset pin's bound reaches an output, it carries a
bound of its own for those outputs, which keeps the same absolute time as the
block's constraints.

``make check-views``, part of ``make signoff``, reads the views back. It
times the flat netlist with its SPEF under the block's constraints and under
each SDC view, places the LEF and Liberty views as a macro in an empty top of
the block's outline, and compares the worst setup and hold slack of every
port with a budget, and the clock pins' insertion. A Liberty view may read at
most 5 ps more slack than the flat block and at most 20 ps less, and an SDC
view may move a slack by at most 2 ps.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - pin
     - period
     - what the chip provides
   * - clk_core
     - 0.889 ns, or 0.800 ns at speed grade 1250
     - GPU clock generator, into the southwest corner
   * - clk_fab
     - 1.0 ns
     - memory fabric clock, asynchronous to ``clk_core``, east edge
   * - pclk
     - 10 ns
     - APB clock, asynchronous to both, south edge
   * - scan_clk
     - 10 ns
     - scan shift clock, used only while ``test_mode`` is high, south edge

The chip's clock tree must allow for the insertion delay inside the block,
from the pin to its registers and macros, measured on the release layout with
extracted wires (``make check-clock-tree`` on the layout of commit a296da8,
*Run 022: release 2.1*). Skew is the spread of arrivals at the registers and
macro clock pins of one clock.

.. list-table::
   :header-rows: 1

   * - clock
     - insertion at SS (ps)
     - skew at SS (ps)
     - insertion at FF (ps)
     - skew at FF (ps)
   * - clk_core
     - 263.6
     - 51.6
     - 177.5
     - 31.7
   * - clk_fab
     - 165.5
     - 8.0
     -
     -
   * - pclk
     - 119.8
     - 3.3
     -
     -
   * - scan_clk (``scan_shift``)
     - 346.7
     - 54.3
     -
     -

The earliest ``clk_core`` arrival at SS is 212.0 ps. The fast-corner figures
of the other clocks are not given here for release 2.1. Release 2.0 read
287.4 ps of ``clk_core`` insertion at SS with 40.5 ps of skew, so the chip
sees 23.8 ps less insertion and 11.1 ps more skew inside the block. Every
clock pin, on the nets from the clock gates to their buffers too, is within
the 60 ps slew limit at SS and FF in both modes (``make check-clock-slew``).

The limits are 350 ps of insertion on ``clk_core`` and ``clk_fab`` and 80 ps
of skew in each domain. The Liberty views carry the same insertion as the
clock pins' own latency.

Resets
------

The three resets (``rst_core_n``, ``rst_fab_n``, ``rst_apb_n``) are active
low and may be asserted asynchronously, in any order, alone or together. Each
domain resets synchronously behind a three-flop synchronizer, so its clock
must run while the reset is low.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - reset
     - minimum low time
     - what it does alone
   * - ``rst_core_n``
     - 40 ``clk_core`` cycles, and at least three ``pclk`` periods
     - drops the pass in flight (``EVENTS.PASS_DROPPED``), clears the tails
       and the queues of the core, and realigns the write FIFO with the
       ``clk_fab`` side. A burst whose address is already out is completed.
   * - ``rst_fab_n``
     - 8 ``clk_fab`` cycles
     - drops the pass in flight as above and loses the bursts that were not
       yet accepted. The fabric's port must be reset with it.
   * - ``rst_apb_n``
     - 4 ``pclk`` cycles
     - returns the registers to their reset values and sends them to the
       other domains again. A pass in flight keeps its configuration.

After ``rst_core_n`` rises, ``prim_ready`` rises within 262 ``clk_core``
cycles, or within 20 ``clk_core`` plus 12 ``clk_fab`` cycles after the fabric
has answered every burst that the block had presented, whichever is later.
After ``rst_fab_n`` the bound is 262 ``clk_core`` cycles or 16 ``clk_core``
plus 12 ``clk_fab`` cycles, whichever is later. *Resets* in the interface
gives the exact rules. The bounds hold for ``clk_core`` from 0.800 to 6.7 ns
and ``clk_fab`` from 1.0 to 7.9 ns, and the testbench measures them at both
ends of that range, with the fast ``clk_core`` end at 0.889 ns for this
release and at 0.800 ns for speed grade 1250. This layout is timed at both
periods. A ``clk_fab`` faster than 1.0 ns is not supported.

At power-on, ``pclk`` must run while ``rst_core_n`` is low. The ``pclk``
side's count of closed passes and its synchronizer of the core reset have no
reset of their own, and the end of a core reset that ``pclk`` sees sets them.

The chip must not do the following.

- Hold a reset low for less than its minimum, or stop its clock while it is
  low. A shorter ``rst_core_n`` can be missed by the ``pclk`` domain, so a
  dropped pass goes unflagged.
- Pulse ``rst_core_n`` again less than 40 ns (four ``pclk`` periods) after it
  rose. The block's pass counts must restart before the ``pclk`` domain
  decides on the next reset, or it can flag a dropped pass when none was open.
- Stop ``pclk`` during a ``rst_core_n`` or ``rst_fab_n`` pulse, or in the
  80 ``clk_core`` or 64 ``clk_fab`` cycles after it. The ``pclk`` domain must
  see every ``rst_core_n``, and it must finish with the events that a reset
  withdrew before their domain sends events again, or it can acknowledge the
  next ones without taking them.
- Keep the fabric's AXI port out of reset through ``rst_fab_n``. The block
  cannot finish a burst that the reset cut short, and a late response from
  before the reset would be counted against a new burst.
- Hold back write responses. Pass end and the recovery from ``rst_core_n``
  both wait for every burst to be answered.

A clock may stop at any other time, and the block waits for it, except that
``clk_core`` and ``clk_fab`` must run during a ``rst_apb_n`` pulse. If one of
them is stopped through the pulse, an event of its domain that ``EVENTS`` took
just before the stop can be set again, and ``clk_core`` can capture the
configuration while the ``pclk`` side loads it again.

Port budgets
------------

The block assumes these outside delays, counted from the mean clock arrival at
its registers. Every minimum is 0 ps. Inputs are taken as driven by a
BUFx2_ASAP7_75t_R.

.. list-table::
   :header-rows: 1
   :widths: 36 14 16 16 18

   * - ports
     - clock
     - input (ps)
     - output (ps)
     - load (fF)
   * - ``prim_valid``, ``prim_data``
     - clk_core
     - 355
     -
     -
   * - ``prim_ready``
     - clk_core
     -
     - 355
     - 4
   * - ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_bresp``
     - clk_fab
     - 450
     -
     -
   * - other ``axi_*`` outputs
     - clk_fab
     -
     - 500
     - 8
   * - ``apb_*``
     - pclk
     - 5,000
     - 5,000
     - 4

The primitive budget assumes the front end sits next to the west edge. The AXI
budget allows for a farther fabric port. Outputs come from flops next to their
pins, and inputs are registered there, except that ``axi_awready`` and
``axi_wready`` drive load enables inside the block. ``prim_ready``,
``axi_awvalid``, ``axi_wvalid`` and ``apb_pready`` also pass through a gate
with their reset pin after the flop.

Pins
----

Pins stand on the die edge, on the layer whose tracks run across that edge.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - side
     - layer
     - pins
   * - west
     - M4
     - ``prim_valid``, ``prim_ready``, ``prim_data[63:0]``, ``rst_core_n``
   * - east
     - M6
     - all ``axi_*`` pins, over the FIFO macros, then ``clk_fab`` and
       ``rst_fab_n`` just below them
   * - south
     - M5
     - all ``apb_*`` pins, ``pclk``, ``rst_apb_n``, ``scan_clk``,
       ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
   * - south, at the west end
     - M5
     - ``clk_core``, 1 um from the core's southwest corner

The block may be placed mirrored, which swaps the sides above, but not turned
by 90 degrees, since its macros' pins and rails would then cross the track
direction.

Power
-----

``VDD`` and ``VSS`` are the block's M7 straps. Signals inside use M1 to M7.
The chip can route over the block on M8 and M9 only, and connects its grid to
the M7 straps from above.

The sign-off power analysis of the release layout, with the activity of the
``workload`` testbench run at TT, gives the figures below. The activity comes
from a simulation without cell delays, so glitch power is not in them, and
the macro figures rest on the kit's typical-only SRAM views and are
estimates.

.. list-table::
   :header-rows: 1

   * - power at TT (mW)
     - 1.125 GHz
     - 1.25 GHz
   * - standard cells
     - 14.1
     - 15.3
   * - ten macros
     - 63.1
     - 67.2
   * - total
     - 77.2
     - 82.5

These are the record sign-off runs of release 2.1 (*Run 022: release 2.1*).
The standard cells draw about 6.0 and 6.6 mW less than in release 1.4 and
0.14 mW more than in release 2.0, most of it in the clock gates' drivers and
the macro feed repeaters, and the macros the same as in both.
The static IR drop within the block on the worse rail is 2.41% of the supply
at 1.125 GHz and 2.52% (17.6 mV at the typical 0.7 V) at 1.25 GHz, against
its limit of 3% on each rail, measured from the M7 pins. The analysis counts
2 mW for each macro, also an estimate. The drop in the chip's grid up to those
pins adds to it, and the chip's share of the total budget is what remains
after the block's 3%.

Scan
----

The block has 16 scan chains, each from ``scan_in[i]`` to ``scan_out[i]``,
and every flop of the design is on one of them. For shift, ``test_mode`` and
``scan_en`` are driven high and ``scan_clk`` is run at 10 ns. All domains of
the block then run on ``scan_clk``, which enters the three clock trees through
their root muxes. Each chain stays within one clock domain, and the SRAMs are
not scanned.

The register groups that are loaded rarely (the write-out queue's slots, the
combine buffer's tails and tag bins and the FIFO's read-ahead entries) are
clocked through integrated clock gates. Every gate takes ``scan_en`` as its
test enable, so in shift each gate is open and its flops shift with the rest.
Flops behind a gate stand on chains of their own.

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - clock
     - flops each
   * - 0 to 3
     - ``clk_core``
     - free
     - 842 to 845
   * - 4 to 12
     - ``clk_core``
     - behind a gate
     - 872 to 873
   * - 13
     - ``clk_fab``
     - free
     - 517
   * - 14
     - ``clk_fab``
     - behind a gate
     - 512
   * - 15
     - ``pclk``
     - free
     - 483

.. list-table:: Clock gates
   :header-rows: 1

   * - gates
     - domain
     - flops each
     - clocks
   * - ``u_core.u_combine_tails.g_entry[0:63]``
     - ``clk_core``
     - 66
     - a combine tail
   * - ``u_core.u_combine_match.g_tag_group[0:15]``
     - ``clk_core``
     - 44
     - the tag bins of four combine entries
   * - ``u_core.u_line_writeout.g_slot_request[0:23]``
     - ``clk_core``
     - 58
     - a write-out slot's request fields
   * - ``u_core.u_line_writeout.g_slot_data[0:23]``
     - ``clk_core``
     - 64
     - a write-out slot's data
   * - ``u_fifo.g_queue[0:7]``
     - ``clk_fab``
     - 64
     - a FIFO read-ahead entry

Each scan flop inverts. A chain of ``n`` flops gives back its input ``n``
shifts later, inverted when ``n`` is odd. The chains are stitched by location
after placement, and once the clock tree is built each chain is reordered by
its flops' clock arrival in shift, so that few shift hops run into a later
clock. Each chain keeps its first and last flop, so those named in the stitch
report stay, but the order between them is that of the final netlist, which
test generation must read. ``make scan-sim`` shifts a pattern through every
chain of the final netlist.

In shift, the ``clk_fab`` and ``pclk`` branches of ``scan_clk`` are delayed
by buffer chains so that their flops clock close to the ``clk_core`` flops.
On the release layout their mean arrival lies 28.9 and 32.3 ps (``clk_fab``
and ``pclk``) after that of the ``clk_core`` flops at SS, and 2.8 ps after it
at FF. The worst shift hold between two trees is 70.8 ps at SS and 19.3 ps at
FF, against 42.7 and 15.1 ps inside the ``clk_core`` tree (the own clock tree
check, with the router's extraction). FF is the worse corner, and the balance
holds at both.

In functional use ``test_mode`` and ``scan_en`` must be tied low, and
``scan_out`` then stays at 0. The block's constraints cover ``func`` and
``scan_shift`` only. No capture mode is timed, so the gates' enables are not
timed with ``scan_en`` low and ``scan_clk`` running.

Crossings
---------

Every signal between the three functional domains passes one of these
structures, and the sign-off crossing check holds the netlist to the list.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - crossing
     - structure
   * - reset pins
     - each pin enters its own domain through a three-flop synchronizer
   * - write FIFO, ``clk_core`` to ``clk_fab``
     - two two-port macros, written on ``clk_core`` and read on ``clk_fab``,
       with Gray pointers (one set for each macro) through three-flop
       synchronizers and a reset handshake through two-flop synchronizers
   * - configuration, status and events, ``pclk`` to and from the others
     - held buses with a four-phase request and acknowledge
   * - ``rst_core_n`` seen in ``pclk``
     - a synchronizer, which is why ``rst_core_n`` must last three ``pclk``
       periods
   * - count of pass begins, ``clk_core`` to ``pclk``
     - Gray code through a two-flop synchronizer

Inside the block, the constraints hold the data delay of every crossing
between ``clk_core``, ``clk_fab`` and ``pclk`` to one period of the
launching or receiving clock (0.889 or 0.800 ns by grade for ``clk_core``,
1.0 ns for ``clk_fab``). The chip
treats the block's clocks as asynchronous to each other and needs no
constraint between them.

Memory fabric
-------------

The block writes with INCR bursts of one, two or 16 beats of 16 bytes, on
16-byte aligned addresses. It has no ID signals and keeps at most 16 bursts
outstanding. ``axi_wvalid`` can come before ``axi_awvalid`` of the same burst,
so the interconnect must accept write data ahead of its address.
``axi_bready`` is always high, and write responses cannot be held back. Each
burst must get a response, because pass end and the recovery from a reset
wait for them. ``axi_awcache`` and ``axi_awprot`` come from ``AXI_ATTR``.

Software
--------

Each instance needs its own heap, bin table and state log in memory, and
software drives each pass as follows.

1. Program ``HEAP_BASE_LO``, ``HEAP_BASE_HI``, ``HEAP_LINES``,
   ``BINTAB_BASE_LO``, ``BINTAB_BASE_HI``, ``STATELOG_BASE_LO``,
   ``STATELOG_BASE_HI``, ``STATELOG_LINES``, ``AXI_ATTR`` and
   ``IRQ_ENABLE``. The values reach the core within 8 ``pclk`` cycles plus
   12 ``clk_core`` cycles of the last write, and they must be in place before
   the front end sends pass begin. A write during a pass takes effect at the
   next pass begin.
2. Let the front end send pass begin, the primitives and pass end.
3. Wait for ``EVENTS.PASS_DONE`` or ``EVENTS.PASS_DROPPED``, by interrupt or
   by polling. A pass ends with exactly one of them, apart from the cases that
   *Resets* in the interface lists. Once ``PASS_DONE`` is set, every write of
   the pass has been answered and the lists, bin table and state log are
   complete in memory. Clear it by writing 1.
4. Check ``HEAP_OVERFLOW``, ``STATELOG_OVERFLOW``, ``AXI_ERROR`` and
   ``PARITY``, and clear them. After an overflow the pass has completed, but
   lines at or above ``HEAP_LINES`` and records beyond the state log were not
   written. The rasterizer must not follow a link to such a line.
5. On ``PASS_DROPPED``, treat the memory of that pass as undefined. The block
   discards all words up to the next pass begin (``STATUS`` bit 2), and the
   rest of the dropped pass does not set ``PASS_DONE``. Clear the event and
   send the pass again from its pass begin.

A driver may save and restore the whole register map. The writes to the
read-only registers are then ignored without a bus error and set
``EVENTS.RO_WRITE``, which the driver clears by writing 1 to bit 9 once the
restore is done. A driver that must also run on release 1.3 reads ``ID``
first, since release 1.3 answers those writes with ``apb_pslverr``.

The buffers are sized as follows.

- The heap needs 1,344 lines for the first lines of the bins, plus the lines
  that a pass allocates, which ``LINE_COUNT`` reports. ``HEAP_LINES`` has 24 bits,
  the reach of the line number. As an example, a heap of
  65,536 lines (2 MB) holds about 13,000 full-window primitives, each of which
  is written to all 64 4x4 cells.
- The bin table takes 10,752 bytes (1,344 entries of 8 bytes). Its base lies on a
  256-byte boundary (the register holds bits 39:8), because it is written in
  256-byte bursts and no burst may cross a 4 KB boundary.
- The state log takes 32 bytes for each line of ``STATELOG_LINES``, which
  holds four records. ``STATE_COUNT`` reports the records of a pass.

Spare cells
-----------

The layout holds 32 clusters of spare cells for metal-only ECOs, on a 25 um
grid over the standard-cell area. Each cluster has two scan flops
(SDFHx1_ASAP7_75t_R), a clock gate (ICGx1_ASAP7_75t_R), four inverters, two
buffers, three NAND2, three NOR2, two AOI22, two OAI22, an AO22 and an XOR2,
the logic in LVT, and two tie-low cells that hold every input low. Outputs are
open and the flops' clocks are tied low, so the spares take no clock power
and sit in no scan chain. A cell's name is ``spare_x<column>y<line>_<kind>_<n>``
(``spare_x3y1_nand_2``), and *Spare cells* in the specification says how an
ECO connects them and which layers it may touch.

The table gives each cluster's lower-left corner in um. A cluster is 2.7 um
wide and four rows (1.08 um) high. Grid points inside the macro row, its
halos and the FIFO column have none.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - line
     - x0
     - x1
     - x2
     - x3
     - x4
     - x5
     - x6
   * - y5
     - none
     - none
     - none
     - none
     - none
     - none
     - (163.8, 138.5)
   * - y4
     - none
     - none
     - none
     - none
     - (110.4, 113.7)
     - (138.6, 109.6)
     - (163.8, 113.7)
   * - y3
     - (13.6, 88.6)
     - (34.7, 88.6)
     - (63.3, 88.6)
     - (88.9, 88.6)
     - (110.4, 88.6)
     - (138.6, 88.6)
     - (163.8, 88.6)
   * - y2
     - (13.6, 63.5)
     - (34.7, 63.5)
     - (63.3, 63.5)
     - (88.9, 63.5)
     - (110.4, 63.5)
     - (138.6, 63.5)
     - (160.5, 63.5)
   * - y1
     - (13.6, 38.6)
     - (34.7, 38.6)
     - (63.3, 38.6)
     - (88.9, 38.6)
     - (110.4, 38.6)
     - (138.6, 38.6)
     - (160.5, 38.6)
   * - y0
     - (13.6, 13.5)
     - (34.7, 13.5)
     - (63.3, 13.5)
     - (88.9, 13.5)
     - (110.4, 13.5)
     - (138.6, 13.5)
     - (163.8, 13.5)

.. image:: spares.png
   :width: 640
   :alt: Macros of the north row and the FIFO column, the channel mouths
         hatched, and the 32 spare clusters as grey boxes

A spare gate on a tight path costs more than the path has at 0.800 ns. On
the release 2.1 layout one spare gate fits the worst end of the SRAM read
class (+24.0 ps with the spare, and at least that at every SRAM read end)
and of the other paths (+41.7 ps) at 0.800 ns, and no other class. At
0.889 ns every class takes one, the tightest with +45.0 ps (*Run 022:
release 2.1*). The specification's *Spare cells* gives the table of each
class.

Release 1.4 used the spares of cluster x4y0 for ECO 1. Since release 2.0 that
change is part of the RTL, so all 32 clusters are untouched and every input
of a spare is still tied low. ``make check-spares`` holds each of the 736
spare cells to the master, place and orientation of the floorplan.

ECO 1
-----

ECO 1 changed the APB register map. A write to ``ID``, ``STATUS``,
``PRIM_COUNT``, ``LINE_COUNT`` or ``STATE_COUNT`` is ignored and completes
with ``apb_pslverr`` low, and it sets ``EVENTS`` bit 9 (``RO_WRITE``), whose
enable is ``IRQ_ENABLE`` bit 9 and which ``apb_irq`` includes. ``ID`` reads
0x544C_5702. Release 1.4 made the change as a metal-only ECO on release 1.3's
layout, and two of its flops were off the scan chains. Release 2.0 has it in
the RTL: the two bits are ordinary flops on chain 15, and the layout, the
hand-off views in ``build/handoff/`` and every figure in these notes include
it. *Registers* in the interface gives the whole map and what release 1.3
did.

Open
----

Both sign-off runs of release 2.1 pass (*Run 022: release 2.1*). The
sign-off electrical check has its least room on ``scan_en`` at the ``SE``
pin of a combine tails clock gate, 0.2517 ns against the 0.32 ns limit.
The ``test_mode`` net, which release 2.0 left 0.035 ps under its limit,
now reaches the ``clk_core`` root mux at 199.3 ps on the router's
extraction, 37.7% under it. Both nets hold their value in each mode, so
their slew acts only when the mode changes. The block's own check holds
every net to 10% of room under its limits at SS, and the least is 10.47%,
on a clock feed net of a macro (53.7 ps against 60 ps).

Not checked
-----------

- Timing into and out of the SRAMs rests on the kit's typical-only views,
  derated by 10% at SS and FF. Setup and hold at the macro pins, the power of
  the macros and their share of the IR drop are estimates.
- The macros are abstract views with no layout. The GDS holds them as empty
  cells, so DRC and LVS inside them and at their pin edges were not run.
- No capture mode and no at-speed test are timed, and no ATPG was run.
- The reset-to-ready bounds were measured in RTL simulation, whose crossings
  have no delay.
- The Liberty views model ``func`` only. ``scan_shift`` must be timed at the
  chip from the netlist and SPEF. The block keeps +14.7 ps of hold at FF in
  both modes, the worst on the path from ``u_fifo.write_index[0]`` to the
  ``SI`` pin of ``u_apb.u_config_sync.recv_data[145]``, so the chip's flat
  timing, which reads hold inside a block 4 to 6 ps worse, leaves about
  9 ps there.
