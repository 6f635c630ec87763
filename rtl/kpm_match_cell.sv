// Match list cell

module kpm_match_cell #(
  // The head cell (cell 0) has no cell above it, and its inputs from above
  // are constants. Synthesis keeps each cell as a module of its own and
  // cannot fold constants across its boundary, so they are folded here.
  // Left to the layout, the tied gate that selects the entry above drove
  // the 33 register selects of cell 0 as one constant net, which timing
  // repair does not buffer: its slew missed the limit at SS.
  parameter bit HEAD = 1'b0
) (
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

  // The neighbour above, constant in the head cell
  logic        from_above;
  logic        from_above_valid;
  logic [31:0] from_above_entry;
  assign from_above       = HEAD ? 1'b0 : above_greater;
  assign from_above_valid = HEAD ? 1'b0 : above_valid;
  assign from_above_entry = HEAD ? '0 : above_entry;

  // Compare with the own entry. An equal confidence does not count, so the
  // earlier match keeps its place ahead of the candidate.
  assign greater = !valid || candidate[15:0] > entry[15:0];

  // Take the entry above, the candidate, or the entry below
  always_ff @(posedge core_clk) begin
    if (!rst_n || clear) begin
      valid <= 1'b0;
    end else if (shift_up) begin
      valid <= below_valid;
    end else if (insert && from_above) begin
      valid <= from_above_valid;
    end else if (insert && greater) begin
      valid <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (shift_up) begin
      entry <= below_entry;
    end else if (insert && from_above) begin
      entry <= from_above_entry;
    end else if (insert && greater) begin
      entry <= candidate;
    end
  end

endmodule
