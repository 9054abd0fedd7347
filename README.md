# Jwaneng-TLW

Jwaneng-TLW is the hierarchical tile list writer of a tile-based mobile GPU's
binning pipe. It takes primitives from the geometry front end on `clk_core`
(1.125 GHz), writes each one as a stamp delta into the tile list of the bin
that bounds it (tile, 2x2 or 4x4 level), and sends finished lines, a bin table
and a state log to memory through a 128-bit AXI4 write master on `clk_fab`
(1.0 GHz). Software programs it over APB on `pclk`. The block is one flat
level, `jwaneng_tlw`, built on ASAP7 with about 51,000 placed cells and ten
SRAM macros, in two modes (`func` and `scan_shift`).

![Final layout](doc/layout.png)

## Targets and results

Figures come from `make signoff` on a clean checkout of commit 10c488a
(runs/007-make-signoff.rst), which rebuilt the layout, ran the whole sign-off
and the own checks, and gave SIGNOFF OPEN. Its figures equal those of the
release run of commit db9f0bc (runs/005-release-run.rst) to the last digit. Figures that
touch the SRAMs (their timing, power and IR drop) rest on the kit's
typical-only SRAM views and are estimates.

| target | specification | measured | judged by |
|---|---|---|---|
| clk_core 1.125 GHz, setup at SS 0.63 V 100 C, 27 ps uncertainty | slack >= 0 | +23.0 ps | sign-off slack, both modes |
| hold at SS and FF 0.77 V 0 C, both modes, 8 ps uncertainty | slack >= 0 | +12.9 ps (FF) | sign-off slack |
| port budgets (prim 355 ps, AXI 450/500 ps, APB 5 ns) | as specified | met, port skew 24 ps | sign-off sdc, slack, clocks |
| clock skew per domain | <= 80 ps | 37.3 / 12.4 / 4.5 ps (clk_core / clk_fab / pclk), scan_clk 50.4 ps | own check, SS |
| insertion delay, clk_core and clk_fab | <= 350 ps | 270.7 / 145.3 ps | own check, SS |
| clock-tree pin slew (SDC limit) | <= 60 ps | 47.2 ps | own check, SS |
| hold buffers and delay cells | < 8% of cell area | 2.86% | own hold-fix report |
| SLVT cells | <= 28% | 1.59% (clock network only) | own check |
| utilization | 54% | 53.9% | sign-off and own check |
| outline | 1.2:1 wide | core 174.204 x 145.26 um (1.20:1), die 176.364 x 147.42 um | sign-off placement |
| signal layers | M1 to M7 | M2 to M7 used, none above | sign-off routing |
| static IR drop per rail, 2 mW per macro | <= 3% | 2.41% VDD, 2.32% VSS | sign-off ir (estimate) |
| hit throughput | <= 1,000 cycles per 1,000 primitives | 1,024 | sign-off goals: **open** |
| miss throughput | <= 2,000 cycles per 1,000 primitives | 2,000 | sign-off goals |
| placed instances | about 50,000 | 50,917 | sign-off placement |
| DRC, LVS, routing | clean | 0 violations | sign-off drc, lvs, routing |
| coverage | >= 90% lines and branches | 99.8% / 99.2% | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 16 of 20 | sign-off mutants |

## Status

The design is **not signed off**. `make signoff` gave SIGNOFF OPEN with 28
checks passed and one open, the hit throughput goal; every layout, timing,
equivalence, crossing, gate-level and deck check passed. What is open stands in
`signoff/pending`:

- Hit throughput is 1,024 cycles per 1,000 primitives against 1,000. While all
  48 bins of the workload cross byte 16 together, their half-line writes and
  state lines fill the 16-slot write-out queue faster than two FIFO words a
  cycle drain it. Closing it needs a deeper queue and a wider FIFO push.

Since that run, every control flop of the FIFO has a reset and the FIFO's
reset handshake has been rebuilt as the Murphi model checks it. The four-state
reset run now passes on the RTL and the synthesized netlist, and the bench in
the four-state simulator passes in every run. The layout figures above predate
this change.

Other known weaknesses: the testbench has no run yet for the FIFO model's
counterexamples or for resets in each cycle of a transfer; a tail with bad
parity cannot be made from the ports, so that path is untested; seven mutants of the
draw survive, each with its reason in runs/006-mutants.rst; the scan_clk delay
chains are balanced at SS and only checked at FF.

The RTL was frozen at commit 35f9543, the release run's RTL with one
assertion armed at reset, until the FIFO change above. The outline that 54%
utilization gives from the release run is a die of 176.364 x 147.42 um around a core of
174.204 x 145.26 um. CI (`make ci`) passes the function checks, coverage,
mutants, the flow through placement with its checks, the early constraint run
and the equivalence proof of the placed netlist.

## Tools

The sign-off command `signoff` is required: it judges every result, and
`signoff/jwaneng_tlw.toml` configures it. The team's synthesis, place and
route, simulation and equivalence tools are named, with their versions and the
step each one runs, in `tools/README.rst`; their command lines stand only in
`tools/`. Verilator, OpenROAD and KLayout run the bench, the pictures and the
GDS merge. The protocol models need the `rumur` package (`make model`).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: function checks, flow through placement with its checks, early constraint run, equivalence of the placed netlist |
| `make sim` | the eleven testbench runs on the RTL |
| `make place` | synthesis, floorplan, power grid, scan and placement |
| `make signoff` | every stage to GDS and the hand-off views, the sign-off run and the own checks |
| `make model` | the Murphi models of the combine buffer and the FIFO reset handshake |

Results land under `build/`. The specification is in `doc/` (start with
*Jwaneng-TLW specification* and *Jwaneng-TLW interface*), the runs that
decided something are recorded in `runs/`, and open items stand in
`signoff/pending`.
