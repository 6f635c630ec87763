// Pass engine

module kpm_seq_pass
  import kpm_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,

  // frame control
  input  logic        start,
  input  logic        abort,
  input  logic [8:0]  count_a,
  input  logic [8:0]  count_b,
  input  logic [15:0] attention_shifts,
  output logic        busy,
  output logic        done,

  // input words
  input  logic        ring_write_request,
  output logic        ring_write_ack,
  input  logic        ds_write_request,
  input  logic [1:0]  ds_write_memory,
  input  logic [7:0]  ds_write_addr,
  output logic        ds_write_ack,

  // step command to the feeder
  output logic        cmd_kv_read,
  output logic [1:0]  cmd_kv_write,
  output logic [7:0]  cmd_kv_addr,
  output logic        cmd_half,
  output logic        cmd_copy,
  output logic        cmd_copy_high,
  output logic [3:0]  cmd_ds_ce,
  output logic [3:0]  cmd_ds_we,
  output logic [7:0]  cmd_ds_addr,
  output logic [1:0]  cmd_ds_source,
  output logic [3:0]  cmd_qm_ce,
  output logic [3:0]  cmd_qm_we,
  output logic [7:0]  cmd_qm_addr,
  output logic        cmd_qm_high,
  output logic        cmd_wm_ce,
  output logic        cmd_wm_we,
  output logic        cmd_wm_bank,
  output logic [7:0]  cmd_wm_addr,
  output logic [3:0]  cmd_read_load,
  output logic        cmd_read_qm,
  output logic [1:0]  cmd_weight_load,
  output logic        cmd_bcast_weight,
  output logic [1:0]  cmd_bcast_memory,
  output logic [4:0]  cmd_bcast_byte,
  output logic [2:0]  cmd_op,
  output logic [1:0]  cmd_sop,
  output logic        cmd_clear,
  output logic [1:0]  cmd_capture,
  output logic        cmd_slot,
  output logic [1:0]  cmd_drain_low,
  output logic [1:0]  cmd_drain_high,
  output logic        cmd_tree,
  output logic        cmd_pair,
  output logic        cmd_rmax_load,
  output logic [15:0] cmd_rmax_value,
  output logic        cmd_rmax_reduce,
  output logic        cmd_bias_row,
  output logic [2:0]  cmd_bias_slot,
  output logic        cmd_bias_capture,
  output logic        cmd_post,
  output logic        cmd_post_high,
  output logic        cmd_post_first,
  output logic [4:0]  cmd_post_lane,
  output logic        cmd_res_table,
  output logic        cmd_message,
  output logic        cmd_row_table,

  // pass settings
  output logic [8:0]  set_lane_count,
  output logic [3:0]  set_shift,
  output logic        set_gelu,
  output logic        set_resid,
  output logic [1:0]  set_scale,
  output logic [1:0]  set_message_memory,
  output logic        set_recip_ring,

  // tables
  output logic [3:0]  row_slot,
  output logic [2:0]  column_slot,
  input  logic [15:0] row_entry,
  input  logic [31:0] column_entry,
  input  logic [7:0]  column_tag_next,

  // reduction and reciprocal; row exponent sums are positive and below 2**24
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [24:0] sum_value,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        recip_start,
  output logic [23:0] recip_x,
  input  logic [15:0] recip_q,

  // candidates
  output logic        cand_valid,
  output logic [15:0] cand_conf,
  output logic [7:0]  cand_ia,
  output logic [7:0]  cand_ib
);

  // pass kinds, as in kpm_seq_rom
  localparam logic [2:0] KIND_COPY  = 3'd0;
  localparam logic [2:0] KIND_PROJ  = 3'd1;
  localparam logic [2:0] KIND_ATTN  = 3'd2;
  localparam logic [2:0] KIND_SCORE = 3'd3;
  localparam logic [2:0] KIND_STAGE = 3'd4;
  localparam logic [2:0] KIND_NORM  = 3'd5;
  localparam logic [2:0] KIND_LOOP  = 3'd6;

  // destinations, as in kpm_seq_rom
  localparam logic [1:0] TO_KV = 2'd0;
  localparam logic [1:0] TO_QM = 2'd1;
  localparam logic [1:0] TO_DS = 2'd2;

  // post-processing scales and state memory write words, as in kpm_feeder
  localparam logic [1:0] SCALE_RECORD = 2'd0;
  localparam logic [1:0] SCALE_SCORE  = 2'd1;
  localparam logic [1:0] SCALE_UNIT   = 2'd2;
  localparam logic [1:0] FROM_LOW     = 2'd0;
  localparam logic [1:0] FROM_HIGH    = 2'd1;
  localparam logic [1:0] FROM_PAIR    = 2'd2;

  // row engine modes
  localparam logic [1:0] ROW_PROJ   = 2'd0;
  localparam logic [1:0] ROW_ATTN   = 2'd1;
  localparam logic [1:0] ROW_MATRIX = 2'd2;

  // lane memory regions
  localparam logic [7:0] KEY_ROW   = 8'd64;
  localparam logic [7:0] VALUE_ROW = 8'd128;
  localparam logic [7:0] PROB_ROW  = 8'd192;

  // weight register loads
  localparam logic [1:0] LOAD_WORD  = 2'd1;
  localparam logic [1:0] LOAD_BIAS  = 2'd2;
  localparam logic [1:0] LOAD_SCALE = 2'd3;

  // A half row of the row engine is one slot of one output row: C MACs and
  // one gap step without a lane memory read. The lane memory write of an
  // earlier row falls in the gap.
  localparam logic [7:0] GAP_PHASE = 8'd62;

  // Events of a projection or score matrix half row, in phases of the
  // period after it. A drained word reaches the post unit 9 steps after its
  // drain and its result 15 steps after it. A reduction result is there 12
  // steps after the slot 1 operation of its pair.
  localparam logic [7:0] DRAIN_PHASE   = 8'd2;
  localparam logic [7:0] RESID_LOW     = 8'd7;
  localparam logic [7:0] RESID_HIGH    = 8'd23;
  localparam logic [7:0] WRITE_LOW     = 8'd58;
  localparam logic [7:0] WRITE_HIGH    = 8'd60;

  // Softmax of an attention row after its slot 1 half, in phases of the
  // period after it (p) and of the one after that (q)
  localparam logic [7:0] SCOREMAX_PHASE = 8'd2;
  localparam logic [7:0] SOFTMAX_LOW    = 8'd11;
  localparam logic [7:0] BYTES_LOW      = 8'd13;
  localparam logic [7:0] SOFTMAX_HIGH   = 8'd45;
  localparam logic [7:0] BYTES_HIGH     = 8'd47;
  localparam logic [7:0] RECIP_PHASE    = 8'd57;

  // Steps between phases, so that the settings change only after every
  // command of the phase before has reached its unit
  localparam logic [4:0] SETTLE_STEPS = 5'd24;
  localparam logic [8:0] ABORT_STEPS  = 9'd400;

  typedef enum logic [3:0] {
    IDLE,
    BEGIN,
    PREAMBLE,
    ROWS,
    MESSAGE,
    COPY,
    COLMAX,
    COLSUM,
    CAND,
    SETTLE,
    FINISH,
    FLUSH
  } phase_t;

  phase_t      phase;
  phase_t      after_settle;

  // Pass list
  logic [5:0]  pass_index;
  logic        layer_high;
  logic [2:0]  rom_kind;
  logic        rom_image;
  logic        rom_other;
  logic        rom_wide;
  logic        rom_tall;
  logic [1:0]  rom_dest;
  logic        rom_gelu;
  logic        rom_resid;
  logic [7:0]  rom_source_row;
  logic [7:0]  rom_dest_row;

  kpm_seq_rom u_rom (
    .index      (pass_index),
    .kind       (rom_kind),
    .image      (rom_image),
    .other      (rom_other),
    .wide       (rom_wide),
    .tall       (rom_tall),
    .dest       (rom_dest),
    .gelu       (rom_gelu),
    .resid      (rom_resid),
    .source_row (rom_source_row),
    .dest_row   (rom_dest_row)
  );

  // Pass registers
  logic [2:0]  kind;
  logic        image;
  logic        other;
  logic        wide;
  logic [1:0]  dest;
  logic [7:0]  source_row;
  logic [7:0]  dest_row;
  logic [1:0]  row_mode;
  logic [7:0]  period_last;
  logic [7:0]  bias_phase;
  logic [9:0]  rows;
  logic [8:0]  tail_end;
  logic [3:0]  blocks;
  logic [2:0]  block;

  // Counters
  logic [11:0] step;
  logic [7:0]  period_phase;
  logic [9:0]  next_row;
  logic [2:0]  hist_active;
  logic [9:0]  hist_row [3];
  logic [8:0]  age;
  logic [6:0]  feature;
  logic [6:0]  slot;
  logic        norm_half;
  logic [4:0]  settle_count;

  // Ring pointers, in words
  logic [9:0]  ring_read_ptr;
  logic [9:0]  ring_write_ptr;
  logic [9:0]  ring_words;

  assign ring_words = ring_write_ptr - ring_read_ptr;

  // Candidate loop registers
  logic [8:0]  cand_row;
  logic        cand_match;
  logic [5:0]  cand_step;
  logic [7:0]  cand_rmax;
  logic [7:0]  cand_rarg;
  logic [23:0] cand_rsum;
  logic [15:0] recip_column;
  logic [15:0] recip_row;
  logic [23:0] product_low;
  logic [23:0] product_high;

  // Sizes of the frame
  logic [8:0]  count_image;
  logic [8:0]  stage_rows;
  logic [4:0]  row_words;

  assign count_image = image ? count_b : count_a;
  assign stage_rows = (count_a > 9'd192) ? count_a - 9'd192 : 9'd0;
  assign row_words = 5'((count_a + 9'd15) >> 4);

  // Step fields, computed for the command register
  logic        kv_read;
  logic [1:0]  kv_write;
  logic [7:0]  kv_addr;
  logic        half;
  logic        copy;
  logic        copy_high;
  logic [3:0]  ds_ce;
  logic [3:0]  ds_we;
  logic [7:0]  ds_addr;
  logic [1:0]  ds_source;
  logic [3:0]  qm_ce;
  logic [3:0]  qm_we;
  logic [7:0]  qm_addr;
  logic        qm_high;
  logic        ring_read;
  logic        ring_next;
  logic [8:0]  ring_addr;
  logic [1:0]  weight_load;
  logic [3:0]  read_load;
  logic        read_qm;
  logic        bcast_weight;
  logic [1:0]  bcast_memory;
  logic [4:0]  bcast_byte;
  logic [2:0]  op;
  logic [1:0]  sop;
  logic        clear;
  logic [1:0]  capture;
  logic        tile_slot;
  logic [1:0]  drain_low;
  logic [1:0]  drain_high;
  logic        tree;
  logic        pair;
  logic        rmax_load;
  logic [15:0] rmax_value;
  logic        rmax_reduce;
  logic        bias_row;
  logic [2:0]  bias_slot;
  logic        bias_capture;
  logic        post;
  logic        post_high;
  logic        post_first;
  logic [4:0]  post_lane;
  logic        res_table;
  logic        message;
  logic        row_table;

  // Row engine. Half row h is slot h[0] of output row h / 2, and the events
  // of earlier half rows come from the history of the last three periods.
  logic [7:0]  mac_index;
  logic        mac_step;
  logic [9:0]  half_now;
  logic [9:0]  half_one;
  logic [5:0]  half_two;
  logic [8:0]  row_now;
  logic [8:0]  row_one;
  logic [7:0]  drain_index;
  logic        drain_any;
  logic        start_row;
  logic [2:0]  words_needed;
  logic [6:0]  stage_one;

  assign half_now = hist_row[0];
  assign half_one = hist_row[1];
  assign half_two = hist_row[2][5:0];
  assign row_now = half_now[9:1];
  assign row_one = half_one[9:1];

  // Index of the MAC at this phase, around the write gap
  assign mac_step = hist_active[0] && period_phase != GAP_PHASE;
  assign mac_index = (period_phase > GAP_PHASE) ? period_phase - 8'd1 : period_phase;

  // Drains of the half row one period back
  assign drain_index = period_phase - DRAIN_PHASE;
  assign drain_any = hist_active[1] && period_phase >= DRAIN_PHASE && drain_index < 8'd32;

  // Final score rows from 192 on wait in the state memories
  assign stage_one = row_one[6:0] - 7'd64;

  // Decide at the last phase of a period whether a half row starts. Its
  // weight words stay in the ring until the slot 1 half has read them.
  assign words_needed = (wide ? 3'd4 : 3'd2) + ((next_row[3:1] == 3'd7 && next_row[9:1] != rows[9:1] - 9'd1) ? 3'd1 : 3'd0);
  assign start_row = next_row < rows && (row_mode != ROW_PROJ || ring_words >= 10'(words_needed));

  // Attention drains: slot 0 one period after the slot 1 half, slot 1
  // across the end of that period and the start of the next
  logic        attn_drain;
  logic [5:0]  attn_index;

  always_comb begin
    attn_drain = 1'b0;
    attn_index = 6'd0;
    if (hist_active[1] && half_one[0] && period_phase >= BYTES_LOW && period_phase < BYTES_LOW + 8'd32) begin
      attn_drain = 1'b1;
      attn_index = {1'b0, 5'(period_phase - BYTES_LOW)};
    end else if (hist_active[1] && half_one[0] && period_phase >= BYTES_HIGH) begin
      attn_drain = 1'b1;
      attn_index = {1'b1, 5'(period_phase - BYTES_HIGH)};
    end else if (hist_active[2] && half_two[0] && period_phase < BYTES_HIGH + 8'd32 - 8'd65) begin
      attn_drain = 1'b1;
      attn_index = {1'b1, 5'(period_phase + 8'd65 - BYTES_HIGH)};
    end
  end

  // Step generator
  always_comb begin
    kv_read = 1'b0;
    kv_write = 2'b00;
    kv_addr = 8'd0;
    half = 1'b0;
    copy = 1'b0;
    copy_high = 1'b0;
    ds_ce = 4'b0000;
    ds_we = 4'b0000;
    ds_addr = 8'd0;
    ds_source = FROM_LOW;
    qm_ce = 4'b0000;
    qm_we = 4'b0000;
    qm_addr = 8'd0;
    qm_high = 1'b0;
    ring_read = 1'b0;
    ring_next = 1'b0;
    ring_addr = ring_read_ptr[8:0];
    weight_load = 2'd0;
    read_load = 4'b0000;
    read_qm = 1'b0;
    bcast_weight = 1'b0;
    bcast_memory = 2'd0;
    bcast_byte = 5'd0;
    op = OP_NOP;
    sop = SOP_NOP;
    clear = 1'b0;
    capture = CAP_NONE;
    tile_slot = 1'b0;
    drain_low = DRAIN_NONE;
    drain_high = DRAIN_NONE;
    tree = 1'b0;
    pair = 1'b0;
    rmax_load = 1'b0;
    rmax_value = 16'd0;
    rmax_reduce = 1'b0;
    bias_row = 1'b0;
    bias_slot = 3'd0;
    bias_capture = 1'b0;
    post = 1'b0;
    post_high = 1'b0;
    post_first = 1'b0;
    post_lane = 5'd0;
    res_table = 1'b0;
    message = 1'b0;
    row_table = 1'b0;

    case (phase)
      PREAMBLE: begin
        // Read the scale word, then the first bias word
        if (ring_words >= 10'd2 || step[0]) begin
          ring_read = 1'b1;
          ring_next = 1'b1;
          weight_load = step[0] ? LOAD_BIAS : LOAD_SCALE;
        end
      end

      ROWS: begin
        // MAC of the half row in this period, on its half of each lane row
        if (mac_step) begin
          kv_read = 1'b1;
          kv_addr = source_row + mac_index;
          half = half_now[0];
          tile_slot = half_now[0];
          op = OP_MAC;
          clear = mac_index == 8'd0;
          if (mac_index == period_last - 8'd1) begin
            capture = (row_mode == ROW_ATTN) ? CAP_SCORE : CAP_DRAIN;
          end
          if (row_mode == ROW_PROJ) begin
            // the slot 1 half reads the row's weight words for the last time
            bcast_weight = 1'b1;
            bcast_byte = mac_index[4:0];
            if (mac_index[4:0] == 5'd0) begin
              ring_read = 1'b1;
              ring_next = half_now[0];
              ring_addr = half_now[0] ? ring_read_ptr[8:0] : ring_read_ptr[8:0] + 9'(mac_index[6:5]);
              weight_load = LOAD_WORD;
            end
          end else if (row_mode == ROW_ATTN) begin
            qm_ce = 4'b0001 << block[1:0];
            qm_addr = {image, mac_index[5:0], block[2]};
            read_load = 4'b0001 << block[1:0];
            read_qm = 1'b1;
            bcast_memory = block[1:0];
            bcast_byte = row_now[4:0];
          end else begin
            qm_ce = 4'b0001 << row_now[6:5];
            qm_addr = {1'b0, mac_index[5:0], row_now[7]};
            read_load = 4'b0001 << row_now[6:5];
            read_qm = 1'b1;
            bcast_memory = row_now[6:5];
            bcast_byte = row_now[4:0];
          end
        end

        // Bias of the row, and the next group's bias word after the slot 1
        // half of the group's last row
        if (row_mode == ROW_PROJ && hist_active[0]) begin
          if (period_phase == 8'd4) begin
            bias_row = 1'b1;
            bias_slot = row_now[2:0];
          end
          if (period_phase == bias_phase && half_now[3:0] == 4'hf && row_now != rows[9:1] - 9'd1) begin
            ring_read = 1'b1;
            ring_next = 1'b1;
            weight_load = LOAD_BIAS;
          end
        end
        if (hist_active[0] && period_phase == period_last) begin
          bias_capture = 1'b1;
        end

        // Projection and score matrix drains, four values a step
        if (row_mode != ROW_ATTN && drain_any) begin
          if (drain_index[4]) begin
            drain_high = DRAIN_WORD;
          end else begin
            drain_low = DRAIN_WORD;
          end
          post = 1'b1;
          post_high = drain_index[4];
          post_first = drain_index == 8'd0;
          post_lane = {half_one[0], drain_index[3:0]};
        end

        // Old state for the residual, low tiles first
        if (row_mode == ROW_PROJ && dest == TO_DS && hist_active[1]) begin
          if (period_phase == RESID_LOW || period_phase == RESID_HIGH) begin
            ds_ce = 4'b1111;
            ds_addr = {image, row_one[5:0], period_phase == RESID_HIGH};
            read_load = 4'b1111;
          end
        end

        // Write a finished output row, after its slot 1 half
        if (row_mode != ROW_ATTN && hist_active[1] && half_one[0]) begin
          if (period_phase == GAP_PHASE && (dest == TO_KV && (row_mode == ROW_PROJ || row_one < 9'd192))) begin
            kv_write = 2'b11;
            kv_addr = dest_row + row_one[7:0];
          end
          if (period_phase == WRITE_LOW || period_phase == WRITE_HIGH) begin
            ds_source = (period_phase == WRITE_HIGH) ? FROM_HIGH : FROM_LOW;
            qm_high = period_phase == WRITE_HIGH;
            if (row_mode == ROW_MATRIX && row_one >= 9'd192) begin
              ds_we = 4'b1111;
              ds_addr = {stage_one, period_phase == WRITE_HIGH};
            end else if (row_mode == ROW_PROJ && dest == TO_QM) begin
              qm_we = 4'b1111;
              qm_addr = {image, row_one[5:0], period_phase == WRITE_HIGH};
            end else if (row_mode == ROW_PROJ && dest == TO_DS) begin
              ds_we = 4'b1111;
              ds_addr = {image, row_one[5:0], period_phase == WRITE_HIGH};
            end
          end
        end

        // Softmax of an attention row, one period after its slot 1 half
        if (row_mode == ROW_ATTN && hist_active[1] && half_one[0]) begin
          if (period_phase == SCOREMAX_PHASE || period_phase == SCOREMAX_PHASE + 8'd1) begin
            sop = SOP_SCOREMAX;
            tile_slot = period_phase != SCOREMAX_PHASE;
            tree = 1'b1;
            pair = tile_slot;
            rmax_reduce = tile_slot;
          end
          if (period_phase == SOFTMAX_LOW || period_phase == SOFTMAX_HIGH) begin
            sop = SOP_SOFTMAX;
            tile_slot = period_phase == SOFTMAX_HIGH;
            tree = 1'b1;
            pair = tile_slot;
          end
        end

        // Probability bytes, slot 0 then slot 1, through the post unit
        if (row_mode == ROW_ATTN && attn_drain) begin
          if (attn_index[4]) begin
            drain_high = DRAIN_WORD;
          end else begin
            drain_low = DRAIN_WORD;
          end
          post = 1'b1;
          post_high = attn_index[4];
          post_first = attn_index[4:0] == 5'd0;
          post_lane = {attn_index[5], attn_index[3:0]};
        end

        // Write the probability row two periods after its slot 1 half
        if (row_mode == ROW_ATTN && hist_active[2] && half_two[0] && period_phase == GAP_PHASE) begin
          kv_write = 2'b11;
          kv_addr = dest_row + {3'd0, half_two[5:1]};
        end
      end

      MESSAGE: begin
        // Load both slots of one feature's values, then stream the block's
        // P rows a slot a step
        if (feature < 7'd64) begin
          kv_read = 1'b1;
          half = slot[0];
          tile_slot = slot[0];
          if (slot < 7'd2) begin
            kv_addr = VALUE_ROW + 8'(feature);
            op = OP_LOAD;
          end else begin
            kv_addr = PROB_ROW + 8'((slot - 7'd2) >> 1);
            op = OP_TREE;
            tree = 1'b1;
            pair = slot[0];
            message = slot[0];
          end
        end

        // Write the messages of the feature before over its queries
        if (slot == 7'd16 && feature != 7'd0) begin
          qm_we = 4'b0001 << block[1:0];
          qm_addr = {image, 6'(feature - 7'd1), block[2]};
        end
      end

      COPY: begin
        // Read half a row a step, write it two steps later
        if (step < 12'(rows) * 12'd2) begin
          if (other) begin
            qm_ce = 4'b1111;
            qm_addr = (kind == KIND_STAGE) ? step[7:0] : {image, step[6:0]};
          end else begin
            ds_ce = 4'b1111;
            ds_addr = (kind == KIND_STAGE) ? step[7:0] : {image, step[6:0]};
          end
          read_load = 4'b1111;
          read_qm = other;
          copy = 1'b1;
          copy_high = step[0];
        end
        if (step >= 12'd2) begin
          kv_write = step[0] ? 2'b10 : 2'b01;
          kv_addr = dest_row + 8'((step - 12'd2) >> 1);
        end
      end

      COLMAX: begin
        // Column and row maxima of each stored score row, slot 0 then 1
        if (step[11:1] < 11'(count_a)) begin
          kv_read = 1'b1;
          kv_addr = step[8:1];
          half = step[0];
          tile_slot = step[0];
          op = OP_COLMAX;
          clear = step < 12'd2;
          tree = 1'b1;
          pair = step[0];
        end
        if (step[0] && step < {2'd0, row_words, 5'd0}) begin
          row_table = 1'b1;
        end
        if (step >= 12'd42 && step[4:0] == 5'd10) begin
          ds_we = 4'b0010;
          ds_addr = 8'((step - 12'd42) >> 5);
          ds_source = FROM_LOW;
        end
      end

      COLSUM: begin
        // Column exponent sums of one slot, then its column words
        if (step < 12'(count_a)) begin
          kv_read = 1'b1;
          kv_addr = step[7:0];
          half = norm_half;
          tile_slot = norm_half;
          op = OP_COLSUM;
          clear = step == 12'd0;
          capture = (step == 12'(count_a) - 12'd1) ? CAP_COLUMN : CAP_NONE;
        end
        if (step >= 12'(count_a) + 12'd2 && step <= 12'(count_a) + 12'd17) begin
          drain_low = DRAIN_WORD;
          drain_high = DRAIN_WORD;
          res_table = 1'b1;
        end
        if (step >= 12'(count_a) + 12'd10 && step <= 12'(count_a) + 12'd25) begin
          ds_we = 4'b0001;
          ds_addr = {3'd0, norm_half, 4'(step - 12'(count_a) - 12'd10)};
          ds_source = FROM_LOW;
        end
      end

      CAND: begin
        // Row table word, then the column word of the row maximum
        if (cand_step == 6'd0 && cand_row < count_a) begin
          ds_ce = 4'b0010;
          ds_addr = 8'(cand_row >> 4);
          read_load = 4'b0010;
        end
        if (cand_step == 6'd4) begin
          ds_ce = 4'b0001;
          ds_addr = {3'd0, row_entry[12:8]};
          read_load = 4'b0001;
        end

        // Row exponent sum of a mutual maximum, both slots
        if ((cand_step == 6'd8 && cand_match) || cand_step == 6'd9) begin
          kv_read = 1'b1;
          kv_addr = cand_row[7:0];
          half = cand_step[0];
          tile_slot = cand_step[0];
          op = OP_ROWSUM;
          tree = 1'b1;
          pair = cand_step[0];
          rmax_load = 1'b1;
          rmax_value = {{8{cand_rmax[7]}}, cand_rmax};
        end
      end

      default: begin
      end
    endcase

    // Words from the input, when no pass uses the port
    ring_write_ack = ring_write_request && !ring_read && ring_words < 10'd512;
    ds_write_ack = ds_write_request && phase == IDLE;
    if (ds_write_ack) begin
      ds_we = 4'b0001 << ds_write_memory;
      ds_addr = ds_write_addr;
      ds_source = FROM_PAIR;
    end
  end

  // Register the step command
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cmd_kv_read <= 1'b0;
      cmd_kv_write <= 2'b00;
      cmd_copy <= 1'b0;
      cmd_ds_ce <= 4'b0000;
      cmd_ds_we <= 4'b0000;
      cmd_qm_ce <= 4'b0000;
      cmd_qm_we <= 4'b0000;
      cmd_wm_ce <= 1'b0;
      cmd_wm_we <= 1'b0;
      cmd_read_load <= 4'b0000;
      cmd_weight_load <= 2'd0;
      cmd_op <= OP_NOP;
      cmd_sop <= SOP_NOP;
      cmd_capture <= CAP_NONE;
      cmd_drain_low <= DRAIN_NONE;
      cmd_drain_high <= DRAIN_NONE;
      cmd_tree <= 1'b0;
      cmd_rmax_load <= 1'b0;
      cmd_rmax_reduce <= 1'b0;
      cmd_bias_row <= 1'b0;
      cmd_bias_capture <= 1'b0;
      cmd_post <= 1'b0;
      cmd_res_table <= 1'b0;
      cmd_message <= 1'b0;
      cmd_row_table <= 1'b0;
    end else begin
      cmd_kv_read <= kv_read;
      cmd_kv_write <= kv_write;
      cmd_copy <= copy;
      cmd_ds_ce <= ds_ce;
      cmd_ds_we <= ds_we;
      cmd_qm_ce <= qm_ce;
      cmd_qm_we <= qm_we;
      cmd_wm_ce <= ring_read | ring_write_ack;
      cmd_wm_we <= ring_write_ack;
      cmd_read_load <= read_load;
      cmd_weight_load <= weight_load;
      cmd_op <= op;
      cmd_sop <= sop;
      cmd_capture <= capture;
      cmd_drain_low <= drain_low;
      cmd_drain_high <= drain_high;
      cmd_tree <= tree;
      cmd_rmax_load <= rmax_load;
      cmd_rmax_reduce <= rmax_reduce;
      cmd_bias_row <= bias_row;
      cmd_bias_capture <= bias_capture;
      cmd_post <= post;
      cmd_res_table <= res_table;
      cmd_message <= message;
      cmd_row_table <= row_table;
    end
  end

  always_ff @(posedge core_clk) begin
    cmd_kv_addr <= kv_addr;
    cmd_half <= half;
    cmd_copy_high <= copy_high;
    cmd_ds_addr <= ds_addr;
    cmd_ds_source <= ds_source;
    cmd_qm_addr <= qm_addr;
    cmd_qm_high <= qm_high;
    cmd_wm_bank <= ring_read ? ring_addr[0] : ring_write_ptr[0];
    cmd_wm_addr <= ring_read ? ring_addr[8:1] : ring_write_ptr[8:1];
    cmd_read_qm <= read_qm;
    cmd_bcast_weight <= bcast_weight;
    cmd_bcast_memory <= bcast_memory;
    cmd_bcast_byte <= bcast_byte;
    cmd_clear <= clear;
    cmd_slot <= tile_slot;
    cmd_pair <= pair;
    cmd_rmax_value <= rmax_value;
    cmd_bias_slot <= bias_slot;
    cmd_post_high <= post_high;
    cmd_post_first <= post_first;
    cmd_post_lane <= post_lane;
  end

  // Reciprocals: attention row sums to the ring, candidate sums to the loop
  always_comb begin
    recip_start = 1'b0;
    recip_x = sum_value[23:0];
    if (phase == ROWS && row_mode == ROW_ATTN && hist_active[1] && half_one[0] && period_phase == RECIP_PHASE) begin
      recip_start = 1'b1;
    end
    if (phase == CAND && cand_step == 6'd8 && cand_match) begin
      recip_start = 1'b1;
      recip_x = column_entry[23:0];
    end
    if (phase == CAND && cand_step == 6'd25) begin
      recip_start = 1'b1;
      recip_x = cand_rsum;
    end
  end

  assign row_slot = cand_row[3:0];
  assign column_slot = cand_rarg[7:5];

  // Ring pointers
  always_ff @(posedge core_clk) begin
    if (!rst_n || start) begin
      ring_read_ptr <= '0;
      ring_write_ptr <= '0;
    end else begin
      if (ring_read && ring_next) begin
        ring_read_ptr <= ring_read_ptr + 10'd1;
      end
      if (ring_write_ack) begin
        ring_write_ptr <= ring_write_ptr + 10'd1;
      end
    end
  end

  // Phase control
  logic phase_done;

  always_comb begin
    phase_done = 1'b0;
    case (phase)
      PREAMBLE: phase_done = step[0];
      ROWS:     phase_done = next_row == rows && !start_row && age >= tail_end;
      MESSAGE:  phase_done = feature == 7'd64 && slot == 7'd16;
      COPY:     phase_done = step == 12'(rows) * 12'd2 + 12'd1;
      COLMAX:   phase_done = step == {2'd0, row_words, 5'd0} + 12'd10;
      COLSUM:   phase_done = norm_half && step == 12'(count_a) + 12'd25;
      CAND:     phase_done = cand_row == count_a && cand_step == 6'd2;
      default:  phase_done = 1'b0;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      after_settle <= IDLE;
      pass_index <= '0;
      layer_high <= 1'b0;
      step <= '0;
      settle_count <= '0;
      norm_half <= 1'b0;
    end else if (abort && phase != IDLE) begin
      phase <= FLUSH;
      step <= '0;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= BEGIN;
            pass_index <= '0;
            layer_high <= 1'b0;
          end
        end

        BEGIN: begin
          step <= '0;
          norm_half <= 1'b0;
          case (rom_kind)
            KIND_COPY: phase <= COPY;
            KIND_PROJ: phase <= PREAMBLE;
            KIND_ATTN: phase <= ROWS;
            KIND_SCORE: phase <= ROWS;
            KIND_STAGE: begin
              if (stage_rows == 9'd0) begin
                phase <= SETTLE;
              end else begin
                phase <= COPY;
              end
            end
            KIND_NORM: phase <= COLMAX;
            KIND_LOOP: begin
              phase <= BEGIN;
              pass_index <= layer_high ? pass_index + 6'd1 : 6'd0;
              layer_high <= 1'b1;
            end
            default: phase <= FINISH;
          endcase
          after_settle <= BEGIN;
          if (rom_kind != KIND_LOOP) begin
            pass_index <= pass_index + 6'd1;
          end
        end

        SETTLE: begin
          settle_count <= settle_count + 5'd1;
          if (settle_count == SETTLE_STEPS) begin
            phase <= after_settle;
            settle_count <= '0;
            step <= '0;
          end
        end

        FINISH: begin
          phase <= IDLE;
        end

        FLUSH: begin
          step <= step + 12'd1;
          if (step == 12'(ABORT_STEPS)) begin
            phase <= IDLE;
          end
        end

        default: begin
          if (phase != PREAMBLE || ring_words >= 10'd2 || step[0]) begin
            step <= step + 12'd1;
          end

          // The column sums take one slot after the other
          if (phase == COLSUM && !norm_half && step == 12'(count_a) + 12'd25) begin
            norm_half <= 1'b1;
            step <= '0;
          end

          if (phase_done) begin
            step <= '0;
            phase <= SETTLE;
            case (phase)
              PREAMBLE: begin
                phase <= ROWS;
              end
              ROWS: begin
                if (kind == KIND_ATTN) begin
                  after_settle <= MESSAGE;
                end else begin
                  after_settle <= BEGIN;
                end
              end
              MESSAGE: begin
                if (4'(block) + 4'd1 == blocks) begin
                  after_settle <= BEGIN;
                end else begin
                  after_settle <= ROWS;
                end
              end
              COLMAX: begin
                after_settle <= COLSUM;
              end
              COLSUM: begin
                after_settle <= CAND;
              end
              CAND: begin
                phase <= FINISH;
              end
              default: begin
                after_settle <= BEGIN;
              end
            endcase
          end
        end
      endcase
    end
  end

  // Pass registers, taken from the list at the start of each pass
  always_ff @(posedge core_clk) begin
    if (phase == BEGIN) begin
      kind <= rom_kind;
      image <= rom_image;
      other <= rom_other;
      wide <= rom_wide;
      dest <= rom_dest;
      source_row <= rom_source_row;
      dest_row <= rom_dest_row;
      set_gelu <= rom_gelu;
      set_resid <= rom_resid;
      set_recip_ring <= rom_kind == KIND_ATTN;
      block <= '0;
      if (rom_kind == KIND_SCORE) begin
        set_scale <= SCALE_SCORE;
      end else if (rom_kind == KIND_ATTN) begin
        set_scale <= SCALE_UNIT;
      end else begin
        set_scale <= SCALE_RECORD;
      end

      // row engine shape, in half rows
      case (rom_kind)
        KIND_ATTN: begin
          row_mode <= ROW_ATTN;
          period_last <= 8'd64;
          rows <= 10'd64;
          source_row <= KEY_ROW;
          dest_row <= PROB_ROW;
          tail_end <= 9'd130 + 9'(GAP_PHASE) + 9'd1;
        end
        KIND_SCORE: begin
          row_mode <= ROW_MATRIX;
          period_last <= 8'd64;
          rows <= {count_a, 1'b0};
          tail_end <= 9'd65 + 9'(GAP_PHASE) + 9'd1;
        end
        KIND_STAGE: begin
          row_mode <= ROW_PROJ;
          period_last <= 8'd64;
          rows <= {1'b0, stage_rows};
          tail_end <= 9'd65 + 9'(GAP_PHASE) + 9'd1;
        end
        KIND_COPY: begin
          row_mode <= ROW_PROJ;
          period_last <= 8'd64;
          rows <= 10'd64;
          tail_end <= 9'd65 + 9'(GAP_PHASE) + 9'd1;
        end
        default: begin
          row_mode <= ROW_PROJ;
          period_last <= rom_wide ? 8'd128 : 8'd64;
          rows <= rom_tall ? 10'd256 : 10'd128;
          tail_end <= (rom_wide ? 9'd129 : 9'd65) + 9'(GAP_PHASE) + 9'd1;
        end
      endcase

      // the bias word of the next group follows the row's last weight word
      bias_phase <= rom_wide ? 8'd99 : 8'd34;
    end else if (phase == SETTLE && settle_count == SETTLE_STEPS && after_settle == ROWS) begin
      block <= block + 3'd1;
    end
  end

  // Valid lanes, score shift and message memory of the pass
  always_ff @(posedge core_clk) begin
    if (phase == BEGIN) begin
      case (rom_kind)
        KIND_ATTN: begin
          set_lane_count <= rom_other ? count_b : count_a;
          set_shift <= attention_shifts[4 * {layer_high, pass_index >= 6'd16} +: 4];
        end
        KIND_NORM: begin
          set_lane_count <= count_b;
          set_shift <= 4'd0;
        end
        default: begin
          set_lane_count <= 9'd256;
          set_shift <= 4'd0;
        end
      endcase
    end
  end

  assign set_message_memory = block[1:0];

  // Blocks of 32 queries in an attention pass
  assign blocks = 4'((count_image + 9'd31) >> 5);

  // Row engine counters
  always_ff @(posedge core_clk) begin
    if (phase != ROWS) begin
      period_phase <= period_last;
      next_row <= '0;
      hist_active <= '0;
      age <= 9'd511;
    end else begin
      if (period_phase == period_last) begin
        period_phase <= 8'd0;
        hist_active <= {hist_active[1:0], start_row};
        if (start_row) begin
          next_row <= next_row + 10'd1;
          age <= '0;
        end else if (age != 9'd511) begin
          age <= age + 9'd1;
        end
      end else begin
        period_phase <= period_phase + 8'd1;
        if (age != 9'd511) begin
          age <= age + 9'd1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (phase == ROWS && period_phase == period_last) begin
      hist_row[0] <= next_row;
      hist_row[1] <= hist_row[0];
      hist_row[2] <= hist_row[1];
    end
  end

  // Message counters
  always_ff @(posedge core_clk) begin
    if (phase != MESSAGE) begin
      feature <= '0;
      slot <= '0;
    end else if (slot == 7'd65) begin
      slot <= '0;
      feature <= feature + 7'd1;
    end else begin
      slot <= slot + 7'd1;
    end
  end

  // Candidate loop

  // The low half of the product is below the confidence
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] product_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  // Compare the column entry's row tag a cycle early
  // The entry is read at step 8 only. Its tag comes from the feeder one
  // cycle ahead, and the candidate row does not change at the edge that
  // ends step 7, so the registered compare equals the compare of the entry
  // at step 8 (asserted in the top testbench).
  always_ff @(posedge core_clk) begin
    cand_match <= column_tag_next == cand_row[7:0];
  end

  // Check the early compare against the entry
  always_ff @(posedge core_clk) begin
    if (phase == CAND && cand_step == 6'd8) begin
      assert (cand_match == (column_entry[31:24] == cand_row[7:0]))
        else $error("candidate row %0d: early compare %b disagrees with column entry %h",
                    cand_row, cand_match, column_entry);
    end
  end
  assign product_sum = {8'd0, product_low} + {product_high, 8'd0};

  always_ff @(posedge core_clk) begin
    if (phase != CAND) begin
      cand_row <= '0;
      cand_step <= '0;
    end else if (cand_row == count_a) begin
      cand_step <= cand_step + 6'd1;
    end else if ((cand_step == 6'd8 && !cand_match) || cand_step == 6'd45) begin
      cand_step <= '0;
      cand_row <= cand_row + 9'd1;
    end else begin
      cand_step <= cand_step + 6'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (phase == CAND) begin
      if (cand_step == 6'd4) begin
        cand_rmax <= row_entry[7:0];
        cand_rarg <= row_entry[15:8];
      end
      if (cand_step == 6'd21) begin
        cand_rsum <= sum_value[23:0];
      end
      if (cand_step == 6'd25) begin
        recip_column <= recip_q;
      end
      if (cand_step == 6'd42) begin
        recip_row <= recip_q;
      end
      if (cand_step == 6'd43) begin
        product_low <= recip_row * recip_column[7:0];
      end
      if (cand_step == 6'd44) begin
        product_high <= recip_row * recip_column[15:8];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
    end else begin
      cand_valid <= phase == CAND && cand_step == 6'd45;
    end
  end

  always_ff @(posedge core_clk) begin
    if (phase == CAND && cand_step == 6'd45) begin
      cand_conf <= product_sum[31:16];
      cand_ia <= cand_row[7:0];
      cand_ib <= cand_rarg;
    end
  end

  assign busy = phase != IDLE;
  assign done = phase == FINISH;

endmodule
