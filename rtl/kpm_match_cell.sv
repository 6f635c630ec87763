// Match list cell

module kpm_match_cell (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        clear,

  // candidate, registered at the list input
  input  logic        insert,
  input  logic [31:0] candidate,

  // drain
  input  logic        shift_up,

  // neighbours
  input  logic        above_greater,
  input  logic        above_valid,
  input  logic [31:0] above_entry,
  input  logic        below_valid,
  input  logic [31:0] below_entry,

  output logic        greater,
  output logic        valid,
  output logic [31:0] entry
);

  // Compare with the own entry. An equal confidence does not count, so the
  // earlier match keeps its place ahead of the candidate.
  assign greater = !valid || candidate[15:0] > entry[15:0];

  // Take the entry above, the candidate, or the entry below
  always_ff @(posedge core_clk) begin
    if (!rst_n || clear) begin
      valid <= 1'b0;
    end else if (shift_up) begin
      valid <= below_valid;
    end else if (insert && above_greater) begin
      valid <= above_valid;
    end else if (insert && greater) begin
      valid <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (shift_up) begin
      entry <= below_entry;
    end else if (insert && above_greater) begin
      entry <= above_entry;
    end else if (insert && greater) begin
      entry <= candidate;
    end
  end

endmodule
