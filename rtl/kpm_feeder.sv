// Memory feeder

module kpm_feeder
  import kpm_pkg::*;
#(
  parameter int LANES = 32
) (
  input  logic                      core_clk,
  input  logic                      rst_n,

  // step command, one cycle after the sequencer's step
  input  logic                      cmd_kv_read,
  input  logic [1:0]                cmd_kv_write,
  input  logic [7:0]                cmd_kv_addr,
  input  logic                      cmd_copy,
  input  logic                      cmd_copy_high,
  input  logic [3:0]                cmd_ds_ce,
  input  logic [3:0]                cmd_ds_we,
  input  logic [7:0]                cmd_ds_addr,
  input  logic                      cmd_ds_pair,
  input  logic [3:0]                cmd_qm_ce,
  input  logic [3:0]                cmd_qm_we,
  input  logic [7:0]                cmd_qm_addr,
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
  input  logic [1:0]                cmd_drain_low,
  input  logic [1:0]                cmd_drain_high,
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
  input  logic [1:0]                cmd_post_dest,
  input  logic                      cmd_res_shift,
  input  logic                      cmd_res_table,
  input  logic                      cmd_message,
  input  logic                      cmd_row_table,

  // pass settings, steady while a pass runs
  input  logic [8:0]                set_lane_count,
  input  logic [3:0]                set_shift,
  input  logic                      set_gelu,
  input  logic                      set_resid,
  input  logic                      set_score_scale,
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
  output logic [7:0][1:0]           ctrl_drain,
  output logic [15:0]               rmax_data,
  input  logic [7:0][31:0]          res_data,
  output logic [7:0]                tile_valid,

  // reduction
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

  // result destinations
  localparam logic [1:0] DEST_KV = 2'd0;
  localparam logic [1:0] DEST_QM = 2'd1;
  localparam logic [1:0] DEST_DS = 2'd2;

  // Delays from the command register. A field applied at the edge that ends
  // cycle E+k of step E is taken from stage k-1.
  localparam int WORD_STAGE = 8;
  localparam int SUM_STAGE = 11;

  // Stage 1: kv command one cycle behind the other memories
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
    qm_addr <= cmd_qm_addr;
    wm_addr <= cmd_wm_addr;
  end

  // Carry the read-side fields to the data
  logic [3:0] read_load_s1;
  logic [3:0] read_load_s2;
  logic       read_qm_s1;
  logic       read_qm_s2;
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

  always_ff @(posedge core_clk) begin
    read_qm_s1 <= cmd_read_qm;
    read_qm_s2 <= read_qm_s1;
    weight_bank_s1 <= cmd_wm_bank;
    weight_bank_s2 <= weight_bank_s1;
  end

  // Register the state and query words
  logic [3:0][255:0] read_word;

  for (genvar m = 0; m < HALF; m++) begin : g_read
    always_ff @(posedge core_clk) begin
      if (read_load_s2[m]) begin
        read_word[m] <= read_qm_s2 ? qm_rdata[m] : ds_rdata[m];
      end
    end
  end

  // Register the weight words
  logic [255:0] weight_rdata;
  logic [255:0] weight_word;
  logic [255:0] bias_word;
  logic [15:0]  scale_mult;
  logic [5:0]   scale_shift;

  assign weight_rdata = weight_bank_s2 ? wm_rdata[1] : wm_rdata[0];

  always_ff @(posedge core_clk) begin
    if (weight_load_s2 == 2'd1) begin
      weight_word <= weight_rdata;
    end
    if (weight_load_s2 == 2'd2) begin
      bias_word <= weight_rdata;
    end
    if (weight_load_s2 == 2'd3) begin
      scale_mult <= weight_rdata[15:0];
      scale_shift <= weight_rdata[21:16];
    end
  end

  // Carry the lane-side fields to the tile edge
  logic [2:0] op_s [1:3];
  logic [1:0] sop_s [1:3];
  logic       clear_s [1:3];
  logic [1:0] capture_s [1:3];
  logic [1:0] drain_low_s [1:3];
  logic [1:0] drain_high_s [1:3];
  logic       bcast_weight_s [1:3];
  logic [1:0] bcast_memory_s [1:3];
  logic [4:0] bcast_byte_s [1:3];
  logic       copy_s [1:3];
  logic       copy_high_s [1:3];
  logic       rmax_load_s [1:3];
  logic [15:0] rmax_value_s [1:3];
  logic       bias_row_s [1:3];
  logic [2:0] bias_slot_s [1:3];
  logic       bias_capture_s [1:3];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 3; stage++) begin
        op_s[stage] <= OP_NOP;
        sop_s[stage] <= SOP_NOP;
        capture_s[stage] <= CAP_NONE;
        drain_low_s[stage] <= DRAIN_NONE;
        drain_high_s[stage] <= DRAIN_NONE;
        copy_s[stage] <= 1'b0;
        rmax_load_s[stage] <= 1'b0;
        bias_row_s[stage] <= 1'b0;
        bias_capture_s[stage] <= 1'b0;
      end
    end else begin
      op_s[1] <= cmd_op;
      sop_s[1] <= cmd_sop;
      capture_s[1] <= cmd_capture;
      drain_low_s[1] <= cmd_drain_low;
      drain_high_s[1] <= cmd_drain_high;
      copy_s[1] <= cmd_copy;
      rmax_load_s[1] <= cmd_rmax_load;
      bias_row_s[1] <= cmd_bias_row;
      bias_capture_s[1] <= cmd_bias_capture;
      for (int stage = 2; stage <= 3; stage++) begin
        op_s[stage] <= op_s[stage - 1];
        sop_s[stage] <= sop_s[stage - 1];
        capture_s[stage] <= capture_s[stage - 1];
        drain_low_s[stage] <= drain_low_s[stage - 1];
        drain_high_s[stage] <= drain_high_s[stage - 1];
        copy_s[stage] <= copy_s[stage - 1];
        rmax_load_s[stage] <= rmax_load_s[stage - 1];
        bias_row_s[stage] <= bias_row_s[stage - 1];
        bias_capture_s[stage] <= bias_capture_s[stage - 1];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    clear_s[1] <= cmd_clear;
    bcast_weight_s[1] <= cmd_bcast_weight;
    bcast_memory_s[1] <= cmd_bcast_memory;
    bcast_byte_s[1] <= cmd_bcast_byte;
    copy_high_s[1] <= cmd_copy_high;
    rmax_value_s[1] <= cmd_rmax_value;
    bias_slot_s[1] <= cmd_bias_slot;
    for (int stage = 2; stage <= 3; stage++) begin
      clear_s[stage] <= clear_s[stage - 1];
      bcast_weight_s[stage] <= bcast_weight_s[stage - 1];
      bcast_memory_s[stage] <= bcast_memory_s[stage - 1];
      bcast_byte_s[stage] <= bcast_byte_s[stage - 1];
      copy_high_s[stage] <= copy_high_s[stage - 1];
      rmax_value_s[stage] <= rmax_value_s[stage - 1];
      bias_slot_s[stage] <= bias_slot_s[stage - 1];
    end
  end

  // Register the lane rows every cycle
  logic [7:0][255:0] lane_row;

  always_ff @(posedge core_clk) begin
    lane_row <= kv_rdata;
  end

  for (genvar t = 0; t < TILES; t++) begin : g_lane_data
    assign lane_data[t] = lane_row[t][8*LANES-1:0];
  end

  // Select the broadcast byte
  logic [255:0] bcast_word;

  assign bcast_word = bcast_weight_s[3] ? weight_word : read_word[bcast_memory_s[3]];

  always_ff @(posedge core_clk) begin
    bcast_data <= bcast_word[8 * bcast_byte_s[3] +: 8];
  end

  // Count the valid lanes of each tile
  logic [7:0][5:0] lane_count;

  for (genvar t = 0; t < TILES; t++) begin : g_count
    localparam logic [8:0] FIRST = 9'(LANES * t);

    always_comb begin
      if (set_lane_count <= FIRST) begin
        lane_count[t] = 6'd0;
      end else if (set_lane_count >= FIRST + 9'(LANES)) begin
        lane_count[t] = 6'(LANES);
      end else begin
        lane_count[t] = 6'(set_lane_count - FIRST);
      end
    end

    assign tile_valid[t] = lane_count[t] != 6'd0;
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

  always_ff @(posedge core_clk) begin
    for (int t = 0; t < TILES; t++) begin
      ctrl_clear[t] <= clear_s[3];
      ctrl_shift[t] <= set_shift;
      ctrl_count[t] <= lane_count[t];
    end
  end

  // Carry the result-side fields from the command register
  logic [SUM_STAGE:1]  post_s;
  logic [SUM_STAGE:1]  post_high_s;
  logic [SUM_STAGE:1]  post_first_s;
  logic [4:0]          post_lane_s [1:WORD_STAGE];
  logic [1:0]          post_dest_s [1:WORD_STAGE];
  logic [WORD_STAGE:1] res_shift_s;
  logic [WORD_STAGE:1] res_table_s;
  logic [SUM_STAGE:1]  message_s;
  logic [SUM_STAGE:1]  row_table_s;
  logic [SUM_STAGE:1]  rmax_reduce_s;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      post_s <= '0;
      res_shift_s <= '0;
      res_table_s <= '0;
      message_s <= '0;
      row_table_s <= '0;
      rmax_reduce_s <= '0;
    end else begin
      post_s <= {post_s[SUM_STAGE-1:1], cmd_post};
      res_shift_s <= {res_shift_s[WORD_STAGE-1:1], cmd_res_shift};
      res_table_s <= {res_table_s[WORD_STAGE-1:1], cmd_res_table};
      message_s <= {message_s[SUM_STAGE-1:1], cmd_message};
      row_table_s <= {row_table_s[SUM_STAGE-1:1], cmd_row_table};
      rmax_reduce_s <= {rmax_reduce_s[SUM_STAGE-1:1], cmd_rmax_reduce};
    end
  end

  always_ff @(posedge core_clk) begin
    post_high_s <= {post_high_s[SUM_STAGE-1:1], cmd_post_high};
    post_first_s <= {post_first_s[SUM_STAGE-1:1], cmd_post_first};
    post_lane_s[1] <= cmd_post_lane;
    post_dest_s[1] <= cmd_post_dest;
    for (int stage = 2; stage <= WORD_STAGE; stage++) begin
      post_lane_s[stage] <= post_lane_s[stage - 1];
      post_dest_s[stage] <= post_dest_s[stage - 1];
    end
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
      capture_bias <= set_score_scale ? 32'd0 : row_bias;
    end
    if (word_request && post_first_s[WORD_STAGE]) begin
      drain_bias <= capture_bias;
    end
  end

  // Reciprocals of the block's rows, oldest first
  logic [31:0][15:0] recip_ring;

  always_ff @(posedge core_clk) begin
    if (set_recip_ring && recip_done) begin
      recip_ring <= {recip_q, recip_ring[31:1]};
    end else if (sum_request) begin
      recip_ring <= {recip_ring[0], recip_ring[31:1]};
    end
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
      req_acc = {96'd0, {7{sum_value[24]}}, sum_value};
      req_bias = 32'd0;
      req_mult = recip_ring[0];
      req_shift = 6'd23;
    end else begin
      req_acc = post_high_s[WORD_STAGE] ? {result_word[7], result_word[6], result_word[5], result_word[4]}
                                        : {result_word[3], result_word[2], result_word[1], result_word[0]};
      req_bias = post_first_s[WORD_STAGE] ? capture_bias : drain_bias;
      req_mult = set_score_scale ? set_score_mult : scale_mult;
      req_shift = set_score_scale ? set_score_shift : scale_shift;
    end
  end

  // Follow each request to its result
  localparam int POST_DELAY = POST_LAT;

  logic [POST_DELAY-1:0] result_word_s;
  logic [POST_DELAY-1:0] result_high_s;
  logic [1:0]            result_dest_s [POST_DELAY];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      result_word_s <= '0;
    end else begin
      result_word_s <= {result_word_s[POST_DELAY-2:0], word_request};
    end
  end

  always_ff @(posedge core_clk) begin
    result_high_s <= {result_high_s[POST_DELAY-2:0], post_high_s[WORD_STAGE]};
    result_dest_s[0] <= post_dest_s[WORD_STAGE];
    for (int stage = 1; stage < POST_DELAY; stage++) begin
      result_dest_s[stage] <= result_dest_s[stage - 1];
    end
  end

  logic       result_for_word;
  logic       result_for_sum;
  logic       result_high;
  logic [1:0] result_dest;

  assign result_for_word = res_valid & result_word_s[POST_DELAY-1];
  assign result_for_sum = res_valid & !result_word_s[POST_DELAY-1];
  assign result_high = result_high_s[POST_DELAY-1];
  assign result_dest = result_dest_s[POST_DELAY-1];

  // Assemble the lane memory words
  for (genvar t = 0; t < TILES; t++) begin : g_kv_word
    localparam int M = t % HALF;
    localparam bit HIGH = t >= HALF;

    always_ff @(posedge core_clk) begin
      if (copy_s[3] && copy_high_s[3] == HIGH) begin
        kv_wdata[t] <= read_word[M];
      end else if (res_shift_s[WORD_STAGE]) begin
        kv_wdata[t] <= {result_word[t], kv_wdata[t][255:32]};
      end else if (result_for_word && result_dest == DEST_KV && result_high == HIGH) begin
        kv_wdata[t] <= {res_byte[8*M +: 8], kv_wdata[t][255:8]};
      end
    end
  end

  // Assemble the query memory words
  for (genvar m = 0; m < HALF; m++) begin : g_qm_word
    always_ff @(posedge core_clk) begin
      if (result_for_word && result_dest == DEST_QM) begin
        qm_wdata[m] <= {res_byte[8*m +: 8], qm_wdata[m][255:8]};
      end else if (result_for_sum && set_message_memory == 2'(m)) begin
        qm_wdata[m] <= {res_byte[7:0], qm_wdata[m][255:8]};
      end
    end
  end

  // Assemble the state memory words
  logic [127:0] pair_low;
  logic [127:0] pair_high;

  always_ff @(posedge core_clk) begin
    if (pair_low_load) begin
      pair_low <= in_data;
    end
    if (pair_high_load) begin
      pair_high <= in_data;
    end
  end

  for (genvar m = 0; m < HALF; m++) begin : g_ds_word
    always_ff @(posedge core_clk) begin
      if (cmd_ds_pair && cmd_ds_we[m]) begin
        ds_wdata[m] <= {pair_high, pair_low};
      end else if (m == 0 && res_table_s[WORD_STAGE]) begin
        ds_wdata[m] <= result_word;
      end else if (m == 1 && row_table_s[SUM_STAGE]) begin
        ds_wdata[m] <= {max_index, max_value[7:0], ds_wdata[m][255:16]};
      end else if (result_for_word && result_dest == DEST_DS) begin
        ds_wdata[m] <= {res_byte[8*m +: 8], ds_wdata[m][255:8]};
      end
    end
  end

  // The ring word stays in the pair registers until its write is done
  assign wm_wdata = {pair_high, pair_low};

  // Look up the row and column tables
  assign row_entry = read_word[1][16 * row_slot +: 16];
  assign column_entry = read_word[0][32 * column_slot +: 32];

endmodule
