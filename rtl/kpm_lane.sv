// Tile lane

module kpm_lane #(
  parameter int INDEX = 0,
  parameter int SLOTS = 2
) (
  input  logic             clk,
  input  logic             acc_clk,
  input  logic [SLOTS-1:0] held_clk,
  input  logic [SLOTS-1:0] score_clk,
  input  logic             drain_clk,

  // stage 1 lane byte, slot and operand selects
  input  logic [7:0]  lane_byte,
  input  logic        slot_next,
  input  logic        use_bcast_next,
  input  logic        colsum_next,
  input  logic        softmax_next,

  // stage 2 controls
  input  logic [7:0]  bcast,
  input  logic [15:0] rmax,
  input  logic [7:0]  row,
  input  logic [5:0]  count,
  input  logic        colmax,
  input  logic        clear,
  input  logic        term_exponent,
  input  logic        term_byte,
  input  logic        term_score,
  input  logic        drain_bytes,

  // stage 3 controls
  input  logic        addend_signed,
  input  logic        drain_probability,

  // stage 4 controls
  input  logic        drain_acc,
  input  logic        drain_column,
  input  logic        capture_slot,
  input  logic [3:0]  score_shift,

  // drain chain
  input  logic [31:0] shift_in_one,
  input  logic [31:0] shift_in_four,
  output logic [31:0] drain,

  output logic [15:0] term
);

  logic signed [7:0]  operand;
  logic               slot;
  logic               use_bcast;
  logic               colsum;
  logic               softmax;
  logic [SLOTS-1:0][7:0]  held_slots;
  logic [SLOTS-1:0][7:0]  cmax_slots;
  logic [SLOTS-1:0][7:0]  carg_slots;
  logic [SLOTS-1:0][15:0] score_slots;
  logic signed [7:0]  held;
  logic signed [7:0]  cmax;
  logic signed [15:0] score;
  logic [7:0]         carg;
  logic signed [31:0] acc;
  logic               valid;
  logic signed [7:0]  factor;
  logic signed [15:0] product;
  logic [15:0]        reference;
  logic [15:0]        subtrahend;
  logic [16:0]        difference;
  logic [7:0]         index;
  logic [15:0]        exponent;
  logic [15:0]        term_next;
  logic               take;
  logic [SLOTS-1:0]   take_slot;
  logic [15:0]        addend;
  logic               clear_q;
  logic [31:0]        base;
  logic [31:0]        addend_wide;
  logic [31:0]        sum;
  logic               overflow;
  logic [31:0]        acc_next;
  logic signed [31:0] shifted;
  logic [15:0]        score_next;
  logic [8:0]         rounded;
  logic [6:0]         probability;

  // Delay the lane byte to meet the group registers
  always_ff @(posedge clk) begin
    operand <= lane_byte;
  end

  // Every lane registers its own slot and operand selects, which would
  // otherwise fan out to a whole group ahead of the subtractor and the
  // multiplier. The attribute stops synthesis from merging the copies.
  (* keep *)
  always_ff @(posedge clk) begin
    slot      <= (SLOTS > 1) && slot_next;
    use_bcast <= use_bcast_next;
    colsum    <= colsum_next;
    softmax   <= softmax_next;
  end

  // Read the registers of the current slot
  assign held  = held_slots[slot];
  assign cmax  = cmax_slots[slot];
  assign score = score_slots[slot];
  assign carg  = carg_slots[capture_slot && (SLOTS > 1)];

  assign valid = count > 6'(INDEX);

  // Multiply
  assign factor  = use_bcast ? $signed(bcast) : held;
  assign product = operand * factor;

  // Look up the exponent of the distance to the maximum
  assign reference  = colsum ? {{8{cmax[7]}}, cmax} : rmax;
  assign subtrahend = softmax ? score : {{8{operand[7]}}, operand};
  assign difference = {reference[15], reference} - {subtrahend[15], subtrahend};

  always_comb begin
    if (difference[16]) begin
      index = 8'd0;
    end else if (difference[15:8] != 8'd0) begin
      index = 8'd255;
    end else begin
      index = difference[7:0];
    end
  end

  kpm_exp_table u_exp (
    .index(index),
    .value(exponent)
  );

  // Select the tree operand
  always_comb begin
    if (!valid) begin
      term_next = (term_byte || term_score) ? 16'h8000 : 16'h0000;
    end else if (term_score) begin
      term_next = score;
    end else if (term_byte) begin
      term_next = {{8{operand[7]}}, operand};
    end else if (term_exponent) begin
      term_next = exponent;
    end else begin
      term_next = product;
    end
  end

  // Register the addend and the tree operand
  always_ff @(posedge clk) begin
    addend <= colsum ? exponent : product;
    term   <= term_next;
  end

  // Every lane keeps its own clear register to keep the fanout off the
  // accumulate loop. The attribute stops synthesis from merging the copies.
  (* keep *)
  always_ff @(posedge clk) begin
    clear_q <= clear;
  end

  // Accumulate with saturation
  assign base        = acc & {32{!clear_q}};
  assign addend_wide = {{16{addend_signed && addend[15]}}, addend};
  assign sum         = base + addend_wide;
  assign overflow    = (base[31] == addend_wide[31]) && (sum[31] != addend_wide[31]);
  assign acc_next    = overflow ? {addend_wide[31], {31{!addend_wide[31]}}} : sum;

  always_ff @(posedge acc_clk) begin
    acc <= acc_next;
  end

  // Hold the lane byte and capture the score, each slot on its own gated clock
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [7:0]  held_register;
    logic [15:0] score_register;

    always_ff @(posedge held_clk[s]) begin
      held_register <= operand;
    end

    always_ff @(posedge score_clk[s]) begin
      score_register <= score_next;
    end

    assign held_slots[s]  = held_register;
    assign score_slots[s] = score_register;
  end

  // Track the column maximum
  assign take = colmax && (clear || operand > cmax);

  always_comb begin
    take_slot       = '0;
    take_slot[slot] = take;
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (take_slot[s]) begin
        cmax_slots[s] <= operand;
        carg_slots[s] <= row;
      end
    end
  end

  // Saturate the shifted accumulator for the score
  assign shifted = acc >>> score_shift;

  always_comb begin
    if (shifted[31:15] == {17{shifted[31]}}) begin
      score_next = shifted[15:0];
    end else begin
      score_next = {shifted[31], {15{!shifted[31]}}};
    end
  end

  // Round the exponent to a probability byte
  assign rounded     = {1'b0, term[15:8]} + {8'd0, term[7]};
  assign probability = (rounded > 9'd127) ? 7'd127 : rounded[6:0];

  // Load or shift the drain register
  always_ff @(posedge drain_clk) begin
    if (drain_acc) begin
      drain <= acc;
    end else if (drain_column) begin
      drain <= {carg, acc[23:0]};
    end else if (drain_probability) begin
      drain <= {25'd0, probability};
    end else if (drain_bytes) begin
      drain <= shift_in_four;
    end else begin
      drain <= shift_in_one;
    end
  end

endmodule
