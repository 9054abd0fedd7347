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
it carries spare cells for metal-only ECOs. Release 1.4 is release 1.3's
layout with ECO 1, a metal-only change made from one spare cluster: a write
to a read-only register no longer raises a bus error and sets the new event
`RO_WRITE` instead. Its configurations are `jwaneng_tlw_eco1` (0.889 ns) and
`jwaneng_tlw_eco1_1250` (0.800 ns).

![Final layout](doc/layout.png)

The picture is the base layout. ECO 1 keeps every cell of it, and its 42
nets over the APB registers are drawn in `doc/eco1.png`.

## Targets and results

Release 1.4 is commit c6ac634. Its figures come from `make signoff` on a clean
checkout of that commit, which rebuilt release 1.3's layout from synthesis to
GDS, found its final DEF and netlist equal to the recorded digest, applied
ECO 1, and gave **SIGNOFF PASS** for `jwaneng_tlw_eco1` and for
`jwaneng_tlw_eco1_1250` on the one ECO layout (*Run 016: ECO 1 and release
1.4* in `runs/`). Figures that touch the SRAMs (their timing, power and IR
drop) rest on the kit's typical-only SRAM views and are estimates. Where a
figure does not depend on the clock, the layout's one figure is given once.

| target | specification | 1.125 GHz (0.889 ns) | speed grade 1250 (0.800 ns) | judged by |
|---|---|---|---|---|
| setup at SS 0.63 V 100 C, 27 ps uncertainty on clk_core | slack >= 0 | +32.7 ps | +19.9 ps | sign-off slack, both modes |
| hold at SS and FF 0.77 V 0 C, both modes, 8 ps uncertainty | slack >= 0; +10 ps at FF for the chip's flat timing | +10.0 ps (FF, scan_shift, 9.995 ps before rounding; func +13.4 ps) | same | sign-off slack |
| port budgets (prim 355 ps, AXI 450/500 ps, APB 5 ns) | as specified | met, clk_core port skew 23.4 ps | met | sign-off sdc, slack, clocks |
| metal-only ECO | no cell added, removed, moved or resized; only V1 to V6 and M2 to M7 | 0 / 0 / 0 / 0 cells, 42 nets rerouted (at most the patch's 42), every other shape kept | same layout | sign-off frozen and goals |
| rerouted nets against the patch's list | equal by name | equal | same layout | own check (check-eco-nets) |
| clk_core and clk_fab endpoints, base against ECO layout | move <= 1 ps | at most 0.76 ps setup (SS), 0.26 ps hold (FF), 25,601 endpoints | same | own check (check-eco-endpoints) |
| base layout | release 1.3's DEF and netlist | equal to the recorded digest | same layout | own check (check-base-digest) |
| hold at FF on the ECO's changed paths | slack >= 0 | +34.3 ps func, +14.0 ps scan_shift | same | own report and sign-off slack |
| clock skew per domain | <= 80 ps | 62.7 / 11.0 / 3.6 ps (clk_core / clk_fab / pclk) at SS, scan_clk 65.4 ps | same layout | own check |
| insertion delay, clk_core and clk_fab | <= 350 ps, aim 300 ps for clk_core | 295.7 / 148.1 ps at SS, 206.2 / 97.2 ps at FF | same layout | own check |
| clock-tree pin slew (SDC limit) | <= 60 ps | 54.6 ps; 33.6 and 33.9 ps at the two new flops | same layout | own check, SS and FF |
| spare cells | a cluster within about 25 um of every cell | 32 clusters; x4y0 used by ECO 1 (2 flops, 16 gates), 31 untouched | same layout | floorplan stage, patch file |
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
| mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | 28 of 30, 18 of 20 | sign-off mutants |
| each new register case fails on release 1.3's RTL | every case | 7 of 7 (id, irq_enable, read_only, unmapped, clear, interrupt, reset) | same bench | own check (test-eco1-bench) |
| no control output unknown after reset | four-state runs pass | pass on the patched RTL and its netlist | same RTL | own checks (reset-x-sim, sim-four-state) |
| crossings with a random extra cycle per bit | runs pass | pass at 0.889 and 0.800 ns | pass | own check (sync-latency-sim) |

## Status

ECO 1 is signed off at both grades on one layout: `make signoff` on a clean
checkout of c6ac634 gave SIGNOFF PASS for `jwaneng_tlw_eco1` and for
`jwaneng_tlw_eco1_1250`, `signoff run --release` passed for each, and every
own check passed except the one listed below (the run was started a second
time in the same clone after the first was stopped by a lack of memory, see
run 016). CI (`.ci/run`, with only
`PATH` and an empty `HOME`) passed on c6ac634 in 912 s. The base configurations
`jwaneng_tlw` and `jwaneng_tlw_1250` keep their release 1.3 record on the
same base layout, which `make signoff-base` runs again.

ECO 1 is made the way a chip team makes a late change after tape-in. The
released RTL, bench, constraints and layout scripts stay as they are, so
make rebuilds release 1.3's database, and `eco/` holds the change: the RTL
and bench patches, which make applies to copies under `build/eco1/`, and the
gate-level patch, a list of 65 pin moves on the spare cells of cluster x4y0
and five existing cells. A scratch session routes only the 42 nets whose
pins change, with every other net held as special wiring, and their wiring is
spliced into the patched DEF. Equivalence is proved against the patched RTL
as synthesized by the released script. *ECO 1* in the specification
describes the change and the spares it used, *Jwaneng-TLW interface* gives
the register map, and the integration notes list the two new flops, which
are not scanned. The hand-off views of the ECO layout build into
`build/eco1/handoff/` and are read back by the view check, which now passes
at SS and FF.

Open, and known weaknesses that no sign-off bar measures (the figures are
those of the release run):

- The heaviest miss stream with every bin in the same step of its line takes
  2,078 cycles per 1,000 primitives at 0.889 ns and 2,155 at
  0.800 ns against 2,000. Two of its seven turns need two W beats a
  primitive, and the fab side sends one a nanosecond, so no write-out reaches
  2,000 there. The own check `heavy-in-step-sim` fails and is listed in
  `signoff/pending`.
- Hold at FF in `scan_shift` is +10.0 ps, 9.995 ps before rounding, on the
  path from `prim_data[39]` to its input register: 0.005 ps under the 10 ps
  that the chip's flat timing asks for (9.996 ps on release 1.3). `func` has
  +13.4 ps. ECO 1 changes no `clk_core` path.
- The two flops of ECO 1 (`spare_x4y0_flop_1` and `_2`, `EVENTS` and
  `IRQ_ENABLE` bit 9) are not on a scan chain, so stuck-at faults in their
  cones are not tested by scan.
- At 0.800 ns one spare gate with its detour does not fit the worst path of
  six of the eight `clk_core` path classes (*Spare cells* in the
  specification); an ECO there needs its logic at a register boundary.
- The plan's aim of 1.8 FIFO words per ns for the heaviest stream at
  1.25 GHz is not met: it makes 1.89, the least that one header word a write
  allows. Its goal of 2,000 cycles holds with about 4% in hand with the
  bench's fabric, which answers within four `clk_fab` cycles.
- Mutants: the survivors are 11, 16 and 19 of the whole draw and 107 and 109
  of the control draw at 0.889 ns, and 11 and 19, 107 and 109 at 0.800 ns.
  Mutants 95 and 98, which the FIFO proof (`make formal-core-takes`) shows
  cannot reach the ports, are set aside by the sign-off check as equivalent
  in this draw. 11, 16, 19, 107 and 109 keep the arguments of the earlier
  run records, none proved on the whole design. No mutant of the APB
  registers survives.
- The SRAMs are the kit's abstract views with no layout, so their timing is
  an estimate and their inside is not checked by DRC or LVS.

## Tools

The sign-off command `signoff` is required: it judges every result, and
`signoff/jwaneng_tlw_eco1.toml`, `signoff/jwaneng_tlw_eco1_1250.toml`,
`signoff/jwaneng_tlw.toml` and `signoff/jwaneng_tlw_1250.toml` configure it.
The team's synthesis, place and route, simulation and equivalence tools are
named, with their versions and the step each one runs, in `tools/README.rst`;
their command lines stand only in `tools/`. Verilator, OpenROAD and KLayout
run the bench, the pictures, the view read-back and the GDS merge. The
protocol models need the `rumur` package (`make model`), and the FIFO proof
needs SymbiYosys with Yices (`make formal-core-takes`).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: function checks of both grades and of ECO 1's bench, flow through placement with its checks, early constraint run, equivalence of the placed netlist |
| `make sim` | the thirteen testbench runs and the parity run on the released RTL |
| `make place` | synthesis, floorplan, power grid, scan and placement |
| `make metal-eco ECO=name` | a metal-only ECO on the released layout: the patched RTL and bench, their synthesis with the released script, and the ECO layout, from the files that `eco/README.rst` lists |
| `make signoff` | the layout to GDS, both grades' sign-off runs, the own checks, and the digest of the final DEF and netlist in `eco/base.sha256`, which the next metal-only ECO starts from |
| `make report-eco-paths ECO=name` | setup and hold through each of the ECO's changed nets, a report |
| `make report-grade-timing` | worst setup paths of the final layout under each grade's constraints, by path class, a report |
| `make report-power`, `make test-report-power` | standard-cell power of a finished sign-off run (`POWER_RUN`, `POWER_NETLIST`) by cell class, unit and register group with each group's enable duty, a report in `build/power/`, and its bad cases (a short power-table row, a netlist missing an instance) |
| `make report-gates`, `make test-report-gates` | power of each clock gate family and each gate (gate cell, gate buffers and flops) in a finished gated run (`POWER_RUN`, `POWER_NETLIST`) against the same register bits in the run before gating (`BEFORE_RUN`), with each gate's enable duty and, from `GATE_ENABLES`, its enable slack at 0.800 ns, a report in `build/power/`. `GATE_FAMILIES` lists the families the gated run has. The bad cases are a flop missing behind its gate, a bit missing before gating, a family with gates left out of the list, and an enable report without one gate |
| `make report-clock-power`, `make report-clock-power-tree` | power of the clock networks at TT on the final layout or behind the tree's repair, by part of the tree, level and leaf net, with each clock gate's enable at the rate of a sign-off run's workload (`POWER_RUN`), a report in the build's reports |
| `make handoff` | GDS, LEF, netlist, Liberty and SPEF at SS and FF, the SDC of each mode and grade, and the hold-fix report in `build/handoff/` |
| `make picture` | the layout picture above |
| `make eco-picture ECO=name` | the ECO's nets over its cells, in `doc/name.png` |
| `make spare-picture` | the spare map of the integration notes |
| `make formal-core-takes` | the proof that FIFO mutants 95 and 98 cannot reach the ports |
| `make model` | the Murphi models of the combine buffer and the FIFO reset handshake |

Results land under `build/`. The specification is in `doc/` (start with
*Jwaneng-TLW specification* and *Jwaneng-TLW interface*), the runs that
decided something are recorded in `runs/`, and open items stand in
`signoff/pending`.
