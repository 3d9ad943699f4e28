Made by make eco-patch AREA=rtl NAME=rtl: diff -u of rtl/guillemot_rpe.sv rtl/rpe_mac_array.sv rtl/rpe_registers.sv
--- a/rtl/guillemot_rpe.sv
+++ b/rtl/guillemot_rpe.sv
@@ -53,6 +53,7 @@
   logic [15:0]  cfg_out_groups;
   logic [39:0]  cfg_shift;
   logic [7:0]   cfg_relu;
+  logic         cfg_round;
 
   // core control and status
   logic         run_request;
@@ -270,7 +271,8 @@
     .cfg_layers(cfg_layers),
     .cfg_out_groups(cfg_out_groups),
     .cfg_shift(cfg_shift),
-    .cfg_relu(cfg_relu)
+    .cfg_relu(cfg_relu),
+    .cfg_round(cfg_round)
   );
 
   // Carry weight words to the core
@@ -413,6 +415,7 @@
     .weight_read_addr(weight_read_addr),
     .set_shift(set_shift),
     .set_relu(set_relu),
+    .cfg_round(cfg_round),
     .window_valid(window_valid),
     .window_pos(window_pos),
     .window_first(window_first),
--- a/rtl/rpe_mac_array.sv
+++ b/rtl/rpe_mac_array.sv
@@ -20,6 +20,7 @@
   input  logic [7:0]             weight_read_addr,
   input  logic [4:0]             set_shift,
   input  logic                   set_relu,
+  input  logic                   cfg_round,
 
   // operands
   input  logic                   window_valid,
@@ -292,10 +293,15 @@
   logic signed [23:0] accumulator_operand [COLS];
   logic signed [23:0] accumulator_next [COLS];
   logic signed [23:0] acc_load_value;
+  logic [4:0]         round_bit;
   logic               read_clk;
 
   // set the first-pass load value
-  assign acc_load_value = 24'sd0;
+  // With rounding on, load half an output LSB (bit shift-1). A shift above 21
+  // loads bit 20 instead. Every sum is below 2^20 in magnitude, so it still
+  // rounds to zero, and bits 23 to 21 of the load stay zero as in the base.
+  assign round_bit = (layer_shift > 5'd21) ? 5'd20 : layer_shift - 5'd1;
+  assign acc_load_value = (cfg_round && (layer_shift != 5'd0)) ? (24'sd1 <<< round_bit) : 24'sd0;
 
   // Read the entry, or take the load value, one cycle ahead, so the
   // accumulator stage holds only the add.
--- a/rtl/rpe_registers.sv
+++ b/rtl/rpe_registers.sv
@@ -32,7 +32,8 @@
   output logic [2:0]   cfg_layers,
   output logic [15:0]  cfg_out_groups,
   output logic [39:0]  cfg_shift,
-  output logic [7:0]   cfg_relu
+  output logic [7:0]   cfg_relu,
+  output logic         cfg_round
 );
 
   localparam logic [31:0] ID_VALUE = 32'h52504531;
@@ -134,11 +135,12 @@
       cfg_out_groups <= 16'd0;
       cfg_shift <= 40'd0;
       cfg_relu <= 8'd0;
+      cfg_round <= 1'b0;
     end else if (config_write) begin
-      // Bit 31 of FRAME_SHAPE is reserved and not stored
       if (reg_addr == ADDR_FRAME_SHAPE) begin
         cfg_width_units <= reg_write_data[2:0];
         cfg_height_units <= reg_write_data[13:8];
+        cfg_round <= reg_write_data[31];
       end
       if (reg_addr == ADDR_THRESHOLD)
         cfg_threshold <= reg_write_data[7:0];
@@ -209,6 +211,7 @@
       ADDR_FRAME_SHAPE: begin
         reg_read_data[2:0] = cfg_width_units;
         reg_read_data[13:8] = cfg_height_units;
+        reg_read_data[31] = cfg_round;
       end
       ADDR_THRESHOLD:
         reg_read_data[7:0] = cfg_threshold;
