// Sequencer

module kpm_seq
  import kpm_pkg::*;
(
  input  logic          core_clk,
  input  logic          rst_n,

  // input stream
  input  logic [127:0]  in_data,
  input  logic          in_last,
  input  logic          in_valid,
  output logic          in_ready,

  // output stream
  output logic [63:0]   out_data,
  output logic          out_last,
  output logic          out_valid,
  input  logic          out_ready,

  // step command to the feeder
  output logic          cmd_kv_read,
  output logic [1:0]    cmd_kv_write,
  output logic [7:0]    cmd_kv_addr,
  output logic          cmd_half,
  output logic          cmd_copy,
  output logic          cmd_copy_high,
  output logic [3:0]    cmd_ds_ce,
  output logic [3:0]    cmd_ds_we,
  output logic [7:0]    cmd_ds_addr,
  output logic [1:0]    cmd_ds_source,
  output logic [3:0]    cmd_qm_ce,
  output logic [3:0]    cmd_qm_we,
  output logic [7:0]    cmd_qm_addr,
  output logic          cmd_qm_high,
  output logic          cmd_wm_ce,
  output logic          cmd_wm_we,
  output logic          cmd_wm_bank,
  output logic [7:0]    cmd_wm_addr,
  output logic [3:0]    cmd_read_load,
  output logic          cmd_read_qm,
  output logic [1:0]    cmd_weight_load,
  output logic          cmd_bcast_weight,
  output logic [1:0]    cmd_bcast_memory,
  output logic [4:0]    cmd_bcast_byte,
  output logic [2:0]    cmd_op,
  output logic [1:0]    cmd_sop,
  output logic          cmd_clear,
  output logic [1:0]    cmd_capture,
  output logic          cmd_slot,
  output logic [1:0]    cmd_drain_low,
  output logic [1:0]    cmd_drain_high,
  output logic          cmd_tree,
  output logic          cmd_pair,
  output logic          cmd_rmax_load,
  output logic [15:0]   cmd_rmax_value,
  output logic          cmd_rmax_reduce,
  output logic          cmd_bias_row,
  output logic [2:0]    cmd_bias_slot,
  output logic          cmd_bias_capture,
  output logic          cmd_post,
  output logic          cmd_post_high,
  output logic          cmd_post_first,
  output logic [4:0]    cmd_post_lane,
  output logic          cmd_res_table,
  output logic          cmd_message,
  output logic          cmd_row_table,

  // pass settings
  output logic [8:0]    set_lane_count,
  output logic [3:0]    set_shift,
  output logic          set_gelu,
  output logic          set_resid,
  output logic [1:0]    set_scale,
  output logic [1:0]    set_message_memory,
  output logic          set_recip_ring,
  output logic [15:0]   set_score_mult,
  output logic [5:0]    set_score_shift,

  // input beat pairs
  output logic          pair_low_load,
  output logic          pair_high_load,

  // tables
  output logic [3:0]    row_slot,
  output logic [2:0]    column_slot,
  input  logic [15:0]   row_entry,
  input  logic [31:0]   column_entry,
  input  logic [7:0]    column_tag_next,

  // reduction and reciprocal
  input  logic [24:0]   sum_value,
  output logic          recip_start,
  output logic [23:0]   recip_x,
  input  logic [15:0]   recip_q,

  // match selector
  output logic          match_clear,
  output logic          cand_valid,
  output logic [15:0]   cand_conf,
  output logic [7:0]    cand_ia,
  output logic [7:0]    cand_ib,
  output logic          match_drain,
  input  logic          match_valid,
  input  logic [31:0]   match_data,
  output logic          match_ready,
  input  logic          match_done
);

  logic        ring_write_request;
  logic        ring_write_ack;
  logic        ds_write_request;
  logic [1:0]  ds_write_memory;
  logic [7:0]  ds_write_addr;
  logic        ds_write_ack;
  logic [8:0]  count_a;
  logic [8:0]  count_b;
  logic [15:0] attention_shifts;
  logic        engine_start;
  logic        engine_abort;
  logic        engine_busy;
  logic        engine_done;
  logic        status_request;
  logic        status_matches;
  logic [7:0]  status_flags;
  logic [8:0]  status_count_a;
  logic [8:0]  status_count_b;
  logic        status_sent;

  // Packets, configuration and frames
  kpm_seq_parser u_parser (
    .core_clk           (core_clk),
    .rst_n              (rst_n),
    .in_data            (in_data),
    .in_last            (in_last),
    .in_valid           (in_valid),
    .in_ready           (in_ready),
    .pair_low_load      (pair_low_load),
    .pair_high_load     (pair_high_load),
    .ring_write_request (ring_write_request),
    .ring_write_ack     (ring_write_ack),
    .ds_write_request   (ds_write_request),
    .ds_write_memory    (ds_write_memory),
    .ds_write_addr      (ds_write_addr),
    .ds_write_ack       (ds_write_ack),
    .count_a            (count_a),
    .count_b            (count_b),
    .attention_shifts   (attention_shifts),
    .score_mult         (set_score_mult),
    .score_shift        (set_score_shift),
    .engine_start       (engine_start),
    .engine_abort       (engine_abort),
    .engine_busy        (engine_busy),
    .engine_done        (engine_done),
    .status_request     (status_request),
    .status_matches     (status_matches),
    .status_flags       (status_flags),
    .status_count_a     (status_count_a),
    .status_count_b     (status_count_b),
    .status_sent        (status_sent)
  );

  // Passes
  kpm_seq_pass u_pass (
    .core_clk           (core_clk),
    .rst_n              (rst_n),
    .start              (engine_start),
    .abort              (engine_abort),
    .count_a            (count_a),
    .count_b            (count_b),
    .attention_shifts   (attention_shifts),
    .busy               (engine_busy),
    .done               (engine_done),
    .ring_write_request (ring_write_request),
    .ring_write_ack     (ring_write_ack),
    .ds_write_request   (ds_write_request),
    .ds_write_memory    (ds_write_memory),
    .ds_write_addr      (ds_write_addr),
    .ds_write_ack       (ds_write_ack),
    .cmd_kv_read        (cmd_kv_read),
    .cmd_kv_write       (cmd_kv_write),
    .cmd_kv_addr        (cmd_kv_addr),
    .cmd_half           (cmd_half),
    .cmd_copy           (cmd_copy),
    .cmd_copy_high      (cmd_copy_high),
    .cmd_ds_ce          (cmd_ds_ce),
    .cmd_ds_we          (cmd_ds_we),
    .cmd_ds_addr        (cmd_ds_addr),
    .cmd_ds_source      (cmd_ds_source),
    .cmd_qm_ce          (cmd_qm_ce),
    .cmd_qm_we          (cmd_qm_we),
    .cmd_qm_addr        (cmd_qm_addr),
    .cmd_qm_high        (cmd_qm_high),
    .cmd_wm_ce          (cmd_wm_ce),
    .cmd_wm_we          (cmd_wm_we),
    .cmd_wm_bank        (cmd_wm_bank),
    .cmd_wm_addr        (cmd_wm_addr),
    .cmd_read_load      (cmd_read_load),
    .cmd_read_qm        (cmd_read_qm),
    .cmd_weight_load    (cmd_weight_load),
    .cmd_bcast_weight   (cmd_bcast_weight),
    .cmd_bcast_memory   (cmd_bcast_memory),
    .cmd_bcast_byte     (cmd_bcast_byte),
    .cmd_op             (cmd_op),
    .cmd_sop            (cmd_sop),
    .cmd_clear          (cmd_clear),
    .cmd_capture        (cmd_capture),
    .cmd_slot           (cmd_slot),
    .cmd_drain_low      (cmd_drain_low),
    .cmd_drain_high     (cmd_drain_high),
    .cmd_tree           (cmd_tree),
    .cmd_pair           (cmd_pair),
    .cmd_rmax_load      (cmd_rmax_load),
    .cmd_rmax_value     (cmd_rmax_value),
    .cmd_rmax_reduce    (cmd_rmax_reduce),
    .cmd_bias_row       (cmd_bias_row),
    .cmd_bias_slot      (cmd_bias_slot),
    .cmd_bias_capture   (cmd_bias_capture),
    .cmd_post           (cmd_post),
    .cmd_post_high      (cmd_post_high),
    .cmd_post_first     (cmd_post_first),
    .cmd_post_lane      (cmd_post_lane),
    .cmd_res_table      (cmd_res_table),
    .cmd_message        (cmd_message),
    .cmd_row_table      (cmd_row_table),
    .set_lane_count     (set_lane_count),
    .set_shift          (set_shift),
    .set_gelu           (set_gelu),
    .set_resid          (set_resid),
    .set_scale          (set_scale),
    .set_message_memory (set_message_memory),
    .set_recip_ring     (set_recip_ring),
    .row_slot           (row_slot),
    .column_slot        (column_slot),
    .row_entry          (row_entry),
    .column_entry       (column_entry),
    .column_tag_next    (column_tag_next),
    .sum_value          (sum_value),
    .recip_start        (recip_start),
    .recip_x            (recip_x),
    .recip_q            (recip_q),
    .cand_valid         (cand_valid),
    .cand_conf          (cand_conf),
    .cand_ia            (cand_ia),
    .cand_ib            (cand_ib)
  );

  assign match_clear = engine_start;

  // Output packet: the match list, then the status beat
  typedef enum logic [1:0] {
    OUT_IDLE,
    OUT_DRAIN,
    OUT_MATCHES,
    OUT_STATUS
  } output_t;

  output_t    out_state;
  logic [7:0] match_count;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_state <= OUT_IDLE;
    end else begin
      case (out_state)
        OUT_IDLE: begin
          if (status_request) begin
            if (status_matches) begin
              out_state <= OUT_DRAIN;
            end else begin
              out_state <= OUT_STATUS;
            end
          end
        end
        OUT_DRAIN: begin
          out_state <= OUT_MATCHES;
        end
        OUT_MATCHES: begin
          if (match_done) begin
            out_state <= OUT_STATUS;
          end
        end
        default: begin
          if (out_ready) begin
            out_state <= OUT_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (out_state == OUT_IDLE) begin
      match_count <= '0;
    end else if (match_valid && match_ready) begin
      match_count <= match_count + 8'd1;
    end
  end

  assign match_drain = out_state == OUT_DRAIN;
  assign match_ready = out_state == OUT_MATCHES && out_ready;
  assign status_sent = out_state == OUT_STATUS && out_ready;

  always_comb begin
    if (out_state == OUT_STATUS) begin
      out_valid = 1'b1;
      out_last = 1'b1;
      out_data = {1'b1, 15'd0, 14'd0, status_count_b, status_count_a, status_flags, match_count};
    end else begin
      out_valid = out_state == OUT_MATCHES && match_valid;
      out_last = 1'b0;
      out_data = {32'd0, match_data};
    end
  end

endmodule
