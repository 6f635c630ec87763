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
  output logic        cmd_copy,
  output logic        cmd_copy_high,
  output logic [3:0]  cmd_ds_ce,
  output logic [3:0]  cmd_ds_we,
  output logic [7:0]  cmd_ds_addr,
  output logic        cmd_ds_pair,
  output logic [3:0]  cmd_qm_ce,
  output logic [3:0]  cmd_qm_we,
  output logic [7:0]  cmd_qm_addr,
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
  output logic [1:0]  cmd_drain_low,
  output logic [1:0]  cmd_drain_high,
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
  output logic [1:0]  cmd_post_dest,
  output logic        cmd_res_shift,
  output logic        cmd_res_table,
  output logic        cmd_message,
  output logic        cmd_row_table,

  // pass settings
  output logic [8:0]  set_lane_count,
  output logic [3:0]  set_shift,
  output logic        set_gelu,
  output logic        set_resid,
  output logic        set_score_scale,
  output logic [1:0]  set_message_memory,
  output logic        set_recip_ring,

  // tables
  output logic [3:0]  row_slot,
  output logic [2:0]  column_slot,
  input  logic [15:0] row_entry,
  input  logic [31:0] column_entry,

  // reduction and reciprocal
  // Row exponent sums are positive and below 2**24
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

  // destinations, as in kpm_seq_rom and kpm_feeder
  localparam logic [1:0] TO_KV = 2'd0;
  localparam logic [1:0] TO_QM = 2'd1;
  localparam logic [1:0] TO_DS = 2'd2;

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

  // Offsets from a row start, in steps. A drained word reaches the post
  // unit 9 steps after its drain and its result 15 steps after it, and a
  // reduction result is there 12 steps after its operation.
  localparam logic [7:0] DRAIN_FIRST    = 8'd2;
  localparam logic [7:0] RESID_FIRST    = 8'd7;
  localparam logic [7:0] RESID_SECOND   = 8'd39;
  localparam logic [7:0] WRITE_FIRST    = 8'd47;
  localparam logic [7:0] SCOREMAX_PHASE = 8'd1;
  localparam logic [7:0] SOFTMAX_PHASE  = 8'd9;
  localparam logic [7:0] BYTES_FIRST    = 8'd11;
  localparam logic [7:0] BYTES_LAST     = 8'd18;
  localparam logic [7:0] RECIP_PHASE    = 8'd21;
  localparam logic [8:0] ATTN_TAIL      = 9'd130;
  localparam logic [8:0] PROJ_TAIL      = 9'd80;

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
  logic [7:0]  gap;
  logic [7:0]  bias_phase;
  logic [8:0]  rows;
  logic [8:0]  tail_end;
  logic [3:0]  blocks;
  logic [2:0]  block;

  // Counters
  logic [11:0] step;
  logic [7:0]  period_phase;
  logic [8:0]  next_row;
  logic [2:0]  hist_active;
  logic [8:0]  hist_row [3];
  logic [8:0]  age;
  logic [6:0]  feature;
  logic [5:0]  slot;
  logic [4:0]  settle_count;

  // Ring pointers, in words
  logic [9:0]  ring_read_ptr;
  logic [9:0]  ring_write_ptr;
  logic [9:0]  ring_words;

  assign ring_words = ring_write_ptr - ring_read_ptr;

  // Candidate loop registers
  logic [8:0]  cand_row;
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
  logic        copy;
  logic        copy_high;
  logic [3:0]  ds_ce;
  logic [3:0]  ds_we;
  logic [7:0]  ds_addr;
  logic        ds_pair;
  logic [3:0]  qm_ce;
  logic [3:0]  qm_we;
  logic [7:0]  qm_addr;
  logic        ring_read;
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
  logic [1:0]  drain_low;
  logic [1:0]  drain_high;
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
  logic [1:0]  post_dest;
  logic        res_shift;
  logic        res_table;
  logic        message;
  logic        row_table;

  // Row engine: offsets of the two earlier periods and their events
  logic [7:0]  mac_index;
  logic        mac_step;
  logic [8:0]  row_now;
  logic [8:0]  row_one;
  logic [8:0]  row_two;
  logic [8:0]  write_row;
  logic        write_active;
  logic        drain_one;
  logic        drain_two;
  logic [5:0]  drain_index;
  logic [8:0]  drain_row;
  logic        drain_any;
  logic        start_row;
  logic [2:0]  words_needed;
  logic [6:0]  stage_row;
  logic        to_stage;

  assign row_now = hist_row[0];
  assign row_one = hist_row[1];
  assign row_two = hist_row[2];

  // Index of the MAC at this phase, around the write gap
  assign mac_step = hist_active[0] && period_phase != gap;
  assign mac_index = (period_phase > gap) ? period_phase - 8'd1 : period_phase;

  // Drains of the row one period back, or of the row two periods back
  // when the period is 65 steps
  assign drain_one = hist_active[1] && period_phase >= DRAIN_FIRST && period_phase <= 8'd65;
  assign drain_two = hist_active[2] && !wide && period_phase == 8'd0;
  assign drain_any = drain_one | drain_two;
  assign drain_index = drain_two ? 6'd63 : 6'(period_phase - DRAIN_FIRST);
  assign drain_row = drain_two ? row_two : row_one;

  // Writes of the results two periods back at 65 steps, one back at 129
  assign write_active = wide ? hist_active[1] : hist_active[2];
  assign write_row = wide ? row_one : row_two;

  // Final score rows from 192 on wait in the state memories
  assign stage_row = write_row[6:0] - 7'd64;
  assign to_stage = write_row >= 9'd192;

  // Decide at the last phase of a period whether a row starts
  assign words_needed = (wide ? 3'd4 : 3'd2) + ((next_row[2:0] == 3'd7 && next_row != rows - 9'd1) ? 3'd1 : 3'd0);
  assign start_row = next_row < rows && (row_mode != ROW_PROJ || ring_words >= 10'(words_needed));

  // Projection row destination codes
  logic [1:0] row_dest;

  always_comb begin
    if (row_mode == ROW_MATRIX) begin
      row_dest = (drain_row >= 9'd192) ? TO_DS : TO_KV;
    end else begin
      row_dest = dest;
    end
  end

  // Step generator
  always_comb begin
    kv_read = 1'b0;
    kv_write = 2'b00;
    kv_addr = 8'd0;
    copy = 1'b0;
    copy_high = 1'b0;
    ds_ce = 4'b0000;
    ds_we = 4'b0000;
    ds_addr = 8'd0;
    ds_pair = 1'b0;
    qm_ce = 4'b0000;
    qm_we = 4'b0000;
    qm_addr = 8'd0;
    ring_read = 1'b0;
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
    drain_low = DRAIN_NONE;
    drain_high = DRAIN_NONE;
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
    post_dest = TO_KV;
    res_shift = 1'b0;
    res_table = 1'b0;
    message = 1'b0;
    row_table = 1'b0;

    case (phase)
      PREAMBLE: begin
        // Read the scale word, then the first bias word
        if (ring_words >= 10'd2 || step[0]) begin
          ring_read = 1'b1;
          weight_load = step[0] ? LOAD_BIAS : LOAD_SCALE;
        end
      end

      ROWS: begin
        // MAC of the row in this period
        if (row_mode == ROW_ATTN) begin
          if (hist_active[0] && period_phase < 8'd64) begin
            kv_read = 1'b1;
            kv_addr = KEY_ROW + period_phase;
            op = OP_MAC;
            clear = period_phase == 8'd0;
            capture = (period_phase == 8'd63) ? CAP_SCORE : CAP_NONE;
            qm_ce = 4'b0001 << block[1:0];
            qm_addr = {image, period_phase[5:0], block[2]};
            read_load = 4'b0001 << block[1:0];
            read_qm = 1'b1;
            bcast_memory = block[1:0];
            bcast_byte = row_now[4:0];
          end
        end else if (mac_step) begin
          kv_read = 1'b1;
          kv_addr = source_row + mac_index;
          op = OP_MAC;
          clear = mac_index == 8'd0;
          capture = (mac_index == period_last - 8'd1) ? CAP_DRAIN : CAP_NONE;
          if (row_mode == ROW_PROJ) begin
            bcast_weight = 1'b1;
            bcast_byte = mac_index[4:0];
            if (mac_index[4:0] == 5'd0) begin
              ring_read = 1'b1;
              weight_load = LOAD_WORD;
            end
          end else begin
            qm_ce = 4'b0001 << row_now[6:5];
            qm_addr = {1'b0, mac_index[5:0], row_now[7]};
            read_load = 4'b0001 << row_now[6:5];
            read_qm = 1'b1;
            bcast_memory = row_now[6:5];
            bcast_byte = row_now[4:0];
          end
        end

        // Bias of the row and of the next group of eight rows
        if (row_mode == ROW_PROJ && hist_active[0]) begin
          if (period_phase == 8'd4) begin
            bias_row = 1'b1;
            bias_slot = row_now[2:0];
          end
          if (period_phase == bias_phase && row_now[2:0] == 3'd7 && row_now != rows - 9'd1) begin
            ring_read = 1'b1;
            weight_load = LOAD_BIAS;
          end
        end
        if (row_mode != ROW_ATTN && hist_active[0] && period_phase == period_last) begin
          bias_capture = 1'b1;
        end

        // Softmax of the attention row one period back
        if (row_mode == ROW_ATTN && hist_active[1]) begin
          if (period_phase == SCOREMAX_PHASE) begin
            sop = SOP_SCOREMAX;
            rmax_reduce = 1'b1;
          end
          if (period_phase == SOFTMAX_PHASE) begin
            sop = SOP_SOFTMAX;
          end
          if (period_phase >= BYTES_FIRST && period_phase <= BYTES_LAST) begin
            drain_low = DRAIN_BYTES;
            drain_high = DRAIN_BYTES;
            res_shift = 1'b1;
          end
          if (period_phase == 8'd64) begin
            kv_write = 2'b11;
            kv_addr = PROB_ROW + 8'(row_one);
          end
        end

        // Drain to the post unit
        if (row_mode != ROW_ATTN && drain_any) begin
          if (drain_index[5]) begin
            drain_high = DRAIN_WORD;
          end else begin
            drain_low = DRAIN_WORD;
          end
          post = 1'b1;
          post_high = drain_index[5];
          post_first = drain_index == 6'd0;
          post_lane = drain_index[4:0];
          post_dest = row_dest;
        end

        // Old state for the residual
        if (row_mode == ROW_PROJ && dest == TO_DS && hist_active[1]) begin
          if (period_phase == RESID_FIRST || period_phase == RESID_SECOND) begin
            ds_ce = 4'b1111;
            ds_addr = {image, row_one[5:0], period_phase == RESID_SECOND};
            read_load = 4'b1111;
          end
        end

        // Write the first half of a row's words to the query or state memories
        if (row_mode != ROW_ATTN && hist_active[1] && period_phase == WRITE_FIRST) begin
          if (row_mode == ROW_MATRIX && row_one >= 9'd192) begin
            ds_we = 4'b1111;
            ds_addr = {row_one[6:0] - 7'd64, 1'b0};
          end else if (row_mode == ROW_PROJ && dest == TO_QM) begin
            qm_we = 4'b1111;
            qm_addr = {image, row_one[5:0], 1'b0};
          end else if (row_mode == ROW_PROJ && dest == TO_DS) begin
            ds_we = 4'b1111;
            ds_addr = {image, row_one[5:0], 1'b0};
          end
        end

        // Write the lane memories in the gap, or the second half elsewhere
        if (row_mode != ROW_ATTN && write_active) begin
          if (period_phase == gap) begin
            if ((row_mode == ROW_MATRIX && !to_stage) || (row_mode == ROW_PROJ && dest == TO_KV)) begin
              kv_write = 2'b11;
              kv_addr = dest_row + 8'(write_row);
            end
          end
          if (period_phase == gap + 8'd1) begin
            if (row_mode == ROW_MATRIX && to_stage) begin
              ds_we = 4'b1111;
              ds_addr = {stage_row, 1'b1};
            end else if (row_mode == ROW_PROJ && dest == TO_QM) begin
              qm_we = 4'b1111;
              qm_addr = {image, write_row[5:0], 1'b1};
            end else if (row_mode == ROW_PROJ && dest == TO_DS) begin
              ds_we = 4'b1111;
              ds_addr = {image, write_row[5:0], 1'b1};
            end
          end
        end
      end

      MESSAGE: begin
        // Load the values of one feature, then stream the block's P rows
        if (feature < 7'd64) begin
          kv_read = 1'b1;
          if (slot == 6'd0) begin
            kv_addr = VALUE_ROW + 8'(feature);
            op = OP_LOAD;
          end else begin
            kv_addr = PROB_ROW + 8'(slot - 6'd1);
            op = OP_TREE;
            message = 1'b1;
          end
        end

        // Write the messages of the feature before over its queries
        if (slot == 6'd16 && feature != 7'd0) begin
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
        // Column and row maxima of each stored score row
        if (step < 12'(count_a)) begin
          kv_read = 1'b1;
          kv_addr = step[7:0];
          op = OP_COLMAX;
          clear = step == 12'd0;
        end
        if (step < {3'd0, row_words, 4'd0}) begin
          row_table = 1'b1;
        end
        if (step >= 12'd26 && step[3:0] == 4'd10) begin
          ds_we = 4'b0010;
          ds_addr = 8'((step - 12'd26) >> 4);
        end
      end

      COLSUM: begin
        // Column exponent sums, then the column words into the table
        if (step < 12'(count_a)) begin
          kv_read = 1'b1;
          kv_addr = step[7:0];
          op = OP_COLSUM;
          clear = step == 12'd0;
          capture = (step == 12'(count_a) - 12'd1) ? CAP_COLUMN : CAP_NONE;
        end
        if (step >= 12'(count_a) + 12'd2 && step <= 12'(count_a) + 12'd33) begin
          drain_low = DRAIN_WORD;
          drain_high = DRAIN_WORD;
          res_table = 1'b1;
        end
        if (step >= 12'(count_a) + 12'd10 && step <= 12'(count_a) + 12'd41) begin
          ds_we = 4'b0001;
          ds_addr = 8'(step - 12'(count_a) - 12'd10);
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

        // Row exponent sum of a mutual maximum
        if (cand_step == 6'd8 && column_entry[31:24] == cand_row[7:0]) begin
          kv_read = 1'b1;
          kv_addr = cand_row[7:0];
          op = OP_ROWSUM;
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
      ds_pair = 1'b1;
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
      cmd_rmax_load <= 1'b0;
      cmd_rmax_reduce <= 1'b0;
      cmd_bias_row <= 1'b0;
      cmd_bias_capture <= 1'b0;
      cmd_post <= 1'b0;
      cmd_res_shift <= 1'b0;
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
      cmd_rmax_load <= rmax_load;
      cmd_rmax_reduce <= rmax_reduce;
      cmd_bias_row <= bias_row;
      cmd_bias_capture <= bias_capture;
      cmd_post <= post;
      cmd_res_shift <= res_shift;
      cmd_res_table <= res_table;
      cmd_message <= message;
      cmd_row_table <= row_table;
    end
  end

  always_ff @(posedge core_clk) begin
    cmd_kv_addr <= kv_addr;
    cmd_copy_high <= copy_high;
    cmd_ds_addr <= ds_addr;
    cmd_ds_pair <= ds_pair;
    cmd_qm_addr <= qm_addr;
    cmd_wm_bank <= ring_read ? ring_read_ptr[0] : ring_write_ptr[0];
    cmd_wm_addr <= ring_read ? ring_read_ptr[8:1] : ring_write_ptr[8:1];
    cmd_read_qm <= read_qm;
    cmd_bcast_weight <= bcast_weight;
    cmd_bcast_memory <= bcast_memory;
    cmd_bcast_byte <= bcast_byte;
    cmd_clear <= clear;
    cmd_rmax_value <= rmax_value;
    cmd_bias_slot <= bias_slot;
    cmd_post_high <= post_high;
    cmd_post_first <= post_first;
    cmd_post_lane <= post_lane;
    cmd_post_dest <= post_dest;
  end

  // Reciprocals: attention row sums to the ring, candidate sums to the loop
  always_comb begin
    recip_start = 1'b0;
    recip_x = sum_value[23:0];
    if (phase == ROWS && row_mode == ROW_ATTN && hist_active[1] && period_phase == RECIP_PHASE) begin
      recip_start = 1'b1;
    end
    if (phase == CAND && cand_step == 6'd8 && column_entry[31:24] == cand_row[7:0]) begin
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
      if (ring_read) begin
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
      MESSAGE:  phase_done = feature == 7'd64 && slot == 6'd16;
      COPY:     phase_done = step == 12'(rows) * 12'd2 + 12'd1;
      COLMAX:   phase_done = step == {3'd0, row_words, 4'd0} + 12'd10;
      COLSUM:   phase_done = step == 12'(count_a) + 12'd41;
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
      set_score_scale <= rom_kind == KIND_SCORE;
      set_recip_ring <= rom_kind == KIND_ATTN;
      block <= '0;

      // row engine shape
      case (rom_kind)
        KIND_ATTN: begin
          row_mode <= ROW_ATTN;
          period_last <= 8'd64;
          gap <= 8'd64;
          rows <= 9'd32;
          tail_end <= ATTN_TAIL;
        end
        KIND_SCORE: begin
          row_mode <= ROW_MATRIX;
          period_last <= 8'd64;
          gap <= 8'd13;
          rows <= count_a;
          tail_end <= PROJ_TAIL + 9'd65;
        end
        KIND_STAGE: begin
          row_mode <= ROW_PROJ;
          period_last <= 8'd64;
          gap <= 8'd13;
          rows <= stage_rows;
          tail_end <= PROJ_TAIL + 9'd65;
        end
        default: begin
          row_mode <= ROW_PROJ;
          period_last <= rom_wide ? 8'd128 : 8'd64;
          gap <= rom_wide ? 8'd78 : 8'd13;
          rows <= rom_tall ? 9'd128 : 9'd64;
          tail_end <= PROJ_TAIL + (rom_wide ? 9'd129 : 9'd65);
        end
      endcase

      // the bias word of the next group follows the row's last weight word
      bias_phase <= rom_wide ? 8'd99 : 8'd35;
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
  always_comb begin
    blocks = 4'((count_image + 9'd31) >> 5);
  end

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
          next_row <= next_row + 9'd1;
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
    end else if (slot == 6'd32) begin
      slot <= '0;
      feature <= feature + 7'd1;
    end else begin
      slot <= slot + 6'd1;
    end
  end

  // Candidate loop
  logic        cand_match;
  // The low half of the product is below the confidence
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] product_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign cand_match = column_entry[31:24] == cand_row[7:0];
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
      if (cand_step == 6'd20) begin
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
