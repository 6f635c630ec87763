// Post-processing

module kpm_post (
  input  logic         core_clk,
  input  logic         rst_n,

  input  logic         req_valid,
  input  logic [127:0] req_acc,
  input  logic [31:0]  req_bias,
  input  logic [15:0]  req_mult,
  input  logic [5:0]   req_shift,
  input  logic         req_gelu,
  input  logic         req_resid,
  input  logic [31:0]  req_x,
  output logic         res_valid,
  output logic [31:0]  res_byte,

  input  logic         recip_start,
  input  logic [23:0]  recip_x,
  output logic         recip_done,
  output logic [15:0]  recip_q
);

  localparam int VALUES = 4;

  logic [127:0] acc;
  logic [31:0]  bias;
  logic [15:0]  mult;
  logic [15:0]  mult_delay;
  logic [5:0]   shift_delay [0:3];
  logic [45:0]  sticky_mask;
  logic [4:0]   valid_delay;
  logic         gelu_delay  [0:4];
  logic         resid_delay [0:4];
  logic [31:0]  x_delay     [0:4];
  logic [31:0]  rounded;
  logic [31:0]  activated;

  // Register the request
  always_ff @(posedge core_clk) begin
    if (req_valid) begin
      acc <= req_acc;
      bias <= req_bias;
      mult <= req_mult;
      shift_delay[0] <= req_shift;
      gelu_delay[0] <= req_gelu;
      resid_delay[0] <= req_resid;
      x_delay[0] <= req_x;
    end
  end

  // Carry the controls along the lane stages
  always_ff @(posedge core_clk) begin
    mult_delay <= mult;
    for (int stage = 1; stage < 4; stage++) begin
      shift_delay[stage] <= shift_delay[stage - 1];
    end
    for (int stage = 1; stage < 5; stage++) begin
      gelu_delay[stage] <= gelu_delay[stage - 1];
      resid_delay[stage] <= resid_delay[stage - 1];
      x_delay[stage] <= x_delay[stage - 1];
    end
  end

  // Track the valid requests
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid_delay <= '0;
      res_valid <= 1'b0;
    end else begin
      valid_delay <= {valid_delay[3:0], req_valid};
      res_valid <= valid_delay[4];
    end
  end

  // Decode the shift into the bits below the round bit, one stage early
  always_ff @(posedge core_clk) begin
    for (int bit_index = 0; bit_index < 46; bit_index++) begin
      sticky_mask[bit_index] <= shift_delay[2] >= 6'(bit_index + 2);
    end
  end

  // Requantize four values a cycle
  for (genvar lane = 0; lane < VALUES; lane++) begin : g_lane
    logic [7:0] table_out;
    logic [7:0] shaped;
    logic [7:0] old_state;
    logic [8:0] total;
    logic [7:0] limit;
    logic [7:0] clipped;

    kpm_requant u_requant (
      .core_clk    (core_clk),
      .acc         (acc[32 * lane +: 32]),
      .bias        (bias),
      .mult        (mult_delay),
      .shift       (shift_delay[3]),
      .sticky_mask (sticky_mask),
      .result      (rounded[8 * lane +: 8])
    );

    // One table for each value, because each is a single combinational lookup
    kpm_gelu_table u_gelu (
      .index (rounded[8 * lane +: 8]),
      .value (table_out)
    );

    // Apply the table, then the residual
    assign shaped = gelu_delay[4] ? table_out : rounded[8 * lane +: 8];
    assign old_state = x_delay[4][8 * lane +: 8];
    assign total = {old_state[7], old_state} + {shaped[7], shaped};

    // Saturate the residual sum
    assign limit = {total[8], {7{~total[8]}}};
    assign clipped = total[8] != total[7] ? limit : total[7:0];
    assign activated[8 * lane +: 8] = resid_delay[4] ? clipped : shaped;
  end

  always_ff @(posedge core_clk) begin
    res_byte <= activated;
  end

  // Reciprocal of row and column sums
  kpm_recip u_recip (
    .core_clk (core_clk),
    .rst_n    (rst_n),
    .start    (recip_start),
    .divisor  (recip_x),
    .done     (recip_done),
    .quotient (recip_q)
  );

endmodule
