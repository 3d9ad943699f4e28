// Ring registers

module rpe_registers (
  input  logic         ring_clk,
  input  logic         ring_rst,

  input  logic [11:0]  reg_addr,
  input  logic         reg_write,
  input  logic [31:0]  reg_write_data,
  output logic [31:0]  reg_read_data,
  input  logic         weight_load,
  input  logic [7:0]   weight_load_addr,
  input  logic [127:0] weight_load_data,
  input  logic         ring_error,

  input  logic         core_rst_ring,
  input  logic         core_stopped_ring,
  input  logic         core_busy_ring,
  input  logic         stream_error_toggle_ring,
  input  logic [15:0]  frame_count_gray_ring,

  output logic         weight_push,
  output logic [7:0]   weight_push_addr,
  output logic [127:0] weight_push_data,
  input  logic         weight_full,
  input  logic         weight_empty,

  output logic         run_request,
  output logic [2:0]   cfg_width_units,
  output logic [5:0]   cfg_height_units,
  output logic [7:0]   cfg_threshold,
  output logic [2:0]   cfg_layers,
  output logic [15:0]  cfg_out_groups,
  output logic [39:0]  cfg_shift,
  output logic [7:0]   cfg_relu
);

  localparam logic [31:0] ID_VALUE = 32'h52504531;
  localparam int unsigned WEIGHT_SETS_MAX = 128;

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h001;
  localparam logic [11:0] ADDR_STATUS      = 12'h002;
  localparam logic [11:0] ADDR_ERROR       = 12'h003;
  localparam logic [11:0] ADDR_FRAME_COUNT = 12'h004;
  localparam logic [11:0] ADDR_FRAME_SHAPE = 12'h010;
  localparam logic [11:0] ADDR_THRESHOLD   = 12'h011;
  localparam logic [11:0] ADDR_LAYERS      = 12'h012;
  localparam logic [11:0] ADDR_LAYER       = 12'h020;

  logic         ctrl_run;
  logic [2:0]   run_history;
  logic [3:0]   error_bits;
  logic         stream_toggle_seen;
  logic         stream_clear_pending;
  logic [8:0]   weight_sets;
  logic         table_invalid;

  logic         status_stopped;
  logic         status_busy;
  logic         guard_open;
  logic         layer_addr;
  logic         guarded_addr;
  logic         guarded_write;
  logic         config_write;
  logic         config_refused;
  logic         weight_drop;
  logic         weight_lost;
  logic         stream_event;
  logic [3:0]   error_set;
  logic [3:0]   error_clear;
  logic [15:0]  frame_count;
  logic [1:0]   core_rst_ring_last;
  logic         frame_count_hidden;
  logic [8:0]   weight_sets_next;
  logic [2:0]   head_groups;

  // Derive status from the core
  assign status_stopped = core_stopped_ring || core_rst_ring;
  assign status_busy = core_busy_ring && !core_rst_ring;

  // Open the guard after four cycles of run clear with the core stopped
  assign guard_open = !ctrl_run && run_history == 3'b000 && status_stopped;

  // Decode guarded writes
  assign layer_addr = reg_addr[11:3] == ADDR_LAYER[11:3];
  assign guarded_addr = reg_addr == ADDR_FRAME_SHAPE
                     || reg_addr == ADDR_THRESHOLD
                     || reg_addr == ADDR_LAYERS
                     || layer_addr;
  assign guarded_write = reg_write && guarded_addr;
  assign config_write = guarded_write && guard_open;
  assign config_refused = guarded_write && !guard_open;

  // Push weight words only while the core is stopped, out of reset and the FIFO has room
  assign weight_push = weight_load && guard_open && !core_rst_ring && !weight_full;
  assign weight_drop = weight_load && !weight_push;
  assign weight_push_addr = weight_load_addr;
  assign weight_push_data = weight_load_data;

  // Flag words that a core reset removes from the FIFO
  assign weight_lost = core_rst_ring && !weight_empty;

  // Detect a stream error event. The core clears the toggle on a ring reset,
  // and that clear can arrive after the ring reset has ended, so no change is
  // an event until the toggle has been seen clear.
  assign stream_event = (stream_error_toggle_ring != stream_toggle_seen) && !core_rst_ring && !stream_clear_pending;

  assign error_set = {stream_event, ring_error, weight_drop || weight_lost, config_refused};
  assign error_clear = (reg_write && reg_addr == ADDR_ERROR) ? reg_write_data[3:0] : 4'd0;

  // Update control and error bits
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ctrl_run <= 1'b0;
      run_history <= 3'b000;
      error_bits <= 4'd0;
    end else begin
      if (reg_write && reg_addr == ADDR_CTRL)
        ctrl_run <= reg_write_data[0];
      run_history <= {run_history[1:0], ctrl_run};
      error_bits <= (error_bits & ~error_clear) | error_set;
    end
  end

  // Follow the toggle in reset too, so that a reset never makes an event
  always_ff @(posedge ring_clk) begin
    stream_toggle_seen <= stream_error_toggle_ring;
  end

  // Wait for the ring reset's clear of the toggle
  // The core holds the toggle clear for at least 64 clk cycles after abort.
  always_ff @(posedge ring_clk) begin
    if (ring_rst)
      stream_clear_pending <= 1'b1;
    else if (!stream_error_toggle_ring)
      stream_clear_pending <= 1'b0;
  end

  // Load guarded configuration
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      cfg_width_units <= 3'd0;
      cfg_height_units <= 6'd0;
      cfg_threshold <= 8'd0;
      cfg_layers <= 3'd0;
      cfg_out_groups <= 16'd0;
      cfg_shift <= 40'd0;
      cfg_relu <= 8'd0;
    end else if (config_write) begin
      // Bit 31 of FRAME_SHAPE is reserved and not stored
      if (reg_addr == ADDR_FRAME_SHAPE) begin
        cfg_width_units <= reg_write_data[2:0];
        cfg_height_units <= reg_write_data[13:8];
      end
      if (reg_addr == ADDR_THRESHOLD)
        cfg_threshold <= reg_write_data[7:0];
      if (reg_addr == ADDR_LAYERS)
        cfg_layers <= reg_write_data[2:0];
      for (int layer = 0; layer < 8; layer++) begin
        if (layer_addr && reg_addr[2:0] == 3'(layer)) begin
          cfg_out_groups[2*layer +: 2] <= reg_write_data[1:0];
          cfg_shift[5*layer +: 5] <= reg_write_data[12:8];
          cfg_relu[layer] <= reg_write_data[16];
        end
      end
    end
  end

  // Count the weight sets of the layer table
  always_comb begin
    weight_sets_next = 9'd9 * ({7'd0, cfg_out_groups[1:0]} + 9'd1);
    for (int layer = 1; layer < 8; layer++) begin
      if (layer <= cfg_layers)
        weight_sets_next = weight_sets_next
                         + 9'd2 * ({7'd0, cfg_out_groups[2*layer-2 +: 2]} + 9'd1)
                                * ({7'd0, cfg_out_groups[2*layer +: 2]} + 9'd1);
    end
  end

  assign head_groups = {1'b0, cfg_out_groups[2*cfg_layers +: 2]};

  // Register the table check and the run request
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      weight_sets <= 9'd9;
      table_invalid <= 1'b0;
      run_request <= 1'b0;
    end else begin
      weight_sets <= weight_sets_next;
      table_invalid <= head_groups != 3'd0 || weight_sets_next > 9'(WEIGHT_SETS_MAX);
      run_request <= ctrl_run && !table_invalid && weight_empty;
    end
  end

  // Read the frame count as zero during a core reset and for two ring cycles
  // after it. The core clears the count in the first cycle after its reset,
  // which changes many bits of the Gray bus at once, and with clk at half the
  // ring_clk frequency the clear can reach the synchronizers one ring edge
  // after core_rst_ring falls, so their output can be torn or stale until then.
  always_ff @(posedge ring_clk) begin
    core_rst_ring_last <= {core_rst_ring_last[0], core_rst_ring};
  end

  assign frame_count_hidden = core_rst_ring || (core_rst_ring_last != 2'b00);

  // Convert the frame count from Gray code
  always_comb begin
    for (int bit_index = 0; bit_index < 16; bit_index++)
      frame_count[bit_index] = ^(frame_count_gray_ring >> bit_index);
  end

  // Read the register at the held address
  always_comb begin
    reg_read_data = 32'd0;
    case (reg_addr)
      ADDR_ID:
        reg_read_data = ID_VALUE;
      ADDR_CTRL:
        reg_read_data[0] = ctrl_run;
      ADDR_STATUS: begin
        reg_read_data[0] = status_stopped;
        reg_read_data[1] = status_busy;
        reg_read_data[2] = core_rst_ring;
        reg_read_data[3] = table_invalid;
        reg_read_data[4] = !weight_empty;
        reg_read_data[16:8] = weight_sets;
      end
      ADDR_ERROR:
        reg_read_data[3:0] = error_bits;
      ADDR_FRAME_COUNT:
        if (!frame_count_hidden)
          reg_read_data[15:0] = frame_count;
      ADDR_FRAME_SHAPE: begin
        reg_read_data[2:0] = cfg_width_units;
        reg_read_data[13:8] = cfg_height_units;
      end
      ADDR_THRESHOLD:
        reg_read_data[7:0] = cfg_threshold;
      ADDR_LAYERS:
        reg_read_data[2:0] = cfg_layers;
      default:
        if (layer_addr) begin
          reg_read_data[1:0] = cfg_out_groups[2*reg_addr[2:0] +: 2];
          reg_read_data[12:8] = cfg_shift[5*reg_addr[2:0] +: 5];
          reg_read_data[16] = cfg_relu[reg_addr[2:0]];
        end
    endcase
  end

endmodule
