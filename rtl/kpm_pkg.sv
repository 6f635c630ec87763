// Matcher constants

package kpm_pkg;

  // tile accumulator path operations
  localparam logic [2:0] OP_NOP    = 3'd0;
  localparam logic [2:0] OP_MAC    = 3'd1;
  localparam logic [2:0] OP_TREE   = 3'd2;
  localparam logic [2:0] OP_LOAD   = 3'd3;
  localparam logic [2:0] OP_COLMAX = 3'd4;
  localparam logic [2:0] OP_COLSUM = 3'd5;
  localparam logic [2:0] OP_ROWSUM = 3'd6;

  // tile score path operations
  localparam logic [1:0] SOP_NOP      = 2'd0;
  localparam logic [1:0] SOP_SCOREMAX = 2'd1;
  localparam logic [1:0] SOP_SOFTMAX  = 2'd2;

  // tile captures
  localparam logic [1:0] CAP_NONE   = 2'd0;
  localparam logic [1:0] CAP_SCORE  = 2'd1;
  localparam logic [1:0] CAP_DRAIN  = 2'd2;
  localparam logic [1:0] CAP_COLUMN = 2'd3;

  // tile drains
  localparam logic [1:0] DRAIN_NONE  = 2'd0;
  localparam logic [1:0] DRAIN_WORD  = 2'd1;
  localparam logic [1:0] DRAIN_BYTES = 2'd2;

  // tile latencies, in cycles after the operation stands at the pins
  localparam int TILE_ACC_LAT   = 3;
  localparam int TILE_TREE_LAT  = 5;
  localparam int TILE_DRAIN_LAT = 3;

  // post-processing latencies
  localparam int POST_LAT  = 6;
  localparam int RECIP_LAT = 17;
  localparam int REDUCE_LAT = 2;

  // packet types
  localparam logic [7:0] PKT_CONFIG  = 8'd1;
  localparam logic [7:0] PKT_DESC_A  = 8'd2;
  localparam logic [7:0] PKT_DESC_B  = 8'd3;
  localparam logic [7:0] PKT_WEIGHTS = 8'd4;

  // frame sizes
  localparam int KEYPOINTS    = 256;
  localparam int WEIGHT_BYTES = 317248;

  // status error flags
  localparam int ERR_SHORT      = 0;
  localparam int ERR_LONG       = 1;
  localparam int ERR_UNEXPECTED = 2;
  localparam int ERR_CONFIG     = 3;
  localparam int ERR_ABORTED    = 4;

endpackage
