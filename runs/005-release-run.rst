Run 005: release run from a clean checkout
==========================================

We cloned commit db9f0bc into an empty folder, ran ``make layout`` (synthesis
to GDS and the hand-off views at eight threads, about nine minutes) and then
the whole sign-off run with ``--record``, which wrote ``runs/signoff.csv``.
The own checks of ``make signoff`` ran afterwards on the same layout.

Sign-off passed 27 checks and failed one::

   FAIL  goals        1 of 2 items passed, 0 s
           fail bench_hit_cycles_per_kprim: 1024 (at most 1000)
   SIGNOFF FAIL jwaneng_tlw (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

That checkout did not yet list the goal in ``signoff/pending``; later commits
list it. No whole run was made on the later commits. Some lines of the passing
checks::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    8 of 8 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        6 of 6 items passed
           note: the power of fakeregfile_128x64, fakeram_256x64, fakeram7_128x64, fakeregfile_64x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS (func)
     - +23.0 ps
   * - hold slack, worst of SS, TT, FF in both modes
     - +12.9 ps (FF)
   * - clk_core insertion at SS, final layout (own check)
     - 270.7 ps
   * - skew at SS: clk_core, clk_fab, pclk, scan_clk (own check)
     - 37.3, 12.4, 4.5, 50.4 ps
   * - worst clock-tree pin slew at SS (own check)
     - 47.2 ps against 60
   * - utilization
     - 53.9%
   * - hold buffers and delay cells (own report)
     - 2.86% of standard-cell area
   * - IR drop
     - 2.41%
   * - power (workload, TT)
     - 81.9 mW
   * - placed cells
     - 50,917
   * - coverage, lines and branches
     - 99.8%, 99.2%
   * - mutants, all and control
     - 26 of 30, 16 of 20

Own checks: floorplan (with the deeper chain trace of the next commit), clock
tree, clock slew, utilization and SLVT share, the hold-fix report, the scan
shift run through all 16 chains and the bad cases of each passed. The
four-state reset run passed on the RTL and failed on the netlist (the FIFO's
unreset handshake state stays unknown), and the bench in the four-state
simulator failed on assertions that meet the same unknown values. Both stand in
``signoff/pending``. Timing, power and IR figures that touch the SRAMs rest on
their typical-only views and are estimates.
