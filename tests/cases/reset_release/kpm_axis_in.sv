// Input stream and reset sequencing

module kpm_axis_in (
  input  logic         core_clk,
  input  logic         fabric_clk,
  input  logic         core_rst_n,
  input  logic         fabric_rst_n,

  // resets
  output logic         core_reset_n,
  output logic         fabric_reset_n,
  output logic         fabric_fifo_reset_n,

  // fabric stream
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  // core stream
  output logic [127:0] in_data,
  output logic         in_last,
  output logic         in_valid,
  input  logic         in_ready
);

  localparam int DEPTH = 8;

  // Compute reset handshake. Bit 1 is the hold sent to the core domain, and
  // every step changes one bit, so the hold leaves a flop with no glitch.
  typedef enum logic [1:0] {
    RUN     = 2'b00,
    RELEASE = 2'b01,
    STOP    = 2'b10,
    HOLD    = 2'b11
  } reset_state_t;

  reset_state_t state;
  reset_state_t state_next;

  logic         core_request_n;
  logic         core_request_fabric_n;
  logic         hold_core;
  logic         core_up;
  logic         core_up_fabric;

  logic         ready;
  logic         accept;
  logic         packet_open;
  logic         drop;
  logic         drop_next;
  logic         write_reset_n;
  logic         write_enable;
  logic         write_room_next;

  logic         read_enable;
  logic [128:0] read_data;
  logic         read_valid;

  // Synchronize each external reset in its own domain
  kpm_sync #(.RESET_SYNC(1'b1)) u_fabric_reset_sync (
    .clk      (fabric_clk),
    .rst_n    (fabric_rst_n),
    .data_in  (1'b1),
    .data_out (fabric_reset_n)
  );

  kpm_sync #(.RESET_SYNC(1'b1)) u_core_reset_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  (1'b1),
    .data_out (core_request_n)
  );

  // Carry the handshake across. These stages have no reset, because the
  // hold must pass while the core domain is in reset and a cleared
  // acknowledge would read as a core already in reset.
  kpm_sync u_request_sync (
    .clk      (fabric_clk),
    .rst_n    (1'b1),
    .data_in  (core_request_n),
    .data_out (core_request_fabric_n)
  );

  kpm_sync u_hold_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .data_in  (state[1]),
    .data_out (hold_core)
  );

  kpm_sync u_up_sync (
    .clk      (fabric_clk),
    .rst_n    (1'b1),
    .data_in  (core_up),
    .data_out (core_up_fabric)
  );

  // Step the handshake
  always_comb begin
    state_next = state;
    case (state)
      RUN: begin
        if (!core_request_fabric_n) begin
          state_next = STOP;
        end
      end
      STOP: begin
        if (!core_up_fabric) begin
          state_next = HOLD;
        end
      end
      HOLD: begin
        if (core_request_fabric_n) begin
          state_next = RELEASE;
        end
      end
      RELEASE: begin
        if (core_up_fabric) begin
          state_next = RUN;
        end
      end
      default: begin
        state_next = STOP;
      end
    endcase
    if (!fabric_reset_n) begin
      state_next = STOP;
    end
  end

  always_ff @(posedge fabric_clk) begin
    state <= state_next;
  end

  // Drive the compute reset from the hold
  always_ff @(posedge core_clk) begin
    core_reset_n <= !hold_core;
    core_up <= core_reset_n;
  end

  // Reset the output FIFO read end while the hold is up, before its writer
  assign fabric_fifo_reset_n = !state[1];

  // Reset the input FIFO write end only once the core side is in reset, so
  // that the reader never sees the write pointer jump back while running
  assign write_reset_n = state != HOLD;

  // Track the input packet
  assign accept = s_axis_tvalid & ready;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      packet_open <= 1'b0;
    end else if (accept) begin
      packet_open <= !s_axis_tlast;
    end
  end

  // Drop the tail of a packet cut by a compute reset
  always_comb begin
    drop_next = drop;
    if (!fabric_reset_n) begin
      drop_next = 1'b0;
    end else if (state == HOLD) begin
      drop_next = packet_open;
    end else if (accept && s_axis_tlast) begin
      drop_next = 1'b0;
    end
  end

  always_ff @(posedge fabric_clk) begin
    drop <= drop_next;
  end

  // Offer ready only in the running state. The reset gate drops ready as
  // soon as the fabric reset is asserted, not at the next edge.
  always_ff @(posedge fabric_clk) begin
    ready <= state_next == RUN && (drop_next || write_room_next);
  end

  assign s_axis_tready = ready & fabric_reset_n;

  // Input FIFO
  assign write_enable = accept & !drop;

  kpm_async_fifo #(
    .WIDTH (129),
    .DEPTH (DEPTH)
  ) u_fifo (
    .write_clk       (fabric_clk),
    .write_reset_n   (write_reset_n),
    .write_enable    (write_enable),
    .write_data      ({s_axis_tlast, s_axis_tdata}),
    .write_room_next (write_room_next),
    .read_clk        (core_clk),
    .read_reset_n    (core_reset_n),
    .read_enable     (read_enable),
    .read_data       (read_data),
    .read_valid      (read_valid)
  );

  // Register the beat for the sequencer
  assign read_enable = !in_valid || in_ready;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      in_valid <= 1'b0;
    end else if (read_enable) begin
      in_valid <= read_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      in_last <= 1'b0;
    end else if (read_enable && read_valid) begin
      in_last <= read_data[128];
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_enable && read_valid) begin
      in_data <= read_data[127:0];
    end
  end

endmodule
