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

The picture is the routed base layout of run 41, west end on the left,
drawn without the M8 and M9 power straps that cover the whole strip. It shows
the pyramid buffers and the two upright grid-buffer columns, the feature
banks, the weight banks around the array, and the upright heatmap buffer at
the south edge. The pixel pins are on the north edge, the candidate pins on
the south edge and the ring pins on the east edge.

## Status

The block comes in two revisions. The **base** revision truncates at
requantization, and the **ECO** revision adds rounding to nearest behind bit
31 of `FRAME_SHAPE` and is made on the base's routed layout.

- **Release 1.1 is commit c099db8**, with both revisions signed off (runs 25
  to 27). It is the last release.
- **Main gives SIGNOFF PASS in both revisions but is not released.** Its RTL keeps the core's count
  of frames in progress true through a waiting first beat, a first beat
  taken in the cycle in which the core sees run fall, and a ring reset, and
  its ring side ignores the ring reset's own clear of the stream error
  state. In run 41, `make signoff` laid out both revisions with that RTL;
  the base gave SIGNOFF PASS with every own check, and the ECO revision,
  made again after a repair of the ECO's slew repair, gave SIGNOFF PASS with
  every own check. `runs/signoff.csv` holds their recorded figures. The
  hand-off views of both revisions were written from run 41's signed-off
  layouts. Release 1.2 has not been made: it still needs a
  release run from a clean checkout of one commit and `make release`.
- `signoff/pending` lists one open item, `guard_slow_clk`: the write guard
  holds only for a `clk` period of 4.5 ns or less, against the 5 ns that the
  integration notes allowed. The integration notes now ask for 4.5 ns.

Both columns give run 41. Targets marked release 1.2 are that release's.

| Target | Base revision: measured | ECO revision: measured | State |
|---|---|---|---|
| Core clock 1.0 GHz at SS, 0.63 V, 100 C, 5 % OCV, 30 ps setup uncertainty | setup WNS +8.6 ps at sign-off (run 41) | setup WNS +6.8 ps (run 41) | met |
| Hold at SS and FF, 8 ps uncertainty, and at least +5 ps (release 1.2) | hold WNS +10.0 ps at FF, +35.5 ps at SS, both modes (run 41) | +10.3 ps at FF, +35.2 ps at SS (run 41) | met |
| Setup WNS at SS at least +10 ps (release 1.2) | +8.6 ps (run 41), on the array's accumulator loop (`column_sum` to `entry`) | n/a | not met, 1.4 ps short |
| Hold buffers at most 4,000, the routed stage's included (release 1.2) | 1,115 (run 41, `make measure`), against 12,660 in release 1.1 | n/a | met |
| Cells without fillers, taps and decaps at most 55,000 (release 1.2) | 51,249 (run 41), against 62,791 | 51,484 (run 41) | met |
| Standard-cell power on the workload not above release 1.1's 11.3 mW | 11.16 mW at SS (run 41, `make measure`) | n/a | met |
| Ring clock 100 MHz, crossings within 1.0 ns | sign-off's constrained, crossings and slack checks pass (run 41) | the same (run 41) | met |
| Port budgets (pixels 350 ps, candidates 500 ps, ring 4.5 ns) | sign-off's sdc and slack checks pass (run 41) | the same (run 41) | met |
| Slew at most 320 ps | electrical passes (run 41) | electrical passes on the second ECO layout; the first failed at 389 ps (run 41) | met |
| Skew at port registers (plan 30 ps), insertion (plan about 300 ps at SS) | clk skew 20.0 ps, insertion 339 ps on average (292 to 380) at SS, `scripts/clock_report.tcl` (run 41) | tree unchanged (frozen check), skew 20.3 ps, insertion 340 ps (run 41) | skew met, insertion 13 % over the plan |
| Throughput, 28 of 32 MACs per cycle (87.5 %) | 88.75 % over back-to-back frames on the workload table, sign-off goal (run 41) | 88.75 % with rounding on and off (run 41) | met |
| About 50,000 cells, at most 100,000 synthesized | 46,488 synthesized (run 41) | 46,752 synthesized (run 41) | met |
| ECO: at most 300 cells added or moved, with clock tree, macros, pins and outline kept | n/a | 240 added, 0 moved (5 removed, 0 resized), no hold cell needed, frozen check passes with the ten named exceptions (run 41) | met |
| ECO netlist equivalent to the resynthesized patched RTL | n/a | sign-off's equiv passes (run 41) | met |
| Outline 5:1 at 52 % starting utilization, die as frozen | die 359.10 x 71.82 um (25,791 um2, the locked goal), core 353.70 x 70.74 um (run 41) | same outline (run 41) | met |
| Pins: pixels north, candidates south, ring east | as planned, `scripts/check_floorplan.tcl` on the final layout (run 41) | pins frozen (run 41) | met |
| Signal routing on M1 to M7 | every net on M2 to M7, 0 router markers after 7 passes (run 41) | 0 markers after 7 passes (run 41) | met |
| Static IR drop within 2 % per rail | 0.80 % (VDD) and 0.86 % (VSS) at 37.7 mW, fed at both ends of every M9 strap (run 41) | 0.81 % and 0.87 % at 38.0 mW (run 41) | met |
| SLVT at most 28 % of cells | 3.0 % of 51,249 cells (run 41) | 3.0 % of 51,484 cells (run 41) | met |
| Full scan, 8 chains, clock gating | 9,015 scan flops in 8 chains stitched by clock-gate group, 72 hops between groups, every chain shifts on the final netlist (run 41) | all 8 chains shift on the ECO netlist (run 41) | met |
| Resets at the minimum length (`rst_n` 60 ns, `ring_rst_n` 40 ns), alone and together, late synchronizers, `clk` at 1 and 5 ns | every reset run of `make reset-length` as expected (run 41) | bench at these lengths (run 41) | met |
| Guarded writes never reach a frame in progress (interface document, "Configuration writes") | holds with `clk` at 4.5 ns or faster: the reset-length check's `run_clear_beat` runs at 1, 3 and 4.5 ns pass; at 5 ns its write guard run fails, listed in `signoff/pending` as `guard_slow_clk` (run 41) | the same RTL | open above 4.5 ns |
| Bench, coverage, mutants | bench 16 of 16, 100 % of lines and branches, mutants pass with five survivors (run 41) | the same on the patched RTL, five survivors (run 41) | met |
| DRC and LVS | DRC deck clean on its 58 drawn windows, LVS clean (run 41) | the same (run 41) | met |

Every run is listed with its commit in the run table in `runs/`, and
sign-off's main figures of both revisions are in `runs/signoff.csv`, as run
41 recorded them. Figures that touch the SRAM macros are estimates, because their
views are typical-only placeholders. Sign-off counts each macro at the
specification's power through run-time copies of those views without their
power tables (`flow/macro_views.tcl`).

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface (ports, registers, packets, ordering, resets), integration notes, design review, release notes |
| `rtl/` | SystemVerilog, one module per file, with SRAMs, clock gates and synchronizers behind wrappers |
| `sim/` | behavioral models of the SRAM macros and the ICG cell, for simulation |
| `model/` | bit-exact reference model and the generator of the test cases |
| `tests/cases/` | generated test vectors (`tests/xprop/` holds the four-state reset check) |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC for the `func` and `shift` modes and the crossings |
| `flow/` | OpenROAD-flow-scripts settings and hooks for floorplan, macros, pins, power grid, scan and clock tree |
| `scripts/` | own checks (floorplan and scan plan, clock report, scan shift, Vt share), measurements, hand-off views, layout picture |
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

It compares freshly generated test cases with the committed ones, runs the
four-state reset check and the reset-length check, and runs `signoff` on the
design description, the testbench, coverage and the mutants. It then takes
the design through synthesis, floorplan and global placement and checks the
placed database for unconstrained endpoints, unmatched constraints, illegal
macros and unconnected supplies. On that database it runs `signoff --early`,
holds the design to the floorplan and scan plan, and checks that sign-off's
supply feed points match the M9 straps of the floorplan for both
configurations (`make power-sources`). The flow runs on 12 threads, pinned in
`flow/config.mk`.

## Building and signing off

`make signoff` builds and signs off both revisions. It builds the base to
GDS, with the hold floor stage between the detailed route and the finishing
steps (`make hold-floor`: the routed base is extracted and every hold
endpoint must keep +5 ps, or it is repaired and routed again), makes the ECO
stage on the base's final layout while the base's sign-off
runs beside it, and then signs off the ECO. Each revision gets the sign-off
command (`signoff/guillemot_rpe.toml`, `signoff/guillemot_rpe_eco.toml`) and
the project's own checks on its final layout: the four-state reset check on
the revision's RTL, the reset-length check (base revision), the scan shift
through every chain, the threshold-flavour share, insertion and port-register
skew at SS, TT and FF, and the floorplan check (utilization, macros, pin
sides, aspect, routing layers, M7 power share, scan chains). On 12 threads,
in run 39, it took 2 h 52 min from the clock tree on (the base's detailed
route 58 min, the ECO stage 70 min, both sign-offs), and synthesis to
placement take about 15 min more.

`make signoff SIGNOFF_FLAGS=--record` also writes the figures to
`runs/signoff.csv`. Once that file is committed, `make release` signs both
built revisions off again with the release bars, which compare the figures
with it. This takes about an hour. Record and release in two runs, because
the command will not do both in one.

The SDC sets no slew limit on clock paths, so the project needs no clock-slew
check of its own. Sign-off's clocks check holds clock-pin slew to 60 ps. The
block is one flat level with no hardened partition inside it, and sign-off
already times the whole layout flat.

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | builds the base revision's stages, each from the previous stage's database |
| `make redo-cts` and the other `redo-` targets | runs one stage again from the saved database before it |
| `make function` | runs the bench alone |
| `make reset-length` | runs the bench at the minimum reset lengths, with synchronizers that resolve late |
| `make array-sizes` | synthesizes the array alone at 6, 8 and 12 columns |
| `make clock-report` | reports insertion and port-register skew of the built tree at SS, TT and FF, and each SRAM's clock lead, input slack and hold buffers |
| `make pin-access` | runs the router's pin access alone on the placed database after the tree, where the delay cells stand, and fails on any pin without an access point |
| `make hold-floor` | checks the routed base's hold against +5 ps on its extraction, and repairs and routes it again where an endpoint is under |
| `make measure` | measures power by group, cells by origin and setup slack spread of a final layout into `build/measure` (run 22) |
| `make -j3 measure-hold` | measures hold slack by endpoint class and the hold buffers' share of it, and needs the base's sign-off folder in `MEASURE_SIGNOFF` (run 28) |
| `make views` | writes each revision's hand-off views into `build/views/base` and `build/views/eco`: GDS, LEF abstract, Liberty at the slow and fast corners, netlist, SPEF and an SDC for each mode |
| `make views-check REVISION=base` | checks one revision's view set |
| `make eco-sources`, `eco-synth` | applies the patches in `eco/` to a copy of the sources in `build/eco`, then synthesizes the copy |
| `make eco-layout` | patches the base's final layout to global route (`eco/eco_layout.tcl`, `eco/eco_repair.tcl`), routes it (`eco/eco_route.tcl`), checks and repairs its hold within the 300-cell budget (`eco/eco_hold.tcl`) and checks the frozen exceptions against the cells it changed (`eco/eco_frozen.tcl`) |
| `make redo-eco-grt`, `redo-eco-route` | runs one half of the ECO layout stage again |
| `make eco-signoff` | signs off the ECO revision and runs the own checks on it |
