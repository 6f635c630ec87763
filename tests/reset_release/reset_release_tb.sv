// Second compute reset during a reset release

module reset_release_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD_NS = 1.0;
  localparam real FABRIC_PERIOD_NS = 2.501;
  localparam real EDGE_CLEARANCE_NS = 0.005;
  localparam int RESET_CYCLES = 16;
  localparam real RESET_NS = RESET_CYCLES * FABRIC_PERIOD_NS;
  localparam int PHASES = 5;
  localparam real PHASE_STEP_NS = 1.1;
  localparam int STATUS_WAIT_CYCLES = 200;
  localparam int QUIET_CYCLES = 40;
  localparam logic [127:0] CONFIG_HEADER = 128'h1;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  realtime fabric_rise = 0.0;

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  // Stretch the fabric period by 1 ps so that the phase between the two
  // clocks moves through every value during the sweep
  always begin
    #1.250;
    fabric_clk = 1'b1;
    fabric_rise = $realtime;
    #1.251;
    fabric_clk = 1'b0;
  end

  // Move a reset edge clear of both clocks' edges, so that the count of
  // fabric_clk edges after it does not depend on the simulator's order
  task automatic clear_of_edges();
    real core_phase;
    forever begin
      core_phase = $realtime - $floor($realtime / (CORE_PERIOD_NS / 2.0)) * (CORE_PERIOD_NS / 2.0);
      if ($realtime - fabric_rise >= EDGE_CLEARANCE_NS
          && fabric_rise + FABRIC_PERIOD_NS - $realtime >= EDGE_CLEARANCE_NS
          && core_phase >= EDGE_CLEARANCE_NS
          && CORE_PERIOD_NS / 2.0 - core_phase >= EDGE_CLEARANCE_NS) begin
        break;
      end
      #0.011;
    end
  endtask

  // Ports
  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready = 1'b1;
  logic [4:0] scan_out;

  kpm_top dut (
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
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (5'b00000),
    .scan_out      (scan_out)
  );

  // Options
  string first_kind;
  real step_ns = 0.1;
  real span_ns = 30.0;

  initial begin
    if (!$value$plusargs("first=%s", first_kind)) begin
      first_kind = "core";
    end
    if (first_kind != "core" && first_kind != "fabric" && first_kind != "both") begin
      $display("RESET_RELEASE FAIL: unknown first reset %s", first_kind);
      $fatal(1, "unknown first reset");
    end
    if ($value$plusargs("step_ns=%f", step_ns)) begin
    end
    if ($value$plusargs("span_ns=%f", span_ns)) begin
    end
  end

  // State of the sweep point
  int point = 0;
  bit second_on = 1'b0;
  int second_edges = -1;
  int transfer_edge = -1;
  bit transfer_in_reset = 1'b0;
  int late_ready_edge = -1;
  int transfers = 0;
  int status_beats = 0;
  logic [63:0] status_data;
  bit status_last;
  bit status_expected = 1'b0;
  int unexpected_beats = 0;
  int frame_number = 0;
  int reset_ready_errors = 0;
  int core_low_edges = 0;

  // Count the edges of each reset, check ready against them, and take
  // the source's beat
  always @(posedge fabric_clk) begin
    if (!fabric_rst_n && s_axis_tready !== 1'b0) begin
      reset_ready_errors++;
    end
    core_low_edges = core_rst_n ? 0 : core_low_edges + 1;
    if (!second_on && core_low_edges > 4 && s_axis_tready !== 1'b0) begin
      reset_ready_errors++;
    end
    if (second_on && !core_rst_n) begin
      second_edges++;
      if (second_edges > 4 && s_axis_tready !== 1'b0 && late_ready_edge < 0) begin
        late_ready_edge = second_edges;
      end
    end
    else if (second_edges >= 0 && transfer_edge < 0) begin
      second_edges++;
    end
    if (s_axis_tvalid && s_axis_tready) begin
      transfers++;
      if (transfer_edge < 0) begin
        transfer_edge = second_edges;
        transfer_in_reset = second_on && !core_rst_n;
      end
      s_axis_tvalid <= 1'b0;
    end
  end

  task automatic offer_header();
    s_axis_tdata = CONFIG_HEADER;
    s_axis_tlast = 1'b1;
    s_axis_tvalid = 1'b1;
  endtask

  // Sink, which takes every beat
  always @(negedge fabric_rst_n) begin
    frame_number = 0;
  end

  always @(posedge fabric_clk) begin
    if (m_axis_tvalid && m_axis_tready) begin
      if (status_expected && status_beats == 0) begin
        status_data = m_axis_tdata;
        status_last = m_axis_tlast;
      end
      else begin
        unexpected_beats++;
        $display("point %0d: unexpected output beat 0x%016h tlast %0d", point, m_axis_tdata, m_axis_tlast);
      end
      status_beats++;
    end
  end

  function automatic logic [63:0] config_status(int number);
    logic [63:0] data;
    data = '0;
    data[15:8] = 8'h08;
    data[62:48] = 15'(number);
    data[63] = 1'b1;
    return data;
  endfunction

  task automatic wait_fabric(int cycles);
    repeat (cycles) @(posedge fabric_clk);
  endtask

  task automatic first_reset(bit value);
    if (first_kind != "fabric") begin
      core_rst_n = value;
    end
    if (first_kind != "core") begin
      fabric_rst_n = value;
    end
  endtask

  // Sweep totals
  int points = 0;
  int failed_points = 0;
  int early_points = 0;
  int late_points = 0;
  int spacings = 0;
  int failed_spacings = 0;
  int early_spacings = 0;

  // Play one sweep point and judge it
  task automatic play_point(real spacing_ns, int phase, output bit failed, output bit early);
    realtime grid;
    realtime release_time;
    realtime second_time;
    real fabric_offset;
    real core_offset;
    int waited;
    string outcome;
    string problem;
    string verdict;

    // start on the core clock's 5 ns grid, then at the phase
    grid = ($ceil($realtime / 5.0) + 1.0) * 5.0;
    #(grid - $realtime);
    #(0.013 + phase * PHASE_STEP_NS);

    second_on = 1'b0;
    second_edges = -1;
    transfer_edge = -1;
    transfer_in_reset = 1'b0;
    late_ready_edge = -1;
    transfers = 0;
    status_beats = 0;
    status_expected = 1'b0;
    unexpected_beats = 0;
    reset_ready_errors = 0;

    // first reset, then the second compute reset at the spacing
    clear_of_edges();
    first_reset(1'b0);
    #(RESET_NS);
    clear_of_edges();
    release_time = $realtime;
    if (spacing_ns > 0.0 || first_kind == "fabric") begin
      first_reset(1'b1);
    end
    else begin
      fabric_rst_n = 1'b1;
    end
    #(spacing_ns);
    if (spacing_ns > 0.0) begin
      clear_of_edges();
    end
    core_rst_n = 1'b0;
    second_time = $realtime;
    fabric_offset = second_time - fabric_rise;
    core_offset = (second_time - CORE_PERIOD_NS / 2.0) - $floor((second_time - CORE_PERIOD_NS / 2.0) / CORE_PERIOD_NS) * CORE_PERIOD_NS;
    second_edges = 0;
    second_on = 1'b1;
    offer_header();
    #(RESET_NS);
    clear_of_edges();
    core_rst_n = 1'b1;
    second_on = 1'b0;

    // offer the header again if it went with the reset
    early = transfers > 0 && transfer_in_reset && transfer_edge <= 4;
    if (early) begin
      offer_header();
    end
    status_expected = 1'b1;

    // wait for the status beat
    waited = 0;
    while (status_beats == 0 && waited < STATUS_WAIT_CYCLES) begin
      @(posedge fabric_clk);
      waited++;
    end
    wait_fabric(QUIET_CYCLES);

    // judge
    problem = "";
    if (late_ready_edge > 0) begin
      problem = {problem, $sformatf(" s_axis_tready high at edge %0d of the second reset;", late_ready_edge)};
    end
    if (reset_ready_errors > 0) begin
      problem = {problem, " s_axis_tready high during the first reset;"};
    end
    if (s_axis_tvalid) begin
      problem = {problem, " header never transferred;"};
    end
    if (status_beats == 0) begin
      problem = {problem, " no status beat;"};
    end
    else if (status_data != config_status(frame_number) || !status_last) begin
      problem = {problem, $sformatf(" status beat 0x%016h tlast %0d, expected 0x%016h;",
        status_data, status_last, config_status(frame_number))};
    end
    if (unexpected_beats > 0) begin
      problem = {problem, $sformatf(" %0d more output beats;", unexpected_beats)};
    end
    frame_number = (frame_number + status_beats) % 32768;
    failed = problem != "";

    if (transfer_edge < 0) begin
      outcome = "header not transferred";
    end
    else if (early) begin
      outcome = $sformatf("header transferred at edge %0d of the second reset, offered again after it", transfer_edge);
    end
    else if (transfer_in_reset) begin
      outcome = $sformatf("header transferred at edge %0d of the second reset", transfer_edge);
    end
    else begin
      outcome = $sformatf("header transferred after the second reset, %0d edges after its assertion", transfer_edge);
    end
    if (status_beats > 0) begin
      outcome = {outcome, $sformatf(", status 0x%016h", status_data)};
    end
    verdict = "PASS";
    if (failed) begin
      verdict = "FAIL";
      problem = {" --", problem};
    end
    else if (early) begin
      verdict = "EARLY";
    end
    $display("POINT %0d first %s spacing %0.3f ns phase %0d: second reset at %0.3f ns, %0.3f ns after the release, %0.3f ns after a fabric_clk edge, %0.3f ns after a core_clk edge: %s: %s%s",
      point, first_kind, spacing_ns, phase, second_time, second_time - release_time, fabric_offset, core_offset,
      verdict, outcome, problem);
    point++;
  endtask

  // Main sequence
  initial begin
    int steps;
    bit failed;
    bit early;
    bit spacing_failed;
    bit spacing_early;
    real spacing_ns;
    #0.01;
    steps = int'($floor(span_ns / step_ns + 0.5));
    $display("reset release: first reset %s, spacings 0 to %0.3f ns in steps of %0.3f ns, %0d phases",
      first_kind, steps * step_ns, step_ns, PHASES);

    // both resets from time 0
    wait_fabric(RESET_CYCLES + 4);
    #0.37;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    wait_fabric(QUIET_CYCLES);

    for (int step = 0; step <= steps; step++) begin
      spacing_ns = step * step_ns;
      spacing_failed = 1'b0;
      spacing_early = 1'b0;
      for (int phase = 0; phase < PHASES; phase++) begin
        play_point(spacing_ns, phase, failed, early);
        points++;
        failed_points += failed;
        early_points += early && !failed;
        late_points += !early && !failed;
        spacing_failed |= failed;
        spacing_early |= early;
      end
      spacings++;
      failed_spacings += spacing_failed;
      early_spacings += spacing_early;
      if (step % 20 == 0) begin
        $display("reset release: spacing %0.3f ns done, %0d points, %0d failed so far", spacing_ns, points, failed_points);
      end
    end

    $display("SUMMARY first %s: %0d points, %0d passed after the release, %0d passed with an early transfer, %0d failed; %0d spacings, %0d with a failure, %0d with an early transfer",
      first_kind, points, late_points, early_points, failed_points, spacings, failed_spacings, early_spacings);
    if (failed_points == 0 && points > 0) begin
      $display("RESET_RELEASE PASS");
    end
    else begin
      $display("RESET_RELEASE FAIL");
    end
    $finish;
  end

endmodule
