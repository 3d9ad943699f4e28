# Guillemot-RPE functional constraints

# Locate the port-budget helpers beside the signoff command
if {[info commands at_mean_arrival] eq ""} {
  set signoff_home [file dirname [file dirname [exec readlink -f [lindex [auto_execok signoff] 0]]]]
  source [file join $signoff_home sdc.tcl]
}
set constraints_dir [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "constraints"}]

# Clocks
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Hold scan off in functional timing. The flow sets SCAN_ENABLE_FREE, so
# that repair also sees the shift paths and fixes their hold.
if {![info exists ::env(SCAN_ENABLE_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # scan_en switches only at the 10 ns shift clock, so its 1 ns setup is no requirement
  set_false_path -setup -from [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports {pix_tready cand_data* cand_valid cand_last}]
set_load 10 [get_ports {ring_out_* scan_out*}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Add 10 % on the SRAMs, whose Liberty is typical only
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Pixel stream
set core_clock [at_mean_arrival clk]
set_input_delay {*}$core_clock -max 350 [get_ports {pix_tdata* pix_tvalid pix_tlast pix_tuser}]
set_input_delay {*}$core_clock -min 0 [get_ports {pix_tdata* pix_tvalid pix_tlast pix_tuser}]
set_output_delay {*}$core_clock -max 350 [get_ports pix_tready]
set_output_delay {*}$core_clock -min 0 [get_ports pix_tready]

# Candidate stream
set_input_delay {*}$core_clock -max 500 [get_ports cand_ready]
set_input_delay {*}$core_clock -min 0 [get_ports cand_ready]
set_output_delay {*}$core_clock -max 500 [get_ports {cand_data* cand_valid cand_last}]
set_output_delay {*}$core_clock -min 0 [get_ports {cand_data* cand_valid cand_last}]

# Ring
set ring_clock [at_mean_arrival ring_clk]
set_input_delay {*}$ring_clock -max 4500 [get_ports ring_in_*]
set_input_delay {*}$ring_clock -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_clock -max 4500 [get_ports ring_out_*]
set_output_delay {*}$ring_clock -min 0 [get_ports ring_out_*]

# Scan enable and the core's scan chains, at 45 % of the core period
set core_ports [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_clock -max 450 $core_ports
set_input_delay {*}$core_clock -min 0 $core_ports
set core_chains [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_clock -max 450 $core_chains
set_output_delay {*}$core_clock -min 0 $core_chains

# The ring's scan chain, at 45 % of the ring period
set_input_delay {*}$ring_clock -max 4500 [get_ports scan_in[7]]
set_input_delay {*}$ring_clock -min 0 [get_ports scan_in[7]]
set_output_delay {*}$ring_clock -max 4500 [get_ports scan_out[7]]
set_output_delay {*}$ring_clock -min 0 [get_ports scan_out[7]]

# Reset pins, asynchronous and bounded by their crossings' set_max_delay
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$ring_clock 0 [get_ports ring_rst_n]

# Crossings between clk and ring_clk
source [file join $constraints_dir crossings.sdc]
