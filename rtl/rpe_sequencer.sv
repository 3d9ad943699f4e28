// Network sequencer

module rpe_sequencer (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        abort,

  // core control
  input  logic        run_core,
  input  logic        frame_start,
  input  logic        frame_waiting,
  input  logic        list_sending,
  input  logic        list_done,
  output logic        core_busy,
  output logic        core_stopped,

  // configuration
  input  logic [2:0]  cfg_width_units,
  input  logic [5:0]  cfg_height_units,
  input  logic [2:0]  cfg_layers,
  input  logic [15:0] cfg_out_groups,
  input  logic [39:0] cfg_shift,
  input  logic [7:0]  cfg_relu,

  // grid rows
  input  logic        grid_row_done,
  input  logic        grid_row_first,
  input  logic        grid_row_last,
  output logic        grid_row_release,

  // suppression
  input  logic        nms_row0_ready,
  input  logic        nms_row_ready,

  // weight bank address, which is the decision register
  output logic        weight_read_en,
  output logic [7:0]  weight_read_addr,
  output logic        weight_load_enable,

  // position feed to the window
  output logic        feed_valid,
  output logic [3:0]  feed_pos,
  output logic        feed_first,
  output logic        feed_last,
  output logic        feed_grid,
  output logic [2:0]  feed_segment,
  output logic        feed_last_segment,
  output logic [1:0]  feed_dx,
  output logic [1:0]  feed_buffer,
  output logic        feed_row_zero,
  output logic        feed_bank,
  output logic [2:0]  feed_input_group,

  // set in the array, for the array and the requantizer
  output logic [4:0]  set_shift,
  output logic        set_relu,
  output logic        set_head,
  output logic        set_write_bank,
  output logic [1:0]  set_group,
  output logic [6:0]  set_row,
  output logic        set_last_row
);

  localparam logic [4:0] SET_GAP = 5'd17;
  // A layer after the first reads the bank that the previous layer wrote.
  // Its first bank read must follow the previous layer's last bank write.
  localparam logic [4:0] LAYER_GAP = 5'd25;
  localparam logic [4:0] RELEASE_DELAY = 5'd17;
  // The suppression unit sees the previous frame's last head cell only some
  // cycles after its set was issued, so row 0 of the next head waits this long.
  localparam logic [5:0] HEAD_QUIET = 6'd40;

  logic rst;
  assign rst = core_rst | abort;

  // count frames in flight
  // An abort drops every frame but a list that is still being sent, which
  // completes through its last beat, so the count keeps that one.
  logic [2:0] frames;
  logic [2:0] frames_started;
  logic [2:0] frames_next;
  logic       frames_idle;

  assign frames_started = frames + {2'd0, frame_start};
  assign frames_next = abort ? {2'd0, list_sending}
                             : frames_started - {2'd0, list_done && (frames_started != 3'd0)};
  assign frames_idle = (frames_next == 3'd0) && !frame_waiting;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      frames <= 3'd0;
      core_busy <= 1'b0;
      core_stopped <= 1'b1;
      weight_load_enable <= 1'b0;
    end else begin
      frames <= frames_next;
      core_busy <= !frames_idle;
      core_stopped <= !run_core && frames_idle;
      weight_load_enable <= frames_idle;
    end
  end

  // loop state
  logic [2:0] layer;
  logic [2:0] segment;
  logic [1:0] group;
  logic [3:0] inner;
  logic [6:0] set_index;
  logic [6:0] layer_base;
  logic [6:0] row;
  logic [7:0] frame_base;
  logic [7:0] rows_written;

  // decode the layer table
  logic [1:0] group_last;
  logic [1:0] previous_group_last;
  logic [3:0] inner_last;
  logic [6:0] last_row_index;
  logic [7:0] grid_rows;

  assign group_last = cfg_out_groups[{layer, 1'b0} +: 2];
  assign previous_group_last = cfg_out_groups[{layer - 3'd1, 1'b0} +: 2];
  assign inner_last = (layer == 3'd0) ? 4'd8 : {1'b0, previous_group_last, 1'b1};
  assign last_row_index = {cfg_height_units, 1'b1};
  assign grid_rows = {1'b0, cfg_height_units, 1'b1} + 8'd1;

  // locate the set in the loops
  logic at_inner_last;
  logic at_group_last;
  logic at_segment_last;
  logic at_layer_last;
  logic at_row_last;
  logic set_ends_layer;
  logic set_starts_layer;

  assign at_inner_last = inner == inner_last;
  assign at_group_last = group == group_last;
  assign at_segment_last = segment == cfg_width_units;
  assign at_layer_last = layer == cfg_layers;
  assign at_row_last = row == last_row_index;
  assign set_ends_layer = at_inner_last && at_group_last && at_segment_last;
  assign set_starts_layer = (inner == 4'd0) && (group == 2'd0) && (segment == 3'd0);

  // decode the layer 0 tap
  logic [1:0] tap_dy;
  logic [1:0] tap_dx;

  always_comb begin
    case (inner)
      4'd0: {tap_dy, tap_dx} = {2'b11, 2'b11};
      4'd1: {tap_dy, tap_dx} = {2'b11, 2'b00};
      4'd2: {tap_dy, tap_dx} = {2'b11, 2'b01};
      4'd3: {tap_dy, tap_dx} = {2'b00, 2'b11};
      4'd4: {tap_dy, tap_dx} = {2'b00, 2'b00};
      4'd5: {tap_dy, tap_dx} = {2'b00, 2'b01};
      4'd6: {tap_dy, tap_dx} = {2'b01, 2'b11};
      4'd7: {tap_dy, tap_dx} = {2'b01, 2'b00};
      default: {tap_dy, tap_dx} = {2'b01, 2'b01};
    endcase
  end

  // register the readiness flags
  // A decision is at least 18 cycles after the previous one, so these flags
  // are always recomputed from the new loop state before they are used.
  logic [7:0] rows_available;
  logic [7:0] rows_needed;
  logic       rows_ok;
  logic       head_ok;
  logic [5:0] head_quiet;

  assign rows_available = rows_written - frame_base;
  assign rows_needed = at_row_last ? grid_rows : {1'b0, row} + 8'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      rows_ok <= 1'b0;
      head_ok <= 1'b0;
    end else begin
      rows_ok <= (layer != 3'd0) || (rows_available >= rows_needed);
      if (!(at_layer_last && set_starts_layer))
        head_ok <= 1'b1;
      else if (row == 7'd0)
        head_ok <= nms_row0_ready && (head_quiet == 6'd0);
      else
        head_ok <= nms_row_ready;
    end
  end

  // issue the next set
  logic       phase;
  logic [4:0] gap;
  logic       issue;

  // Decide only on even cycles, so bank reads and writes keep their own cycles.
  assign issue = (gap == 5'd0) && !phase && rows_ok && head_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
      gap <= 5'd0;
      head_quiet <= 6'd0;
    end else begin
      phase <= !phase;
      if (issue)
        gap <= (set_ends_layer && !at_layer_last) ? LAYER_GAP : SET_GAP;
      else if (gap != 5'd0)
        gap <= gap - 5'd1;
      if (issue && at_layer_last)
        head_quiet <= HEAD_QUIET;
      else if (head_quiet != 6'd0)
        head_quiet <= head_quiet - 6'd1;
    end
  end

  // advance the loops
  always_ff @(posedge clk) begin
    if (rst) begin
      layer <= 3'd0;
      segment <= 3'd0;
      group <= 2'd0;
      inner <= 4'd0;
      set_index <= 7'd0;
      layer_base <= 7'd0;
      row <= 7'd0;
      frame_base <= 8'd0;
    end else if (issue) begin
      if (!at_inner_last) begin
        inner <= inner + 4'd1;
        set_index <= set_index + 7'd1;
      end else if (!at_group_last) begin
        inner <= 4'd0;
        group <= group + 2'd1;
        set_index <= set_index + 7'd1;
      end else if (!at_segment_last) begin
        inner <= 4'd0;
        group <= 2'd0;
        segment <= segment + 3'd1;
        set_index <= layer_base;
      end else if (!at_layer_last) begin
        inner <= 4'd0;
        group <= 2'd0;
        segment <= 3'd0;
        layer <= layer + 3'd1;
        set_index <= set_index + 7'd1;
        layer_base <= set_index + 7'd1;
      end else begin
        inner <= 4'd0;
        group <= 2'd0;
        segment <= 3'd0;
        layer <= 3'd0;
        set_index <= 7'd0;
        layer_base <= 7'd0;
        if (at_row_last) begin
          row <= 7'd0;
          frame_base <= frame_base + grid_rows;
        end else begin
          row <= row + 7'd1;
        end
      end
    end
  end

  // address the first word, then the second
  always_ff @(posedge clk) begin
    if (rst) begin
      weight_read_en <= 1'b0;
      weight_read_addr <= 8'd0;
    end else if (issue) begin
      weight_read_en <= 1'b1;
      weight_read_addr <= {set_index, 1'b0};
    end else if (weight_read_en && !weight_read_addr[0]) begin
      weight_read_addr[0] <= 1'b1;
    end else begin
      weight_read_en <= 1'b0;
    end
  end

  // count the positions
  always_ff @(posedge clk) begin
    if (rst) begin
      feed_valid <= 1'b0;
      feed_pos <= 4'd0;
    end else if (issue) begin
      feed_valid <= 1'b1;
      feed_pos <= 4'd0;
    end else if (feed_valid) begin
      feed_valid <= feed_pos != 4'd15;
      feed_pos <= feed_pos + 4'd1;
    end
  end

  // hold the set until the next decision
  always_ff @(posedge clk) begin
    if (issue) begin
      feed_first <= inner == 4'd0;
      feed_last <= at_inner_last;
      feed_grid <= layer == 3'd0;
      feed_segment <= segment;
      feed_last_segment <= at_segment_last;
      feed_dx <= tap_dx;
      feed_buffer <= frame_base[1:0] + row[1:0] + tap_dy;
      feed_row_zero <= ((row == 7'd0) && (tap_dy == 2'b11)) || (at_row_last && (tap_dy == 2'b01));
      feed_bank <= !layer[0];
      feed_input_group <= inner[2:0];
      set_shift <= cfg_shift[5 * layer +: 5];
      set_relu <= cfg_relu[layer];
      set_head <= at_layer_last;
      set_write_bank <= layer[0];
      set_group <= group;
      set_row <= row;
      set_last_row <= at_row_last;
    end
  end

  // count the grid rows written
  always_ff @(posedge clk) begin
    if (rst)
      rows_written <= 8'd0;
    else if (grid_row_done)
      rows_written <= rows_written + 8'd1;
  end

  // release grid rows
  // Layer 0 of row r is the last reader of row r-1, and at a frame end of
  // the last two rows. Release waits until the last read has been issued.
  logic [1:0] release_count;
  logic [4:0] release_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      release_count <= 2'd0;
      release_wait <= 5'd0;
      grid_row_release <= 1'b0;
    end else begin
      grid_row_release <= 1'b0;
      if (issue && (layer == 3'd0) && set_ends_layer) begin
        release_count <= at_row_last ? 2'd2 : {1'b0, row != 7'd0};
        release_wait <= RELEASE_DELAY;
      end else if (release_wait != 5'd0) begin
        release_wait <= release_wait - 5'd1;
      end else if (release_count != 2'd0) begin
        release_count <= release_count - 2'd1;
        grid_row_release <= 1'b1;
      end
    end
  end

  // check the row flags against the frame height
  logic [6:0] written_row;

  always_ff @(posedge clk) begin
    if (rst)
      written_row <= 7'd0;
    else if (grid_row_done)
      written_row <= (written_row == last_row_index) ? 7'd0 : written_row + 7'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst && grid_row_done) begin
      assert (grid_row_first == (written_row == 7'd0));
      assert (grid_row_last == (written_row == last_row_index));
    end
  end

endmodule
