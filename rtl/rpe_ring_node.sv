// Ring node

module rpe_ring_node (
  input  logic         ring_clk,
  input  logic         ring_rst,

  input  logic [31:0]  ring_in_data,
  input  logic         ring_in_valid,
  input  logic         ring_in_sop,
  output logic [31:0]  ring_out_data,
  output logic         ring_out_valid,
  output logic         ring_out_sop,

  output logic [11:0]  reg_addr,
  output logic         reg_write,
  output logic [31:0]  reg_write_data,
  input  logic [31:0]  reg_read_data,

  output logic         weight_load,
  output logic [7:0]   weight_load_addr,
  output logic [127:0] weight_load_data,

  output logic         ring_error
);

  localparam logic [7:0] NODE_ID     = 8'h10;
  localparam logic [3:0] OP_WRITE    = 4'd1;
  localparam logic [3:0] OP_READ     = 4'd2;
  localparam logic [3:0] OP_WEIGHT   = 4'd3;
  localparam logic [3:0] OP_RESPONSE = 4'd4;

  // Packet state. IGNORE drops every word up to the next header and is also
  // the reset state, so nothing is forwarded before the first header.
  typedef enum logic [2:0] {
    IGNORE,
    FORWARD,
    WRITE,
    READ,
    WEIGHT,
    COMPLETE
  } mode_t;

  mode_t        mode;
  mode_t        mode_next;
  logic [1:0]   word_count;
  logic [95:0]  weight_staging;

  logic         header;
  logic         body;
  logic         to_node;
  logic [3:0]   op;
  logic         known_op;
  logic         packet_open;

  // Classify the input word
  assign header = ring_in_valid && ring_in_sop;
  assign body = ring_in_valid && !ring_in_sop;
  assign to_node = ring_in_data[31:24] == NODE_ID;
  assign op = ring_in_data[23:20];
  assign known_op = (op == OP_WRITE) || (op == OP_READ) || (op == OP_WEIGHT);
  assign packet_open = (mode == WRITE) || (mode == READ) || (mode == WEIGHT);

  // Select the next packet state
  always_comb begin
    mode_next = mode;
    if (header) begin
      if (!to_node)
        mode_next = FORWARD;
      else if (op == OP_WRITE)
        mode_next = WRITE;
      else if (op == OP_READ)
        mode_next = READ;
      else if (op == OP_WEIGHT)
        mode_next = WEIGHT;
      else
        mode_next = IGNORE;
    end else if (body) begin
      case (mode)
        WRITE:    mode_next = COMPLETE;
        READ:     mode_next = COMPLETE;
        WEIGHT:
          if (word_count == 2'd3)
            mode_next = COMPLETE;
        COMPLETE: mode_next = IGNORE;
        default:  mode_next = mode;
      endcase
    end
  end

  // Track the packet
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      mode <= IGNORE;
      word_count <= 2'd0;
    end else begin
      mode <= mode_next;
      if (header)
        word_count <= 2'd0;
      else if (body && mode == WEIGHT)
        word_count <= word_count + 2'd1;
    end
  end

  // Capture the header address and the first three weight words
  always_ff @(posedge ring_clk) begin
    if (header)
      reg_addr <= ring_in_data[11:0];
    if (body && mode == WEIGHT)
      weight_staging <= {ring_in_data, weight_staging[95:32]};
  end

  // Issue register and weight accesses
  assign reg_write = body && mode == WRITE;
  assign reg_write_data = ring_in_data;
  assign weight_load = body && mode == WEIGHT && word_count == 2'd3;
  assign weight_load_addr = reg_addr[7:0];
  assign weight_load_data = {ring_in_data, weight_staging};

  // Flag a cut-short packet, an unknown op or a word past the packet's end
  assign ring_error = (header && packet_open)
                   || (header && to_node && !known_op)
                   || (body && mode == COMPLETE);

  // Forward, answer in place or drop
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
      ring_out_sop <= 1'b0;
      ring_out_data <= 32'd0;
    end else if (header && !to_node) begin
      ring_out_valid <= 1'b1;
      ring_out_sop <= 1'b1;
      ring_out_data <= ring_in_data;
    end else if (header && op == OP_READ) begin
      ring_out_valid <= 1'b1;
      ring_out_sop <= 1'b1;
      ring_out_data <= {ring_in_data[31:24], OP_RESPONSE, ring_in_data[19:0]};
    end else if (body && mode == FORWARD) begin
      ring_out_valid <= 1'b1;
      ring_out_sop <= 1'b0;
      ring_out_data <= ring_in_data;
    end else if (body && mode == READ) begin
      ring_out_valid <= 1'b1;
      ring_out_sop <= 1'b0;
      ring_out_data <= reg_read_data;
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_sop <= 1'b0;
      ring_out_data <= 32'd0;
    end
  end

endmodule
