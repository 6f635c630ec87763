// Requantization lane

module kpm_requant (
  input  logic        core_clk,

  // sum stage
  input  logic [31:0] acc,
  input  logic [31:0] bias,

  // multiply stage
  input  logic [15:0] mult,

  // rounding stage
  input  logic [5:0]  shift,
  input  logic [45:0] sticky_mask,   // bit i set when i < shift - 1

  output logic [7:0]  result
);

  localparam int ROWS = 17;
  localparam int LEVELS = 6;

  // Rows left after a number of carry-save levels, each taking three rows to two
  function automatic int rows_after(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  logic signed [32:0] sum;
  logic        [31:0] value;
  logic        [46:0] product_sum;
  logic        [46:0] product_carry;
  logic               product_sign;
  logic        [46:0] product;
  logic        [46:0] folded;
  logic               sign;
  logic        [47:0] shifted;
  logic        [7:0]  quotient;
  logic               in_range;
  logic               round_bit;
  logic               sticky;
  logic               increment;

  // Add the bias and saturate to INT32
  assign sum = $signed({acc[31], acc}) + $signed({bias[31], bias});

  always_ff @(posedge core_clk) begin
    if (sum[32] != sum[31]) begin
      value <= {sum[32], {31{~sum[32]}}};
    end else begin
      value <= sum[31:0];
    end
  end

  // Form one row for each multiplier bit, then reduce the rows to two with
  // full adders. The sign bit of each row is inverted and the constant row
  // adds 2**31, which replaces the sign extension of all sixteen rows. Sums
  // are kept modulo 2**47, because the sign comes from the operands.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    logic [46:0] rows [0:ROWS-1];

    if (level == 0) begin : g_product
      for (genvar row = 0; row < 16; row++) begin : g_row
        assign rows[row] = 47'({~(value[31] & mult[row]), value[30:0] & {31{mult[row]}}}) << row;
      end
      assign rows[16] = 47'h0000_8000_0000;
    end else begin : g_reduce
      localparam int INPUTS = rows_after(level - 1);
      localparam int GROUPS = INPUTS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [46:0] first;
        logic [46:0] second;
        logic [46:0] third;

        assign first = g_level[level - 1].rows[3 * group];
        assign second = g_level[level - 1].rows[3 * group + 1];
        assign third = g_level[level - 1].rows[3 * group + 2];
        assign rows[2 * group] = first ^ second ^ third;
        assign rows[2 * group + 1] = ((first & second) | (first & third) | (second & third)) << 1;
      end

      for (genvar row = 3 * GROUPS; row < INPUTS; row++) begin : g_pass
        assign rows[row - GROUPS] = g_level[level - 1].rows[row];
      end

      for (genvar row = INPUTS - GROUPS; row < ROWS; row++) begin : g_empty
        assign rows[row] = '0;
      end
    end
  end

  // Take the product's sign from the operands, so that it is ready a stage
  // before the product and can fold the product without waiting on its carry
  always_ff @(posedge core_clk) begin
    product_sum <= g_level[LEVELS].rows[0];
    product_carry <= g_level[LEVELS].rows[1];
    product_sign <= value[31] && mult != 16'd0;
  end

  // Add the carry-save pair and invert negative products, which turns the
  // sign extension into leading zeros and the range check into a zero test
  assign product = product_sum + product_carry;

  always_ff @(posedge core_clk) begin
    folded <= product ^ {47{product_sign}};
    sign <= product_sign;
  end

  // Shift right, keeping one extra bit below for the round bit
  assign shifted = {folded, sign} >> shift;

  // Round half to even
  assign quotient = shifted[8:1] ^ {8{sign}};
  assign in_range = shifted[47:8] == 40'd0;
  assign round_bit = shifted[0] ^ sign;
  assign sticky = sign ? !(&(folded[45:0] | ~sticky_mask)) : |(folded[45:0] & sticky_mask);
  assign increment = round_bit & (sticky | quotient[0]);

  // Saturate to INT8
  always_ff @(posedge core_clk) begin
    if (!in_range) begin
      result <= {sign, {7{~sign}}};
    end else if (increment && quotient == 8'h7f) begin
      result <= 8'h7f;
    end else begin
      result <= quotient + 8'(increment);
    end
  end

endmodule
