// Guillemot-RPE top-level testbench

`timescale 1ns / 1ps

// Resolution key for the synchronizer model
// In its random mode, sim/rpe_sync.sv resolves the n-th change after each new
// epoch from the key alone, so resets given one key resolve alike. The RTL
// synchronizer does not read it.
package rpe_sync_key_pkg;
  int resolution_key = -1;
  int resolution_epoch = 0;
endpackage

module guillemot_rpe_tb;

  // Cases and vector storage
  localparam int CASE_WORKLOAD = 0;
  localparam int CASE_SMALL = 1;
  localparam int CASE_TINY = 2;
  localparam int CASE_EMPTY = 3;
  localparam int CASE_BLOCKS = 4;
  localparam int CASES = 5;
  localparam int MAX_PIXELS = 16384;
  localparam int MAX_CANDS = 256;
  localparam int MAX_REGS = 128;
  localparam int MAX_WEIGHTS = 256;
  localparam int META_WORDS = 16;
  localparam int MAX_FRAMES = 8;

  // Ring protocol
  localparam logic [7:0] NODE_ID = 8'h10;
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_WEIGHT = 4'd3;
  localparam logic [3:0] OP_RESPONSE = 4'd4;

  // Register addresses
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_ERROR = 12'h003;
  localparam logic [11:0] ADDR_FRAME_COUNT = 12'h004;
  localparam logic [11:0] ADDR_FRAME_SHAPE = 12'h010;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h011;
  localparam logic [11:0] ADDR_LAYERS = 12'h012;
  localparam logic [11:0] ADDR_LAYER0 = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h5250_4531;

  // ERROR bits
  localparam int ERR_CONFIG = 0;
  localparam int ERR_WEIGHT = 1;
  localparam int ERR_RING = 2;
  localparam int ERR_STREAM = 3;

  // Expected outcome of a guarded write or weight load
  localparam int EXP_AUTO = 0;
  localparam int EXP_ACCEPT = 1;
  localparam int EXP_REFUSE = 2;
  localparam int EXP_UNKNOWN = 3;

  // Pixel stream faults
  localparam int FAULT_NONE = 0;
  localparam int FAULT_TLAST_MISSING = 1;
  localparam int FAULT_TLAST_EARLY = 2;
  localparam int FAULT_TUSER_MID = 3;
  localparam int FAULT_TLAST_AND_TUSER = 4;

  // Reset kinds
  localparam int RESET_CORE = 1;
  localparam int RESET_RING = 2;
  localparam int RESET_BOTH = 3;

  // DUT ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [31:0] pix_tdata = 32'h0;
  logic pix_tvalid = 1'b0;
  logic pix_tlast = 1'b0;
  logic pix_tuser = 1'b0;
  logic pix_tready;
  logic [63:0] cand_data;
  logic cand_valid;
  logic cand_last;
  logic cand_ready = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [31:0] ring_in_data = 32'h0;
  logic ring_in_valid = 1'b0;
  logic ring_in_sop = 1'b0;
  logic [31:0] ring_out_data;
  logic ring_out_valid;
  logic ring_out_sop;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h0;
  logic [7:0] scan_out;

  guillemot_rpe dut (
    .clk(clk),
    .rst_n(rst_n),
    .pix_tdata(pix_tdata),
    .pix_tvalid(pix_tvalid),
    .pix_tlast(pix_tlast),
    .pix_tuser(pix_tuser),
    .pix_tready(pix_tready),
    .cand_data(cand_data),
    .cand_valid(cand_valid),
    .cand_last(cand_last),
    .cand_ready(cand_ready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_sop(ring_in_sop),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_sop(ring_out_sop),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Options
  string test_name = "workload";
  string cases_dir = "tests/cases";
  int seed = 1;
  real clk_period = 1.0;
  real ring_period = 10.0;
  real ring_phase = 3.7;
  real watchdog_us = 400.0;
  int sweep_kinds = 7;
  int random_trials = 6;
  bit finished = 1'b0;

  // Shortest reset of each pin, and ring_clk edges that the ring node may
  // take beyond two to enter or leave reset
  real core_reset_ns = 60.0;
  real ring_reset_ns = 40.0;
  int ring_sync_slack = 0;

  // First ring_clk edge after a ring reset on which the node must take a word
  int ring_first_edge = 4;

  // Read FRAME_COUNT and STATUS in the same core reset, for synchronizers
  // that may resolve differently from one reset to the next
  bit single_reset_reads = 1'b0;

  // Random numbers (own generator, so that every run repeats exactly)
  int unsigned rng_state = 32'h2545_f491;

  function automatic int unsigned rnd();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int rnd_range(input int low, input int high);
    int unsigned span;
    span = high - low + 1;
    return low + int'(rnd() % span);
  endfunction

  // Reporting
  function automatic void note(input string text);
    $display("[%0t] %s", $time, text);
  endfunction

  function automatic void fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("[%0t] BENCH FAIL %s", $time, reason);
      $error("%s", reason);
      $finish;
    end
  endfunction

  function automatic void check_value(input string what, input logic [31:0] got, input logic [31:0] want,
                                      input logic [31:0] mask);
    if (((got ^ want) & mask) != 32'h0)
      fail($sformatf("%s: read 0x%08x, expected 0x%08x under mask 0x%08x", what, got, want, mask));
  endfunction

  //--------------------------------------------------------------------------
  // Test vectors
  //--------------------------------------------------------------------------

  string case_names [CASES] = '{"workload", "small", "tiny", "empty", "blocks"};
  bit case_loaded [CASES];
  int case_frames [CASES];
  int case_beats [CASES];
  int case_weight_words [CASES];
  int case_cands [CASES];
  int case_macs [CASES];
  int case_width [CASES];
  int case_height [CASES];
  int case_sets [CASES];
  int case_reg_count [CASES];
  int case_frame_cands [CASES][MAX_FRAMES];
  int case_frame_base [CASES][MAX_FRAMES];

  logic [31:0] meta_mem [CASES * META_WORDS];
  logic [31:0] regs_mem [CASES * MAX_REGS];
  logic [127:0] weight_mem [CASES * MAX_WEIGHTS];
  logic [31:0] pixel_mem [CASES * MAX_PIXELS];
  logic [63:0] cand_mem [CASES * MAX_CANDS];

  function automatic logic [11:0] case_reg_addr(input int c, input int i);
    return regs_mem[c * MAX_REGS + 2 * i][11:0];
  endfunction

  function automatic logic [31:0] case_reg_value(input int c, input int i);
    return regs_mem[c * MAX_REGS + 2 * i + 1];
  endfunction

  function automatic void require_file(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      fail($sformatf("missing vector file %s", path));
    else
      $fclose(fd);
  endfunction

  // Weight sets that a layer table needs
  function automatic int table_sets(input logic [31:0] layers, input logic [31:0] layer [8]);
    int count;
    int sets;
    int previous;
    int groups;
    count = int'(layers[2:0]) + 1;
    sets = 0;
    previous = 0;
    for (int l = 0; l < count; l++) begin
      groups = int'(layer[l][1:0]) + 1;
      if (l == 0)
        sets += 9 * groups;
      else
        sets += 2 * previous * groups;
      previous = groups;
    end
    return sets;
  endfunction

  function automatic bit table_valid(input logic [31:0] layers, input logic [31:0] layer [8]);
    int count;
    count = int'(layers[2:0]) + 1;
    return (layer[count - 1][1:0] == 2'd0) && (table_sets(layers, layer) <= 128);
  endfunction

  task automatic load_case(input int c);
    string stem;
    logic [31:0] shape;
    logic [31:0] layers;
    logic [31:0] layer [8];
    int base;
    int total;

    if (case_loaded[c])
      return;
    stem = {cases_dir, "/", case_names[c]};
    note($sformatf("loading case %s", case_names[c]));
    require_file({stem, "_meta.hex"});
    require_file({stem, "_regs.hex"});
    require_file({stem, "_weights.hex"});
    require_file({stem, "_pixels.hex"});
    require_file({stem, "_cands.hex"});

    // Read the files
    for (int i = 0; i < META_WORDS; i++)
      meta_mem[c * META_WORDS + i] = 32'h0;
    for (int i = 0; i < MAX_REGS; i++)
      regs_mem[c * MAX_REGS + i] = 32'hffff_ffff;
    $readmemh({stem, "_meta.hex"}, meta_mem, c * META_WORDS);
    $readmemh({stem, "_regs.hex"}, regs_mem, c * MAX_REGS);
    $readmemh({stem, "_weights.hex"}, weight_mem, c * MAX_WEIGHTS);
    $readmemh({stem, "_pixels.hex"}, pixel_mem, c * MAX_PIXELS);
    $readmemh({stem, "_cands.hex"}, cand_mem, c * MAX_CANDS);

    // Unpack the summary
    case_frames[c] = int'(meta_mem[c * META_WORDS + 0]);
    case_beats[c] = int'(meta_mem[c * META_WORDS + 1]);
    case_weight_words[c] = int'(meta_mem[c * META_WORDS + 2]);
    case_cands[c] = int'(meta_mem[c * META_WORDS + 3]);
    case_macs[c] = int'(meta_mem[c * META_WORDS + 4]);
    if (case_frames[c] < 1 || case_frames[c] > MAX_FRAMES)
      fail($sformatf("%s_meta.hex: frame count %0d out of range", case_names[c], case_frames[c]));
    base = 0;
    for (int f = 0; f < case_frames[c]; f++) begin
      case_frame_cands[c][f] = int'(meta_mem[c * META_WORDS + 5 + f]);
      case_frame_base[c][f] = base;
      if (case_frame_cands[c][f] < 1 || case_frame_cands[c][f] > 32)
        fail($sformatf("%s_meta.hex: frame %0d has %0d candidate beats", case_names[c], f, case_frame_cands[c][f]));
      base += case_frame_cands[c][f];
    end
    if (base != case_cands[c])
      fail($sformatf("%s_meta.hex: candidate beats %0d do not add up to %0d", case_names[c], base, case_cands[c]));

    // Walk the register list up to its end marker
    shape = 32'h0;
    layers = 32'h0;
    for (int l = 0; l < 8; l++)
      layer[l] = 32'h0;
    case_reg_count[c] = 0;
    while (case_reg_count[c] < MAX_REGS / 2 && regs_mem[c * MAX_REGS + 2 * case_reg_count[c]] != 32'hffff_ffff) begin
      case (case_reg_addr(c, case_reg_count[c]))
        ADDR_FRAME_SHAPE: shape = case_reg_value(c, case_reg_count[c]);
        ADDR_LAYERS: layers = case_reg_value(c, case_reg_count[c]);
        ADDR_CTRL: fail($sformatf("%s_regs.hex writes CTRL", case_names[c]));
        default: begin
          if (case_reg_addr(c, case_reg_count[c]) >= ADDR_LAYER0 && case_reg_addr(c, case_reg_count[c]) < ADDR_LAYER0 + 8)
            layer[3'(case_reg_addr(c, case_reg_count[c]) - ADDR_LAYER0)] = case_reg_value(c, case_reg_count[c]);
        end
      endcase
      case_reg_count[c]++;
    end
    if (case_reg_count[c] == MAX_REGS / 2)
      fail($sformatf("%s_regs.hex has no end marker", case_names[c]));

    // Cross-check the summary against the configuration
    case_width[c] = 128 * (int'(shape[2:0]) + 1);
    case_height[c] = 16 * (int'(shape[13:8]) + 1);
    case_sets[c] = table_sets(layers, layer);
    if (case_beats[c] != case_width[c] / 4 * case_height[c])
      fail($sformatf("%s: %0d beats per frame, but FRAME_SHAPE gives %0d x %0d", case_names[c], case_beats[c],
                     case_width[c], case_height[c]));
    if (case_weight_words[c] != 2 * case_sets[c] || !table_valid(layers, layer))
      fail($sformatf("%s: %0d weight words for a table of %0d sets", case_names[c], case_weight_words[c], case_sets[c]));
    total = case_frames[c] * case_beats[c];
    if (total > MAX_PIXELS || case_cands[c] > MAX_CANDS)
      fail($sformatf("%s: vectors larger than the bench holds", case_names[c]));
    note($sformatf("case %s: %0d x %0d pixels, %0d frames, %0d sets, %0d MACs per frame, %0d candidate beats",
                   case_names[c], case_width[c], case_height[c], case_frames[c], case_sets[c], case_macs[c],
                   case_cands[c]));
    case_loaded[c] = 1'b1;
  endtask

  //--------------------------------------------------------------------------
  // Block frames
  //--------------------------------------------------------------------------

  // Every grid cell of a block frame is one constant 8 x 8 block of pixels, and
  // the network is one layer whose only weight passes channel 0 of the centre
  // tap to output 0. A cell's score is then its pixel value less 128, with
  // angle 16 and type 0, so the bench can place each score and work out the
  // candidate list itself.
  localparam int BLOCK_FRAMES = 2;
  localparam int BLOCK_COLUMNS = 16;
  localparam int BLOCK_ROWS = 2;
  localparam int BLOCK_THRESHOLD = -100;

  int block_score [BLOCK_FRAMES][BLOCK_ROWS][BLOCK_COLUMNS];

  // Write the expected list of a block frame from cand_mem[base] on, and return its beats
  function automatic int block_list(input int f, input int base, input int threshold);
    int list_x [32];
    int list_y [32];
    int list_score [32];
    int count;
    int s;
    int n;
    int position;
    bit local_max;
    bit earlier;

    count = 0;
    for (int y = 0; y < BLOCK_ROWS; y++) begin
      for (int x = 0; x < BLOCK_COLUMNS; x++) begin
        // Beat earlier neighbours strictly and later ones at least equally
        s = block_score[f][y][x];
        local_max = (s >= threshold);
        for (int dy = -1; dy <= 1; dy++) begin
          for (int dx = -1; dx <= 1; dx++) begin
            if ((dx != 0 || dy != 0) && y + dy >= 0 && y + dy < BLOCK_ROWS && x + dx >= 0 &&
                x + dx < BLOCK_COLUMNS) begin
              n = block_score[f][y + dy][x + dx];
              earlier = (dy < 0) || (dy == 0 && dx < 0);
              if (earlier ? (s <= n) : (s < n))
                local_max = 1'b0;
            end
          end
        end

        // Insert behind every entry of equal or higher score
        if (local_max && (count < 32 || s > list_score[31])) begin
          if (count == 32)
            count = 31;
          position = count;
          while (position > 0 && list_score[position - 1] < s) begin
            list_x[position] = list_x[position - 1];
            list_y[position] = list_y[position - 1];
            list_score[position] = list_score[position - 1];
            position--;
          end
          list_x[position] = x;
          list_y[position] = y;
          list_score[position] = s;
          count++;
        end
      end
    end

    if (count == 0) begin
      cand_mem[base] = 64'h0000_0000_4000_0000;
      return 1;
    end
    for (int r = 0; r < count; r++)
      cand_mem[base + r] = {16'h0, 11'h0, 5'(r), 2'b00, 3'd0, 5'd16, 8'(list_score[r]), 7'(list_y[r]), 7'(list_x[r])};
    return count;
  endfunction

  task automatic build_block_case();
    int c;
    int base;
    int row_beats;
    logic [7:0] level;

    c = CASE_BLOCKS;
    if (case_loaded[c])
      return;
    note("building case blocks");
    for (int f = 0; f < BLOCK_FRAMES; f++)
      for (int y = 0; y < BLOCK_ROWS; y++)
        for (int x = 0; x < BLOCK_COLUMNS; x++)
          block_score[f][y][x] = -128;

    // Frame 0: lower cells equal to, or one below, their upper neighbour
    block_score[0][0][3] = 2;
    block_score[0][1][3] = 2;
    block_score[0][0][7] = 3;
    block_score[0][1][7] = 2;
    block_score[0][0][11] = -2;
    block_score[0][1][11] = -3;

    // Frame 0 ends on a strong cell, which the next frame's first row must not see
    block_score[0][1][15] = 100;

    // Frame 1: equal scores that are sent in raster order
    block_score[1][0][0] = 50;
    block_score[1][0][9] = 60;
    block_score[1][1][5] = 60;

    // Registers: 128 x 16 pixels, one layer of eight outputs with shift 0
    case_width[c] = 8 * BLOCK_COLUMNS;
    case_height[c] = 8 * BLOCK_ROWS;
    regs_mem[c * MAX_REGS + 0] = {20'h0, ADDR_FRAME_SHAPE};
    regs_mem[c * MAX_REGS + 1] = {18'h0, 6'(case_height[c] / 16 - 1), 5'h0, 3'(case_width[c] / 128 - 1)};
    regs_mem[c * MAX_REGS + 2] = {20'h0, ADDR_THRESHOLD};
    regs_mem[c * MAX_REGS + 3] = {24'h0, 8'(BLOCK_THRESHOLD)};
    regs_mem[c * MAX_REGS + 4] = {20'h0, ADDR_LAYERS};
    regs_mem[c * MAX_REGS + 5] = 32'h0;
    regs_mem[c * MAX_REGS + 6] = {20'h0, ADDR_LAYER0};
    regs_mem[c * MAX_REGS + 7] = 32'h0;
    regs_mem[c * MAX_REGS + 8] = 32'hffff_ffff;
    case_reg_count[c] = 4;

    // Weights: one set per tap, and weight 1 only in byte 0 of the centre tap's set
    case_sets[c] = 9;
    case_weight_words[c] = 2 * case_sets[c];
    for (int w = 0; w < case_weight_words[c]; w++)
      weight_mem[c * MAX_WEIGHTS + w] = 128'h0;
    weight_mem[c * MAX_WEIGHTS + 8] = 128'h1;

    // Pixels, four of one block per beat
    row_beats = case_width[c] / 4;
    case_beats[c] = row_beats * case_height[c];
    for (int f = 0; f < BLOCK_FRAMES; f++) begin
      for (int i = 0; i < case_beats[c]; i++) begin
        level = 8'(block_score[f][i / row_beats / 8][(i % row_beats) / 2] + 128);
        pixel_mem[c * MAX_PIXELS + f * case_beats[c] + i] = {4{level}};
      end
    end

    // Expected lists
    base = 0;
    for (int f = 0; f < BLOCK_FRAMES; f++) begin
      case_frame_base[c][f] = base;
      case_frame_cands[c][f] = block_list(f, c * MAX_CANDS + base, BLOCK_THRESHOLD);
      note($sformatf("block frame %0d: %0d candidate beats", f, case_frame_cands[c][f]));
      base += case_frame_cands[c][f];
    end
    case_frames[c] = BLOCK_FRAMES;
    case_cands[c] = base;
    case_macs[c] = BLOCK_COLUMNS * BLOCK_ROWS * 4 * 8 * 9;
    case_loaded[c] = 1'b1;
  endtask

  //--------------------------------------------------------------------------
  // Clock edges and reset pin history
  //--------------------------------------------------------------------------

  int core_edge = 0;
  int ring_edge = 0;
  longint core_cycles = 0;
  bit core_pin_history [256];
  bit ring_pin_history [256];

  always @(posedge clk) begin
    core_edge = core_edge + 1;
    core_cycles = core_cycles + 1;
    core_pin_history[core_edge % 256] = rst_n;
  end

  always @(posedge ring_clk) begin
    ring_edge = ring_edge + 1;
    ring_pin_history[ring_edge % 256] = ring_rst_n;
  end

  // Pin level at a past edge, low before the first edge
  function automatic bit core_pin(input int edge_index);
    if (edge_index < 1)
      return 1'b0;
    return core_pin_history[edge_index % 256];
  endfunction

  function automatic bit ring_pin(input int edge_index);
    if (edge_index < 1)
      return 1'b0;
    return ring_pin_history[edge_index % 256];
  endfunction

  // Move an asynchronous pin change away from every clock edge
  function automatic realtime safe_time(input realtime wanted);
    realtime t;
    realtime phase;
    t = wanted;
    for (int i = 0; i < 40; i++) begin
      phase = t - $floor(t / (clk_period / 2.0)) * (clk_period / 2.0);
      if (phase < 0.02 || phase > clk_period / 2.0 - 0.02) begin
        t = t + 0.037;
        continue;
      end
      phase = t - ring_phase - $floor((t - ring_phase) / (ring_period / 2.0)) * (ring_period / 2.0);
      if (phase < 0.02 || phase > ring_period / 2.0 - 0.02) begin
        t = t + 0.037;
        continue;
      end
      break;
    end
    return t;
  endfunction

  task automatic wait_until(input realtime t);
    if (t > $realtime)
      #(t - $realtime);
  endtask

  task automatic core_cycles_wait(input int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic ring_cycles_wait(input int n);
    repeat (n) @(negedge ring_clk);
  endtask

  //--------------------------------------------------------------------------
  // Pixel driver
  //--------------------------------------------------------------------------

  typedef struct {
    int case_id;
    int frame;
    int fault;
    int fault_beat;
    int stray_beats;
  } frame_request_t;

  frame_request_t pix_queue [$];
  frame_request_t pix_current;
  bit pix_active = 1'b0;
  int pix_index = 0;
  int pix_count = 0;
  int pix_row = 1;
  bit pix_offer = 1'b0;
  bit pix_take = 1'b0;
  int pix_gap_pct = 0;
  bit pix_abort_request = 1'b0;
  int pix_beats_accepted = 0;
  int pix_frames_sent = 0;
  bit expect_tready_low = 1'b0;

  function automatic void pixel_present();
    int c;
    int i;
    c = pix_current.case_id;
    i = pix_index;
    if (c < 0) begin
      pix_tdata = rnd();
      pix_tuser = 1'b0;
      pix_tlast = (rnd() % 4) == 0;
    end else begin
      pix_tdata = pixel_mem[c * MAX_PIXELS + pix_current.frame * case_beats[c] + i];
      pix_tuser = (i == 0);
      pix_tlast = (i % pix_row) == pix_row - 1;
      if (i == pix_current.fault_beat) begin
        case (pix_current.fault)
          FAULT_TLAST_MISSING: pix_tlast = 1'b0;
          FAULT_TLAST_EARLY: pix_tlast = 1'b1;
          FAULT_TUSER_MID: pix_tuser = 1'b1;
          default: ;
        endcase
      end
      if (pix_current.fault == FAULT_TLAST_AND_TUSER) begin
        if (i == pix_current.fault_beat)
          pix_tlast = 1'b0;
        if (i == pix_current.fault_beat + 37)
          pix_tuser = 1'b1;
      end
    end
    pix_tvalid = 1'b1;
  endfunction

  function automatic void pixel_step();
    logic [31:0] noise;
    if (pix_abort_request) begin
      pix_abort_request = 1'b0;
      pix_queue.delete();
      pix_active = 1'b0;
      pix_offer = 1'b0;
      pix_take = 1'b0;
    end

    // Retire the beat that transferred on the last edge
    if (pix_take) begin
      pix_offer = 1'b0;
      pix_index++;
      pix_beats_accepted++;
      if (pix_index == pix_count) begin
        pix_active = 1'b0;
        if (pix_current.case_id >= 0)
          pix_frames_sent++;
      end
    end

    // Start the next frame, or hold back a beat now and then
    if (!pix_offer) begin
      if (!pix_active && pix_queue.size() > 0) begin
        pix_current = pix_queue.pop_front();
        pix_active = 1'b1;
        pix_index = 0;
        if (pix_current.case_id < 0) begin
          pix_count = pix_current.stray_beats;
          pix_row = 1;
        end else begin
          pix_count = case_beats[pix_current.case_id];
          pix_row = case_width[pix_current.case_id] / 4;
        end
      end
      if (pix_active && (pix_gap_pct == 0 || int'(rnd() % 100) >= pix_gap_pct)) begin
        pixel_present();
        pix_offer = 1'b1;
      end
    end

    // Idle beats carry noise, which the block must ignore
    if (!pix_offer) begin
      noise = rnd();
      pix_tvalid = 1'b0;
      pix_tdata = rnd();
      pix_tlast = noise[3];
      pix_tuser = noise[7];
    end
    pix_take = pix_offer && pix_tready;
  endfunction

  function automatic void frame_push(input int c, input int f, input bit expect_list, input int fault,
                                     input int fault_beat);
    frame_request_t request;
    request.case_id = c;
    request.frame = f;
    request.fault = fault;
    request.fault_beat = fault_beat;
    request.stray_beats = 0;
    pix_queue.push_back(request);
    if (expect_list)
      list_push(c, f);
  endfunction

  function automatic void stray_push(input int beats);
    frame_request_t request;
    request.case_id = -1;
    request.frame = 0;
    request.fault = FAULT_NONE;
    request.fault_beat = -1;
    request.stray_beats = beats;
    pix_queue.push_back(request);
  endfunction

  task automatic pixel_abort();
    pix_abort_request = 1'b1;
    @(negedge clk);
    @(negedge clk);
  endtask

  //--------------------------------------------------------------------------
  // Candidate monitor
  //--------------------------------------------------------------------------

  typedef struct {
    int case_id;
    int frame;
    bit optional;
  } list_request_t;

  list_request_t list_queue [$];
  int list_beat = 0;
  int bench_frame_count = 0;
  int cand_ready_pct = 100;
  bit cand_hold = 1'b0;
  bit cand_hold_after_list = 1'b0;
  bit cand_waiting = 1'b0;
  logic [63:0] cand_last_data = 64'h0;
  logic cand_last_flag = 1'b0;
  int lists_done = 0;
  int cand_beats = 0;
  longint list_done_cycle [64];
  int core_resets_seen = 0;

  function automatic void list_push(input int c, input int f);
    list_request_t request;
    request.case_id = c;
    request.frame = f;
    request.optional = 1'b0;
    list_queue.push_back(request);
  endfunction

  // Drop every list that has not started, after a ring reset discards its frame
  function automatic void lists_drop_unstarted();
    while (list_queue.size() > (list_beat > 0 ? 1 : 0))
      void'(list_queue.pop_back());
  endfunction

  // After a ring reset at a random moment, the oldest list may or may not be sent
  function automatic void lists_make_optional();
    lists_drop_unstarted();
    if (list_queue.size() == 1 && list_beat == 0)
      list_queue[0].optional = 1'b1;
  endfunction

  function automatic void candidate_beat();
    list_request_t head;
    int n;
    logic [63:0] want;
    if (list_queue.size() == 0) begin
      fail($sformatf("candidate beat 0x%016x with no list outstanding", cand_data));
      return;
    end
    head = list_queue[0];
    list_queue[0].optional = 1'b0;
    n = case_frame_cands[head.case_id][head.frame];
    want = cand_mem[head.case_id * MAX_CANDS + case_frame_base[head.case_id][head.frame] + list_beat];
    if (cand_data[47:0] != want[47:0] || cand_data[63:48] != bench_frame_count[15:0] ||
        cand_last != (list_beat == n - 1))
      fail($sformatf("candidate beat %0d of %s frame %0d: got 0x%016x last %0d, expected 0x%04x%012x last %0d",
                     list_beat, case_names[head.case_id], head.frame, cand_data, cand_last,
                     bench_frame_count[15:0], want[47:0], list_beat == n - 1));
    list_beat++;
    cand_beats++;
    if (cand_last) begin
      void'(list_queue.pop_front());
      list_beat = 0;
      bench_frame_count++;
      list_done_cycle[lists_done % 64] = core_cycles + 1;
      lists_done++;

      // Hold the next list back from the cycle after this one ends
      if (cand_hold_after_list) begin
        cand_hold = 1'b1;
        cand_hold_after_list = 1'b0;
      end
    end
  endfunction

  // One clk cycle of stimulus and checking, half a period ahead of the edge
  always @(negedge clk) begin
    int e;
    bit in_reset;
    bit near_reset;
    // The outputs must be low from the fourth edge after rst_n falls until the
    // synchronizer lets go, two edges after it rises
    e = core_edge;
    in_reset = (e >= 4) && !core_pin(e - 2) && !core_pin(e - 3);
    near_reset = !rst_n || !core_pin(e) || !core_pin(e - 1) || !core_pin(e - 2) || !core_pin(e - 3);

    // A core reset loses every list, and FRAME_COUNT clears
    if (in_reset && core_pin(e - 4)) begin
      list_queue.delete();
      list_beat = 0;
      bench_frame_count = 0;
      core_resets_seen++;
    end

    pixel_step();

    // Ready, with random stalls
    cand_ready = !cand_hold && (cand_ready_pct >= 100 || int'(rnd() % 100) < cand_ready_pct);

    if (!finished && e >= 4) begin
      // No port takes a transfer while the core is in reset
      if (in_reset && (pix_tready || cand_valid))
        fail($sformatf("core in reset, but pix_tready %0d cand_valid %0d", pix_tready, cand_valid));
      if (expect_tready_low && pix_tready)
        fail("pix_tready high while the engine must wait for CTRL.run");

      // A waiting beat stays, unchanged
      if (cand_waiting && !near_reset) begin
        if (!cand_valid)
          fail("cand_valid fell before its beat transferred");
        else if (cand_data != cand_last_data || cand_last != cand_last_flag)
          fail($sformatf("cand_data changed from 0x%016x to 0x%016x while waiting for cand_ready",
                         cand_last_data, cand_data));
      end
      if (cand_valid && !near_reset && list_queue.size() == 0)
        fail($sformatf("cand_valid with no list outstanding (data 0x%016x)", cand_data));
      if (cand_valid && cand_ready && !in_reset)
        candidate_beat();
    end
    cand_waiting = cand_valid && !cand_ready && !in_reset;
    cand_last_data = cand_data;
    cand_last_flag = cand_last;
  end

  //--------------------------------------------------------------------------
  // Ring driver
  //--------------------------------------------------------------------------

  typedef struct {
    bit valid;
    bit sop;
    logic [31:0] data;
    int tag;
    int outcome;
    int marker;
  } ring_word_t;

  typedef struct {
    int edge_index;
    ring_word_t word;
  } ring_sent_t;

  ring_word_t ring_tx [$];
  ring_word_t ring_tx_after [$];
  ring_sent_t ring_sent [$];
  int ring_gap_pct = 0;
  int ring_negedges = 0;
  int ring_fall_at = -1;
  int ring_rise_at = -1;
  bit core_follows_ring = 1'b0;
  int marker_seen = 0;
  realtime marker_time = 0.0;

  function automatic ring_word_t idle_word();
    ring_word_t w;
    w.valid = 1'b0;
    w.sop = 1'b0;
    w.data = 32'h0;
    w.tag = 0;
    w.outcome = EXP_AUTO;
    w.marker = 0;
    return w;
  endfunction

  // Words go to the release queue while push_after is set
  bit push_after = 1'b0;

  function automatic void ring_queue(input ring_word_t w);
    if (push_after)
      ring_tx_after.push_back(w);
    else
      ring_tx.push_back(w);
  endfunction

  function automatic void ring_push(input bit sop, input logic [31:0] data, input int tag, input int outcome,
                                    input int marker);
    ring_word_t w;
    w.valid = 1'b1;
    w.sop = sop;
    w.data = data;
    w.tag = tag;
    w.outcome = outcome;
    w.marker = marker;
    ring_queue(w);
  endfunction

  function automatic void ring_push_idle(input int n);
    for (int i = 0; i < n; i++)
      ring_queue(idle_word());
  endfunction

  function automatic logic [31:0] header(input logic [7:0] node, input logic [3:0] op, input logic [11:0] addr);
    return {node, op, 8'h00, addr};
  endfunction

  //--------------------------------------------------------------------------
  // Ring node model and monitor
  //--------------------------------------------------------------------------

  localparam int ST_HUNT = 0;
  localparam int ST_IDLE = 1;
  localparam int ST_FORWARD = 2;
  localparam int ST_WRITE = 3;
  localparam int ST_READ = 4;
  localparam int ST_WEIGHT = 5;
  localparam int ST_BAD = 6;
  localparam int ST_STRAY = 7;
  localparam int ST_UNSURE = 8;

  int node_state = ST_HUNT;
  logic [11:0] node_addr = 12'h0;
  int node_outcome = EXP_AUTO;
  int node_count = 0;

  logic [31:0] reg_value [64];
  logic [31:0] reg_known [64];
  int error_state [4];
  int run_clear_edge = 0;
  bit run_clear_by_reset = 1'b1;
  int config_edge = 0;
  int hint_stopped = 2;
  int hint_core_reset = 0;
  int weight_accepted = 0;
  int weight_refused = 0;
  int weight_unknown = 0;
  int ring_words_checked = 0;

  // Read results
  localparam int READ_SLOTS = 1024;
  logic [31:0] read_result [READ_SLOTS];
  bit read_done [READ_SLOTS];
  bit read_lost [READ_SLOTS];
  int read_next = 0;

  function automatic logic [31:0] field_mask(input logic [11:0] addr);
    if (addr == ADDR_CTRL)
      return 32'h0000_0001;
    if (addr == ADDR_FRAME_SHAPE)
      return 32'h0000_3f07;
    if (addr == ADDR_THRESHOLD)
      return 32'h0000_00ff;
    if (addr == ADDR_LAYERS)
      return 32'h0000_0007;
    if (addr >= ADDR_LAYER0 && addr < ADDR_LAYER0 + 8)
      return 32'h0001_1f03;
    return 32'h0;
  endfunction

  function automatic bit is_guarded(input logic [11:0] addr);
    return addr == ADDR_FRAME_SHAPE || addr == ADDR_THRESHOLD || addr == ADDR_LAYERS ||
           (addr >= ADDR_LAYER0 && addr < ADDR_LAYER0 + 8);
  endfunction

  function automatic bit model_config_known();
    bit known;
    known = (reg_known[ADDR_LAYERS[5:0]] == 32'hffff_ffff);
    for (int l = 0; l < 8; l++)
      known &= (reg_known[ADDR_LAYER0[5:0] + 6'(l)] == 32'hffff_ffff);
    return known;
  endfunction

  function automatic int model_sets();
    logic [31:0] layer [8];
    for (int l = 0; l < 8; l++)
      layer[l] = reg_value[ADDR_LAYER0[5:0] + 6'(l)];
    return table_sets(reg_value[ADDR_LAYERS[5:0]], layer);
  endfunction

  function automatic bit model_table_valid();
    logic [31:0] layer [8];
    for (int l = 0; l < 8; l++)
      layer[l] = reg_value[ADDR_LAYER0[5:0] + 6'(l)];
    return table_valid(reg_value[ADDR_LAYERS[5:0]], layer);
  endfunction

  function automatic void set_error(input int bit_index, input int state);
    if (state == 1)
      error_state[bit_index] = 1;
    else if (error_state[bit_index] != 1)
      error_state[bit_index] = 2;
  endfunction

  function automatic void model_reset(input int e);
    node_state = ST_HUNT;
    for (int i = 0; i < 64; i++) begin
      reg_value[i] = 32'h0;
      reg_known[i] = 32'hffff_ffff;
    end
    for (int b = 0; b < 4; b++)
      error_state[b] = 0;
    run_clear_edge = e;
    run_clear_by_reset = 1'b1;
    config_edge = e;
    hint_stopped = 2;
  endfunction

  // Whether a guarded write or weight word sampled at edge e is accepted
  function automatic int guard_outcome(input int e, input bit weight);
    int d;
    bit unknown;
    unknown = 1'b0;
    if (reg_known[ADDR_CTRL[5:0]][0] == 1'b0)
      unknown = 1'b1;
    else if (reg_value[ADDR_CTRL[5:0]][0])
      return EXP_REFUSE;
    // A ring reset counts as four cycles of run at 0
    d = e - run_clear_edge;
    if (!run_clear_by_reset) begin
      if (d <= 3)
        return EXP_REFUSE;
      if (d >= 4 && d <= 4 + ring_sync_slack)
        unknown = 1'b1;
    end
    if (weight) begin
      if (hint_core_reset == 1)
        return EXP_REFUSE;
      if (hint_core_reset == 2)
        unknown = 1'b1;
    end
    if (hint_stopped == 0)
      return EXP_REFUSE;
    if (hint_stopped == 2)
      unknown = 1'b1;
    return unknown ? EXP_UNKNOWN : EXP_ACCEPT;
  endfunction

  function automatic void model_write(input int e, input logic [11:0] addr, input logic [31:0] data,
                                      input int wanted);
    int outcome;
    if (addr == ADDR_CTRL) begin
      if (reg_value[ADDR_CTRL[5:0]][0] && !data[0]) begin
        run_clear_edge = e;
        run_clear_by_reset = 1'b0;
      end
      if (data[0])
        hint_stopped = 2;
      reg_value[ADDR_CTRL[5:0]] = {31'h0, data[0]};
      reg_known[ADDR_CTRL[5:0]] = 32'hffff_ffff;
    end else if (addr == ADDR_ERROR) begin
      for (int b = 0; b < 4; b++)
        if (data[b])
          error_state[b] = 0;
    end else if (is_guarded(addr)) begin
      outcome = (wanted == EXP_AUTO) ? guard_outcome(e, 1'b0) : wanted;
      if (outcome == EXP_ACCEPT) begin
        reg_value[addr[5:0]] = data & field_mask(addr);
        reg_known[addr[5:0]] = 32'hffff_ffff;
      end else if (outcome == EXP_REFUSE) begin
        set_error(ERR_CONFIG, 1);
      end else begin
        reg_known[addr[5:0]] = 32'h0;
        set_error(ERR_CONFIG, 2);
      end
      config_edge = e;
    end
  endfunction

  function automatic void model_weight(input int e);
    int outcome;
    outcome = (node_outcome == EXP_AUTO) ? guard_outcome(e, 1'b1) : node_outcome;
    if (outcome == EXP_ACCEPT) begin
      weight_accepted++;
    end else if (outcome == EXP_REFUSE) begin
      weight_refused++;
      set_error(ERR_WEIGHT, 1);
    end else begin
      weight_unknown++;
      set_error(ERR_WEIGHT, 2);
    end
  endfunction

  function automatic void model_read(input int e, input logic [11:0] addr, output logic [31:0] value,
                                     output logic [31:0] mask);
    value = 32'h0;
    mask = 32'hffff_ffff;
    if (addr == ADDR_ID) begin
      value = ID_VALUE;
    end else if (addr == ADDR_CTRL) begin
      value = reg_value[ADDR_CTRL[5:0]];
      mask = reg_known[ADDR_CTRL[5:0]] | ~field_mask(addr);
    end else if (addr == ADDR_STATUS) begin
      mask = ~32'h0001_ff1f;
      if (e - config_edge >= 4 && model_config_known()) begin
        value[3] = !model_table_valid();
        value[16:8] = 9'(model_sets());
        mask = mask | 32'h0001_ff08;
      end
    end else if (addr == ADDR_ERROR) begin
      mask = ~32'h0000_000f;
      for (int b = 0; b < 4; b++) begin
        if (error_state[b] != 2) begin
          mask[b] = 1'b1;
          value[b] = (error_state[b] == 1);
        end
      end
    end else if (addr == ADDR_FRAME_COUNT) begin
      mask = 32'hffff_0000;
    end else if (is_guarded(addr)) begin
      value = reg_value[addr[5:0]];
      mask = reg_known[addr[5:0]] | ~field_mask(addr);
    end
  endfunction

  function automatic void read_capture(input int tag, input bit lost);
    if (tag > 0) begin
      read_result[tag - 1] = ring_out_data;
      read_lost[tag - 1] = lost;
      read_done[tag - 1] = 1'b1;
    end
  endfunction

  // Check what the node sent on for the word that it sampled at edge e
  function automatic void model_word(input int e, input ring_word_t w);
    bit care;
    bit want_valid;
    bit want_sop;
    logic [31:0] want_data;
    logic [31:0] want_mask;
    logic [7:0] node;
    logic [3:0] op;
    int previous_state;

    care = 1'b1;
    want_valid = 1'b0;
    want_sop = 1'b0;
    want_data = 32'h0;
    want_mask = 32'hffff_ffff;

    if (e < 4) begin
      care = 1'b0;
      read_capture(w.tag, 1'b1);
    end else if (!ring_pin(e - 2) && !ring_pin(e - 2 - ring_sync_slack)) begin
      // The node is in reset: the word is lost
      model_reset(e);
      read_capture(w.tag, 1'b1);
    end else if (!ring_pin(e - 2 - ring_sync_slack) || !ring_pin(e - 2) || !ring_pin(e - 1) || !ring_pin(e) ||
                 !ring_rst_n) begin
      // The reset is taking hold or letting go: the word may pass or be lost
      care = 1'b0;
      node_state = ST_HUNT;
      if (w.valid && w.sop && ring_pin(e - 2) && ring_pin(e - 1) && ring_pin(e) && ring_rst_n) begin
        node_state = ST_UNSURE;

        // Tell from the output whether the node took a read header
        if (w.data[31:24] == NODE_ID && w.data[23:20] == OP_READ) begin
          if (ring_out_valid === 1'b1 && ring_out_sop === 1'b1 &&
              ring_out_data === {w.data[31:24], OP_RESPONSE, w.data[19:0]}) begin
            node_state = ST_READ;
            node_addr = w.data[11:0];
            node_outcome = w.outcome;
          end else if (ring_out_valid === 1'b0 && ring_out_sop === 1'b0 && ring_out_data === 32'h0) begin
            model_reset(e);
          end
        end
      end
      read_capture(w.tag, 1'b1);
    end else if (w.valid) begin
      previous_state = node_state;
      if (w.sop) begin
        if (node_state == ST_WRITE || node_state == ST_READ || node_state == ST_WEIGHT)
          set_error(ERR_RING, 1);
        node = w.data[31:24];
        op = w.data[23:20];
        if (node != NODE_ID) begin
          node_state = ST_FORWARD;
          want_valid = 1'b1;
          want_sop = 1'b1;
          want_data = w.data;
        end else begin
          node_addr = w.data[11:0];
          node_outcome = w.outcome;
          case (op)
            OP_WRITE: node_state = ST_WRITE;
            OP_READ: begin
              node_state = ST_READ;
              want_valid = 1'b1;
              want_sop = 1'b1;
              want_data = {w.data[31:24], OP_RESPONSE, w.data[19:0]};
            end
            OP_WEIGHT: begin
              node_state = ST_WEIGHT;
              node_count = 0;
            end
            default: begin
              node_state = ST_BAD;
              set_error(ERR_RING, 1);
            end
          endcase
        end
        read_capture(w.tag, 1'b1);
      end else begin
        case (node_state)
          ST_FORWARD: begin
            want_valid = 1'b1;
            want_data = w.data;
          end
          ST_WRITE: begin
            model_write(e, node_addr, w.data, node_outcome);
            node_state = ST_IDLE;
          end
          ST_READ: begin
            model_read(e, node_addr, want_data, want_mask);
            want_valid = 1'b1;
            node_state = ST_IDLE;
          end
          ST_WEIGHT: begin
            node_count++;
            if (node_count == 4) begin
              model_weight(e);
              node_state = ST_IDLE;
            end
          end
          ST_IDLE, ST_STRAY: begin
            // A word after a complete packet of this node is not specified
            care = 1'b0;
            set_error(ERR_RING, 2);
            node_state = ST_STRAY;
          end
          ST_UNSURE: begin
            // The packet's header may have come too early after a ring reset
            care = 1'b0;
          end
          default: ;
        endcase
        read_capture(w.tag, previous_state != ST_READ);
      end
    end else begin
      read_capture(w.tag, 1'b1);
    end

    if (care && !finished) begin
      ring_words_checked++;
      if (ring_out_valid !== want_valid || ring_out_sop !== want_sop)
        fail($sformatf("ring output for the word sampled at ring edge %0d (valid %0d sop %0d data 0x%08x): valid %0d sop %0d data 0x%08x, expected valid %0d sop %0d data 0x%08x",
                       e, w.valid, w.sop, w.data, ring_out_valid, ring_out_sop, ring_out_data, want_valid, want_sop,
                       want_data));
      else if (want_valid && ((ring_out_data ^ want_data) & want_mask) != 32'h0)
        fail($sformatf("ring output for the word sampled at ring edge %0d (0x%08x): data 0x%08x, expected 0x%08x under mask 0x%08x",
                       e, w.data, ring_out_data, want_data, want_mask));
      else if (!want_valid && ring_out_data != 32'h0 && ring_pin(e - 2) && ring_pin(e - 3) &&
               ring_pin(e - 3 - ring_sync_slack))
        fail($sformatf("idle ring output cycle with data 0x%08x", ring_out_data));
    end
  endfunction

  // One ring_clk cycle: check the output, then drive the next word
  always @(negedge ring_clk) begin
    int n;
    ring_word_t w;
    ring_sent_t sent;
    logic [31:0] noise;

    ring_negedges++;
    n = ring_edge;

    // Output rules while the node is in reset
    if (!finished && n >= 3 && !ring_pin(n - 2) && !ring_pin(n - 2 - ring_sync_slack)) begin
      if (ring_out_valid || ring_out_sop)
        fail("ring_out_valid or ring_out_sop high while the ring node is in reset");
      else if (ring_out_data != 32'h0 && !ring_pin(n - 3) && !ring_pin(n - 3 - ring_sync_slack))
        fail("ring_out_data not zero while the ring node is in reset");
    end

    // Check the word sampled on the last edge, which the node has just passed on
    if (ring_sent.size() > 0 && ring_sent[0].edge_index < n)
      void'(ring_sent.pop_front());
    if (ring_sent.size() > 0 && ring_sent[0].edge_index == n) begin
      sent = ring_sent.pop_front();
      model_word(sent.edge_index, sent.word);
    end

    // Reset pin changes placed on exact cycles
    if (ring_negedges == ring_fall_at) begin
      ring_rst_n = 1'b0;
      if (core_follows_ring)
        rst_n = 1'b0;
    end
    if (ring_negedges == ring_rise_at) begin
      ring_rst_n = 1'b1;
      if (core_follows_ring)
        rst_n = 1'b1;
      if (ring_tx_after.size() > 0) begin
        ring_tx = ring_tx_after;
        ring_tx_after.delete();
      end
    end

    // Next word, with optional idle gaps
    w = idle_word();
    if (ring_tx.size() > 0 && (ring_gap_pct == 0 || int'(rnd() % 100) >= ring_gap_pct))
      w = ring_tx.pop_front();
    if (w.marker != 0) begin
      marker_seen = w.marker;
      marker_time = $realtime;
    end
    noise = rnd();
    ring_in_valid = w.valid;
    ring_in_sop = w.valid ? w.sop : noise[0];
    ring_in_data = w.valid ? w.data : rnd();
    sent.edge_index = ring_edge + 1;
    sent.word = w;
    ring_sent.push_back(sent);
  end

  //--------------------------------------------------------------------------
  // Ring transactions
  //--------------------------------------------------------------------------

  function automatic void write_push(input logic [11:0] addr, input logic [31:0] data, input int outcome);
    ring_push(1'b1, header(NODE_ID, OP_WRITE, addr), 0, outcome, 0);
    ring_push(1'b0, data, 0, EXP_AUTO, 0);
  endfunction

  function automatic int read_push(input logic [11:0] addr);
    int slot;
    slot = read_next % READ_SLOTS;
    read_next++;
    read_done[slot] = 1'b0;
    read_lost[slot] = 1'b0;
    ring_push(1'b1, header(NODE_ID, OP_READ, addr), 0, EXP_AUTO, 0);
    ring_push(1'b0, rnd(), slot + 1, EXP_AUTO, 0);
    return slot;
  endfunction

  function automatic void weight_push(input int addr, input logic [127:0] word, input int outcome, input int marker);
    ring_push(1'b1, header(NODE_ID, OP_WEIGHT, 12'(addr)), 0, outcome, marker);
    for (int k = 0; k < 4; k++)
      ring_push(1'b0, word[32 * k +: 32], 0, EXP_AUTO, 0);
  endfunction

  function automatic void foreign_push(input int words);
    logic [31:0] head;
    head = rnd();
    while (head[31:24] == NODE_ID)
      head = rnd();
    ring_push(1'b1, head, 0, EXP_AUTO, 0);
    for (int k = 1; k < words; k++)
      ring_push(1'b0, rnd(), 0, EXP_AUTO, 0);
  endfunction

  task automatic read_wait(input int slot, output logic [31:0] value);
    int guard;
    guard = 0;
    while (!read_done[slot]) begin
      @(negedge ring_clk);
      guard++;
      if (guard > 20000)
        fail("a register read was never answered");
    end
    if (read_lost[slot])
      fail("a register read was lost");
    value = read_result[slot];
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    write_push(addr, data, EXP_AUTO);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] value);
    int slot;
    slot = read_push(addr);
    read_wait(slot, value);
  endtask

  task automatic reg_expect(input string what, input logic [11:0] addr, input logic [31:0] want,
                            input logic [31:0] mask);
    logic [31:0] value;
    reg_read(addr, value);
    check_value(what, value, want, mask);
  endtask

  task automatic ring_flush();
    int target;
    while (ring_tx.size() != 0)
      @(negedge ring_clk);
    target = ring_edge + 3;
    while (ring_edge < target)
      @(negedge ring_clk);
  endtask

  task automatic wait_stopped();
    logic [31:0] status;
    for (int i = 0; i < 400; i++) begin
      reg_read(ADDR_STATUS, status);
      if (status[0]) begin
        hint_stopped = 1;
        return;
      end
      ring_cycles_wait(2);
    end
    fail("STATUS.stopped never read 1");
  endtask

  task automatic wait_core_reset_seen(input bit level);
    logic [31:0] status;
    for (int i = 0; i < 100; i++) begin
      reg_read(ADDR_STATUS, status);
      if (status[2] == level)
        return;
    end
    fail($sformatf("STATUS.core_reset never read %0d", level));
  endtask

  task automatic error_expect(input logic [3:0] want, input logic [3:0] mask);
    logic [31:0] value;
    reg_read(ADDR_ERROR, value);
    check_value("ERROR", value, {28'h0, want}, {28'hfffffff, mask});
  endtask

  task automatic error_clear();
    reg_write(ADDR_ERROR, 32'h0000_000f);
    ring_flush();
  endtask

  // FRAME_COUNT reaches the ring side through a synchronizer, so let it settle first
  task automatic frame_count_expect();
    logic [31:0] value;
    ring_cycles_wait(4);
    reg_read(ADDR_FRAME_COUNT, value);
    check_value("FRAME_COUNT", value, {16'h0, bench_frame_count[15:0]}, 32'hffff_ffff);
  endtask

  //--------------------------------------------------------------------------
  // Procedures
  //--------------------------------------------------------------------------

  function automatic logic [31:0] case_register(input int c, input logic [11:0] addr);
    for (int i = 0; i < case_reg_count[c]; i++)
      if (case_reg_addr(c, i) == addr)
        return case_reg_value(c, i);
    return 32'h0;
  endfunction

  task automatic write_config(input int c);
    for (int i = 0; i < case_reg_count[c]; i++)
      reg_write(case_reg_addr(c, i), case_reg_value(c, i));
  endtask

  task automatic write_weights(input int c);
    for (int w = 0; w < case_weight_words[c]; w++)
      weight_push(w, weight_mem[c * MAX_WEIGHTS + w], EXP_AUTO, 0);
  endtask

  task automatic verify_config(input int c);
    logic [31:0] value;
    logic [31:0] status;
    for (int i = 0; i < case_reg_count[c]; i++) begin
      reg_read(case_reg_addr(c, i), value);
      if (is_guarded(case_reg_addr(c, i)))
        check_value($sformatf("register 0x%03x", case_reg_addr(c, i)), value, case_reg_value(c, i),
                    field_mask(case_reg_addr(c, i)));
    end
    reg_read(ADDR_STATUS, status);
    check_value("STATUS table fields and weights_pending", status, {15'h0, 9'(case_sets[c]), 8'h00}, 32'h0001_ff18);
  endtask

  // Configure and load a case while the engine is stopped
  task automatic program_case(input int c, input bit weights);
    if (weights)
      note($sformatf("programming case %s with its weights", case_names[c]));
    else
      note($sformatf("programming case %s", case_names[c]));
    wait_stopped();
    write_config(c);
    if (weights)
      write_weights(c);
    ring_flush();
    verify_config(c);
  endtask

  task automatic run_set(input bit run);
    reg_write(ADDR_CTRL, {31'h0, run});
    ring_flush();
  endtask

  task automatic stop_engine();
    run_set(1'b0);
    wait_stopped();
  endtask

  task automatic wait_lists(input int limit_cycles);
    int guard;
    guard = 0;
    while (list_queue.size() != 0) begin
      @(negedge clk);
      guard++;
      if (guard > limit_cycles)
        fail($sformatf("%0d candidate lists still outstanding after %0d cycles (beat %0d, %0d pixel beats taken, %0d frames sent)",
                       list_queue.size(), limit_cycles, list_beat, pix_beats_accepted, pix_frames_sent));
    end
  endtask

  task automatic wait_pixels_taken(input int beats, input int limit_cycles);
    int guard;
    guard = 0;
    while (pix_beats_accepted < beats) begin
      @(negedge clk);
      guard++;
      if (guard > limit_cycles)
        fail($sformatf("only %0d of %0d pixel beats taken after %0d cycles", pix_beats_accepted, beats, limit_cycles));
    end
  endtask

  task automatic wait_list_beats(input int beats, input int limit_cycles);
    int guard;
    guard = 0;
    while (list_beat < beats) begin
      @(negedge clk);
      guard++;
      if (guard > limit_cycles)
        fail($sformatf("candidate list did not reach beat %0d", beats));
    end
  endtask

  // Let a list that may have been cut by a ring reset finish, then forget it
  task automatic lists_settle();
    int quiet;
    int guard;
    quiet = 0;
    guard = 0;
    cand_hold = 1'b0;
    cand_ready_pct = 100;
    while (quiet < 3000) begin
      @(negedge clk);
      guard++;
      quiet = (cand_valid || list_beat != 0) ? 0 : quiet + 1;
      if (guard > 100000)
        fail("candidate stream never went quiet");
    end
    if (list_queue.size() > 0 && !list_queue[0].optional)
      fail("a candidate list that must be sent is missing");
    list_queue.delete();
  endtask

  task automatic power_on_reset();
    realtime t;
    note("both resets held from power-on");
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_until(safe_time(120.0 + 10.0 * (rnd() % 4) + 0.1 * (rnd() % 90)));
    ring_rst_n = 1'b1;
    t = safe_time($realtime + 0.1 * (rnd() % 200));
    wait_until(t);
    rst_n = 1'b1;
    ring_cycles_wait(6);
    hint_core_reset = 0;
  endtask

  // A reset of either or both pins, starting now, each pin held for its own length
  task automatic reset_pulse(input int kind);
    realtime start;
    start = safe_time($realtime);
    wait_until(start);
    if ((kind & RESET_CORE) != 0)
      rst_n = 1'b0;
    if ((kind & RESET_RING) != 0)
      ring_rst_n = 1'b0;

    // Release the shorter reset first
    if ((kind & RESET_RING) != 0 && ((kind & RESET_CORE) == 0 || ring_reset_ns <= core_reset_ns)) begin
      wait_until(safe_time(start + ring_reset_ns));
      ring_rst_n = 1'b1;
    end
    if ((kind & RESET_CORE) != 0) begin
      wait_until(safe_time(start + core_reset_ns));
      rst_n = 1'b1;
    end
    if ((kind & RESET_RING) != 0 && !ring_rst_n) begin
      wait_until(safe_time(start + ring_reset_ns));
      ring_rst_n = 1'b1;
    end
  endtask

  function automatic string kind_name(input int kind);
    case (kind)
      RESET_CORE: return $sformatf("a core reset of %0.1f ns", core_reset_ns);
      RESET_RING: return $sformatf("a ring reset of %0.1f ns", ring_reset_ns);
      default: return $sformatf("both resets, core %0.1f ns and ring %0.1f ns", core_reset_ns, ring_reset_ns);
    endcase
  endfunction

  // Ring cycles that cover the ring reset, and the core reset
  function automatic int ring_reset_cycles();
    return int'($ceil(ring_reset_ns / ring_period - 0.001));
  endfunction

  function automatic int core_reset_cycles();
    return int'($ceil(core_reset_ns / ring_period - 0.001));
  endfunction

  task automatic run_frames(input int c, input int first, input int count, input int limit_cycles);
    for (int f = 0; f < count; f++)
      frame_push(c, (first + f) % case_frames[c], 1'b1, FAULT_NONE, -1);
    wait_lists(limit_cycles);
  endtask

  //--------------------------------------------------------------------------
  // Tests
  //--------------------------------------------------------------------------

  task automatic test_workload();
    int frames;
    longint span;
    real utilization;
    logic [31:0] value;

    load_case(CASE_WORKLOAD);
    power_on_reset();
    reg_expect("ID", ADDR_ID, ID_VALUE, 32'hffff_ffff);
    program_case(CASE_WORKLOAD, 1'b1);
    error_expect(4'h0, 4'hf);

    frames = case_frames[CASE_WORKLOAD];
    note($sformatf("running %0d back-to-back workload frames", frames));
    run_set(1'b1);
    for (int f = 0; f < frames; f++)
      frame_push(CASE_WORKLOAD, f, 1'b1, FAULT_NONE, -1);
    wait_lists(600000);

    span = list_done_cycle[frames - 1] - list_done_cycle[0];
    if (frames < 2 || span <= 0)
      fail("workload needs at least two frames to measure throughput");
    utilization = real'(frames - 1) * real'(case_macs[CASE_WORKLOAD]) * 100.0 / (32.0 * real'(span));
    note($sformatf("%0d cycles from the first list's end to the last, %0d MACs per frame", span,
                   case_macs[CASE_WORKLOAD]));
    $display("FIGURE mac_utilization_pct %0.2f", utilization);

    frame_count_expect();
    reg_read(ADDR_STATUS, value);
    check_value("STATUS after the frames", value, 32'h0, 32'h0000_0006);
    stop_engine();
    error_expect(4'h0, 4'hf);
  endtask

  task automatic test_small();
    load_case(CASE_SMALL);
    power_on_reset();
    program_case(CASE_SMALL, 1'b1);
    run_set(1'b1);
    ring_cycles_wait(6);
    reg_expect("STATUS with run set and no frame", ADDR_STATUS, 32'h0, 32'h0000_0013);

    note("three frames with tvalid gaps and cand_ready stalls");
    pix_gap_pct = 25;
    cand_ready_pct = 60;
    run_frames(CASE_SMALL, 0, 3, 200000);
    frame_count_expect();

    note("cand_ready held low mid-list while the next frame is processed");
    pix_gap_pct = 0;
    cand_ready_pct = 50;
    frame_push(CASE_SMALL, 0, 1'b1, FAULT_NONE, -1);
    frame_push(CASE_SMALL, 1, 1'b1, FAULT_NONE, -1);
    wait_list_beats(3, 100000);
    cand_hold = 1'b1;
    core_cycles_wait(100);
    reg_expect("STATUS while a list waits for cand_ready", ADDR_STATUS, 32'h2, 32'h0000_0007);
    core_cycles_wait(12000);
    note($sformatf("releasing cand_ready, %0d pixel beats taken so far", pix_beats_accepted));
    cand_hold = 1'b0;
    wait_lists(100000);

    note("cand_ready held low before the first beat of a list");
    cand_hold = 1'b1;
    frame_push(CASE_SMALL, 2, 1'b1, FAULT_NONE, -1);
    frame_push(CASE_SMALL, 0, 1'b1, FAULT_NONE, -1);
    while (!cand_valid)
      @(negedge clk);
    core_cycles_wait(12000);
    cand_hold = 1'b0;
    cand_ready_pct = 30;
    wait_lists(200000);
    cand_ready_pct = 100;
    frame_count_expect();

    run_cleared_at_waiting_frame();

    stop_engine();
    reg_expect("STATUS when stopped", ADDR_STATUS, 32'h0000_0001, 32'h0000_0007);
    error_expect(4'h0, 4'hf);
  endtask

  // Read STATUS until a number of lists have ended, and expect busy without
  // stopped from every read that returns before the last of them
  task automatic status_busy_until_lists(input int lists, input string what);
    logic [31:0] status;
    int ended;
    while (lists_done < lists) begin
      ended = lists_done;
      reg_read(ADDR_STATUS, status);
      if (lists_done == ended)
        check_value(what, status, 32'h0000_0002, 32'h0000_0003);
    end
  endtask

  // CTRL.run cleared while the next frame's first beat waits for a grid line
  // buffer. In the small case that beat always waits for a grid row credit,
  // because its 44 sets take longer per grid row than its pixels do.
  task automatic run_cleared_at_waiting_frame();
    int first_beat;
    int lists_before;
    logic [31:0] threshold;
    logic [127:0] poison;

    note("CTRL.run cleared while the next frame's first beat waits for a grid row credit");
    threshold = case_register(CASE_SMALL, ADDR_THRESHOLD);
    poison = ~weight_mem[CASE_SMALL * MAX_WEIGHTS + 3];
    pix_gap_pct = 0;
    cand_ready_pct = 100;
    lists_before = lists_done;
    first_beat = pix_beats_accepted + case_beats[CASE_SMALL];
    frame_push(CASE_SMALL, 0, 1'b1, FAULT_NONE, -1);
    frame_push(CASE_SMALL, 1, 1'b1, FAULT_NONE, -1);

    // Clear run while the beat waits
    wait_pixels_taken(first_beat + 1, 100000);
    core_cycles_wait(4);
    if (pix_tready || pix_beats_accepted > first_beat + 2)
      fail("the second frame's first beat did not wait for a grid row credit");
    note("the second frame's first beat waits with pix_tready low");
    run_set(1'b0);
    hint_stopped = 0;
    if (pix_beats_accepted > first_beat + 2)
      fail("the second frame took its third beat before CTRL.run was cleared");
    note($sformatf("CTRL.run cleared with %0d beats of the second frame taken", pix_beats_accepted - first_beat));

    // The first frame ends, and the second goes on with run clear
    status_busy_until_lists(lists_before + 1, "STATUS with CTRL.run clear, before the first frame's cand_last");
    note("first frame complete, the second must finish with CTRL.run clear");
    ring_cycles_wait(4);
    reg_expect("STATUS with CTRL.run clear, a frame taken with run set still waiting or running", ADDR_STATUS,
               32'h0000_0002, 32'h0000_0003);
    reg_write(ADDR_THRESHOLD, threshold ^ 32'h0000_0022);
    weight_push(3, poison, EXP_AUTO, 0);
    ring_flush();
    error_expect(4'h3, 4'hf);
    reg_write(ADDR_ERROR, 32'h3);
    status_busy_until_lists(lists_before + 2, "STATUS with CTRL.run clear, before the second frame's cand_last");
    wait_lists(100000);
    if (pix_beats_accepted != first_beat + case_beats[CASE_SMALL])
      fail($sformatf("%0d beats of the second frame taken, expected %0d", pix_beats_accepted - first_beat,
                     case_beats[CASE_SMALL]));

    // Stopped, with the configuration and weights unchanged
    hint_stopped = 2;
    wait_stopped();
    verify_config(CASE_SMALL);
    error_expect(4'h0, 4'hf);
    frame_count_expect();
    run_set(1'b1);
    run_frames(CASE_SMALL, 2, 1, 100000);
    frame_count_expect();
  endtask

  task automatic test_tiny_empty();
    load_case(CASE_TINY);
    load_case(CASE_EMPTY);
    build_block_case();
    if (case_frame_cands[CASE_EMPTY][0] != 1 || !cand_mem[CASE_EMPTY * MAX_CANDS][30])
      fail("the empty case does not hold a single beat with the empty bit");
    power_on_reset();
    program_case(CASE_TINY, 1'b1);
    run_set(1'b1);

    note("tiny frames with frequent tvalid gaps and cand_ready stalls");
    pix_gap_pct = 40;
    cand_ready_pct = 35;
    run_frames(CASE_TINY, 0, case_frames[CASE_TINY] + 1, 200000);
    frame_count_expect();

    note("empty case: one beat with the empty bit");
    pix_gap_pct = 0;
    cand_ready_pct = 100;
    stop_engine();
    program_case(CASE_EMPTY, 1'b1);
    run_set(1'b1);
    run_frames(CASE_EMPTY, 0, 1, 100000);
    frame_count_expect();

    note("block frames: ties with upper neighbours, then a frame after a strong last cell");
    stop_engine();
    program_case(CASE_BLOCKS, 1'b1);
    run_set(1'b1);
    run_frames(CASE_BLOCKS, 0, BLOCK_FRAMES + 1, 100000);
    frame_count_expect();
    stop_engine();
    error_expect(4'h0, 4'hf);
  endtask

  // Ring reset at word k of a weight packet whose data words look like headers
  task automatic ring_reset_in_weight_packet(input int k);
    logic [31:0] words [5];
    int gaps;
    int low;
    int cursor;
    int fall;

    words[0] = header(NODE_ID, OP_WEIGHT, 12'h005);
    words[1] = rnd();
    words[2] = header(NODE_ID, OP_WRITE, ADDR_THRESHOLD);
    words[3] = 32'h0000_005a;
    words[4] = header(NODE_ID, OP_WRITE, ADDR_LAYERS);
    gaps = rnd_range(0, 2);
    low = rnd_range(ring_reset_cycles(), ring_reset_cycles() + 2);
    ring_flush();

    // Another node's packet runs into the reset as well
    cursor = ring_negedges + 1;
    foreign_push(3);
    cursor += 3;
    fall = -1;
    for (int i = 0; i < 5; i++) begin
      ring_push(i == 0, words[i], 0, EXP_AUTO, 0);
      if (i == k)
        fall = cursor;
      cursor++;
      ring_push_idle(gaps);
      cursor += gaps;
    end
    if (fall < 0)
      fall = cursor;
    foreign_push(4);
    ring_push(1'b0, header(NODE_ID, OP_WRITE, ADDR_FRAME_SHAPE), 0, EXP_AUTO, 0);
    ring_push(1'b0, 32'h0000_0102, 0, EXP_AUTO, 0);
    ring_fall_at = fall;
    ring_rise_at = fall + low;
    while (ring_negedges <= ring_rise_at)
      @(negedge ring_clk);
    ring_flush();

    // A register write and read must work, and nothing else may have been written
    wait_stopped();
    reg_write(ADDR_LAYERS, 32'h0000_0002);
    reg_expect("LAYERS after a ring reset in a weight packet", ADDR_LAYERS, 32'h2, 32'hffff_ffff);
    reg_expect("THRESHOLD after a ring reset in a weight packet", ADDR_THRESHOLD, 32'h0, 32'hffff_ffff);
    reg_expect("FRAME_SHAPE after a ring reset in a weight packet", ADDR_FRAME_SHAPE, 32'h0, 32'hffff_ffff);
    error_expect(4'h0, 4'hf);
  endtask

  // Ring reset while another node's packet passes, then a CTRL write whose header
  // is sampled on edge 1 + offset after the release, and a read of CTRL whose
  // header is sampled on the first edge that the node must take, or right
  // behind the write. With_core pulls rst_n low and high with ring_rst_n.
  task automatic ring_reset_then_write(input int low, input int offset, input bit with_core, input string what);
    logic [31:0] value;
    int slot;
    int read_edge;
    ring_flush();
    foreign_push(6);
    ring_fall_at = ring_negedges + 3;
    ring_rise_at = ring_fall_at + low;
    core_follows_ring = with_core;
    if (with_core)
      hint_core_reset = 2;
    push_after = 1'b1;
    ring_push_idle(offset);
    write_push(ADDR_CTRL, 32'h1, EXP_AUTO);
    read_edge = (ring_first_edge > offset + 3) ? ring_first_edge : offset + 3;
    ring_push_idle(read_edge - offset - 3);
    slot = read_push(ADDR_CTRL);
    push_after = 1'b0;
    while (ring_negedges < ring_rise_at)
      @(negedge ring_clk);
    core_follows_ring = 1'b0;

    // Name the edge when the node dropped the read
    while (!read_done[slot])
      @(negedge ring_clk);
    if (read_lost[slot])
      fail($sformatf("the CTRL read whose header was sampled on edge %0d after the ring reset ended was not answered (%s)",
                     read_edge, what));
    read_wait(slot, value);
    check_value($sformatf("CTRL after a write sampled on edges %0d and %0d after the release, read from edge %0d (%s)",
                          offset + 1, offset + 2, read_edge, what), value, 32'h0, 32'hffff_ffff);
    if (with_core) begin
      wait_core_reset_seen(1'b0);
      hint_core_reset = 0;
    end
  endtask

  task automatic test_ring();
    logic [31:0] value;
    logic [31:0] data;
    logic [11:0] addresses [20];
    int slots [$];
    logic [3:0] bad_ops [5];

    load_case(CASE_TINY);
    power_on_reset();
    wait_stopped();
    reg_expect("ID", ADDR_ID, ID_VALUE, 32'hffff_ffff);

    note("ring reset at every word of a weight packet");
    for (int k = 0; k <= 5; k++)
      ring_reset_in_weight_packet(k);

    note($sformatf("packets sampled on the first edges after a ring reset, a read from edge %0d", ring_first_edge));
    ring_reset_then_write(4, 0, 1'b0, "idle");
    ring_reset_then_write(4, 1, 1'b0, "idle");
    note("the same with both resets, released together");
    ring_reset_then_write(core_reset_cycles(), 0, 1'b1, "idle, with the core reset");
    ring_reset_then_write(core_reset_cycles(), 1, 1'b1, "idle, with the core reset");

    note("register accesses with other nodes' packets back to back");
    wait_stopped();
    addresses = '{ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_ERROR, ADDR_FRAME_COUNT, ADDR_FRAME_SHAPE, ADDR_THRESHOLD,
                   ADDR_LAYERS, 12'h020, 12'h021, 12'h022, 12'h023, 12'h024, 12'h025, 12'h026, 12'h027, 12'h005,
                   12'h013, 12'h028, 12'hfff};
    for (int pass = 0; pass < 2; pass++) begin
      slots.delete();
      for (int i = 0; i < 20; i++) begin
        foreign_push(rnd_range(1, 6));
        data = rnd();
        if (addresses[i] == ADDR_CTRL)
          data = 32'h0;
        if (addresses[i] == ADDR_ERROR)
          data = 32'hffff_fff0;
        if (pass == 1 && is_guarded(addresses[i]))
          data = 32'hffff_ffff;
        write_push(addresses[i], data, EXP_AUTO);
        foreign_push(rnd_range(1, 6));
        slots.push_back(read_push(addresses[i]));
        foreign_push(rnd_range(1, 6));
        slots.push_back(read_push(addresses[(i + 7) % 20]));
      end
      foreach (slots[i])
        read_wait(slots[i], value);
    end
    reg_expect("THRESHOLD after writing all ones", ADDR_THRESHOLD, 32'h0000_00ff, 32'hffff_ffff);
    reg_expect("FRAME_SHAPE after writing all ones", ADDR_FRAME_SHAPE, 32'h0000_3f07, 32'hffff_ffff);
    reg_expect("unmapped register", 12'h013, 32'h0, 32'hffff_ffff);
    error_expect(4'h0, 4'hf);

    note("configuration and weights with idle gaps and other nodes' packets");
    ring_gap_pct = 30;
    wait_stopped();
    for (int i = 0; i < case_reg_count[CASE_TINY]; i++) begin
      foreign_push(rnd_range(1, 4));
      reg_write(case_reg_addr(CASE_TINY, i), case_reg_value(CASE_TINY, i));
    end
    for (int w = 0; w < case_weight_words[CASE_TINY]; w++) begin
      foreign_push(rnd_range(1, 5));
      weight_push(w, weight_mem[CASE_TINY * MAX_WEIGHTS + w], EXP_AUTO, 0);
    end
    ring_flush();
    verify_config(CASE_TINY);
    ring_gap_pct = 0;
    error_expect(4'h0, 4'hf);

    note("unknown operations addressed to this node");
    bad_ops = '{4'd0, OP_RESPONSE, 4'd5, 4'd9, 4'd15};
    for (int i = 0; i < 5; i++) begin
      foreign_push(2);
      ring_push(1'b1, header(NODE_ID, bad_ops[i], ADDR_THRESHOLD), 0, EXP_AUTO, 0);
      for (int k = 0; k < i; k++)
        ring_push(1'b0, header(NODE_ID, OP_WRITE, ADDR_THRESHOLD), 0, EXP_AUTO, 0);
      foreign_push(3);
      ring_flush();
      error_expect(4'h4, 4'hf);
      reg_write(ADDR_ERROR, 32'h0000_0004);
    end
    verify_config(CASE_TINY);
    error_expect(4'h0, 4'hf);

    note("headers that cut packets short");
    ring_push(1'b1, header(NODE_ID, OP_WRITE, ADDR_THRESHOLD), 0, EXP_AUTO, 0);
    slots.delete();
    slots.push_back(read_push(ADDR_THRESHOLD));
    read_wait(slots[0], value);
    error_expect(4'h4, 4'hf);
    ring_push(1'b1, header(NODE_ID, OP_READ, ADDR_THRESHOLD), 0, EXP_AUTO, 0);
    foreign_push(3);
    ring_push(1'b1, header(NODE_ID, OP_WRITE, ADDR_LAYERS), 0, EXP_AUTO, 0);
    foreign_push(2);
    ring_push(1'b1, header(NODE_ID, OP_WEIGHT, 12'h000), 0, EXP_AUTO, 0);
    ring_push(1'b0, ~weight_mem[CASE_TINY * MAX_WEIGHTS][31:0], 0, EXP_AUTO, 0);
    ring_push(1'b0, ~weight_mem[CASE_TINY * MAX_WEIGHTS][63:32], 0, EXP_AUTO, 0);
    ring_push(1'b0, ~weight_mem[CASE_TINY * MAX_WEIGHTS][95:64], 0, EXP_AUTO, 0);
    write_push(ADDR_ERROR, 32'h0000_0000, EXP_AUTO);
    ring_flush();
    error_expect(4'h4, 4'hf);
    note("register write and ERROR clear in one sequence");
    write_push(ADDR_THRESHOLD, case_register(CASE_TINY, ADDR_THRESHOLD), EXP_AUTO);
    write_push(ADDR_ERROR, 32'h0000_0004, EXP_AUTO);
    ring_flush();
    error_expect(4'h0, 4'hf);
    verify_config(CASE_TINY);

    note("a tiny frame after the ring tests");
    run_set(1'b1);
    pix_gap_pct = 10;
    cand_ready_pct = 80;
    run_frames(CASE_TINY, 0, case_frames[CASE_TINY], 200000);
    frame_count_expect();
    stop_engine();
    error_expect(4'h0, 4'hf);
  endtask

  // Layer table of a given shape: output groups per layer, head last
  task automatic write_table(input int count, input int groups [8]);
    reg_write(ADDR_LAYERS, count - 1);
    for (int l = 0; l < 8; l++)
      reg_write(ADDR_LAYER0 + 12'(l), (l < count) ? groups[l] - 1 : 0);
    ring_flush();
  endtask

  task automatic test_guard();
    logic [31:0] shape;
    logic [31:0] threshold;
    logic [127:0] poison;
    int groups [8];

    load_case(CASE_TINY);
    power_on_reset();
    program_case(CASE_TINY, 1'b1);
    reg_expect("STATUS when loaded", ADDR_STATUS, 32'h0000_0901, 32'h0001_ff1f);
    shape = 32'h0;
    threshold = 32'h0;
    for (int i = 0; i < case_reg_count[CASE_TINY]; i++) begin
      if (case_reg_addr(CASE_TINY, i) == ADDR_FRAME_SHAPE)
        shape = case_reg_value(CASE_TINY, i);
      if (case_reg_addr(CASE_TINY, i) == ADDR_THRESHOLD)
        threshold = case_reg_value(CASE_TINY, i);
    end
    poison = ~weight_mem[CASE_TINY * MAX_WEIGHTS + 4];

    note("layer tables at and over the weight store");
    groups = '{4, 4, 4, 1, 1, 1, 1, 1};
    write_table(4, groups);
    reg_expect("STATUS for a 108-set table", ADDR_STATUS, 32'h0000_6c00, 32'h0001_ff08);
    groups = '{4, 1, 4, 4, 4, 1, 1, 1};
    write_table(8, groups);
    reg_expect("STATUS for a 128-set table", ADDR_STATUS, 32'h0000_8000, 32'h0001_ff08);
    groups = '{3, 1, 4, 4, 3, 4, 1, 1};
    write_table(7, groups);
    reg_expect("STATUS for a 129-set table", ADDR_STATUS, 32'h0000_8108, 32'h0001_ff08);
    groups = '{1, 2, 1, 1, 1, 1, 1, 1};
    write_table(2, groups);
    reg_expect("STATUS for a head of two groups", ADDR_STATUS, 32'h0000_0d08, 32'h0001_ff08);
    groups = '{4, 4, 4, 4, 1, 1, 1, 1};
    write_table(5, groups);
    reg_expect("STATUS for a 140-set table", ADDR_STATUS, 32'h0000_8c08, 32'h0001_ff08);

    // The core never sees run with an invalid table and stays stopped, so only
    // the four-cycle rule can refuse these writes
    note("guarded writes two and three ring cycles after a short CTRL.run pulse");
    write_push(ADDR_CTRL, 32'h1, EXP_AUTO);
    write_push(ADDR_CTRL, 32'h0, EXP_AUTO);
    write_push(ADDR_THRESHOLD, threshold ^ 32'h0000_0081, EXP_REFUSE);
    ring_flush();
    error_expect(4'h1, 4'hf);
    reg_write(ADDR_ERROR, 32'h1);
    write_push(ADDR_CTRL, 32'h1, EXP_AUTO);
    write_push(ADDR_CTRL, 32'h0, EXP_AUTO);
    ring_push_idle(1);
    write_push(ADDR_LAYERS, 32'h1, EXP_REFUSE);
    ring_flush();
    error_expect(4'h1, 4'hf);
    reg_write(ADDR_ERROR, 32'h1);
    wait_stopped();
    reg_expect("THRESHOLD after refused writes", ADDR_THRESHOLD, threshold, 32'hffff_ffff);
    reg_expect("LAYERS after refused writes", ADDR_LAYERS, 32'h4, 32'hffff_ffff);

    note("CTRL.run with an invalid table: no frame may start");
    run_set(1'b1);
    frame_push(CASE_TINY, 0, 1'b1, FAULT_NONE, -1);
    ring_cycles_wait(8);
    expect_tready_low = 1'b1;
    core_cycles_wait(3000);
    if (pix_beats_accepted != 0)
      fail("a pixel beat was taken with an invalid layer table");
    reg_expect("STATUS with an invalid table", ADDR_STATUS, 32'h0000_0008, 32'h0000_000a);
    frame_count_expect();
    run_set(1'b0);
    wait_stopped();
    write_config(CASE_TINY);
    ring_flush();
    verify_config(CASE_TINY);
    expect_tready_low = 1'b0;
    run_set(1'b1);
    wait_lists(100000);

    note("guarded writes while a frame runs");
    frame_push(CASE_TINY, 1, 1'b1, FAULT_NONE, -1);
    wait_pixels_taken(pix_beats_accepted + 10, 20000);
    reg_write(ADDR_FRAME_SHAPE, shape ^ 32'h0000_0101);
    reg_write(ADDR_FRAME_SHAPE, shape | 32'h8000_0000);
    reg_write(ADDR_THRESHOLD, threshold ^ 32'h0000_0011);
    reg_write(ADDR_LAYER0, 32'h0000_0503);
    weight_push(4, poison, EXP_AUTO, 0);
    ring_flush();
    error_expect(4'h3, 4'hf);
    reg_write(ADDR_ERROR, 32'h3);

    note("CTRL.run cleared in a frame that has started, then a guarded write");
    run_set(1'b0);
    hint_stopped = 0;
    ring_cycles_wait(10);
    if (list_queue.size() == 0)
      fail("the frame ended before the guarded write could be tried");
    reg_write(ADDR_THRESHOLD, threshold ^ 32'h0000_0022);
    weight_push(4, poison, EXP_AUTO, 0);
    ring_flush();
    error_expect(4'h3, 4'hf);
    reg_write(ADDR_ERROR, 32'h3);
    wait_lists(100000);
    hint_stopped = 2;
    wait_stopped();
    verify_config(CASE_TINY);

    note("guarded writes within four ring cycles of a change of CTRL.run");
    write_push(ADDR_CTRL, 32'h1, EXP_AUTO);
    write_push(ADDR_THRESHOLD, threshold ^ 32'h0000_0044, EXP_AUTO);
    ring_flush();
    error_expect(4'h1, 4'hf);
    reg_write(ADDR_ERROR, 32'h1);
    write_push(ADDR_CTRL, 32'h0, EXP_AUTO);
    write_push(ADDR_THRESHOLD, threshold ^ 32'h0000_0044, EXP_AUTO);
    ring_flush();
    error_expect(4'h1, 4'hf);
    reg_write(ADDR_ERROR, 32'h1);
    write_push(ADDR_CTRL, 32'h1, EXP_AUTO);
    write_push(ADDR_CTRL, 32'h0, EXP_AUTO);
    ring_push_idle(1);
    write_push(ADDR_LAYERS, 32'h5, EXP_AUTO);
    ring_flush();
    error_expect(4'h1, 4'hf);
    reg_write(ADDR_ERROR, 32'h1);
    wait_stopped();
    verify_config(CASE_TINY);

    note("a two-cycle CTRL.run pulse starts a waiting frame, and later guarded writes are refused");
    frame_push(CASE_TINY, 1, 1'b1, FAULT_NONE, -1);
    core_cycles_wait(20);
    write_push(ADDR_CTRL, 32'h1, EXP_AUTO);
    write_push(ADDR_CTRL, 32'h0, EXP_AUTO);
    ring_push_idle(3);
    write_push(ADDR_FRAME_SHAPE, shape ^ 32'h0000_0003, EXP_REFUSE);
    ring_push_idle(1);
    write_push(ADDR_THRESHOLD, threshold ^ 32'h0000_0010, EXP_REFUSE);
    ring_flush();
    error_expect(4'h1, 4'hf);
    reg_write(ADDR_ERROR, 32'h1);
    wait_lists(100000);
    wait_stopped();
    verify_config(CASE_TINY);
    frame_count_expect();

    note("reserved FRAME_SHAPE bit 31 while stopped");
    reg_write(ADDR_FRAME_SHAPE, shape | 32'h8000_0000);
    reg_expect("FRAME_SHAPE with bit 31 written", ADDR_FRAME_SHAPE, shape, 32'hffff_ffff);
    error_expect(4'h0, 4'hf);

    note("weight load while CTRL.run is set and the engine waits for a frame");
    run_set(1'b1);
    ring_cycles_wait(6);
    weight_push(4, poison, EXP_AUTO, 0);
    ring_flush();
    error_expect(4'h2, 4'hf);

    note("ERROR is write-one-to-clear");
    ring_push(1'b1, header(NODE_ID, 4'd7, ADDR_ID), 0, EXP_AUTO, 0);
    reg_write(ADDR_THRESHOLD, 32'h0);
    ring_flush();
    error_expect(4'h7, 4'hf);
    reg_write(ADDR_ERROR, 32'hffff_fff0);
    ring_flush();
    error_expect(4'h7, 4'hf);
    reg_write(ADDR_ERROR, 32'h4);
    ring_flush();
    error_expect(4'h3, 4'hf);
    reg_write(ADDR_ERROR, 32'h2);
    ring_flush();
    error_expect(4'h1, 4'hf);
    reg_write(ADDR_ERROR, 32'h1);
    ring_flush();
    error_expect(4'h0, 4'hf);

    note("frame after the refused writes and dropped weights");
    run_frames(CASE_TINY, 0, 1, 100000);

    note("CTRL.run set while weight words are still pending");
    stop_engine();
    write_weights(CASE_TINY);
    write_push(ADDR_CTRL, 32'h1, EXP_AUTO);
    frame_push(CASE_TINY, 1, 1'b1, FAULT_NONE, -1);
    ring_flush();
    wait_lists(100000);
    frame_count_expect();
    stop_engine();
    error_expect(4'h0, 4'hf);
  endtask

  // A CTRL.run pulse of one write packet against a waiting first beat, then a
  // guarded write on the fourth ring_clk edge after the clear. The write must
  // be refused if the pulse started the frame, and accepted if it did not.
  task automatic test_guard_round_trip();
    localparam int TRIALS = 8;
    localparam logic [31:0] HIGH_THRESHOLD = 32'h0000_007f;
    logic [31:0] status;
    logic [31:0] error;
    logic [31:0] threshold;
    int slots [3];
    int taken;
    int started;
    realtime rise;
    realtime lead;
    realtime offset;
    string where;

    load_case(CASE_EMPTY);
    build_block_case();
    if (case_frame_cands[CASE_EMPTY][0] != 1 || !cand_mem[CASE_EMPTY * MAX_CANDS][30])
      fail("the empty case does not hold a single beat with the empty bit");
    power_on_reset();
    program_case(CASE_BLOCKS, 1'b1);
    error_expect(4'h0, 4'hf);

    started = 0;
    for (int trial = 0; trial < TRIALS; trial++) begin
      // Offer block frame 1 while run is clear
      stop_engine();
      ring_cycles_wait(rnd_range(1, 9));
      taken = pix_beats_accepted;
      frame_push(CASE_BLOCKS, 1, 1'b0, FAULT_NONE, -1);
      core_cycles_wait(20);
      if (pix_beats_accepted != taken)
        fail($sformatf("trial %0d: a pixel beat was taken with CTRL.run clear", trial));

      // Pulse run, then write THRESHOLD with its data on the fourth edge after the clear
      ring_push(1'b1, header(NODE_ID, OP_WRITE, ADDR_CTRL), 0, EXP_AUTO, 300 + trial);
      ring_push(1'b0, 32'h1, 0, EXP_AUTO, 0);
      write_push(ADDR_CTRL, 32'h0, EXP_AUTO);
      ring_push_idle(2);
      write_push(ADDR_THRESHOLD, HIGH_THRESHOLD, EXP_UNKNOWN);
      ring_flush();
      if (config_edge - run_clear_edge != 4)
        fail($sformatf("trial %0d: the THRESHOLD write was sampled %0d ring_clk edges after the clear, not 4", trial,
                       config_edge - run_clear_edge));

      // Measure how long before a clk edge run_request rises, two ring edges after the header
      rise = marker_time + 2.5 * ring_period;
      offset = rise - clk_period / 2.0;
      lead = clk_period - (offset - $floor(offset / clk_period) * clk_period);

      // Read busy, the error bit and the register in one sequence
      slots[0] = read_push(ADDR_STATUS);
      slots[1] = read_push(ADDR_ERROR);
      slots[2] = read_push(ADDR_THRESHOLD);
      read_wait(slots[0], status);
      read_wait(slots[1], error);
      read_wait(slots[2], threshold);
      if (error[ERR_CONFIG] == (threshold[7:0] == HIGH_THRESHOLD[7:0]))
        fail($sformatf("trial %0d: ERROR.config %0d does not match THRESHOLD 0x%02x", trial, error[ERR_CONFIG],
                       threshold[7:0]));
      where = $sformatf("trial %0d, run_request rising at %0.1f ns, %0.3f ns before a clk edge", trial, rise, lead);

      if (status[1]) begin
        // Check that the frame, started by the pulse, kept the old threshold
        started++;
        if (!error[ERR_CONFIG])
          fail($sformatf("THRESHOLD write on the fourth ring_clk edge after CTRL.run cleared was accepted into the frame that the run pulse started (%s)",
                         where));
        note($sformatf("%s: the pulse started the frame, and the write was refused", where));
        list_push(CASE_BLOCKS, 1);
        wait_lists(100000);
      end else begin
        // Without a frame the write stands, and the frame takes it at the next run
        if (error[ERR_CONFIG])
          fail($sformatf("THRESHOLD write on the fourth ring_clk edge after CTRL.run cleared was refused with no frame in progress (%s)",
                         where));
        core_cycles_wait(200);
        if (pix_beats_accepted > taken + 2)
          fail($sformatf("%0d pixel beats taken after a pulse that STATUS.busy says started no frame (%s)",
                         pix_beats_accepted - taken, where));
        note($sformatf("%s: no frame started, and the write was accepted", where));
        list_push(CASE_EMPTY, 0);
        run_set(1'b1);
        wait_lists(100000);
      end

      // Restore the block threshold and the error bit
      reg_write(ADDR_ERROR, 32'h1);
      stop_engine();
      reg_write(ADDR_THRESHOLD, case_register(CASE_BLOCKS, ADDR_THRESHOLD));
      ring_flush();
      reg_expect("THRESHOLD restored", ADDR_THRESHOLD, case_register(CASE_BLOCKS, ADDR_THRESHOLD), 32'h0000_00ff);
      error_expect(4'h0, 4'hf);
    end

    note($sformatf("%0d of %0d run pulses started their frame", started, TRIALS));
    frame_count_expect();
  endtask

  // A frame's pix_tuser beat offered so that it transfers in each clk cycle
  // around the edge at which the core sees run fall, behind a CTRL.run clear
  // that is followed by a THRESHOLD write on the fourth ring_clk edge, a
  // weight word or a STATUS read. A frame whose first beat was taken with run
  // must refuse the write and the word and finish under THRESHOLD 0x80.
  task automatic test_run_clear_beat();
    localparam int PASSES = 3;
    localparam int FIRST_OFFSET = -4;
    localparam int LAST_OFFSET = 3;
    localparam int OFFSETS = LAST_OFFSET - FIRST_OFFSET + 1;
    localparam int KIND_WRITE = 0;
    localparam int KIND_WEIGHT = 1;
    localparam int KIND_STATUS = 2;
    localparam int LOW_FRAME = BLOCK_FRAMES;
    localparam int WEIGHT_ADDR = 8;
    localparam logic [31:0] LOW_THRESHOLD = 32'h0000_0080;
    localparam logic [31:0] HIGH_THRESHOLD = 32'h0000_007f;
    int c;
    int marker;
    int round;
    int taken;
    int guard;
    int window_slot;
    int slots [3];
    int rounds [OFFSETS];
    int with_run [OFFSETS];
    bit at_edge;
    logic [31:0] window_status;
    logic [31:0] status;
    logic [31:0] error;
    logic [31:0] threshold;
    realtime calibration_time;
    realtime lag;
    realtime clear_time;
    realtime run_edge;
    realtime target;
    realtime lead;
    realtime phase;
    string kind_name;
    string beat_state;
    string frame_state;
    string where;

    c = CASE_BLOCKS;
    load_case(CASE_EMPTY);
    build_block_case();
    if (case_frame_cands[CASE_EMPTY][0] != 1 || !cand_mem[CASE_EMPTY * MAX_CANDS][30])
      fail("the empty case does not hold a single beat with the empty bit");

    // Copy block frame 1 into a slot of its own, with its list under THRESHOLD 0x80
    for (int i = 0; i < case_beats[c]; i++)
      pixel_mem[c * MAX_PIXELS + LOW_FRAME * case_beats[c] + i] = pixel_mem[c * MAX_PIXELS + case_beats[c] + i];
    case_frame_base[c][LOW_FRAME] = case_cands[c];
    case_frame_cands[c][LOW_FRAME] = block_list(1, c * MAX_CANDS + case_cands[c], int'($signed(LOW_THRESHOLD[7:0])));

    power_on_reset();
    program_case(c, 1'b1);
    reg_write(ADDR_THRESHOLD, LOW_THRESHOLD);
    ring_flush();
    reg_expect("THRESHOLD", ADDR_THRESHOLD, LOW_THRESHOLD, 32'hffff_ffff);
    error_expect(4'h0, 4'hf);
    pix_gap_pct = 0;
    cand_ready_pct = 100;
    for (int i = 0; i < OFFSETS; i++) begin
      rounds[i] = 0;
      with_run[i] = 0;
    end

    marker = 500;
    round = 0;
    for (int pass = 0; pass < PASSES; pass++) begin
      for (int kind = KIND_WRITE; kind <= KIND_STATUS; kind++) begin
        for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
          case (kind)
            KIND_WRITE: kind_name = "THRESHOLD write";
            KIND_WEIGHT: kind_name = "weight word";
            default: kind_name = "STATUS read";
          endcase
          note($sformatf("round %0d: %s behind the run clear, first beat at offset %0d", round, kind_name, offset));

          // Set run, then let the ring phase drift
          run_set(1'b1);
          ring_cycles_wait(rnd_range(4, 12));

          // Clear run with no beat offered. pix_tready falls one clk edge after
          // the edge at which the core sees run fall, which gives that edge's
          // delay from the driving of the CTRL header.
          marker++;
          ring_push(1'b1, header(NODE_ID, OP_WRITE, ADDR_CTRL), 0, EXP_AUTO, marker);
          ring_push(1'b0, 32'h0, 0, EXP_AUTO, 0);
          while (marker_seen != marker)
            @(negedge clk);
          calibration_time = marker_time;
          guard = 0;
          while (pix_tready) begin
            @(negedge clk);
            guard++;
            if (guard > 200)
              fail("pix_tready stayed high after CTRL.run was cleared");
          end
          lag = $realtime - 1.5 * clk_period - calibration_time;

          // Set run again, and drive the next CTRL header at the same phase of clk
          run_set(1'b1);
          ring_cycles_wait(6);
          guard = 0;
          do begin
            @(posedge ring_clk);
            clear_time = $realtime + ring_period / 2.0;
            phase = clear_time - calibration_time;
            phase = phase - $floor(phase / clk_period + 0.5) * clk_period;
            guard++;
            if (guard > 200)
              fail("no ring_clk edge repeats the phase of clk of the first run clear");
          end while (phase > 0.001 || phase < -0.001);

          // Clear run on edge m, then the access under test, then the reads
          // A weight packet has five words, so its last data word is sampled
          // on edge m+5 at the earliest.
          marker++;
          ring_push(1'b1, header(NODE_ID, OP_WRITE, ADDR_CTRL), 0, EXP_AUTO, marker);
          ring_push(1'b0, 32'h0, 0, EXP_AUTO, 0);
          if (kind == KIND_WEIGHT) begin
            weight_push(WEIGHT_ADDR, weight_mem[c * MAX_WEIGHTS + WEIGHT_ADDR], EXP_UNKNOWN, 0);
          end else begin
            ring_push_idle(2);
            if (kind == KIND_WRITE)
              write_push(ADDR_THRESHOLD, HIGH_THRESHOLD, EXP_UNKNOWN);
            else
              window_slot = read_push(ADDR_STATUS);
          end
          slots[0] = read_push(ADDR_STATUS);
          slots[1] = read_push(ADDR_ERROR);
          slots[2] = read_push(ADDR_THRESHOLD);

          // Offer the first beat in the clk cycle before the chosen edge
          run_edge = clear_time + lag;
          target = run_edge + offset * clk_period;
          if (target - clk_period < $realtime)
            fail($sformatf("round %0d: the first beat cannot be offered before offset %0d", round, offset));
          wait_until(target - clk_period);
          taken = pix_beats_accepted;
          frame_push(c, LOW_FRAME, 1'b0, FAULT_NONE, -1);
          wait_until(target + clk_period);
          at_edge = (pix_beats_accepted > taken);

          // Wait for the reads
          if (kind == KIND_STATUS)
            read_wait(window_slot, window_status);
          read_wait(slots[0], status);
          read_wait(slots[1], error);
          read_wait(slots[2], threshold);
          if (kind == KIND_WRITE && config_edge - run_clear_edge != 4)
            fail($sformatf("round %0d: the THRESHOLD write was sampled %0d ring_clk edges after the clear, not 4", round,
                           config_edge - run_clear_edge));

          // Place the round for the messages
          phase = clear_time + 2.5 * ring_period - clk_period / 2.0;
          lead = clk_period - (phase - $floor(phase / clk_period) * clk_period);
          beat_state = at_edge ? "taken" : "offered";
          where = $sformatf("round %0d, beat %s at offset %0d from the clk edge at %0.1f ns at which the core sees run fall, ring phase %0.1f ns, run_request falling %0.3f ns before a clk edge",
                            round, beat_state, offset, run_edge, ring_phase, lead);

          // Check ERROR.config against THRESHOLD, and that no other access changed them
          if (kind == KIND_WRITE) begin
            if (error[ERR_CONFIG] == (threshold[7:0] == HIGH_THRESHOLD[7:0]))
              fail($sformatf("ERROR.config %0d does not match THRESHOLD 0x%02x (%s)", error[ERR_CONFIG], threshold[7:0],
                             where));
          end else begin
            check_value("THRESHOLD behind a run clear without a write", threshold, LOW_THRESHOLD, 32'hffff_ffff);
            check_value("ERROR.config behind a run clear without a write", error, 32'h0, 32'h1);
          end

          rounds[offset - FIRST_OFFSET]++;
          if (status[1]) begin
            // The beat was taken with run: the frame runs to its list, and the access is refused
            with_run[offset - FIRST_OFFSET]++;
            if (offset >= 2)
              fail($sformatf("a first beat offered two or more clk cycles after the core saw run fall started its frame (%s)",
                             where));
            if (kind == KIND_WRITE && !error[ERR_CONFIG])
              fail($sformatf("THRESHOLD write on the fourth ring_clk edge after the run clear was accepted into the frame whose first beat was taken with run: THRESHOLD 0x%02x, ERROR.config 0 (%s)",
                             threshold[7:0], where));
            if (kind == KIND_WEIGHT && !error[ERR_WEIGHT])
              fail($sformatf("weight word whose last data word was sampled on the fifth ring_clk edge after the run clear was accepted while the frame whose first beat was taken with run was in progress: ERROR.weight 0 (%s)",
                             where));
            if (kind == KIND_STATUS && window_status[0])
              fail($sformatf("STATUS read on the fourth ring_clk edge after the run clear returned stopped 1, busy %0d, while the frame whose first beat was taken with run was in progress (%s)",
                             window_status[1], where));
            if (status[0])
              fail($sformatf("STATUS read after the access returned stopped 1 and busy 1 (%s)", where));
            list_push(c, LOW_FRAME);
            wait_lists(200000);
            if (pix_beats_accepted != taken + case_beats[c])
              fail($sformatf("%0d beats of the frame taken, expected %0d (%s)", pix_beats_accepted - taken, case_beats[c],
                             where));
          end else begin
            // The beat was taken without run, or not at all: no frame until run is set again
            if (offset <= -2)
              fail($sformatf("a first beat taken two or more clk cycles before the core saw run fall started no frame (%s)",
                             where));
            core_cycles_wait(200);
            if (pix_beats_accepted > taken + 2)
              fail($sformatf("%0d pixel beats taken after a run clear that STATUS.busy says started no frame (%s)",
                             pix_beats_accepted - taken, where));
            if (kind == KIND_WRITE && threshold[7:0] == HIGH_THRESHOLD[7:0])
              list_push(CASE_EMPTY, 0);
            else
              list_push(c, LOW_FRAME);
            run_set(1'b1);
            wait_lists(200000);
          end
          frame_state = status[1] ? "was taken with" : "waited for";
          note($sformatf("%s: the frame %s run, THRESHOLD 0x%02x, ERROR 0x%x", where, frame_state, threshold[7:0],
                         error[3:0]));

          // Stop, then restore THRESHOLD and clear ERROR
          stop_engine();
          reg_write(ADDR_THRESHOLD, LOW_THRESHOLD);
          error_clear();
          reg_expect("THRESHOLD restored", ADDR_THRESHOLD, LOW_THRESHOLD, 32'hffff_ffff);
          error_expect(4'h0, 4'hf);
          round++;
        end
      end
    end

    // Report the edge that the offsets found
    for (int i = 0; i < OFFSETS; i++)
      note($sformatf("offset %0d: the frame was taken with run in %0d of %0d rounds", FIRST_OFFSET + i, with_run[i],
                     rounds[i]));
    frame_count_expect();
  endtask

  // Read one register back to back across a core reset of the shortest
  // length. The reset falls at a fixed offset from a marked ring word, so two
  // calls with one offset see the same alignment of both clocks.
  localparam int READS_AROUND = 10;

  task automatic reads_around_core_reset(input logic [11:0] addr, input logic [11:0] odd_addr, input int offset_ns,
                                         input int marker, output logic [31:0] values [READS_AROUND]);
    int slots [READS_AROUND];
    realtime fall;
    ring_flush();
    ring_push(1'b1, header(8'h22, OP_WRITE, 12'h000), 0, EXP_AUTO, marker);
    for (int i = 0; i < READS_AROUND; i++)
      slots[i] = read_push((i % 2 == 0) ? addr : odd_addr);
    while (marker_seen != marker)
      @(negedge ring_clk);
    fall = safe_time(marker_time + 20.0 + real'(offset_ns));
    wait_until(fall);
    rst_n = 1'b0;
    wait_until(safe_time(fall + core_reset_ns));
    rst_n = 1'b1;
    for (int i = 0; i < READS_AROUND; i++)
      read_wait(slots[i], values[i]);
    wait_core_reset_seen(1'b0);
  endtask

  // FRAME_COUNT must read 0 from the first ring cycle in which STATUS.core_reset
  // reads 1, through the two ring cycles after it falls, until the next frame
  task automatic frame_count_across_core_reset();
    logic [31:0] count [READS_AROUND];
    logic [31:0] status [READS_AROUND];
    logic [31:0] count_cycle [2 * READS_AROUND];
    logic [31:0] before_cycle [2 * READS_AROUND];
    bit reset_cycle [2 * READS_AROUND];
    logic [31:0] count_before;
    int offset;
    int cycle;
    int first_seen;
    int last_seen;
    string where;

    note("FRAME_COUNT and STATUS read back to back across a core reset, swept over 20 ns");
    build_block_case();
    stop_engine();
    program_case(CASE_BLOCKS, 1'b1);
    run_set(1'b1);
    for (int alignment = 0; alignment < 10; alignment++) begin
      // Repeat each alignment one ring period later, so that the reads of the
      // second pass land on the ring cycles between those of the first
      for (int pass = 0; pass < 2; pass++) begin
        offset = alignment + 10 * pass;

        // Two frames after a reset leave Gray code 0011, so two bits fall at the next one
        run_frames(CASE_BLOCKS, 0, 2, 100000);
        frame_count_expect();
        count_before = 32'(bench_frame_count);

        // Give the four resets of one alignment one key, so that a random
        // synchronizer model resolves them alike and the passes line up
        rpe_sync_key_pkg::resolution_key = alignment;
        rpe_sync_key_pkg::resolution_epoch++;
        reads_around_core_reset(ADDR_FRAME_COUNT, ADDR_FRAME_COUNT, offset, 200 + 2 * offset, count);
        rpe_sync_key_pkg::resolution_epoch++;
        reads_around_core_reset(ADDR_STATUS, ADDR_STATUS, offset, 201 + 2 * offset, status);
        rpe_sync_key_pkg::resolution_key = -1;
        for (int i = 0; i < READS_AROUND; i++) begin
          cycle = 2 * i + 1 - pass;
          count_cycle[cycle] = count[i];
          before_cycle[cycle] = count_before;
          reset_cycle[cycle] = status[i][2];
        end
      end

      // Find the ring cycles in which STATUS.core_reset reads 1
      first_seen = -1;
      last_seen = -1;
      for (cycle = 0; cycle < 2 * READS_AROUND; cycle++)
        if (reset_cycle[cycle]) begin
          if (first_seen < 0)
            first_seen = cycle;
          else if (last_seen != cycle - 1)
            fail($sformatf("STATUS.core_reset read 1, 0 and 1 again across one core reset at alignment %0d ns",
                           alignment));
          last_seen = cycle;
        end
      if (first_seen < 1 || last_seen > 2 * READS_AROUND - 4)
        fail($sformatf("the reads at alignment %0d ns did not reach from before to past the end of the core reset",
                       alignment));
      note($sformatf("alignment %0d ns: STATUS.core_reset reads 1 in ring cycles %0d to %0d of %0d",
                     alignment, first_seen, last_seen, 2 * READS_AROUND));

      // Judge FRAME_COUNT in every ring cycle
      for (cycle = 0; cycle < 2 * READS_AROUND; cycle++) begin
        if (cycle < first_seen) begin
          if (count_cycle[cycle] != before_cycle[cycle])
            fail($sformatf("FRAME_COUNT read %0d in ring cycle %0d at alignment %0d ns, before STATUS.core_reset reads 1, where the count is %0d",
                           count_cycle[cycle], cycle, alignment, before_cycle[cycle]));
        end else if (count_cycle[cycle] != 32'h0) begin
          if (cycle <= last_seen)
            where = "where STATUS.core_reset reads 1";
          else if (cycle <= last_seen + 2)
            where = "in the two ring cycles after STATUS.core_reset falls";
          else
            where = "after the core reset and before the next frame";
          fail($sformatf("FRAME_COUNT read %0d in ring cycle %0d at alignment %0d ns, %s",
                         count_cycle[cycle], cycle, alignment, where));
        end
      end
    end
    frame_count_expect();
    stop_engine();
    error_expect(4'h0, 4'hf);
  endtask

  // The same rule judged inside each reset, from STATUS and FRAME_COUNT read
  // in turn. A FRAME_COUNT read between two STATUS reads of 0 and 1 may see
  // the reset start, so it may return the old count or 0.
  task automatic frame_count_within_core_reset();
    logic [31:0] values [READS_AROUND];
    logic [31:0] count_before;
    bit seen;
    bit later;
    int first_seen;
    int last_seen;

    note("FRAME_COUNT and STATUS read in turn across a core reset, swept over 40 ns");
    build_block_case();
    stop_engine();
    program_case(CASE_BLOCKS, 1'b1);
    run_set(1'b1);
    for (int offset = 0; offset < 40; offset++) begin
      run_frames(CASE_BLOCKS, 0, 2, 100000);
      frame_count_expect();
      count_before = 32'(bench_frame_count);
      reads_around_core_reset(ADDR_STATUS, ADDR_FRAME_COUNT, offset, 400 + offset, values);

      // Find the STATUS reads that see the reset
      first_seen = -1;
      last_seen = -1;
      for (int i = 0; i < READS_AROUND; i += 2)
        if (values[i][2]) begin
          if (first_seen < 0)
            first_seen = i;
          else if (last_seen != i - 2)
            fail($sformatf("STATUS.core_reset read 1, 0 and 1 again across one core reset at offset %0d ns", offset));
          last_seen = i;
        end
      if (first_seen < 2 || last_seen > READS_AROUND - 4)
        fail($sformatf("the reads at offset %0d ns did not reach from before to past the end of the core reset",
                       offset));

      // Judge each FRAME_COUNT read by the STATUS reads around it
      for (int i = 1; i < READS_AROUND; i += 2) begin
        seen = first_seen >= 0 && first_seen < i;
        later = i + 1 < READS_AROUND && values[i + 1][2];
        if (seen && values[i] != 32'h0)
          fail($sformatf("FRAME_COUNT read %0d in read %0d at offset %0d ns, after STATUS.core_reset read 1",
                         values[i], i, offset));
        else if (!seen && !later && i < first_seen && values[i] != count_before)
          fail($sformatf("FRAME_COUNT read %0d in read %0d at offset %0d ns, before the core reset, where the count is %0d",
                         values[i], i, offset, count_before));
        else if (!seen && later && values[i] != count_before && values[i] != 32'h0)
          fail($sformatf("FRAME_COUNT read %0d in read %0d at offset %0d ns, as the core reset starts, neither %0d nor 0",
                         values[i], i, offset, count_before));
      end
      note($sformatf("offset %0d ns: STATUS.core_reset reads 1 in reads %0d to %0d of %0d", offset, first_seen,
                     last_seen, READS_AROUND));
    end
    frame_count_expect();
    stop_engine();
    error_expect(4'h0, 4'hf);
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    logic [31:0] threshold;
    logic [127:0] poison;
    realtime fall;

    load_case(CASE_SMALL);
    power_on_reset();
    program_case(CASE_SMALL, 1'b1);
    threshold = 32'h0;
    for (int i = 0; i < case_reg_count[CASE_SMALL]; i++)
      if (case_reg_addr(CASE_SMALL, i) == ADDR_THRESHOLD)
        threshold = case_reg_value(CASE_SMALL, i);
    poison = ~weight_mem[CASE_SMALL * MAX_WEIGHTS + 3];
    run_set(1'b1);
    run_frames(CASE_SMALL, 0, 1, 100000);

    note("ring accesses during a core reset");
    stop_engine();
    frame_count_expect();
    wait_until(safe_time($realtime));
    rst_n = 1'b0;
    ring_cycles_wait(6);
    hint_core_reset = 1;
    wait_core_reset_seen(1'b1);
    reg_expect("STATUS during a core reset", ADDR_STATUS, 32'h0000_0005, 32'h0000_0007);
    reg_expect("FRAME_COUNT during a core reset", ADDR_FRAME_COUNT, 32'h0, 32'hffff_ffff);
    reg_write(ADDR_THRESHOLD, threshold ^ 32'h0000_0005);
    reg_expect("THRESHOLD written during a core reset", ADDR_THRESHOLD, threshold ^ 32'h5, 32'hffff_ffff);
    weight_push(3, poison, EXP_AUTO, 0);
    ring_flush();
    error_expect(4'h2, 4'hf);
    hint_core_reset = 2;
    wait_until(safe_time($realtime + 0.3));
    rst_n = 1'b1;
    wait_core_reset_seen(1'b0);
    hint_core_reset = 0;
    wait_stopped();
    reg_write(ADDR_ERROR, 32'h2);
    reg_write(ADDR_THRESHOLD, threshold);
    ring_flush();
    verify_config(CASE_SMALL);
    error_expect(4'h0, 4'hf);
    run_set(1'b1);
    run_frames(CASE_SMALL, 1, 1, 100000);

    note("core reset mid-frame, with a new frame offered across the release");
    pix_gap_pct = 10;
    frame_push(CASE_SMALL, 2, 1'b0, FAULT_NONE, -1);
    wait_pixels_taken(pix_beats_accepted + case_beats[CASE_SMALL] / 2, 20000);
    fall = safe_time($realtime + 0.1 * (rnd() % 10));
    wait_until(fall);
    rst_n = 1'b0;
    pix_abort_request = 1'b1;
    core_cycles_wait(4);
    pix_gap_pct = 0;
    frame_push(CASE_SMALL, 0, 1'b0, FAULT_NONE, -1);
    wait_until(safe_time(fall + core_reset_ns));
    list_push(CASE_SMALL, 0);
    rst_n = 1'b1;
    wait_lists(100000);
    reg_expect("CTRL kept through a core reset", ADDR_CTRL, 32'h1, 32'hffff_ffff);
    frame_count_expect();
    error_expect(4'h0, 4'hf);

    note("core reset mid-weight-load");
    stop_engine();
    for (int w = 0; w < case_weight_words[CASE_SMALL]; w++)
      weight_push(w, weight_mem[CASE_SMALL * MAX_WEIGHTS + w], EXP_AUTO, (w == 15) ? 15 : 0);
    while (marker_seen != 15)
      @(negedge ring_clk);
    hint_core_reset = 2;
    // Assert while the first data word is driven, so the ring side sees the reset at the last one
    wait_until(safe_time(marker_time + ring_period + 0.1 * (rnd() % 30)));
    reset_pulse(RESET_CORE);
    ring_flush();
    wait_core_reset_seen(1'b0);
    hint_core_reset = 0;
    reg_read(ADDR_ERROR, value);
    check_value("ERROR.weight after a core reset in a weight packet", value, 32'h2, 32'h2);
    error_clear();
    write_weights(CASE_SMALL);
    ring_flush();
    error_expect(4'h0, 4'hf);
    run_set(1'b1);
    run_frames(CASE_SMALL, 1, 1, 100000);

    note("core reset mid-candidate-list");
    cand_ready_pct = 25;
    frame_push(CASE_SMALL, 2, 1'b1, FAULT_NONE, -1);
    wait_list_beats(4, 100000);
    wait_until(safe_time($realtime + 0.1 * (rnd() % 10)));
    reset_pulse(RESET_CORE);
    core_cycles_wait(4);
    if (list_queue.size() != 0)
      fail("the candidate list survived a core reset in the bench");
    cand_ready_pct = 100;
    wait_core_reset_seen(1'b0);
    reg_expect("STATUS after a core reset", ADDR_STATUS, 32'h0, 32'h0000_0006);
    frame_count_expect();
    run_frames(CASE_SMALL, 0, 1, 100000);
    frame_count_expect();
    stop_engine();
    error_expect(4'h0, 4'hf);

    if (single_reset_reads)
      frame_count_within_core_reset();
    else
      frame_count_across_core_reset();
  endtask

  task automatic test_ring_reset();
    load_case(CASE_SMALL);
    power_on_reset();
    program_case(CASE_SMALL, 1'b1);
    run_set(1'b1);
    run_frames(CASE_SMALL, 0, 1, 100000);

    note("ring reset mid-frame, then a write on the first edge after the release");
    frame_push(CASE_SMALL, 1, 1'b0, FAULT_NONE, -1);
    wait_pixels_taken(pix_beats_accepted + case_beats[CASE_SMALL] / 2, 20000);
    fork
      ring_reset_then_write(5, 0, 1'b0, "mid-frame");
      begin
        while (ring_rst_n)
          @(negedge ring_clk);
        ring_cycles_wait(4);
        pixel_abort();
        expect_tready_low = 1'b1;
      end
    join
    wait_stopped();
    frame_count_expect();
    error_expect(4'h0, 4'hf);
    core_cycles_wait(2000);
    program_case(CASE_SMALL, 1'b0);
    expect_tready_low = 1'b0;
    run_set(1'b1);
    run_frames(CASE_SMALL, 1, 1, 100000);
    frame_count_expect();

    note("ring reset mid-candidate-list, with the next frame streaming");
    cand_ready_pct = 5;
    frame_push(CASE_SMALL, 2, 1'b1, FAULT_NONE, -1);
    frame_push(CASE_SMALL, 0, 1'b1, FAULT_NONE, -1);
    wait_list_beats(3, 100000);
    fork
      ring_reset_then_write(4, 1, 1'b0, "mid-list");
      begin
        while (ring_rst_n)
          @(negedge ring_clk);
        if (list_beat == 0)
          fail("the list ended before the ring reset");
        lists_drop_unstarted();
        ring_cycles_wait(5);
        pixel_abort();
        expect_tready_low = 1'b1;
      end
    join
    wait_lists(200000);
    cand_ready_pct = 100;
    core_cycles_wait(3000);
    wait_stopped();
    frame_count_expect();
    error_expect(4'h0, 4'hf);
    program_case(CASE_SMALL, 1'b0);
    expect_tready_low = 1'b0;
    run_set(1'b1);
    run_frames(CASE_SMALL, 1, 1, 100000);
    frame_count_expect();

    note("ring reset mid-weight-load");
    stop_engine();
    for (int w = 0; w < case_weight_words[CASE_SMALL]; w++)
      weight_push(w, ~weight_mem[CASE_SMALL * MAX_WEIGHTS + w], EXP_AUTO, (w == 9) ? 9 : 0);
    while (marker_seen != 9)
      @(negedge ring_clk);
    wait_until($realtime + 0.1 * (rnd() % 100));
    reset_pulse(RESET_RING);
    ring_tx.delete();
    ring_cycles_wait(4);
    wait_stopped();
    error_expect(4'h0, 4'hf);
    program_case(CASE_SMALL, 1'b1);
    run_set(1'b1);
    run_frames(CASE_SMALL, 2, 1, 100000);
    frame_count_expect();
    stop_engine();
    error_expect(4'h0, 4'hf);

    ring_reset_with_list_waiting();
  endtask

  // Ring reset while a candidate list waits for cand_ready, then a frame
  // started after the reset. The block case runs on the registers' reset
  // values too, apart from its threshold, which block frame 1 does not need.
  task automatic ring_reset_with_list_waiting();
    logic [31:0] status;
    int lists_before;
    int taken;

    note("ring reset while a candidate list waits for cand_ready");
    build_block_case();
    program_case(CASE_BLOCKS, 1'b1);
    run_set(1'b1);
    cand_hold = 1'b1;
    lists_before = lists_done;
    frame_push(CASE_BLOCKS, 0, 1'b1, FAULT_NONE, -1);
    while (!cand_valid)
      @(negedge clk);
    reset_pulse(RESET_RING);
    ring_cycles_wait(5);
    hint_stopped = 0;

    // Busy until cand_last, which cand_ready holds back
    for (int i = 0; i < 30; i++) begin
      reg_read(ADDR_STATUS, status);
      check_value($sformatf("STATUS in read %0d after a ring reset, while a list that was being sent waits", i),
                  status, 32'h0000_0002, 32'h0000_0003);
    end

    note("a frame started after the ring reset while the older list waits");
    run_set(1'b1);
    taken = pix_beats_accepted;
    frame_push(CASE_BLOCKS, 1, 1'b1, FAULT_NONE, -1);
    wait_pixels_taken(taken + case_beats[CASE_BLOCKS], 20000);
    run_set(1'b0);
    reg_expect("STATUS with run clear and two frames in the core", ADDR_STATUS, 32'h0000_0002, 32'h0000_0003);

    // Let the older list end, and hold the new one back
    cand_hold_after_list = 1'b1;
    cand_hold = 1'b0;
    while (lists_done == lists_before)
      @(negedge clk);
    ring_cycles_wait(4);
    reg_expect("STATUS after the older list's cand_last, with the later frame's list held back", ADDR_STATUS,
               32'h0000_0002, 32'h0000_0003);
    error_clear();
    reg_write(ADDR_THRESHOLD, 32'h0000_007f);
    ring_flush();
    error_expect(4'h1, 4'hf);
    reg_write(ADDR_ERROR, 32'h1);

    // The later list ends, and the write was never taken
    cand_hold = 1'b0;
    wait_lists(100000);
    hint_stopped = 2;
    wait_stopped();
    reg_expect("THRESHOLD after a write refused while a frame was in progress", ADDR_THRESHOLD, 32'h0, 32'hffff_ffff);
    frame_count_expect();
    error_expect(4'h0, 4'hf);
  endtask

  // Wait until every bad beat taken so far has reached ERROR.stream. Flips of
  // the error toggle are spaced by 64 clk cycles, so the last of several bad
  // beats in a row can arrive that much after the first.
  task automatic stream_error_settle();
    core_cycles_wait(70);
    ring_cycles_wait(5);
  endtask

  task automatic stream_fault_frame(input int f, input int fault, input int fault_beat, input string what);
    note(what);
    error_state[ERR_STREAM] = 2;
    frame_push(CASE_TINY, f, 1'b1, fault, fault_beat);
    wait_lists(100000);
    ring_flush();
    core_cycles_wait(50);
    reg_expect($sformatf("ERROR after %s", what), ADDR_ERROR, 32'h8, 32'hffff_ffff);
    reg_write(ADDR_ERROR, 32'h8);
    ring_flush();
    error_expect(4'h0, 4'hf);
  endtask

  task automatic test_stream();
    int row;
    int taken;
    load_case(CASE_TINY);
    power_on_reset();
    program_case(CASE_TINY, 1'b1);
    run_set(1'b1);
    row = case_width[CASE_TINY] / 4;

    pix_gap_pct = 15;
    stream_fault_frame(0, FAULT_TLAST_MISSING, 5 * row + row - 1, "tlast missing at the end of row 5");
    stream_fault_frame(1, FAULT_TLAST_EARLY, 2 * row + 10, "tlast early in row 2");
    stream_fault_frame(0, FAULT_TUSER_MID, 700, "tuser in the middle of a frame");
    stream_fault_frame(1, FAULT_TLAST_AND_TUSER, 3 * row - 1, "two stream faults before one clear");
    stream_fault_frame(0, FAULT_TLAST_MISSING, case_beats[CASE_TINY] - 1, "tlast missing on the last beat");

    note("beats without tuser while the engine waits for a frame");
    error_state[ERR_STREAM] = 2;
    taken = pix_beats_accepted;
    stray_push(7);
    wait_pixels_taken(taken + 7, 5000);
    stream_error_settle();
    reg_expect("ERROR after stray beats", ADDR_ERROR, 32'h8, 32'hffff_ffff);
    reg_write(ADDR_ERROR, 32'h8);
    ring_flush();
    error_expect(4'h0, 4'hf);
    run_frames(CASE_TINY, 1, 1, 100000);
    frame_count_expect();
    stop_engine();
    error_expect(4'h0, 4'hf);

    for (int repeat_index = 0; repeat_index < 8; repeat_index++)
      ring_reset_after_stream_error(repeat_index);
    stop_engine();
    error_expect(4'h0, 4'hf);
  endtask

  // Ring reset of the shortest length after a stream error has been reported
  // and cleared. The core clears its stream error toggle on the ring reset,
  // and that clear must never set ERROR.stream again, however late it reaches
  // the ring side.
  task automatic ring_reset_after_stream_error(input int repeat_index);
    int taken;
    int slot;
    logic [31:0] value;

    note($sformatf("ring reset %0d after a stream error was reported and cleared", repeat_index));
    run_set(1'b1);
    error_state[ERR_STREAM] = 2;
    taken = pix_beats_accepted;
    stray_push(1);
    wait_pixels_taken(taken + 1, 5000);
    stream_error_settle();
    reg_expect("ERROR after one stray beat", ADDR_ERROR, 32'h8, 32'hffff_ffff);
    reg_write(ADDR_ERROR, 32'h8);
    ring_flush();
    error_expect(4'h0, 4'hf);

    // Read ERROR in the first packet that the node must take after the reset
    ring_fall_at = ring_negedges + 2;
    ring_rise_at = ring_fall_at + ring_reset_cycles();
    push_after = 1'b1;
    ring_push_idle(ring_first_edge - 1);
    slot = read_push(ADDR_ERROR);
    push_after = 1'b0;
    while (ring_negedges < ring_rise_at + 3)
      @(negedge ring_clk);
    error_state[ERR_STREAM] = 2;
    read_wait(slot, value);
    check_value("ERROR in the first read after a ring reset that followed a cleared stream error", value, 32'h0,
                32'h0000_000f);
    error_state[ERR_STREAM] = 0;

    // Nothing may arrive later either
    core_cycles_wait(100);
    ring_cycles_wait(4);
    error_expect(4'h0, 4'hf);
  endtask

  // Background ring traffic for a random start state
  bit traffic_on = 1'b0;

  task automatic ring_traffic();
    int choice;
    logic [11:0] pick [5];
    pick = '{ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_FRAME_COUNT, ADDR_THRESHOLD};
    while (traffic_on) begin
      if (ring_tx.size() < 8) begin
        choice = rnd_range(0, 9);
        if (choice < 5)
          foreign_push(rnd_range(1, 6));
        else if (choice < 9)
          void'(read_push(pick[rnd_range(0, 4)]));
        else
          write_push(ADDR_ERROR, 32'h0, EXP_AUTO);
      end
      @(negedge ring_clk);
    end
  endtask

  // Bring the block back to a known state after a reset, and prove it works
  // The weight rule says whether ERROR.weight must read 0 or 1 after a core reset, or either (2)
  task automatic recover(input int kind, input bit check_weight, input int weight_rule, input bit reload_all);
    logic [31:0] value;
    bit weight_flag;

    ring_flush();
    core_cycles_wait(10);
    if ((kind & RESET_CORE) != 0) begin
      wait_core_reset_seen(1'b0);
      hint_core_reset = 0;
    end
    if (kind == RESET_CORE) begin
      // The configuration stays, and only ERROR.weight may have been raised
      reg_read(ADDR_ERROR, value);
      weight_flag = value[1];
      if (weight_rule == 1 && !weight_flag)
        fail("a weight word pushed into the crossing at a core reset was not flagged");
      if (weight_rule == 0 && weight_flag)
        fail("ERROR.weight set by a core reset with no weight word in flight");
      error_state[ERR_WEIGHT] = int'(weight_flag);
      error_clear();
      run_set(1'b0);
      wait_stopped();
      verify_config(CASE_TINY);
    end else begin
      // A ring reset clears ERROR and the configuration
      weight_flag = 1'b1;
      wait_stopped();
      error_expect(4'h0, 4'hf);
      reg_expect("THRESHOLD after a ring reset", ADDR_THRESHOLD, 32'h0, 32'hffff_ffff);
      reg_expect("CTRL after a ring reset", ADDR_CTRL, 32'h0, 32'hffff_ffff);
      program_case(CASE_TINY, 1'b0);
    end
    if (reload_all || kind == RESET_BOTH)
      write_weights(CASE_TINY);
    else if (check_weight && weight_flag)
      weight_push(case_weight_words[CASE_TINY] - 1,
                  weight_mem[CASE_TINY * MAX_WEIGHTS + case_weight_words[CASE_TINY] - 1], EXP_AUTO, 0);
    ring_flush();
    error_expect(4'h0, 4'hf);
    run_set(1'b1);
    pix_gap_pct = 0;
    cand_ready_pct = 100;
    run_frames(CASE_TINY, rnd_range(0, case_frames[CASE_TINY] - 1), 1, 100000);
    frame_count_expect();
    run_set(1'b0);
    wait_stopped();
  endtask

  // Weight words accepted since the last core reset, which is the FIFO's write pointer
  int fifo_pointer = 0;

  // Push one weight word and count it into the FIFO pointer
  task automatic weight_word_accepted(input int addr, input logic [127:0] word, input int marker);
    weight_push(addr, word, EXP_ACCEPT, marker);
    fifo_pointer = (fifo_pointer + 1) % 8;
  endtask

  // A core reset that starts 20 to 56 ns after the header of a weight word at
  // FIFO position `position`, the span in which the word is pushed, popped and
  // seen written. Either ERROR.weight is set, or the word is in the store and
  // the next frame's candidates are right.
  task automatic core_reset_at_fifo_position(input int position, input int step, input int last,
                                             input logic [127:0] poison);
    int fill;
    int marker;
    logic [31:0] value;
    realtime offset;

    offset = 20.0 + 6.0 * step + 0.1 * rnd_range(0, 59);
    note($sformatf("core reset %0.1f ns after the header of a weight word at FIFO position %0d", offset, position));
    fill = (position + 15 - fifo_pointer) % 8;
    for (int w = 0; w < fill; w++)
      weight_word_accepted(w, weight_mem[CASE_TINY * MAX_WEIGHTS + w], 0);
    weight_word_accepted(last, poison, 0);
    ring_flush();
    marker = 300 + 8 * position + step;
    hint_core_reset = 2;
    weight_push(last, weight_mem[CASE_TINY * MAX_WEIGHTS + last], EXP_AUTO, marker);
    while (marker_seen != marker)
      @(negedge ring_clk);
    wait_until(safe_time(marker_time + offset));
    reset_pulse(RESET_CORE);
    ring_flush();
    wait_core_reset_seen(1'b0);
    hint_core_reset = 0;
    fifo_pointer = 0;

    // Judge the word by the flag, or else by the frame that uses it
    reg_read(ADDR_ERROR, value);
    error_state[ERR_WEIGHT] = int'(value[1]);
    error_clear();
    if (value[1]) begin
      weight_word_accepted(last, weight_mem[CASE_TINY * MAX_WEIGHTS + last], 0);
      ring_flush();
    end else begin
      note("ERROR.weight clear, so the word must be in the store");
      run_set(1'b1);
      run_frames(CASE_TINY, rnd_range(0, case_frames[CASE_TINY] - 1), 1, 100000);
      run_set(1'b0);
      wait_stopped();
    end
    error_expect(4'h0, 4'hf);
  endtask

  task automatic test_min_reset();
    int kinds [3];
    int kind;
    int last;
    int order;
    realtime offset;
    logic [127:0] poison;

    load_case(CASE_TINY);
    power_on_reset();
    program_case(CASE_TINY, 1'b1);
    last = case_weight_words[CASE_TINY] - 1;
    poison = ~weight_mem[CASE_TINY * MAX_WEIGHTS + last];

    // Random start states, then the shortest reset
    kinds = '{RESET_CORE, RESET_RING, RESET_BOTH};
    order = rnd_range(0, 2);
    for (int trial = 0; trial < random_trials; trial++) begin
      kind = kinds[(trial + order) % 3];
      note($sformatf("random traffic, then %s", kind_name(kind)));
      run_set(1'b1);
      pix_gap_pct = 30;
      cand_ready_pct = 60;
      for (int f = 0; f < 4; f++)
        frame_push(CASE_TINY, f % case_frames[CASE_TINY], 1'b1, FAULT_NONE, -1);
      traffic_on = 1'b1;
      fork
        ring_traffic();
      join_none
      wait_until($realtime + 500.0 + 10.0 * rnd_range(0, 500));
      traffic_on = 1'b0;
      if ((kind & RESET_CORE) != 0)
        hint_core_reset = 2;
      reset_pulse(kind);
      pixel_abort();
      if (kind == RESET_RING) begin
        lists_make_optional();
        lists_settle();
      end
      recover(kind, 1'b0, 0, 1'b0);
    end

    // Sweep the reset across a weight word's way through the crossing
    for (int pick = 0; pick < 3; pick++) begin
      kind = kinds[pick];
      if ((sweep_kinds & (1 << pick)) == 0)
        continue;
      for (int k = 0; k <= 8; k++) begin
        note($sformatf("%s at ring cycle %0d of a weight word", kind_name(kind), k));
        weight_push(last, poison, EXP_AUTO, 0);
        ring_flush();
        weight_push(last, weight_mem[CASE_TINY * MAX_WEIGHTS + last], EXP_AUTO, 100 + k);
        while (marker_seen != 100 + k)
          @(negedge ring_clk);
        if ((kind & RESET_CORE) != 0)
          hint_core_reset = 2;
        offset = k * ring_period + 0.1 * rnd_range(1, 99);
        wait_until(safe_time(marker_time + offset));
        reset_pulse(kind);
        recover(kind, 1'b1, (k == 0) ? 1 : 2, 1'b0);
      end
    end

    // Sweep a core reset over a weight word at every position of the FIFO,
    // including the one whose write pointer wraps to the read pointer's reset value
    if ((sweep_kinds & 1) != 0) begin
      reset_pulse(RESET_CORE);
      ring_flush();
      wait_core_reset_seen(1'b0);
      fifo_pointer = 0;
      error_clear();
      for (int position = 0; position < 8; position++)
        for (int step = 0; step < 6; step++)
          core_reset_at_fifo_position(position, step, last, poison);
    end
  endtask

  //--------------------------------------------------------------------------
  // Main
  //--------------------------------------------------------------------------

  real ring_phases [10] = '{3.7, 1.3, 7.9, 6.1, 2.2, 8.4, 4.6, 0.8, 5.3, 9.1};

  initial begin : main
    string text;

    for (int i = 0; i < 64; i++) begin
      reg_value[i] = 32'h0;
      reg_known[i] = 32'hffff_ffff;
    end
    for (int b = 0; b < 4; b++)
      error_state[b] = 0;
    for (int i = 0; i < 256; i++) begin
      core_pin_history[i] = 1'b0;
      ring_pin_history[i] = 1'b0;
    end
    for (int i = 0; i < READ_SLOTS; i++) begin
      read_result[i] = 32'h0;
      read_done[i] = 1'b0;
      read_lost[i] = 1'b0;
    end
    for (int i = 0; i < 64; i++)
      list_done_cycle[i] = 0;
    for (int c = 0; c < CASES; c++)
      case_loaded[c] = 1'b0;

    // Options
    $timeformat(-9, 1, " ns", 0);
    if ($value$plusargs("test=%s", text))
      test_name = text;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("cases=%s", text))
      cases_dir = text;
    if ($value$plusargs("period_ns=%s", text))
      clk_period = text.atoreal();
    ring_phase = ring_phases[seed % 10];
    if ($value$plusargs("ring_phase_ns=%s", text))
      ring_phase = text.atoreal();
    if ($value$plusargs("sweep=%d", sweep_kinds))
      ;
    if ($value$plusargs("random_trials=%d", random_trials))
      ;
    if ($value$plusargs("core_reset_ns=%s", text))
      core_reset_ns = text.atoreal();
    if ($value$plusargs("ring_reset_ns=%s", text))
      ring_reset_ns = text.atoreal();
    if ($test$plusargs("single_reset_reads"))
      single_reset_reads = 1'b1;
    if ($value$plusargs("ring_sync_slack=%d", ring_sync_slack))
      ;
    if ($value$plusargs("ring_first_edge=%d", ring_first_edge))
      ;
    rng_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
    if (rng_state == 0)
      rng_state = 1;
    void'(rnd());

    case (test_name)
      "workload": watchdog_us = 400.0;
      default: watchdog_us = 250.0;
    endcase
    if ($value$plusargs("watchdog_us=%s", text))
      watchdog_us = text.atoreal();
    note($sformatf("test %s, seed %0d, clk %0.3f ns, ring_clk %0.1f ns at phase %0.1f ns", test_name, seed,
                   clk_period, ring_period, ring_phase));
    note($sformatf("core reset %0.1f ns, ring reset %0.1f ns", core_reset_ns, ring_reset_ns));

    // Clocks and watchdog
    fork
      forever begin
        #(clk_period / 2.0);
        clk = ~clk;
      end
      begin
        #(ring_phase);
        forever begin
          ring_clk = ~ring_clk;
          #(ring_period / 2.0);
        end
      end
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
      end
    join_none

    // Each test runs in a process of its own, which keeps the compiled bench small
    case (test_name)
      "workload": fork test_workload(); join
      "small": fork test_small(); join
      "tiny_empty": fork test_tiny_empty(); join
      "ring": fork test_ring(); join
      "guard": fork test_guard(); join
      "guard_round_trip": fork test_guard_round_trip(); join
      "run_clear_beat": fork test_run_clear_beat(); join
      "core_reset": fork test_core_reset(); join
      "ring_reset": fork test_ring_reset(); join
      "stream": fork test_stream(); join
      "min_reset": fork test_min_reset(); join
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    ring_flush();
    core_cycles_wait(20);
    if (!finished) begin
      if (list_queue.size() != 0)
        fail("candidate lists still outstanding at the end");
      note($sformatf("%0d candidate lists, %0d candidate beats, %0d pixel beats, %0d ring words checked",
                     lists_done, cand_beats, pix_beats_accepted, ring_words_checked));
      note($sformatf("weight words accepted %0d, refused %0d, at a reset %0d; %0d core resets", weight_accepted,
                     weight_refused, weight_unknown, core_resets_seen));
      $display("FIGURE cycles %0d", core_cycles);
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
