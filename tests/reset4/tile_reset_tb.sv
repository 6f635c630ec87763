// Four-state reset bench, tile

`timescale 1ns/1ps

module tile_reset_tb;

  localparam int LANES        = 16;
  localparam int RESET_CYCLES = 16;
  localparam int EMPTY_CYCLES = 4;
  localparam int WATCH_CYCLES = 200;
  localparam int REPORT_LIMIT = 10;

  logic               core_clk;
  logic               rst_n;
  wire                res_valid;
  wire  [3:0]         scan_out;

  wire  [4:0]         control = {res_valid, scan_out};

  bit                 watching;
  string              phase;
  int                 unknowns;
  int                 valid_in_reset;
  realtime            first_unknown;

  kpm_tile #(
    .LANES (LANES)
  ) u_dut (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .lane_data    ('0),
    .bcast_data   ('0),
    .ctrl_op      ('0),
    .ctrl_sop     ('0),
    .ctrl_clear   (1'b0),
    .ctrl_capture ('0),
    .ctrl_shift   ('0),
    .ctrl_count   ('0),
    .ctrl_slot    (1'b0),
    .ctrl_drain   ('0),
    .rmax_data    ('0),
    .red_max      (),
    .red_idx      (),
    .red_sum      (),
    .res_data     (),
    .res_valid    (res_valid),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  initial begin
    core_clk = 1'b0;
    forever #0.5 core_clk = ~core_clk;
  end

  // Report an unknown control output whenever one appears
  task automatic report_unknown(string where);
    unknowns++;
    if (unknowns == 1) begin
      first_unknown = $realtime;
    end
    if (unknowns <= REPORT_LIMIT) begin
      $display("Reset4: %0t, %s, %s: res_valid %b scan_out %b", $realtime, phase, where, res_valid, scan_out);
    end
  endtask

  always @(control or watching) begin
    if (watching && $isunknown(control)) begin
      report_unknown("change");
    end
  end

  always @(posedge core_clk) begin
    if (watching && $isunknown(control)) begin
      report_unknown("clock edge");
    end
    if (watching && !rst_n && res_valid !== 1'b0) begin
      valid_in_reset++;
    end
  end

  initial begin
    string vcd_file;

    $timeformat(-12, 0, " ps", 0);
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      $dumpfile(vcd_file);
      $dumpvars(1, u_dut);
    end

    // Reset from an unknown state with the inputs idle. The operation
    // registers take the reset, and the pipeline behind them is empty
    // four cycles later.
    rst_n = 1'b0;
    phase = "reset";
    $display("Reset4: rst_n for %0d cycles", RESET_CYCLES);
    repeat (EMPTY_CYCLES) @(posedge core_clk);
    #0.1;
    watching = 1'b1;
    repeat (RESET_CYCLES - EMPTY_CYCLES) @(posedge core_clk);
    #0.1;
    rst_n = 1'b1;
    phase = "after the reset";
    repeat (WATCH_CYCLES) @(posedge core_clk);
    $display("Reset4: %0d cycles watched after the reset", WATCH_CYCLES);

    // Verdict
    if (unknowns == 0 && valid_in_reset == 0) begin
      $display("RESET4 PASS kpm_tile");
    end else begin
      if (unknowns > 0) begin
        $display("Reset4: first unknown at %0t", first_unknown);
      end
      $display("RESET4 FAIL kpm_tile: %0d unknown control outputs, res_valid high in %0d reset cycles",
        unknowns, valid_in_reset);
    end
    $finish;
  end

endmodule
