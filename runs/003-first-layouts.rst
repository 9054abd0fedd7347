Run 003: first routed layouts and partial sign-off runs
=======================================================

Each round rebuilt the layout from synthesis (three to four minutes) and ran
the sign-off command's slack, electrical, clocks, placement and routing checks.

R1, the first detailed route, left 374 router violations: every port pin had
Min Area and Width Table errors on M4 and M5, because the pin shapes were
0.032 um wide, a width that the tables do not hold. Pins now take the layer's
width, and every later route had none. Fill also failed for want of SLVT
fillers, which are now placed in all three flavours.

P1 failed two checks::

   clocks fail | slew/func/TT: 103.52 ps (at most 60), u_core.u_combine_tails.g_entry[63].stored_q[28]/CLK; 4224 of 12738 pins over
   electrical fail | port_buffers: 74 ports meet logic with no buffer or pad between

One buffer served each combine entry's 66 flops, which are spread over about
55 x 65 um. Each gate now drives groups of at most ten flops through one
buffer each, the SDCs limit clock-path slew to 60 ps so the tree is built to
that at SS, and placement puts a buffer on every port. Clock slew then read
36.8 ps at TT.

P2 stopped on a syntax error in the extracted parasitics, caused by
backslashes in the gate-buffer net names; names are now letters, digits and
underscores.

P3 left 16 scan_out ports without a buffer (constant in func, so port
buffering passed them over) and hold at -0.9 ps from ``scan_in[5]`` to an SI
pin at FF in scan_shift. Every port that switches in scan shift is now
buffered, and the hold margins went to 10 ps (8 in the ECO).

P4 read hold -3.4 ps, and our clock check found 107 ps of scan_clk skew at SS.
scan_clk is not a clock in func, so the route-stage repair had buffered its
115 um branch to the clk_core mux as data, and that branch arrived 77 ps late.
The tree step now removes the placement's buffers from scan_clk, builds the
root buffer, branch and delay chains itself and holds them with dont_touch.
Two other tries were dropped: moving the SRAM clock buffers one level up broke
clock slew (up to 122 ps) and raised skew to 67 ps, and a tighter skew bound
for the tree builder changed nothing.

P5 read hold -2.4 ps at TT and -8.7 ps at FF from ``scan_in[15]`` to the SI
pin of ``u_apb.apb_irq``, where the router's timer read +13.7 ps: it takes a
different reference register for the port budget and gives the hold buffers
about twice the delay. The ECO stage now reads the sign-off run's extraction
and hold report and puts a delay cell at each end they list; it placed two on
P5's data.

.. list-table::
   :header-rows: 1

   * - run
     - setup (ps)
     - hold (ps)
     - failed checks
   * - P1
     - +30.6
     - +9.5
     - clocks, electrical
   * - P3
     - +51.2
     - -0.9
     - slack, electrical
   * - P4
     - +42.5
     - -3.4
     - slack
   * - P5
     - +31.5
     - -8.7
     - slack
