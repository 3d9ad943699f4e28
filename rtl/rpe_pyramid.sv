// Pyramid builder

module rpe_pyramid (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        abort,
  input  logic        run_core,
  input  logic [2:0]  cfg_width_units,
  input  logic [5:0]  cfg_height_units,

  input  logic [31:0] pix_tdata,
  input  logic        pix_tvalid,
  input  logic        pix_tlast,
  input  logic        pix_tuser,
  output logic        pix_tready,

  output logic        frame_start,
  output logic        frame_waiting,
  output logic        stream_error_toggle,

  output logic        grid_wr_en,
  output logic [1:0]  grid_wr_buffer,
  output logic [5:0]  grid_wr_addr,
  output logic [63:0] grid_wr_data,
  output logic        grid_row_done,
  output logic        grid_row_first,
  output logic        grid_row_last,
  input  logic        grid_row_release
);

  localparam int STAGES = 8;

  logic rst;
  assign rst = core_rst | abort;

  // derive the frame geometry
  logic [7:0] last_col;
  logic [9:0] last_row;
  assign last_col = {cfg_width_units, 5'b11111};
  assign last_row = {cfg_height_units, 4'b1111};

  // register the pixel beat
  logic        tready_q;
  logic        main_valid;
  logic [31:0] main_data;
  logic        main_last;
  logic        main_user;
  logic        main_run;
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_last;
  logic        skid_user;
  logic        skid_run;
  logic        accept;
  logic        pop;
  logic        main_free;
  logic        skid_valid_next;
  logic        in_frame;
  logic        in_frame_next;
  logic        stall;

  assign pix_tready = tready_q;
  assign accept = pix_tvalid & tready_q;
  assign main_free = !main_valid | pop;
  assign skid_valid_next = !main_free & (skid_valid | accept);

  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      tready_q <= 1'b0;
    end else begin
      if (main_free)
        main_valid <= skid_valid | accept;
      skid_valid <= skid_valid_next;
      tready_q <= !skid_valid_next & !(main_valid & stall) & (run_core | in_frame_next);
    end
  end

  // Keep run as it was when each beat was taken. A pix_tuser beat taken with
  // run set has started its frame, even while it waits here for a credit.
  always_ff @(posedge clk) begin
    if (main_free) begin
      if (skid_valid) begin
        main_data <= skid_data;
        main_last <= skid_last;
        main_user <= skid_user;
        main_run <= skid_run;
      end else begin
        main_data <= pix_tdata;
        main_last <= pix_tlast;
        main_user <= pix_tuser;
        main_run <= run_core;
      end
    end
    if (!skid_valid) begin
      skid_data <= pix_tdata;
      skid_last <= pix_tlast;
      skid_user <= pix_tuser;
      skid_run <= run_core;
    end
  end

  // track the next beat position
  logic [7:0] col;
  logic [9:0] row;
  logic [2:0] credits;
  logic       at_grid_start;
  logic       has_credit;
  logic       start;
  logic       discard;
  logic       advance;
  logic       col_end;
  logic       row_end;
  logic       stream_event;

  assign at_grid_start = (col == 8'd0) & (row[2:0] == 3'd0);
  assign has_credit = (credits != 3'd0);
  assign col_end = (col == last_col);
  assign row_end = (row == last_row);

  // hold a beat without a credit
  always_comb begin
    if (in_frame)
      stall = at_grid_start & !has_credit;
    else
      stall = main_user & !((run_core | main_run) & has_credit);
  end

  assign pop = main_valid & !stall;
  assign start = pop & !in_frame & main_user;
  assign discard = pop & !in_frame & !main_user;
  assign advance = pop & (in_frame | main_user);
  // A pix_tuser beat taken with run set holds frame_waiting in every cycle
  // in which it lies here outside a frame, up to and including the cycle in
  // which it leaves, and frame_start follows in the next. The flag is not a
  // register, so the sequencer sees the frame from the cycle after the edge
  // that took the beat, even when run_core falls at that edge.
  assign frame_waiting = main_valid & !in_frame & main_user & main_run;
  assign in_frame_next = advance ? !(col_end & row_end) : in_frame;
  assign stream_event = discard | (advance & (main_last != col_end)) | (pop & in_frame & main_user);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_frame <= 1'b0;
      col <= 8'd0;
      row <= 10'd0;
    end else if (advance) begin
      in_frame <= in_frame_next;
      if (col_end) begin
        col <= 8'd0;
        if (row_end)
          row <= 10'd0;
        else
          row <= row + 10'd1;
      end else begin
        col <= col + 8'd1;
      end
    end
  end

  // count grid row credits
  logic take_credit;
  assign take_credit = advance & at_grid_start;

  always_ff @(posedge clk) begin
    if (rst)
      credits <= 3'd4;
    else
      credits <= credits - {2'b00, take_credit} + {2'b00, grid_row_release};
  end

  always_ff @(posedge clk) begin
    if (!rst)
      assert (credits <= 3'd4);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_start <= 1'b0;
    end else begin
      frame_start <= start;
    end
  end

  // toggle on stream errors
  // Flips are spaced by at least 64 clk cycles, so two events never cancel
  // before the ring side samples the level. Events inside that window merge.
  logic       error_event;
  logic       error_pending;
  logic [5:0] error_holdoff;
  logic       error_flip;

  assign error_flip = (error_event | error_pending) & (error_holdoff == 6'd0);

  always_ff @(posedge clk) begin
    if (rst)
      error_event <= 1'b0;
    else
      error_event <= stream_event;
  end

  // Only the ring reset clears the toggle, because a core reset alone must not
  // look like an event to the ring side.
  always_ff @(posedge clk) begin
    if (abort)
      stream_error_toggle <= 1'b0;
    else if (error_flip)
      stream_error_toggle <= !stream_error_toggle;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      error_pending <= 1'b0;
      error_holdoff <= 6'h3f;
    end else if (error_flip) begin
      error_pending <= 1'b0;
      error_holdoff <= 6'h3f;
    end else begin
      if (error_event)
        error_pending <= 1'b1;
      if (error_holdoff != 6'd0)
        error_holdoff <= error_holdoff - 6'd1;
    end
  end

  // shift the stage control
  logic [STAGES:1] stage_valid;
  logic [7:0]      stage_col [1:STAGES];
  logic [2:0]      stage_row [1:STAGES];
  logic [STAGES:1] stage_row_end;
  logic [STAGES:1] stage_grid_first;
  logic [STAGES:1] stage_grid_last;

  always_ff @(posedge clk) begin
    if (rst)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[STAGES-1:1], advance};
  end

  always_ff @(posedge clk) begin
    stage_col[1] <= col;
    stage_row[1] <= row[2:0];
    stage_row_end[1] <= col_end;
    stage_grid_first[1] <= (row[9:3] == 7'd0);
    stage_grid_last[1] <= (row[9:3] == last_row[9:3]);
    for (int n = 2; n <= STAGES; n++) begin
      stage_col[n] <= stage_col[n-1];
      stage_row[n] <= stage_row[n-1];
      stage_row_end[n] <= stage_row_end[n-1];
      stage_grid_first[n] <= stage_grid_first[n-1];
      stage_grid_last[n] <= stage_grid_last[n-1];
    end
  end

  // add horizontal pixel pairs
  logic [31:0] pixels_1;
  logic [8:0]  pair0_1;
  logic [8:0]  pair1_1;
  logic        half_rd_en;
  logic [6:0]  half_rd_addr;
  logic [63:0] half_rd_data;

  always_ff @(posedge clk) begin
    pixels_1 <= main_data;
  end

  assign pair0_1 = {1'b0, pixels_1[7:0]} + {1'b0, pixels_1[15:8]};
  assign pair1_1 = {1'b0, pixels_1[23:16]} + {1'b0, pixels_1[31:24]};
  assign half_rd_en = stage_valid[1] & stage_row[1][0] & !stage_col[1][0];
  assign half_rd_addr = stage_col[1][7:1];

  // store or fetch even-row pair sums
  logic [8:0]  pair0_2;
  logic [8:0]  pair1_2;
  logic [31:0] half_stage;
  logic [63:0] half_word;
  logic        half_wr_en;
  logic [6:0]  half_wr_addr;
  logic [63:0] half_wr_data;
  logic        even_row_2;

  assign even_row_2 = stage_valid[2] & !stage_row[2][0];

  always_ff @(posedge clk) begin
    pair0_2 <= pair0_1;
    pair1_2 <= pair1_1;
    if (stage_valid[2] & stage_row[2][0] & !stage_col[2][0])
      half_word <= half_rd_data;
    if (even_row_2 & !stage_col[2][0])
      half_stage <= {7'd0, pair1_2, 7'd0, pair0_2};
    half_wr_addr <= stage_col[2][7:1];
    half_wr_data <= {7'd0, pair1_2, 7'd0, pair0_2, half_stage};
  end

  always_ff @(posedge clk) begin
    if (rst)
      half_wr_en <= 1'b0;
    else
      half_wr_en <= even_row_2 & stage_col[2][0];
  end

  rpe_pyramid_buffer u_lb_half (
    .clk(clk),
    .wr_en(half_wr_en),
    .wr_addr(half_wr_addr),
    .wr_data(half_wr_data),
    .rd_en(half_rd_en),
    .rd_addr(half_rd_addr),
    .rd_data(half_rd_data)
  );

  // form half-scale pixels
  logic [8:0] pair0_3;
  logic [8:0] pair1_3;
  logic [8:0] upper0_3;
  logic [8:0] upper1_3;
  logic [9:0] half_sum0_3;
  logic [9:0] half_sum1_3;

  always_ff @(posedge clk) begin
    pair0_3 <= pair0_2;
    pair1_3 <= pair1_2;
  end

  assign upper0_3 = stage_col[3][0] ? half_word[40:32] : half_word[8:0];
  assign upper1_3 = stage_col[3][0] ? half_word[56:48] : half_word[24:16];
  assign half_sum0_3 = {1'b0, pair0_3} + {1'b0, upper0_3} + 10'd2;
  assign half_sum1_3 = {1'b0, pair1_3} + {1'b0, upper1_3} + 10'd2;

  // fetch even half-row pair sums
  logic       pair_rd_en;
  logic [6:0] pair_rd_addr;
  assign pair_rd_en = stage_valid[3] & (stage_row[3][1:0] == 2'd3) & (stage_col[3][1:0] == 2'd0);
  assign pair_rd_addr = {1'b0, stage_col[3][7:2]};

  // capture the pair sum word
  logic [7:0]  half0_4;
  logic [7:0]  half1_4;
  logic [63:0] pair_word;
  logic [63:0] quarter_rd_data;

  always_ff @(posedge clk) begin
    half0_4 <= half_sum0_3[9:2];
    half1_4 <= half_sum1_3[9:2];
    if (stage_valid[4] & (stage_row[4][1:0] == 2'd3) & (stage_col[4][1:0] == 2'd0))
      pair_word <= quarter_rd_data;
  end

  // fetch the even quarter row
  logic       qrow_rd_en;
  logic [6:0] qrow_rd_addr;
  assign qrow_rd_en = stage_valid[4] & (stage_row[4] == 3'd7) & (stage_col[4][2:0] == 3'd0);
  assign qrow_rd_addr = {2'b10, stage_col[4][7:3]};

  // form quarter-scale pixels
  logic [8:0]  half_pair_5;
  logic [47:0] pair_stage;
  logic [8:0]  pair_upper_5;
  logic [9:0]  quarter_sum_5;
  logic [63:0] qrow_word;
  logic        pair_write_5;

  always_ff @(posedge clk) begin
    half_pair_5 <= {1'b0, half0_4} + {1'b0, half1_4};
  end

  always_comb begin
    case (stage_col[5][1:0])
      2'd0: pair_upper_5 = pair_word[8:0];
      2'd1: pair_upper_5 = pair_word[24:16];
      2'd2: pair_upper_5 = pair_word[40:32];
      default: pair_upper_5 = pair_word[56:48];
    endcase
  end

  assign quarter_sum_5 = {1'b0, half_pair_5} + {1'b0, pair_upper_5} + 10'd2;
  assign pair_write_5 = stage_valid[5] & (stage_row[5][1:0] == 2'd1) & (stage_col[5][1:0] == 2'd3);

  always_ff @(posedge clk) begin
    if (stage_valid[5] & (stage_row[5][1:0] == 2'd1)) begin
      case (stage_col[5][1:0])
        2'd0: pair_stage[15:0] <= {7'd0, half_pair_5};
        2'd1: pair_stage[31:16] <= {7'd0, half_pair_5};
        2'd2: pair_stage[47:32] <= {7'd0, half_pair_5};
        default: ;
      endcase
    end
    if (stage_valid[5] & (stage_row[5] == 3'd7) & (stage_col[5][2:0] == 3'd0))
      qrow_word <= quarter_rd_data;
  end

  // stage the even quarter row
  logic [7:0]  quarter_6;
  logic [55:0] qrow_stage;
  logic [7:0]  lower_left;
  logic [7:0]  upper_left_6;
  logic [7:0]  upper_right_6;
  logic        qrow_write_6;
  logic        quarter_wr_en;
  logic [6:0]  quarter_wr_addr;
  logic [63:0] quarter_wr_data;
  logic        quarter_rd_en;
  logic [6:0]  quarter_rd_addr;

  always_ff @(posedge clk) begin
    quarter_6 <= quarter_sum_5[9:2];
  end

  assign qrow_write_6 = stage_valid[6] & (stage_row[6] == 3'd3) & (stage_col[6][2:0] == 3'd7);

  always_ff @(posedge clk) begin
    if (stage_valid[6] & (stage_row[6] == 3'd3)) begin
      case (stage_col[6][2:0])
        3'd0: qrow_stage[7:0] <= quarter_6;
        3'd1: qrow_stage[15:8] <= quarter_6;
        3'd2: qrow_stage[23:16] <= quarter_6;
        3'd3: qrow_stage[31:24] <= quarter_6;
        3'd4: qrow_stage[39:32] <= quarter_6;
        3'd5: qrow_stage[47:40] <= quarter_6;
        3'd6: qrow_stage[55:48] <= quarter_6;
        default: ;
      endcase
    end
    if (stage_valid[6] & (stage_row[6] == 3'd7) & !stage_col[6][0])
      lower_left <= quarter_6;
  end

  // share the quarter write port
  always_ff @(posedge clk) begin
    if (qrow_write_6) begin
      quarter_wr_addr <= {2'b10, stage_col[6][7:3]};
      quarter_wr_data <= {quarter_6, qrow_stage};
    end else begin
      quarter_wr_addr <= {1'b0, stage_col[5][7:2]};
      quarter_wr_data <= {7'd0, half_pair_5, pair_stage};
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      quarter_wr_en <= 1'b0;
    else
      quarter_wr_en <= pair_write_5 | qrow_write_6;
  end

  // merge the two quarter reads
  // Their beat positions differ by one, so they never meet in one cycle.
  assign quarter_rd_en = pair_rd_en | qrow_rd_en;
  assign quarter_rd_addr = qrow_rd_en ? qrow_rd_addr : pair_rd_addr;

  always_ff @(posedge clk) begin
    if (!rst)
      assert (!(pair_rd_en & qrow_rd_en));
  end

  rpe_pyramid_buffer u_lb_quarter (
    .clk(clk),
    .wr_en(quarter_wr_en),
    .wr_addr(quarter_wr_addr),
    .wr_data(quarter_wr_data),
    .rd_en(quarter_rd_en),
    .rd_addr(quarter_rd_addr),
    .rd_data(quarter_rd_data)
  );

  always_comb begin
    case (stage_col[6][2:1])
      2'd0: begin
        upper_left_6 = qrow_word[7:0];
        upper_right_6 = qrow_word[15:8];
      end
      2'd1: begin
        upper_left_6 = qrow_word[23:16];
        upper_right_6 = qrow_word[31:24];
      end
      2'd2: begin
        upper_left_6 = qrow_word[39:32];
        upper_right_6 = qrow_word[47:40];
      end
      default: begin
        upper_left_6 = qrow_word[55:48];
        upper_right_6 = qrow_word[63:56];
      end
    endcase
  end

  // split into Haar partial sums
  logic [8:0] upper_sum_7;
  logic [8:0] lower_sum_7;
  logic [8:0] upper_diff_7;
  logic [8:0] lower_diff_7;
  logic [9:0] mean_sum_7;
  logic [9:0] vertical_7;
  logic [9:0] horizontal_7;
  logic [9:0] diagonal_7;

  always_ff @(posedge clk) begin
    upper_sum_7 <= {1'b0, upper_left_6} + {1'b0, upper_right_6};
    lower_sum_7 <= {1'b0, lower_left} + {1'b0, quarter_6};
    upper_diff_7 <= {1'b0, upper_left_6} - {1'b0, upper_right_6};
    lower_diff_7 <= {1'b0, lower_left} - {1'b0, quarter_6};
  end

  assign mean_sum_7 = {1'b0, upper_sum_7} + {1'b0, lower_sum_7} + 10'd2;
  assign vertical_7 = {1'b0, upper_sum_7} - {1'b0, lower_sum_7};
  assign horizontal_7 = {upper_diff_7[8], upper_diff_7} + {lower_diff_7[8], lower_diff_7};
  assign diagonal_7 = {upper_diff_7[8], upper_diff_7} - {lower_diff_7[8], lower_diff_7};

  // pack the grid cell
  logic [31:0] cell_8;
  logic [31:0] grid_stage;
  logic        cell_write_8;

  always_ff @(posedge clk) begin
    cell_8 <= {diagonal_7[9:2], horizontal_7[9:2], vertical_7[9:2], !mean_sum_7[9], mean_sum_7[8:2]};
  end

  assign cell_write_8 = stage_valid[8] & (stage_row[8] == 3'd7) & (stage_col[8][1:0] == 2'd3);

  always_ff @(posedge clk) begin
    if (stage_valid[8] & (stage_row[8] == 3'd7) & (stage_col[8][1:0] == 2'd1))
      grid_stage <= cell_8;
    grid_wr_addr <= stage_col[8][7:2];
    grid_wr_data <= {cell_8, grid_stage};
  end

  // write grid row n to buffer n mod 4
  logic grid_wr_row_end;
  logic grid_wr_first;
  logic grid_wr_last;
  logic row_complete;

  assign row_complete = grid_wr_en & grid_wr_row_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      grid_wr_en <= 1'b0;
      grid_wr_buffer <= 2'd0;
      grid_row_done <= 1'b0;
      grid_row_first <= 1'b0;
      grid_row_last <= 1'b0;
    end else begin
      grid_wr_en <= cell_write_8;
      grid_wr_buffer <= grid_wr_buffer + {1'b0, grid_row_done};
      grid_row_done <= row_complete;
      grid_row_first <= row_complete & grid_wr_first;
      grid_row_last <= row_complete & grid_wr_last;
    end
  end

  always_ff @(posedge clk) begin
    grid_wr_row_end <= stage_row_end[8];
    grid_wr_first <= stage_grid_first[8];
    grid_wr_last <= stage_grid_last[8];
  end

endmodule
