// Match selector

module kpm_match (
  input  logic        core_clk,
  input  logic        rst_n,

  // candidates
  input  logic        clear,
  input  logic        cand_valid,
  input  logic [15:0] cand_conf,
  input  logic [7:0]  cand_ia,
  input  logic [7:0]  cand_ib,
  input  logic        drain,

  // sorted list out
  output logic        out_valid,
  output logic [31:0] out_data,
  input  logic        out_ready,
  output logic [6:0]  count,
  output logic        done
);

  localparam int ENTRIES = 64;

  logic                taking;
  logic                cand_take;
  logic                insert;
  logic [31:0]         candidate;
  logic                clear_list;
  logic                drain_list;
  logic                draining;

  // the compare of the last cell has no reader below it
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ENTRIES-1:0]  greater;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [ENTRIES-1:0]  valid;
  logic [31:0]         entry [ENTRIES];
  logic                head_pop;

  logic                skid_valid;
  logic [31:0]         skid_data;
  logic                out_free;

  // Take candidates from a clear until a drain
  assign cand_take = cand_valid & taking & !clear;

  always_ff @(posedge core_clk) begin
    if (!rst_n || clear) begin
      taking <= 1'b1;
    end else if (drain) begin
      taking <= 1'b0;
    end
  end

  // Count the matches that the list will send
  always_ff @(posedge core_clk) begin
    if (!rst_n || clear) begin
      count <= '0;
    end else if (cand_take && !count[6]) begin
      count <= count + 7'd1;
    end
  end

  // Register the candidate once for all cells
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      insert <= 1'b0;
      clear_list <= 1'b0;
      drain_list <= 1'b0;
    end else begin
      insert <= cand_take;
      clear_list <= clear;
      drain_list <= drain;
    end
  end

  always_ff @(posedge core_clk) begin
    candidate <= {cand_ib, cand_ia, cand_conf};
  end

  // Sorted list, highest confidence in cell 0
  for (genvar k = 0; k < ENTRIES; k++) begin : g_cell
    logic        above_greater;
    logic        above_valid;
    logic [31:0] above_entry;
    logic        below_valid;
    logic [31:0] below_entry;

    if (k == 0) begin : g_head
      assign above_greater = 1'b0;
      assign above_valid = 1'b0;
      assign above_entry = '0;
    end else begin : g_above
      assign above_greater = greater[k-1];
      assign above_valid = valid[k-1];
      assign above_entry = entry[k-1];
    end

    if (k == ENTRIES - 1) begin : g_tail
      assign below_valid = 1'b0;
      assign below_entry = '0;
    end else begin : g_below
      assign below_valid = valid[k+1];
      assign below_entry = entry[k+1];
    end

    kpm_match_cell #(.HEAD(k == 0)) u_cell (
      .core_clk      (core_clk),
      .rst_n         (rst_n),
      .clear         (clear_list),
      .insert        (insert),
      .candidate     (candidate),
      .shift_up      (head_pop),
      .above_greater (above_greater),
      .above_valid   (above_valid),
      .above_entry   (above_entry),
      .below_valid   (below_valid),
      .below_entry   (below_entry),
      .greater       (greater[k]),
      .valid         (valid[k]),
      .entry         (entry[k])
    );
  end

  // Drain from the head
  always_ff @(posedge core_clk) begin
    if (!rst_n || clear_list) begin
      draining <= 1'b0;
    end else if (drain_list) begin
      draining <= 1'b1;
    end
  end

  // Pop the head into a two-entry output buffer. The skid entry keeps
  // out_ready away from the list's shift enables.
  assign head_pop = draining & valid[0] & !skid_valid;
  assign out_free = !out_valid || out_ready;

  always_ff @(posedge core_clk) begin
    if (!rst_n || clear || clear_list) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= skid_valid | head_pop;
      skid_valid <= 1'b0;
    end else if (head_pop) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (out_free && skid_valid) begin
      out_data <= skid_data;
    end else if (out_free) begin
      out_data <= entry[0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!out_free && head_pop) begin
      skid_data <= entry[0];
    end
  end

  // Report the list sent
  always_ff @(posedge core_clk) begin
    if (!rst_n || clear || clear_list) begin
      done <= 1'b0;
    end else begin
      done <= draining & !valid[0] & !out_valid & !skid_valid;
    end
  end

endmodule
