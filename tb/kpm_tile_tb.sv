// Tile testbench

module kpm_tile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import kpm_pkg::*;

  // The tile is built at its default LANES, and each lane then holds
  // 32 / LANES slots of held, score, cmax and carg.
  localparam int LANES = 16;
  localparam int SLOTS = 32 / LANES;
  localparam int RING = 16;
  localparam int MAX_PRINTED = 12;

  // Keep score and drain readers this many cycles behind the capture or
  // SOFTMAX that loads them, and COLMAX as far behind a COLUMN capture,
  // a margin over the read cycles of the tile's latency table.
  localparam int READ_GAP = 5;

  // clock and reset
  real period_ns = 1.0;
  logic core_clk = 1'b0;
  logic rst_n = 1'b0;

  // tile pins
  logic [8*LANES-1:0] lane_data = '0;
  logic [7:0] bcast_data = '0;
  logic [2:0] ctrl_op = OP_NOP;
  logic [1:0] ctrl_sop = SOP_NOP;
  logic ctrl_clear = 1'b0;
  logic [1:0] ctrl_capture = CAP_NONE;
  logic [3:0] ctrl_shift = '0;
  logic [5:0] ctrl_count = '0;
  logic ctrl_slot = 1'b0;
  logic [1:0] ctrl_drain = DRAIN_NONE;
  logic [15:0] rmax_data = '0;
  logic [15:0] red_max;
  logic [4:0] red_idx;
  logic [21:0] red_sum;
  logic [31:0] res_data;
  logic res_valid;
  logic [3:0] scan_out;

  kpm_tile dut (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .lane_data    (lane_data),
    .bcast_data   (bcast_data),
    .ctrl_op      (ctrl_op),
    .ctrl_sop     (ctrl_sop),
    .ctrl_clear   (ctrl_clear),
    .ctrl_capture (ctrl_capture),
    .ctrl_shift   (ctrl_shift),
    .ctrl_count   (ctrl_count),
    .ctrl_slot    (ctrl_slot),
    .ctrl_drain   (ctrl_drain),
    .rmax_data    (rmax_data),
    .red_max      (red_max),
    .red_idx      (red_idx),
    .red_sum      (red_sum),
    .res_data     (res_data),
    .res_valid    (res_valid),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (4'b0000),
    .scan_out     (scan_out)
  );

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // Exponent table
  int exp_table [256];

  initial begin
    for (int d = 0; d < 256; d++) begin
      exp_table[d] = $rtoi(32768.0 * $exp(-d / 16.0) + 0.5);
    end
  end

  // Random numbers
  logic [63:0] rng_state = 64'h9e3779b97f4a7c15;

  function automatic logic [31:0] random32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic int random_byte();
    logic [31:0] value;
    value = random32();
    return int'($signed(value[7:0]));
  endfunction

  // Arithmetic of the contract
  function automatic longint sat32(longint value);
    if (value > 64'sd2147483647) begin
      return 64'sd2147483647;
    end
    if (value < -64'sd2147483648) begin
      return -64'sd2147483648;
    end
    return value;
  endfunction

  function automatic int sat16(longint value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return int'(value);
  endfunction

  function automatic int exponent(longint difference);
    if (difference < 0) begin
      return exp_table[0];
    end
    if (difference > 255) begin
      return exp_table[255];
    end
    return exp_table[difference];
  endfunction

  function automatic int probability(int e);
    int p;
    p = (e + 128) >> 8;
    return (p > 127) ? 127 : p;
  endfunction

  // Operation for the next cycle
  logic [2:0] next_op;
  logic [1:0] next_sop;
  bit next_clear;
  logic [1:0] next_capture;
  int next_shift;
  int next_count;
  int next_slot;
  logic [1:0] next_drain;
  int next_lane [LANES];
  int next_bcast;
  int next_rmax;

  task automatic clear_next();
    next_op = OP_NOP;
    next_sop = SOP_NOP;
    next_clear = 1'b0;
    next_capture = CAP_NONE;
    next_shift = 0;
    next_slot = 0;
    next_drain = DRAIN_NONE;
    next_bcast = 0;
    next_rmax = 0;
    for (int k = 0; k < LANES; k++) begin
      next_lane[k] = 0;
    end
  endtask

  // Reference lane state
  longint acc [LANES];
  bit acc_known [LANES];
  int held [SLOTS * LANES];
  bit held_known [SLOTS * LANES];
  int score [SLOTS * LANES];
  bit score_known [SLOTS * LANES];
  int cmax [SLOTS * LANES];
  bit cmax_known [SLOTS * LANES];
  int carg [SLOTS * LANES];
  bit carg_known [SLOTS * LANES];
  logic [31:0] drain [LANES];
  logic [31:0] drain_known [LANES];
  int row;
  bit row_known;

  // Expected outputs by cycle
  bit expect_max [RING];
  bit expect_max_known [RING];
  logic [15:0] expect_max_value [RING];
  logic [4:0] expect_max_index [RING];
  bit expect_sum [RING];
  bit expect_sum_known [RING];
  logic [21:0] expect_sum_value [RING];
  bit expect_res [RING];
  logic [31:0] expect_res_value [RING];
  logic [31:0] expect_res_known [RING];
  string issued_name [RING];

  longint cycle;
  longint checks;
  int errors;
  bit checking;

  // Hazard bookkeeping for the random mix
  longint last_score_capture;
  longint last_drain_load;
  longint last_drain_read;
  longint last_column_capture;

  task automatic report_mismatch(string what, longint expected, longint got, string source);
    errors++;
    if (errors <= MAX_PRINTED) begin
      $display("MISMATCH cycle %0d %s: expected 0x%0h got 0x%0h (%s)", cycle, what, expected, got, source);
    end
  endtask

  // Compare the pins with the expectation of this cycle
  task automatic check_outputs();
    int slot;
    slot = int'(cycle % RING);
    if (!checking) begin
      return;
    end

    if ($isunknown(res_valid)) begin
      report_mismatch("res_valid is unknown", 0, 0, "any cycle after reset");
    end
    else if (res_valid !== expect_res[slot]) begin
      report_mismatch("res_valid", longint'(expect_res[slot]), longint'(res_valid), issued_name[(slot + RING - TILE_DRAIN_LAT) % RING]);
    end
    else if (expect_res[slot]) begin
      checks++;
      if (((res_data ^ expect_res_value[slot]) & expect_res_known[slot]) !== 32'd0) begin
        report_mismatch("res_data", longint'(expect_res_value[slot]), longint'(res_data), issued_name[(slot + RING - TILE_DRAIN_LAT) % RING]);
      end
    end

    if (expect_max[slot] && expect_max_known[slot]) begin
      checks++;
      if (red_max !== expect_max_value[slot]) begin
        report_mismatch("red_max", longint'(expect_max_value[slot]), longint'(red_max), issued_name[(slot + RING - TILE_TREE_LAT) % RING]);
      end
      if (red_idx !== expect_max_index[slot]) begin
        report_mismatch("red_idx", longint'(expect_max_index[slot]), longint'(red_idx), issued_name[(slot + RING - TILE_TREE_LAT) % RING]);
      end
    end

    if (expect_sum[slot] && expect_sum_known[slot]) begin
      checks++;
      if (red_sum !== expect_sum_value[slot]) begin
        report_mismatch("red_sum", longint'(expect_sum_value[slot]), longint'(red_sum), issued_name[(slot + RING - TILE_TREE_LAT) % RING]);
      end
    end

    expect_res[slot] = 1'b0;
    expect_max[slot] = 1'b0;
    expect_sum[slot] = 1'b0;
  endtask

  // Record a tree maximum due at the pins
  task automatic predict_max(bit known, longint values [LANES], bit present [LANES]);
    int slot;
    longint best;
    int index;
    bit found;
    slot = int'((cycle + TILE_TREE_LAT) % RING);
    best = -32768;
    index = 0;
    found = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      if (present[k] && (!found || values[k] > best)) begin
        best = values[k];
        index = k;
        found = 1'b1;
      end
    end
    expect_max[slot] = 1'b1;
    expect_max_known[slot] = known;
    expect_max_value[slot] = 16'(best);
    expect_max_index[slot] = 5'(index);
  endtask

  // Record a tree sum due at the pins
  task automatic predict_sum(bit known, longint total);
    int slot;
    slot = int'((cycle + TILE_TREE_LAT) % RING);
    expect_sum[slot] = 1'b1;
    expect_sum_known[slot] = known;
    expect_sum_value[slot] = 22'(total);
  endtask

  function automatic string op_name(logic [2:0] op, logic [1:0] sop, bit clear, logic [1:0] capture, logic [1:0] drain_op);
    string name;
    case (op)
      OP_MAC: name = "MAC";
      OP_TREE: name = "TREE";
      OP_LOAD: name = "LOAD";
      OP_COLMAX: name = "COLMAX";
      OP_COLSUM: name = "COLSUM";
      OP_ROWSUM: name = "ROWSUM";
      default: name = "NOP";
    endcase
    if (clear) begin
      name = {name, "+clear"};
    end
    if (sop == SOP_SCOREMAX) begin
      name = {name, " SCOREMAX"};
    end
    if (sop == SOP_SOFTMAX) begin
      name = {name, " SOFTMAX"};
    end
    if (capture == CAP_SCORE) begin
      name = {name, " capture SCORE"};
    end
    if (capture == CAP_DRAIN) begin
      name = {name, " capture DRAIN"};
    end
    if (capture == CAP_COLUMN) begin
      name = {name, " capture COLUMN"};
    end
    if (drain_op == DRAIN_WORD) begin
      name = {name, " drain WORD"};
    end
    if (drain_op == DRAIN_BYTES) begin
      name = {name, " drain BYTES"};
    end
    return name;
  endfunction

  // Apply the operation of this cycle to the reference
  task automatic model_step();
    bit valid [LANES];
    longint values [LANES];
    longint base;
    longint total;
    bit known;
    int slot;
    int e;
    int base_slot;

    base_slot = (SLOTS == 1) ? 0 : LANES * next_slot;

    for (int k = 0; k < LANES; k++) begin
      valid[k] = k < next_count;
    end
    issued_name[cycle % RING] = $sformatf("%s issued in cycle %0d, slot %0d, count %0d",
      op_name(next_op, next_sop, next_clear, next_capture, next_drain), cycle, next_slot, next_count);

    // accumulator path
    case (next_op)
      OP_MAC: begin
        for (int k = 0; k < LANES; k++) begin
          base = next_clear ? 0 : acc[k];
          acc[k] = sat32(base + longint'(next_lane[k]) * longint'(next_bcast));
          acc_known[k] = valid[k] && (next_clear || acc_known[k]);
        end
      end
      OP_TREE: begin
        total = 0;
        known = 1'b1;
        for (int k = 0; k < LANES; k++) begin
          if (valid[k]) begin
            total += longint'(next_lane[k]) * longint'(held[base_slot + k]);
            known &= held_known[base_slot + k];
          end
        end
        predict_sum(known, total);
      end
      OP_LOAD: begin
        for (int k = 0; k < LANES; k++) begin
          held[base_slot + k] = next_lane[k];
          held_known[base_slot + k] = valid[k];
        end
      end
      OP_COLMAX: begin
        if (next_clear && base_slot == 0) begin
          row = 0;
          row_known = 1'b1;
        end
        known = 1'b1;
        for (int k = 0; k < LANES; k++) begin
          if (next_clear || next_lane[k] > cmax[base_slot + k]) begin
            cmax[base_slot + k] = next_lane[k];
            carg[base_slot + k] = row;
            carg_known[base_slot + k] = valid[k] && row_known && (next_clear || cmax_known[base_slot + k]);
          end
          else begin
            carg_known[base_slot + k] = valid[k] && carg_known[base_slot + k] && cmax_known[base_slot + k];
          end
          cmax_known[base_slot + k] = valid[k] && (next_clear || cmax_known[base_slot + k]);
          values[k] = next_lane[k];
        end
        predict_max(1'b1, values, valid);
        if (SLOTS == 1 || next_slot == SLOTS - 1) begin
          row = row + 1;
        end
      end
      OP_COLSUM: begin
        for (int k = 0; k < LANES; k++) begin
          base = next_clear ? 0 : acc[k];
          acc[k] = sat32(base + exponent(cmax[base_slot + k] - next_lane[k]));
          acc_known[k] = valid[k] && (next_clear || acc_known[k]) && cmax_known[base_slot + k];
        end
      end
      OP_ROWSUM: begin
        total = 0;
        for (int k = 0; k < LANES; k++) begin
          if (valid[k]) begin
            total += exponent(longint'(next_rmax) - next_lane[k]);
          end
        end
        predict_sum(1'b1, total);
      end
      default: begin
      end
    endcase

    // score path
    case (next_sop)
      SOP_SCOREMAX: begin
        known = 1'b1;
        for (int k = 0; k < LANES; k++) begin
          values[k] = score[base_slot + k];
          if (valid[k]) begin
            known &= score_known[base_slot + k];
          end
        end
        predict_max(known, values, valid);
      end
      SOP_SOFTMAX: begin
        total = 0;
        known = 1'b1;
        for (int k = 0; k < LANES; k++) begin
          e = valid[k] ? exponent(longint'(next_rmax) - score[base_slot + k]) : 0;
          total += e;
          drain[k] = 32'(probability(e));
          drain_known[k] = (!valid[k] || score_known[base_slot + k]) ? 32'h000000ff : 32'h0;
          if (valid[k]) begin
            known &= score_known[base_slot + k];
          end
        end
        predict_sum(known, total);
      end
      default: begin
      end
    endcase

    // captures take the accumulator after this cycle's operation
    case (next_capture)
      CAP_SCORE: begin
        for (int k = 0; k < LANES; k++) begin
          score[base_slot + k] = sat16(acc[k] >>> next_shift);
          score_known[base_slot + k] = acc_known[k];
        end
      end
      CAP_DRAIN: begin
        for (int k = 0; k < LANES; k++) begin
          drain[k] = 32'(acc[k]);
          drain_known[k] = acc_known[k] ? 32'hffffffff : 32'h0;
        end
      end
      CAP_COLUMN: begin
        for (int k = 0; k < LANES; k++) begin
          drain[k] = {8'(carg[base_slot + k]), 24'(acc[k])};
          drain_known[k] = {{8{carg_known[base_slot + k] && acc_known[k]}}, {24{acc_known[k]}}};
        end
      end
      default: begin
      end
    endcase

    // drains
    slot = int'((cycle + TILE_DRAIN_LAT) % RING);
    if (next_drain == DRAIN_WORD) begin
      expect_res[slot] = 1'b1;
      expect_res_value[slot] = drain[0];
      expect_res_known[slot] = drain_known[0];
      for (int k = 0; k < LANES - 1; k++) begin
        drain[k] = drain[k + 1];
        drain_known[k] = drain_known[k + 1];
      end
      drain_known[LANES - 1] = 32'h0;
    end
    if (next_drain == DRAIN_BYTES) begin
      expect_res[slot] = 1'b1;
      for (int k = 0; k < 4; k++) begin
        expect_res_value[slot][8*k +: 8] = drain[k][7:0];
        expect_res_known[slot][8*k +: 8] = drain_known[k][7:0];
      end
      for (int k = 0; k < LANES - 4; k++) begin
        drain[k] = drain[k + 4];
        drain_known[k] = drain_known[k + 4];
      end
      for (int k = LANES - 4; k < LANES; k++) begin
        drain_known[k] = 32'h0;
      end
    end

    // hazard bookkeeping
    if (next_capture == CAP_SCORE) begin
      last_score_capture = cycle;
    end
    if (next_capture == CAP_DRAIN || next_capture == CAP_COLUMN || next_sop == SOP_SOFTMAX) begin
      last_drain_load = cycle;
    end
    if (next_drain != DRAIN_NONE) begin
      last_drain_read = cycle;
    end
    if (next_capture == CAP_COLUMN) begin
      last_column_capture = cycle;
    end
  endtask

  function automatic int highest_score(int count, int slot);
    int best;
    best = -32768;
    for (int k = 0; k < count; k++) begin
      if (score[LANES * (slot % SLOTS) + k] > best) begin
        best = score[LANES * (slot % SLOTS) + k];
      end
    end
    return best;
  endfunction

  // Each cycle: check the pins, drive the next operation, advance
  event cycle_done;
  bit running = 1'b0;

  always @(negedge core_clk) begin
    if (running) begin
      check_outputs();
      ctrl_op <= next_op;
      ctrl_sop <= next_sop;
      ctrl_clear <= next_clear;
      ctrl_capture <= next_capture;
      ctrl_shift <= 4'(next_shift);
      ctrl_count <= 6'(next_count);
      ctrl_slot <= 1'(next_slot);
      ctrl_drain <= next_drain;
      bcast_data <= 8'(next_bcast);
      rmax_data <= 16'(next_rmax);
      for (int k = 0; k < LANES; k++) begin
        lane_data[8*k +: 8] <= 8'(next_lane[k]);
      end
      model_step();
      clear_next();
      cycle++;
      -> cycle_done;
    end
  end

  task automatic tick();
    @(cycle_done);
  endtask

  task automatic idle(int cycles);
    for (int n = 0; n < cycles; n++) begin
      tick();
    end
  endtask

  // Read every lane's drain register as words
  task automatic drain_words(int words);
    for (int n = 0; n < words; n++) begin
      next_drain = DRAIN_WORD;
      tick();
    end
  endtask

  task automatic drain_bytes();
    for (int n = 0; n < LANES / 4; n++) begin
      next_drain = DRAIN_BYTES;
      tick();
    end
  endtask

  task automatic random_lanes(int low, int high);
    for (int k = 0; k < LANES; k++) begin
      next_lane[k] = low + random_below(high - low + 1);
    end
  endtask

  // One dot product per lane, then read it back
  task automatic mac_sum(int length, logic [1:0] capture);
    int slot;
    slot = next_slot;
    for (int n = 0; n < length; n++) begin
      next_slot = slot;
      next_op = OP_MAC;
      next_clear = (n == 0);
      random_lanes(-128, 127);
      next_bcast = random_byte();
      if (n == length - 1) begin
        next_capture = capture;
        next_shift = random_below(16);
      end
      tick();
    end
  endtask

  // Directed checks of every operation
  task automatic run_directed();
    int counts [7] = '{LANES, 0, 1, LANES / 2 + 1, LANES - 1, LANES, 8};
    int tie_lane;
    int slot;

    $display("directed: MAC sums, DRAIN capture and word drain at each lane count");
    foreach (counts[n]) begin
      next_count = counts[n];
      mac_sum(64, CAP_DRAIN);
      idle(READ_GAP);
      next_count = counts[n];
      drain_words(LANES);
    end
    next_count = LANES;
    idle(4);

    $display("directed: SCORE capture in each slot, SCOREMAX and SOFTMAX with byte drain");
    foreach (counts[n]) begin
      for (int capture_slot = 0; capture_slot < SLOTS; capture_slot++) begin
        next_count = counts[n];
        next_slot = capture_slot;
        mac_sum(64, CAP_SCORE);
      end
      idle(READ_GAP);
      for (int read_slot = SLOTS - 1; read_slot >= 0; read_slot--) begin
        next_count = counts[n];
        next_slot = read_slot;
        next_sop = SOP_SCOREMAX;
        tick();
      end
      for (int read_slot = 0; read_slot < SLOTS; read_slot++) begin
        next_count = counts[n];
        next_slot = read_slot;
        next_rmax = highest_score(counts[n], read_slot) + random_below(3);
        next_rmax = (next_rmax > 32767) ? 32767 : next_rmax;
        next_sop = SOP_SOFTMAX;
        tick();
        idle(READ_GAP);
        drain_bytes();
      end
      next_count = counts[n];
      next_op = OP_ROWSUM;
      random_lanes(-128, 127);
      next_rmax = 127;
      tick();
    end

    $display("directed: equal scores give a tree sum of %0d x 32768", LANES);
    next_count = LANES;
    for (int n = 0; n < 4; n++) begin
      next_op = OP_MAC;
      next_clear = (n == 0);
      for (int k = 0; k < LANES; k++) begin
        next_lane[k] = 5;
      end
      next_bcast = 3;
      next_capture = (n == 3) ? CAP_SCORE : CAP_NONE;
      tick();
    end
    idle(READ_GAP);
    next_sop = SOP_SCOREMAX;
    tick();
    next_sop = SOP_SOFTMAX;
    next_rmax = 60;
    tick();
    idle(READ_GAP);
    drain_bytes();
    next_op = OP_ROWSUM;
    next_rmax = -7;
    for (int k = 0; k < LANES; k++) begin
      next_lane[k] = -7;
    end
    tick();
    next_op = OP_ROWSUM;
    next_rmax = 16'h7fff;
    for (int k = 0; k < LANES; k++) begin
      next_lane[k] = -128;
    end
    tick();
    next_op = OP_ROWSUM;
    next_rmax = -200;
    random_lanes(-128, 127);
    tick();

    $display("directed: LOAD in each slot, TREE in the next cycle, and a new LOAD behind the last TREE");
    foreach (counts[n]) begin
      for (int load_slot = 0; load_slot < SLOTS; load_slot++) begin
        next_count = counts[n];
        next_slot = load_slot;
        next_op = OP_LOAD;
        random_lanes(-128, 127);
        tick();
      end
      for (int m = 0; m < 32; m++) begin
        next_count = counts[n];
        next_slot = m % SLOTS;
        next_op = OP_TREE;
        random_lanes(-128, 127);
        tick();
      end
    end
    for (slot = 0; slot < SLOTS; slot++) begin
      next_count = LANES;
      next_slot = slot;
      next_op = OP_LOAD;
      for (int k = 0; k < LANES; k++) begin
        next_lane[k] = (slot == 0) ? -128 : 127;
      end
      tick();
      next_slot = slot;
      next_op = OP_TREE;
      for (int k = 0; k < LANES; k++) begin
        next_lane[k] = -128;
      end
      tick();
      next_slot = slot;
      next_op = OP_TREE;
      for (int k = 0; k < LANES; k++) begin
        next_lane[k] = 127;
      end
      tick();
    end

    $display("directed: tree maximum ties go to the lowest lane");
    next_count = LANES;
    next_op = OP_COLMAX;
    next_clear = 1'b1;
    for (int k = 0; k < LANES; k++) begin
      next_lane[k] = -128;
    end
    tick();
    for (int n = 0; n < 24; n++) begin
      next_count = LANES;
      next_op = OP_COLMAX;
      random_lanes(-128, 100);
      tie_lane = random_below(LANES);
      for (int k = tie_lane; k < LANES; k += 1 + random_below(5)) begin
        next_lane[k] = 120;
      end
      tick();
    end
    for (int n = 1; n <= LANES; n++) begin
      next_count = n;
      next_op = OP_COLMAX;
      for (int k = 0; k < LANES; k++) begin
        next_lane[k] = (k == n - 1) ? 7 : (k < n) ? 6 : 100;
      end
      tick();
    end
    next_count = 0;
    next_op = OP_COLMAX;
    random_lanes(-128, 127);
    tick();
    next_count = 0;
    next_sop = SOP_SCOREMAX;
    tick();

    $display("directed: COLMAX over 256 rows in every slot, COLUMN capture and COLSUM");
    foreach (counts[n]) begin
      for (int r = 0; r < 256; r++) begin
        for (slot = 0; slot < SLOTS; slot++) begin
          next_count = counts[n];
          next_slot = slot;
          next_op = OP_COLMAX;
          next_clear = (r == 0);
          random_lanes(-128, 60 + ((r + 17 * slot) % 50));
          tick();
        end
      end
      for (slot = 0; slot < SLOTS; slot++) begin
        for (int r = 0; r < 256; r++) begin
          next_count = counts[n];
          next_slot = slot;
          next_op = OP_COLSUM;
          next_clear = (r == 0);
          random_lanes(-128, 127);
          if (r == 255) begin
            next_capture = CAP_COLUMN;
          end
          tick();
        end
        idle(READ_GAP);
        next_count = counts[n];
        drain_words(LANES);
      end
    end

    $display("directed: accumulator holds through other operations");
    next_count = LANES;
    mac_sum(10, CAP_NONE);
    next_op = OP_LOAD;
    random_lanes(-128, 127);
    tick();
    next_op = OP_TREE;
    random_lanes(-128, 127);
    tick();
    next_op = OP_ROWSUM;
    next_rmax = 100;
    random_lanes(-128, 127);
    tick();
    next_sop = SOP_SCOREMAX;
    tick();
    idle(7);
    for (int n = 0; n < 10; n++) begin
      next_op = OP_MAC;
      random_lanes(-128, 127);
      next_bcast = random_byte();
      next_capture = (n == 9) ? CAP_DRAIN : CAP_NONE;
      tick();
    end
    idle(READ_GAP);
    drain_words(LANES);

    $display("directed: COLSUM reaches the accumulator exactly TILE_ACC_LAT = %0d cycles after the pins", TILE_ACC_LAT);
    probe_colsum(-1);
    probe_colsum(0);
    probe_colsum(1);
  endtask

  // Probe the accumulator around one COLSUM with a DRAIN capture that
  // stands at the pins at an offset from it. A capture reads the
  // accumulator at the edge ending cycle t + 3, so it sees the COLSUM of
  // cycle t exactly when the COLSUM updates the accumulator at that edge.
  task automatic probe_colsum(int offset);
    longint earlier;
    int probe_errors;
    next_count = LANES;
    for (int r = 0; r < 4; r++) begin
      next_op = OP_COLMAX;
      next_clear = (r == 0);
      random_lanes(0, 127);
      tick();
    end
    for (int n = 0; n < 3; n++) begin
      next_op = OP_COLSUM;
      next_clear = (n == 0);
      random_lanes(-128, 127);
      tick();
    end
    if (offset < 0) begin
      next_capture = CAP_DRAIN;
      tick();
    end
    earlier = acc[0];
    next_op = OP_COLSUM;
    random_lanes(-128, 127);
    if (offset == 0) begin
      next_capture = CAP_DRAIN;
    end
    tick();
    if (offset > 0) begin
      next_capture = CAP_DRAIN;
      tick();
    end
    idle(READ_GAP);
    probe_errors = errors;
    drain_words(LANES);
    idle(TILE_DRAIN_LAT + 1);
    if (errors == probe_errors && offset < 0) begin
      $display("directed: capture at offset %0d from the COLSUM reads lane 0 = %0d, before the COLSUM", offset, earlier);
    end
    else if (errors == probe_errors) begin
      $display("directed: capture at offset %0d from the COLSUM reads lane 0 = %0d, after the COLSUM", offset, acc[0]);
    end
    else begin
      $display("directed: COLSUM latency probe at offset %0d failed", offset);
    end
  endtask

  // Saturation at both ends of the accumulator
  task automatic run_saturation();
    $display("saturation: 140000 MACs drive even lanes to -2^31 and odd lanes to 2^31 - 1");
    next_count = LANES;
    for (int n = 0; n < 140000; n++) begin
      next_op = OP_MAC;
      next_clear = (n == 0);
      for (int k = 0; k < LANES; k++) begin
        next_lane[k] = (k % 2 == 0) ? 127 : -128;
      end
      next_bcast = -128;
      tick();
      if (n == 70000) begin
        $display("saturation: %0d MACs issued", n);
      end
    end
    for (int n = 0; n < 100; n++) begin
      next_op = OP_MAC;
      for (int k = 0; k < LANES; k++) begin
        next_lane[k] = (k % 2 == 0) ? 127 : -128;
      end
      next_bcast = 127;
      next_capture = (n == 99) ? CAP_DRAIN : CAP_NONE;
      tick();
    end
    idle(READ_GAP);
    drain_words(LANES);

    $display("saturation: saturated accumulators through SCORE capture");
    for (int n = 0; n < 140000; n++) begin
      next_op = OP_MAC;
      next_clear = (n == 0);
      for (int k = 0; k < LANES; k++) begin
        next_lane[k] = (k < LANES / 2) ? 127 : -128;
      end
      next_bcast = -128;
      next_capture = (n == 139999) ? CAP_SCORE : CAP_NONE;
      tick();
    end
    idle(READ_GAP);
    next_sop = SOP_SCOREMAX;
    tick();
    next_sop = SOP_SOFTMAX;
    next_rmax = 32767;
    tick();
    idle(READ_GAP);
    drain_bytes();

    $display("saturation: 70000 COLSUMs of T[0] drive every lane to 2^31 - 1");
    for (int r = 0; r < 2; r++) begin
      next_op = OP_COLMAX;
      next_clear = (r == 0);
      for (int k = 0; k < LANES; k++) begin
        next_lane[k] = k - LANES / 2;
      end
      tick();
    end
    for (int n = 0; n < 70000; n++) begin
      next_op = OP_COLSUM;
      next_clear = (n == 0);
      for (int k = 0; k < LANES; k++) begin
        next_lane[k] = k - LANES / 2;
      end
      next_capture = (n == 69999) ? CAP_COLUMN : CAP_NONE;
      tick();
    end
    idle(READ_GAP);
    drain_words(LANES);
  endtask

  // Legal random operations, one a cycle
  task automatic run_random(int cycles);
    int choice;
    int count;
    longint best;
    bit tree_on_op;
    bit table_on_op;

    count = LANES;
    for (int n = 0; n < cycles; n++) begin
      if (n % 256 == 0) begin
        choice = random_below(8);
        count = (choice == 0) ? 0 : (choice == 1) ? LANES : (choice == 2) ? 1 + random_below(LANES - 1) : LANES;
      end
      if (n % 10000 == 0) begin
        $display("random: cycle %0d of %0d, %0d values checked", n, cycles, checks);
      end
      next_count = count;
      next_slot = random_below(SLOTS);

      // accumulator path
      choice = random_below(16);
      case (choice)
        0, 1, 2, 3, 4: next_op = OP_MAC;
        5, 6: next_op = OP_TREE;
        7: next_op = OP_LOAD;
        8, 9: next_op = (cycle >= last_column_capture + READ_GAP) ? OP_COLMAX : OP_NOP;
        10, 11: next_op = OP_COLSUM;
        12: next_op = OP_ROWSUM;
        default: next_op = OP_NOP;
      endcase
      next_clear = (random_below(8) == 0);
      if (random_below(2) == 0) begin
        random_lanes(-128, 127);
      end
      else begin
        random_lanes(-3, 3);
      end
      next_bcast = random_byte();
      best = -128;
      for (int k = 0; k < LANES; k++) begin
        if (next_lane[k] > best) begin
          best = next_lane[k];
        end
      end
      next_rmax = int'(best) + random_below(20) - 2;
      tree_on_op = next_op == OP_TREE || next_op == OP_COLMAX || next_op == OP_ROWSUM;
      table_on_op = next_op == OP_COLSUM || next_op == OP_ROWSUM;

      // score path, clear of the score capture and the other drain loads
      choice = random_below(8);
      if (!tree_on_op && cycle >= last_score_capture + READ_GAP) begin
        if (choice == 0) begin
          next_sop = SOP_SCOREMAX;
        end
        if (choice == 1 && !table_on_op && cycle >= last_drain_load + READ_GAP) begin
          next_sop = SOP_SOFTMAX;
          next_rmax = highest_score(count, next_slot) + random_below(4);
          next_rmax = (next_rmax > 32767) ? 32767 : next_rmax;
        end
      end

      // captures with the last operation of a sum
      choice = random_below(12);
      if (next_op == OP_MAC || next_op == OP_COLSUM || next_op == OP_NOP) begin
        if (choice == 0) begin
          next_capture = CAP_SCORE;
          next_shift = random_below(16);
        end
        if ((choice == 1 || choice == 2) && next_sop != SOP_SOFTMAX && cycle >= last_drain_load + READ_GAP
            && cycle > last_drain_read) begin
          next_capture = (choice == 1) ? CAP_DRAIN : CAP_COLUMN;
        end
      end

      // drains after the load has settled
      choice = random_below(4);
      if (choice == 0 && next_capture != CAP_DRAIN && next_capture != CAP_COLUMN && next_sop != SOP_SOFTMAX
          && cycle >= last_drain_load + READ_GAP) begin
        next_drain = (random_below(2) == 0) ? DRAIN_WORD : DRAIN_BYTES;
      end
      tick();
    end
  endtask

  // Watchdog
  initial begin
    #(5_000_000.0 * period_ns);
    $display("BENCH FAIL watchdog expired at cycle %0d", cycle);
    $finish;
  end

  // Main sequence
  initial begin
    string test;
    int seed;
    int cycles;

    if (!$value$plusargs("test=%s", test)) begin
      test = "directed";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 100000;
    end
    rng_state = rng_state ^ (64'(seed) * 64'h2545f4914f6cdd1d);
    $display("tile bench: test %s, seed %0d, LANES %0d", test, seed, LANES);

    for (int k = 0; k < LANES; k++) begin
      acc_known[k] = 1'b0;
      drain_known[k] = 32'h0;
    end
    for (int k = 0; k < SLOTS * LANES; k++) begin
      held_known[k] = 1'b0;
      score_known[k] = 1'b0;
      cmax_known[k] = 1'b0;
      carg_known[k] = 1'b0;
    end
    row_known = 1'b0;
    for (int s = 0; s < RING; s++) begin
      expect_max[s] = 1'b0;
      expect_sum[s] = 1'b0;
      expect_res[s] = 1'b0;
    end
    last_score_capture = -100;
    last_drain_load = -100;
    last_drain_read = -100;
    last_column_capture = -100;
    errors = 0;
    checks = 0;
    checking = 1'b0;
    cycle = 0;
    clear_next();
    next_count = LANES;

    // reset, then judge the pins from the first cycle after it
    rst_n = 1'b0;
    repeat (8) @(negedge core_clk);
    rst_n = 1'b1;
    running = 1'b1;
    checking = 1'b1;
    idle(8);

    if (test == "directed") begin
      run_directed();
    end
    else if (test == "random") begin
      run_random(cycles);
    end
    else if (test == "saturation") begin
      run_saturation();
    end
    else begin
      $display("unknown test %s", test);
      errors++;
    end
    idle(12);

    $display("tile bench: %0d cycles, %0d values checked, %0d mismatches", cycle, checks, errors);
    if (checks == 0) begin
      $display("no value was checked");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
