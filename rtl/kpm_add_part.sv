// One part of a carry-select adder (kpm_add_select)

module kpm_add_part #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH:0]   sum
);

  assign sum = {1'b0, a} + {1'b0, b} + {{WIDTH{1'b0}}, carry_in};

endmodule
