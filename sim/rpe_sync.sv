// Two-flop synchronizer, resolution model

`timescale 1ns / 1ps

module rpe_sync
  import rpe_sync_key_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

  bit late_rise = 1'b0;
  bit late_fall = 1'b0;
  bit random_mode = 1'b0;
  bit verbose = 1'b0;
  real delay_ns = 0.0;
  int unsigned stream = 32'h1;
  int unsigned base = 32'h1;
  int last_epoch = -1;
  int changes = 0;

  string name;
  string list;
  string text;
  string mode;
  string change;
  string edge_name;
  int seed = 1;

  logic d_delayed = 1'b0;
  logic d_seen;
  logic meta;
  logic held = 1'b0;

  // True when a comma-separated list holds a part of this path
  function automatic bit listed(input string names, input string path);
    string fragment;
    int start;
    start = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        fragment = names.substr(start, i - 1);
        start = i + 1;
        if (fragment.len() > 0)
          for (int j = 0; j + fragment.len() <= path.len(); j++)
            if (path.substr(j, j + fragment.len() - 1) == fragment)
              return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int unsigned draw();
    stream = stream ^ (stream << 13);
    stream = stream ^ (stream >> 17);
    stream = stream ^ (stream << 5);
    return stream;
  endfunction

  // Draw for the n-th change under a key, the same in every epoch of that key
  function automatic int unsigned keyed_draw(input int key_value, input int n);
    int unsigned hash;
    hash = base ^ (32'(key_value) * 32'h85eb_ca6b) ^ (32'(n) * 32'hc2b2_ae35);
    hash = hash ^ (hash >> 16);
    hash = hash * 32'h7feb_352d;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h846c_a68b;
    hash = hash ^ (hash >> 16);
    return hash;
  endfunction

  // Pick the mode from the plusargs that name this instance
  initial begin
    name = $sformatf("%m");
    if ($value$plusargs("sync_late=%s", list) && listed(list, name)) begin
      late_rise = 1'b1;
      late_fall = 1'b1;
    end
    if ($value$plusargs("sync_late_rise=%s", list) && listed(list, name))
      late_rise = 1'b1;
    if ($value$plusargs("sync_late_fall=%s", list) && listed(list, name))
      late_fall = 1'b1;
    if ($value$plusargs("sync_random=%s", list) && listed(list, name))
      random_mode = 1'b1;
    if ($value$plusargs("sync_verbose=%s", list) && listed(list, name))
      verbose = 1'b1;
    if ($value$plusargs("sync_delay=%s", list) && listed(list, name)) begin
      delay_ns = 1.0;
      if ($value$plusargs("sync_delay_ns=%s", text))
        delay_ns = text.atoreal();
    end

    // Seed each instance from +seed and its own name, so a run repeats exactly
    void'($value$plusargs("seed=%d", seed));
    stream = 32'h811c_9dc5;
    for (int i = 0; i < name.len(); i++)
      stream = (stream ^ 32'(name[i])) * 32'h0100_0193;
    stream = stream ^ (32'(seed) * 32'h9e37_79b9);
    if (stream == 0)
      stream = 1;
    void'(draw());
    base = stream;

    // Report every instance that does not behave as the RTL
    mode = "";
    if (late_rise && late_fall)
      mode = "late";
    else if (late_rise)
      mode = "late on rise";
    else if (late_fall)
      mode = "late on fall";
    if (random_mode)
      mode = {mode, (mode == "") ? "" : ", ", "random"};
    if (delay_ns > 0.0)
      mode = {mode, (mode == "") ? "" : ", ", $sformatf("input delay %0.3f ns", delay_ns)};
    if (mode != "")
      $display("[%0t] rpe_sync %s: %s", $time, name, mode);
  end

  // Delay every change of d, a transport delay that keeps short pulses
  always @(d) begin
    logic value;
    value = d;
    if (delay_ns > 0.0)
      fork
        begin
          #(delay_ns);
          d_delayed = value;
        end
      join_none
  end

  assign d_seen = (delay_ns > 0.0) ? d_delayed : d;

  // Sample, then settle. A late first stage keeps its old value for one edge
  // after the input changes, so the output follows at the third edge.
  always_ff @(posedge clk) begin
    bit late;
    bit keyed;
    if (rst) begin
      meta <= 1'b0;
      q <= 1'b0;
      held <= 1'b0;
    end else begin
      q <= meta;
      late = 1'b0;
      keyed = 1'b0;
      if (d_seen != meta && !held) begin
        // Count the changes since the bench last set a key
        if (resolution_epoch != last_epoch) begin
          last_epoch = resolution_epoch;
          changes = 0;
        end
        keyed = random_mode && resolution_key >= 0;
        if (d_seen ? late_rise : late_fall)
          late = 1'b1;
        else if (keyed)
          late = keyed_draw(resolution_key, changes) % 2 == 1;
        else if (random_mode)
          late = draw() % 2 == 1;
        changes = changes + 1;
      end
      if (verbose && d_seen != meta && !held) begin
        change = d_seen ? "rose" : "fell";
        edge_name = late ? "third" : "second";
        if (keyed)
          $display("[%0t] rpe_sync %s: d %s, q follows at the %s edge (key %0d, change %0d)", $time, name, change,
                   edge_name, resolution_key, changes - 1);
        else
          $display("[%0t] rpe_sync %s: d %s, q follows at the %s edge", $time, name, change, edge_name);
      end
      if (late) begin
        held <= 1'b1;
      end else begin
        meta <= d_seen;
        held <= 1'b0;
      end
    end
  end

endmodule
