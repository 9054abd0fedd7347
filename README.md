# Jwaneng-TLW

Jwaneng-TLW is the hierarchical tile list writer of a tile-based mobile GPU's
binning pipe. It takes primitives from the geometry front end on `clk_core`,
writes each one as a stamp delta into the tile list of the bin that bounds it
(tile, 2x2 or 4x4 level), and sends finished lines, a bin table and a state
log to memory through a 128-bit AXI4 write master on `clk_fab` (1.0 GHz).
Software programs it over APB on `pclk`. The block is one flat level,
`jwaneng_tlw`, built on ASAP7 with 55,794 placed cells and ten SRAM macros,
in two modes (`func` and `scan_shift`). One layout serves two speed grades:
`clk_core` at 1.125 GHz (0.889 ns, configuration `jwaneng_tlw`) and at
1.25 GHz (0.800 ns, speed grade 1250, configuration `jwaneng_tlw_1250`), and
it carries spare cells for metal-only ECOs.

![Final layout](doc/layout.png)

## Targets and results

Release 1.3 is commit db59162. Its figures come from `make signoff` on a clean
checkout of that commit, which rebuilt everything from synthesis to GDS and
the hand-off views, ran the sign-off command for both grades on the same GDS
and every own check, and gave **SIGNOFF PASS** for `jwaneng_tlw` and for
`jwaneng_tlw_1250` (*Run 015: ECO-ready layout, a short clock trunk, and
release 1.3* in `runs/`). Figures that touch the SRAMs (their timing, power
and IR drop) rest on the kit's typical-only SRAM views and are estimates.
Where a figure does not depend on the clock, the layout's one figure is given
once.

| target | specification | 1.125 GHz (0.889 ns) | speed grade 1250 (0.800 ns) | judged by |
|---|---|---|---|---|
| setup at SS 0.63 V 100 C, 27 ps uncertainty on clk_core | slack >= 0 | +32.7 ps | +19.9 ps | sign-off slack, both modes |
| hold at SS and FF 0.77 V 0 C, both modes, 8 ps uncertainty | slack >= 0; +10 ps at FF for the chip's flat timing | +10.0 ps (FF, scan_shift; func +13.4 ps) | +10.0 ps (FF, scan_shift; func +13.4 ps) | sign-off slack |
| port budgets (prim 355 ps, AXI 450/500 ps, APB 5 ns) | as specified | met, clk_core port skew 23.4 ps | met | sign-off sdc, slack, clocks |
| clock skew per domain | <= 80 ps | 62.7 / 11.0 / 3.6 ps (clk_core / clk_fab / pclk) at SS, scan_clk 65.4 ps | same layout | own check |
| insertion delay, clk_core and clk_fab | <= 350 ps, aim 300 ps for clk_core | 295.7 / 148.1 ps at SS, 206.2 / 97.2 ps at FF | same layout | own check |
| clk_core trunk | <= 110 um | 81.5 um, tap at (24.9, 60.3) um | same layout | tree stage |
| clock-tree pin slew (SDC limit) | <= 60 ps | 54.6 ps | same layout | own check, SS and FF |
| cells on clock nets | tree cells only | 825 cells on 829 clock nets, none made by repair | same layout | own check |
| spare cells | a cluster within about 25 um of every cell | 32 clusters, 736 cells, 90.0 um2, reach 27.0 um | same layout | floorplan stage |
| hold buffers and delay cells | < 8% of cell area | 5.08% | same layout | own hold-fix report |
| SLVT cells | <= 28% | 1.48% (clock network only) | same layout | own check |
| utilization | 54% +/- 2 points | 55.6% | same layout | sign-off and own check |
| outline | 1.2:1 wide, die at most 26,000 um2 | core 174.204 x 145.26 um (1.20:1), die 176.364 x 147.42 um (25,999.6 um2) | same layout | sign-off placement and goals |
| signal layers | M1 to M7 | M2 to M7 used, none above | same layout | sign-off routing |
| power with the workload run at TT | (estimate, no limit) | 83.2 mW (63.1 mW in the macros) | 89.1 mW (67.2 mW in the macros) | sign-off power |
| static IR drop per rail, 2 mW per macro | <= 3% | 2.41% | 2.52% | sign-off ir (estimate) |
| hit throughput | <= 1,000 cycles per 1,000 primitives | 1,000 | 1,000 | sign-off bench figure |
| miss throughput | <= 2,000 cycles per 1,000 primitives | 2,000 | 2,000 | sign-off bench figure |
| heaviest miss stream | <= 2,000 cycles per 1,000 primitives | 2,000 | 2,000 | sign-off bench figure |
| the same stream with every bin in step | <= 2,000 (own check) | 2,078, open | 2,155, open | own check (heavy-in-step-sim) |
| placed instances | about 50,000 | 55,794 | same layout | sign-off placement |
| DRC, LVS, routing | clean | 0 violations | same layout | sign-off drc, lvs, routing |
| coverage | >= 90% lines and branches | 100.0% / 99.8% | 100.0% / 99.8% | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | 27 of 30, 16 of 20 | sign-off mutants |
| no control output unknown after reset | four-state runs pass | pass on RTL and netlist | same RTL | own checks (reset-x-sim, sim-four-state) |
| crossings with a random extra cycle per bit | runs pass | pass at 0.889 and 0.800 ns | pass | own check (sync-latency-sim) |

## Status

The block is signed off at both grades on one layout: `make signoff` on a
clean checkout of db59162 gave SIGNOFF PASS for `jwaneng_tlw` and for
`jwaneng_tlw_1250`, `signoff run --release` passed for each, and every own
check passed except the two listed below. CI (`.ci/run`, with only `PATH`
and an empty `HOME`) passed on db59162 in 822 s. Each grade has its own
functional constraints (`constraints/func.sdc` at 0.889 ns,
`constraints/func_1250.sdc` at 0.800 ns, both from
`constraints/func_shared.sdc`), and the layout is built and repaired against
the faster one. The layout carries 32 clusters of spare
cells for metal-only ECOs, and the combine buffer is held at the west end of
the core in global placement, which keeps the `clk_core` trunk at 81.5 um.
The hand-off views build with `make handoff` into `build/handoff/` and are
read back by `make check-views`. What the chip must provide, the figures it
needs for its clock tree, power grid and scan, and the spare map are in
*Jwaneng-TLW integration notes* (`doc/`). *Jwaneng-TLW release notes* list
the changes and the known limits.

Open, and known weaknesses that no sign-off bar measures (the figures are
those of the release run):

- The heaviest miss stream with every bin in the same step of its line takes
  2,078 cycles per 1,000 primitives at 0.889 ns and 2,155 at
  0.800 ns against 2,000. Two of its seven turns need two W beats a
  primitive, and the fab side sends one a nanosecond, so no write-out reaches
  2,000 there. The own check `heavy-in-step-sim` fails and is listed in
  `signoff/pending`.
- The own check `check-views` fails and is listed in `signoff/pending`: the
  SDC views move the slack of every clocked port by 2.3 to 2.4 ps at SS,
  against the check's tolerance of 2 ps, because the view and the flat
  reading of the constraints take the reference register's arrival that far
  apart on this layout. The Liberty view reads within its limits at SS; the
  FF comparison did not run.
- Hold at FF in `scan_shift` is +10.0 ps, 9.996 ps before rounding, on the
  path from `prim_data[39]` to its input register: 0.004 ps under the 10 ps
  that the chip's flat timing asks for. `func` has +13.4 ps.
- At 0.800 ns one spare gate with its detour does not fit the worst path of
  six of the eight `clk_core` path classes (*Spare cells* in the
  specification); an ECO there needs its logic at a register boundary.
- The plan's aim of 1.8 FIFO words per ns for the heaviest stream at
  1.25 GHz is not met: it makes 1.89, the least that one header word a write
  allows. Its goal of 2,000 cycles holds with about 4% in hand with the
  bench's fabric, which answers within four `clk_fab` cycles.
- Mutants: at both periods the survivors are 11, 16 and 19 of the whole
  draw and 95, 98, 107 and 109 of the control draw. Mutant 30 is now caught
  by the `fifo_full` run. Mutants 95 and 98 are proved unable to reach the
  ports (`make formal-core-takes`), with the link between the proof's two
  parts read from the RTL, and the sign-off check still counts them as
  survivors. 11, 16, 19, 107 and 109 keep the arguments of the earlier run
  records, none proved on the whole design.
- The SRAMs are the kit's abstract views with no layout, so their timing is
  an estimate and their inside is not checked by DRC or LVS.

## Tools

The sign-off command `signoff` is required: it judges every result, and
`signoff/jwaneng_tlw.toml` and `signoff/jwaneng_tlw_1250.toml` configure
it. The team's synthesis, place and route, simulation and equivalence tools
are named, with their versions and the step each one runs, in
`tools/README.rst`; their command lines stand only in `tools/`. Verilator,
OpenROAD and KLayout run the bench, the pictures, the view read-back and the
GDS merge. The protocol models need the `rumur` package (`make model`), and
the FIFO proof needs SymbiYosys with Yices (`make formal-core-takes`).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: function checks of both grades, flow through placement with its checks, early constraint run, equivalence of the placed netlist |
| `make sim` | the thirteen testbench runs and the parity run on the RTL |
| `make place` | synthesis, floorplan, power grid, scan and placement |
| `make signoff` | every stage to GDS and the hand-off views, the sign-off runs of both grades and the own checks |
| `make signoff-1250` | the sign-off run of speed grade 1250 on the same layout |
| `make report-grade-timing` | worst setup paths of the final layout under each grade's constraints, by path class, a report |
| `make handoff` | GDS, LEF, netlist, Liberty and SPEF at SS and FF, the SDC of each mode and grade, and the hold-fix report in `build/handoff/` |
| `make picture` | the layout picture above, from the final layout |
| `make spare-picture` | the spare map of the integration notes |
| `make formal-core-takes` | the proof that FIFO mutants 95 and 98 cannot reach the ports |
| `make model` | the Murphi models of the combine buffer and the FIFO reset handshake |

Results land under `build/`. The specification is in `doc/` (start with
*Jwaneng-TLW specification* and *Jwaneng-TLW interface*), the runs that
decided something are recorded in `runs/`, and open items stand in
`signoff/pending`.
