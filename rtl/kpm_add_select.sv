// Carry-select adder
//
// The sum is cut into parts of PART bits. Each part above the lowest is
// added twice, for a carry in of 0 and of 1, and the carry out of the part
// below selects one of the two. Each part adder is an instance of its own
// module, so that synthesis, which keeps the hierarchy, neither merges the
// two adders of a part into one nor maps the whole sum as one ripple chain.

module kpm_add_select #(
  parameter int WIDTH = 23,
  parameter int PART  = 8
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int PARTS = (WIDTH + PART - 1) / PART;

  logic [PARTS:0] carry;

  assign carry[0] = 1'b0;

  for (genvar p = 0; p < PARTS; p++) begin : g_part
    localparam int LOW = p * PART;
    localparam int BITS = WIDTH - LOW < PART ? WIDTH - LOW : PART;

    logic [BITS:0] sum_zero;

    kpm_add_part #(.WIDTH(BITS)) u_zero (
      .a        (a[LOW +: BITS]),
      .b        (b[LOW +: BITS]),
      .carry_in (1'b0),
      .sum      (sum_zero)
    );

    if (p == 0) begin : g_first
      assign sum[LOW +: BITS] = sum_zero[BITS-1:0];
      assign carry[p + 1] = sum_zero[BITS];
    end else begin : g_select
      logic [BITS:0] sum_one;

      kpm_add_part #(.WIDTH(BITS)) u_one (
        .a        (a[LOW +: BITS]),
        .b        (b[LOW +: BITS]),
        .carry_in (1'b1),
        .sum      (sum_one)
      );

      assign sum[LOW +: BITS] = carry[p] ? sum_one[BITS-1:0] : sum_zero[BITS-1:0];
      assign carry[p + 1] = carry[p] ? sum_one[BITS] : sum_zero[BITS];
    end
  end

  // The carry out of the top part is dropped, as in a WIDTH-bit sum
  /* verilator lint_off UNUSEDSIGNAL */
  logic carry_out;
  assign carry_out = carry[PARTS];
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
