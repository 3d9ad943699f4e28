# Guillemot-RPE

Guillemot-RPE is the code region proposal engine of a fixed-mount reader SoC.
It takes 8-bit pixels from the ISP on a 32-bit AXI4-Stream, builds a pyramid
down to an eighth-scale grid of four channels, runs a small convolutional
network on that grid in a 4 x 8 weight-stationary INT8 array, and sends the 32
strongest barcode and 2D-code candidates of each frame on a 64-bit stream. A
register ring on its own 100 MHz clock sets the layer shapes and loads the
weights. The block is about 50,000 cells and 11 SRAM macros in ASAP7 at
1.0 GHz, built flat with OpenROAD-flow-scripts and the hooks in `flow/`.

![Placed layout](runs/layout_placed.png)

The picture is the detailed placement of run 05 (see `runs/`), west end on the
left: pyramid buffers, grid buffers, feature banks, weight banks around the
array, heatmap buffer. The pixel pins are on the north edge, the candidate
pins on the south edge and the ring pins on the east edge.

## Status

The design is **not signed off**. The RTL, the testbench, the constraints and
the flow through global routing are in place, and CI's checks pass. Detailed
routing does not complete: the router finds no access point on the signal
pins of the fakerams lying on their side, and no path to pins of the grid
buffers on the north edge (runs 08 and 10). A trial layout finished from the
global route went through the whole sign-off (run 09, `SIGNOFF FAIL`), and
every open item stands in `signoff/pending`. The RTL is not frozen yet.

| Target (the specification's) | Measured | Run | State |
|---|---|---|---|
| Core clock 1.0 GHz at SS, 0.63 V, 100 C, 5 % OCV, 30 ps setup uncertainty | setup WNS -0.6 ps after detailed placement (ideal clocks); +0.01 ps after global route and repair (propagated clocks, global-route parasitics) | 05, 10 | met at global route; not signed off (no extracted layout) |
| Hold at FF, 8 ps uncertainty | above the 15 ps repair margin after global route | 10 | met at global route; not signed off |
| Ring clock 100 MHz, crossings within 1.0 ns | every crossing bound met after detailed placement | 05 | met at placement |
| Throughput, 28 of 32 MACs per cycle (87.5 %) | 88.75 % over back-to-back frames | 02 | met (RTL) |
| About 50,000 cells, at most 100,000 synthesized | 46,524 cells with the macros | 04 | met |
| Outline 5:1 at 52 % starting utilization | die 359.1 x 71.82 um, core 353.7 x 70.74 um, 51.6 % | 04 | met |
| Pins: pixels north, candidates south, ring east | as planned, checked by `scripts/check_floorplan.tcl` | 03 | met |
| Signal routing on M1 to M7 | global route on M2 to M7 without overflow; detailed route fails at macro pins | 10 | missed |
| Static IR drop within 2 % per rail | not measured: sign-off needs extracted wires | 09 | not measured |
| SLVT at most 28 % of cells | 78 of 48,429 standard cells (0.2 %) after detailed placement, `scripts/vt_share.tcl` | 05 | met at placement |
| Full scan, 8 chains, clock gating | 9,009 scan flops in 8 chains (852 to 1,170 flops) that shift in simulation, 66 clock gates | 05 | met at placement |
| Bench, coverage, mutants | bench 16 of 16, lines and branches 100 %, mutants 29 of 30 and 17 of 20 | 02 | met |

Each run is listed in `runs/runs.rst` with its commit.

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
| `scripts/` | own checks: floorplan and scan plan |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD,
Yosys with its built-in slang front end, Verilator 5, Icarus Verilog and
Python 3. Only `signoff run ... SIGNOFF PASS` counts as signed off.

## Test command

    make ci

It regenerates the test cases and compares them with the committed ones, runs
the four-state reset check, runs `signoff` on the design description, the
testbench and the mutants, takes the design through synthesis, floorplan and
global placement, checks the placed database for unconstrained endpoints,
unmatched constraints, illegal macros and unconnected supplies, runs
`signoff --early` on it, and holds it to the floorplan and scan plan. The flow
runs with 8 threads.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `finish`
(each restarts from the previous stage's database), `make redo-cts` and the
other `redo-` targets (one stage from the saved database before it),
`make function` (bench only), `make array-sizes` (the array alone at 6, 8
and 12 columns), `make clock-report`, and `make signoff`, which builds to GDS,
runs the sign-off command and then the project's own checks (the four-state
reset check, the scan shift through every chain of the final netlist and the
threshold-flavour share). `make signoff` takes hours and fails today at
detailed routing.

## Flat timing

The block is one flat level with no hardened partition inside it, so there is
no hierarchy to re-time flat: sign-off times the whole layout flat already.
