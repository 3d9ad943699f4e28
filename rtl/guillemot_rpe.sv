// Guillemot-RPE top level

module guillemot_rpe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] pix_tdata,
  input  logic        pix_tvalid,
  input  logic        pix_tlast,
  input  logic        pix_tuser,
  output logic        pix_tready,
  output logic [63:0] cand_data,
  output logic        cand_valid,
  output logic        cand_last,
  input  logic        cand_ready,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [31:0] ring_in_data,
  input  logic        ring_in_valid,
  input  logic        ring_in_sop,
  output logic [31:0] ring_out_data,
  output logic        ring_out_valid,
  output logic        ring_out_sop,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int COLS = 8;

  // resets
  logic         rst_n_core;
  logic         core_rst;
  logic         ring_rst_n_ring;
  logic         ring_rst;
  logic         core_rst_ring;
  logic         abort;

  // ring access
  logic [11:0]  reg_addr;
  logic         reg_write;
  logic [31:0]  reg_write_data;
  logic [31:0]  reg_read_data;
  logic         weight_load;
  logic [7:0]   weight_load_addr;
  logic [127:0] weight_load_data;
  logic         ring_error;

  // configuration
  logic [2:0]   cfg_width_units;
  logic [5:0]   cfg_height_units;
  logic [7:0]   cfg_threshold;
  logic [2:0]   cfg_layers;
  logic [15:0]  cfg_out_groups;
  logic [39:0]  cfg_shift;
  logic [7:0]   cfg_relu;

  // core control and status
  logic         run_request;
  logic         run_core;
  logic         frame_start;
  logic         frame_waiting;
  logic         list_sending;
  logic         list_done;
  logic         core_busy;
  logic         core_stopped;
  logic         stream_error_toggle;
  logic [15:0]  frame_count_gray;
  logic         core_busy_ring;
  logic         core_stopped_ring;
  logic         stream_error_toggle_ring;
  logic [15:0]  frame_count_gray_ring;

  // weight FIFO
  logic         weight_push;
  logic [7:0]   weight_push_addr;
  logic [127:0] weight_push_data;
  logic         weight_full;
  logic         weight_empty;
  logic         weight_valid;
  logic [7:0]   weight_addr;
  logic [127:0] weight_data;
  logic         weight_pop;

  // grid rows
  logic         grid_wr_en;
  logic [1:0]   grid_wr_buffer;
  logic [5:0]   grid_wr_addr;
  logic [63:0]  grid_wr_data;
  logic         grid_row_done;
  logic         grid_row_first;
  logic         grid_row_last;
  logic         grid_row_release;

  // sequencer to window, array and requantizer
  logic         weight_read_en;
  logic [7:0]   weight_read_addr;
  logic         weight_load_enable;
  logic         feed_valid;
  logic [3:0]   feed_pos;
  logic         feed_first;
  logic         feed_last;
  logic         feed_grid;
  logic [2:0]   feed_segment;
  logic         feed_last_segment;
  logic [1:0]   feed_dx;
  logic [1:0]   feed_buffer;
  logic         feed_row_zero;
  logic         feed_bank;
  logic [2:0]   feed_input_group;
  logic [4:0]   set_shift;
  logic         set_relu;
  logic         set_head;
  logic         set_write_bank;
  logic [1:0]   set_group;
  logic [6:0]   set_row;
  logic         set_last_row;

  // window to array
  logic         window_valid;
  logic [3:0]   window_pos;
  logic         window_first;
  logic         window_last;
  logic [31:0]  window_data;

  // array to requantizer
  logic         result_valid;
  logic [3:0]   result_pos;
  logic [24*COLS-1:0] result_data;
  logic [4:0]   layer_shift;
  logic         layer_relu;

  // feature bank writes
  logic         fmap_wr_en;
  logic         fmap_wr_bank;
  logic [7:0]   fmap_wr_addr;
  logic [127:0] fmap_wr_data;

  // head outputs and heatmap
  logic         head_valid;
  logic [6:0]   head_x;
  logic [6:0]   head_y;
  logic [63:0]  head_data;
  logic         head_row_last;
  logic         head_frame_last;
  logic         heat_valid;
  logic [6:0]   heat_x;
  logic [6:0]   heat_y;
  logic [15:0]  heat_entry;
  logic         heat_row_last;
  logic         heat_frame_last;
  logic         nms_row0_ready;
  logic         nms_row_ready;

  // Synchronize each reset pin in its own domain
  rpe_sync u_rst_sync (
    .clk(clk),
    .rst(1'b0),
    .d(rst_n),
    .q(rst_n_core)
  );

  rpe_sync u_ring_rst_sync (
    .clk(ring_clk),
    .rst(1'b0),
    .d(ring_rst_n),
    .q(ring_rst_n_ring)
  );

  assign core_rst = !rst_n_core;
  assign ring_rst = !ring_rst_n_ring;

  // Pass each reset to the other domain
  rpe_sync u_core_rst_ring_sync (
    .clk(ring_clk),
    .rst(1'b0),
    .d(core_rst),
    .q(core_rst_ring)
  );

  rpe_sync u_abort_sync (
    .clk(clk),
    .rst(1'b0),
    .d(ring_rst),
    .q(abort)
  );

  // Synchronize run into the core
  rpe_sync u_run_sync (
    .clk(clk),
    .rst(1'b0),
    .d(run_request),
    .q(run_core)
  );

  // Synchronize status into the ring domain
  rpe_sync u_stopped_sync (
    .clk(ring_clk),
    .rst(1'b0),
    .d(core_stopped),
    .q(core_stopped_ring)
  );

  rpe_sync u_busy_sync (
    .clk(ring_clk),
    .rst(1'b0),
    .d(core_busy),
    .q(core_busy_ring)
  );

  rpe_sync u_stream_error_sync (
    .clk(ring_clk),
    .rst(1'b0),
    .d(stream_error_toggle),
    .q(stream_error_toggle_ring)
  );

  // Synchronize the Gray frame count bit by bit
  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_frame_count_sync
    rpe_sync u_frame_count_sync (
      .clk(ring_clk),
      .rst(1'b0),
      .d(frame_count_gray[bit_index]),
      .q(frame_count_gray_ring[bit_index])
    );
  end

  // Decode the ring
  rpe_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_sop(ring_in_sop),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_sop(ring_out_sop),
    .reg_addr(reg_addr),
    .reg_write(reg_write),
    .reg_write_data(reg_write_data),
    .reg_read_data(reg_read_data),
    .weight_load(weight_load),
    .weight_load_addr(weight_load_addr),
    .weight_load_data(weight_load_data),
    .ring_error(ring_error)
  );

  rpe_registers u_registers (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .reg_addr(reg_addr),
    .reg_write(reg_write),
    .reg_write_data(reg_write_data),
    .reg_read_data(reg_read_data),
    .weight_load(weight_load),
    .weight_load_addr(weight_load_addr),
    .weight_load_data(weight_load_data),
    .ring_error(ring_error),
    .core_rst_ring(core_rst_ring),
    .core_stopped_ring(core_stopped_ring),
    .core_busy_ring(core_busy_ring),
    .stream_error_toggle_ring(stream_error_toggle_ring),
    .frame_count_gray_ring(frame_count_gray_ring),
    .weight_push(weight_push),
    .weight_push_addr(weight_push_addr),
    .weight_push_data(weight_push_data),
    .weight_full(weight_full),
    .weight_empty(weight_empty),
    .run_request(run_request),
    .cfg_width_units(cfg_width_units),
    .cfg_height_units(cfg_height_units),
    .cfg_threshold(cfg_threshold),
    .cfg_layers(cfg_layers),
    .cfg_out_groups(cfg_out_groups),
    .cfg_shift(cfg_shift),
    .cfg_relu(cfg_relu)
  );

  // Carry weight words to the core
  rpe_cdc_fifo u_weight_fifo (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .core_rst_ring(core_rst_ring),
    .weight_push(weight_push),
    .weight_push_addr(weight_push_addr),
    .weight_push_data(weight_push_data),
    .weight_full(weight_full),
    .weight_empty(weight_empty),
    .clk(clk),
    .core_rst(core_rst),
    .abort(abort),
    .weight_valid(weight_valid),
    .weight_addr(weight_addr),
    .weight_data(weight_data),
    .weight_pop(weight_pop)
  );

  // Build the pyramid
  rpe_pyramid u_pyramid (
    .clk(clk),
    .core_rst(core_rst),
    .abort(abort),
    .run_core(run_core),
    .cfg_width_units(cfg_width_units),
    .cfg_height_units(cfg_height_units),
    .pix_tdata(pix_tdata),
    .pix_tvalid(pix_tvalid),
    .pix_tlast(pix_tlast),
    .pix_tuser(pix_tuser),
    .pix_tready(pix_tready),
    .frame_start(frame_start),
    .frame_waiting(frame_waiting),
    .stream_error_toggle(stream_error_toggle),
    .grid_wr_en(grid_wr_en),
    .grid_wr_buffer(grid_wr_buffer),
    .grid_wr_addr(grid_wr_addr),
    .grid_wr_data(grid_wr_data),
    .grid_row_done(grid_row_done),
    .grid_row_first(grid_row_first),
    .grid_row_last(grid_row_last),
    .grid_row_release(grid_row_release)
  );

  // Sequence the layers
  rpe_sequencer u_sequencer (
    .clk(clk),
    .core_rst(core_rst),
    .abort(abort),
    .run_core(run_core),
    .frame_start(frame_start),
    .frame_waiting(frame_waiting),
    .list_sending(list_sending),
    .list_done(list_done),
    .core_busy(core_busy),
    .core_stopped(core_stopped),
    .cfg_width_units(cfg_width_units),
    .cfg_height_units(cfg_height_units),
    .cfg_layers(cfg_layers),
    .cfg_out_groups(cfg_out_groups),
    .cfg_shift(cfg_shift),
    .cfg_relu(cfg_relu),
    .grid_row_done(grid_row_done),
    .grid_row_first(grid_row_first),
    .grid_row_last(grid_row_last),
    .grid_row_release(grid_row_release),
    .nms_row0_ready(nms_row0_ready),
    .nms_row_ready(nms_row_ready),
    .weight_read_en(weight_read_en),
    .weight_read_addr(weight_read_addr),
    .weight_load_enable(weight_load_enable),
    .feed_valid(feed_valid),
    .feed_pos(feed_pos),
    .feed_first(feed_first),
    .feed_last(feed_last),
    .feed_grid(feed_grid),
    .feed_segment(feed_segment),
    .feed_last_segment(feed_last_segment),
    .feed_dx(feed_dx),
    .feed_buffer(feed_buffer),
    .feed_row_zero(feed_row_zero),
    .feed_bank(feed_bank),
    .feed_input_group(feed_input_group),
    .set_shift(set_shift),
    .set_relu(set_relu),
    .set_head(set_head),
    .set_write_bank(set_write_bank),
    .set_group(set_group),
    .set_row(set_row),
    .set_last_row(set_last_row)
  );

  // Form the array operands
  rpe_window u_window (
    .clk(clk),
    .scan_en(scan_en),
    .core_rst(core_rst),
    .abort(abort),
    .grid_wr_en(grid_wr_en),
    .grid_wr_buffer(grid_wr_buffer),
    .grid_wr_addr(grid_wr_addr),
    .grid_wr_data(grid_wr_data),
    .feed_valid(feed_valid),
    .feed_pos(feed_pos),
    .feed_first(feed_first),
    .feed_last(feed_last),
    .feed_grid(feed_grid),
    .feed_segment(feed_segment),
    .feed_last_segment(feed_last_segment),
    .feed_dx(feed_dx),
    .feed_buffer(feed_buffer),
    .feed_row_zero(feed_row_zero),
    .feed_bank(feed_bank),
    .feed_input_group(feed_input_group),
    .fmap_wr_en(fmap_wr_en),
    .fmap_wr_bank(fmap_wr_bank),
    .fmap_wr_addr(fmap_wr_addr),
    .fmap_wr_data(fmap_wr_data),
    .window_valid(window_valid),
    .window_pos(window_pos),
    .window_first(window_first),
    .window_last(window_last),
    .window_data(window_data)
  );

  // Multiply and accumulate
  rpe_mac_array #(
    .COLS(COLS)
  ) u_mac_array (
    .clk(clk),
    .scan_en(scan_en),
    .core_rst(core_rst),
    .abort(abort),
    .weight_valid(weight_valid),
    .weight_addr(weight_addr),
    .weight_data(weight_data),
    .weight_pop(weight_pop),
    .weight_load_enable(weight_load_enable),
    .weight_read_en(weight_read_en),
    .weight_read_addr(weight_read_addr),
    .set_shift(set_shift),
    .set_relu(set_relu),
    .window_valid(window_valid),
    .window_pos(window_pos),
    .window_first(window_first),
    .window_last(window_last),
    .window_data(window_data),
    .result_valid(result_valid),
    .result_pos(result_pos),
    .result_data(result_data),
    .layer_shift(layer_shift),
    .layer_relu(layer_relu)
  );

  // Requantize the sums
  rpe_requant u_requant (
    .clk(clk),
    .scan_en(scan_en),
    .core_rst(core_rst),
    .abort(abort),
    .result_valid(result_valid),
    .result_pos(result_pos),
    .result_data(result_data),
    .layer_shift(layer_shift),
    .layer_relu(layer_relu),
    .set_head(set_head),
    .set_write_bank(set_write_bank),
    .set_group(set_group),
    .feed_segment(feed_segment),
    .feed_last_segment(feed_last_segment),
    .set_row(set_row),
    .set_last_row(set_last_row),
    .fmap_wr_en(fmap_wr_en),
    .fmap_wr_bank(fmap_wr_bank),
    .fmap_wr_addr(fmap_wr_addr),
    .fmap_wr_data(fmap_wr_data),
    .head_valid(head_valid),
    .head_x(head_x),
    .head_y(head_y),
    .head_data(head_data),
    .head_row_last(head_row_last),
    .head_frame_last(head_frame_last)
  );

  // Score and suppress
  rpe_heatmap u_heatmap (
    .clk(clk),
    .core_rst(core_rst),
    .abort(abort),
    .head_valid(head_valid),
    .head_x(head_x),
    .head_y(head_y),
    .head_data(head_data),
    .head_row_last(head_row_last),
    .head_frame_last(head_frame_last),
    .heat_valid(heat_valid),
    .heat_x(heat_x),
    .heat_y(heat_y),
    .heat_entry(heat_entry),
    .heat_row_last(heat_row_last),
    .heat_frame_last(heat_frame_last)
  );

  rpe_nms u_nms (
    .clk(clk),
    .core_rst(core_rst),
    .abort(abort),
    .scan_en(scan_en),
    .cfg_height_units(cfg_height_units),
    .cfg_threshold(cfg_threshold),
    .heat_valid(heat_valid),
    .heat_x(heat_x),
    .heat_y(heat_y),
    .heat_entry(heat_entry),
    .heat_row_last(heat_row_last),
    .heat_frame_last(heat_frame_last),
    .nms_row0_ready(nms_row0_ready),
    .nms_row_ready(nms_row_ready),
    .cand_data(cand_data),
    .cand_valid(cand_valid),
    .cand_last(cand_last),
    .cand_ready(cand_ready),
    .list_done(list_done),
    .list_sending(list_sending),
    .frame_count_gray(frame_count_gray)
  );

  // Tie off scan until insertion
  assign scan_out = 8'd0;

endmodule
