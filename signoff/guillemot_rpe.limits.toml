# Guillemot-RPE sign-off limits, from the specification
kind = "block"
kit = "asap7"

# Ceiling on the synthesized size: twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 2.0

[timing]
# Crossings between ring_clk and clk, and the asynchronous reset inputs
max_delay_ns = 1.0

# Core clock in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Ring clock in functional mode
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Both clocks during scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Pixel stream from the abutting ISP
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
load_ff = 5.0

# Candidate stream
[[timing.port]]
name = ["cand_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
load_ff = 5.0

# Ring inputs
[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_ns = [0.0, 4.5]

# Ring outputs
[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 4.5]
load_ff = 10.0

# Every other port, and every port during scan shift
[[timing.port]]
name = ["*"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[routing]
top_layer = "M7"

# Static IR drop at the slow corner, with the macros' stated power
[power]
corner = "SS"
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_128x64 = 2.5
macro_mw.fakeregfile_64x64 = 1.5

# Sustained array throughput: 28 of 32 MACs per cycle
[[goal]]
figure = "bench_mac_utilization_pct"
min = 87.5

# Outline fixed at RTL freeze: 5:1 at 52 % starting utilization gives a die of
# 359.10 x 71.82 um
[[goal]]
figure = "die_area_um2"
min = 25790.0
max = 25791.0
