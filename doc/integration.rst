Jwaneng-TLW integration notes
=============================

Jwaneng-TLW is delivered as one hardened block, ``jwaneng_tlw``, which the GPU
instantiates twice, once for each geometry pipe. The two instances are
independent. Each has its own clock branches, resets, APB window, interrupt
and memory buffers, and no signal runs between them. The outline was fixed at
RTL freeze from the release layout at 54% utilization: the die is 176.364 by
147.42 um (25,999.6 um2) and the core inside it 174.204 by 145.26 um, with a
1.08 um margin on each side. The LEF view gives the exact outline.

Port behaviour and registers are specified in *Jwaneng-TLW interface*, and the
design itself in *Jwaneng-TLW specification*. These notes cover what the chip
must provide and what it gets.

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
       ``jwaneng_tlw_scan_shift_SS.sdc``, ``jwaneng_tlw_scan_shift_FF.sdc``
     - constraints of each mode at each corner, on the block's ports only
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
between SS and FF. Where a reset pin's bound reaches an output, it carries a
bound of its own for those outputs, which keeps the same absolute time as the
block's constraints.

``make check-views``, part of ``make signoff``, reads the views back. It
times the flat netlist with its SPEF under the block's constraints and under
each SDC view, places the LEF and Liberty views as a macro in an empty top of
the block's outline, and compares the worst setup and hold slack of every
port with a budget, and the clock pins' insertion. A Liberty view may read at
most 5 ps more slack than the flat block and at most 20 ps less, and an SDC
view may move a slack by at most 2 ps.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - pin
     - period
     - what the chip provides
   * - clk_core
     - 0.889 ns
     - GPU clock generator, into the southwest corner. The block uses at most
       350 ps of insertion delay at the slow corner, with 80 ps of skew.
   * - clk_fab
     - 1.0 ns
     - memory fabric clock, asynchronous to ``clk_core``, east edge. Same
       insertion and skew limits.
   * - pclk
     - 10 ns
     - APB clock, asynchronous to both, south edge
   * - scan_clk
     - 10 ns
     - scan shift clock, used only while ``test_mode`` is high, south edge

The three resets (``rst_core_n``, ``rst_fab_n``, ``rst_apb_n``) are active low
and may be asserted asynchronously. They may be asserted and released in any
order, alone or together. Each one must stay low for at least its minimum time
as given in *Resets* of the interface (40 ``clk_core`` cycles, 8 ``clk_fab``
cycles and 4 ``pclk`` cycles), and its clock must run meanwhile, because each
domain resets synchronously behind a three-flop synchronizer. ``pclk`` must
also run through a ``rst_core_n`` pulse, because the ``pclk`` side is what
flags a pass dropped by that reset.

After ``rst_core_n`` or ``rst_fab_n``, ``prim_ready`` rises only once both
sides of the write FIFO are out of reset and aligned. ``clk_fab`` must run and
the fabric must answer outstanding writes for this to happen within the
interface's 400 cycles.

The AXI fabric port should be reset together with ``rst_fab_n``. The block
cannot finish a burst while its ``clk_fab`` domain is in reset. A port that
stays out of reset would be left with a partial burst.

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

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - side
     - pins
   * - west
     - ``prim_valid``, ``prim_ready``, ``prim_data[63:0]``, ``rst_core_n``
   * - east
     - all ``axi_*`` pins on M6, ``clk_fab``, ``rst_fab_n``
   * - south
     - all ``apb_*`` pins, ``pclk``, ``rst_apb_n``, ``scan_clk``,
       ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
   * - southwest corner
     - ``clk_core``

The block may be placed mirrored, which swaps the sides above, but not turned
by 90 degrees, since its macros' pins and rails would then cross the track
direction.

Power
-----

``VDD`` and ``VSS`` are the block's M7 straps. Signals inside use M1 to M7.
The chip can route over the block on M8 and M9 only, and connects its grid to
the M7 straps from above.

The block keeps its own static IR drop within 3% of the supply on each rail,
measured from its M7 pins. That is 21 mV at the typical 0.7 V. The drop in the
chip's grid up to those pins adds to it, and the chip's share of the total
budget is what remains after the block's 3%. The block's analysis counts 2 mW
for each of its ten macros, which is an estimate.

Scan
----

The block has 16 scan chains, each from ``scan_in[i]`` to ``scan_out[i]``.
For shift, ``test_mode`` and ``scan_en`` are driven high and ``scan_clk`` is
run at 10 ns. All domains of the block then run on ``scan_clk``. Each chain
stays within one clock domain, and the SRAMs are not scanned.

Each scan flop inverts. A chain of ``n`` flops gives back its input ``n``
shifts later, inverted when ``n`` is odd. The chain lengths follow from the
stitched netlist.

In functional use ``test_mode`` and ``scan_en`` must be tied low, and
``scan_out`` then stays at 0. The block's constraints cover ``func`` and
``scan_shift`` only. No capture mode is timed.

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
   ``IRQ_ENABLE``. The values reach the core within 12 ``pclk`` cycles, and
   they must be in place before the front end sends pass begin. A write during
   a pass takes effect at the next pass begin.
2. Let the front end send pass begin, the primitives and pass end.
3. Wait for ``EVENTS.PASS_DONE``, by interrupt or by polling. Once it is set,
   every write of the pass has been answered and the lists, bin table and state
   log are complete in memory. Clear it by writing 1.
4. Check ``HEAP_OVERFLOW``, ``STATELOG_OVERFLOW``, ``AXI_ERROR`` and
   ``PARITY``, and clear them. After an overflow the pass has completed, but
   lines at or above ``HEAP_LINES`` and records beyond the state log were not
   written. The rasterizer must not follow a link to such a line.
5. On ``PASS_DROPPED``, treat the memory of that pass as undefined. The block
   discards all words up to the next pass begin (``STATUS`` bit 2), and the
   rest of the dropped pass does not set ``PASS_DONE``. Clear the event and
   send the pass again from its pass begin.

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
