# Jwaneng-TLW

Jwaneng-TLW is the hierarchical tile list writer of a tile-based mobile GPU's
binning pipe. It takes primitives from the geometry front end on `clk_core`,
writes each one as a stamp delta into the tile list of the bin that bounds it
(tile, 2x2 or 4x4 level), and sends finished lines, a bin table and a state
log to memory through a 128-bit AXI4 write master on `clk_fab` (1.0 GHz).
Software programs it over APB on `pclk`. The block is one flat level,
`jwaneng_tlw`, built on ASAP7 with 49,041 placed cells and ten SRAM macros,
in two modes (`func` and `scan_shift`). One layout serves two speed grades:
`clk_core` at 1.125 GHz (0.889 ns, configuration `jwaneng_tlw`) and at
1.25 GHz (0.800 ns, speed grade 1250, configuration `jwaneng_tlw_1250`), and
it carries spare cells for metal-only ECOs.

Release 2.0 is a new layout of the RTL with ECO 1 folded in (a write to a
read-only register raises the event `RO_WRITE` instead of a bus error, `ID`
0x544C_5702). Its job is power: clock gates on the write-out slots, the
FIFO's read-ahead queue and the tag bins bring the standard-cell power 30.5%
under release 1.4 at 0.889 ns and 30.8% at 0.800 ns, with the macros' power
and the workload held to the starting layout's. Release 1.4 (release 1.3's
layout with ECO 1 in metal) is built and signed off from commit c6ac634 with
that release's lock set.

![Final layout](doc/layout.png)

## Targets and results

Release 2.0 is commit a26cfb0. Its figures come from the sign-off runs of
both grades on the layout of that commit (recorded in `runs/signoff.csv`,
*Run 020: release 2.0* in `runs/`), which `make signoff` on a clean checkout
repeats. Figures that touch the SRAMs (their timing, power and IR drop) rest
on the kit's typical-only SRAM views and are estimates. Where a figure does
not depend on the clock, the layout's one figure is given once.

| target | specification | 1.125 GHz (0.889 ns) | speed grade 1250 (0.800 ns) | judged by |
|---|---|---|---|---|
| standard-cell power, workload at TT (`power_mw - macro_power_mw`) | at most 17.1 / 18.6 mW (15% under release 1.4's 20.1 / 21.9) | 13.974 mW (release 1.4: 20.098) | 15.164 mW (release 1.4: 21.917) | sign-off goals |
| macro power | at most the starting layout's 63.123089 / 67.173034 mW | 63.122926 mW | 67.172869 mW | sign-off goals |
| workload | equal to the starting layout's | 36,675.811 ns | 34,565.811 ns | sign-off goals |
| setup at SS 0.63 V 100 C, 27 ps uncertainty on clk_core | slack >= 0 | +28.6 ps (a `clk_fab` input path, `axi_wready`; `clk_core` +122.6 ps) | +28.6 ps (`clk_core` +33.6 ps) | sign-off slack, both modes |
| hold at SS and FF 0.77 V 0 C, both modes, 8 ps uncertainty | slack >= 0; +10 ps at FF for the chip's flat timing | +13.9 ps at FF in `func` and in `scan_shift` | same | sign-off slack |
| port budgets (prim 355 ps, AXI 450/500 ps, APB 5 ns) | as specified | met, clk_core port skew 6.9 ps | met | sign-off sdc, slack, clocks |
| clock gate enables | setup met after the tree stage at 0.800 ns | +54.0 ps after the tree stage, +55.3 ps routed (own timer) | same layout | own reports (report-gate-enables, report-gate-slack) |
| clock skew per domain | <= 80 ps | 40.5 / 31.0 / 3.4 ps (clk_core / clk_fab / pclk) at SS, scan_clk 62.4 ps | same layout | own check |
| insertion delay, clk_core and clk_fab | <= 350 ps, aim 300 ps for clk_core | 287.4 / 165.2 ps at SS, 203.3 / 109.1 ps at FF | same layout | own check |
| clock-tree pin slew (SDC limit) | <= 60 ps | 45.6 ps at SS, 38.2 ps at FF | same layout | own check |
| spare cells | a cluster within about 25 um of every cell | 32 clusters, all 736 cells as the floorplan placed them | same layout | floorplan stage, own check (check-spares) |
| hold buffers and delay cells | < 8% of cell area | 4.76% | same layout | own hold-fix report |
| SLVT cells | <= 28% | 3.07% (clock network only) | same layout | own check |
| utilization | 54% +/- 2 points | 54.0% | same layout | sign-off and own check |
| outline | 1.2:1 wide, die at most 26,000 um2 | core 174.204 x 145.26 um (1.20:1), die 176.364 x 147.42 um (25,999.6 um2) | same layout | sign-off placement and goals |
| signal layers | M1 to M7 | M2 to M7 used, none above | same layout | sign-off routing |
| power with the workload run at TT | (estimate, no limit) | 77.1 mW (63.1 mW in the macros) | 82.3 mW (67.2 mW in the macros) | sign-off power |
| static IR drop per rail, 2 mW per macro | <= 3% | 2.41% | 2.52% | sign-off ir (estimate) |
| hit throughput | <= 1,000 cycles per 1,000 primitives | 1,000 | 1,000 | sign-off bench figure |
| miss throughput | <= 2,000 cycles per 1,000 primitives | 2,000 | 2,000 | sign-off bench figure |
| heaviest miss stream | <= 2,000 cycles per 1,000 primitives | 2,000 | 2,000 | sign-off bench figure |
| the same stream with every bin in step | <= 2,000 (own check) | 2,078, open | 2,155, open | own check (heavy-in-step-sim) |
| placed instances | about 50,000 | 49,041 | same layout | sign-off placement |
| DRC, LVS, routing | clean | 0 violations | same layout | sign-off drc, lvs, routing |
| coverage | >= 90% lines and branches | 100.0% / 99.8% | 100.0% / 99.8% | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | 27 of 30, 18 of 20 | sign-off mutants |
| no control output unknown after reset | four-state runs pass | pass on the RTL and its netlist | same RTL | own checks (reset-x-sim, sim-four-state) |
| crossings with a random extra cycle per bit | runs pass | pass at 0.889 and 0.800 ns | pass | own check (sync-latency-sim) |

## Status

Release 2.0 is signed off at both grades on one layout. The `--record`
runs of a26cfb0's layout and `make signoff` on a clean checkout of a26cfb0
gave SIGNOFF PASS for `jwaneng_tlw` and for `jwaneng_tlw_1250`, with the
power goals, and `signoff run --release` passed for each on that build. CI
(`.ci/run`, with only `PATH` and an empty `HOME`) passed on a26cfb0 in
803 s. In that run every own check passed but the listed in-step heavy stream (`heavy-in-step-sim`, 2,078 and 2,155), and it wrote this layout's digest to `eco/base.sha256`; it took 2 h 16 min. Run 020 gives the release run's lines.

The power comes from clock gates in the RTL, behind `tlw_clock_gate` with
`scan_en` as test enable: one for each of the 24 write-out slots' request
fields and data, one for each of the FIFO's eight read-ahead entries, and one
for each four tag bins. Together they save 4.5 mW at 0.889 ns
(`make report-gates`, run 020). The scan chains keep gated and free flops
apart and are reordered by clock arrival at the tree stage, which keeps the
hold-fix cells where they were. *Power* in the specification gives the
breakdown, the gates and the levers that were tried and not taken (the
ICGx5 tree of run 018 and the size stage of run 019).

Open, and known weaknesses that no sign-off bar measures:

- The heaviest miss stream with every bin in the same step of its line takes
  2,078 cycles per 1,000 primitives at 0.889 ns and 2,155 at
  0.800 ns against 2,000. Two of its seven turns need two W beats a
  primitive, and the fab side sends one a nanosecond, so no write-out reaches
  2,000 there. The own check `heavy-in-step-sim` fails and is listed in
  `signoff/pending`.
- At 0.800 ns the SRAM read class of `clk_core` paths no longer takes a spare
  gate: its worst end, the tail tables' parity flop `u_core.ev_parity`, lies
  16.5 um from the nearest spare cluster on the new placement, and the gate
  with its detour costs 67.7 ps against 41.3 ps of slack. Release 1.4's SRAM
  read and "other" classes both took one; "other" still does (+7.4 ps), and
  at 0.889 ns every class does (*Spare cells* in the specification). The
  clock tree of run 018 kept the SRAM read class, but its layout raised the
  macro power over the starting layout's, which the goals forbid.
- Two margins of release 1.4 are not kept. Setup of the worst `clk_fab` path
  (`axi_wready` into the AXI master) is +28.6 ps against +32.7 ps, and the
  paths into the SRAMs read +126.7 and +48.5 ps against +131.4 and +53.6 ps
  (estimates on the macros' typical views). `clk_core` gained (+33.6 ps at
  0.800 ns against +19.9 ps), and hold at FF reaches the 10 ps aim in both
  modes (+13.9 ps; release 1.4 left 9.995 ps in `scan_shift`).
- The `test_mode` net reaches the `clk_core` root mux (`u_clk_core_mux.u_mux/B2`)
  with a 0.319965 ns edge at SS against the 0.32 ns limit: it passes with
  0.035 ps to spare after the ECO stage's repair of that net.
- The nets from each clock gate to its gate buffers are not read by the own
  clock slew check, which stops at the gates; on the combine tails' gates they
  reach about 200 ps at SS (run 018). The registers behind them are within the
  60 ps limit.
- The plan's aim of 1.8 FIFO words per ns for the heaviest stream at
  1.25 GHz is not met: it makes 1.89, the least that one header word a write
  allows. Its goal of 2,000 cycles holds with about 4% in hand with the
  bench's fabric, which answers within four `clk_fab` cycles.
- Mutants: the survivors are 11, 16 and 19 of the whole draw at both grades,
  96, 109 and 111 of the control draw at 0.889 ns and 109 and 111 at
  0.800 ns. They are the mutations of release 1.4's survivors (11, 16, 19,
  95, 107 and 109) under new numbers, and keep the arguments of the earlier
  run records; none is proved on the whole design. 96 and its twin 99 are
  the FIFO pair that `make formal-core-takes-gated` shows cannot reach the
  ports. No mutant holds a new clock gate's enable high in these draws.
- The metal-only ECO procedure in `eco/` was last run for ECO 1 on release
  1.3's layout (run 016), and replayed there with the generic scripts to a
  byte-identical DEF. No ECO exists on release 2.0, so it was not run on this
  layout; the release run records this layout's digest in `eco/base.sha256`
  for the next change.
- The SRAMs are the kit's abstract views with no layout, so their timing is
  an estimate and their inside is not checked by DRC or LVS.

## Tools

The sign-off command `signoff` is required: it judges every result, and
`signoff/jwaneng_tlw.toml` and `signoff/jwaneng_tlw_1250.toml` configure it.
The team's synthesis, place and route, simulation and equivalence tools are
named, with their versions and the step each one runs, in `tools/README.rst`;
their command lines stand only in `tools/`. Verilator, OpenROAD and KLayout
run the bench, the pictures, the view read-back and the GDS merge. The
protocol models need the `rumur` package (`make model`), and the FIFO proof
needs SymbiYosys with Yices (`make formal-core-takes-gated`).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: function checks of both grades, flow through placement with its checks, early constraint run, equivalence of the placed netlist |
| `make sim` | the fourteen testbench runs (the register map's run among them) and the parity run on the RTL |
| `make place` | synthesis, floorplan, power grid, scan and placement |
| `make metal-eco ECO=name` | a metal-only ECO on the released layout: the patched RTL and bench, their synthesis with the released script, and the ECO layout, from the files that `eco/README.rst` lists |
| `make signoff` | the layout to GDS, both grades' sign-off runs, the own checks, and the digest of the final DEF and netlist in `eco/base.sha256`, which the next metal-only ECO starts from |
| `make report-eco-paths ECO=name` | setup and hold through each of the ECO's changed nets, a report |
| `make report-grade-timing` | worst setup paths of the final layout under each grade's constraints, by path class, with the spare-fit table, a report |
| `make report-gate-enables`, `make report-gate-slack` | setup of every clock gate's enable at 0.800 ns after the tree stage and on the final layout, and each gate family's enable slack in a finished sign-off run (`GATE_RUN`), reports; `make test-report-gate-slack` is the latter's bad case |
| `make check-spares`, `make test-check-spares` | every spare cell of the final layout against the floorplan's, master, place and orientation, and its bad case |
| `make report-power`, `make test-report-power` | standard-cell power of a finished sign-off run (`POWER_RUN`, `POWER_NETLIST`) by cell class, unit and register group with each group's enable duty, a report in `build/power/`, and its bad cases (a short power-table row, a netlist missing an instance) |
| `make report-gates`, `make test-report-gates` | power of each clock gate family and each gate (gate cell, gate buffers and flops) in a finished gated run (`POWER_RUN`, `POWER_NETLIST`) against the same register bits in the run before gating (`BEFORE_RUN`), with each gate's enable duty and, from `GATE_ENABLES`, its enable slack at 0.800 ns, a report in `build/power/`. `GATE_FAMILIES` lists the families the gated run has. The bad cases are a flop missing behind its gate, a bit missing before gating, a family with gates left out of the list, and an enable report without one gate |
| `make report-clock-power`, `make report-clock-power-tree` | power of the clock networks at TT on the final layout or behind the tree's repair, by part of the tree, level and leaf net, with each clock gate's enable at the rate of a sign-off run's workload (`POWER_RUN`), a report in the build's reports |
| `make handoff` | GDS, LEF, netlist, Liberty and SPEF at SS and FF, the SDC of each mode and grade, and the hold-fix report in `build/handoff/` |
| `make picture` | the layout picture above |
| `make eco-picture ECO=name` | the ECO's nets over its cells, in `doc/name.png` |
| `make spare-picture` | the spare map of the integration notes |
| `make formal-core-takes-gated` | the proof that the FIFO mutants drawn as 96 and 99 cannot reach the ports, on the gated FIFO (`make formal-core-takes`, the bench's own job file, lists no clock gate and no longer elaborates) |
| `make model` | the Murphi models of the combine buffer and the FIFO reset handshake |

Results land under `build/`. The specification is in `doc/` (start with
*Jwaneng-TLW specification* and *Jwaneng-TLW interface*), the runs that
decided something are recorded in `runs/`, and open items stand in
`signoff/pending`.
