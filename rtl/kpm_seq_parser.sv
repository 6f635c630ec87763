// Packet parser and frame control

module kpm_seq_parser
  import kpm_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,

  // input beats, with reserved fields unread
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] in_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         in_last,
  input  logic         in_valid,
  output logic         in_ready,

  // input words to the memories
  output logic         pair_low_load,
  output logic         pair_high_load,
  output logic         ring_write_request,
  input  logic         ring_write_ack,
  output logic         ds_write_request,
  output logic [1:0]   ds_write_memory,
  output logic [7:0]   ds_write_addr,
  input  logic         ds_write_ack,

  // configuration
  output logic [8:0]   count_a,
  output logic [8:0]   count_b,
  output logic [15:0]  attention_shifts,
  output logic [15:0]  score_mult,
  output logic [5:0]   score_shift,

  // pass engine
  output logic         engine_start,
  output logic         engine_abort,
  input  logic         engine_busy,
  input  logic         engine_done,

  // status beat
  output logic         status_request,
  output logic         status_matches,
  output logic [7:0]   status_flags,
  output logic [8:0]   status_count_a,
  output logic [8:0]   status_count_b,
  input  logic         status_sent
);

  localparam logic [15:0] DESCRIPTOR_BEATS = 16'd128;
  localparam logic [14:0] WEIGHT_BEATS = 15'(WEIGHT_BYTES / 16);

  typedef enum logic [2:0] {
    HEADER,
    CONFIG,
    DESCRIPTORS,
    WEIGHTS,
    DROP
  } packet_t;

  packet_t      packet;
  logic [15:0]  length;
  logic [15:0]  beat_count;
  logic         pair_odd;
  logic         write_pending;
  logic         write_to_ring;
  logic         write_hold;

  // Frame state
  logic         frame_open;
  logic         computing;
  logic         descriptors_done;
  logic         image;
  logic [2:0]   block;
  logic [3:0]   blocks_a;
  logic [3:0]   blocks_b;
  logic [14:0]  owed;

  // Header fields of the beat at the head
  logic [7:0]   head_type;
  logic [7:0]   head_block;
  logic [15:0]  head_length;

  assign head_type = in_data[7:0];
  assign head_block = in_data[15:8];
  assign head_length = in_data[31:16];

  // Configuration fields of a payload beat
  logic [15:0]  config_a;
  logic [15:0]  config_b;
  logic [31:0]  config_weights;
  logic         config_bad;

  assign config_a = in_data[15:0];
  assign config_b = in_data[31:16];
  assign config_weights = in_data[63:32];
  assign config_bad = config_a > 16'(KEYPOINTS) || config_b > 16'(KEYPOINTS) || config_weights != 32'(WEIGHT_BYTES);

  // A frame with no keypoints in one image takes its input and computes nothing
  logic         frame_empty;

  assign frame_empty = count_a == 9'd0 || count_b == 9'd0;

  // Expected descriptor block
  logic [7:0]   expect_type;
  logic         header_expected;

  assign expect_type = image ? PKT_DESC_B : PKT_DESC_A;
  assign header_expected = !descriptors_done && head_type == expect_type && head_block == {5'd0, block} && head_length == DESCRIPTOR_BEATS;

  // A configuration waits while a frame still runs or its status is due
  logic         config_waits;
  logic         config_head;

  assign config_head = packet == HEADER && head_type == PKT_CONFIG;
  assign config_waits = frame_open || computing || engine_busy || status_request;

  // Accept a beat
  logic         accept;
  logic         payload_last;
  logic         payload_beat;

  assign payload_beat = packet == DESCRIPTORS || packet == WEIGHTS;
  assign payload_last = beat_count + 16'd1 == length;

  always_comb begin
    in_ready = 1'b1;
    if (write_pending || write_hold) begin
      in_ready = 1'b0;
    end
    if (config_head && config_waits) begin
      in_ready = 1'b0;
    end
  end

  assign accept = in_valid && in_ready;

  // Events of the beat
  logic         end_frame;
  logic [7:0]   end_flags;
  logic         open_frame;
  logic         config_status;
  logic [7:0]   config_flags;
  logic         block_done;
  logic         weights_done;

  // Load beat pairs and ask for their writes
  logic         pair_write;

  assign pair_low_load = accept && payload_beat && !pair_odd;
  assign pair_high_load = accept && payload_beat && pair_odd;
  assign pair_write = pair_high_load && (packet == DESCRIPTORS || (packet == WEIGHTS && !frame_empty));

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_hold <= 1'b0;
    end else begin
      write_hold <= ring_write_ack || ds_write_ack;

      // An ended frame's last word is dropped, because its ring may be full
      if (end_frame) begin
        write_pending <= 1'b0;
      end else if (pair_write) begin
        write_pending <= 1'b1;
      end else if (ring_write_ack || ds_write_ack) begin
        write_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (pair_write) begin
      write_to_ring <= packet == WEIGHTS;
      ds_write_memory <= block[1:0];
      ds_write_addr <= {image, beat_count[6:1], block[2]};
    end
  end

  assign ring_write_request = write_pending && write_to_ring;
  assign ds_write_request = write_pending && !write_to_ring;

  always_comb begin
    end_frame = 1'b0;
    end_flags = 8'd0;
    open_frame = 1'b0;
    config_status = 1'b0;
    config_flags = 8'd0;
    block_done = 1'b0;
    weights_done = 1'b0;

    if (config_head && in_valid && frame_open) begin
      // A configuration ends the open frame, then waits
      end_frame = 1'b1;
      end_flags[ERR_UNEXPECTED] = 1'b1;
    end else if (accept) begin
      case (packet)
        HEADER: begin
          if (head_type == PKT_CONFIG) begin
            if (head_length != 16'd1) begin
              config_status = 1'b1;
              config_flags[ERR_CONFIG] = 1'b1;
            end else if (in_last) begin
              config_status = 1'b1;
              config_flags[ERR_SHORT] = 1'b1;
            end
          end else if (frame_open) begin
            if (head_type == PKT_DESC_A || head_type == PKT_DESC_B) begin
              if (!header_expected) begin
                end_frame = 1'b1;
                end_flags[ERR_UNEXPECTED] = 1'b1;
              end else if (in_last) begin
                end_frame = 1'b1;
                end_flags[ERR_SHORT] = 1'b1;
              end
            end else if (head_type == PKT_WEIGHTS) begin
              if (!descriptors_done || {1'b0, owed} < head_length) begin
                end_frame = 1'b1;
                end_flags[ERR_UNEXPECTED] = 1'b1;
              end else if (head_length == 16'd0 && !in_last) begin
                end_frame = 1'b1;
                end_flags[ERR_LONG] = 1'b1;
              end else if (head_length != 16'd0 && in_last) begin
                end_frame = 1'b1;
                end_flags[ERR_SHORT] = 1'b1;
              end
            end else begin
              end_frame = 1'b1;
              end_flags[ERR_UNEXPECTED] = 1'b1;
            end
          end
        end

        CONFIG: begin
          if (!in_last) begin
            config_status = 1'b1;
            config_flags[ERR_LONG] = 1'b1;
            config_flags[ERR_CONFIG] = config_bad;
          end else if (config_bad) begin
            config_status = 1'b1;
            config_flags[ERR_CONFIG] = 1'b1;
          end else begin
            open_frame = 1'b1;
          end
        end

        DESCRIPTORS, WEIGHTS: begin
          if (in_last && !payload_last) begin
            end_frame = 1'b1;
            end_flags[ERR_SHORT] = 1'b1;
          end else if (payload_last && !in_last) begin
            end_frame = 1'b1;
            end_flags[ERR_LONG] = 1'b1;
          end else if (payload_last && packet == DESCRIPTORS) begin
            block_done = 1'b1;
          end else if (payload_last && owed == 15'd1) begin
            weights_done = 1'b1;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // Packet state
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      packet <= HEADER;
      pair_odd <= 1'b0;
    end else if (accept) begin
      case (packet)
        HEADER: begin
          length <= head_length;
          beat_count <= '0;
          if (in_last) begin
            packet <= HEADER;
          end else if (head_type == PKT_CONFIG && head_length == 16'd1) begin
            packet <= CONFIG;
          end else if (head_type == PKT_CONFIG) begin
            packet <= DROP;
          end else if (!frame_open || end_frame) begin
            packet <= DROP;
          end else if (head_type == PKT_WEIGHTS && head_length == 16'd0) begin
            packet <= DROP;
          end else if (head_type == PKT_WEIGHTS) begin
            packet <= WEIGHTS;
          end else begin
            packet <= DESCRIPTORS;
            pair_odd <= 1'b0;
          end
        end
        DROP: begin
          if (in_last) begin
            packet <= HEADER;
          end
        end
        default: begin
          beat_count <= beat_count + 16'd1;
          if (payload_beat) begin
            pair_odd <= !pair_odd;
          end
          if (open_frame) begin
            pair_odd <= 1'b0;
          end
          if (in_last) begin
            packet <= HEADER;
          end else if (end_frame || config_status || packet == CONFIG) begin
            packet <= DROP;
          end
        end
      endcase
    end
  end

  // Frame state
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      computing <= 1'b0;
    end else begin
      if (open_frame) begin
        frame_open <= 1'b1;
      end else if (end_frame || weights_done) begin
        frame_open <= 1'b0;
      end

      // computing from the last descriptor to the end of the passes
      if (engine_start) begin
        computing <= 1'b1;
      end else if (engine_done || end_frame) begin
        computing <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (open_frame) begin
      count_a <= config_a[8:0];
      count_b <= config_b[8:0];
      attention_shifts <= {in_data[91:88], in_data[83:80], in_data[75:72], in_data[67:64]};
      score_mult <= in_data[111:96];
      score_shift <= in_data[117:112];
      blocks_a <= 4'((config_a[8:0] + 9'd31) >> 5);
      blocks_b <= 4'((config_b[8:0] + 9'd31) >> 5);
      owed <= WEIGHT_BEATS;
    end else if (accept && packet == WEIGHTS) begin
      owed <= owed - 15'd1;
    end
  end

  // Descriptor blocks, image A then image B
  logic [3:0] next_block;
  logic       last_of_image;

  assign next_block = 4'(block) + 4'd1;
  assign last_of_image = next_block == (image ? blocks_b : blocks_a);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      descriptors_done <= 1'b0;
      image <= 1'b0;
      block <= '0;
    end else if (open_frame) begin
      image <= config_a[8:0] == 9'd0;
      block <= '0;
      descriptors_done <= config_a[8:0] == 9'd0 && config_b[8:0] == 9'd0;
    end else if (block_done) begin
      if (!image && last_of_image) begin
        image <= 1'b1;
        block <= '0;
        descriptors_done <= blocks_b == 4'd0;
      end else if (last_of_image) begin
        descriptors_done <= 1'b1;
      end else begin
        block <= block + 3'd1;
      end
    end
  end

  // Start the passes once the last descriptor word is written
  logic start_armed;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      start_armed <= 1'b0;
      engine_start <= 1'b0;
    end else begin
      engine_start <= 1'b0;
      if (open_frame) begin
        start_armed <= 1'b1;
      end else if (end_frame) begin
        start_armed <= 1'b0;
      end else if (start_armed && descriptors_done && !write_pending && !write_hold) begin
        start_armed <= 1'b0;
        engine_start <= !frame_empty;
      end
    end
  end

  assign engine_abort = end_frame;

  // Status beat of the frame
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      status_request <= 1'b0;
    end else if (status_sent) begin
      status_request <= 1'b0;
    end else if (end_frame) begin
      status_request <= 1'b1;
      status_matches <= 1'b0;
      status_flags <= end_flags;
      status_count_a <= count_a;
      status_count_b <= count_b;
    end else if (config_status) begin
      status_request <= 1'b1;
      status_matches <= 1'b0;
      status_flags <= config_flags;
      status_count_a <= (packet == CONFIG) ? config_a[8:0] : 9'd0;
      status_count_b <= (packet == CONFIG) ? config_b[8:0] : 9'd0;
    end else if (weights_done && frame_empty) begin
      status_request <= 1'b1;
      status_matches <= 1'b0;
      status_flags <= 8'd0;
      status_count_a <= count_a;
      status_count_b <= count_b;
    end else if (engine_done && computing) begin
      status_request <= 1'b1;
      status_matches <= 1'b1;
      status_flags <= 8'd0;
      status_count_a <= count_a;
      status_count_b <= count_b;
    end
  end

endmodule
