// Heatmap entry

module rpe_heatmap (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        abort,

  input  logic        head_valid,
  input  logic [6:0]  head_x,
  input  logic [6:0]  head_y,
  input  logic [63:0] head_data,
  input  logic        head_row_last,
  input  logic        head_frame_last,

  output logic        heat_valid,
  output logic [6:0]  heat_x,
  output logic [6:0]  heat_y,
  output logic [15:0] heat_entry,
  output logic        heat_row_last,
  output logic        heat_frame_last
);

  logic rst;
  assign rst = core_rst | abort;

  // select the type scores
  logic signed [7:0] type_score [0:5];

  always_comb begin
    for (int i = 0; i < 6; i++)
      type_score[i] = head_data[8*(i+2) +: 8];
  end

  // compare every score pair
  logic [5:0] higher_or_equal [0:5];

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      for (int j = 0; j < 6; j++) begin
        if (i < j)
          higher_or_equal[i][j] = (type_score[i] >= type_score[j]);
        else
          higher_or_equal[i][j] = 1'b0;
      end
    end
  end

  // register score and comparisons
  logic       valid_1;
  logic [6:0] x_1;
  logic [6:0] y_1;
  logic       row_last_1;
  logic       frame_last_1;
  logic [7:0] score_1;
  logic [4:0] angle_1;
  logic [5:0] compare_1 [0:5];

  always_ff @(posedge clk) begin
    if (rst)
      valid_1 <= 1'b0;
    else
      valid_1 <= head_valid;
  end

  // offset and scale the angle
  always_ff @(posedge clk) begin
    x_1 <= head_x;
    y_1 <= head_y;
    row_last_1 <= head_row_last;
    frame_last_1 <= head_frame_last;
    score_1 <= head_data[7:0];
    angle_1 <= {!head_data[15], head_data[14:11]};
    for (int i = 0; i < 6; i++)
      compare_1[i] <= higher_or_equal[i];
  end

  // pick the highest type
  logic [5:0] winner;
  logic [2:0] type_1;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      winner[i] = 1'b1;
      for (int j = 0; j < 6; j++) begin
        if (j > i)
          winner[i] = winner[i] & compare_1[i][j];
        else if (j < i)
          winner[i] = winner[i] & !compare_1[j][i];
      end
    end
  end

  always_comb begin
    type_1 = 3'd0;
    for (int i = 5; i >= 0; i--) begin
      if (winner[i])
        type_1 = i[2:0];
    end
  end

  // register the heatmap entry
  always_ff @(posedge clk) begin
    if (rst)
      heat_valid <= 1'b0;
    else
      heat_valid <= valid_1;
  end

  always_ff @(posedge clk) begin
    heat_x <= x_1;
    heat_y <= y_1;
    heat_row_last <= row_last_1;
    heat_frame_last <= frame_last_1;
    heat_entry <= {score_1, angle_1, type_1};
  end

endmodule
