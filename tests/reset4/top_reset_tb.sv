// Four-state reset bench, top level

`timescale 1ns/1ps

module top_reset_tb;

  localparam int RESET_CYCLES   = 16;
  localparam int RELEASE_CYCLES = 16;
  localparam int STAGGER_CYCLES = 8;
  localparam int WATCH_CYCLES   = 200;
  localparam int REPORT_LIMIT   = 10;

  logic         core_clk;
  logic         fabric_clk;
  logic         core_rst_n;
  logic         fabric_rst_n;
  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tlast;
  wire          s_axis_tready;
  wire  [63:0]  m_axis_tdata;
  wire          m_axis_tvalid;
  wire          m_axis_tlast;
  logic         m_axis_tready;
  logic         scan_en;
  logic         test_mode;
  logic [4:0]   scan_in;
  wire  [4:0]   scan_out;

  wire  [7:0]   control = {s_axis_tready, m_axis_tvalid, m_axis_tlast, scan_out};

  bit           watching;
  bit           fabric_in_reset;
  string        phase;
  int           unknowns;
  int           reset_leaks;
  realtime      first_unknown;
  int           late_ready;

  kpm_top u_dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clocks at 1 GHz and 400 MHz, with no common edge
  initial begin
    core_clk = 1'b0;
    forever #0.5 core_clk = ~core_clk;
  end

  initial begin
    fabric_clk = 1'b0;
    #0.3;
    forever #1.25 fabric_clk = ~fabric_clk;
  end

  // Report an unknown control output whenever one appears
  task automatic report_unknown(string where);
    unknowns++;
    if (unknowns == 1) begin
      first_unknown = $realtime;
    end
    if (unknowns <= REPORT_LIMIT) begin
      $display("Reset4: %0t, %s, %s: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b scan_out %b",
        $realtime, phase, where, s_axis_tready, m_axis_tvalid, m_axis_tlast, scan_out);
    end
  endtask

  always @(control or watching) begin
    if (watching && $isunknown(control)) begin
      report_unknown("change");
    end
  end

  always @(posedge fabric_clk) begin
    if (watching && $isunknown(control)) begin
      report_unknown("fabric edge");
    end
    if (fabric_in_reset && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
      reset_leaks++;
      if (reset_leaks <= REPORT_LIMIT) begin
        $display("Reset4: %0t, %s: s_axis_tready %b m_axis_tvalid %b while the fabric side is in reset",
          $realtime, phase, s_axis_tready, m_axis_tvalid);
      end
    end
  end

  // Hold a reset for the minimum length
  task automatic hold_reset(string name);
    phase = name;
    $display("Reset4: %s for %0d fabric cycles", name, RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge fabric_clk);
  endtask

  // Watch the outputs after a release, from the release latency on
  task automatic watch(string name);
    int ready_delay;
    phase = name;
    ready_delay = -1;
    for (int cycle = 1; cycle <= WATCH_CYCLES; cycle++) begin
      @(posedge fabric_clk);
      if (s_axis_tready === 1'b1 && ready_delay < 0) begin
        ready_delay = cycle;
      end
      if (cycle == RELEASE_CYCLES) begin
        watching = 1'b1;
      end
    end
    $display("Reset4: %s, %0d fabric cycles watched, s_axis_tready rose after %0d", name, WATCH_CYCLES, ready_delay);
    if (ready_delay < 0 || ready_delay > RELEASE_CYCLES) begin
      late_ready++;
    end
  endtask

  initial begin
    string release_order;
    string vcd_file;

    $timeformat(-12, 0, " ps", 0);
    if (!$value$plusargs("release=%s", release_order)) begin
      release_order = "together";
    end
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      $dumpfile(vcd_file);
      $dumpvars(1, u_dut.u_axis_in);
      $dumpvars(1, u_dut.u_axis_in.u_fifo);
      $dumpvars(1, u_dut.u_axis_out);
      $dumpvars(1, u_dut.u_axis_out.u_fifo);
    end

    // Idle inputs, functional mode
    s_axis_tdata  = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    m_axis_tready = 1'b1;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;

    // Both resets from an unknown state, then released in the given order
    core_rst_n      = 1'b0;
    fabric_rst_n    = 1'b0;
    fabric_in_reset = 1'b1;
    hold_reset("both resets");
    if (release_order == "together") begin
      #0.1;
      core_rst_n      = 1'b1;
      fabric_rst_n    = 1'b1;
      fabric_in_reset = 1'b0;
    end else if (release_order == "fabric_first") begin
      #0.1;
      fabric_rst_n    = 1'b1;
      fabric_in_reset = 1'b0;
      phase = "compute reset after the fabric release";
      repeat (STAGGER_CYCLES) @(posedge fabric_clk);
      #0.1;
      core_rst_n = 1'b1;
    end else if (release_order == "core_first") begin
      #0.1;
      core_rst_n = 1'b1;
      phase = "fabric reset after the compute release";
      repeat (STAGGER_CYCLES) @(posedge fabric_clk);
      #0.1;
      fabric_rst_n    = 1'b1;
      fabric_in_reset = 1'b0;
    end else begin
      $display("RESET4 FAIL unknown release order %s", release_order);
      $finish;
    end
    $display("Reset4: resets released, %s", release_order);

    // Every control output known from the release latency on
    watch("after the release");

    // Compute reset alone
    #0.1;
    core_rst_n = 1'b0;
    hold_reset("compute reset alone");
    #0.1;
    core_rst_n = 1'b1;
    watch("after the compute reset");

    // Fabric reset alone
    #0.1;
    fabric_rst_n    = 1'b0;
    fabric_in_reset = 1'b1;
    hold_reset("fabric reset alone");
    #0.1;
    fabric_rst_n    = 1'b1;
    fabric_in_reset = 1'b0;
    watch("after the fabric reset");

    // Verdict
    if (unknowns == 0 && reset_leaks == 0 && late_ready == 0) begin
      $display("RESET4 PASS kpm_top %s", release_order);
    end else begin
      if (unknowns > 0) begin
        $display("Reset4: first unknown at %0t", first_unknown);
      end
      $display("RESET4 FAIL kpm_top %s: %0d unknown control outputs, %0d ready or valid in reset, %0d late ready",
        release_order, unknowns, reset_leaks, late_ready);
    end
    $finish;
  end

endmodule
