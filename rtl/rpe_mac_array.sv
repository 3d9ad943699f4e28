// Weight-stationary MAC array

module rpe_mac_array #(
  parameter int COLS = 8
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   core_rst,
  input  logic                   abort,

  // weight FIFO, core side
  input  logic                   weight_valid,
  input  logic [7:0]             weight_addr,
  input  logic [127:0]           weight_data,
  output logic                   weight_pop,

  // sequencer
  input  logic                   weight_load_enable,
  input  logic                   weight_read_en,
  input  logic [7:0]             weight_read_addr,
  input  logic [4:0]             set_shift,
  input  logic                   set_relu,

  // operands
  input  logic                   window_valid,
  input  logic [3:0]             window_pos,
  input  logic                   window_first,
  input  logic                   window_last,
  input  logic [31:0]            window_data,

  // full sums of the last pass
  output logic                   result_valid,
  output logic [3:0]             result_pos,
  output logic [24*COLS-1:0]     result_data,
  output logic [4:0]             layer_shift,
  output logic                   layer_relu
);

  localparam int ROWS = 4;
  localparam int POSITIONS = 16;

  logic rst;
  assign rst = core_rst | abort;

  // pop and write weight words
  // Pop at most every second cycle, so the registered pop never takes a word
  // that the FIFO has not yet presented.
  always_ff @(posedge clk) begin
    if (rst)
      weight_pop <= 1'b0;
    else
      weight_pop <= weight_load_enable && weight_valid && !weight_pop;
  end

  always_ff @(posedge clk) begin
    if (!rst)
      assert (!(weight_pop && weight_read_en));
  end

  // weight banks
  logic       bank_en;
  logic [7:0] bank_addr;
  logic [63:0] bank_rd_data [2];

  assign bank_en = weight_pop || weight_read_en;
  assign bank_addr = weight_pop ? weight_addr : weight_read_addr;

  rpe_weight_bank u_wbank0 (
    .clk(clk),
    .en(bank_en),
    .wr_en(weight_pop),
    .addr(bank_addr),
    .wr_data(weight_data[63:0]),
    .rd_data(bank_rd_data[0])
  );

  rpe_weight_bank u_wbank1 (
    .clk(clk),
    .en(bank_en),
    .wr_en(weight_pop),
    .addr(bank_addr),
    .wr_data(weight_data[127:64]),
    .rd_data(bank_rd_data[1])
  );

  // track the weight reads
  logic [2:0] read_stage;
  logic [2:0] upper_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_stage <= 3'd0;
      upper_stage <= 3'd0;
    end else begin
      read_stage <= {read_stage[1:0], weight_read_en};
      upper_stage <= {upper_stage[1:0], weight_read_addr[0]};
    end
  end

  // register the bank outputs
  logic [127:0] bank_word;
  logic         bank_word_clk;

  rpe_clock_gate u_bank_word_gate (
    .clk(clk),
    .enable(read_stage[0]),
    .test_enable(scan_en),
    .gated_clk(bank_word_clk)
  );

  always_ff @(posedge bank_word_clk)
    bank_word <= {bank_rd_data[1], bank_rd_data[0]};

  // distribute the word
  logic [127:0] distribution;
  logic         distribution_clk;

  rpe_clock_gate u_distribution_gate (
    .clk(clk),
    .enable(read_stage[1]),
    .test_enable(scan_en),
    .gated_clk(distribution_clk)
  );

  always_ff @(posedge distribution_clk)
    distribution <= bank_word;

  // load rows 0 and 1, then rows 2 and 3
  logic load_lower;
  logic load_upper;
  logic lower_clk;
  logic upper_clk;
  logic signed [7:0] weight_lower [2][COLS];
  logic signed [7:0] weight_upper [2][COLS];
  logic signed [7:0] weight [ROWS][COLS];

  assign load_lower = read_stage[2] && !upper_stage[2];
  assign load_upper = read_stage[2] && upper_stage[2];

  rpe_clock_gate u_lower_gate (
    .clk(clk),
    .enable(load_lower),
    .test_enable(scan_en),
    .gated_clk(lower_clk)
  );

  rpe_clock_gate u_upper_gate (
    .clk(clk),
    .enable(load_upper),
    .test_enable(scan_en),
    .gated_clk(upper_clk)
  );

  // byte k of the set feeds row k / COLS, column k mod COLS
  always_ff @(posedge lower_clk) begin
    for (int r = 0; r < 2; r++)
      for (int c = 0; c < COLS; c++)
        weight_lower[r][c] <= distribution[8 * ((COLS * r + c) % 16) +: 8];
  end

  always_ff @(posedge upper_clk) begin
    for (int r = 0; r < 2; r++)
      for (int c = 0; c < COLS; c++)
        weight_upper[r][c] <= distribution[8 * ((COLS * r + c) % 16) +: 8];
  end

  for (genvar c = 0; c < COLS; c++) begin : g_weight
    assign weight[0][c] = weight_lower[0][c];
    assign weight[1][c] = weight_lower[1][c];
    assign weight[2][c] = weight_upper[0][c];
    assign weight[3][c] = weight_upper[1][c];
  end

  // count edges from decision to full set
  logic       swap_open;
  logic [3:0] swap_edges;

  always_ff @(posedge clk) begin
    if (rst) begin
      swap_open <= 1'b0;
      swap_edges <= 4'd0;
    end else if (weight_read_en && !weight_read_addr[0]) begin
      swap_open <= 1'b1;
      swap_edges <= 4'd1;
    end else if (swap_open) begin
      swap_open <= !load_upper;
      swap_edges <= swap_edges + 4'd1;
    end
  end

  // Rows 2 and 3 load at the edge after a cycle that shows load_upper, so a
  // count of 4 in that cycle is the fifth edge.
  always_ff @(posedge clk) begin
    if (!rst && swap_open)
      assert (swap_edges <= 4'd4);
  end

  // register the operands
  logic              operand_valid;
  logic [3:0]        operand_pos;
  logic              operand_first;
  logic              operand_last;
  logic signed [7:0] operand [ROWS];
  logic              operand_clk;

  rpe_clock_gate u_operand_gate (
    .clk(clk),
    .enable(window_valid),
    .test_enable(scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    for (int r = 0; r < ROWS; r++)
      operand[r] <= window_data[8 * r +: 8];
  end

  always_ff @(posedge clk) begin
    if (rst)
      operand_valid <= 1'b0;
    else
      operand_valid <= window_valid;
  end

  always_ff @(posedge clk) begin
    operand_pos <= window_pos;
    operand_first <= window_first;
    operand_last <= window_last;
  end

  // multiply
  logic               product_valid;
  logic [3:0]         product_pos;
  logic               product_first;
  logic               product_last;
  logic signed [15:0] product [ROWS][COLS];

  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++)
      for (int c = 0; c < COLS; c++)
        product[r][c] <= operand[r] * weight[r][c];
  end

  always_ff @(posedge clk) begin
    if (rst)
      product_valid <= 1'b0;
    else
      product_valid <= operand_valid;
  end

  always_ff @(posedge clk) begin
    product_pos <= operand_pos;
    product_first <= operand_first;
    product_last <= operand_last;
  end

  // sum each column
  logic               sum_valid;
  logic [3:0]         sum_pos;
  logic               sum_last;
  logic signed [17:0] column_sum [COLS];

  always_ff @(posedge clk) begin
    for (int c = 0; c < COLS; c++)
      column_sum[c] <= (18'(product[0][c]) + 18'(product[1][c])) + (18'(product[2][c]) + 18'(product[3][c]));
  end

  always_ff @(posedge clk) begin
    if (rst)
      sum_valid <= 1'b0;
    else
      sum_valid <= product_valid;
  end

  always_ff @(posedge clk) begin
    sum_pos <= product_pos;
    sum_last <= product_last;
  end

  // hold the layer shift and ReLU
  // They change when the first position of a set enters the multipliers. The
  // previous set's last sum leaves the shifter at that same edge.
  always_ff @(posedge clk) begin
    if (operand_valid && (operand_pos == 4'd0)) begin
      layer_shift <= set_shift;
      layer_relu <= set_relu;
    end
  end

  // accumulate
  logic [24*COLS-1:0] accumulator [POSITIONS];
  logic signed [23:0] accumulator_operand [COLS];
  logic signed [23:0] accumulator_next [COLS];
  logic signed [23:0] acc_load_value;
  logic               read_clk;

  // set the first-pass load value
  assign acc_load_value = 24'sd0;

  // Read the entry, or take the load value, one cycle ahead, so the
  // accumulator stage holds only the add.
  rpe_clock_gate u_read_gate (
    .clk(clk),
    .enable(product_valid),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    for (int c = 0; c < COLS; c++)
      accumulator_operand[c] <= product_first ? acc_load_value : accumulator[product_pos][24 * c +: 24];
  end

  always_comb begin
    for (int c = 0; c < COLS; c++)
      accumulator_next[c] = accumulator_operand[c] + 24'(column_sum[c]);
  end

  for (genvar p = 0; p < POSITIONS; p++) begin : g_position
    logic               position_enable;
    logic               position_clk;
    logic [24*COLS-1:0] entry;

    assign position_enable = sum_valid && !sum_last && (sum_pos == p);
    assign accumulator[p] = entry;

    always_ff @(posedge position_clk) begin
      for (int c = 0; c < COLS; c++)
        entry[24 * c +: 24] <= accumulator_next[c];
    end

    rpe_clock_gate u_gate (
      .clk(clk),
      .enable(position_enable),
      .test_enable(scan_en),
      .gated_clk(position_clk)
    );
  end

  // pass full sums to the requantizer
  logic result_clk;

  rpe_clock_gate u_result_gate (
    .clk(clk),
    .enable(sum_valid && sum_last),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    for (int c = 0; c < COLS; c++)
      result_data[24 * c +: 24] <= accumulator_next[c];
  end

  always_ff @(posedge clk) begin
    if (rst)
      result_valid <= 1'b0;
    else
      result_valid <= sum_valid && sum_last;
  end

  always_ff @(posedge clk)
    result_pos <= sum_pos;

endmodule
