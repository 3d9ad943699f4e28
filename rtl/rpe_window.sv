// Window unit

module rpe_window (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         core_rst,
  input  logic         abort,

  // grid row writes
  input  logic         grid_wr_en,
  input  logic [1:0]   grid_wr_buffer,
  input  logic [5:0]   grid_wr_addr,
  input  logic [63:0]  grid_wr_data,

  // position feed
  input  logic         feed_valid,
  input  logic [3:0]   feed_pos,
  input  logic         feed_first,
  input  logic         feed_last,
  input  logic         feed_grid,
  input  logic [2:0]   feed_segment,
  input  logic         feed_last_segment,
  input  logic [1:0]   feed_dx,
  input  logic [1:0]   feed_buffer,
  input  logic         feed_row_zero,
  input  logic         feed_bank,
  input  logic [2:0]   feed_input_group,

  // feature bank writes
  input  logic         fmap_wr_en,
  input  logic         fmap_wr_bank,
  input  logic [7:0]   fmap_wr_addr,
  input  logic [127:0] fmap_wr_data,

  // operands to the array
  output logic         window_valid,
  output logic [3:0]   window_pos,
  output logic         window_first,
  output logic         window_last,
  output logic [31:0]  window_data
);

  logic rst;
  assign rst = core_rst | abort;

  // locate the tap column
  logic [6:0] tap_x;
  logic       outside_left;
  logic       outside_right;
  logic       grid_read;
  logic       bank_read;

  assign tap_x = {feed_segment, feed_pos} + {{5{feed_dx[1]}}, feed_dx};
  assign outside_left = (feed_segment == 3'd0) && (feed_pos == 4'd0) && (feed_dx == 2'b11);
  assign outside_right = feed_last_segment && (feed_pos == 4'd15) && (feed_dx == 2'b01);
  assign grid_read = feed_valid && feed_grid && !feed_row_zero && !outside_left && !outside_right;
  assign bank_read = feed_valid && !feed_grid && !feed_pos[0];

  // register the read addresses
  logic [3:0] grid_rd_en;
  logic [5:0] grid_rd_addr;
  logic       address_valid;
  logic [3:0] address_pos;
  logic       address_first;
  logic       address_last;
  logic       address_grid;
  logic       address_zero;
  logic       address_half;
  logic [1:0] address_buffer;
  logic       address_bank;
  logic       address_cell;

  always_ff @(posedge clk) begin
    if (rst) begin
      grid_rd_en <= 4'd0;
      address_valid <= 1'b0;
    end else begin
      for (int k = 0; k < 4; k++)
        grid_rd_en[k] <= grid_read && (feed_buffer == k[1:0]);
      address_valid <= feed_valid;
    end
  end

  always_ff @(posedge clk) begin
    grid_rd_addr <= tap_x[6:1];
    address_pos <= feed_pos;
    address_first <= feed_first;
    address_last <= feed_last;
    address_grid <= feed_grid;
    address_zero <= feed_grid && !grid_read;
    address_half <= tap_x[0];
    address_buffer <= feed_buffer;
    address_bank <= feed_bank;
    address_cell <= feed_pos[0];
  end

  // drive the feature bank ports
  // Writes come on the other cycle parity than reads, so a port never sees both.
  logic [1:0] fmap_en;
  logic [1:0] fmap_we;
  logic [7:0] fmap_addr [2];
  logic [7:0] bank_rd_addr;
  logic       bank_group_half;

  assign bank_rd_addr = {feed_segment, feed_pos[3:1], feed_input_group[2:1]};

  always_ff @(posedge clk) begin
    if (rst) begin
      fmap_en <= 2'd0;
      fmap_we <= 2'd0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        fmap_en[b] <= (fmap_wr_en && (fmap_wr_bank == b[0])) || (bank_read && (feed_bank == b[0]));
        fmap_we[b] <= fmap_wr_en && (fmap_wr_bank == b[0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (fmap_wr_en && (fmap_wr_bank == b[0]))
        fmap_addr[b] <= fmap_wr_addr;
      else
        fmap_addr[b] <= bank_rd_addr;
    end
    bank_group_half <= feed_input_group[0];
  end

  always_ff @(posedge clk) begin
    if (!rst)
      assert (!(fmap_wr_en && bank_read && (fmap_wr_bank == feed_bank)));
  end

  // line buffers and feature banks
  logic [63:0]  grid_rd_data [4];
  logic [127:0] fmap_rd_data [2];

  rpe_grid_buffer u_lb_grid0 (
    .clk(clk),
    .wr_en(grid_wr_en && (grid_wr_buffer == 2'd0)),
    .wr_addr(grid_wr_addr),
    .wr_data(grid_wr_data),
    .rd_en(grid_rd_en[0]),
    .rd_addr(grid_rd_addr),
    .rd_data(grid_rd_data[0])
  );

  rpe_grid_buffer u_lb_grid1 (
    .clk(clk),
    .wr_en(grid_wr_en && (grid_wr_buffer == 2'd1)),
    .wr_addr(grid_wr_addr),
    .wr_data(grid_wr_data),
    .rd_en(grid_rd_en[1]),
    .rd_addr(grid_rd_addr),
    .rd_data(grid_rd_data[1])
  );

  rpe_grid_buffer u_lb_grid2 (
    .clk(clk),
    .wr_en(grid_wr_en && (grid_wr_buffer == 2'd2)),
    .wr_addr(grid_wr_addr),
    .wr_data(grid_wr_data),
    .rd_en(grid_rd_en[2]),
    .rd_addr(grid_rd_addr),
    .rd_data(grid_rd_data[2])
  );

  rpe_grid_buffer u_lb_grid3 (
    .clk(clk),
    .wr_en(grid_wr_en && (grid_wr_buffer == 2'd3)),
    .wr_addr(grid_wr_addr),
    .wr_data(grid_wr_data),
    .rd_en(grid_rd_en[3]),
    .rd_addr(grid_rd_addr),
    .rd_data(grid_rd_data[3])
  );

  rpe_fmap_bank u_fmap0 (
    .clk(clk),
    .en(fmap_en[0]),
    .wr_en(fmap_we[0]),
    .addr(fmap_addr[0]),
    .wr_data(fmap_wr_data),
    .rd_data(fmap_rd_data[0])
  );

  rpe_fmap_bank u_fmap1 (
    .clk(clk),
    .en(fmap_en[1]),
    .wr_en(fmap_we[1]),
    .addr(fmap_addr[1]),
    .wr_data(fmap_wr_data),
    .rd_data(fmap_rd_data[1])
  );

  // track the macro reads
  logic [3:0] read_grid;
  logic [1:0] read_bank;
  logic       read_valid;
  logic [3:0] read_pos;
  logic       read_first;
  logic       read_last;
  logic       read_grid_source;
  logic       read_zero;
  logic       read_half;
  logic [1:0] read_buffer;
  logic       read_bank_select;
  logic       read_cell;
  logic       read_group_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_grid <= 4'd0;
      read_bank <= 2'd0;
      read_valid <= 1'b0;
    end else begin
      read_grid <= grid_rd_en;
      read_bank <= fmap_en & ~fmap_we;
      read_valid <= address_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_pos <= address_pos;
    read_first <= address_first;
    read_last <= address_last;
    read_grid_source <= address_grid;
    read_zero <= address_zero;
    read_half <= address_half;
    read_buffer <= address_buffer;
    read_bank_select <= address_bank;
    read_cell <= address_cell;
    read_group_half <= bank_group_half;
  end

  // capture one cell, or one channel half of two cells
  logic [31:0] grid_word [4];
  logic [63:0] bank_word [2];

  for (genvar k = 0; k < 4; k++) begin : g_grid_capture
    logic        capture;
    logic        gated_clk;
    logic [31:0] word;

    assign capture = read_grid[k];
    assign grid_word[k] = word;

    always_ff @(posedge gated_clk)
      word <= read_half ? grid_rd_data[k][63:32] : grid_rd_data[k][31:0];

    rpe_clock_gate u_gate (
      .clk(clk),
      .enable(capture),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank_capture
    logic        capture;
    logic        gated_clk;
    logic [63:0] word;

    assign capture = read_bank[b];
    assign bank_word[b] = word;

    // keep channels 4i to 4i+3 of both cells
    always_ff @(posedge gated_clk) begin
      if (read_group_half)
        word <= {fmap_rd_data[b][127:96], fmap_rd_data[b][63:32]};
      else
        word <= {fmap_rd_data[b][95:64], fmap_rd_data[b][31:0]};
    end

    rpe_clock_gate u_gate (
      .clk(clk),
      .enable(capture),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );
  end

  logic       source_valid;
  logic [3:0] source_pos;
  logic       source_first;
  logic       source_last;
  logic       source_grid;
  logic       source_zero;
  logic [1:0] source_buffer;
  logic       source_bank;
  logic       source_cell;

  always_ff @(posedge clk) begin
    if (rst)
      source_valid <= 1'b0;
    else
      source_valid <= read_valid;
  end

  always_ff @(posedge clk) begin
    source_pos <= read_pos;
    source_first <= read_first;
    source_last <= read_last;
    source_grid <= read_grid_source;
    source_zero <= read_zero;
    source_buffer <= read_buffer;
    source_bank <= read_bank_select;
    source_cell <= read_cell;
  end

  // select the operand
  logic [31:0] bank_cell;
  logic [31:0] operand;
  logic        operand_gated_clk;

  assign bank_cell = source_cell ? bank_word[source_bank][63:32] : bank_word[source_bank][31:0];

  always_comb begin
    if (source_zero)
      operand = 32'd0;
    else if (source_grid)
      operand = grid_word[source_buffer];
    else
      operand = bank_cell;
  end

  rpe_clock_gate u_operand_gate (
    .clk(clk),
    .enable(source_valid),
    .test_enable(scan_en),
    .gated_clk(operand_gated_clk)
  );

  always_ff @(posedge operand_gated_clk)
    window_data <= operand;

  always_ff @(posedge clk) begin
    if (rst)
      window_valid <= 1'b0;
    else
      window_valid <= source_valid;
  end

  always_ff @(posedge clk) begin
    window_pos <= source_pos;
    window_first <= source_first;
    window_last <= source_last;
  end

endmodule
