// Non-maximum suppression and candidate stream

module rpe_nms (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        abort,
  input  logic        scan_en,
  input  logic [5:0]  cfg_height_units,
  input  logic [7:0]  cfg_threshold,

  input  logic        heat_valid,
  input  logic [6:0]  heat_x,
  input  logic [6:0]  heat_y,
  input  logic [15:0] heat_entry,
  input  logic        heat_row_last,
  input  logic        heat_frame_last,

  output logic        nms_row0_ready,
  output logic        nms_row_ready,

  output logic [63:0] cand_data,
  output logic        cand_valid,
  output logic        cand_last,
  input  logic        cand_ready,

  output logic        list_done,
  output logic        list_sending,
  output logic [15:0] frame_count_gray
);

  localparam int ENTRIES = 32;

  logic rst;
  assign rst = core_rst | abort;

  logic [6:0] last_row;
  assign last_row = {cfg_height_units, 1'b1};

  // generate the final pass
  logic       flush_active;
  logic       flush_terminal;
  logic [6:0] flush_x;
  logic [7:0] flush_y;
  logic [6:0] flush_last_x;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_active <= 1'b0;
      flush_terminal <= 1'b0;
    end else if (heat_valid & heat_frame_last) begin
      flush_active <= 1'b1;
      flush_terminal <= 1'b0;
    end else if (flush_active) begin
      if (flush_terminal) begin
        flush_active <= 1'b0;
        flush_terminal <= 1'b0;
      end else if (flush_x == flush_last_x) begin
        flush_terminal <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (heat_valid & heat_frame_last) begin
      flush_x <= 7'd0;
      flush_y <= {1'b0, heat_y} + 8'd1;
      flush_last_x <= heat_x;
    end else if (flush_active & !flush_terminal) begin
      flush_x <= flush_x + 7'd1;
    end
  end

  // check the row handshake
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(heat_valid & flush_active));
      assert (!(heat_valid & heat_frame_last & !heat_row_last));
    end
  end

  // register the arriving cell
  logic        valid_1;
  logic        real_1;
  logic        terminal_1;
  logic [6:0]  x_1;
  logic [7:0]  y_1;
  logic [15:0] entry_1;

  always_ff @(posedge clk) begin
    if (rst)
      valid_1 <= 1'b0;
    else
      valid_1 <= heat_valid | flush_active;
  end

  always_ff @(posedge clk) begin
    if (heat_valid) begin
      real_1 <= 1'b1;
      terminal_1 <= 1'b0;
      x_1 <= heat_x;
      y_1 <= {1'b0, heat_y};
      entry_1 <= heat_entry;
    end else begin
      real_1 <= 1'b0;
      terminal_1 <= flush_terminal;
      x_1 <= flush_x;
      y_1 <= flush_y;
      entry_1 <= 16'd0;
    end
  end

  // hold row 0 until evaluated
  logic pending;
  logic send_start;

  always_ff @(posedge clk) begin
    if (rst)
      pending <= 1'b0;
    else if (send_start)
      pending <= 1'b0;
    else if (heat_valid & ((heat_y == last_row) | heat_frame_last))
      pending <= 1'b1;
  end

  // read the two stored rows
  // Row y lives in words 32 (y mod 2) + x/4. Rows y-2 and y-1 are read in two
  // cycles per group of four cells, before row y overwrites the words of y-2.
  logic        top_read;
  logic        mid_pending;
  logic [5:0]  mid_addr;
  logic        top_capture;
  logic        mid_capture;
  logic        heat_rd_en;
  logic [5:0]  heat_rd_addr;
  logic [63:0] heat_rd_data;
  logic [63:0] top_word;
  logic [63:0] mid_word;

  assign top_read = valid_1 & !terminal_1 & (x_1[1:0] == 2'd0);
  assign heat_rd_en = top_read | mid_pending;
  assign heat_rd_addr = mid_pending ? mid_addr : {y_1[0], x_1[6:2]};

  always_ff @(posedge clk) begin
    if (rst) begin
      mid_pending <= 1'b0;
      top_capture <= 1'b0;
      mid_capture <= 1'b0;
    end else begin
      mid_pending <= top_read;
      top_capture <= top_read;
      mid_capture <= mid_pending;
    end
  end

  always_ff @(posedge clk) begin
    mid_addr <= {!y_1[0], x_1[6:2]};
    if (top_capture)
      top_word <= heat_rd_data;
    if (mid_capture)
      mid_word <= heat_rd_data;
  end

  always_ff @(posedge clk) begin
    if (!rst)
      assert (!(top_read & mid_pending));
  end

  // stage full row words
  logic        heat_wr_en;
  logic [5:0]  heat_wr_addr;
  logic [63:0] heat_wr_data;
  logic [47:0] heat_stage;
  logic        store_1;

  assign store_1 = valid_1 & real_1;

  always_ff @(posedge clk) begin
    if (store_1) begin
      case (x_1[1:0])
        2'd0: heat_stage[15:0] <= entry_1;
        2'd1: heat_stage[31:16] <= entry_1;
        2'd2: heat_stage[47:32] <= entry_1;
        default: ;
      endcase
    end
    heat_wr_addr <= {y_1[0], x_1[6:2]};
    heat_wr_data <= {entry_1, heat_stage};
  end

  always_ff @(posedge clk) begin
    if (rst)
      heat_wr_en <= 1'b0;
    else
      heat_wr_en <= store_1 & (x_1[1:0] == 2'd3);
  end

  rpe_heat_buffer u_lb_heat (
    .clk(clk),
    .wr_en(heat_wr_en),
    .wr_addr(heat_wr_addr),
    .wr_data(heat_wr_data),
    .rd_en(heat_rd_en),
    .rd_addr(heat_rd_addr),
    .rd_data(heat_rd_data)
  );

  // gather the cell column
  logic        valid_2;
  logic        valid_3;
  logic        valid_4;
  logic        real_2;
  logic        real_3;
  logic        real_4;
  logic        terminal_2;
  logic        terminal_3;
  logic        terminal_4;
  logic [6:0]  x_2;
  logic [6:0]  x_3;
  logic [6:0]  x_4;
  logic [7:0]  y_2;
  logic [7:0]  y_3;
  logic [7:0]  y_4;
  logic [15:0] entry_2;
  logic [15:0] entry_3;
  logic [15:0] entry_4;
  logic [15:0] top_4;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
    end
  end

  always_ff @(posedge clk) begin
    real_2 <= real_1;
    real_3 <= real_2;
    real_4 <= real_3;
    terminal_2 <= terminal_1;
    terminal_3 <= terminal_2;
    terminal_4 <= terminal_3;
    x_2 <= x_1;
    x_3 <= x_2;
    x_4 <= x_3;
    y_2 <= y_1;
    y_3 <= y_2;
    y_4 <= y_3;
    entry_2 <= entry_1;
    entry_3 <= entry_2;
    entry_4 <= entry_3;
    top_4 <= top_word[16*x_3[1:0] +: 16];
  end

  // shift the column window
  logic        column_valid [0:2];
  logic        column_terminal [0:2];
  logic [6:0]  column_x [0:2];
  logic [7:0]  column_y [0:2];
  logic [15:0] column_top [0:2];
  logic [15:0] column_mid [0:2];
  logic [15:0] column_bottom [0:2];
  logic        column_top_ok [0:2];
  logic        column_mid_ok [0:2];
  logic        column_bottom_ok [0:2];
  logic        evaluate;

  always_ff @(posedge clk) begin
    if (rst) begin
      evaluate <= 1'b0;
      for (int i = 0; i < 3; i++)
        column_valid[i] <= 1'b0;
    end else begin
      evaluate <= valid_4;
      if (valid_4) begin
        column_valid[0] <= 1'b1;
        column_valid[1] <= column_valid[0];
        column_valid[2] <= column_valid[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid_4) begin
      column_terminal[0] <= terminal_4;
      column_x[0] <= x_4;
      column_y[0] <= y_4;
      column_top[0] <= top_4;
      column_mid[0] <= mid_word[16*x_4[1:0] +: 16];
      column_bottom[0] <= entry_4;
      column_top_ok[0] <= (y_4 >= 8'd2);
      column_mid_ok[0] <= (y_4 >= 8'd1);
      column_bottom_ok[0] <= real_4;
      for (int i = 1; i < 3; i++) begin
        column_terminal[i] <= column_terminal[i-1];
        column_x[i] <= column_x[i-1];
        column_y[i] <= column_y[i-1];
        column_top[i] <= column_top[i-1];
        column_mid[i] <= column_mid[i-1];
        column_bottom[i] <= column_bottom[i-1];
        column_top_ok[i] <= column_top_ok[i-1];
        column_mid_ok[i] <= column_mid_ok[i-1];
        column_bottom_ok[i] <= column_bottom_ok[i-1];
      end
    end
  end

  // test the center cell
  // Earlier neighbours (upper row and left) must be beaten strictly, and later
  // neighbours (right and lower row) at least equalled.
  logic signed [7:0] center;
  logic signed [7:0] threshold;
  logic              center_ok;
  logic              left_ok;
  logic              right_ok;
  logic              top_ok;
  logic              bottom_ok;
  logic              candidate;
  logic              end_marker;

  assign center = column_mid[1][15:8];
  assign threshold = cfg_threshold;
  assign center_ok = evaluate & column_valid[1] & !column_terminal[1] & column_mid_ok[1];
  assign left_ok = (column_x[1] != 7'd0);
  assign right_ok = column_valid[0] & !column_terminal[0] & (column_x[0] != 7'd0);
  assign top_ok = column_top_ok[1];
  assign bottom_ok = column_bottom_ok[1];
  assign end_marker = evaluate & column_valid[0] & column_terminal[0];

  assign candidate = center_ok
    & (center >= threshold)
    & (!(left_ok & top_ok) | (center > $signed(column_top[2][15:8])))
    & (!top_ok | (center > $signed(column_top[1][15:8])))
    & (!(right_ok & top_ok) | (center > $signed(column_top[0][15:8])))
    & (!left_ok | (center > $signed(column_mid[2][15:8])))
    & (!right_ok | (center >= $signed(column_mid[0][15:8])))
    & (!(left_ok & bottom_ok) | (center >= $signed(column_bottom[2][15:8])))
    & (!bottom_ok | (center >= $signed(column_bottom[1][15:8])))
    & (!(right_ok & bottom_ok) | (center >= $signed(column_bottom[0][15:8])));

  // register the candidate
  logic        found_valid;
  logic        found_end;
  logic [29:0] found;
  logic [6:0]  center_y;

  assign center_y = column_y[1][6:0] - 7'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      found_valid <= 1'b0;
      found_end <= 1'b0;
    end else begin
      found_valid <= candidate;
      found_end <= end_marker;
    end
  end

  always_ff @(posedge clk) begin
    found <= {column_mid[1][2:0], column_mid[1][7:3], column_mid[1][15:8], center_y, column_x[1]};
  end

  // hold the sorted list
  logic [29:0]        entry [0:ENTRIES-1];
  logic [ENTRIES-1:0] list_valid;
  logic               insert_valid;
  logic               insert_end;
  logic [29:0]        insert_entry;
  logic [ENTRIES-1:0] insert_ge;
  logic               insert;
  logic               send_shift;
  logic               sending;

  // place the candidate
  // The position is corrected for the insertion still in flight, so candidates
  // in consecutive cycles need no stall.
  logic [ENTRIES-1:0] ge_now;
  logic [ENTRIES-1:0] ge_next;
  logic               behind_insert;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++)
      ge_now[i] = list_valid[i] & ($signed(entry[i][21:14]) >= $signed(found[21:14]));
  end

  assign behind_insert = ($signed(insert_entry[21:14]) >= $signed(found[21:14]));
  assign insert = insert_valid & !insert_ge[ENTRIES-1];

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (!insert | insert_ge[i])
        ge_next[i] = ge_now[i];
      else if (i == 0)
        ge_next[i] = behind_insert;
      else if (insert_ge[i-1])
        ge_next[i] = behind_insert;
      else
        ge_next[i] = ge_now[i-1];
    end
  end

  // insert the candidate
  always_ff @(posedge clk) begin
    if (rst) begin
      insert_valid <= 1'b0;
      insert_end <= 1'b0;
    end else begin
      insert_valid <= found_valid;
      insert_end <= found_end;
    end
  end

  always_ff @(posedge clk) begin
    insert_entry <= found;
    insert_ge <= ge_next;
  end

  always_ff @(posedge clk) begin
    if (core_rst)
      list_valid <= '0;
    else if (abort & !sending)
      list_valid <= '0;
    else if (send_shift)
      list_valid <= {1'b0, list_valid[ENTRIES-1:1]};
    else if (insert)
      list_valid <= {list_valid[ENTRIES-2:0], 1'b1};
  end

  always_ff @(posedge clk) begin
    if (!rst)
      assert (!(insert & send_shift));
  end

  // gate each list entry
  for (genvar i = 0; i < ENTRIES; i++) begin : gen_entry
    logic        changes;
    logic        takes_new;
    logic        gated_clk;
    logic [29:0] value;
    logic [29:0] next_entry;

    assign changes = insert & !insert_ge[i];

    if (i == 0) begin : gen_head
      assign takes_new = 1'b1;
    end else begin : gen_body
      assign takes_new = insert_ge[i-1];
    end

    always_comb begin
      if (send_shift)
        next_entry = (i == ENTRIES - 1) ? entry[i] : entry[(i + 1) % ENTRIES];
      else if (takes_new)
        next_entry = insert_entry;
      else
        next_entry = entry[(i + ENTRIES - 1) % ENTRIES];
    end

    rpe_clock_gate u_gate (
      .clk(clk),
      .enable(changes | send_shift),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= next_entry;
    end

    assign entry[i] = value;
  end

  // send the list
  logic        push_active;
  logic        push;
  logic        push_empty;
  logic        push_last;
  logic [4:0]  rank;
  logic [63:0] beat_data;
  logic [15:0] frame_count;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        transfer;
  logic        list_complete;

  assign send_start = insert_end & !abort;
  assign push = push_active & !skid_valid;
  assign push_empty = !list_valid[0];
  assign push_last = !list_valid[1];
  assign send_shift = push & list_valid[0];
  assign beat_data = {frame_count, 11'd0, rank, 1'b0, push_empty, push_empty ? 30'd0 : entry[0]};
  assign transfer = cand_valid & cand_ready;
  assign list_complete = transfer & cand_last;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      sending <= 1'b0;
      push_active <= 1'b0;
      rank <= 5'd0;
    end else begin
      if (send_start) begin
        sending <= 1'b1;
        push_active <= 1'b1;
        rank <= 5'd0;
      end else begin
        if (list_complete)
          sending <= 1'b0;
        if (push) begin
          rank <= rank + 5'd1;
          if (push_last)
            push_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst)
      assert (!(send_start & sending));
  end

  // register the candidate beat
  always_ff @(posedge clk) begin
    if (core_rst) begin
      cand_valid <= 1'b0;
      cand_last <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!cand_valid | transfer) begin
      cand_valid <= skid_valid | push;
      cand_last <= skid_valid ? skid_last : push_last;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!cand_valid | transfer) begin
      if (skid_valid)
        cand_data <= skid_data;
      else
        cand_data <= beat_data;
    end
    if (!skid_valid) begin
      skid_data <= beat_data;
      skid_last <= push_last;
    end
  end

  // count completed frames
  logic [15:0] frame_count_plus;
  logic        core_rst_last;
  assign frame_count_plus = frame_count + 16'd1;

  always_ff @(posedge clk) begin
    if (core_rst)
      list_done <= 1'b0;
    else
      list_done <= list_complete;
  end

  // Clear the count in the first cycle after a core reset, not as the reset
  // starts. The Gray copy then jumps to zero while the ring side still sees
  // the reset and reads the count as zero, so no torn or stale value shows.
  always_ff @(posedge clk) begin
    core_rst_last <= core_rst;
  end

  always_ff @(posedge clk) begin
    if (core_rst_last && !core_rst) begin
      frame_count <= 16'd0;
      frame_count_gray <= 16'd0;
    end else if (list_complete) begin
      frame_count <= frame_count_plus;
      frame_count_gray <= frame_count_plus ^ {1'b0, frame_count_plus[15:1]};
    end
  end

  assign nms_row0_ready = !pending;
  assign nms_row_ready = !pending & !sending;
  assign list_sending = sending;

endmodule
