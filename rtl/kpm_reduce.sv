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

  logic [15:0] pair_value [0:1];
  logic [7:0]  pair_index [0:1];
  logic        pair_valid [0:1];
  logic [15:0] root_value;
  logic [7:0]  root_index;
  logic [24:0] root_sum;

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

  // Compare neighbouring columns, then the two winners
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    localparam int WEST = 2 * pair;
    localparam int EAST = 2 * pair + 1;

    always_comb begin
      if (beats(column_value[WEST], column_index[WEST], column_valid[WEST], column_value[EAST], column_index[EAST], column_valid[EAST])) begin
        pair_value[pair] = column_value[EAST];
        pair_index[pair] = column_index[EAST];
      end else begin
        pair_value[pair] = column_value[WEST];
        pair_index[pair] = column_index[WEST];
      end
      pair_valid[pair] = column_valid[WEST] | column_valid[EAST];
    end
  end

  always_comb begin
    if (beats(pair_value[0], pair_index[0], pair_valid[0], pair_value[1], pair_index[1], pair_valid[1])) begin
      root_value = pair_value[1];
      root_index = pair_index[1];
    end else begin
      root_value = pair_value[0];
      root_index = pair_index[0];
    end
  end

  // Add the four column sums
  assign root_sum = 25'($signed(column_sum[0])) + 25'($signed(column_sum[1])) + 25'($signed(column_sum[2])) + 25'($signed(column_sum[3]));

  always_ff @(posedge core_clk) begin
    max_value <= root_value;
    max_index <= root_index;
    sum_value <= root_sum;
  end

endmodule
