// Weight crossing FIFO

module rpe_cdc_fifo (
  input  logic         ring_clk,
  input  logic         ring_rst,
  input  logic         core_rst_ring,
  input  logic         weight_push,
  input  logic [7:0]   weight_push_addr,
  input  logic [127:0] weight_push_data,
  output logic         weight_full,
  output logic         weight_empty,

  input  logic         clk,
  input  logic         core_rst,
  input  logic         abort,
  output logic         weight_valid,
  output logic [7:0]   weight_addr,
  output logic [127:0] weight_data,
  input  logic         weight_pop
);

  localparam int DEPTH = 4;
  localparam int WORD_BITS = 136;

  logic [WORD_BITS-1:0] entries [DEPTH];

  logic       write_rst;
  logic [2:0] write_bin;
  logic [2:0] write_gray;
  logic [2:0] read_gray_ring;
  logic       write_enable;
  logic [2:0] write_bin_next;
  logic [2:0] write_gray_next;

  logic       read_rst;
  logic       core_rst_last;
  logic       read_clear;
  logic [2:0] read_bin;
  logic [2:0] read_gray;
  logic [2:0] write_gray_core;
  logic       read_enable;
  logic [2:0] read_bin_next;
  logic [2:0] read_gray_next;

  // Clear each side on its own reset or on the other side's, synchronized
  assign write_rst = ring_rst || core_rst_ring;
  assign read_rst = core_rst || abort;

  // Synchronize the pointers
  for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_pointer_sync
    rpe_sync u_read_gray_sync (
      .clk(ring_clk),
      .rst(write_rst),
      .d(read_gray[bit_index]),
      .q(read_gray_ring[bit_index])
    );

    rpe_sync u_write_gray_sync (
      .clk(clk),
      .rst(read_rst),
      .d(write_gray[bit_index]),
      .q(write_gray_core[bit_index])
    );
  end

  // Advance the write pointer
  assign write_enable = weight_push && !weight_full;
  assign write_bin_next = write_bin + {2'd0, write_enable};
  assign write_gray_next = write_bin_next ^ (write_bin_next >> 1);

  always_ff @(posedge ring_clk) begin
    if (write_rst) begin
      write_bin <= 3'd0;
      write_gray <= 3'd0;
      weight_full <= 1'b0;
      weight_empty <= 1'b1;
    end else begin
      write_bin <= write_bin_next;
      write_gray <= write_gray_next;
      weight_full <= write_gray_next == {~read_gray_ring[2:1], read_gray_ring[0]};
      weight_empty <= write_gray_next == read_gray_ring;
    end
  end

  // Store the word
  always_ff @(posedge ring_clk) begin
    if (write_enable)
      entries[write_bin[1:0]] <= {weight_push_addr, weight_push_data};
  end

  // Clear the read pointer on abort, or in the first cycle after a core
  // reset. Cleared as the reset starts, its multi-bit step could reach the
  // ring side before the reset does and pass for reads, which hides the lost
  // words. At the end of the reset the ring side still holds its pointer
  // synchronizer in reset.
  always_ff @(posedge clk) begin
    core_rst_last <= core_rst;
  end

  assign read_clear = abort || (core_rst_last && !core_rst);

  // Advance the read pointer
  assign read_enable = weight_pop && weight_valid;
  assign read_bin_next = read_bin + {2'd0, read_enable};
  assign read_gray_next = read_bin_next ^ (read_bin_next >> 1);

  always_ff @(posedge clk) begin
    if (read_clear) begin
      read_bin <= 3'd0;
      read_gray <= 3'd0;
    end else begin
      read_bin <= read_bin_next;
      read_gray <= read_gray_next;
    end
  end

  always_ff @(posedge clk) begin
    if (read_rst || read_clear)
      weight_valid <= 1'b0;
    else
      weight_valid <= read_gray_next != write_gray_core;
  end

  // Read the oldest word straight from the ring_clk entries. An entry is
  // written at the same edge as its pointer, which then passes two clk flops,
  // so the data is stable when it is read and the path is timed as a crossing.
  assign {weight_addr, weight_data} = entries[read_bin[1:0]];

endmodule
