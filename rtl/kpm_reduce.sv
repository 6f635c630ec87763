// Tile reduction

module kpm_reduce #(
  parameter int LANES = 32
) (
  input  logic         core_clk,
  input  logic [127:0] tile_max,
  input  logic [39:0]  tile_idx,
  input  logic [175:0] tile_sum,
  input  logic [7:0]   tile_valid,
  output logic [15:0]  max_value,
  output logic [7:0]   max_index,
  output logic [24:0]  sum_value
);

  localparam int COLUMNS = 4;

  logic [15:0] column_value [0:COLUMNS-1];
  logic [7:0]  column_index [0:COLUMNS-1];
  logic        column_valid [0:COLUMNS-1];
  logic [22:0] column_sum   [0:COLUMNS-1];

  logic [3:0]  beaten [0:COLUMNS-1];
  logic [3:0]  winner;
  logic [3:0]  chosen;
  logic [15:0] root_value;
  logic [7:0]  root_index;
  logic [24:0] root_sum;
  logic [24:0] partial_sum [0:1];
  logic [24:0] partial_carry [0:1];
  logic [24:0] column_wide [0:COLUMNS-1];

  // True when candidate b beats candidate a. Lower indices win ties, and an
  // invalid b never wins, so with no valid candidate the first one stays.
  function automatic logic beats(
    input logic [15:0] a_value,
    input logic [7:0]  a_index,
    input logic        a_valid,
    input logic [15:0] b_value,
    input logic [7:0]  b_index,
    input logic        b_valid
  );
    logic greater;
    logic equal;
    greater = $signed(b_value) > $signed(a_value);
    equal = b_value == a_value;
    return b_valid && (!a_valid || greater || (equal && b_index < a_index));
  endfunction

  // Combine the south and north tile of each column
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    localparam int SOUTH = column;
    localparam int NORTH = column + COLUMNS;

    logic [15:0] south_value;
    logic [15:0] north_value;
    logic [7:0]  south_index;
    logic [7:0]  north_index;
    logic [21:0] south_sum;
    logic [21:0] north_sum;

    assign south_value = tile_max[16 * SOUTH +: 16];
    assign north_value = tile_max[16 * NORTH +: 16];
    assign south_index = 8'(LANES * SOUTH) + 8'(tile_idx[5 * SOUTH +: 5]);
    assign north_index = 8'(LANES * NORTH) + 8'(tile_idx[5 * NORTH +: 5]);
    assign south_sum = tile_sum[22 * SOUTH +: 22];
    assign north_sum = tile_sum[22 * NORTH +: 22];

    always_ff @(posedge core_clk) begin
      if (beats(south_value, south_index, tile_valid[SOUTH], north_value, north_index, tile_valid[NORTH])) begin
        column_value[column] <= north_value;
        column_index[column] <= north_index;
      end else begin
        column_value[column] <= south_value;
        column_index[column] <= south_index;
      end
      column_valid[column] <= tile_valid[SOUTH] | tile_valid[NORTH];
      column_sum[column] <= 23'($signed(south_sum)) + 23'($signed(north_sum));
    end
  end

  // Compare every pair of columns at once rather than in two rounds, because
  // the column registers are spread along the spine and the wire to the root
  // takes much of the cycle
  for (genvar column = 0; column < COLUMNS; column++) begin : g_compare
    for (genvar other = 0; other < COLUMNS; other++) begin : g_other
      if (other == column) begin : g_self
        assign beaten[column][other] = 1'b0;
      end else begin : g_pair
        assign beaten[column][other] = beats(column_value[column], column_index[column], column_valid[column],
                                             column_value[other], column_index[other], column_valid[other]);
      end
    end

    assign winner[column] = beaten[column] == 4'b0000;
  end

  // Take the lowest unbeaten column. Only with no valid column is more than
  // one column unbeaten, and then column 0 is taken.
  assign chosen = winner & ~(winner - 4'd1);

  always_comb begin
    root_value = '0;
    root_index = '0;
    for (int column = 0; column < COLUMNS; column++) begin
      root_value = root_value | ({16{chosen[column]}} & column_value[column]);
      root_index = root_index | ({8{chosen[column]}} & column_index[column]);
    end
  end

  // Add the four column sums in carry-save form, then once with carries
  for (genvar column = 0; column < COLUMNS; column++) begin : g_widen
    assign column_wide[column] = 25'($signed(column_sum[column]));
  end

  assign partial_sum[0] = column_wide[0] ^ column_wide[1] ^ column_wide[2];
  assign partial_carry[0] = ((column_wide[0] & column_wide[1]) | (column_wide[0] & column_wide[2]) | (column_wide[1] & column_wide[2])) << 1;
  assign partial_sum[1] = partial_sum[0] ^ partial_carry[0] ^ column_wide[3];
  assign partial_carry[1] = ((partial_sum[0] & partial_carry[0]) | (partial_sum[0] & column_wide[3]) | (partial_carry[0] & column_wide[3])) << 1;
  assign root_sum = partial_sum[1] + partial_carry[1];

  always_ff @(posedge core_clk) begin
    max_value <= root_value;
    max_index <= root_index;
    sum_value <= root_sum;
  end

endmodule
