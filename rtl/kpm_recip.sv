// Reciprocal divider

module kpm_recip (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [23:0] divisor,
  output logic        done,
  output logic [15:0] quotient
);

  logic [23:0] divisor_held;
  logic [23:0] remainder;
  logic [3:0]  step;
  logic        busy;
  logic [24:0] partial;
  logic [24:0] difference;

  // Bring down the next dividend bit. Every low bit of 2**31 - 1 is one.
  assign partial = {remainder, 1'b1};
  assign difference = partial - {1'b0, divisor_held};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
    end else begin
      busy <= busy && step != 4'd15;
      done <= busy && step == 4'd15;
    end
  end

  // Load the top 15 dividend bits, which are below any legal divisor
  always_ff @(posedge core_clk) begin
    if (start) begin
      divisor_held <= divisor;
      remainder <= 24'h007fff;
      step <= 4'd0;
    end else if (busy) begin
      step <= step + 4'd1;
      if (difference[24]) begin
        remainder <= partial[23:0];
        quotient <= {quotient[14:0], 1'b0};
      end else begin
        remainder <= difference[23:0];
        quotient <= {quotient[14:0], 1'b1};
      end
    end
  end

endmodule
