// Asynchronous request FIFO with Gray pointers

module request_fifo
  import compositor_pkg::*;
(
  // APB clock side
  input  logic                    pclk,
  input  logic                    write_clear,
  input  logic                    write,
  input  logic [REQUEST_BITS-1:0] write_data,
  output logic                    full,

  // Core clock side
  input  logic                    clk,
  input  logic                    read_clear,
  input  logic                    read,
  output logic                    not_empty,
  output logic [REQUEST_BITS-1:0] read_data
);

  logic [REQUEST_BITS-1:0] entry [4];
  logic [2:0] write_binary;
  logic [2:0] write_gray;
  logic [2:0] write_binary_next;
  logic [2:0] read_binary;
  logic [2:0] read_gray;
  logic [2:0] read_binary_next;
  logic [2:0] read_gray_sync;
  logic [2:0] write_gray_sync;

  // Bring each Gray pointer into the other domain
  sync_bit #(.WIDTH(3)) u_read_gray_sync (
    .clk (pclk),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  sync_bit #(.WIDTH(3)) u_write_gray_sync (
    .clk (clk),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  // Write the entry and advance the write pointer
  assign full = write_gray == {~read_gray_sync[2:1], read_gray_sync[0]};
  assign write_binary_next = write_binary + 3'd1;

  always_ff @(posedge pclk) begin
    if (write_clear) begin
      write_binary <= 3'd0;
      write_gray <= 3'd0;
    end else if (write && !full) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge pclk) begin
    if (write && !full) begin
      entry[write_binary[1:0]] <= write_data;
    end
  end

  // Read the entry that the synchronized write pointer has released
  assign not_empty = read_gray != write_gray_sync;
  assign read_binary_next = read_binary + 3'd1;
  assign read_data = entry[read_binary[1:0]];

  always_ff @(posedge clk) begin
    if (read_clear) begin
      read_binary <= 3'd0;
      read_gray <= 3'd0;
    end else if (read && not_empty) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

endmodule
