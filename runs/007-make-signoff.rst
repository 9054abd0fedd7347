Run 007: make signoff from a clean checkout
===========================================

We cloned commit 10c488a (the frozen RTL, the folded macro models and the
deeper chain trace of the floorplan check) into an empty folder and ran
``make signoff`` at eight threads. It rebuilt everything from synthesis to GDS
and the views, ran the whole sign-off and then every own check, in 15 minutes
54 seconds, and exited 0::

   OPEN  goals        1 of 2 items passed, 0 s
           fail bench_hit_cycles_per_kprim: 1024 (at most 1000) [open: ...]
   SIGNOFF OPEN jwaneng_tlw (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults
   CHECK PASS check-floorplan
   CHECK PASS check-clock-tree
   CHECK PASS check-clock-slew
   CHECK PASS check-utilization
   CHECK PASS report-hold-fix
   CHECK PASS test-signoff-scripts
   CHECK PASS scan-sim
   CHECK PASS test-scan-sim
   CHECK OPEN reset-x-sim (listed in signoff/pending, exit 2)
   CHECK PASS test-reset-x-sim
   CHECK OPEN sim-four-state (listed in signoff/pending, exit 2)

Its figures (setup +23.0 ps, hold +12.9 ps, skew 41.6 ps, utilization 53.88%,
50,917 placed cells, IR drop 2.41%, power 81.9 mW, insertion 270.7 ps, hold-fix
cells 2.86%) and its record equal those of run 005, so the layout repeats
exactly at a fixed thread count. Gate-level simulation also passed with the
folded macro models. The two open own checks and the
goal are the items of ``signoff/pending``.
