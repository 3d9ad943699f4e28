// Four-state reset check

`timescale 1ns / 1ps

module xprop_tb;

  // Control outputs are checked after every edge of their clock from the fourth
  // on, counted from the start, where both reset pins are already low
  localparam int SETTLE_EDGES = 3;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic ring_rst_n;
  logic [31:0] pix_tdata;
  logic pix_tvalid;
  logic pix_tlast;
  logic pix_tuser;
  logic cand_ready;
  logic [31:0] ring_in_data;
  logic ring_in_valid;
  logic ring_in_sop;
  logic scan_en;
  logic [7:0] scan_in;
  wire pix_tready;
  wire [63:0] cand_data;
  wire cand_valid;
  wire cand_last;
  wire [31:0] ring_out_data;
  wire ring_out_valid;
  wire ring_out_sop;
  wire [7:0] scan_out;

  guillemot_rpe dut (
    .clk(clk),
    .rst_n(rst_n),
    .pix_tdata(pix_tdata),
    .pix_tvalid(pix_tvalid),
    .pix_tlast(pix_tlast),
    .pix_tuser(pix_tuser),
    .pix_tready(pix_tready),
    .cand_data(cand_data),
    .cand_valid(cand_valid),
    .cand_last(cand_last),
    .cand_ready(cand_ready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_sop(ring_in_sop),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_sop(ring_out_sop),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks: 1 ns core, 10 ns ring with an unrelated phase
  always #0.5 clk = ~clk;

  initial begin
    #3.7;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // Check the control outputs half a period after each edge
  int core_edges = 0;
  int ring_edges = 0;
  int checks = 0;
  int failures = 0;
  int responses = 0;

  always @(negedge clk) begin
    core_edges++;
    if (core_edges > SETTLE_EDGES) begin
      checks++;
      if ((^{pix_tready, cand_valid, cand_last}) === 1'bx) begin
        failures++;
        if (failures <= 10)
          $display("[%0t] XPROP unknown core output: pix_tready %b cand_valid %b cand_last %b", $time, pix_tready,
                   cand_valid, cand_last);
      end
    end
  end

  always @(negedge ring_clk) begin
    ring_edges++;
    if (ring_out_valid === 1'b1 && ring_out_sop === 1'b1 && ring_out_data[23:20] === 4'd4)
      responses++;
    if (ring_edges > SETTLE_EDGES) begin
      checks++;
      if ((^{ring_out_valid, ring_out_sop}) === 1'bx) begin
        failures++;
        if (failures <= 10)
          $display("[%0t] XPROP unknown ring output: ring_out_valid %b ring_out_sop %b", $time, ring_out_valid,
                   ring_out_sop);
      end
    end
  end

  // Send one ring word half a ring period ahead of its edge
  task automatic ring_word(input logic sop, input logic [31:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_sop = sop;
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_sop = 1'b0;
    ring_in_data = 32'h0;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // Reset with every other input unknown
    $display("[%0t] resets low, inputs unknown", $time);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    pix_tdata = 'x;
    pix_tvalid = 1'bx;
    pix_tlast = 1'bx;
    pix_tuser = 1'bx;
    cand_ready = 1'bx;
    ring_in_data = 'x;
    ring_in_valid = 1'bx;
    ring_in_sop = 1'bx;
    scan_in = 'x;
`ifdef XPROP_BREAK
    // Seen-to-fail check of this bench: a reset pin left unknown
    rst_n = 1'bx;
`endif
    #100.0;

    // Idle inputs, still in reset, then release
    $display("[%0t] inputs idle, resets still low", $time);
    pix_tdata = 32'h0;
    pix_tvalid = 1'b0;
    pix_tlast = 1'b0;
    pix_tuser = 1'b0;
    cand_ready = 1'b1;
    ring_in_data = 32'h0;
    ring_in_valid = 1'b0;
    ring_in_sop = 1'b0;
    scan_in = 8'h0;
    #60.0;
    $display("[%0t] ring reset released", $time);
    ring_rst_n = 1'b1;
    #13.3;
`ifndef XPROP_BREAK
    $display("[%0t] core reset released", $time);
    rst_n = 1'b1;
`endif
    #500.0;

    // Read ID and STATUS, so that the ring outputs toggle
    $display("[%0t] reading ID and STATUS over the ring", $time);
    ring_word(1'b1, 32'h1020_0000);
    ring_word(1'b0, 32'h0);
    ring_word(1'b1, 32'h1020_0002);
    ring_word(1'b0, 32'h0);
    #1500.0;

    $display("[%0t] %0d checks, %0d with an unknown control output, %0d read responses", $time, checks, failures,
             responses);
    if (responses != 2) begin
      $display("[%0t] XPROP the two register reads were not answered", $time);
      failures++;
    end
    if (failures == 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL");
    $finish;
  end

endmodule
