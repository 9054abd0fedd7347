# Jwaneng-TLW

Jwaneng-TLW is the hierarchical tile list writer of a tile-based mobile GPU's
binning pipe. It takes primitives from the geometry front end on `clk_core`
(1.125 GHz), writes each one as a stamp delta into the tile list of the bin
that bounds it (tile, 2x2 or 4x4 level), and sends finished lines, a bin table
and a state log to memory through a 128-bit AXI4 write master on `clk_fab`
(1.0 GHz). Software programs it over APB on `pclk`. The block is one flat
level, `jwaneng_tlw`, built on ASAP7 with 51,105 placed cells and ten SRAM
macros, in two modes (`func` and `scan_shift`).

![Final layout](doc/layout.png)

## Targets and results

Release 1.0 is commit 2105b41. Its figures come from `make signoff` on a clean
checkout of that commit, which rebuilt everything from synthesis to GDS and
the hand-off views, ran the sign-off command and every own check, and gave
**SIGNOFF PASS** (runs/011-closure-and-release-1.0.rst). Figures that touch
the SRAMs (their timing, power and IR drop) rest on the kit's typical-only
SRAM views and are estimates.

| target | specification | measured | judged by |
|---|---|---|---|
| clk_core 1.125 GHz, setup at SS 0.63 V 100 C, 27 ps uncertainty | slack >= 0 | +47.1 ps | sign-off slack, both modes |
| hold at SS and FF 0.77 V 0 C, both modes, 8 ps uncertainty | slack >= 0 | +13.6 ps (FF) | sign-off slack |
| port budgets (prim 355 ps, AXI 450/500 ps, APB 5 ns) | as specified | met, port skew 27.0 ps | sign-off sdc, slack, clocks |
| clock skew per domain | <= 80 ps | 35.0 / 13.7 / 4.0 ps (clk_core / clk_fab / pclk) at SS, scan_clk 46.5 ps | own check |
| insertion delay, clk_core and clk_fab | <= 350 ps | 271.4 / 135.9 ps at SS, 174.5 / 88.8 ps at FF | own check |
| clock-tree pin slew (SDC limit) | <= 60 ps | 52.6 ps | own check, SS |
| hold buffers and delay cells | < 8% of cell area | 3.13% | own hold-fix report |
| SLVT cells | <= 28% | 1.65% (clock network only) | own check |
| utilization | 54% | 53.8% | sign-off and own check |
| outline | 1.2:1 wide, die at most 26,000 um2 | core 174.204 x 145.26 um (1.20:1), die 176.364 x 147.42 um (25,999.6 um2) | sign-off placement and goals |
| signal layers | M1 to M7 | M2 to M7 used, none above | sign-off routing |
| static IR drop per rail, 2 mW per macro | <= 3% | 2.41% | sign-off ir (estimate) |
| hit throughput | <= 1,000 cycles per 1,000 primitives | 1,000 | sign-off bench figure |
| miss throughput | <= 2,000 cycles per 1,000 primitives | 2,000 | sign-off bench figure |
| placed instances | about 50,000 | 51,105 | sign-off placement |
| DRC, LVS, routing | clean | 0 violations | sign-off drc, lvs, routing |
| coverage | >= 90% lines and branches | 100% / 99.8% with the parity and reset_handshake benches, 99.1% / 98.5% by the design's bench alone | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 (17 of 20 by the design's bench alone) | sign-off mutants |
| no control output unknown after reset | four-state runs pass | pass on RTL and netlist | own checks (reset-x-sim, sim-four-state) |

## Status

The block is signed off: `make signoff` on a clean checkout of 2105b41 gave
SIGNOFF PASS, `signoff run --release` on that build passed the release bars,
every own check passed, and `signoff/pending` is empty. The
hand-off views build with `make handoff` into `build/handoff/` and are read
back by `make check-views`. What the chip must provide, and the figures it
needs for its clock tree, power grid and scan, are in *Jwaneng-TLW
integration notes* (doc/integration.rst). *Jwaneng-TLW release notes*
(doc/release_notes.rst) list the known limits.

Known weaknesses, none of which a sign-off bar measures:

- Five mutants of the sign-off draw survive (runs/010-surviving-mutants.rst).
  Reading and tracing found no port difference for any of them, and one is
  proved on an abstraction of part of the core, but none is proved on the
  whole design.
- The simulated synchronizers have no skew, so the FIFO model's mixed-sample
  cases cannot occur in a testbench run, and a few reset cases of the design
  review have no run (runs/009-testbench-gaps.rst).
- The miss goal assumes a fabric that answers within about 17 ns, and the
  combine buffer's Murphi model still writes lines out by halves.
- The SRAMs are the kit's abstract views with no layout, so their timing is
  an estimate and their inside is not checked by DRC or LVS.

## Tools

The sign-off command `signoff` is required: it judges every result, and
`signoff/jwaneng_tlw.toml` configures it. The team's synthesis, place and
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
| `make signoff` | every stage to GDS and the hand-off views, the sign-off run and the own checks |
| `make handoff` | GDS, LEF, netlist, Liberty and SPEF at SS and FF, both modes' SDC and the hold-fix report in `build/handoff/` |
| `make picture` | the layout picture above, from the final layout |
| `make model` | the Murphi models of the combine buffer and the FIFO reset handshake |

Results land under `build/`. The specification is in `doc/` (start with
*Jwaneng-TLW specification* and *Jwaneng-TLW interface*), the runs that
decided something are recorded in `runs/`, and open items would stand in
`signoff/pending`.
