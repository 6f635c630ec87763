// Memory wrapper

module kpm_sram (
  input  logic         clk,
  input  logic [7:0]   addr,
  input  logic         ce,
  input  logic         we,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  fakeram7_256x256 u_macro (
    .clk    (clk),
    .addr_in(addr),
    .ce_in  (ce),
    .we_in  (we),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
