// Tile reduction

module kpm_reduce #(
  parameter int LANES = 16
) (
  input  logic         core_clk,
  input  logic [127:0] tile_max,
  // With two slots the lane indices stay below 16, so the top bit of each
  // is unused
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]  tile_idx,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [175:0] tile_sum,
  input  logic [7:0]   tile_valid,
  input  logic         slot,
  input  logic         in_valid,
  input  logic         pair,
  output logic [15:0]  max_value,
  output logic [7:0]   max_index,
  output logic [24:0]  sum_value,
  output logic         result_valid
);

  localparam int COLUMNS = 4;
  localparam int CANDIDATES = COLUMNS + 1;
  localparam int SLOTS = 32 / LANES;

  logic [15:0] column_value [0:COLUMNS-1];
  logic [7:0]  column_index [0:COLUMNS-1];
  logic        column_valid [0:COLUMNS-1];
  logic [22:0] column_sum   [0:COLUMNS-1];
  logic        column_slot;
  logic        column_in_valid;
  logic        column_pair;

  logic [15:0] candidate_value [0:CANDIDATES-1];
  logic [7:0]  candidate_index [0:CANDIDATES-1];
  logic        candidate_valid [0:CANDIDATES-1];
  logic [24:0] candidate_sum   [0:CANDIDATES-1];

  logic [CANDIDATES-1:0] beaten [0:CANDIDATES-1];
  logic [CANDIDATES-1:0] winner;
  logic [15:0] root_value;
  logic [7:0]  root_index;
  logic        root_valid;
  logic [24:0] root_sum;
  logic [24:0] partial_sum [0:2];
  logic [24:0] partial_carry [0:2];

  // Slot 0 half of a pair, held until its slot 1 half comes
  logic [15:0] saved_value;
  logic [7:0]  saved_index;
  logic        saved_valid;
  logic [24:0] saved_sum;
  logic        combine;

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
    if (SLOTS > 1) begin : g_slots
      assign south_index = {3'(SOUTH), slot, tile_idx[5 * SOUTH +: 4]};
      assign north_index = {3'(NORTH), slot, tile_idx[5 * NORTH +: 4]};
    end else begin : g_one_slot
      assign south_index = {3'(SOUTH), tile_idx[5 * SOUTH +: 5]};
      assign north_index = {3'(NORTH), tile_idx[5 * NORTH +: 5]};
    end
    assign south_sum = tile_sum[22 * SOUTH +: 22];
    assign north_sum = tile_sum[22 * NORTH +: 22];

    // Add the two tiles' sums in carry-select parts
    // The sums leave the tiles late in the cycle, and a 23-bit ripple sum
    // took about 540 ps at SS behind them (runs/top_rebuild.rst).
    logic [22:0] column_sum_next;

    kpm_add_select #(.WIDTH(23), .PART(8)) u_column_add (
      .a   (23'($signed(south_sum))),
      .b   (23'($signed(north_sum))),
      .sum (column_sum_next)
    );

    always_ff @(posedge core_clk) begin
      if (beats(south_value, south_index, tile_valid[SOUTH], north_value, north_index, tile_valid[NORTH])) begin
        column_value[column] <= north_value;
        column_index[column] <= north_index;
      end else begin
        column_value[column] <= south_value;
        column_index[column] <= south_index;
      end
      column_valid[column] <= tile_valid[SOUTH] | tile_valid[NORTH];
      column_sum[column] <= column_sum_next;
    end
  end

  always_ff @(posedge core_clk) begin
    column_slot <= slot;
    column_in_valid <= in_valid;
    column_pair <= pair;
  end

  // The held slot 0 result joins the four columns as a fifth candidate
  assign combine = column_pair && column_slot;

  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      candidate_value[column] = column_value[column];
      candidate_index[column] = column_index[column];
      candidate_valid[column] = column_valid[column];
      candidate_sum[column] = 25'($signed(column_sum[column]));
    end
    candidate_value[COLUMNS] = saved_value;
    candidate_index[COLUMNS] = saved_index;
    candidate_valid[COLUMNS] = combine && saved_valid;
    candidate_sum[COLUMNS] = combine ? saved_sum : 25'd0;
  end

  // Compare every pair of candidates at once rather than in rounds, because
  // the column registers are spread along the spine and the wire to the root
  // takes much of the cycle
  for (genvar candidate = 0; candidate < CANDIDATES; candidate++) begin : g_compare
    for (genvar other = 0; other < CANDIDATES; other++) begin : g_other
      if (other == candidate) begin : g_self
        assign beaten[candidate][other] = 1'b0;
      end else begin : g_pair
        assign beaten[candidate][other] = beats(candidate_value[candidate], candidate_index[candidate], candidate_valid[candidate],
                                                candidate_value[other], candidate_index[other], candidate_valid[other]);
      end
    end

    assign winner[candidate] = candidate_valid[candidate] && beaten[candidate] == '0;
  end

  // Valid candidates never tie, because their indices differ, so at most one
  // wins. With no valid candidate the result is zero.
  always_comb begin
    root_value = '0;
    root_index = '0;
    root_valid = 1'b0;
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      root_value = root_value | ({16{winner[candidate]}} & candidate_value[candidate]);
      root_index = root_index | ({8{winner[candidate]}} & candidate_index[candidate]);
      root_valid = root_valid | candidate_valid[candidate];
    end
  end

  // Add the five sums in carry-save form, then once with carries
  assign partial_sum[0] = candidate_sum[0] ^ candidate_sum[1] ^ candidate_sum[2];
  assign partial_carry[0] = ((candidate_sum[0] & candidate_sum[1]) | (candidate_sum[0] & candidate_sum[2]) | (candidate_sum[1] & candidate_sum[2])) << 1;
  assign partial_sum[1] = candidate_sum[3] ^ candidate_sum[4] ^ partial_sum[0];
  assign partial_carry[1] = ((candidate_sum[3] & candidate_sum[4]) | (candidate_sum[3] & partial_sum[0]) | (candidate_sum[4] & partial_sum[0])) << 1;
  assign partial_sum[2] = partial_carry[0] ^ partial_sum[1] ^ partial_carry[1];
  assign partial_carry[2] = ((partial_carry[0] & partial_sum[1]) | (partial_carry[0] & partial_carry[1]) | (partial_sum[1] & partial_carry[1])) << 1;
  assign root_sum = partial_sum[2] + partial_carry[2];

  always_ff @(posedge core_clk) begin
    max_value <= root_value;
    max_index <= root_index;
    sum_value <= root_sum;
    result_valid <= column_in_valid && (column_slot || !column_pair);
  end

  // Hold the slot 0 half of a pair
  always_ff @(posedge core_clk) begin
    if (column_in_valid && !column_slot) begin
      saved_value <= root_value;
      saved_index <= root_index;
      saved_valid <= root_valid;
      saved_sum <= root_sum;
    end
  end

endmodule
