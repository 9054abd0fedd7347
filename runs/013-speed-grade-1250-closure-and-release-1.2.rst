Run 013: speed grade 1250 closed on one layout, and release 1.2
================================================================

Release 1.2 closes speed grade 1250 (``clk_core`` at 0.800 ns) on the same
layout that serves the 1.125 GHz grade. Three changes did it. The grade got
its own functional constraints, and the flow now builds and repairs the one
layout against them. The nets between the primitive ports and the
``prim_ready`` flop are kept out of repair, so the input registers' hold delay
no longer sits ahead of the decode. And the line write-out defers the word
that a missed primitive completes to the line's eviction, so the heaviest miss
stream fits the fab side at 1.25 GHz.

Constraints of the two grades
-----------------------------

``constraints/func.sdc`` and ``constraints/func_1250.sdc`` each set
``core_period`` and source ``constraints/func_shared.sdc``, which holds
everything else and takes the three bounds that follow the period from it.
Read through the sourced file, the two grades' constraints differ in exactly
these lines (``diff`` of the hand-off SDC views at SS, build of commit
393b1f3):

::

   < create_clock -name clk_core -period 800.0000 [get_ports {clk_core}]
   > create_clock -name clk_core -period 889.0000 [get_ports {clk_core}]
   < set_max_delay ... -from [get_clocks {clk_core}] -to [get_clocks {clk_fab}] 800.0000
   > set_max_delay ... -from [get_clocks {clk_core}] -to [get_clocks {clk_fab}] 889.0000
   < set_max_delay ... -from [get_clocks {pclk}] -to [get_clocks {clk_core}] 800.0000
   > set_max_delay ... -from [get_clocks {pclk}] -to [get_clocks {clk_core}] 889.0000
   < set_max_delay ... -from [get_ports {rst_core_n}] 800.0000
   > set_max_delay ... -from [get_ports {rst_core_n}] 889.0000

The views also restate ``rst_core_n``'s bound on the paths to the outputs,
which moves with it. Scan shift has one file for both grades.

The path classes at 0.800 ns
----------------------------

``make report-grade-timing`` now groups the ``clk_core`` endpoints by path
class (the first that matches: the ``prim_ready`` flop, a macro output, a
macro input, the combine match, the tail read and entry encode, the
write-out, the input registers, the rest). On the release 1.1 layout, which
was repaired for 0.889 ns, 539 endpoints missed 0.800 ns. Building the layout
against the grade's constraints removed every class of miss at once, so no
class needed a fix of its own beyond the ``prim_ready`` input below. Figures
are the report's own timing with extracted wires at SS.

.. list-table::
   :header-rows: 1

   * - class
     - release 1.1 layout, failing
     - worst (ps)
     - release 1.2 layout, failing
     - worst (ps)
   * - ``prim_ready`` decode
     - 1
     - -53.5
     - 0
     - +51.4
   * - SRAM read
     - 17
     - -17.7
     - 0
     - +55.2
   * - SRAM write
     - 54
     - -36.6
     - 0
     - +49.1
   * - tag match and hit select
     - 131
     - -41.4
     - 0
     - +38.2
   * - tail read and entry encode
     - 62
     - -27.9
     - 0
     - +17.4
   * - write-out and records
     - 203
     - -47.0
     - 0
     - +29.3
   * - primitive input
     - 5
     - -29.4
     - 0
     - +44.1
   * - other
     - 66
     - -31.1
     - 0
     - +55.3

The release 1.2 column is the released layout (commit 4445604, layout of
b4919a6), whose worst ``clk_core`` path runs from a combine tail into the
entry encoder. The sign-off run of ``jwaneng_tlw_1250`` reads +29.3 ps on the
same path class. The repair at 0.800 ns cost little: the layout of the release 1.1
RTL built against the grade's constraints (commit 0840cbe) had 8,752 um2 of
cells against 8,684 um2, 54.0% utilization, and 3.2% hold-fix area.

The ``prim_ready`` input
------------------------

On the release 1.1 layout the path from ``prim_data`` to the ``prim_ready``
flop missed 0.800 ns by 53.5 ps, and 16 hold buffers stood on the nets
between the primitive ports and that flop, where the repair had put them for
the input registers. The first layout built against the grade's constraints
still had one, a BUFx2 of 29.7 ps between ``prim_data[39]`` and its input
buffer, ahead of the fork::

   355.0  604.3 v input external delay
     2.1  606.4 v prim_data[39] (in)
    29.7  636.1 v hold7185/Y (BUFx2_ASAP7_75t_R)
    32.2  668.3 v input5100/Y (BUFx4f_ASAP7_75t_L)
   ...
   24.3         slack (MET)

The repair stage now finds the nets that lie both in the fan-out of the
primitive ports and in the fan-in of the ``prim_ready`` flop (54 nets on the first layout) and
marks them don't-touch before setup and hold repair. Hold delay for the input
registers then goes behind the fork, onto each register's own branch. The
report lists no hold buffer or delay cell among the decode's 37 cells on the
released layout, and the path has +57.0 ps at 0.800 ns (own report, start
of the data path)::

     355.0  641.4 ^ input external delay
       2.3  643.7 ^ prim_data[49] (in)
      38.2  681.9 ^ input5522/Y (BUFx2_ASAP7_75t_R)
      48.7  730.7 v _75213_/Y (XOR2x2_ASAP7_75t_R)
      36.4  767.1 v _75259_/Y (AO221x1_ASAP7_75t_L)
      47.1  814.1 v _75266_/Y (OR5x1_ASAP7_75t_L)
   ...
      57.0         slack (MET)

The later decode with a skid buffer that the plan held in reserve was not needed, so the RTL's
decode and the eight-cycle argument are unchanged.

Fewer writes per miss
---------------------

The heaviest miss stream made 11 writes of 22 FIFO words per seven
primitives, 1.02 writes and 2.16 words per ns at 1.25 GHz, more than the fab
side takes. A design note for deferred words was read against the
specification before any RTL changed, and the review's six findings are rows
W1 to W6 of *Jwaneng-TLW design review*. The change as built:

- a primitive that misses leaves the word it completes in the line store, and
  the word goes out with the line's next write, in practice its eviction;
- a hit still writes each word as it completes, so the hit workload is as
  before;
- an eviction across byte 16 is one two-beat record of words 1 and 2 (row
  W1), which the AXI master starts with its first beat.

The stream now makes 8 writes of 19 words per seven primitives, 0.75 writes
and 1.89 words per ns at 1.25 GHz. The plan's aim of 1.8 words per ns is out
of reach for any write-out that keeps one header word a write (*Write FIFO and
records*). Bench figures, ``workload`` run in the four-state simulator:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1, 0.889 ns
     - 1.1, 0.800 ns
     - 1.2, 0.889 ns
     - 1.2, 0.800 ns
   * - ``hit_cycles_per_kprim``
     - 1,000
     - 1,000
     - 1,000
     - 1,000
   * - ``miss_cycles_per_kprim``
     - 2,000
     - 2,000
     - 2,000
     - 2,000
   * - ``miss_heavy_cycles_per_kprim``
     - 2,000
     - 2,177
     - 2,000
     - 2,000
   * - the same with ``+heavy_in_step``
     - 2,198
     - 2,346
     - 2,078
     - 2,155

With one-beat records only (commit 321ce83) the heavy stream held 2,000 down
to a period of 0.790 ns. With the two-beat record it holds down to 0.770 ns
(2,004 at 0.765 ns), about 4% in hand at 0.800 ns with the bench's fabric,
which answers within four ``clk_fab`` cycles.

The in-step stream stays open. In the turn that closes every line and in the
turn across byte 16 each primitive needs two W beats, 1,088 beats a turn with
the state lines, and the fab side sends one a nanosecond. That bounds the
stream at about 2,110 and 2,190 cycles less what the queue and FIFO carry
over, whatever the write-out does. ``heavy-in-step-sim`` is a new own check
in ``make signoff`` that runs the stream at both periods and holds it to
2,000. It failed on the release 1.1 RTL (2,198 and 2,346), fails now (2,078
and 2,155), and stands in ``signoff/pending``. Its test feeds it four bad logs.

``writeout-cover-sim`` runs every bench run at both periods with a cover
module bound into the core, and fails if a case of the new write-out never
occurs. On commit 4f37502 every case occurs, the rarest (a victim across byte
16 whose own cell closes from below byte 16) 17 times. Its test feeds it a
log with a case at zero and one with no counts. The combine buffer's Murphi
model now writes lines out by the new rule (*Jwaneng-TLW protocol models*):
1,662,652 states in 50 s with no error, and seven changed copies each stop
with the error they should.

Synthesis put the change at 78 um2 of cells over the release 1.1 RTL, and
the built layout at 8,962 um2 (router's count) against 8,752 um2 for the old
RTL on the same flow, with utilization at 54.8%.

Clock feeds of the macros
-------------------------

The first layout of the new RTL (commit 4f37502) passed the sign-off of
``jwaneng_tlw`` but failed the own clock slew check on 8 pins::

   FAIL func_slow clk_core slew 64.2 ps over 60 ps at clkbuf_u_core_u_line_store_u_line_odd_u_macro_wclk/A
   FAIL func_slow clk_core slew 60.9 ps over 60 ps at clkbuf_u_fifo_u_fifo_1_u_macro_wclk/A

The new RTL placed the combine buffer's flops further east, and the trunk's
tap, which sits at their centroid, moved from (45.7, 60.4) to
(104.8, 81.5) um, so the trunk grew from 102.5 to 182.7 um and the tree
below it changed shape. Each macro clock pin hangs on a level-4 feed net of
its own, and four macros now found their nearest free feed 90 to 110 um
away (line store odd macro: driver at (101.0, 59.7), macro buffers at
(142.7, 110.2)). The wire ahead of their macro buffers slowed the edge, and
it was slowest at FF as well (60.0 ps), which marks wire resistance and not
drive. Placing the macro buffer halfway along instead moved the slow edge
onto the macro pins (66.6 ps, layout in a scratch build). A repeater of the
macro buffer's size halfway along the feed, for every feed whose driver is
more than 60 um from its macro, brought the worst clock pin to 46.5 ps
(commit b4919a6). Seven pins of five macros got one.

.. list-table::
   :header-rows: 1

   * - own check
     - 4f37502
     - b4919a6
   * - worst clock pin slew, SS
     - 64.2 ps (failed)
     - 46.5 ps
   * - ``clk_core`` insertion and skew, SS
     - 324.0 ps, 56.9 ps
     - 323.1 ps, 57.7 ps
   * - router setup at 0.800 ns, hold at FF
     - +16.3 ps, +15.3 ps
     - +17.2 ps, +7.5 ps

The insertion delay now has 27 ps left under its cap of 350 ps, against 88 ps
on release 1.1. The plan's pull of the combine buffer toward the southwest,
which kept the tap near the clock pin, was never an explicit step of the flow,
and this release did not add one.

Sign-off of both grades
-----------------------

Both configurations were run with ``--record`` on the layout of b4919a6 and
the csv was committed as 4445604, the release commit. Both gave SIGNOFF PASS
(28 checks passed; frozen, antenna, rebuilt, levels and faults not
applicable).

.. list-table::
   :header-rows: 1

   * - figure
     - ``jwaneng_tlw`` (0.889 ns)
     - ``jwaneng_tlw_1250`` (0.800 ns)
   * - worst setup, SS
     - +41.9 ps (``axi_wready`` to ``axi_awvalid_q``)
     - +29.3 ps (combine tail to entry encode)
   * - worst hold, FF
     - +6.7 ps
     - +6.7 ps
   * - power, ``workload`` at TT
     - 83.0 mW
     - 88.9 mW
   * - IR drop, worse rail
     - 2.41%
     - 2.52%
   * - coverage, lines and branches
     - 100%, 99.8%
     - 100%, 99.8%
   * - mutants, whole draw and control draw
     - 27 of 30, 16 of 20
     - 26 of 30, 16 of 20
   * - placed cells, cell area, utilization
     - 54,133, 8,932 um2, 54.9%
     - same layout

The worst ``clk_core`` paths of the grade run from the combine tails through
the tail select into the entry encoder, one cycle as the plan has it. The
first ``clk_core`` path of the grade's setup report at SS (release run, ns)::

   0.4539 ^ u_core.u_combine_tails.g_entry[1].stored_q[5]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   0.5058 ^ _47102_/Y (OA22x2_ASAP7_75t_L)
   ...
   0.9411 ^ _64615_/Y (AND2x6_ASAP7_75t_L)
   0.9754 ^ u_core.u_entry_encode.bytes_q[12]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
  -0.0270    clock uncertainty
  -0.0282    library setup time
   1.0050    data required time
   0.0297    slack (MET)

At 0.800 ns the mutant draw loses one catch: mutant 30 (``rtl/tlw_fifo.sv``
line 54, bit 0 of the core's synchronized issue pointer stuck at 1 in its
Gray decode) survives, where the 0.889 ns bench catches it. The testbench is
held in the lock for the grade, so it gets no new case in this release.

Release run
-----------

``make signoff`` on a clean clone of 4445604 at eight threads rebuilt the
layout to the same DEF and ran both sign-off runs, each in its own folder,
and then the own checks:

::

   SIGNOFF PASS jwaneng_tlw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS jwaneng_tlw_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   CHECK PASS for the other 21 own checks and tests of make signoff
   CHECK OPEN heavy-in-step-sim (listed in signoff/pending, exit 2)

The ``record`` check passed in both, against the csv of the ``--record``
runs. ``signoff run --release`` on that build then passed for both
configurations (release true in both reports). The sign-off of ``jwaneng_tlw`` notes
that the design's flow constraints are ``constraints/func_1250.sdc``, which
its own ``func`` mode does not list: the layout is built to the faster grade
by design. CI (``.ci/run`` with only ``PATH`` and an empty ``HOME``) passed on
4445604 in 648 s.

What was not run or stays open
------------------------------

- The in-step heavy stream, as above.
- Repair put a buffer (``wire6028``, BUFx12f in RVT) into the ``clk_core``
  trunk between its first two trunk buffers on the release 1.2 layout. The
  clock checks and the insertion limit pass with it, and it was left as it
  is.
- The margin of the heavy stream was measured only with the bench's fabric.
