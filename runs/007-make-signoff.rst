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

Worst paths of the release layout
---------------------------------

Runs 005 and 007 quoted no path. We rebuilt the same RTL and scripts at commit
0ba6995 (only documents and the locked limits differ from 10c488a) with
``make layout`` at eight threads and ran ``signoff run --only slack`` on it.
The figures came out equal to run 007 (setup +23.0 ps, hold +12.9 ps), so the
paths below are those of the release layout. They are read from the sign-off
timing reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``).

.. list-table:: Three worst setup paths, SS, ``func``
   :header-rows: 1
   :widths: 24 28 10 38

   * - start point
     - end point
     - slack (ps)
     - main stages
   * - ``prim_data[39]`` (input, 355 ps after the mean arrival)
     - ``u_core.u_prim_in.ready_q``
     - +23.0
     - four hold buffers on the input (150 ps), then the walker decode into
       the ``prim_ready`` flop: XNOR2, AND4, OAI21, OR3, OA33, INV. Data
       arrives at 1,022.8 ps against 1,045.8 ps required
   * - ``axi_wready`` (input, 450 ps)
     - ``u_axi.axi_awvalid_q``
     - +29.9
     - input buffer, NOR2, OR3, AO331, then the load enable fanning out to
       the AW and W output registers through two rebuffers and AO32
   * - ``u_core.prims_q[0]``
     - ``u_core.prims_q[30]``
     - +34.3
     - the 32-bit primitive counter's carry chain: OR3, seven AND3/AND4
       stages, then OR2, OR4, OR5 and four NAND2/NOR2 stages into AO32

.. list-table:: Worst hold path at FF in each mode
   :header-rows: 1
   :widths: 14 30 26 10 20

   * - mode
     - start point
     - end point
     - slack (ps)
     - main stages
   * - ``func``
     - ``u_fifo.g_fab_sync[0].u_commit_sync.later_stages[0][4]``
     - ``u_fifo.issue_gray[1][5]`` (scan input)
     - +12.9
     - a scan hop between neighbours on ``clk_fab``: QN straight to SI,
       33 ps of data against 15 ps of clock skew plus 8 ps uncertainty
   * - ``scan_shift``
     - the same scan hop
     - the same
     - +12.9
     - both flops hang below the ``clk_fab`` mux, reached from ``scan_clk``
       through the root buffer and eleven BUFx2 delay stages, so the skew
       between them, and the slack, equal the ``func`` figures

The worst setup path is the admission decode behind a primitive input. Its
four hold buffers are needed because the input's minimum delay is 0 ps
against a clock that arrives 258 ps late at the ``prim_ready`` flop, and the
23 ps left is the margin of the whole block. The worst hold path is a scan
hop, and the flow's hold repair left it at its margin.

A fault of this run was found later. The ECO stage read the sign-off run's
extraction from ``build/signoff`` whenever it was there, and its inputs are
tracked by content, so the first own check after the sign-off run rebuilt the
ECO and the final layout from the new files. The own checks, and the views,
therefore judged a second layout that the sign-off run never read (in a later
run of the same flow the hold cells went from 3,229 to 3,240). The ECO now
takes the sign-off run's extraction only when ``ECO_PARASITICS`` names it for a
round of its own, so ``make signoff`` judges one layout throughout.
