# Guillemot-RPE

Guillemot-RPE is the code region proposal engine of a fixed-mount reader SoC.
It takes 8-bit pixels from the ISP on a 32-bit AXI4-Stream, builds a pyramid
down to an eighth-scale grid of four channels, runs a small convolutional
network on that grid in a 4 x 8 weight-stationary INT8 array, and sends the 32
strongest barcode and 2D-code candidates of each frame on a 64-bit stream. A
register ring on its own 100 MHz clock sets the layer shapes and loads the
weights. The block is about 50,000 cells and 11 SRAM macros in ASAP7 at
1.0 GHz, built flat with OpenROAD-flow-scripts and the hooks in `flow/`.

![Routed layout](runs/layout_routed.png)

The picture is the routed layout of run 13 (see `runs/`), west end on the
left, drawn without the M8 and M9 power straps that cover the whole strip:
the pyramid buffers and the two upright grid-buffer columns, the feature
banks, the weight banks around the array, and the upright heatmap buffer at
the south edge. The full-height M7 straps and the M6 straps of the power grid
run across it. The pixel pins are on the north edge, the candidate pins on
the south edge and the ring pins on the east edge.

## Status

The block comes in two revisions: the **base** revision, which truncates at
requantization, and the **ECO** revision, which adds rounding to nearest
behind bit 31 of `FRAME_SHAPE` and is made on the base's routed layout.

**Release 1.1 is commit c099db8, and both revisions are signed off in it.**
Main holds work since release 1.1, from commit e3254a4 on, that is not yet
released (see "Changes since release 1.1" below). It changes no layout: `rtl/`, `constraints/` and
`flow/` are release 1.1's, and the changes go out with the next release.

A clean clone of commit aa39383 built the base revision to GDS on 12
threads and signed it off (run 25). Its ECO stage did not repeat release
1.0's layout, because the stage's random patterns were not seeded (design
review, RR-5). Commit c099db8 seeds them; the clone was moved on to it and
`make signoff` found every base stage up to date, signed the base off again
and made the ECO stage anew (run 26). The figures did not move, so
`runs/signoff.csv` is release 1.0's, and `make release`'s two steps ran
with the release bars (run 27). See `runs/24_release_1_1.rst`.

Both layouts equal release 1.0's: the base's placed database, final netlist
and DEF, and the ECO's final netlist and DEF, have the checksums of runs 20
and 21.

- Base revision: `SIGNOFF PASS guillemot_rpe: 28 passed` in the recorded
  run, which wrote the base's figures unchanged (runs 25 and 26), then
  `SIGNOFF PASS guillemot_rpe: 29 passed` with the release bars (run 27),
  every own check passing in each.
- ECO revision: `SIGNOFF PASS guillemot_rpe_eco: 29 passed` in the
  recorded run, which wrote the ECO's figures unchanged (run 26), then
  `SIGNOFF PASS guillemot_rpe_eco: 30 passed` with the release bars (run
  27), every own check passing in each and the frozen check passing with
  the ten named exceptions. The ECO adds 234 cells and moves none (5
  removed, 0 resized); its clock tree, macros, pins and outline are
  unchanged.
- In release 1.1, `signoff/pending` held two rows, both under the project's
  own keys and both from the reset-length check (RR-3 and RR-4, below), and
  the sign-off command's own items were all closed. Main closes both rows,
  and `signoff/pending` is empty (run 29).

Release 1.0 was commit e256111 (runs 20 and 21, `runs/20_release.rst`).
Hand-off views were written from release 1.0's layouts (`make views`; see
`doc/integration.rst`). Release 1.1's layouts are the same, and the views
were not written again.

### Changes since release 1.1 (not released)

- **First words after a ring reset (integration).** The ring node is sure to
  take a packet only when its header is sampled on the fourth `ring_clk`
  edge after `ring_rst_n` rises or later. The words on the first two edges
  are ignored, and the word on the third is ignored when the ring reset's
  synchronizer resolves late. Release 1.1's interface document promised
  the third edge, so check the ring master's first packet after a ring
  reset against the new rule (`doc/interface.rst`, "First words after a
  ring reset"; design review, RR-3). The RTL is unchanged.
- **Bench.** The first `CTRL` read after a ring reset is sampled on the
  fourth edge, after a ring reset alone and after both resets released
  together, and the bench tells from the node's output whether it took a
  read header on the third edge. The `core_reset` run's paired reads of
  `FRAME_COUNT` and `STATUS` give the four resets of each alignment one key
  for the synchronizer model, so that they resolve alike in random mode
  (RR-4). `make reset-length` now passes with no open run. It also builds
  the bench with a copy of `rpe_registers` that hides the count too
  briefly, and the paired check fails on it (run 29).
- **Hold figures.** `make measure-hold` times release 1.0's base layout in
  both modes at FF and SS, matches every endpoint with sign-off's record,
  and counts what the 12,660 hold buffers carry (run 28,
  `runs/28_hold_figures.rst`). Without its buffers, an estimate puts 1,975
  endpoints under 0 ps and 7,519 under 25 ps at FF. The scan inputs whose
  previous flop shares the leaf or the clock gate need their buffers only
  for the repair's 25 ps margin. The gap between the flow's hold and
  sign-off's lies in the global route parasitics, 7.0 ps on this layout.
  Every hold delay is built of `BUFx2`, because the platform's don't-use
  list removes the `HB*xp67` delay cells. These are figures, not targets.

### Changes in release 1.1

Release 1.1 changes no layout. The RTL and the constraints are those of
release 1.0, the flow differs only in how the ECO stage seeds its random
patterns, and both revisions were built and signed off again.

- **Reset length (integration).** A 40 ns `rst_n` pulse could leave the core
  with the weight FIFO's old write pointer, so that it wrote a stale word into
  a weight bank (design review, RR-1). Hold `rst_n` low for at least 60 ns
  and `ring_rst_n` for at least 40 ns, with both clocks running
  (`doc/interface.rst`, "Resets"; derived in the specification, "Minimum
  reset length"). Check the SoC's reset sequencer against the new `rst_n`
  figure. Every reset test of the bench runs at these lengths.
- **Reset-length check.** `make reset-length` runs the bench with a
  synchronizer model that resolves chosen synchronizers at the third edge and
  delays the pointer crossings by 1.0 ns. It shows the fault at 40 ns and
  passes every run at the new lengths (run 23). It runs in `make ci` and in
  the base revision's own checks.
- **Open items.** The same check found two cases that stay open in
  `signoff/pending`: a late ring reset synchronizer also drops the ring word
  on the third edge after `ring_rst_n` rises, where the interface document
  promises only the first two, and no reset length covers it (RR-3); and a
  `core_reset` run with a randomly resolving `u_core_rst_ring_sync` fails a
  `FRAME_COUNT` check that pairs reads from two resets, which then resolved
  differently (RR-4). Reads within one reset pass in that mode.
- **ECO frozen check.** The ECO configuration no longer excepts every
  counter-named cell from `[frozen]`. It names the ten cells that the ECO
  changes on purpose, each with its reason (RR-2, run 24).
- **ECO stage repeats itself.** The script that matches the patched logic to
  the layout's nets by simulation drew its patterns from an unseeded
  generator, so the ECO stage could give a different layout on the same
  inputs (RR-5). Each input's patterns now come from the seed and the
  input's name; with them the stage rebuilt release 1.0's ECO layout
  (run 26).
- **Measurements.** Power by group, cells by origin and the setup slack
  spread of release 1.0's base layout, with the scripts that made them
  (`make measure`, `runs/22_measurements.rst`).

| Target (the specification's) | Base revision: measured | ECO revision: measured | State |
|---|---|---|---|
| Core clock 1.0 GHz at SS, 0.63 V, 100 C, 5 % OCV, 30 ps setup uncertainty | setup WNS +15.4 ps, sign-off on the extracted layout (runs 25 and 27; run 20 the same) | setup WNS +12.0 ps (runs 26 and 27; run 21 the same) | met |
| Hold at SS and FF, 8 ps uncertainty | hold WNS +17.6 ps (runs 25 and 27) | hold WNS +14.7 ps (runs 26 and 27) | met |
| Ring clock 100 MHz, crossings within 1.0 ns | sign-off's constrained, crossings and slack checks pass (runs 25 and 27) | the same (runs 26 and 27) | met |
| Port budgets (pixels 350 ps, candidates 500 ps, ring 4.5 ns) | sign-off's sdc and slack checks pass (runs 25 and 27) | the same (runs 26 and 27) | met |
| Slew at most 320 ps | electrical passes (runs 25 and 27) | electrical passes (runs 26 and 27); worst 302.6 ps at SS (run 21, the same layout) | met |
| Skew at port registers (plan 30 ps), insertion (plan about 300 ps at SS) | clk skew 12.1 ps at SS; insertion 312 ps on average (286 to 351), `scripts/clock_report.tcl` (run 20; the clock report passes in runs 25 to 27) | tree unchanged (frozen check, runs 26 and 27); clk skew 11.6 ps, insertion 315 ps on average (292 to 354) at SS (run 21) | skew met; insertion 4 to 5 % over the plan |
| Throughput, 28 of 32 MACs per cycle (87.5 %) | 88.75 % over back-to-back frames, sign-off goal (runs 25 and 27) | 88.75 % with rounding on and off (runs 26 and 27) | met |
| About 50,000 cells, at most 100,000 synthesized | 46,432 synthesized, 62,791 placed at the end (runs 20 and 25) | 46,620 synthesized, 63,020 placed (runs 21 and 26, the same layout) | met |
| ECO: at most 300 cells added or moved; clock tree, macros, pins and outline kept | n/a | 234 added, 0 moved (5 removed, 0 resized); frozen check passes with the ten named exceptions (runs 26 and 27) | met |
| ECO netlist equivalent to the resynthesized patched RTL | n/a | sign-off's equiv passes (runs 26 and 27) | met |
| Outline 5:1 at 52 % starting utilization, die as frozen | die 359.10 x 71.82 um (25,791 um2, the locked goal), core 353.70 x 70.74 um, 51.7 % at the floorplan (runs 20 and 25) | same outline (run 26) | met |
| Pins: pixels north, candidates south, ring east | as planned, `scripts/check_floorplan.tcl` on the final layout (runs 25 and 27) | pins frozen (run 26) | met |
| Signal routing on M1 to M7 | every net on M2 to M7, 0 router markers after 7 passes (runs 20 and 25) | 0 router markers after 7 passes (runs 21 and 26) | met |
| Static IR drop within 2 % per rail | 0.69 % (VDD) and 0.76 % (VSS) at 37.8 mW, fed at both ends of every M9 strap (run 20; sign-off's ir passes in runs 25 and 27); 1.20 % and 1.34 % with the placeholder views' own macro power counted as well (run 13) | 0.70 % and 0.76 % at 38.2 mW (run 21); ir passes (runs 26 and 27) | met |
| SLVT at most 28 % of cells | 2.0 % of 62,791 cells (runs 25 and 27) | 2.0 % of 63,020 cells (runs 26 and 27) | met |
| Full scan, 8 chains, clock gating | 9,011 scan flops in 8 chains that shift on the final netlist, 66 clock gates (runs 25 and 27) | 9,012 scan flops; all 8 chains shift on the ECO netlist, chain 7 through the new flop (runs 26 and 27) | met |
| Resets at the minimum length (`rst_n` 60 ns, `ring_rst_n` 40 ns), alone and together, late synchronizers | bench at the new lengths; `make reset-length` passes every run at them and shows the fault at 40 ns (run 23, again in runs 25 to 27); on main it passes with no open run (run 29) | bench at the new lengths (runs 23, 26 and 27) | met; RR-3 and RR-4 were open in release 1.1 and are closed on main (run 29) |
| Bench, coverage, mutants | bench 16 of 16; 100 % of lines and branches; mutants pass (runs 25 and 27) | bench 16 of 16 on the patched RTL; 100 %; mutants pass (runs 26 and 27) | met |
| DRC and LVS | DRC deck clean on its 58 drawn windows; LVS clean (runs 25 and 27) | the same (runs 26 and 27) | met |

Each run is listed in `runs/runs.rst` with its commit, and sign-off's main
figures are in `runs/signoff.csv` (rows `guillemot_rpe` from run 13, which
runs 20, 25 and 26 wrote again unchanged, rows `guillemot_rpe_eco` from run
21, which run 26 wrote again unchanged). Figures that touch the SRAM macros are
estimates, because their views are typical-only placeholders, and sign-off
counts each macro at the specification's power through run-time copies of
those views without their power tables (`flow/macro_views.tcl`).

## RTL freeze

The RTL is frozen as of commit a43bb0f, the last commit that changed `rtl/`.
At freeze the floorplan fixes a die of 359.10 x 71.82 um and a core of
353.70 x 70.74 um at 51.6 % utilization, and synthesis gives 46,524 cells
(46,513 by sign-off's count, run 11). From freeze on, CI runs coverage with
the bench (90 % of lines and branches), and a change to `rtl/` needs a reason
from a report, a review or a failing test.

Two faults were found in the RTL after the freeze and fixed in commit f295bf7
(design review, "After RTL freeze", FR-1 and FR-2). The core now clears the
weight FIFO's read pointer and the frame count in the first `clk` cycle after
its reset, not as the reset starts, and the ring side reads `FRAME_COUNT` as 0
while it sees the core reset and for one ring cycle after it. The bench checks
for both came first (commit 80c2e9c), and the `FRAME_COUNT` check fails on the
frozen RTL. The fix adds three flops and about seven gates, and synthesis now
gives 46,443 cells (run 13). The outline stays as frozen, because
`flow/floorplan_size.tcl` holds it rather than sizing the die again.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface (ports, registers, packets, ordering, resets), integration notes, design review |
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `sim/` | behavioral models of the SRAM macros and the ICG cell, for simulation |
| `model/` | bit-exact reference model and the generator of the test cases |
| `tests/cases/` | generated test vectors; `tests/xprop/` the four-state reset check |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC for the `func` and `shift` modes and the crossings |
| `flow/` | OpenROAD-flow-scripts settings and hooks: floorplan, macros, pins, power grid, scan, clock tree |
| `scripts/` | own checks (floorplan and scan plan, clock report, scan shift, Vt share), hand-off views, layout picture |
| `eco/` | the rounding ECO: RTL, model, bench and bench-list patches, its make targets, and the layout stage's scripts |
| `signoff/` | sign-off configurations of both revisions, locked limits and the list of open items |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD,
Yosys with its built-in slang front end, Verilator 5, Icarus Verilog and
Python 3. Only `signoff run ... SIGNOFF PASS` counts as signed off.

## Test command

    make ci

It regenerates the test cases and compares them with the committed ones, runs
the four-state reset check and the reset-length check, runs `signoff` on the design description, the
testbench, coverage and the mutants, takes the design through synthesis, floorplan and
global placement, checks the placed database for unconstrained endpoints,
unmatched constraints, illegal macros and unconnected supplies, runs
`signoff --early` on it, holds it to the floorplan and scan plan, and checks
that sign-off's supply feed points match the M9 straps of the floorplan
(`make power-sources`, for both configurations). The flow runs on 12
threads, pinned in `flow/config.mk`.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `finish`
(each restarts from the previous stage's database), `make redo-cts` and the
other `redo-` targets (one stage from the saved database before it),
`make function` (bench only), `make array-sizes` (the array alone at 6, 8
and 12 columns), `make clock-report`, and `make pin-access` (the router's pin
access alone on the placed database, failing on any pin without an access
point).

`make signoff` builds and signs off both revisions: the base to GDS, then
the ECO stage on the base's final layout, with the base's sign-off running
beside the ECO stage, then the ECO's sign-off. Each revision gets the
sign-off command (`signoff/guillemot_rpe.toml`, `signoff/guillemot_rpe_eco.toml`)
and the project's own checks on its final layout: the four-state reset
check (on the revision's RTL), the reset-length check (base revision), the scan shift through every chain, the
threshold-flavour share, insertion and port-register skew at SS, TT and FF,
and the floorplan check (utilization, macros, pin sides, aspect, routing
layers, M7 power share, scan chains). `make signoff SIGNOFF_FLAGS=--record`
also writes the figures to `runs/signoff.csv`. Once that file is committed,
`make release` signs both built revisions off again with the release bars,
which compare the figures with it; the command will not record and apply
the release bars in one run. On 12 threads `make signoff` took about 4 h
40 min on the machine of runs 20 and 21 (2 h 13 min for the base to GDS,
1 h 55 min for the ECO stage and half an hour for the ECO's sign-off), most
of it in the two detailed routes. On the faster machine of runs 25 and 26
the base took 1 h 49 min to GDS and the ECO stage 1 h 16 min. The time
varies with the machine and its load. `make release` then takes about an hour.

`make measure` measures a final layout (power by group, cells by origin,
setup slack spread) into `build/measure`; see `runs/22_measurements.rst`.
`make -j3 measure-hold` adds hold slack by endpoint class and the hold
buffers' share of it, and needs the base revision's sign-off folder
(`MEASURE_SIGNOFF`); see `runs/28_hold_figures.rst`.

`make views` writes each revision's hand-off views into `build/views/base`
and `build/views/eco`: GDS, LEF abstract, Liberty at the slow and fast
corners (a session each), netlist, SPEF, and an SDC for each mode written
from the final layout; `make views-check REVISION=base` checks one set.

The rounding ECO is built from patches in `eco/`: `make eco-sources` applies
them to a copy of the sources in `build/eco`, `make eco-synth` synthesizes
it, `make eco-layout` patches the base revision's final layout
(`eco/eco_layout.tcl` and `eco/eco_repair.tcl` to global route, then
`eco/eco_route.tcl`; `make redo-eco-grt` and `make redo-eco-route` run one
half each), and `make eco-signoff` signs it off
and runs the own checks on it. The SDC sets no slew limit on clock paths, so
the project needs no clock-slew check of its own; sign-off's clocks check
holds clock-pin slew to 60 ps.

## Flat timing

The block is one flat level with no hardened partition inside it, so there is
no hierarchy to re-time flat: sign-off times the whole layout flat already.
