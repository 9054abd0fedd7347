Run 004: first full sign-off runs
=================================

F1, the first whole run, passed 18 checks. Seven errored before they started::

   gatesim error | final/build : yosys exited with 1: final.v:199956: ERROR: Cannot add cell `\clk_core_trunk_1' because a signal with the same name was already created

A trunk buffer and its net shared a name. The parasitics check also failed on
66 nets whose port-buffer names held brackets. Both naming faults were
mended in the flow, and mutants stood at 25 of 30 (85% needed).

F2 passed 22 checks. DRC and LVS failed because the GDS was older than the
DEF that an ECO rerun had rewritten (7,338 wires missing from the GDS); the
GDS is now always rebuilt with the DEF. Structure listed four constant
address bits and crossings had 320 unlisted crossings, which the sign-off
configuration now lists by scheme (reset, synchronizer, qualified held bus).
The testbench gained checks for the surviving mutants (walker timing of
``prim_ready``, throughput after passes dropped under back-pressure, FIFO
refill at every clock ratio), which brought the draw to 26 of 30 and 16 of 20.

F3 passed 25 checks, and its remaining failures were the configuration items
above, the hit throughput goal (1,024 against 1,000) and the record, which
needs a run with ``--record``.

.. list-table::
   :header-rows: 1

   * - run
     - passed
     - setup (ps)
     - hold (ps)
     - failed
   * - F1
     - 18
     - +31.5
     - +0.3
     - mutants, gatesim, equiv, rtl, structure, crossings, power, ir, parasitics, goals, record
   * - F2
     - 22
     - +31.5
     - +12.5
     - mutants, structure, crossings, drc, lvs, goals, record
   * - F3
     - 25
     - +23.0
     - +12.9
     - structure, crossings, goals, record
