// Two-stage synchronizer

module kpm_sync #(
  parameter int WIDTH      = 1,
  parameter bit RESET_SYNC = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] first;

  if (RESET_SYNC) begin : g_reset
    // Assert at once and release through both stages
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first    <= '0;
        data_out <= '0;
      end else begin
        first    <= data_in;
        data_out <= first;
      end
    end
  end else begin : g_data
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        first    <= '0;
        data_out <= '0;
      end else begin
        first    <= data_in;
        data_out <= first;
      end
    end
  end

endmodule
