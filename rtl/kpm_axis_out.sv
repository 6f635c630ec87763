// Output stream

module kpm_axis_out (
  input  logic        core_clk,
  input  logic        fabric_clk,
  input  logic        core_reset_n,
  input  logic        fabric_reset_n,
  input  logic        fabric_fifo_reset_n,

  // core stream
  input  logic [63:0] out_data,
  input  logic        out_last,
  input  logic        out_valid,
  output logic        out_ready,

  // fabric stream
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready
);

  localparam int DEPTH = 8;

  // aborted status beat: flag 4, no matches, nA and nB 0
  localparam logic [47:0] ABORT_FIELDS = 48'h0000_0000_1000;

  logic        write_enable;
  logic        write_room_next;

  logic        read_enable;
  logic [64:0] read_data;
  logic        read_valid;

  logic        offered;
  logic        free;
  logic        abort_pending;
  logic        abort_load;
  logic        beat_load;
  logic        status_load;
  logic        packet_open;
  logic        packet_open_next;
  logic [14:0] frame_number;

  // Accept beats from the core
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      out_ready <= 1'b0;
    end else begin
      out_ready <= write_room_next;
    end
  end

  assign write_enable = out_valid & out_ready;

  // Output FIFO
  kpm_async_fifo #(
    .WIDTH (65),
    .DEPTH (DEPTH)
  ) u_fifo (
    .write_clk       (core_clk),
    .write_reset_n   (core_reset_n),
    .write_enable    (write_enable),
    .write_data      ({out_last, out_data}),
    .write_room_next (write_room_next),
    .read_clk        (fabric_clk),
    .read_reset_n    (fabric_fifo_reset_n),
    .read_enable     (read_enable),
    .read_data       (read_data),
    .read_valid      (read_valid)
  );

  // Choose the next beat, the abort beat first
  assign free = !offered || m_axis_tready;
  assign abort_load = free & abort_pending;
  assign beat_load = free & !abort_pending & read_valid;
  assign status_load = abort_load | (beat_load & read_data[64]);
  assign read_enable = beat_load;

  // Track the output packet
  always_comb begin
    packet_open_next = packet_open;
    if (abort_load) begin
      packet_open_next = 1'b0;
    end else if (beat_load) begin
      packet_open_next = !read_data[64];
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      packet_open <= 1'b0;
    end else begin
      packet_open <= packet_open_next;
    end
  end

  // Close an open packet after a compute reset. The read end may still load
  // one beat in the first cycle of the hold, so the packet state after that
  // load decides.
  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      abort_pending <= 1'b0;
    end else if (abort_load) begin
      abort_pending <= 1'b0;
    end else if (!fabric_fifo_reset_n && packet_open_next) begin
      abort_pending <= 1'b1;
    end
  end

  // Count status beats
  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      frame_number <= '0;
    end else if (status_load) begin
      frame_number <= frame_number + 15'd1;
    end
  end

  // Output register, on the fabric reset only
  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      offered <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else if (free) begin
      offered <= abort_pending | read_valid;
      m_axis_tlast <= abort_pending | (read_valid & read_data[64]);
    end
  end

  // Drop valid as soon as the fabric reset is asserted
  assign m_axis_tvalid = offered & fabric_reset_n;

  always_ff @(posedge fabric_clk) begin
    if (abort_load) begin
      m_axis_tdata <= {1'b1, frame_number, ABORT_FIELDS};
    end else if (beat_load && read_data[64]) begin
      m_axis_tdata <= {read_data[63], frame_number, read_data[47:0]};
    end else if (beat_load) begin
      m_axis_tdata <= read_data[63:0];
    end
  end

endmodule
