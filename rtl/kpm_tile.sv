// Matcher tile

module kpm_tile
  import kpm_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic               core_clk,
  input  logic               rst_n,
  input  logic [8*LANES-1:0] lane_data,
  input  logic [7:0]         bcast_data,
  input  logic [2:0]         ctrl_op,
  input  logic [1:0]         ctrl_sop,
  input  logic               ctrl_clear,
  input  logic [1:0]         ctrl_capture,
  input  logic [3:0]         ctrl_shift,
  input  logic [5:0]         ctrl_count,
  input  logic               ctrl_slot,
  input  logic [1:0]         ctrl_drain,
  input  logic [15:0]        rmax_data,
  output logic [15:0]        red_max,
  output logic [4:0]         red_idx,
  output logic [21:0]        red_sum,
  output logic [31:0]        res_data,
  output logic               res_valid,
  // Scan chains are stitched after placement, so the RTL leaves these open.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic               scan_en,
  input  logic [3:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               test_mode,
  output logic [3:0]         scan_out
);

  localparam int GROUPS = LANES / 8;
  localparam int SLOTS  = 32 / LANES;
  localparam int LEVELS = $clog2(GROUPS);

  assign scan_out = '0;

  // Register the tile inputs
  logic [8*LANES-1:0] lane_s1;
  logic [7:0]         bcast_s1;
  logic [15:0]        rmax_s1;
  logic [2:0]         op_s1;
  logic [1:0]         sop_s1;
  logic               clear_s1;
  logic [1:0]         capture_s1;
  logic [3:0]         shift_s1;
  logic [5:0]         count_s1;
  logic               slot_s1;
  logic [1:0]         drain_s1;

  always_ff @(posedge core_clk) begin
    lane_s1  <= lane_data;
    bcast_s1 <= bcast_data;
    rmax_s1  <= rmax_data;
    clear_s1 <= ctrl_clear;
    shift_s1 <= ctrl_shift;
    count_s1 <= ctrl_count;
    slot_s1  <= (SLOTS > 1) && ctrl_slot;
  end

  // Only the operation codes take the reset. Everything behind them runs
  // empty within four cycles of reset.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      op_s1      <= OP_NOP;
      sop_s1     <= SOP_NOP;
      capture_s1 <= CAP_NONE;
      drain_s1   <= DRAIN_NONE;
    end else begin
      op_s1      <= ctrl_op;
      sop_s1     <= ctrl_sop;
      capture_s1 <= ctrl_capture;
      drain_s1   <= ctrl_drain;
    end
  end

  // Decode the lane operand selects
  logic use_bcast_s1;
  logic colsum_s1;
  logic softmax_s1;

  assign use_bcast_s1 = op_s1 == OP_MAC;
  assign colsum_s1    = op_s1 == OP_COLSUM;
  assign softmax_s1   = sop_s1 == SOP_SOFTMAX;

  // Count rows of the column maximum, stepping after the last slot
  logic [7:0] row_next;
  logic [7:0] row_s1;
  logic       last_slot_s1;

  assign row_s1       = (clear_s1 && !slot_s1) ? 8'd0 : row_next;
  assign last_slot_s1 = slot_s1 == 1'(SLOTS - 1);

  always_ff @(posedge core_clk) begin
    if (op_s1 == OP_COLMAX) begin
      row_next <= last_slot_s1 ? row_s1 + 8'd1 : row_s1;
    end
  end

  // Stage 2 group registers
  logic [GROUPS-1:0][7:0]  bcast_s2;
  logic [GROUPS-1:0][15:0] rmax_s2;
  logic [GROUPS-1:0][7:0]  row_s2;
  logic [GROUPS-1:0][5:0]  count_s2;
  logic [GROUPS-1:0]       colsum_s2;
  logic [GROUPS-1:0]       softmax_s2;
  logic [GROUPS-1:0][SLOTS-1:0] load_s2;
  logic [GROUPS-1:0]       colmax_s2;
  logic [GROUPS-1:0]       clear_s2;
  logic [GROUPS-1:0]       term_exponent_s2;
  logic [GROUPS-1:0]       term_byte_s2;
  logic [GROUPS-1:0]       term_score_s2;
  logic [GROUPS-1:0]       accumulate_s2;
  logic [GROUPS-1:0]       drain_shift_s2;
  logic [GROUPS-1:0]       drain_bytes_s2;

  // Every group of eight lanes takes its own copy of the broadcast byte and
  // the controls, so that no net reaches all lanes in one cycle. One block
  // for each copy and the attribute stop synthesis from merging them.
  for (genvar g = 0; g < GROUPS; g++) begin : g_stage2
    (* keep *)
    always_ff @(posedge core_clk) begin
      bcast_s2[g]         <= bcast_s1;
      rmax_s2[g]          <= rmax_s1;
      row_s2[g]           <= row_s1;
      count_s2[g]         <= count_s1;
      colsum_s2[g]        <= colsum_s1;
      softmax_s2[g]       <= softmax_s1;
      for (int slot = 0; slot < SLOTS; slot++) begin
        load_s2[g][slot] <= (op_s1 == OP_LOAD) && (slot_s1 == 1'(slot));
      end
      colmax_s2[g]        <= op_s1 == OP_COLMAX;
      clear_s2[g]         <= clear_s1;
      term_exponent_s2[g] <= (op_s1 == OP_ROWSUM) || softmax_s1;
      term_byte_s2[g]     <= op_s1 == OP_COLMAX;
      term_score_s2[g]    <= sop_s1 == SOP_SCOREMAX;
      accumulate_s2[g]    <= use_bcast_s1 || colsum_s1;
      drain_shift_s2[g]   <= (drain_s1 == DRAIN_WORD) || (drain_s1 == DRAIN_BYTES);
      drain_bytes_s2[g]   <= drain_s1 == DRAIN_BYTES;
    end
  end

  // Stage 3 accumulate controls
  logic [GROUPS-1:0] accumulate_s3;
  logic [GROUPS-1:0] addend_signed_s3;
  logic [GROUPS-1:0] drain_probability_s3;
  logic [GROUPS-1:0] term_unsigned_s3;

  always_ff @(posedge core_clk) begin
    accumulate_s3        <= accumulate_s2;
    addend_signed_s3     <= ~colsum_s2;
    drain_probability_s3 <= softmax_s2;
    term_unsigned_s3     <= term_exponent_s2;
  end

  // Delay the capture controls to stage 4
  logic       capture_score_s2;
  logic       capture_drain_s2;
  logic       capture_column_s2;
  logic       capture_slot_s2;
  logic [3:0] shift_s2;
  logic       capture_score_s3;
  logic       capture_drain_s3;
  logic       capture_column_s3;
  logic       capture_slot_s3;
  logic [3:0] shift_s3;

  always_ff @(posedge core_clk) begin
    capture_score_s2  <= capture_s1 == CAP_SCORE;
    capture_drain_s2  <= capture_s1 == CAP_DRAIN;
    capture_column_s2 <= capture_s1 == CAP_COLUMN;
    capture_slot_s2   <= slot_s1;
    shift_s2          <= shift_s1;
    capture_score_s3  <= capture_score_s2;
    capture_drain_s3  <= capture_drain_s2;
    capture_column_s3 <= capture_column_s2;
    capture_slot_s3   <= capture_slot_s2;
    shift_s3          <= shift_s2;
  end

  logic [GROUPS-1:0][SLOTS-1:0] capture_score_s4;
  logic [GROUPS-1:0]            capture_drain_s4;
  logic [GROUPS-1:0]            capture_column_s4;
  logic [GROUPS-1:0]            capture_slot_s4;
  logic [GROUPS-1:0][3:0]       shift_s4;

  for (genvar g = 0; g < GROUPS; g++) begin : g_stage4
    (* keep *)
    always_ff @(posedge core_clk) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        capture_score_s4[g][slot] <= capture_score_s3 && (capture_slot_s3 == 1'(slot));
      end
      capture_drain_s4[g]  <= capture_drain_s3;
      capture_column_s4[g] <= capture_column_s3;
      capture_slot_s4[g]   <= capture_slot_s3;
      shift_s4[g]          <= shift_s3;
    end
  end

  // Gate the lane registers by group
  logic [GROUPS-1:0]            acc_clk;
  logic [GROUPS-1:0][SLOTS-1:0] held_clk;
  logic [GROUPS-1:0][SLOTS-1:0] score_clk;
  logic [GROUPS-1:0]            drain_clk;
  logic [GROUPS-1:0]            drain_enable;

  assign drain_enable = drain_shift_s2 | drain_probability_s3 | capture_drain_s4 | capture_column_s4;

  for (genvar g = 0; g < GROUPS; g++) begin : g_gate
    kpm_icg u_acc_gate (
      .clk        (core_clk),
      .enable     (accumulate_s3[g]),
      .test_enable(test_mode),
      .gated_clk  (acc_clk[g])
    );

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      kpm_icg u_held_gate (
        .clk        (core_clk),
        .enable     (load_s2[g][slot]),
        .test_enable(test_mode),
        .gated_clk  (held_clk[g][slot])
      );

      kpm_icg u_score_gate (
        .clk        (core_clk),
        .enable     (capture_score_s4[g][slot]),
        .test_enable(test_mode),
        .gated_clk  (score_clk[g][slot])
      );
    end

    kpm_icg u_drain_gate (
      .clk        (core_clk),
      .enable     (drain_enable[g]),
      .test_enable(test_mode),
      .gated_clk  (drain_clk[g])
    );
  end

  // Lanes
  logic [15:0] term  [LANES];
  logic [31:0] drain [LANES + 4];

  for (genvar k = LANES; k < LANES + 4; k++) begin : g_drain_end
    assign drain[k] = '0;
  end

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    localparam int G = k / 8;

    kpm_lane #(
      .INDEX(k),
      .SLOTS(SLOTS)
    ) u_lane (
      .clk              (core_clk),
      .acc_clk          (acc_clk[G]),
      .held_clk         (held_clk[G]),
      .score_clk        (score_clk[G]),
      .drain_clk        (drain_clk[G]),
      .lane_byte        (lane_s1[8*k +: 8]),
      .slot_next        (slot_s1),
      .use_bcast_next   (use_bcast_s1),
      .colsum_next      (colsum_s1),
      .softmax_next     (softmax_s1),
      .bcast            (bcast_s2[G]),
      .rmax             (rmax_s2[G]),
      .row              (row_s2[G]),
      .count            (count_s2[G]),
      .colmax           (colmax_s2[G]),
      .clear            (clear_s2[G]),
      .term_exponent    (term_exponent_s2[G]),
      .term_byte        (term_byte_s2[G]),
      .term_score       (term_score_s2[G]),
      .drain_bytes      (drain_bytes_s2[G]),
      .addend_signed    (addend_signed_s3[G]),
      .drain_probability(drain_probability_s3[G]),
      .drain_acc        (capture_drain_s4[G]),
      .drain_column     (capture_column_s4[G]),
      .capture_slot     (capture_slot_s4[G]),
      .score_shift      (shift_s4[G]),
      .shift_in_one     (drain[k + 1]),
      .shift_in_four    (drain[k + 4]),
      .drain            (drain[k]),
      .term             (term[k])
    );
  end

  // Reduce each group of eight lanes
  logic signed [15:0] group_max [GROUPS][8];
  logic [2:0]         group_idx [GROUPS][8];
  logic signed [19:0] group_sum [GROUPS][8];
  logic signed [15:0] partial_max_s4 [GROUPS];
  logic [2:0]         partial_idx_s4 [GROUPS];
  logic signed [19:0] partial_sum_s4 [GROUPS];

  // Reduce in place, pairing neighbours, with the lower lane on the left so
  // that a tie keeps the lower lane.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int i = 0; i < 8; i++) begin
        group_max[g][i] = term[8*g + i];
        group_idx[g][i] = 3'(i);
        group_sum[g][i] = 20'(signed'({!term_unsigned_s3[g] && term[8*g + i][15], term[8*g + i]}));
      end

      for (int level = 0; level < 3; level++) begin
        for (int i = 0; i < 4; i++) begin
          if (i < (4 >> level)) begin
            if (group_max[g][2*i + 1] > group_max[g][2*i]) begin
              group_max[g][i] = group_max[g][2*i + 1];
              group_idx[g][i] = group_idx[g][2*i + 1];
            end else begin
              group_max[g][i] = group_max[g][2*i];
              group_idx[g][i] = group_idx[g][2*i];
            end
            group_sum[g][i] = group_sum[g][2*i] + group_sum[g][2*i + 1];
          end
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      partial_max_s4[g] <= group_max[g][0];
      partial_idx_s4[g] <= group_idx[g][0];
      partial_sum_s4[g] <= group_sum[g][0];
    end
  end

  // Reduce the groups
  logic signed [15:0] tile_max [GROUPS];
  logic [4:0]         tile_idx [GROUPS];
  logic signed [21:0] tile_sum [GROUPS];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      tile_max[g] = partial_max_s4[g];
      tile_idx[g] = {2'(g), partial_idx_s4[g]};
      tile_sum[g] = 22'(partial_sum_s4[g]);
    end

    for (int level = 0; level < LEVELS; level++) begin
      for (int i = 0; i < GROUPS / 2; i++) begin
        if (i < (GROUPS >> (level + 1))) begin
          if (tile_max[2*i + 1] > tile_max[2*i]) begin
            tile_max[i] = tile_max[2*i + 1];
            tile_idx[i] = tile_idx[2*i + 1];
          end else begin
            tile_max[i] = tile_max[2*i];
            tile_idx[i] = tile_idx[2*i];
          end
          tile_sum[i] = tile_sum[2*i] + tile_sum[2*i + 1];
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    red_max <= tile_max[0];
    red_idx <= tile_idx[0];
    red_sum <= tile_sum[0];
  end

  // Drain to the result port
  always_ff @(posedge core_clk) begin
    res_valid <= drain_shift_s2[0];
    if (drain_bytes_s2[0]) begin
      res_data <= {drain[3][7:0], drain[2][7:0], drain[1][7:0], drain[0][7:0]};
    end else begin
      res_data <= drain[0];
    end
  end

endmodule
