# Jwaneng-TLW

Jwaneng-TLW is the hierarchical tile list writer of a tile-based mobile GPU's
binning pipe. It takes primitives from the geometry front end on `clk_core`,
writes each one as a stamp delta into the tile list of the bin that bounds it
(tile, 2x2 or 4x4 level), and sends finished lines, a bin table and a state
log to memory through a 128-bit AXI4 write master on `clk_fab` (1.0 GHz).
Software programs it over APB on `pclk`. The block is one flat level,
`jwaneng_tlw`, built on ASAP7 with 47,145 placed cells and ten SRAM macros,
in two modes (`func` and `scan_shift`). One layout serves two speed grades:
`clk_core` at 1.125 GHz (0.889 ns, configuration `jwaneng_tlw`) and at
1.25 GHz (0.800 ns, speed grade 1250, configuration `jwaneng_tlw_1250`), and
it carries spare cells for metal-only ECOs.

Release 2.2 mends three faults of release 2.1 in the RTL and lays the block
out again: an event on its way to `EVENTS` is no longer lost when `rst_apb_n`
falls, every pass that the core opens ends with exactly one of `PASS_DONE`
and `PASS_DROPPED` after a `clk_core` reset, and hits with a new state on
every primitive run at one primitive a cycle (1.5 cycles before), since the
state log holds a second full line for the FIFO. Each fault has a test in the
bench that fails on release 2.1's RTL. Release 2.1 is built and signed off
from commit c154291 (its layout's digest is in 08a31ce) and release 2.0 from
a26cfb0, each with its own lock set, and release 1.4 from c6ac634.

![Final layout](doc/layout.png)

## Targets and results

Release 2.2 is commit ef86275. Its figures come from the sign-off runs of
both grades on the layout of that commit (recorded in `runs/signoff.csv`,
*Run 023: release 2.2* in `runs/`), which `make signoff` on a clean checkout
repeats; release 2.1's figures stand in parentheses. Figures that touch the
SRAMs (their timing, power and IR drop) rest on the kit's typical-only SRAM
views and are estimates. Where a figure does not depend on the clock, the
layout's one figure is given once.

| target | specification | 1.125 GHz (0.889 ns) | speed grade 1250 (0.800 ns) | judged by |
|---|---|---|---|---|
| standard-cell power, workload at TT (`power_mw - macro_power_mw`) | at most 17.1 / 18.6 mW; release 2.0's plus 0.3 mW (14.27 / 15.46) | 13.980 mW (14.115) | 15.167 mW (15.309) | sign-off goals |
| macro power | at most release 2.0's plus 0.01 mW (63.133 / 67.183) | 63.123761 mW (63.123226) | 67.173759 mW (67.173147) | sign-off goals |
| workload | equal to release 2.0's | 36,675.811 ns | 34,565.811 ns | sign-off goals |
| setup at SS 0.63 V 100 C, 27 ps uncertainty on clk_core | slack >= 0 | +40.9 ps, a `clk_fab` input path (+43.0); `clk_core` +117.5 ps (+120.2) | +26.1 ps, `clk_core` (+31.2); `clk_fab` +40.9 ps | sign-off slack, both modes |
| worst `clk_fab` input path (`axi_wready`) | at least release 1.4's +32.7 ps | +40.9 ps (+43.0) | +40.9 ps | sign-off slack |
| hold at SS and FF 0.77 V 0 C, both modes, 8 ps uncertainty | slack >= 0; +10 ps at FF for the chip's flat timing | +14.3 ps at FF in `func` and in `scan_shift` (+14.7) | same | sign-off slack |
| port budgets (prim 355 ps, AXI 450/500 ps, APB 5 ns) | as specified | met | met | sign-off sdc, slack, clocks |
| slew and capacitance | within the limits with 10% of room at SS, case analysis lifted | least room 16.1% on a `scan_en` net (10.5% on a macro clock feed); `test_mode` 42.1% (37.7%) | same layout | sign-off electrical, own check (check-electrical-room) |
| clock gate enables | setup met after the tree stage at 0.800 ns | +15.5 ps after the tree stage, +82.7 ps routed, own timer (+88.8, +94.4) | same layout | own report (report-gate-enables) |
| clock skew per domain | <= 80 ps | 58.4 / 8.7 / 4.0 ps (clk_core / clk_fab / pclk) at SS (51.6 / 8.0 / 3.3), scan_clk 77.9 ps (54.3) | same layout | own check |
| insertion delay, clk_core and clk_fab | <= 350 ps, aim 300 ps for clk_core | 252.7 / 163.3 ps at SS (263.6 / 165.5), 170.4 / 106.1 ps at FF | same layout | own check |
| clock slew on every clock net, the gates' nets included (SDC limit) | <= 60 ps at SS and FF, after the tree and routed | 49.2 ps at SS routed, 58.0 ps after the tree (53.7, 58.8) | same layout | own checks (check-clock-slew, check-clock-slew-cts) |
| spare cells | a cluster within about 25 um of every cell | 32 clusters, all 736 cells as the floorplan placed them | same layout | floorplan stage, own check (check-spares) |
| spare gate at the worst end of each path class | every class at 0.889 ns; SRAM read and other classes at 0.800 ns, as on release 1.4 | every class | SRAM read +55.5 ps with the gate (+24.0); other -15.8 ps with the gate, open (+41.7) | own report (report-grade-timing) |
| hold buffers and delay cells | < 8% of cell area | 2.53% (2.76%) | same layout | own hold-fix report |
| SLVT cells | <= 28% | 3.6% (3.7%; clock network only) | same layout | own check |
| utilization | 54% +/- 2 points | 53.8% (53.5%) | same layout | sign-off and own check |
| outline | 1.2:1 wide, die at most 26,000 um2 | core 174.204 x 145.26 um (1.20:1), die 176.364 x 147.42 um (25,999.6 um2) | same layout | sign-off placement and goals |
| signal layers | M1 to M7 | M2 to M7 used, none above | same layout | sign-off routing |
| power with the workload run at TT | (estimate, no limit) | 77.1 mW (63.1 mW in the macros) | 82.3 mW (67.2 mW in the macros) | sign-off power |
| static IR drop per rail, 2 mW per macro | <= 3% | 2.41% | 2.52% | sign-off ir (estimate) |
| hit throughput | <= 1,000 cycles per 1,000 primitives | 1,000 | 1,000 | sign-off bench figure |
| hits with a new state on every primitive (four bins) | <= 1,000 cycles per 1,000 primitives | 1,000 (1,500) | 1,000 (1,500) | bench run `directed` (`state_stream`) |
| miss throughput | <= 2,000 cycles per 1,000 primitives | 2,000 | 2,000 | sign-off bench figure |
| heaviest miss stream | <= 2,000 cycles per 1,000 primitives | 2,000 | 2,000 | sign-off bench figure |
| the same stream with every bin in step | <= 2,000 (own check) | 2,078, open | 2,155, open | own check (heavy-in-step-sim) |
| placed instances | about 50,000 | 47,145 (46,913) | same layout | sign-off placement |
| DRC, LVS, routing | clean | 0 violations | same layout | sign-off drc, lvs, routing |
| coverage | >= 90% lines and branches | 99.2% / 98.6% (100.0% / 99.8%) | 99.2% / 98.6% | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 in the release run, 27 of 30 in the record run (27 of 30, 20 of 20) | 28 of 30, 19 of 20 in the release run, 27 of 30 in the record run (27 of 30, 18 of 20) | sign-off mutants |
| no control output unknown after reset | four-state runs pass | pass on the RTL and its netlist | same RTL | own checks (reset-x-sim, sim-four-state) |
| crossings with a random extra cycle per bit | runs pass | pass at 0.889 and 0.800 ns | pass | own check (sync-latency-sim) |

## Status

Release 2.2 is signed off at both grades on one layout. The `--record` runs
on the layout of 63a86d1, whose RTL and flow are those of ef86275, gave
SIGNOFF PASS for `jwaneng_tlw` and for `jwaneng_tlw_1250` (28 passed each),
with the power goals. `make signoff` on a clean checkout of ef86275 rebuilt
that layout exactly (final DEF SHA-256 de9f39d0...) and gave SIGNOFF PASS
for both configurations (29 passed each, the record included), and `signoff
run --release` passed for each on that build (release true). In that run
every own check passed but the listed in-step heavy stream
(`heavy-in-step-sim`, 2,078 and 2,155), and `make signoff` ended with exit 0
after 1 h 57 min, writing this layout's digest to `eco/base.sha256`
(unchanged from the committed one).

The three mends are in the RTL. The event crossings into `pclk` acknowledge a
bundle only once the reset synchronizer shows that `rst_apb_n` was high when
`EVENTS` took it, so a reset of `pclk` sends again what it cleared. At a
`clk_core` reset the `pclk` side compares a count of pass begins, which the
reset freezes, with the closure count of the last events that `EVENTS` kept.
The state log keeps a second full line behind the one at the FIFO push, on
clock gates of its own. The layout's flow gained two guards on the new clock
tree: each macro feed repeater is driven by a copy of the tree driver above
it, and the ECO stage sizes up or splits any routed clock net with less than
12% of room. *Run 023* gives the faults, the tests, the layouts and the
figures before and after.

Open, and known weaknesses that no sign-off bar measures:

- The spare gate no longer fits the "other" path class at 0.800 ns: its
  worst end, `u_core.slots_reserved_q[4]`, has +32.0 ps and would lose
  47.7 ps to the detour (release 2.1: +41.7 ps with the gate). The SRAM read
  class still takes one (+55.5 ps), and at 0.889 ns every class does.
- The heaviest miss stream with every bin in the same step of its line takes
  2,078 cycles per 1,000 primitives at 0.889 ns and 2,155 at
  0.800 ns against 2,000. Two of its seven turns need two W beats a
  primitive, and the fab side sends one a nanosecond, so no write-out reaches
  2,000 there. The own check `heavy-in-step-sim` fails and is listed in
  `signoff/pending`.
- Hits that close many lines at once with a new state on every primitive
  need more than two FIFO words a `clk_fab` cycle, beyond the interface's
  condition for one primitive a cycle: the write-out's 48-bin sizing stream
  so runs at 1,069 cycles per 1,000 primitives.
- An event that `EVENTS` takes at the edge at which `rst_apb_n` falls inside
  the reset synchronizer's setup and hold window can still be lost, and the
  interface's `rst_core_n` row names three cases in which a pass can end with
  neither `PASS_DONE` nor `PASS_DROPPED`.
- The twelve bench runs take about 45 s together, over the 40 s that the
  sign-off bench asks for, which slows its gate-level runs and mutants.
- `clk_core` setup is under release 2.1's at both grades (+117.5 and +26.1 ps against +120.2 and +31.2 ps), the tree stage's
  worst clock pin reads 58.0 ps on the global routes against 60 ps, and
  `scan_clk` skew is 77.9 ps at SS against 80 ps.
- Mutants 11 and 16 of the whole draw survive with the arguments of *Run
  021*. In the record runs mutant 17, a stuck bit of the state log's line
  behind the head, also survived, since no run put a line there. The second
  pass of `state_stream` now holds the fabric off so that lines wait behind
  the head, and it fails on two copies of that mutation made by hand
  (*Run 023*). In the release run's draw, 17 failed that pass at both grades, so 27 of 30 became 28 of 30.
- The metal-only ECO procedure in `eco/` was last run for ECO 1 on release
  1.3's layout (run 016). No ECO exists on release 2.2, so it was not run on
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
