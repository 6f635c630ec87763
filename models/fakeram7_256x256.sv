// Memory macro simulation model

module fakeram7_256x256 (
  output reg [255:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [255:0] memory [256];
  reg [255:0] last_read;

  // Write the whole word
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  // The macro's read data is undefined after a cycle without a read, and a
  // write counts as such a cycle. Drive the last word read with every bit
  // inverted then, so that a design that relies on the old data fails.
  always @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out    <= memory[addr_in];
      last_read <= memory[addr_in];
    end else begin
      rd_out <= ~last_read;
    end
  end

endmodule
