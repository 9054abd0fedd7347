Run 002: first placement and the trial clock tree
=================================================

The first placement of the full RTL (45,120 synthesized cells, core
174.204 x 145.26 um derived from that synthesis) reached 48,991 placed cells
(12,904 SDFH flops, 64 clock gates) and 2,331 taps at 53.6% utilization. The
plan's 164 x 137 um core would have read about 63% with this RTL, so the
outline follows the synthesis, as the derivation at the top of the floorplan
script shows.

Timing at SS after placement, ideal clocks, before repair::

   group          worst_ps       tns_ps  failing
   clk_core            9.7          0.0        0
   clk_fab            95.0          0.0        0
   pclk             3964.3          0.0        0
   path_delay        345.9          0.0        0

The worst clk_core paths ran from the flush step counter to the tile tables'
address pins (16 levels) and from the S5 entry to the reservation counters
(20 levels). On earlier RTL the second was -4.9 ps and the flush to the table
write data -81 ps; both were fixed in the RTL (registered victim tail, dump
headers and line count) before this run.

The trial tree with the stock tree builder missed the insertion budget:

.. list-table::
   :header-rows: 1

   * - part
     - trial (ps)
     - budget (ps)
   * - pin to root mux
     - 142.3
     -
   * - root mux
     - 36.1
     - 45
   * - trunk
     - 0
     - 120
   * - tree to the latest flop
     - 223.6
     - 185
   * - insertion, latest flop
     - 402
     - 350

The builder had put its root buffers ahead of the mux, so no trunk was built,
and clk_core skew was 82 ps. With the tree and no repair, clk_core read
-45.9 ps (TNS -683 ps, 72 endpoints). This decided the clock structure of
run 003: a trunk of our own from the root mux at the pin to a tap at the
combine buffer, and the tree builder only below the tap.
