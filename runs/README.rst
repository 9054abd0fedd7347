Runs
====

One row for each run that decided something. Setup and hold are the worst
slack over both modes (setup at SS, hold at SS, TT and FF); rows marked
"router" are the router's own timer, the others are the sign-off run's. Area is
standard-cell area without fill. The runs were made on a moving RTL, so the
netlists differ slightly between rows. Figures that touch the SRAMs rest on
their typical-only timing views and are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS (ps)
     - TNS (ps)
     - worst hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - S1 first synthesis, 32 and 64 entries
     - synthesis
     - -170, -246 (estimate before repair)
     - n/a
     - n/a
     - n/a
     - n/a
     - 10,449 / 11,708 with macros
     - `001-combine-depth.rst`
   * - P0 first placement
     - detailed placement
     - +9.7 (clk_core, ideal clocks)
     - 0
     - n/a
     - n/a
     - n/a
     - 8,662, 53.6%
     - `002-placement-and-trial-tree.rst`
   * - T0 trial clock tree
     - stock tree on P0
     - -45.9
     - -683
     - n/a
     - n/a
     - n/a
     - n/a
     - `002-placement-and-trial-tree.rst`
   * - R1 first route
     - detailed route
     - +21.0 (router)
     - 0
     - +10.7 (router)
     - 0
     - 374
     - 8,695, 53.7%
     - `003-first-layouts.rst`
   * - P1 partial sign-off
     - final
     - +30.6
     - 0
     - +9.5
     - 0
     - 0
     - 8,463
     - `003-first-layouts.rst`
   * - P3 partial sign-off
     - final
     - +51.2
     - 0
     - -0.9
     - 0
     - 0
     - 8,591, 53.6%
     - `003-first-layouts.rst`
   * - P4 partial sign-off
     - final
     - +42.5
     - 0
     - -3.4
     - 0
     - 0
     - 8,710
     - `003-first-layouts.rst`
   * - P5 partial sign-off
     - final
     - +31.5
     - 0
     - -8.7
     - 0
     - 0
     - 8,769
     - `003-first-layouts.rst`
   * - F1 full sign-off
     - final
     - +31.5
     - 0
     - +0.3
     - 0
     - 0
     - 8,770
     - `004-full-signoff.rst`
   * - F2 full sign-off
     - final
     - +31.5
     - 0
     - +12.5
     - 0
     - GDS older than DEF
     - 8,769
     - `004-full-signoff.rst`
   * - F3 full sign-off
     - final
     - +23.0
     - 0
     - +12.9
     - 0
     - 0
     - 8,665, 53.9%
     - `004-full-signoff.rst`
   * - F4 release run, clean checkout of db9f0bc
     - final, GDS
     - +23.0
     - 0
     - +12.9
     - 0
     - 0
     - 8,665, 53.9%
     - `005-release-run.rst`
   * - F5 ``make signoff``, clean checkout of 10c488a
     - final, GDS, views
     - +23.0
     - 0
     - +12.9
     - 0
     - 0
     - 8,665, 53.9%
     - `007-make-signoff.rst`
   * - S2 synthesis, line write-out by words
     - synthesis
     - -278 (estimate before repair)
     - n/a
     - n/a
     - n/a
     - n/a
     - 11,694 with macros (6,901 cells)
     - `008-line-write-out-by-words.rst`
