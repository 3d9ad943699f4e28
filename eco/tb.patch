Made by make eco-patch AREA=tb NAME=tb: diff -u of tb/guillemot_rpe_tb.sv
--- a/tb/guillemot_rpe_tb.sv
+++ b/tb/guillemot_rpe_tb.sv
@@ -19,7 +19,13 @@
   localparam int CASE_TINY = 2;
   localparam int CASE_EMPTY = 3;
   localparam int CASE_BLOCKS = 4;
-  localparam int CASES = 5;
+  localparam int CASE_WORKLOAD_ROUND = 5;
+  localparam int CASE_ROUND = 6;
+  localparam int CASE_ROUND_OFF = 7;
+  localparam int CASE_SHIFT31_OFF = 8;
+  localparam int CASE_EXTREME = 9;
+  localparam int CASE_SHIFT0 = 10;
+  localparam int CASES = 42;
   localparam int MAX_PIXELS = 16384;
   localparam int MAX_CANDS = 256;
   localparam int MAX_REGS = 128;
@@ -130,6 +136,7 @@
   int sweep_kinds = 7;
   int random_trials = 6;
   bit finished = 1'b0;
+  int test_index = 0;
 
   // Shortest reset of each pin, and ring_clk edges that the ring node may
   // take beyond two to enter or leave reset
@@ -184,7 +191,9 @@
   // Test vectors
   //--------------------------------------------------------------------------
 
-  string case_names [CASES] = '{"workload", "small", "tiny", "empty", "blocks"};
+  string case_names [CASES] = '{0: "workload", 1: "small", 2: "tiny", 3: "empty", 4: "blocks", 5: "workload_round",
+                                6: "round", 7: "round_off", 8: "round_shift31_off", 9: "round_extreme",
+                                default: ""};
   bit case_loaded [CASES];
   int case_frames [CASES];
   int case_beats [CASES];
@@ -933,7 +942,7 @@
     if (addr == ADDR_CTRL)
       return 32'h0000_0001;
     if (addr == ADDR_FRAME_SHAPE)
-      return 32'h0000_3f07;
+      return 32'h8000_3f07;
     if (addr == ADDR_THRESHOLD)
       return 32'h0000_00ff;
     if (addr == ADDR_LAYERS)
@@ -1531,10 +1540,15 @@
 
   task automatic power_on_reset();
     realtime t;
+    realtime start;
     note("both resets held from power-on");
+
+    // A test that follows another in the same run starts its reset away from the clock edges
+    start = (test_index > 0) ? safe_time($realtime) : 0.0;
+    wait_until(start);
     rst_n = 1'b0;
     ring_rst_n = 1'b0;
-    wait_until(safe_time(120.0 + 10.0 * (rnd() % 4) + 0.1 * (rnd() % 90)));
+    wait_until(safe_time(start + 120.0 + 10.0 * (rnd() % 4) + 0.1 * (rnd() % 90)));
     ring_rst_n = 1'b1;
     t = safe_time($realtime + 0.1 * (rnd() % 200));
     wait_until(t);
@@ -1599,9 +1613,11 @@
     int frames;
     longint span;
     real utilization;
+    real rounded;
     logic [31:0] value;
 
     load_case(CASE_WORKLOAD);
+    load_case(CASE_WORKLOAD_ROUND);
     power_on_reset();
     reg_expect("ID", ADDR_ID, ID_VALUE, 32'hffff_ffff);
     program_case(CASE_WORKLOAD, 1'b1);
@@ -1620,13 +1636,33 @@
     utilization = real'(frames - 1) * real'(case_macs[CASE_WORKLOAD]) * 100.0 / (32.0 * real'(span));
     note($sformatf("%0d cycles from the first list's end to the last, %0d MACs per frame", span,
                    case_macs[CASE_WORKLOAD]));
-    $display("FIGURE mac_utilization_pct %0.2f", utilization);
 
     frame_count_expect();
     reg_read(ADDR_STATUS, value);
     check_value("STATUS after the frames", value, 32'h0, 32'h0000_0006);
     stop_engine();
     error_expect(4'h0, 4'hf);
+
+    // Same frames and weights, started right after FRAME_SHAPE bit 31 is set
+    note($sformatf("running the %0d workload frames again with rounding", frames));
+    reg_write(ADDR_FRAME_SHAPE, case_register(CASE_WORKLOAD_ROUND, ADDR_FRAME_SHAPE));
+    run_set(1'b1);
+    for (int f = 0; f < frames; f++)
+      frame_push(CASE_WORKLOAD_ROUND, f, 1'b1, FAULT_NONE, -1);
+    wait_lists(600000);
+    span = list_done_cycle[(2 * frames - 1) % 64] - list_done_cycle[frames % 64];
+    if (span <= 0)
+      fail("no throughput measured with rounding");
+    rounded = real'(frames - 1) * real'(case_macs[CASE_WORKLOAD_ROUND]) * 100.0 / (32.0 * real'(span));
+    note($sformatf("%0d cycles with rounding; utilization %0.2f %% truncating and %0.2f %% rounding", span,
+                   utilization, rounded));
+    $display("FIGURE mac_utilization_pct %0.2f", (rounded < utilization) ? rounded : utilization);
+
+    frame_count_expect();
+    reg_expect("FRAME_SHAPE after the rounding frames", ADDR_FRAME_SHAPE,
+               case_register(CASE_WORKLOAD_ROUND, ADDR_FRAME_SHAPE), 32'hffff_ffff);
+    stop_engine();
+    error_expect(4'h0, 4'hf);
   endtask
 
   task automatic test_small();
@@ -1924,7 +1960,7 @@
         read_wait(slots[i], value);
     end
     reg_expect("THRESHOLD after writing all ones", ADDR_THRESHOLD, 32'h0000_00ff, 32'hffff_ffff);
-    reg_expect("FRAME_SHAPE after writing all ones", ADDR_FRAME_SHAPE, 32'h0000_3f07, 32'hffff_ffff);
+    reg_expect("FRAME_SHAPE after writing all ones", ADDR_FRAME_SHAPE, 32'h8000_3f07, 32'hffff_ffff);
     reg_expect("unmapped register", 12'h013, 32'h0, 32'hffff_ffff);
     error_expect(4'h0, 4'hf);
 
@@ -2143,9 +2179,11 @@
     verify_config(CASE_TINY);
     frame_count_expect();
 
-    note("reserved FRAME_SHAPE bit 31 while stopped");
+    note("FRAME_SHAPE bit 31 set and cleared while stopped");
     reg_write(ADDR_FRAME_SHAPE, shape | 32'h8000_0000);
-    reg_expect("FRAME_SHAPE with bit 31 written", ADDR_FRAME_SHAPE, shape, 32'hffff_ffff);
+    reg_expect("FRAME_SHAPE with bit 31 written", ADDR_FRAME_SHAPE, shape | 32'h8000_0000, 32'hffff_ffff);
+    reg_write(ADDR_FRAME_SHAPE, shape);
+    reg_expect("FRAME_SHAPE with bit 31 cleared", ADDR_FRAME_SHAPE, shape, 32'hffff_ffff);
     error_expect(4'h0, 4'hf);
 
     note("weight load while CTRL.run is set and the engine waits for a frame");
@@ -3252,6 +3290,146 @@
     end
   endtask
 
+  // Configure a case without writing FRAME_SHAPE, so that it runs on the register's reset value
+  task automatic program_case_from_reset(input int c, input bit weights);
+    note($sformatf("programming case %s with FRAME_SHAPE at its reset value", case_names[c]));
+    if (case_register(c, ADDR_FRAME_SHAPE) != 32'h0)
+      fail($sformatf("case %s needs FRAME_SHAPE 0x%08x", case_names[c], case_register(c, ADDR_FRAME_SHAPE)));
+    wait_stopped();
+    for (int i = 0; i < case_reg_count[c]; i++)
+      if (case_reg_addr(c, i) != ADDR_FRAME_SHAPE)
+        reg_write(case_reg_addr(c, i), case_reg_value(c, i));
+    if (weights)
+      write_weights(c);
+    ring_flush();
+    verify_config(c);
+  endtask
+
+  task automatic test_rounding();
+    logic [31:0] plain;
+    logic [31:0] rounded;
+
+    load_case(CASE_ROUND);
+    load_case(CASE_ROUND_OFF);
+    load_case(CASE_SHIFT31_OFF);
+    plain = case_register(CASE_ROUND_OFF, ADDR_FRAME_SHAPE);
+    rounded = case_register(CASE_ROUND, ADDR_FRAME_SHAPE);
+    if (plain[31] || rounded != (plain | 32'h8000_0000))
+      fail("the round and round_off cases must differ in FRAME_SHAPE bit 31 alone");
+
+    power_on_reset();
+    reg_expect("FRAME_SHAPE after power-on", ADDR_FRAME_SHAPE, 32'h0, 32'hffff_ffff);
+
+    note("truncating frame with FRAME_SHAPE never written");
+    program_case_from_reset(CASE_SHIFT31_OFF, 1'b1);
+    run_set(1'b1);
+    run_frames(CASE_SHIFT31_OFF, 0, 1, 100000);
+    frame_count_expect();
+
+    note("FRAME_SHAPE bit 31 read back while stopped");
+    stop_engine();
+    reg_write(ADDR_FRAME_SHAPE, 32'h8000_0000);
+    reg_expect("FRAME_SHAPE with bit 31 alone", ADDR_FRAME_SHAPE, 32'h8000_0000, 32'hffff_ffff);
+    reg_write(ADDR_FRAME_SHAPE, 32'h7fff_ffff);
+    reg_expect("FRAME_SHAPE with every bit but 31", ADDR_FRAME_SHAPE, 32'h0000_3f07, 32'hffff_ffff);
+    reg_write(ADDR_FRAME_SHAPE, 32'hffff_ffff);
+    reg_expect("FRAME_SHAPE with every bit", ADDR_FRAME_SHAPE, 32'h8000_3f07, 32'hffff_ffff);
+    error_expect(4'h0, 4'hf);
+
+    note("one layer at every shift from 0 to 31 with rounding");
+    for (int shift = 0; shift < 32; shift++) begin
+      load_case(CASE_SHIFT0 + shift);
+      stop_engine();
+      program_case(CASE_SHIFT0 + shift, 1'b1);
+      run_set(1'b1);
+      run_frames(CASE_SHIFT0 + shift, 0, 1, 100000);
+    end
+    frame_count_expect();
+
+    note("sums below -2^18 at shift 31 with rounding");
+    load_case(CASE_EXTREME);
+    stop_engine();
+    program_case(CASE_EXTREME, 1'b1);
+    run_set(1'b1);
+    run_frames(CASE_EXTREME, 0, 1, 100000);
+
+    note("ring reset alone returns bit 31 to 0");
+    stop_engine();
+    reset_pulse(RESET_RING);
+    ring_cycles_wait(3);
+    wait_stopped();
+    reg_expect("FRAME_SHAPE after a ring reset", ADDR_FRAME_SHAPE, 32'h0, 32'hffff_ffff);
+    error_expect(4'h0, 4'hf);
+    program_case_from_reset(CASE_SHIFT31_OFF, 1'b1);
+    run_set(1'b1);
+    run_frames(CASE_SHIFT31_OFF, 0, 1, 100000);
+
+    note("three layers with shifts 1, 0 and 4, rounding");
+    stop_engine();
+    program_case(CASE_ROUND, 1'b1);
+    run_set(1'b1);
+    run_frames(CASE_ROUND, 0, case_frames[CASE_ROUND], 100000);
+    frame_count_expect();
+
+    note("bit 31 cleared while a rounding frame runs");
+    frame_push(CASE_ROUND, 1, 1'b1, FAULT_NONE, -1);
+    wait_pixels_taken(pix_beats_accepted + 10, 20000);
+    reg_write(ADDR_FRAME_SHAPE, plain);
+    ring_flush();
+    error_expect(4'h1, 4'hf);
+    reg_expect("FRAME_SHAPE after a refused write", ADDR_FRAME_SHAPE, rounded, 32'hffff_ffff);
+    reg_write(ADDR_ERROR, 32'h1);
+    wait_lists(100000);
+
+    note("frame started right after bit 31 is cleared");
+    stop_engine();
+    frame_push(CASE_ROUND_OFF, 0, 1'b1, FAULT_NONE, -1);
+    write_push(ADDR_FRAME_SHAPE, plain, EXP_AUTO);
+    write_push(ADDR_CTRL, 32'h1, EXP_AUTO);
+    ring_flush();
+    wait_lists(100000);
+
+    note("bit 31 set in a truncating frame after CTRL.run is cleared");
+    frame_push(CASE_ROUND_OFF, 1, 1'b1, FAULT_NONE, -1);
+    wait_pixels_taken(pix_beats_accepted + 10, 20000);
+    run_set(1'b0);
+    hint_stopped = 0;
+    ring_cycles_wait(10);
+    if (list_queue.size() == 0)
+      fail("the frame ended before bit 31 could be written");
+    reg_write(ADDR_FRAME_SHAPE, rounded);
+    ring_flush();
+    error_expect(4'h1, 4'hf);
+    reg_expect("FRAME_SHAPE after a refused write", ADDR_FRAME_SHAPE, plain, 32'hffff_ffff);
+    reg_write(ADDR_ERROR, 32'h1);
+    wait_lists(100000);
+    hint_stopped = 2;
+
+    note("frame started right after bit 31 is set");
+    wait_stopped();
+    frame_push(CASE_ROUND, 0, 1'b1, FAULT_NONE, -1);
+    write_push(ADDR_FRAME_SHAPE, rounded, EXP_AUTO);
+    write_push(ADDR_CTRL, 32'h1, EXP_AUTO);
+    ring_flush();
+    wait_lists(100000);
+    frame_count_expect();
+
+    note("core reset alone keeps bit 31");
+    stop_engine();
+    hint_core_reset = 2;
+    reset_pulse(RESET_CORE);
+    ring_flush();
+    wait_core_reset_seen(1'b0);
+    hint_core_reset = 0;
+    wait_stopped();
+    reg_expect("FRAME_SHAPE after a core reset", ADDR_FRAME_SHAPE, rounded, 32'hffff_ffff);
+    run_set(1'b1);
+    run_frames(CASE_ROUND, 1, 1, 100000);
+    frame_count_expect();
+    stop_engine();
+    error_expect(4'h0, 4'hf);
+  endtask
+
   //--------------------------------------------------------------------------
   // Main
   //--------------------------------------------------------------------------
@@ -3260,6 +3438,7 @@
 
   initial begin : main
     string text;
+    string tests [$];
 
     for (int i = 0; i < 64; i++) begin
       reg_value[i] = 32'h0;
@@ -3280,6 +3459,8 @@
       list_done_cycle[i] = 0;
     for (int c = 0; c < CASES; c++)
       case_loaded[c] = 1'b0;
+    for (int shift = 0; shift < 32; shift++)
+      case_names[CASE_SHIFT0 + shift] = $sformatf("round_shift%0d", shift);
 
     // Options
     $timeformat(-9, 1, " ns", 0);
@@ -3313,10 +3494,19 @@
       rng_state = 1;
     void'(rnd());
 
-    case (test_name)
-      "workload": watchdog_us = 400.0;
-      default: watchdog_us = 250.0;
-    endcase
+    // Split a list of tests such as guard,rounding, and give each its own time
+    text = "";
+    for (int i = 0; i <= test_name.len(); i++) begin
+      if (i == test_name.len() || test_name[i] == ",") begin
+        tests.push_back(text);
+        text = "";
+      end else begin
+        text = {text, string'(test_name[i])};
+      end
+    end
+    watchdog_us = 0.0;
+    foreach (tests[i])
+      watchdog_us += (tests[i] == "workload") ? 400.0 : 250.0;
     if ($value$plusargs("watchdog_us=%s", text))
       watchdog_us = text.atoreal();
     note($sformatf("test %s, seed %0d, clk %0.3f ns, ring_clk %0.1f ns at phase %0.1f ns", test_name, seed,
@@ -3343,20 +3533,24 @@
     join_none
 
     // Each test runs in a process of its own, which keeps the compiled bench small
-    case (test_name)
-      "workload": fork test_workload(); join
-      "small": fork test_small(); join
-      "tiny_empty": fork test_tiny_empty(); join
-      "ring": fork test_ring(); join
-      "guard": fork test_guard(); join
-      "guard_round_trip": fork test_guard_round_trip(); join
-      "run_clear_beat": fork test_run_clear_beat(); join
-      "core_reset": fork test_core_reset(); join
-      "ring_reset": fork test_ring_reset(); join
-      "stream": fork test_stream(); join
-      "min_reset": fork test_min_reset(); join
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    foreach (tests[i]) begin
+      test_index = i;
+      case (tests[i])
+        "workload": fork test_workload(); join
+        "small": fork test_small(); join
+        "tiny_empty": fork test_tiny_empty(); join
+        "ring": fork test_ring(); join
+        "guard": fork test_guard(); join
+        "guard_round_trip": fork test_guard_round_trip(); join
+        "run_clear_beat": fork test_run_clear_beat(); join
+        "core_reset": fork test_core_reset(); join
+        "ring_reset": fork test_ring_reset(); join
+        "stream": fork test_stream(); join
+        "min_reset": fork test_min_reset(); join
+        "rounding": fork test_rounding(); join
+        default: fail($sformatf("unknown test %s", tests[i]));
+      endcase
+    end
 
     ring_flush();
     core_cycles_wait(20);
