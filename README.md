# Jwaneng-TLW

Jwaneng-TLW is the hierarchical tile list writer of a tile-based mobile GPU's
binning pipe. It takes primitives from the geometry front end on `clk_core`
(1.125 GHz), writes each one as a stamp delta into the tile list of the bin
that bounds it (tile, 2x2 or 4x4 level), and sends finished lines, a bin table
and a state log to memory through a 128-bit AXI4 write master on `clk_fab`
(1.0 GHz). Software programs it over APB on `pclk`. The block is one flat
level, `jwaneng_tlw`, built on ASAP7 with 50,946 placed cells and ten SRAM
macros, in two modes (`func` and `scan_shift`).

![Final layout](doc/layout.png)

## Targets and results

Release 1.1 is commit b407c0c. Its figures come from `make signoff` on a
clean checkout of that commit, which rebuilt everything from synthesis to GDS
and the hand-off views, ran the sign-off command and every own check, and gave
**SIGNOFF PASS** (*Run 012: bench for speed grade 1250 and release 1.1* in
`runs/`). Figures that touch the SRAMs (their timing, power and IR drop) rest
on the kit's typical-only SRAM views and are estimates. The last column is
speed grade 1250 (`clk_core` at 0.800 ns, configuration `jwaneng_tlw_1250`),
whose bench and specification are done and whose layout is not yet closed.

| target | specification | measured, 1.125 GHz | speed grade 1250 | judged by |
|---|---|---|---|---|
| clk_core setup at SS 0.63 V 100 C, 27 ps uncertainty | slack >= 0 | +36.3 ps | -53.5 ps (report only, not closed) | sign-off slack, both modes |
| hold at SS and FF 0.77 V 0 C, both modes, 8 ps uncertainty | slack >= 0 | +13.7 ps (FF) | not run | sign-off slack |
| port budgets (prim 355 ps, AXI 450/500 ps, APB 5 ns) | as specified | met, port skew 28.3 ps | not run | sign-off sdc, slack, clocks |
| clock skew per domain | <= 80 ps | 30.3 / 13.1 / 4.4 ps (clk_core / clk_fab / pclk) at SS, scan_clk 48.9 ps | same layout | own check |
| insertion delay, clk_core and clk_fab | <= 350 ps | 262.4 / 135.5 ps at SS, 172.9 / 88.7 ps at FF | same layout | own check |
| clock-tree pin slew (SDC limit) | <= 60 ps | 49.6 ps | same layout | own check, SS |
| hold buffers and delay cells | < 8% of cell area | 2.90% | same layout | own hold-fix report |
| SLVT cells | <= 28% | 1.94% (clock network only) | same layout | own check |
| utilization | 54% | 53.7% | same layout | sign-off and own check |
| outline | 1.2:1 wide, die at most 26,000 um2 | core 174.204 x 145.26 um (1.20:1), die 176.364 x 147.42 um (25,999.6 um2) | same layout | sign-off placement and goals |
| signal layers | M1 to M7 | M2 to M7 used, none above | same layout | sign-off routing |
| static IR drop per rail, 2 mW per macro | <= 3% | 2.41% | not run | sign-off ir (estimate) |
| hit throughput | <= 1,000 cycles per 1,000 primitives | 1,000 | 1,000 | sign-off bench figure |
| miss throughput | <= 2,000 cycles per 1,000 primitives | 2,000 | 2,000 | sign-off bench figure |
| heaviest miss stream | <= 2,000 cycles per 1,000 primitives | 2,000 | 2,177, open | sign-off bench figure |
| placed instances | about 50,000 | 50,946 | same layout | sign-off placement |
| DRC, LVS, routing | clean | 0 violations | same layout | sign-off drc, lvs, routing |
| coverage | >= 90% lines and branches | 100% / 99.8% with the parity and reset_handshake benches, 99.1% / 98.5% by the design's bench alone | 100% / 99.8% | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 (15 of 20 by the design's bench alone) | 27 of 30, 16 of 20 | sign-off mutants |
| no control output unknown after reset | four-state runs pass | pass on RTL and netlist | not run | own checks (reset-x-sim, sim-four-state) |
| crossings with a random extra cycle per bit | runs pass | pass, 24 runs at 0.889 and 0.800 ns | pass | own check (sync-latency-sim) |

## Status

The block is signed off at 1.125 GHz: `make signoff` on a clean checkout of
b407c0c gave SIGNOFF PASS for `jwaneng_tlw`, `signoff run --release` on that
build passed the release bars, every own check passed, and the
function checks of `jwaneng_tlw_1250` passed with only its heavy-stream goal
open. `signoff/pending` lists that one item. The
hand-off views build with `make handoff` into `build/handoff/` and are read
back by `make check-views`. What the chip must provide, and the figures it
needs for its clock tree, power grid and scan, are in *Jwaneng-TLW
integration notes* (`doc/`). *Jwaneng-TLW release notes* list the changes
and the known limits.

Open, and known weaknesses that no sign-off bar measures:

- Speed grade 1250 is not closed. Its heaviest miss stream takes 2,177
  cycles per 1,000 primitives against 2,000, and this layout misses 0.800 ns
  by 53.5 ps at SS. Its constraints and layout come with its closure.
- With every bin of the heaviest miss stream in the same step of its line,
  the stream takes 2,198 cycles at 0.889 ns (*Jwaneng-TLW design review*,
  row 35).
- Seven mutants of the sign-off draw survive. Five are the survivors of
  release 1.0, which tracing found no port difference for (*Run 010:
  surviving mutants*), and two (95 and 98) were set aside by the sign-off
  command in release 1.0 and stayed undecided in this run. None is proved
  equivalent on the whole design.
- The miss goal assumes a fabric that answers within about 17 ns, and the
  combine buffer's Murphi model still writes lines out by halves.
- The SRAMs are the kit's abstract views with no layout, so their timing is
  an estimate and their inside is not checked by DRC or LVS.

## Tools

The sign-off command `signoff` is required: it judges every result, and
`signoff/jwaneng_tlw.toml` and `signoff/jwaneng_tlw_1250.toml` configure
it. The team's synthesis, place and
route, simulation and equivalence tools are named, with their versions and the
step each one runs, in `tools/README.rst`; their command lines stand only in
`tools/`. Verilator, OpenROAD and KLayout run the bench, the pictures, the
view read-back and the GDS merge. The protocol models need the `rumur` package
(`make model`).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: function checks, flow through placement with its checks, early constraint run, equivalence of the placed netlist |
| `make sim` | the twelve testbench runs and the parity run on the RTL |
| `make place` | synthesis, floorplan, power grid, scan and placement |
| `make signoff` | every stage to GDS and the hand-off views, the sign-off run and the own checks, then `make signoff-1250` |
| `make signoff-1250` | function checks and bench goals of speed grade 1250 on the same layout |
| `make report-grade-timing` | setup of the final layout at SS under the 0.800 ns bounds, a report |
| `make handoff` | GDS, LEF, netlist, Liberty and SPEF at SS and FF, both modes' SDC and the hold-fix report in `build/handoff/` |
| `make picture` | the layout picture above, from the final layout |
| `make model` | the Murphi models of the combine buffer and the FIFO reset handshake |

Results land under `build/`. The specification is in `doc/` (start with
*Jwaneng-TLW specification* and *Jwaneng-TLW interface*), the runs that
decided something are recorded in `runs/`, and open items stand in
`signoff/pending`.
