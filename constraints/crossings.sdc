# Crossings between clk and ring_clk

# Each crossing is bounded to 1 ns with its hold check cut, in place of
# asynchronous clock groups, which would leave the crossing unbounded.

# Reset pins: each is sampled by a two-flop synchronizer in its own domain
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_rst_sync.meta*/D]
set_false_path -hold -from [get_ports rst_n] -to [get_pins u_rst_sync.meta*/D]
# Ring reset pin into its ring_clk synchronizer, asynchronous to the ring clock
set_max_delay 1000 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_pins u_ring_rst_sync.meta*/D]
set_false_path -hold -from [get_ports ring_rst_n] -to [get_pins u_ring_rst_sync.meta*/D]

# Core reset passed to the ring domain through a two-flop synchronizer
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_pins u_core_rst_ring_sync.meta*/D]
set_false_path -hold -from [get_clocks clk] -to [get_pins u_core_rst_ring_sync.meta*/D]
# Ring reset passed to the core as abort through a two-flop synchronizer
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_pins u_abort_sync.meta*/D]
set_false_path -hold -from [get_clocks ring_clk] -to [get_pins u_abort_sync.meta*/D]

# Run request into the core through a two-flop synchronizer
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_pins u_run_sync.meta*/D]
set_false_path -hold -from [get_clocks ring_clk] -to [get_pins u_run_sync.meta*/D]

# Stopped, busy and the stream error toggle into the ring domain through two-flop synchronizers
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_pins {u_stopped_sync.meta*/D u_busy_sync.meta*/D u_stream_error_sync.meta*/D}]
set_false_path -hold -from [get_clocks clk] -to [get_pins {u_stopped_sync.meta*/D u_busy_sync.meta*/D u_stream_error_sync.meta*/D}]

# Frame count in Gray code into the ring domain, one synchronizer a bit
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_pins g_frame_count_sync*u_frame_count_sync.meta*/D]
set_false_path -hold -from [get_clocks clk] -to [get_pins g_frame_count_sync*u_frame_count_sync.meta*/D]

# Weight FIFO read pointer in Gray code into the ring domain
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_pins u_weight_fifo.g_pointer_sync*u_read_gray_sync.meta*/D]
set_false_path -hold -from [get_clocks clk] -to [get_pins u_weight_fifo.g_pointer_sync*u_read_gray_sync.meta*/D]
# Weight FIFO write pointer in Gray code into the core
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_pins u_weight_fifo.g_pointer_sync*u_write_gray_sync.meta*/D]
set_false_path -hold -from [get_clocks ring_clk] -to [get_pins u_weight_fifo.g_pointer_sync*u_write_gray_sync.meta*/D]

# Weight FIFO entries, read by the core only after the write pointer has been synchronized
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_weight_fifo.entries*] -to [get_clocks clk]
set_false_path -hold -from [get_cells u_weight_fifo.entries*] -to [get_clocks clk]

# Configuration fields, written only while the core is stopped and read by it as static values
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_registers.cfg_*] -to [get_clocks clk]
set_false_path -hold -from [get_cells u_registers.cfg_*] -to [get_clocks clk]
