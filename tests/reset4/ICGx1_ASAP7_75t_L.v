// LVT clock gate cell

// The kit ships Verilog models of its RVT cells only. The LVT gate has the
// same function, so it runs on the RVT model.
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  ICGx1_ASAP7_75t_R u_cell (
    .GCLK (GCLK),
    .ENA  (ENA),
    .SE   (SE),
    .CLK  (CLK)
  );

endmodule
