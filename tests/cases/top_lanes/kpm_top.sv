// Keypoint matcher top level

module kpm_top
  import kpm_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic         core_clk,
  input  logic         fabric_clk,
  input  logic         core_rst_n,
  input  logic         fabric_rst_n,

  // input stream
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  // output stream
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  // The fabric chain input is stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4:0]   scan_out
);

  // Resets
  logic core_reset_n;
  logic fabric_reset_n;
  logic fabric_fifo_reset_n;

  // Core side of the streams
  logic [127:0] in_data;
  logic         in_last;
  logic         in_valid;
  logic         in_ready;
  logic [63:0]  out_data;
  logic         out_last;
  logic         out_valid;
  logic         out_ready;

  // Sequencer to feeder
  logic          cmd_kv_read;
  logic [1:0]    cmd_kv_write;
  logic [7:0]    cmd_kv_addr;
  logic          cmd_half;
  logic          cmd_copy;
  logic          cmd_copy_high;
  logic [3:0]    cmd_ds_ce;
  logic [3:0]    cmd_ds_we;
  logic [7:0]    cmd_ds_addr;
  logic [1:0]    cmd_ds_source;
  logic [3:0]    cmd_qm_ce;
  logic [3:0]    cmd_qm_we;
  logic [7:0]    cmd_qm_addr;
  logic          cmd_qm_high;
  logic          cmd_wm_ce;
  logic          cmd_wm_we;
  logic          cmd_wm_bank;
  logic [7:0]    cmd_wm_addr;
  logic [3:0]    cmd_read_load;
  logic          cmd_read_qm;
  logic [1:0]    cmd_weight_load;
  logic          cmd_bcast_weight;
  logic [1:0]    cmd_bcast_memory;
  logic [4:0]    cmd_bcast_byte;
  logic [2:0]    cmd_op;
  logic [1:0]    cmd_sop;
  logic          cmd_clear;
  logic [1:0]    cmd_capture;
  logic          cmd_slot;
  logic [1:0]    cmd_drain_low;
  logic [1:0]    cmd_drain_high;
  logic          cmd_tree;
  logic          cmd_pair;
  logic          cmd_rmax_load;
  logic [15:0]   cmd_rmax_value;
  logic          cmd_rmax_reduce;
  logic          cmd_bias_row;
  logic [2:0]    cmd_bias_slot;
  logic          cmd_bias_capture;
  logic          cmd_post;
  logic          cmd_post_high;
  logic          cmd_post_first;
  logic [4:0]    cmd_post_lane;
  logic          cmd_res_table;
  logic          cmd_message;
  logic          cmd_row_table;
  logic [8:0]    set_lane_count;
  logic [3:0]    set_shift;
  logic          set_gelu;
  logic          set_resid;
  logic [1:0]    set_scale;
  logic [1:0]    set_message_memory;
  logic          set_recip_ring;
  logic [15:0]   set_score_mult;
  logic [5:0]    set_score_shift;
  logic         pair_low_load;
  logic         pair_high_load;
  logic [3:0]   row_slot;
  logic [2:0]   column_slot;
  logic [15:0]  row_entry;
  logic [31:0]  column_entry;
  logic [7:0]   column_tag_next;

  // Memories
  logic [7:0]           kv_ce;
  logic [7:0]           kv_we;
  logic [7:0]           kv_addr;
  logic [7:0][255:0]    kv_wdata;
  logic [7:0][255:0]    kv_rdata;
  logic [3:0]           ds_ce;
  logic [3:0]           ds_we;
  logic [7:0]           ds_addr;
  logic [3:0][255:0]    ds_wdata;
  logic [3:0][255:0]    ds_rdata;
  logic [3:0]           qm_ce;
  logic [3:0]           qm_we;
  logic [7:0]           qm_addr;
  logic [3:0][255:0]    qm_wdata;
  logic [3:0][255:0]    qm_rdata;
  logic [1:0]           wm_ce;
  logic [1:0]           wm_we;
  logic [7:0]           wm_addr;
  logic [255:0]         wm_wdata;
  logic [1:0][255:0]    wm_rdata;

  // Tiles
  logic [7:0][8*LANES-1:0] lane_data;
  logic [7:0]           bcast_data;
  logic [7:0][2:0]      ctrl_op;
  logic [7:0][1:0]      ctrl_sop;
  logic [7:0]           ctrl_clear;
  logic [7:0][1:0]      ctrl_capture;
  logic [7:0][3:0]      ctrl_shift;
  logic [7:0][5:0]      ctrl_count;
  logic [7:0]           ctrl_slot;
  logic [7:0][1:0]      ctrl_drain;
  logic [15:0]          rmax_data;
  logic [127:0]         tile_max;
  logic [39:0]          tile_idx;
  logic [175:0]         tile_sum;
  logic [7:0]           tile_valid;
  logic                 reduce_slot;
  logic                 reduce_valid;
  logic                 reduce_pair;
  logic [7:0][31:0]     res_data;
  // The drain valid of each tile is implied by the schedule
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]           res_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0][3:0]      tile_scan;

  // Reduction
  logic [15:0]          max_value;
  logic [7:0]           max_index;
  logic [24:0]          sum_value;
  // The sequencer takes reduction results at fixed times
  /* verilator lint_off UNUSEDSIGNAL */
  logic                 result_valid;
  /* verilator lint_on UNUSEDSIGNAL */

  // Post-processing
  logic                 req_valid;
  logic [127:0]         req_acc;
  logic [31:0]          req_bias;
  logic [15:0]          req_mult;
  logic [5:0]           req_shift;
  logic                 req_gelu;
  logic                 req_resid;
  logic [31:0]          req_x;
  logic                 post_valid;
  logic [31:0]          post_byte;
  logic                 recip_start;
  logic [23:0]          recip_x;
  logic                 recip_done;
  logic [15:0]          recip_q;

  // Match selector
  logic                 match_clear;
  logic                 cand_valid;
  logic [15:0]          cand_conf;
  logic [7:0]           cand_ia;
  logic [7:0]           cand_ib;
  logic                 match_drain;
  logic                 match_valid;
  logic [31:0]          match_data;
  logic                 match_ready;
  // The sequencer counts the beats that it sends
  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0]           match_count;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                 match_done;

  // Input stream and reset sequencing
  kpm_axis_in u_axis_in (
    .core_clk            (core_clk),
    .fabric_clk          (fabric_clk),
    .core_rst_n          (core_rst_n),
    .fabric_rst_n        (fabric_rst_n),
    .core_reset_n        (core_reset_n),
    .fabric_reset_n      (fabric_reset_n),
    .fabric_fifo_reset_n (fabric_fifo_reset_n),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tlast        (s_axis_tlast),
    .s_axis_tready       (s_axis_tready),
    .in_data             (in_data),
    .in_last             (in_last),
    .in_valid            (in_valid),
    .in_ready            (in_ready)
  );

  // Output stream
  kpm_axis_out u_axis_out (
    .core_clk            (core_clk),
    .fabric_clk          (fabric_clk),
    .core_reset_n        (core_reset_n),
    .fabric_reset_n      (fabric_reset_n),
    .fabric_fifo_reset_n (fabric_fifo_reset_n),
    .out_data            (out_data),
    .out_last            (out_last),
    .out_valid           (out_valid),
    .out_ready           (out_ready),
    .m_axis_tdata        (m_axis_tdata),
    .m_axis_tvalid       (m_axis_tvalid),
    .m_axis_tlast        (m_axis_tlast),
    .m_axis_tready       (m_axis_tready)
  );

  // Sequencer
  kpm_seq u_seq (
    .core_clk           (core_clk),
    .rst_n              (core_reset_n),
    .in_data            (in_data),
    .in_last            (in_last),
    .in_valid           (in_valid),
    .in_ready           (in_ready),
    .out_data           (out_data),
    .out_last           (out_last),
    .out_valid          (out_valid),
    .out_ready          (out_ready),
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
    .set_score_mult     (set_score_mult),
    .set_score_shift    (set_score_shift),
    .pair_low_load      (pair_low_load),
    .pair_high_load     (pair_high_load),
    .row_slot           (row_slot),
    .column_slot        (column_slot),
    .row_entry          (row_entry),
    .column_entry       (column_entry),
    .column_tag_next    (column_tag_next),
    .sum_value          (sum_value),
    .recip_start        (recip_start),
    .recip_x            (recip_x),
    .recip_q            (recip_q),
    .match_clear        (match_clear),
    .cand_valid         (cand_valid),
    .cand_conf          (cand_conf),
    .cand_ia            (cand_ia),
    .cand_ib            (cand_ib),
    .match_drain        (match_drain),
    .match_valid        (match_valid),
    .match_data         (match_data),
    .match_ready        (match_ready),
    .match_done         (match_done)
  );

  // Feeder
  kpm_feeder u_feeder (
    .core_clk           (core_clk),
    .rst_n              (core_reset_n),
    .test_mode          (test_mode),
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
    .set_score_mult     (set_score_mult),
    .set_score_shift    (set_score_shift),
    .in_data            (in_data),
    .pair_low_load      (pair_low_load),
    .pair_high_load     (pair_high_load),
    .row_slot           (row_slot),
    .column_slot        (column_slot),
    .row_entry          (row_entry),
    .column_entry       (column_entry),
    .column_tag_next    (column_tag_next),
    .recip_done         (recip_done),
    .recip_q            (recip_q),
    .kv_ce              (kv_ce),
    .kv_we              (kv_we),
    .kv_addr            (kv_addr),
    .kv_wdata           (kv_wdata),
    .kv_rdata           (kv_rdata),
    .ds_ce              (ds_ce),
    .ds_we              (ds_we),
    .ds_addr            (ds_addr),
    .ds_wdata           (ds_wdata),
    .ds_rdata           (ds_rdata),
    .qm_ce              (qm_ce),
    .qm_we              (qm_we),
    .qm_addr            (qm_addr),
    .qm_wdata           (qm_wdata),
    .qm_rdata           (qm_rdata),
    .wm_ce              (wm_ce),
    .wm_we              (wm_we),
    .wm_addr            (wm_addr),
    .wm_wdata           (wm_wdata),
    .wm_rdata           (wm_rdata),
    .lane_data          (lane_data),
    .bcast_data         (bcast_data),
    .ctrl_op            (ctrl_op),
    .ctrl_sop           (ctrl_sop),
    .ctrl_clear         (ctrl_clear),
    .ctrl_capture       (ctrl_capture),
    .ctrl_shift         (ctrl_shift),
    .ctrl_count         (ctrl_count),
    .ctrl_slot          (ctrl_slot),
    .ctrl_drain         (ctrl_drain),
    .rmax_data          (rmax_data),
    .res_data           (res_data),
    .tile_valid         (tile_valid),
    .reduce_slot        (reduce_slot),
    .reduce_valid       (reduce_valid),
    .reduce_pair        (reduce_pair),
    .max_value          (max_value),
    .max_index          (max_index),
    .sum_value          (sum_value),
    .req_valid          (req_valid),
    .req_acc            (req_acc),
    .req_bias           (req_bias),
    .req_mult           (req_mult),
    .req_shift          (req_shift),
    .req_gelu           (req_gelu),
    .req_resid          (req_resid),
    .req_x              (req_x),
    .res_valid          (post_valid),
    .res_byte           (post_byte)
  );

  // Reduction over the tiles
  kpm_reduce u_reduce (
    .core_clk     (core_clk),
    .tile_max     (tile_max),
    .tile_idx     (tile_idx),
    .tile_sum     (tile_sum),
    .tile_valid   (tile_valid),
    .slot         (reduce_slot),
    .in_valid     (reduce_valid),
    .pair         (reduce_pair),
    .max_value    (max_value),
    .max_index    (max_index),
    .sum_value    (sum_value),
    .result_valid (result_valid)
  );

  // Requantization, GELU, residual and reciprocal
  kpm_post u_post (
    .core_clk    (core_clk),
    .rst_n       (core_reset_n),
    .req_valid   (req_valid),
    .req_acc     (req_acc),
    .req_bias    (req_bias),
    .req_mult    (req_mult),
    .req_shift   (req_shift),
    .req_gelu    (req_gelu),
    .req_resid   (req_resid),
    .req_x       (req_x),
    .res_valid   (post_valid),
    .res_byte    (post_byte),
    .recip_start (recip_start),
    .recip_x     (recip_x),
    .recip_done  (recip_done),
    .recip_q     (recip_q)
  );

  // Match selector
  kpm_match u_match (
    .core_clk   (core_clk),
    .rst_n      (core_reset_n),
    .clear      (match_clear),
    .cand_valid (cand_valid),
    .cand_conf  (cand_conf),
    .cand_ia    (cand_ia),
    .cand_ib    (cand_ib),
    .drain      (match_drain),
    .out_valid  (match_valid),
    .out_data   (match_data),
    .out_ready  (match_ready),
    .count      (match_count),
    .done       (match_done)
  );

  // Tiles, scan chains 0 to 3 through each in turn
  kpm_tile u_tile0 (
    .core_clk     (core_clk),
    .rst_n        (core_reset_n),
    .lane_data    (lane_data[0]),
    .bcast_data   (bcast_data),
    .ctrl_op      (ctrl_op[0]),
    .ctrl_sop     (ctrl_sop[0]),
    .ctrl_clear   (ctrl_clear[0]),
    .ctrl_capture (ctrl_capture[0]),
    .ctrl_shift   (ctrl_shift[0]),
    .ctrl_count   (ctrl_count[0]),
    .ctrl_slot    (ctrl_slot[0]),
    .ctrl_drain   (ctrl_drain[0]),
    .rmax_data    (rmax_data),
    .red_max      (tile_max[16*0 +: 16]),
    .red_idx      (tile_idx[5*0 +: 5]),
    .red_sum      (tile_sum[22*0 +: 22]),
    .res_data     (res_data[0]),
    .res_valid    (res_valid[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[3:0]),
    .scan_out     (tile_scan[0])
  );

  kpm_tile u_tile1 (
    .core_clk     (core_clk),
    .rst_n        (core_reset_n),
    .lane_data    (lane_data[1]),
    .bcast_data   (bcast_data),
    .ctrl_op      (ctrl_op[1]),
    .ctrl_sop     (ctrl_sop[1]),
    .ctrl_clear   (ctrl_clear[1]),
    .ctrl_capture (ctrl_capture[1]),
    .ctrl_shift   (ctrl_shift[1]),
    .ctrl_count   (ctrl_count[1]),
    .ctrl_slot    (ctrl_slot[1]),
    .ctrl_drain   (ctrl_drain[1]),
    .rmax_data    (rmax_data),
    .red_max      (tile_max[16*1 +: 16]),
    .red_idx      (tile_idx[5*1 +: 5]),
    .red_sum      (tile_sum[22*1 +: 22]),
    .res_data     (res_data[1]),
    .res_valid    (res_valid[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (tile_scan[0]),
    .scan_out     (tile_scan[1])
  );

  kpm_tile u_tile2 (
    .core_clk     (core_clk),
    .rst_n        (core_reset_n),
    .lane_data    (lane_data[2]),
    .bcast_data   (bcast_data),
    .ctrl_op      (ctrl_op[2]),
    .ctrl_sop     (ctrl_sop[2]),
    .ctrl_clear   (ctrl_clear[2]),
    .ctrl_capture (ctrl_capture[2]),
    .ctrl_shift   (ctrl_shift[2]),
    .ctrl_count   (ctrl_count[2]),
    .ctrl_slot    (ctrl_slot[2]),
    .ctrl_drain   (ctrl_drain[2]),
    .rmax_data    (rmax_data),
    .red_max      (tile_max[16*2 +: 16]),
    .red_idx      (tile_idx[5*2 +: 5]),
    .red_sum      (tile_sum[22*2 +: 22]),
    .res_data     (res_data[2]),
    .res_valid    (res_valid[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (tile_scan[1]),
    .scan_out     (tile_scan[2])
  );

  kpm_tile u_tile3 (
    .core_clk     (core_clk),
    .rst_n        (core_reset_n),
    .lane_data    (lane_data[3]),
    .bcast_data   (bcast_data),
    .ctrl_op      (ctrl_op[3]),
    .ctrl_sop     (ctrl_sop[3]),
    .ctrl_clear   (ctrl_clear[3]),
    .ctrl_capture (ctrl_capture[3]),
    .ctrl_shift   (ctrl_shift[3]),
    .ctrl_count   (ctrl_count[3]),
    .ctrl_slot    (ctrl_slot[3]),
    .ctrl_drain   (ctrl_drain[3]),
    .rmax_data    (rmax_data),
    .red_max      (tile_max[16*3 +: 16]),
    .red_idx      (tile_idx[5*3 +: 5]),
    .red_sum      (tile_sum[22*3 +: 22]),
    .res_data     (res_data[3]),
    .res_valid    (res_valid[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (tile_scan[2]),
    .scan_out     (tile_scan[3])
  );

  kpm_tile u_tile4 (
    .core_clk     (core_clk),
    .rst_n        (core_reset_n),
    .lane_data    (lane_data[4]),
    .bcast_data   (bcast_data),
    .ctrl_op      (ctrl_op[4]),
    .ctrl_sop     (ctrl_sop[4]),
    .ctrl_clear   (ctrl_clear[4]),
    .ctrl_capture (ctrl_capture[4]),
    .ctrl_shift   (ctrl_shift[4]),
    .ctrl_count   (ctrl_count[4]),
    .ctrl_slot    (ctrl_slot[4]),
    .ctrl_drain   (ctrl_drain[4]),
    .rmax_data    (rmax_data),
    .red_max      (tile_max[16*4 +: 16]),
    .red_idx      (tile_idx[5*4 +: 5]),
    .red_sum      (tile_sum[22*4 +: 22]),
    .res_data     (res_data[4]),
    .res_valid    (res_valid[4]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (tile_scan[3]),
    .scan_out     (tile_scan[4])
  );

  kpm_tile u_tile5 (
    .core_clk     (core_clk),
    .rst_n        (core_reset_n),
    .lane_data    (lane_data[5]),
    .bcast_data   (bcast_data),
    .ctrl_op      (ctrl_op[5]),
    .ctrl_sop     (ctrl_sop[5]),
    .ctrl_clear   (ctrl_clear[5]),
    .ctrl_capture (ctrl_capture[5]),
    .ctrl_shift   (ctrl_shift[5]),
    .ctrl_count   (ctrl_count[5]),
    .ctrl_slot    (ctrl_slot[5]),
    .ctrl_drain   (ctrl_drain[5]),
    .rmax_data    (rmax_data),
    .red_max      (tile_max[16*5 +: 16]),
    .red_idx      (tile_idx[5*5 +: 5]),
    .red_sum      (tile_sum[22*5 +: 22]),
    .res_data     (res_data[5]),
    .res_valid    (res_valid[5]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (tile_scan[4]),
    .scan_out     (tile_scan[5])
  );

  kpm_tile u_tile6 (
    .core_clk     (core_clk),
    .rst_n        (core_reset_n),
    .lane_data    (lane_data[6]),
    .bcast_data   (bcast_data),
    .ctrl_op      (ctrl_op[6]),
    .ctrl_sop     (ctrl_sop[6]),
    .ctrl_clear   (ctrl_clear[6]),
    .ctrl_capture (ctrl_capture[6]),
    .ctrl_shift   (ctrl_shift[6]),
    .ctrl_count   (ctrl_count[6]),
    .ctrl_slot    (ctrl_slot[6]),
    .ctrl_drain   (ctrl_drain[6]),
    .rmax_data    (rmax_data),
    .red_max      (tile_max[16*6 +: 16]),
    .red_idx      (tile_idx[5*6 +: 5]),
    .red_sum      (tile_sum[22*6 +: 22]),
    .res_data     (res_data[6]),
    .res_valid    (res_valid[6]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (tile_scan[5]),
    .scan_out     (tile_scan[6])
  );

  kpm_tile u_tile7 (
    .core_clk     (core_clk),
    .rst_n        (core_reset_n),
    .lane_data    (lane_data[7]),
    .bcast_data   (bcast_data),
    .ctrl_op      (ctrl_op[7]),
    .ctrl_sop     (ctrl_sop[7]),
    .ctrl_clear   (ctrl_clear[7]),
    .ctrl_capture (ctrl_capture[7]),
    .ctrl_shift   (ctrl_shift[7]),
    .ctrl_count   (ctrl_count[7]),
    .ctrl_slot    (ctrl_slot[7]),
    .ctrl_drain   (ctrl_drain[7]),
    .rmax_data    (rmax_data),
    .red_max      (tile_max[16*7 +: 16]),
    .red_idx      (tile_idx[5*7 +: 5]),
    .red_sum      (tile_sum[22*7 +: 22]),
    .res_data     (res_data[7]),
    .res_valid    (res_valid[7]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (tile_scan[6]),
    .scan_out     (tile_scan[7])
  );

  assign scan_out[3:0] = tile_scan[7];

  // The fabric chain is stitched after placement
  assign scan_out[4] = 1'b0;

  // Lane memories, one outside each tile
  kpm_sram u_kv0 (
    .clk   (core_clk),
    .ce    (kv_ce[0]),
    .we    (kv_we[0]),
    .addr  (kv_addr),
    .wdata (kv_wdata[0]),
    .rdata (kv_rdata[0])
  );

  kpm_sram u_kv1 (
    .clk   (core_clk),
    .ce    (kv_ce[1]),
    .we    (kv_we[1]),
    .addr  (kv_addr),
    .wdata (kv_wdata[1]),
    .rdata (kv_rdata[1])
  );

  kpm_sram u_kv2 (
    .clk   (core_clk),
    .ce    (kv_ce[2]),
    .we    (kv_we[2]),
    .addr  (kv_addr),
    .wdata (kv_wdata[2]),
    .rdata (kv_rdata[2])
  );

  kpm_sram u_kv3 (
    .clk   (core_clk),
    .ce    (kv_ce[3]),
    .we    (kv_we[3]),
    .addr  (kv_addr),
    .wdata (kv_wdata[3]),
    .rdata (kv_rdata[3])
  );

  kpm_sram u_kv4 (
    .clk   (core_clk),
    .ce    (kv_ce[4]),
    .we    (kv_we[4]),
    .addr  (kv_addr),
    .wdata (kv_wdata[4]),
    .rdata (kv_rdata[4])
  );

  kpm_sram u_kv5 (
    .clk   (core_clk),
    .ce    (kv_ce[5]),
    .we    (kv_we[5]),
    .addr  (kv_addr),
    .wdata (kv_wdata[5]),
    .rdata (kv_rdata[5])
  );

  kpm_sram u_kv6 (
    .clk   (core_clk),
    .ce    (kv_ce[6]),
    .we    (kv_we[6]),
    .addr  (kv_addr),
    .wdata (kv_wdata[6]),
    .rdata (kv_rdata[6])
  );

  kpm_sram u_kv7 (
    .clk   (core_clk),
    .ce    (kv_ce[7]),
    .we    (kv_we[7]),
    .addr  (kv_addr),
    .wdata (kv_wdata[7]),
    .rdata (kv_rdata[7])
  );

  // State memories
  kpm_sram u_ds0 (
    .clk   (core_clk),
    .ce    (ds_ce[0]),
    .we    (ds_we[0]),
    .addr  (ds_addr),
    .wdata (ds_wdata[0]),
    .rdata (ds_rdata[0])
  );

  kpm_sram u_ds1 (
    .clk   (core_clk),
    .ce    (ds_ce[1]),
    .we    (ds_we[1]),
    .addr  (ds_addr),
    .wdata (ds_wdata[1]),
    .rdata (ds_rdata[1])
  );

  kpm_sram u_ds2 (
    .clk   (core_clk),
    .ce    (ds_ce[2]),
    .we    (ds_we[2]),
    .addr  (ds_addr),
    .wdata (ds_wdata[2]),
    .rdata (ds_rdata[2])
  );

  kpm_sram u_ds3 (
    .clk   (core_clk),
    .ce    (ds_ce[3]),
    .we    (ds_we[3]),
    .addr  (ds_addr),
    .wdata (ds_wdata[3]),
    .rdata (ds_rdata[3])
  );

  // Query memories
  kpm_sram u_qm0 (
    .clk   (core_clk),
    .ce    (qm_ce[0]),
    .we    (qm_we[0]),
    .addr  (qm_addr),
    .wdata (qm_wdata[0]),
    .rdata (qm_rdata[0])
  );

  kpm_sram u_qm1 (
    .clk   (core_clk),
    .ce    (qm_ce[1]),
    .we    (qm_we[1]),
    .addr  (qm_addr),
    .wdata (qm_wdata[1]),
    .rdata (qm_rdata[1])
  );

  kpm_sram u_qm2 (
    .clk   (core_clk),
    .ce    (qm_ce[2]),
    .we    (qm_we[2]),
    .addr  (qm_addr),
    .wdata (qm_wdata[2]),
    .rdata (qm_rdata[2])
  );

  kpm_sram u_qm3 (
    .clk   (core_clk),
    .ce    (qm_ce[3]),
    .we    (qm_we[3]),
    .addr  (qm_addr),
    .wdata (qm_wdata[3]),
    .rdata (qm_rdata[3])
  );

  // Weight ring
  kpm_sram u_wm0 (
    .clk   (core_clk),
    .ce    (wm_ce[0]),
    .we    (wm_we[0]),
    .addr  (wm_addr),
    .wdata (wm_wdata),
    .rdata (wm_rdata[0])
  );

  kpm_sram u_wm1 (
    .clk   (core_clk),
    .ce    (wm_ce[1]),
    .we    (wm_we[1]),
    .addr  (wm_addr),
    .wdata (wm_wdata),
    .rdata (wm_rdata[1])
  );

`ifdef VERILATOR
  // Score-read latency check
  // Only Verilator reads this block. The top's synthesis takes the tiles
  // from their Liberty view, where the lane names below do not exist, and
  // the Yosys reads of sign-off define no SYNTHESIS. The check holds each
  // COLSUM term that acc takes to the u_kv read SCORE_LATENCY edges
  // earlier, in every lane of every tile.
  localparam int SCORE_LATENCY = 5;
  localparam int SCORE_LIMIT = 7;
  localparam int CHECK_GROUPS = LANES / 8;
  localparam int CHECK_SLOTS = 32 / LANES;

  // Hold the figure to the limit
  initial begin
    assert (SCORE_LATENCY <= SCORE_LIMIT)
      else $error("score latency: %0d cycles, over the limit of %0d", SCORE_LATENCY, SCORE_LIMIT);
  end

  // Gather the accumulators and column maxima
  logic [7:0][CHECK_GROUPS-1:0]                acc_enable;
  logic [7:0][CHECK_GROUPS-1:0]                acc_signed;
  logic [7:0][LANES-1:0][31:0]                 lane_acc;
  logic [7:0][LANES-1:0][31:0]                 lane_acc_next;
  logic [7:0][LANES-1:0]                       lane_clear;
  logic [7:0][LANES-1:0][CHECK_SLOTS-1:0][7:0] lane_cmax;

  assign acc_enable[0] = u_tile0.accumulate_s3;
  assign acc_enable[1] = u_tile1.accumulate_s3;
  assign acc_enable[2] = u_tile2.accumulate_s3;
  assign acc_enable[3] = u_tile3.accumulate_s3;
  assign acc_enable[4] = u_tile4.accumulate_s3;
  assign acc_enable[5] = u_tile5.accumulate_s3;
  assign acc_enable[6] = u_tile6.accumulate_s3;
  assign acc_enable[7] = u_tile7.accumulate_s3;

  assign acc_signed[0] = u_tile0.addend_signed_s3;
  assign acc_signed[1] = u_tile1.addend_signed_s3;
  assign acc_signed[2] = u_tile2.addend_signed_s3;
  assign acc_signed[3] = u_tile3.addend_signed_s3;
  assign acc_signed[4] = u_tile4.addend_signed_s3;
  assign acc_signed[5] = u_tile5.addend_signed_s3;
  assign acc_signed[6] = u_tile6.addend_signed_s3;
  assign acc_signed[7] = u_tile7.addend_signed_s3;

  for (genvar k = 0; k < LANES; k++) begin : g_check_lane
    assign lane_acc[0][k] = u_tile0.g_lane[k].u_lane.acc;
    assign lane_acc[1][k] = u_tile1.g_lane[k].u_lane.acc;
    assign lane_acc[2][k] = u_tile2.g_lane[k].u_lane.acc;
    assign lane_acc[3][k] = u_tile3.g_lane[k].u_lane.acc;
    assign lane_acc[4][k] = u_tile4.g_lane[k].u_lane.acc;
    assign lane_acc[5][k] = u_tile5.g_lane[k].u_lane.acc;
    assign lane_acc[6][k] = u_tile6.g_lane[k].u_lane.acc;
    assign lane_acc[7][k] = u_tile7.g_lane[k].u_lane.acc;

    assign lane_acc_next[0][k] = u_tile0.g_lane[k].u_lane.acc_next;
    assign lane_acc_next[1][k] = u_tile1.g_lane[k].u_lane.acc_next;
    assign lane_acc_next[2][k] = u_tile2.g_lane[k].u_lane.acc_next;
    assign lane_acc_next[3][k] = u_tile3.g_lane[k].u_lane.acc_next;
    assign lane_acc_next[4][k] = u_tile4.g_lane[k].u_lane.acc_next;
    assign lane_acc_next[5][k] = u_tile5.g_lane[k].u_lane.acc_next;
    assign lane_acc_next[6][k] = u_tile6.g_lane[k].u_lane.acc_next;
    assign lane_acc_next[7][k] = u_tile7.g_lane[k].u_lane.acc_next;

    assign lane_clear[0][k] = u_tile0.g_lane[k].u_lane.clear_q;
    assign lane_clear[1][k] = u_tile1.g_lane[k].u_lane.clear_q;
    assign lane_clear[2][k] = u_tile2.g_lane[k].u_lane.clear_q;
    assign lane_clear[3][k] = u_tile3.g_lane[k].u_lane.clear_q;
    assign lane_clear[4][k] = u_tile4.g_lane[k].u_lane.clear_q;
    assign lane_clear[5][k] = u_tile5.g_lane[k].u_lane.clear_q;
    assign lane_clear[6][k] = u_tile6.g_lane[k].u_lane.clear_q;
    assign lane_clear[7][k] = u_tile7.g_lane[k].u_lane.clear_q;

    assign lane_cmax[0][k] = u_tile0.g_lane[k].u_lane.cmax_slots;
    assign lane_cmax[1][k] = u_tile1.g_lane[k].u_lane.cmax_slots;
    assign lane_cmax[2][k] = u_tile2.g_lane[k].u_lane.cmax_slots;
    assign lane_cmax[3][k] = u_tile3.g_lane[k].u_lane.cmax_slots;
    assign lane_cmax[4][k] = u_tile4.g_lane[k].u_lane.cmax_slots;
    assign lane_cmax[5][k] = u_tile5.g_lane[k].u_lane.cmax_slots;
    assign lane_cmax[6][k] = u_tile6.g_lane[k].u_lane.cmax_slots;
    assign lane_cmax[7][k] = u_tile7.g_lane[k].u_lane.cmax_slots;
  end

  // Keep the reads, words and tile operations of the last edges
  // Entry j holds what the edge j edges back sampled.
  logic [SCORE_LATENCY:1][7:0]          read_seen;
  logic [SCORE_LATENCY-1:1][7:0][255:0] word_seen;
  logic [TILE_ACC_LAT:1][7:0]           colsum_seen;
  logic [TILE_ACC_LAT:1][7:0]           slot_seen;
  logic [7:0]                           colsum_now;
  logic [3:0]                           reset_seen = '0;
  int                                   steps_checked = 0;

  for (genvar t = 0; t < 8; t++) begin : g_check_op
    assign colsum_now[t] = core_reset_n && ctrl_op[t] == OP_COLSUM;
  end

  always_ff @(posedge core_clk) begin
    reset_seen <= {reset_seen[2:0], reset_seen[0] | !core_reset_n};
    read_seen <= {read_seen[SCORE_LATENCY-1:1], kv_ce & ~kv_we};
    word_seen <= {word_seen[SCORE_LATENCY-2:1], kv_rdata};
    colsum_seen <= {colsum_seen[TILE_ACC_LAT-1:1], colsum_now};
    slot_seen <= {slot_seen[TILE_ACC_LAT-1:1], ctrl_slot};
  end

  // Look up the term of each stored score
  logic [7:0][LANES-1:0][15:0] score_term;
  logic [7:0][LANES-1:0][31:0] lane_sum;

  for (genvar t = 0; t < 8; t++) begin : g_check_tile
    for (genvar k = 0; k < LANES; k++) begin : g_lane
      logic              slot;
      logic [7:0]        score;
      logic signed [8:0] distance;
      logic [7:0]        index;

      assign slot = CHECK_SLOTS > 1 && slot_seen[TILE_ACC_LAT][t];
      assign score = word_seen[SCORE_LATENCY-1][t][8 * (LANES * slot + k) +: 8];
      assign distance = $signed({lane_cmax[t][k][slot][7], lane_cmax[t][k][slot]}) - $signed({score[7], score});
      assign index = distance[8] ? 8'd0 : distance[7:0];

      kpm_exp_table u_exp (
        .index(index),
        .value(score_term[t][k])
      );

      // Leave out saturation, which 256 terms of at most 32,768 never reach
      assign lane_sum[t][k] = (lane_clear[t][k] ? 32'd0 : lane_acc[t][k]) + 32'(score_term[t][k]);
    end
  end

  // Check every accumulate of a COLSUM term against its read
  // A COLSUM at the tile pins loads acc TILE_ACC_LAT edges later, and
  // its lane row must come from the read SCORE_LATENCY edges before that.
  always_ff @(posedge core_clk) begin
    if (reset_seen[3]) begin
      for (int t = 0; t < 8; t++) begin
        if (colsum_seen[TILE_ACC_LAT][t]) begin
          assert (read_seen[SCORE_LATENCY][t])
            else $error("score latency: tile %0d takes a COLSUM term with no u_kv%0d read %0d edges before", t, t, SCORE_LATENCY);
          for (int g = 0; g < CHECK_GROUPS; g++) begin
            assert (acc_enable[t][g] && !acc_signed[t][g])
              else $error("score latency: tile %0d group %0d does not load a COLSUM term into acc", t, g);
          end
          for (int k = 0; k < LANES; k++) begin
            assert (lane_acc_next[t][k] == lane_sum[t][k])
              else $error("score latency: tile %0d lane %0d loads acc with %h, not %h from the score read %0d edges before",
                          t, k, lane_acc_next[t][k], lane_sum[t][k], SCORE_LATENCY);
          end
        end else begin
          for (int g = 0; g < CHECK_GROUPS; g++) begin
            assert (!(acc_enable[t][g] && !acc_signed[t][g]))
              else $error("score latency: tile %0d group %0d loads a COLSUM term with no COLSUM %0d edges before", t, g, TILE_ACC_LAT);
          end
        end
      end
    end
  end

  // Report each run of checked steps
  always_ff @(posedge core_clk) begin
    if (reset_seen[3] && colsum_seen[TILE_ACC_LAT] == 8'hff) begin
      steps_checked <= steps_checked + 1;
    end else if (steps_checked != 0) begin
      $display("score latency: %0d COLSUM steps checked in %0d lanes, acc loaded %0d cycles after each u_kv read",
               steps_checked, 8 * LANES, SCORE_LATENCY);
      steps_checked <= 0;
    end
  end
`endif

endmodule
