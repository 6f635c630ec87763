// Asynchronous FIFO

module kpm_async_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 8
) (
  // write end
  input  logic             write_clk,
  input  logic             write_reset_n,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_room_next,

  // read end
  input  logic             read_clk,
  input  logic             read_reset_n,
  input  logic             read_enable,
  output logic [WIDTH-1:0] read_data,
  output logic             read_valid
);

  localparam int ADDR = $clog2(DEPTH);

  logic [WIDTH-1:0] memory [DEPTH];

  logic [ADDR:0] write_binary;
  logic [ADDR:0] write_binary_next;
  logic [ADDR:0] write_gray;
  logic [ADDR:0] read_gray_synced;
  logic [ADDR:0] read_binary_synced;
  logic [ADDR:0] write_used;

  logic          read_pop;
  logic [ADDR:0] read_binary;
  logic [ADDR:0] read_binary_next;
  logic [ADDR:0] read_gray;
  logic [ADDR:0] read_gray_next;
  logic [ADDR:0] write_gray_synced;

  // Store the beat
  always_ff @(posedge write_clk) begin
    if (write_enable) begin
      memory[write_binary[ADDR-1:0]] <= write_data;
    end
  end

  // Advance the write pointer
  assign write_binary_next = write_binary + (ADDR+1)'(write_enable);

  always_ff @(posedge write_clk) begin
    if (!write_reset_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Bring the read pointer over
  kpm_sync #(.WIDTH(ADDR + 1)) u_read_pointer_sync (
    .clk      (write_clk),
    .rst_n    (write_reset_n),
    .data_in  (read_gray),
    .data_out (read_gray_synced)
  );

  always_comb begin
    read_binary_synced[ADDR] = read_gray_synced[ADDR];
    for (int i = ADDR - 1; i >= 0; i--) begin
      read_binary_synced[i] = read_binary_synced[i+1] ^ read_gray_synced[i];
    end
  end

  // Report room for a write in the next cycle
  assign write_used = write_binary_next - read_binary_synced;
  assign write_room_next = write_used != (ADDR+1)'(DEPTH);

  // Advance the read pointer
  assign read_pop = read_enable & read_valid;
  assign read_binary_next = read_binary + (ADDR+1)'(read_pop);
  assign read_gray_next = read_binary_next ^ (read_binary_next >> 1);

  always_ff @(posedge read_clk) begin
    if (!read_reset_n) begin
      read_binary <= '0;
      read_gray <= '0;
      read_valid <= 1'b0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_gray_next;
      read_valid <= read_gray_next != write_gray_synced;
    end
  end

  // Bring the write pointer over
  kpm_sync #(.WIDTH(ADDR + 1)) u_write_pointer_sync (
    .clk      (read_clk),
    .rst_n    (read_reset_n),
    .data_in  (write_gray),
    .data_out (write_gray_synced)
  );

  assign read_data = memory[read_binary[ADDR-1:0]];

endmodule
