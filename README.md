# Jwaneng-TLW

Jwaneng-TLW is the hierarchical tile list writer of a tile-based mobile GPU's
binning pipe. It takes primitives from the geometry front end on `clk_core`,
writes each one as a stamp delta into the tile list of the bin that bounds it
(tile, 2x2 or 4x4 level), and sends finished lines, a bin table and a state
log to memory through a 128-bit AXI4 write master on `clk_fab` (1.0 GHz).
Software programs it over APB on `pclk`. The block is one flat level,
`jwaneng_tlw`, built on ASAP7 with 46,913 placed cells and ten SRAM macros,
in two modes (`func` and `scan_shift`). One layout serves two speed grades:
`clk_core` at 1.125 GHz (0.889 ns, configuration `jwaneng_tlw`) and at
1.25 GHz (0.800 ns, speed grade 1250, configuration `jwaneng_tlw_1250`), and
it carries spare cells for metal-only ECOs.

Release 2.1 is release 2.0's RTL and bench laid out again for hand-off. It
fixes five weaknesses of release 2.0 that no sign-off bar measured or that
passed by too little: the nets from each clock gate to its buffers now meet
the 60 ps clock slew limit (up to 200 ps before, at SS), every net keeps 10%
of room under its slew and capacitance limits (the `test_mode` net had
0.035 ps), the SRAM read and "other" path classes each take a spare gate at
0.800 ns again, the worst `clk_fab` input path is back above release 1.4's
margin, and two surviving mutants now fail a test. Release 2.0 is built and
signed off from commit a26cfb0 (its layout's digest is in b36a480) with that
release's lock set, and release 1.4 from c6ac634.

![Final layout](doc/layout.png)

## Targets and results

Release 2.1 is commit c154291. Its figures come from the sign-off runs of
both grades on the layout of that commit (recorded in `runs/signoff.csv`,
*Run 022: release 2.1* in `runs/`), which `make signoff` on a clean checkout
repeats; release 2.0's figures stand in parentheses. Figures that touch the
SRAMs (their timing, power and IR drop) rest on the kit's typical-only SRAM
views and are estimates. Where a figure does not depend on the clock, the
layout's one figure is given once.

| target | specification | 1.125 GHz (0.889 ns) | speed grade 1250 (0.800 ns) | judged by |
|---|---|---|---|---|
| standard-cell power, workload at TT (`power_mw - macro_power_mw`) | at most 17.1 / 18.6 mW; release 2.0's plus 0.3 mW (14.27 / 15.46) | 14.115 mW (13.974) | 15.309 mW (15.164) | sign-off goals |
| macro power | at most release 2.0's plus 0.01 mW (63.133 / 67.183) | 63.123226 mW (63.122926) | 67.173147 mW (67.172869) | sign-off goals |
| workload | equal to release 2.0's | 36,675.811 ns | 34,565.811 ns | sign-off goals |
| setup at SS 0.63 V 100 C, 27 ps uncertainty on clk_core | slack >= 0 | +43.0 ps, a `clk_fab` input path (+28.6); `clk_core` +120.2 ps (+122.6) | +31.2 ps, `clk_core` (+33.6); `clk_fab` +43.0 ps | sign-off slack, both modes |
| worst `clk_fab` input path (`axi_wready`) | at least release 1.4's +32.7 ps | +43.0 ps (+28.6) | +43.0 ps | sign-off slack |
| hold at SS and FF 0.77 V 0 C, both modes, 8 ps uncertainty | slack >= 0; +10 ps at FF for the chip's flat timing | +14.7 ps at FF in `func` and in `scan_shift` (+13.9) | same | sign-off slack |
| port budgets (prim 355 ps, AXI 450/500 ps, APB 5 ns) | as specified | met, port registers within 8.4 ps of the mean arrival on clk_core (6.9) | met | sign-off sdc, slack, clocks |
| slew and capacitance | within the limits with 10% of room at SS, case analysis lifted | least room 10.5% (a macro clock feed); `test_mode` 37.7% (0.01%) | same layout | sign-off electrical, own check (check-electrical-room) |
| clock gate enables | setup met after the tree stage at 0.800 ns | +88.8 ps after the tree stage, +94.4 ps routed, own timer (+54.0, +55.3) | same layout | own report (report-gate-enables) |
| clock skew per domain | <= 80 ps | 51.6 / 8.0 / 3.3 ps (clk_core / clk_fab / pclk) at SS (40.5 / 31.0 / 3.4), scan_clk 54.3 ps | same layout | own check |
| insertion delay, clk_core and clk_fab | <= 350 ps, aim 300 ps for clk_core | 263.6 / 165.5 ps at SS (287.4 / 165.2), 177.5 / 108.1 ps at FF | same layout | own check |
| clock slew on every clock net, the gates' nets included (SDC limit) | <= 60 ps at SS and FF, after the tree and routed | 53.7 ps at SS routed, 58.8 ps after the tree (gate nets 200.4 ps, not read then) | same layout | own checks (check-clock-slew, check-clock-slew-cts) |
| spare cells | a cluster within about 25 um of every cell | 32 clusters, all 736 cells as the floorplan placed them | same layout | floorplan stage, own check (check-spares) |
| spare gate at the worst end of each path class | every class at 0.889 ns; SRAM read and other classes at 0.800 ns, as on release 1.4 | every class | SRAM read +24.0 ps and other +41.7 ps with the gate (SRAM read -26.4) | own report (report-grade-timing) |
| hold buffers and delay cells | < 8% of cell area | 2.76% (4.76%) | same layout | own hold-fix report |
| SLVT cells | <= 28% | 3.7% (3.07%; clock network only) | same layout | own check |
| utilization | 54% +/- 2 points | 53.5% (54.0%) | same layout | sign-off and own check |
| outline | 1.2:1 wide, die at most 26,000 um2 | core 174.204 x 145.26 um (1.20:1), die 176.364 x 147.42 um (25,999.6 um2) | same layout | sign-off placement and goals |
| signal layers | M1 to M7 | M2 to M7 used, none above | same layout | sign-off routing |
| power with the workload run at TT | (estimate, no limit) | 77.2 mW (63.1 mW in the macros) | 82.5 mW (67.2 mW in the macros) | sign-off power |
| static IR drop per rail, 2 mW per macro | <= 3% | 2.41% | 2.52% | sign-off ir (estimate) |
| hit throughput | <= 1,000 cycles per 1,000 primitives | 1,000 | 1,000 | sign-off bench figure |
| miss throughput | <= 2,000 cycles per 1,000 primitives | 2,000 | 2,000 | sign-off bench figure |
| heaviest miss stream | <= 2,000 cycles per 1,000 primitives | 2,000 | 2,000 | sign-off bench figure |
| the same stream with every bin in step | <= 2,000 (own check) | 2,078, open | 2,155, open | own check (heavy-in-step-sim) |
| placed instances | about 50,000 | 46,913 (49,041) | same layout | sign-off placement |
| DRC, LVS, routing | clean | 0 violations | same layout | sign-off drc, lvs, routing |
| coverage | >= 90% lines and branches | 100.0% / 99.8% | 100.0% / 99.8% | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 (17 of 20) | 27 of 30, 18 of 20 | sign-off mutants |
| no control output unknown after reset | four-state runs pass | pass on the RTL and its netlist | same RTL | own checks (reset-x-sim, sim-four-state) |
| crossings with a random extra cycle per bit | runs pass | pass at 0.889 and 0.800 ns | pass | own check (sync-latency-sim) |

## Status

Release 2.1 is signed off at both grades on one layout. The `--record`
runs of c154291's layout and `make signoff` on a clean checkout of c154291
gave SIGNOFF PASS for `jwaneng_tlw` and for `jwaneng_tlw_1250`, with the
power goals, and `signoff run --release` passed for each on that build. The
release build's final DEF is the recorded one. In that run every own check
passed but the listed in-step heavy stream (`heavy-in-step-sim`, 2,078 and
2,155), and it wrote this layout's digest to `eco/base.sha256`. CI (`.ci/run`,
with only `PATH` and an empty `HOME`) passed on 80ed175 in 949 s. Run 022
gives the release run's lines.

The gate nets are short because each clock gate now stands at the centroid
of its buffers, and a gate whose buffers span more than 60 um drives them
through a buffer for each half (`reports/cts.gates.rpt` lists every gate).
The `test_mode` tree is built in the tree stage by a repair of the mode nets
alone, with their case analysis lifted, and the ECO stage repeats it on the
routed wires. The SRAM read and "other" ends stand beside the spare cluster
nearest their last gate where that saves more detour than it costs their
own paths. Setup repair times `clk_fab` with 60 ps of uncertainty, which
keeps the AXI input paths above release 1.4's margin. *Run 022* gives the
trials, each fix's cost in power (about 0.14 mW in all) and the figures
before and after.

Open, and known weaknesses that no sign-off bar measures:

- The heaviest miss stream with every bin in the same step of its line takes
  2,078 cycles per 1,000 primitives at 0.889 ns and 2,155 at
  0.800 ns against 2,000. Two of its seven turns need two W beats a
  primitive, and the fab side sends one a nanosecond, so no write-out reaches
  2,000 there. The own check `heavy-in-step-sim` fails and is listed in
  `signoff/pending`.
- The `clk_fab` margin came back mostly through the tree and the data path,
  not through the clock term that lost it: the reference register of the AXI
  budgets is one of the FIFO queue's gated flops, 25.2 ps later than the
  capture register (release 1.4: 24.1 ps). Two clock-term fixes were tried
  and dropped (*Run 022*).
- `clk_core` setup is 2.4 ps under release 2.0's at both grades (+120.2 and
  +31.2 ps against +122.6 and +33.6 ps); at 0.800 ns it is now the grade's
  worst path, the tail read into the entry encoder.
- The least electrical room is on a macro clock feed, 10.5% against the 10%
  aim, and the tree-stage clock slew reads 58.8 ps at a tail table's clock
  pin on the global routes. `clk_core` skew rose to 51.6 ps at SS (limit 80),
  since the macro feeds' repeaters now stand half way to the macro.
- Mutants 11, 16 and 19 of the whole draw survive at both grades with the
  arguments of *Run 021*; 19 has a proof of our own (`make
  formal-state-log-ready`) that the sign-off check does not read. At
  0.800 ns the FIFO pair 96 and 99 stayed survivors in the record run, where
  the check's own analysis set them aside in a run of its own; `make
  formal-core-takes-gated` shows that they cannot reach the ports. 109 and
  111 now fail the port detail bench (`tests/tlw_port_detail_tb.sv`), whose
  `close_commit` run counts the RTL's own latency and must be measured
  again if the write-out or the FIFO crossing changes.
- The plan's aim of 1.8 FIFO words per ns for the heaviest stream at
  1.25 GHz is not met: it makes 1.89, the least that one header word a write
  allows. Its goal of 2,000 cycles holds with about 4% in hand with the
  bench's fabric, which answers within four `clk_fab` cycles.
- The metal-only ECO procedure in `eco/` was last run for ECO 1 on release
  1.3's layout (run 016). No ECO exists on release 2.1, so it was not run on
  this layout; the release run records this layout's digest in
  `eco/base.sha256` for the next change.
- The SRAMs are the kit's abstract views with no layout, so their timing is
  an estimate and their inside is not checked by DRC or LVS.

## Tools

The sign-off command `signoff` is required: it judges every result, and
`signoff/jwaneng_tlw.toml` and `signoff/jwaneng_tlw_1250.toml` configure it.
The team's synthesis, place and route, simulation and equivalence tools are
named, with their versions and the step each one runs, in `tools/README.rst`;
their command lines stand only in `tools/`. Verilator, OpenROAD and KLayout
run the bench, the pictures, the view read-back and the GDS merge. The
protocol models need the `rumur` package (`make model`), and the FIFO and
state log proofs need SymbiYosys with Yices (`make formal-core-takes-gated`,
`make formal-state-log-ready`).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: function checks of both grades, flow through placement with its checks, early constraint run, equivalence of the placed netlist |
| `make sim` | the fourteen testbench runs (the register map's run among them) and the parity run on the RTL |
| `make place` | synthesis, floorplan, power grid, scan and placement |
| `make metal-eco ECO=name` | a metal-only ECO on the released layout: the patched RTL and bench, their synthesis with the released script, and the ECO layout, from the files that `eco/README.rst` lists |
| `make signoff` | the layout to GDS, both grades' sign-off runs, the own checks, and the digest of the final DEF and netlist in `eco/base.sha256`, which the next metal-only ECO starts from |
| `make report-eco-paths ECO=name` | setup and hold through each of the ECO's changed nets, a report |
| `make report-grade-timing`, `make report-grade-timing-tree` | worst setup paths of the final layout (or of the tree database, on its global routes) under each grade's constraints, by path class, with the spare-fit table at each class's worst end and at every SRAM read end under 100 ps, a report |
| `make check-clock-slew`, `make check-clock-slew-cts`, `make test-check-clock-slew-cts` | slew on every clock net, through the clock gates to every sink, at SS and FF in both modes, on the final layout and after the tree stage, and the bad case that moves one gate buffer 75 um from its gate |
| `make check-electrical-room`, `make test-check-electrical-room` | room under every slew and capacitance limit at SS with `test_mode` and `scan_en` freed, the ten nets with the least and the mode ports' least, against 10%, and its bad case |
| `make report-gate-enables`, `make report-gate-slack` | setup of every clock gate's enable at 0.800 ns after the tree stage and on the final layout, and each gate family's enable slack in a finished sign-off run (`GATE_RUN`), reports; `make test-report-gate-slack` is the latter's bad case |
| `make check-spares`, `make test-check-spares` | every spare cell of the final layout against the floorplan's, master, place and orientation, and its bad case |
| `make report-power`, `make test-report-power` | standard-cell power of a finished sign-off run (`POWER_RUN`, `POWER_NETLIST`) by cell class, unit and register group with each group's enable duty, a report in `build/power/`, and its bad cases (a short power-table row, a netlist missing an instance) |
| `make report-gates`, `make test-report-gates` | power of each clock gate family and each gate (gate cell, gate buffers and flops) in a finished gated run (`POWER_RUN`, `POWER_NETLIST`) against the same register bits in the run before gating (`BEFORE_RUN`), with each gate's enable duty and, from `GATE_ENABLES`, its enable slack at 0.800 ns, a report in `build/power/`. `GATE_FAMILIES` lists the families the gated run has. The bad cases are a flop missing behind its gate, a bit missing before gating, a family with gates left out of the list, and an enable report without one gate |
| `make report-clock-power`, `make report-clock-power-tree` | power of the clock networks at TT on the final layout or behind the tree's repair, by part of the tree, level and leaf net, with each clock gate's enable at the rate of a sign-off run's workload (`POWER_RUN`), a report in the build's reports |
| `make handoff` | GDS, LEF, netlist, Liberty and SPEF at SS and FF, the SDC of each mode and grade, and the hold-fix report in `build/handoff/` |
| `make picture` | the layout picture above |
| `make eco-picture ECO=name` | the ECO's nets over its cells, in `doc/name.png` |
| `make spare-picture` | the spare map of the integration notes |
| `make port-detail-sim`, `make test-port-detail-sim` | the port detail bench (unstrobed bytes of a flushed line, the cycles from a close to its address) at both periods, and its two mutant copies |
| `make formal-state-log-ready`, `make test-formal-state-log-ready` | the proof that the state log's ready term cannot hold back a record, and its bad case |
| `make formal-core-takes-gated` | the proof that the FIFO mutants drawn as 96 and 99 cannot reach the ports, on the gated FIFO (`make formal-core-takes`, the bench's own job file, lists no clock gate and no longer elaborates) |
| `make model` | the Murphi models of the combine buffer and the FIFO reset handshake |

Results land under `build/`. The specification is in `doc/` (start with
*Jwaneng-TLW specification* and *Jwaneng-TLW interface*), the runs that
decided something are recorded in `runs/`, and open items stand in
`signoff/pending`.
