// Pass list

module kpm_seq_rom (
  input  logic [5:0] index,
  output logic [2:0] kind,
  output logic       image,
  output logic       other,
  output logic       wide,
  output logic       tall,
  output logic [1:0] dest,
  output logic       gelu,
  output logic       resid,
  output logic [7:0] source_row,
  output logic [7:0] dest_row
);

  // pass kinds
  localparam logic [2:0] COPY  = 3'd0;
  localparam logic [2:0] PROJ  = 3'd1;
  localparam logic [2:0] ATTN  = 3'd2;
  localparam logic [2:0] SCORE = 3'd3;
  localparam logic [2:0] STAGE = 3'd4;
  localparam logic [2:0] NORM  = 3'd5;
  localparam logic [2:0] LOOP  = 3'd6;
  localparam logic [2:0] END   = 3'd7;

  // result destinations
  localparam logic [1:0] TO_KV = 2'd0;
  localparam logic [1:0] TO_QM = 2'd1;
  localparam logic [1:0] TO_DS = 2'd2;

  // images, copy sources and flags
  localparam logic A = 1'b0;
  localparam logic B = 1'b1;
  localparam logic DS = 1'b0;
  localparam logic QM = 1'b1;
  localparam logic N = 1'b0;
  localparam logic Y = 1'b1;

  // One entry a pass. A copy takes 64 rows from the state memories (other
  // clear) or the query memories (other set) of one image into the lane
  // memories from dest_row. A projection reads lane rows from source_row.
  // An attention pass takes the queries of image and the keys of other.
  function automatic logic [26:0] entry(
    input logic [2:0] entry_kind,
    input logic       entry_image,
    input logic       entry_other,
    input logic       entry_wide,
    input logic       entry_tall,
    input logic [1:0] entry_dest,
    input logic       entry_gelu,
    input logic       entry_resid,
    input logic [7:0] entry_source,
    input logic [7:0] entry_dest_row
  );
    return {entry_kind, entry_image, entry_other, entry_wide, entry_tall, entry_dest,
            entry_gelu, entry_resid, entry_source, entry_dest_row};
  endfunction

  logic [26:0] word;

  assign {kind, image, other, wide, tall, dest, gelu, resid, source_row, dest_row} = word;

  always_comb begin
    case (index)
      // self layer, image A
      6'd0:  word = entry(COPY, A, DS, N, N, TO_KV, N, N, 8'd0,   8'd0);
      6'd1:  word = entry(PROJ, A, N,  N, N, TO_QM, N, N, 8'd0,   8'd0);
      6'd2:  word = entry(PROJ, A, N,  N, N, TO_KV, N, N, 8'd0,   8'd64);
      6'd3:  word = entry(PROJ, A, N,  N, N, TO_KV, N, N, 8'd0,   8'd128);
      6'd4:  word = entry(ATTN, A, A,  N, N, TO_QM, N, N, 8'd0,   8'd0);
      6'd5:  word = entry(COPY, A, QM, N, N, TO_KV, N, N, 8'd0,   8'd64);
      6'd6:  word = entry(PROJ, A, N,  Y, Y, TO_KV, Y, N, 8'd0,   8'd128);
      6'd7:  word = entry(PROJ, A, N,  Y, N, TO_DS, N, Y, 8'd128, 8'd0);

      // self layer, image B
      6'd8:  word = entry(COPY, B, DS, N, N, TO_KV, N, N, 8'd0,   8'd0);
      6'd9:  word = entry(PROJ, B, N,  N, N, TO_QM, N, N, 8'd0,   8'd0);
      6'd10: word = entry(PROJ, B, N,  N, N, TO_KV, N, N, 8'd0,   8'd64);
      6'd11: word = entry(PROJ, B, N,  N, N, TO_KV, N, N, 8'd0,   8'd128);
      6'd12: word = entry(ATTN, B, B,  N, N, TO_QM, N, N, 8'd0,   8'd0);
      6'd13: word = entry(COPY, B, QM, N, N, TO_KV, N, N, 8'd0,   8'd64);
      6'd14: word = entry(PROJ, B, N,  Y, Y, TO_KV, Y, N, 8'd0,   8'd128);
      6'd15: word = entry(PROJ, B, N,  Y, N, TO_DS, N, Y, 8'd128, 8'd0);

      // cross layer: keys, values and queries from image B
      6'd16: word = entry(COPY, B, DS, N, N, TO_KV, N, N, 8'd0,   8'd0);
      6'd17: word = entry(PROJ, B, N,  N, N, TO_KV, N, N, 8'd0,   8'd64);
      6'd18: word = entry(PROJ, B, N,  N, N, TO_KV, N, N, 8'd0,   8'd128);
      6'd19: word = entry(PROJ, B, N,  N, N, TO_QM, N, N, 8'd0,   8'd0);

      // queries of image A and its attention to image B
      6'd20: word = entry(COPY, A, DS, N, N, TO_KV, N, N, 8'd0,   8'd0);
      6'd21: word = entry(PROJ, A, N,  N, N, TO_QM, N, N, 8'd0,   8'd0);
      6'd22: word = entry(ATTN, A, B,  N, N, TO_QM, N, N, 8'd0,   8'd0);

      // keys and values from image A, attention of image B
      6'd23: word = entry(PROJ, A, N,  N, N, TO_KV, N, N, 8'd0,   8'd64);
      6'd24: word = entry(PROJ, A, N,  N, N, TO_KV, N, N, 8'd0,   8'd128);
      6'd25: word = entry(ATTN, B, A,  N, N, TO_QM, N, N, 8'd0,   8'd0);

      // feed-forward of image A, then of image B
      6'd26: word = entry(COPY, A, QM, N, N, TO_KV, N, N, 8'd0,   8'd64);
      6'd27: word = entry(PROJ, A, N,  Y, Y, TO_KV, Y, N, 8'd0,   8'd128);
      6'd28: word = entry(PROJ, A, N,  Y, N, TO_DS, N, Y, 8'd128, 8'd0);
      6'd29: word = entry(COPY, B, DS, N, N, TO_KV, N, N, 8'd0,   8'd0);
      6'd30: word = entry(COPY, B, QM, N, N, TO_KV, N, N, 8'd0,   8'd64);
      6'd31: word = entry(PROJ, B, N,  Y, Y, TO_KV, Y, N, 8'd0,   8'd128);
      6'd32: word = entry(PROJ, B, N,  Y, N, TO_DS, N, Y, 8'd128, 8'd0);
      6'd33: word = entry(LOOP, A, N,  N, N, TO_KV, N, N, 8'd0,   8'd0);

      // final projections and the score matrix
      6'd34: word = entry(COPY, A, DS, N, N, TO_KV, N, N, 8'd0,   8'd0);
      6'd35: word = entry(PROJ, A, N,  N, N, TO_QM, N, N, 8'd0,   8'd0);
      6'd36: word = entry(COPY, B, DS, N, N, TO_KV, N, N, 8'd0,   8'd0);
      6'd37: word = entry(PROJ, B, N,  N, N, TO_KV, N, N, 8'd0,   8'd192);
      6'd38: word = entry(SCORE, A, B, N, N, TO_KV, N, N, 8'd192, 8'd0);
      6'd39: word = entry(STAGE, A, N, N, N, TO_KV, N, N, 8'd0,   8'd192);
      6'd40: word = entry(NORM, A, B,  N, N, TO_KV, N, N, 8'd0,   8'd0);
      default: word = entry(END, A, N, N, N, TO_KV, N, N, 8'd0, 8'd0);
    endcase
  end

endmodule
