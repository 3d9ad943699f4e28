# Guillemot-RPE sign-off configuration, rounding ECO revision
include = "signoff/guillemot_rpe.limits.toml"

# Patched copy of the sources (make eco-sources)
design = "build/eco/design.json"

# About 50,000 cells and 11 macros, flat: give every tool three times its time-out
patience = 3

# The netlist is the patched RTL synthesized as the base is (make eco-synth).
# The layout is the routed base database changed by the ECO script.
[files]
synth = "build/eco_flow/results/asap7/guillemot_rpe/eco/1_2_yosys.v"
odb = "build/eco_flow/results/asap7/guillemot_rpe/eco/6_final.odb"
gds = "build/eco_flow/results/asap7/guillemot_rpe/eco/6_final.gds"

# The ECO starts from the routed base layout. Its clock tree, macros and
# every other cell stay where they are, and so do the pins and the outline.
[frozen]
start = "build/flow/results/asap7/guillemot_rpe/base/6_final.odb"
keep = ["clock_tree", "placement", "pins", "outline"]
except = [
  "u_registers.cfg_round",
  "_80820_", "_80821_", "_80822_", "_80823_",
  "_81347_", "_81348_", "_81349_", "_81350_",
  "_79057_",
]
reason = """\
u_registers.cfg_round is the ECO's new ring register bit, a new sink on a ring_clk leaf net of the built tree. \
_80820_ to _80823_ are four core flops that both syntheses name by a counter. The ECO script renames each \
to its name in the patched netlist (_81347_ to _81350_), so that equiv pairs them by name, and each keeps its \
cell, place and clock net. _79057_ is the AND3x1 that drove u_ring_node.ring_out_data[31]. That register \
carries FRAME_SHAPE bit 31 on a read and takes a new next state in the patched netlist, so the ECO script \
builds its new cone and removes the gate, which nothing reads any more."""

# At most 300 cells added or moved
[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 300

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM macros, typical views only. The fakerams lie on their side and take
# the run-time abstracts that the flow places them with. Sign-off reads
# run-time copies of the Liberty views without their power groups, so that
# power.macro_mw counts each macro once, at the specification's figure.
[[macro]]
name = "fakeram_256x128"
lef = "build/macro_lef/fakeram_256x128.lef"
lib = { typical = "build/macro_lib/fakeram_256x128.lib" }
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
lef = "build/macro_lef/fakeram_256x64.lef"
lib = { typical = "build/macro_lib/fakeram_256x64.lib" }
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/macro_lib/fakeregfile_128x64.lib" }
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "build/macro_lib/fakeregfile_64x64.lib" }
model = ["sim/fakeregfile_64x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop after the floorplan and stitches the chains after global placement; scan_out is tied low in the RTL"

# Reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled by a two-flop synchronizer in its own clock domain"

# Resets passed between the domains
[[crossing]]
scheme = "synchroniser"
from = ["u_rst_sync.q"]
reason = "synchronized core reset passed to the ring domain through a two-flop synchronizer, where it clears the FIFO's ring side"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_rst_sync.q"]
reason = "synchronized ring reset passed to the core as abort through a two-flop synchronizer"

# Control and status
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.run_request"]
reason = "run request, a ring_clk register, sampled by a two-flop synchronizer in the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.core_stopped", "u_sequencer.core_busy"]
reason = "stopped and busy status, core registers, sampled by two-flop synchronizers in the ring domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_pyramid.stream_error_toggle"]
reason = "stream error event as a toggle register, sampled by a two-flop synchronizer in the ring domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_nms.frame_count_gray", "u_nms.frame_count[15]"]
reason = "frame count in Gray code, one bit changes per frame, each bit through a two-flop synchronizer; the Gray code's top bit equals the count's, and synthesis keeps only frame_count[15]"

# Weight FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_weight_fifo.write_gray", "u_weight_fifo.read_gray"]
reason = "FIFO pointers in Gray code, each bit through a two-flop synchronizer in the other domain; the read pointer's Gray top bit equals its binary one, and synthesis keeps one flop for both, read_gray[2]"

[[crossing]]
scheme = "qualified"
from = ["u_weight_fifo.entries"]
reason = "FIFO words, read by the core only once the synchronized write pointer shows them written"

# Configuration
[[crossing]]
scheme = "static"
from = ["u_registers.cfg_*"]
reason = "configuration fields, written only while the core is stopped and read by it as static values"

# Supply feed points: both ends of every M9 strap of each rail, where the
# SoC's M9 straps join the block. Generated by scripts/power_sources.tcl
# from the floorplan database (make power-sources); do not edit by hand.
[power.sources]
VDD = [["M9", 6.700, 0.800], ["M9", 6.700, 71.020], ["M9", 12.700, 0.800], ["M9", 12.700, 71.020], ["M9", 18.700, 0.800], ["M9", 18.700, 71.020], ["M9", 24.700, 0.800], ["M9", 24.700, 71.020], ["M9", 30.700, 0.800], ["M9", 30.700, 71.020], ["M9", 36.700, 0.800], ["M9", 36.700, 71.020], ["M9", 42.700, 0.800], ["M9", 42.700, 71.020], ["M9", 48.700, 0.800], ["M9", 48.700, 71.020], ["M9", 54.700, 0.800], ["M9", 54.700, 71.020], ["M9", 60.700, 0.800], ["M9", 60.700, 71.020], ["M9", 66.700, 0.800], ["M9", 66.700, 71.020], ["M9", 72.700, 0.800], ["M9", 72.700, 71.020], ["M9", 78.700, 0.800], ["M9", 78.700, 71.020], ["M9", 84.700, 0.800], ["M9", 84.700, 71.020], ["M9", 90.700, 0.800], ["M9", 90.700, 71.020], ["M9", 96.700, 0.800], ["M9", 96.700, 71.020], ["M9", 102.700, 0.800], ["M9", 102.700, 71.020], ["M9", 108.700, 0.800], ["M9", 108.700, 71.020], ["M9", 114.700, 0.800], ["M9", 114.700, 71.020], ["M9", 120.700, 0.800], ["M9", 120.700, 71.020], ["M9", 126.700, 0.800], ["M9", 126.700, 71.020], ["M9", 132.700, 0.800], ["M9", 132.700, 71.020], ["M9", 138.700, 0.800], ["M9", 138.700, 71.020], ["M9", 144.700, 0.800], ["M9", 144.700, 71.020], ["M9", 150.700, 0.800], ["M9", 150.700, 71.020], ["M9", 156.700, 0.800], ["M9", 156.700, 71.020], ["M9", 162.700, 0.800], ["M9", 162.700, 71.020], ["M9", 168.700, 0.800], ["M9", 168.700, 71.020], ["M9", 174.700, 0.800], ["M9", 174.700, 71.020], ["M9", 180.700, 0.800], ["M9", 180.700, 71.020], ["M9", 186.700, 0.800], ["M9", 186.700, 71.020], ["M9", 192.700, 0.800], ["M9", 192.700, 71.020], ["M9", 198.700, 0.800], ["M9", 198.700, 71.020], ["M9", 204.700, 0.800], ["M9", 204.700, 71.020], ["M9", 210.700, 0.800], ["M9", 210.700, 71.020], ["M9", 216.700, 0.800], ["M9", 216.700, 71.020], ["M9", 222.700, 0.800], ["M9", 222.700, 71.020], ["M9", 228.700, 0.800], ["M9", 228.700, 71.020], ["M9", 234.700, 0.800], ["M9", 234.700, 71.020], ["M9", 240.700, 0.800], ["M9", 240.700, 71.020], ["M9", 246.700, 0.800], ["M9", 246.700, 71.020], ["M9", 252.700, 0.800], ["M9", 252.700, 71.020], ["M9", 258.700, 0.800], ["M9", 258.700, 71.020], ["M9", 264.700, 0.800], ["M9", 264.700, 71.020], ["M9", 270.700, 0.800], ["M9", 270.700, 71.020], ["M9", 276.700, 0.800], ["M9", 276.700, 71.020], ["M9", 282.700, 0.800], ["M9", 282.700, 71.020], ["M9", 288.700, 0.800], ["M9", 288.700, 71.020], ["M9", 294.700, 0.800], ["M9", 294.700, 71.020], ["M9", 300.700, 0.800], ["M9", 300.700, 71.020], ["M9", 306.700, 0.800], ["M9", 306.700, 71.020], ["M9", 312.700, 0.800], ["M9", 312.700, 71.020], ["M9", 318.700, 0.800], ["M9", 318.700, 71.020], ["M9", 324.700, 0.800], ["M9", 324.700, 71.020], ["M9", 330.700, 0.800], ["M9", 330.700, 71.020], ["M9", 336.700, 0.800], ["M9", 336.700, 71.020], ["M9", 342.700, 0.800], ["M9", 342.700, 71.020], ["M9", 348.700, 0.800], ["M9", 348.700, 71.020], ["M9", 354.700, 0.800], ["M9", 354.700, 71.020]]
VSS = [["M9", 3.700, 0.800], ["M9", 3.700, 71.020], ["M9", 9.700, 0.800], ["M9", 9.700, 71.020], ["M9", 15.700, 0.800], ["M9", 15.700, 71.020], ["M9", 21.700, 0.800], ["M9", 21.700, 71.020], ["M9", 27.700, 0.800], ["M9", 27.700, 71.020], ["M9", 33.700, 0.800], ["M9", 33.700, 71.020], ["M9", 39.700, 0.800], ["M9", 39.700, 71.020], ["M9", 45.700, 0.800], ["M9", 45.700, 71.020], ["M9", 51.700, 0.800], ["M9", 51.700, 71.020], ["M9", 57.700, 0.800], ["M9", 57.700, 71.020], ["M9", 63.700, 0.800], ["M9", 63.700, 71.020], ["M9", 69.700, 0.800], ["M9", 69.700, 71.020], ["M9", 75.700, 0.800], ["M9", 75.700, 71.020], ["M9", 81.700, 0.800], ["M9", 81.700, 71.020], ["M9", 87.700, 0.800], ["M9", 87.700, 71.020], ["M9", 93.700, 0.800], ["M9", 93.700, 71.020], ["M9", 99.700, 0.800], ["M9", 99.700, 71.020], ["M9", 105.700, 0.800], ["M9", 105.700, 71.020], ["M9", 111.700, 0.800], ["M9", 111.700, 71.020], ["M9", 117.700, 0.800], ["M9", 117.700, 71.020], ["M9", 123.700, 0.800], ["M9", 123.700, 71.020], ["M9", 129.700, 0.800], ["M9", 129.700, 71.020], ["M9", 135.700, 0.800], ["M9", 135.700, 71.020], ["M9", 141.700, 0.800], ["M9", 141.700, 71.020], ["M9", 147.700, 0.800], ["M9", 147.700, 71.020], ["M9", 153.700, 0.800], ["M9", 153.700, 71.020], ["M9", 159.700, 0.800], ["M9", 159.700, 71.020], ["M9", 165.700, 0.800], ["M9", 165.700, 71.020], ["M9", 171.700, 0.800], ["M9", 171.700, 71.020], ["M9", 177.700, 0.800], ["M9", 177.700, 71.020], ["M9", 183.700, 0.800], ["M9", 183.700, 71.020], ["M9", 189.700, 0.800], ["M9", 189.700, 71.020], ["M9", 195.700, 0.800], ["M9", 195.700, 71.020], ["M9", 201.700, 0.800], ["M9", 201.700, 71.020], ["M9", 207.700, 0.800], ["M9", 207.700, 71.020], ["M9", 213.700, 0.800], ["M9", 213.700, 71.020], ["M9", 219.700, 0.800], ["M9", 219.700, 71.020], ["M9", 225.700, 0.800], ["M9", 225.700, 71.020], ["M9", 231.700, 0.800], ["M9", 231.700, 71.020], ["M9", 237.700, 0.800], ["M9", 237.700, 71.020], ["M9", 243.700, 0.800], ["M9", 243.700, 71.020], ["M9", 249.700, 0.800], ["M9", 249.700, 71.020], ["M9", 255.700, 0.800], ["M9", 255.700, 71.020], ["M9", 261.700, 0.800], ["M9", 261.700, 71.020], ["M9", 267.700, 0.800], ["M9", 267.700, 71.020], ["M9", 273.700, 0.800], ["M9", 273.700, 71.020], ["M9", 279.700, 0.800], ["M9", 279.700, 71.020], ["M9", 285.700, 0.800], ["M9", 285.700, 71.020], ["M9", 291.700, 0.800], ["M9", 291.700, 71.020], ["M9", 297.700, 0.800], ["M9", 297.700, 71.020], ["M9", 303.700, 0.800], ["M9", 303.700, 71.020], ["M9", 309.700, 0.800], ["M9", 309.700, 71.020], ["M9", 315.700, 0.800], ["M9", 315.700, 71.020], ["M9", 321.700, 0.800], ["M9", 321.700, 71.020], ["M9", 327.700, 0.800], ["M9", 327.700, 71.020], ["M9", 333.700, 0.800], ["M9", 333.700, 71.020], ["M9", 339.700, 0.800], ["M9", 339.700, 71.020], ["M9", 345.700, 0.800], ["M9", 345.700, 71.020], ["M9", 351.700, 0.800], ["M9", 351.700, 71.020]]
