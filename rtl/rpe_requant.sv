// Requantizer

module rpe_requant (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         core_rst,
  input  logic         abort,

  // full sums from the array
  input  logic         result_valid,
  input  logic [3:0]   result_pos,
  input  logic [191:0] result_data,
  input  logic [4:0]   layer_shift,
  input  logic         layer_relu,

  // set in the array
  input  logic         set_head,
  input  logic         set_write_bank,
  input  logic [1:0]   set_group,
  input  logic [2:0]   feed_segment,
  input  logic         feed_last_segment,
  input  logic [6:0]   set_row,
  input  logic         set_last_row,

  // feature bank writes
  output logic         fmap_wr_en,
  output logic         fmap_wr_bank,
  output logic [7:0]   fmap_wr_addr,
  output logic [127:0] fmap_wr_data,

  // head outputs
  output logic         head_valid,
  output logic [6:0]   head_x,
  output logic [6:0]   head_y,
  output logic [63:0]  head_data,
  output logic         head_row_last,
  output logic         head_frame_last
);

  localparam int CHANNELS = 8;

  logic rst;
  assign rst = core_rst | abort;

  // capture the drained output group
  // Taken with the first sum of a last pass. The next last pass is at least
  // two sets later, after this group's last word has been written.
  logic       drain_head;
  logic       drain_bank;
  logic [1:0] drain_group;
  logic [2:0] drain_segment;
  logic       drain_last_segment;
  logic [6:0] drain_row;
  logic       drain_last_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_head <= 1'b0;
    end else if (result_valid && (result_pos == 4'd0)) begin
      drain_head <= set_head;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid && (result_pos == 4'd0)) begin
      drain_bank <= set_write_bank;
      drain_group <= set_group;
      drain_segment <= feed_segment;
      drain_last_segment <= feed_last_segment;
      drain_row <= set_row;
      drain_last_row <= set_last_row;
    end
  end

  // shift and check the range
  logic [7:0] shifted [CHANNELS];
  logic       above [CHANNELS];
  logic       below [CHANNELS];
  logic       shift_valid;
  logic [3:0] shift_pos;
  logic       shift_relu;
  logic       shift_clk;

  rpe_clock_gate u_shift_gate (
    .clk(clk),
    .enable(result_valid),
    .test_enable(scan_en),
    .gated_clk(shift_clk)
  );

  logic signed [23:0] sum [CHANNELS];
  logic signed [23:0] quotient [CHANNELS];

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      sum[c] = result_data[24 * c +: 24];
      quotient[c] = sum[c] >>> layer_shift;
    end
  end

  always_ff @(posedge shift_clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      shifted[c] <= quotient[c][7:0];
      above[c] <= !quotient[c][23] && (quotient[c][22:7] != 16'h0000);
      below[c] <= quotient[c][23] && (quotient[c][22:7] != 16'hffff);
    end
    shift_pos <= result_pos;
    shift_relu <= layer_relu;
  end

  always_ff @(posedge clk) begin
    if (rst)
      shift_valid <= 1'b0;
    else
      shift_valid <= result_valid;
  end

  // saturate and apply ReLU
  logic [7:0] clipped [CHANNELS];
  logic       clip_valid;
  logic [3:0] clip_pos;
  logic       clip_write;
  logic       clip_clk;

  rpe_clock_gate u_clip_gate (
    .clk(clk),
    .enable(shift_valid),
    .test_enable(scan_en),
    .gated_clk(clip_clk)
  );

  always_ff @(posedge clip_clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (above[c])
        clipped[c] <= 8'h7f;
      else if (below[c])
        clipped[c] <= shift_relu ? 8'h00 : 8'h80;
      else if (shift_relu && shifted[c][7])
        clipped[c] <= 8'h00;
      else
        clipped[c] <= shifted[c];
    end
    clip_pos <= shift_pos;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      clip_valid <= 1'b0;
      clip_write <= 1'b0;
    end else begin
      clip_valid <= shift_valid && !drain_head;
      clip_write <= shift_valid && !drain_head && shift_pos[0];
    end
  end

  // send head cells from the clip stage
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      head_row_last <= 1'b0;
      head_frame_last <= 1'b0;
    end else begin
      head_valid <= shift_valid && drain_head;
      head_row_last <= shift_valid && drain_head && drain_last_segment && (shift_pos == 4'd15);
      head_frame_last <= shift_valid && drain_head && drain_last_segment && (shift_pos == 4'd15) && drain_last_row;
    end
  end

  always_ff @(posedge clk) begin
    head_x <= {drain_segment, shift_pos};
    head_y <= drain_row;
  end

  logic [63:0] clipped_word;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_clipped_word
    assign clipped_word[8 * c +: 8] = clipped[c];
  end

  assign head_data = clipped_word;

  // pack two cells per bank word
  // Cell 2k goes to the low half one cycle before cell 2k+1 completes the word.
  logic low_clk;
  logic high_clk;

  rpe_clock_gate u_low_gate (
    .clk(clk),
    .enable(clip_valid && !clip_pos[0]),
    .test_enable(scan_en),
    .gated_clk(low_clk)
  );

  rpe_clock_gate u_high_gate (
    .clk(clk),
    .enable(clip_write),
    .test_enable(scan_en),
    .gated_clk(high_clk)
  );

  logic [63:0] word_low;
  logic [63:0] word_high;

  always_ff @(posedge low_clk)
    word_low <= clipped_word;

  always_ff @(posedge high_clk)
    word_high <= clipped_word;

  assign fmap_wr_data = {word_high, word_low};

  // request the bank write
  // The bank port register takes the request at the edge that loads the high half.
  assign fmap_wr_en = clip_write;
  assign fmap_wr_bank = drain_bank;
  assign fmap_wr_addr = {drain_segment, clip_pos[3:1], drain_group};

endmodule
