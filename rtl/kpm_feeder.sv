// Memory feeder

module kpm_feeder
  import kpm_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic                      core_clk,
  input  logic                      rst_n,
  input  logic                      test_mode,

  // step command, one cycle after the sequencer's step
  input  logic                      cmd_kv_read,
  input  logic [1:0]                cmd_kv_write,
  input  logic [7:0]                cmd_kv_addr,
  input  logic                      cmd_half,
  input  logic                      cmd_copy,
  input  logic                      cmd_copy_high,
  input  logic [3:0]                cmd_ds_ce,
  input  logic [3:0]                cmd_ds_we,
  input  logic [7:0]                cmd_ds_addr,
  input  logic [1:0]                cmd_ds_source,
  input  logic [3:0]                cmd_qm_ce,
  input  logic [3:0]                cmd_qm_we,
  input  logic [7:0]                cmd_qm_addr,
  input  logic                      cmd_qm_high,
  input  logic                      cmd_wm_ce,
  input  logic                      cmd_wm_we,
  input  logic                      cmd_wm_bank,
  input  logic [7:0]                cmd_wm_addr,
  input  logic [3:0]                cmd_read_load,
  input  logic                      cmd_read_qm,
  input  logic [1:0]                cmd_weight_load,
  input  logic                      cmd_bcast_weight,
  input  logic [1:0]                cmd_bcast_memory,
  input  logic [4:0]                cmd_bcast_byte,
  input  logic [2:0]                cmd_op,
  input  logic [1:0]                cmd_sop,
  input  logic                      cmd_clear,
  input  logic [1:0]                cmd_capture,
  input  logic                      cmd_slot,
  input  logic [1:0]                cmd_drain_low,
  input  logic [1:0]                cmd_drain_high,
  input  logic                      cmd_tree,
  input  logic                      cmd_pair,
  input  logic                      cmd_rmax_load,
  input  logic [15:0]               cmd_rmax_value,
  input  logic                      cmd_rmax_reduce,
  input  logic                      cmd_bias_row,
  input  logic [2:0]                cmd_bias_slot,
  input  logic                      cmd_bias_capture,
  input  logic                      cmd_post,
  input  logic                      cmd_post_high,
  input  logic                      cmd_post_first,
  input  logic [4:0]                cmd_post_lane,
  input  logic                      cmd_res_table,
  input  logic                      cmd_message,
  input  logic                      cmd_row_table,

  // pass settings, steady while a pass runs
  input  logic [8:0]                set_lane_count,
  input  logic [3:0]                set_shift,
  input  logic                      set_gelu,
  input  logic                      set_resid,
  input  logic [1:0]                set_scale,
  input  logic [15:0]               set_score_mult,
  input  logic [5:0]                set_score_shift,
  input  logic [1:0]                set_message_memory,
  input  logic                      set_recip_ring,

  // input beat pairs
  input  logic [127:0]              in_data,
  input  logic                      pair_low_load,
  input  logic                      pair_high_load,

  // table lookups
  input  logic [3:0]                row_slot,
  input  logic [2:0]                column_slot,
  output logic [15:0]               row_entry,
  output logic [31:0]               column_entry,
  output logic [7:0]                column_tag_next,

  // reciprocals of the attention rows
  input  logic                      recip_done,
  input  logic [15:0]               recip_q,

  // lane memories
  output logic [7:0]                kv_ce,
  output logic [7:0]                kv_we,
  output logic [7:0]                kv_addr,
  output logic [7:0][255:0]         kv_wdata,
  input  logic [7:0][255:0]         kv_rdata,

  // state memories
  output logic [3:0]                ds_ce,
  output logic [3:0]                ds_we,
  output logic [7:0]                ds_addr,
  output logic [3:0][255:0]         ds_wdata,
  input  logic [3:0][255:0]         ds_rdata,

  // query memories
  output logic [3:0]                qm_ce,
  output logic [3:0]                qm_we,
  output logic [7:0]                qm_addr,
  output logic [3:0][255:0]         qm_wdata,
  input  logic [3:0][255:0]         qm_rdata,

  // weight memories
  output logic [1:0]                wm_ce,
  output logic [1:0]                wm_we,
  output logic [7:0]                wm_addr,
  output logic [255:0]              wm_wdata,
  input  logic [1:0][255:0]         wm_rdata,

  // tiles
  output logic [7:0][8*LANES-1:0]   lane_data,
  output logic [7:0]                bcast_data,
  output logic [7:0][2:0]           ctrl_op,
  output logic [7:0][1:0]           ctrl_sop,
  output logic [7:0]                ctrl_clear,
  output logic [7:0][1:0]           ctrl_capture,
  output logic [7:0][3:0]           ctrl_shift,
  output logic [7:0][5:0]           ctrl_count,
  output logic [7:0]                ctrl_slot,
  output logic [7:0][1:0]           ctrl_drain,
  output logic [15:0]               rmax_data,
  input  logic [7:0][31:0]          res_data,

  // reduction
  output logic [7:0]                tile_valid,
  output logic                      reduce_slot,
  output logic                      reduce_valid,
  output logic                      reduce_pair,
  input  logic [15:0]               max_value,
  input  logic [7:0]                max_index,
  input  logic [24:0]               sum_value,

  // post-processing
  output logic                      req_valid,
  output logic [127:0]              req_acc,
  output logic [31:0]               req_bias,
  output logic [15:0]               req_mult,
  output logic [5:0]                req_shift,
  output logic                      req_gelu,
  output logic                      req_resid,
  output logic [31:0]               req_x,
  input  logic                      res_valid,
  input  logic [31:0]               res_byte
);

  localparam int TILES = 8;
  localparam int HALF = 4;
  localparam int SLOTS = 32 / LANES;

  // post-processing scales: the weight record's, the score matrix's from
  // the configuration, or one for probability bytes
  localparam logic [1:0] SCALE_RECORD = 2'd0;
  localparam logic [1:0] SCALE_SCORE  = 2'd1;
  localparam logic [1:0] SCALE_UNIT   = 2'd2;

  // state memory write words
  localparam logic [1:0] FROM_LOW  = 2'd0;
  localparam logic [1:0] FROM_HIGH = 2'd1;
  localparam logic [1:0] FROM_PAIR = 2'd2;

  // Delays from the command register. A field applied at the edge that ends
  // cycle E+k of step E is taken from stage k-1.
  localparam int WORD_STAGE   = 8;
  localparam int RESULT_STAGE = 9;
  localparam int SUM_STAGE    = 11;

  // Delay the lane memory command one cycle behind the other memories
  logic       kv_read_s1;
  logic [1:0] kv_write_s1;
  logic [7:0] kv_addr_s1;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      kv_read_s1 <= 1'b0;
      kv_write_s1 <= '0;
    end else begin
      kv_read_s1 <= cmd_kv_read;
      kv_write_s1 <= cmd_kv_write;
    end
  end

  always_ff @(posedge core_clk) begin
    kv_addr_s1 <= cmd_kv_addr;
  end

  // Drive the lane memories
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      kv_ce <= '0;
      kv_we <= '0;
    end else begin
      kv_ce <= {{HALF{kv_read_s1 | kv_write_s1[1]}}, {HALF{kv_read_s1 | kv_write_s1[0]}}};
      kv_we <= {{HALF{kv_write_s1[1]}}, {HALF{kv_write_s1[0]}}};
    end
  end

  always_ff @(posedge core_clk) begin
    kv_addr <= kv_addr_s1;
  end

  // Drive the state, query and weight memories
  // Each state memory has its own copy of the write-data select: one
  // select drives 256 multiplexers at each memory, and the four memories
  // stand at the die's four corners. The copies are a packed array, since
  // synthesis maps an unpacked one through a memory and then merges its
  // equal words into one register.
  logic [HALF-1:0][1:0] ds_source;
  logic       qm_high;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ds_ce <= '0;
      ds_we <= '0;
      qm_ce <= '0;
      qm_we <= '0;
      wm_ce <= '0;
      wm_we <= '0;
    end else begin
      ds_ce <= cmd_ds_ce | cmd_ds_we;
      ds_we <= cmd_ds_we;
      qm_ce <= cmd_qm_ce | cmd_qm_we;
      qm_we <= cmd_qm_we;
      wm_ce <= {cmd_wm_ce & cmd_wm_bank, cmd_wm_ce & !cmd_wm_bank};
      wm_we <= {cmd_wm_we & cmd_wm_bank, cmd_wm_we & !cmd_wm_bank};
    end
  end

  always_ff @(posedge core_clk) begin
    ds_addr <= cmd_ds_addr;
    for (int m = 0; m < HALF; m++) begin
      ds_source[m] <= cmd_ds_source;
    end
    qm_addr <= cmd_qm_addr;
    qm_high <= cmd_qm_high;
    wm_addr <= cmd_wm_addr;
  end

  // Carry the read-side fields to the data
  logic [3:0] read_load_s1;
  logic [3:0] read_load_s2;
  logic       read_qm_s1;
  logic [HALF:0] read_qm_s2;
  logic [1:0] weight_load_s1;
  logic [1:0] weight_load_s2;
  logic       weight_bank_s1;
  logic       weight_bank_s2;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_load_s1 <= '0;
      read_load_s2 <= '0;
      weight_load_s1 <= '0;
      weight_load_s2 <= '0;
    end else begin
      read_load_s1 <= cmd_read_load;
      read_load_s2 <= read_load_s1;
      weight_load_s1 <= cmd_weight_load;
      weight_load_s2 <= weight_load_s1;
    end
  end

  // Copy the read select's second stage for each word group and the tag
  // One register fanned out over 1,024 selects took about 300 ps of
  // buffering ahead of the early tag compare. Each copy is a register of
  // its own, since synthesis merges equal bits of one register.
  for (genvar copy = 0; copy <= HALF; copy++) begin : g_read_qm
    always_ff @(posedge core_clk) begin
      read_qm_s2[copy] <= read_qm_s1;
    end
  end

  always_ff @(posedge core_clk) begin
    read_qm_s1 <= cmd_read_qm;
    weight_bank_s1 <= cmd_wm_bank;
    weight_bank_s2 <= weight_bank_s1;
  end

  // Register the state and query words
  logic [3:0][255:0] read_word;

  for (genvar m = 0; m < HALF; m++) begin : g_read
    logic read_clk;

    kpm_icg u_read_gate (
      .clk         (core_clk),
      .enable      (read_load_s2[m]),
      .test_enable (test_mode),
      .gated_clk   (read_clk)
    );

    logic [255:0] word;

    always_ff @(posedge read_clk) begin
      word <= read_qm_s2[m] ? qm_rdata[m] : ds_rdata[m];
    end

    assign read_word[m] = word;
  end

  // Register the weight words
  logic [255:0] weight_rdata;
  logic [255:0] weight_word;
  logic [255:0] bias_word;
  logic [15:0]  scale_mult;
  logic [5:0]   scale_shift;
  logic         weight_clk;
  logic         bias_clk;

  assign weight_rdata = weight_bank_s2 ? wm_rdata[1] : wm_rdata[0];

  kpm_icg u_weight_gate (
    .clk         (core_clk),
    .enable      (weight_load_s2 == 2'd1),
    .test_enable (test_mode),
    .gated_clk   (weight_clk)
  );

  kpm_icg u_bias_gate (
    .clk         (core_clk),
    .enable      (weight_load_s2 == 2'd2),
    .test_enable (test_mode),
    .gated_clk   (bias_clk)
  );

  always_ff @(posedge weight_clk) begin
    weight_word <= weight_rdata;
  end

  always_ff @(posedge bias_clk) begin
    bias_word <= weight_rdata;
  end

  always_ff @(posedge core_clk) begin
    if (weight_load_s2 == 2'd3) begin
      scale_mult <= weight_rdata[15:0];
      scale_shift <= weight_rdata[21:16];
    end
  end

  // Carry the lane-side fields to the tile edge
  logic [2:0]  op_s [1:3];
  logic [1:0]  sop_s [1:3];
  logic        clear_s [1:3];
  logic [1:0]  capture_s [1:3];
  logic        slot_s [1:3];
  logic        half_s [1:3];
  logic [1:0]  drain_low_s [1:3];
  logic [1:0]  drain_high_s [1:3];
  logic        bcast_weight_s [1:2];
  logic [1:0]  bcast_memory_s [1:2];
  logic [4:0]  bcast_byte_s [1:2];
  logic        copy_s [1:2];
  logic        copy_high_s [1:2];
  logic        rmax_load_s [1:3];
  logic [15:0] rmax_value_s [1:3];
  logic        bias_row_s [1:3];
  logic [2:0]  bias_slot_s [1:3];
  logic        bias_capture_s [1:3];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 3; stage++) begin
        op_s[stage] <= OP_NOP;
        sop_s[stage] <= SOP_NOP;
        capture_s[stage] <= CAP_NONE;
        drain_low_s[stage] <= DRAIN_NONE;
        drain_high_s[stage] <= DRAIN_NONE;
        rmax_load_s[stage] <= 1'b0;
        bias_row_s[stage] <= 1'b0;
        bias_capture_s[stage] <= 1'b0;
      end
      copy_s[1] <= 1'b0;
      copy_s[2] <= 1'b0;
    end else begin
      op_s[1] <= cmd_op;
      sop_s[1] <= cmd_sop;
      capture_s[1] <= cmd_capture;
      drain_low_s[1] <= cmd_drain_low;
      drain_high_s[1] <= cmd_drain_high;
      copy_s[1] <= cmd_copy;
      copy_s[2] <= copy_s[1];
      rmax_load_s[1] <= cmd_rmax_load;
      bias_row_s[1] <= cmd_bias_row;
      bias_capture_s[1] <= cmd_bias_capture;
      for (int stage = 2; stage <= 3; stage++) begin
        op_s[stage] <= op_s[stage - 1];
        sop_s[stage] <= sop_s[stage - 1];
        capture_s[stage] <= capture_s[stage - 1];
        drain_low_s[stage] <= drain_low_s[stage - 1];
        drain_high_s[stage] <= drain_high_s[stage - 1];
        rmax_load_s[stage] <= rmax_load_s[stage - 1];
        bias_row_s[stage] <= bias_row_s[stage - 1];
        bias_capture_s[stage] <= bias_capture_s[stage - 1];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    clear_s[1] <= cmd_clear;
    slot_s[1] <= cmd_slot;
    half_s[1] <= cmd_half;
    bcast_weight_s[1] <= cmd_bcast_weight;
    bcast_weight_s[2] <= bcast_weight_s[1];
    bcast_memory_s[1] <= cmd_bcast_memory;
    bcast_memory_s[2] <= bcast_memory_s[1];
    bcast_byte_s[1] <= cmd_bcast_byte;
    bcast_byte_s[2] <= bcast_byte_s[1];
    copy_high_s[1] <= cmd_copy_high;
    copy_high_s[2] <= copy_high_s[1];
    rmax_value_s[1] <= cmd_rmax_value;
    bias_slot_s[1] <= cmd_bias_slot;
    for (int stage = 2; stage <= 3; stage++) begin
      clear_s[stage] <= clear_s[stage - 1];
      slot_s[stage] <= slot_s[stage - 1];
      half_s[stage] <= half_s[stage - 1];
      rmax_value_s[stage] <= rmax_value_s[stage - 1];
      bias_slot_s[stage] <= bias_slot_s[stage - 1];
    end
  end

  // Register the whole lane row, then give each tile the half of this
  // cycle. The half is chosen after the register, because the read data
  // crosses the tile to reach the spine and has no time left for a select.
  logic [7:0][255:0] lane_row;
  logic [7:0]        lane_half;

  always_ff @(posedge core_clk) begin
    lane_row <= kv_rdata;
  end

  for (genvar t = 0; t < TILES; t++) begin : g_lane_row
    always_ff @(posedge core_clk) begin
      lane_half[t] <= SLOTS > 1 && half_s[3];
    end

    assign lane_data[t] = lane_half[t] ? lane_row[t][255 -: 8*LANES] : lane_row[t][8*LANES-1:0];
  end

  // Select the broadcast byte
  // Each source word has its own copies of the third stage of the byte
  // select, so that the byte is picked beside the word registers
  // and only eight bits of each source cross to the broadcast register. One
  // select fanned out over all five words took about 300 ps of buffering.
  // Within a source, each quarter word has its own copy of the byte's low
  // three select bits, and the quarter is chosen after them: one copy of
  // all five bits drove each select bit to about a hundred multiplexers
  // through one buffer, 347.5 ps of slew at SS in trial n22.
  // The choice of the source is the third stage's one-hot pick, one
  // register for each source, so that each byte is masked beside its word
  // and the broadcast register only ORs the five: a source select at the
  // broadcast register travelled to the state memories at the die's
  // corners and back, 66.7 ps short at SS in trial n22's global route.
  logic [4:0][3:0][2:0] bcast_low_copy;
  logic [4:0][1:0]      bcast_quarter_copy;
  logic [4:0]           bcast_pick;
  logic [4:0][7:0]      bcast_source;
  logic [4:0][255:0]    bcast_word;

  always_ff @(posedge core_clk) begin
    for (int source = 0; source < 5; source++) begin
      bcast_low_copy[source] <= {4{bcast_byte_s[2][2:0]}};
      bcast_quarter_copy[source] <= bcast_byte_s[2][4:3];
      bcast_pick[source] <= (source == HALF) ? bcast_weight_s[2] :
        !bcast_weight_s[2] && bcast_memory_s[2] == 2'(source);
    end
  end

  for (genvar m = 0; m < HALF; m++) begin : g_bcast_word
    assign bcast_word[m] = read_word[m];
  end
  assign bcast_word[HALF] = weight_word;

  for (genvar source = 0; source < 5; source++) begin : g_bcast_source
    logic [3:0][7:0] quarter_byte;

    for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
      assign quarter_byte[quarter] =
        bcast_word[source][64 * quarter + 8 * bcast_low_copy[source][quarter] +: 8];
    end

    assign bcast_source[source] = bcast_pick[source] ? quarter_byte[bcast_quarter_copy[source]] : 8'd0;
  end

  always_ff @(posedge core_clk) begin
    bcast_data <= bcast_source[0] | bcast_source[1] | bcast_source[2] | bcast_source[3] | bcast_source[HALF];
  end

  // Count the valid lanes of each tile and slot
  logic [7:0][SLOTS-1:0][5:0] lane_count;

  for (genvar t = 0; t < TILES; t++) begin : g_count
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      localparam logic [8:0] FIRST = 9'(32 * t + LANES * slot);

      always_comb begin
        if (set_lane_count <= FIRST) begin
          lane_count[t][slot] = 6'd0;
        end else if (set_lane_count >= FIRST + 9'(LANES)) begin
          lane_count[t][slot] = 6'(LANES);
        end else begin
          lane_count[t][slot] = 6'(set_lane_count - FIRST);
        end
      end
    end
  end

  // Drive the tile controls, one register set a tile
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ctrl_op <= '0;
      ctrl_sop <= '0;
      ctrl_capture <= '0;
      ctrl_drain <= '0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        ctrl_op[t] <= op_s[3];
        ctrl_sop[t] <= sop_s[3];
        ctrl_capture[t] <= capture_s[3];
        ctrl_drain[t] <= (t < HALF) ? drain_low_s[3] : drain_high_s[3];
      end
    end
  end

  for (genvar t = 0; t < TILES; t++) begin : g_ctrl
    always_ff @(posedge core_clk) begin
      ctrl_clear[t] <= clear_s[3];
      ctrl_slot[t] <= slot_s[3];
      ctrl_shift[t] <= set_shift;
      ctrl_count[t] <= lane_count[t][(SLOTS > 1) ? slot_s[3] : 1'b0];
    end
  end

  // Carry the result-side fields from the command register
  logic [SUM_STAGE:1] post_s;
  logic [SUM_STAGE:1] post_high_s;
  logic [SUM_STAGE:1] post_first_s;
  logic [4:0]         post_lane_s [1:WORD_STAGE];
  logic [SUM_STAGE:1] res_table_s;
  logic [SUM_STAGE:1] message_s;
  logic [SUM_STAGE:1] row_table_s;
  logic [SUM_STAGE:1] rmax_reduce_s;
  logic [SUM_STAGE:1] tree_s;
  logic [SUM_STAGE:1] pair_s;
  logic [SUM_STAGE:1] tree_slot_s;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      post_s <= '0;
      res_table_s <= '0;
      message_s <= '0;
      row_table_s <= '0;
      rmax_reduce_s <= '0;
      tree_s <= '0;
    end else begin
      post_s <= {post_s[SUM_STAGE-1:1], cmd_post};
      res_table_s <= {res_table_s[SUM_STAGE-1:1], cmd_res_table};
      message_s <= {message_s[SUM_STAGE-1:1], cmd_message};
      row_table_s <= {row_table_s[SUM_STAGE-1:1], cmd_row_table};
      rmax_reduce_s <= {rmax_reduce_s[SUM_STAGE-1:1], cmd_rmax_reduce};
      tree_s <= {tree_s[SUM_STAGE-1:1], cmd_tree};
    end
  end

  always_ff @(posedge core_clk) begin
    post_high_s <= {post_high_s[SUM_STAGE-1:1], cmd_post_high};
    post_first_s <= {post_first_s[SUM_STAGE-1:1], cmd_post_first};
    pair_s <= {pair_s[SUM_STAGE-1:1], cmd_pair};
    tree_slot_s <= {tree_slot_s[SUM_STAGE-1:1], cmd_slot};
    post_lane_s[1] <= cmd_post_lane;
    for (int stage = 2; stage <= WORD_STAGE; stage++) begin
      post_lane_s[stage] <= post_lane_s[stage - 1];
    end
  end

  // Mark the tile results of each tree operation for the reduction
  assign reduce_valid = tree_s[RESULT_STAGE];
  assign reduce_pair = pair_s[RESULT_STAGE];
  assign reduce_slot = tree_slot_s[RESULT_STAGE];

  for (genvar t = 0; t < TILES; t++) begin : g_valid
    assign tile_valid[t] = lane_count[t][(SLOTS > 1) ? reduce_slot : 1'b0] != 6'd0;
  end

  // Register the drained words of all tiles
  logic [7:0][31:0] result_word;

  always_ff @(posedge core_clk) begin
    result_word <= res_data;
  end

  // Row maximum for the tiles, from the reduction or from the row table
  always_ff @(posedge core_clk) begin
    if (rmax_reduce_s[SUM_STAGE]) begin
      rmax_data <= max_value;
    end else if (rmax_load_s[3]) begin
      rmax_data <= rmax_value_s[3];
    end
  end

  // Bias of a row, taken at the row start, at its capture and at its drain
  logic [31:0] row_bias;
  logic [31:0] capture_bias;
  logic [31:0] drain_bias;
  logic        word_request;
  logic        sum_request;

  always_ff @(posedge core_clk) begin
    if (bias_row_s[3]) begin
      row_bias <= bias_word[32 * bias_slot_s[3] +: 32];
    end
    if (bias_capture_s[3]) begin
      capture_bias <= (set_scale == SCALE_RECORD) ? row_bias : 32'd0;
    end
    if (word_request && post_first_s[WORD_STAGE]) begin
      drain_bias <= capture_bias;
    end
  end

  // Reciprocals of the block's rows, oldest first
  logic [31:0][15:0] recip_ring;
  logic              recip_load;
  logic              recip_clk;

  assign recip_load = set_recip_ring && recip_done;

  kpm_icg u_recip_gate (
    .clk         (core_clk),
    .enable      (recip_load | sum_request),
    .test_enable (test_mode),
    .gated_clk   (recip_clk)
  );

  always_ff @(posedge recip_clk) begin
    recip_ring <= {recip_load ? recip_q : recip_ring[0], recip_ring[31:1]};
  end

  // Request post-processing of four drained words or of one message sum
  logic [4:0]  state_byte;
  logic [31:0] old_state;

  assign word_request = post_s[WORD_STAGE];
  assign sum_request = message_s[SUM_STAGE];
  assign state_byte = post_lane_s[WORD_STAGE];

  for (genvar m = 0; m < HALF; m++) begin : g_old_state
    assign old_state[8*m +: 8] = read_word[m][8 * state_byte +: 8];
  end

  always_comb begin
    req_valid = word_request | sum_request;
    req_gelu = word_request & set_gelu;
    req_resid = word_request & set_resid;
    req_x = old_state;
    if (sum_request) begin
      // Put the message sum in the lane of its query memory
      for (int m = 0; m < HALF; m++) begin
        req_acc[32*m +: 32] = (set_message_memory == 2'(m)) ? {{7{sum_value[24]}}, sum_value} : 32'd0;
      end
      req_bias = 32'd0;
      req_mult = recip_ring[0];
      req_shift = 6'd23;
    end else begin
      req_acc = post_high_s[WORD_STAGE] ? {result_word[7], result_word[6], result_word[5], result_word[4]}
                                        : {result_word[3], result_word[2], result_word[1], result_word[0]};
      req_bias = post_first_s[WORD_STAGE] ? capture_bias : drain_bias;
      case (set_scale)
        SCALE_SCORE: begin
          req_mult = set_score_mult;
          req_shift = set_score_shift;
        end
        SCALE_UNIT: begin
          req_mult = 16'd1;
          req_shift = 6'd0;
        end
        default: begin
          req_mult = scale_mult;
          req_shift = scale_shift;
        end
      endcase
    end
  end

  // Follow each request to its result
  logic [POST_LAT-1:0] result_word_s;
  logic [POST_LAT-1:0] result_high_s;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      result_word_s <= '0;
    end else begin
      result_word_s <= {result_word_s[POST_LAT-2:0], word_request};
    end
  end

  always_ff @(posedge core_clk) begin
    result_high_s <= {result_high_s[POST_LAT-2:0], post_high_s[WORD_STAGE]};
  end

  logic result_for_word;
  logic result_for_sum;
  logic result_high;

  assign result_for_word = res_valid & result_word_s[POST_LAT-1];
  assign result_for_sum = res_valid & !result_word_s[POST_LAT-1];
  assign result_high = result_high_s[POST_LAT-1];

  // Assemble every memory word in the lane memory write registers: copies,
  // result bytes, message bytes and the normalisation tables
  // The third stage of the copy command is one register for each quarter
  // of each word, so that the load select is decided beside the 64
  // registers that it drives. One copy register for all eight words went
  // through about 600 ps of repeaters to the far words and missed setup
  // at the slow corner. The copies are a packed array, so that synthesis
  // keeps each of them.
  logic [TILES-1:0][3:0] word_load;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      word_load <= '0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        word_load[t] <= {4{copy_s[2] && copy_high_s[2] == (t >= HALF)}};
      end
    end
  end

  for (genvar t = 0; t < TILES; t++) begin : g_word
    localparam int M = t % HALF;
    localparam bit HIGH = t >= HALF;

    logic load;
    logic column;
    logic row;
    logic shift;
    logic word_clk;

    assign load = word_load[t][0];
    assign column = t == 0 && res_table_s[WORD_STAGE];
    assign row = t == 1 && row_table_s[SUM_STAGE];
    assign shift = (result_for_word && result_high == HIGH) || (!HIGH && result_for_sum && set_message_memory == 2'(M));

    kpm_icg u_word_gate (
      .clk         (core_clk),
      .enable      (load | column | row | shift),
      .test_enable (test_mode),
      .gated_clk   (word_clk)
    );

    logic [255:0] word;
    logic [255:0] word_other;

    always_comb begin
      if (column) begin
        word_other = result_word;
      end else if (row) begin
        word_other = {max_index, max_value[7:0], word[255:16]};
      end else begin
        word_other = {res_byte[8*M +: 8], word[255:8]};
      end
    end

    always_ff @(posedge word_clk) begin
      for (int q = 0; q < 4; q++) begin
        word[64*q +: 64] <= word_load[t][q] ? read_word[M][64*q +: 64] : word_other[64*q +: 64];
      end
    end

    assign kv_wdata[t] = word;
  end

  // Hold input beat pairs
  logic [127:0] pair_low;
  logic [127:0] pair_high;
  logic         pair_low_clk;
  logic         pair_high_clk;

  kpm_icg u_pair_low_gate (
    .clk         (core_clk),
    .enable      (pair_low_load),
    .test_enable (test_mode),
    .gated_clk   (pair_low_clk)
  );

  kpm_icg u_pair_high_gate (
    .clk         (core_clk),
    .enable      (pair_high_load),
    .test_enable (test_mode),
    .gated_clk   (pair_high_clk)
  );

  always_ff @(posedge pair_low_clk) begin
    pair_low <= in_data;
  end

  always_ff @(posedge pair_high_clk) begin
    pair_high <= in_data;
  end

  // Write the query and state memories from the assembled words, each
  // memory from the two tiles whose words it holds, or from an input pair
  for (genvar m = 0; m < HALF; m++) begin : g_write_data
    assign qm_wdata[m] = qm_high ? kv_wdata[m + HALF] : kv_wdata[m];

    always_comb begin
      case (ds_source[m])
        FROM_LOW:  ds_wdata[m] = kv_wdata[m];
        FROM_HIGH: ds_wdata[m] = kv_wdata[m + HALF];
        FROM_PAIR: ds_wdata[m] = {pair_high, pair_low};
        default:   ds_wdata[m] = kv_wdata[m];
      endcase
    end
  end

  // The ring word stays in the pair registers until its write is done
  assign wm_wdata = {pair_high, pair_low};

`ifdef VERILATOR
  // Pair hold check
  // Only Verilator reads this block. The functional constraints give the
  // paths from the pair registers to the state and weight memories' write
  // data three cycles (constraints/kpm_top.func.sdc): a pair is loaded at
  // the edge that ends the cycle of its second beat, the parser takes no
  // beat while the write is pending or one cycle after its acknowledge,
  // and the write reaches the memory through the command and drive
  // registers at the third edge after the load. This holds that no pair
  // register loads at either of the two edges before a memory samples a
  // word from the pair.
  logic [1:0] pair_loaded;
  logic       pair_sampled;
  int         pair_writes;

  always_comb begin
    pair_sampled = wm_we != 2'b00;
    for (int m = 0; m < HALF; m++) begin
      pair_sampled |= ds_we[m] && ds_source[m] == FROM_PAIR;
    end
  end

  always_ff @(posedge core_clk) begin
    pair_loaded <= {pair_loaded[0], pair_low_load | pair_high_load};
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n || test_mode) begin
      pair_writes <= 0;
    end else if (pair_sampled) begin
      assert (pair_loaded == 2'b00)
        else $error("pair hold: a memory samples a pair loaded %0s before (ds_we %b, wm_we %b)",
                    pair_loaded[0] ? "one edge" : "two edges", ds_we, wm_we);
      pair_writes <= pair_writes + 1;
    end
  end

  final begin
    $display("pair hold: %0d pair writes checked", pair_writes);
  end
`endif

  // Look up the row and column tables
  // The column slot is held here, beside the column word that it selects.
  // The sequencer loads it at candidate step 4 and reads the entry at step
  // 8 only, so the held copy, valid from step 6, selects the same entry.
  // Unheld, one cycle ran from the sequencer through this select back into
  // the sequencer and on to the reciprocal unit (runs/top_rebuild.rst).
  logic [2:0] column_slot_held;

  always_ff @(posedge core_clk) begin
    column_slot_held <= column_slot;
  end

  assign row_entry = read_word[1][16 * row_slot +: 16];
  assign column_entry = read_word[0][32 * column_slot_held +: 32];

  // Give the sequencer the column entry's row tag a cycle ahead
  // The tag is taken from the word that the column register loads at this
  // edge, so that the sequencer can register its compare with the
  // candidate row and the reciprocal start no longer runs through this
  // select in the cycle that uses it.
  logic [255:0] column_word_next;

  assign column_word_next = read_load_s2[0] || test_mode ?
    (read_qm_s2[HALF] ? qm_rdata[0] : ds_rdata[0]) : read_word[0];
  assign column_tag_next = column_word_next[32 * column_slot_held + 24 +: 8];

endmodule
