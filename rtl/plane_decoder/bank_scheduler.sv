// Line bank scheduler

module bank_scheduler (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       frame_go,
  input  logic       row_start,
  input  logic       row_start_buffer,
  input  logic       row_done,
  input  logic       row_done_buffer,
  input  logic       row_release,
  input  logic       row_release_buffer,
  output logic [1:0] buffer_free,
  output logic [1:0] buffer_full,
  input  logic       write_request,
  input  logic [2:0] write_bank,
  input  logic [7:0] write_address,
  input  logic       read_request,
  input  logic [2:0] read_bank,
  input  logic [7:0] read_address,
  output logic [7:0] bank_enable,
  output logic [7:0] bank_write,
  output logic [7:0][7:0] bank_address
);

  // Track each buffer from decode to release
  logic [1:0] filling;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_go) begin
      filling <= 2'b00;
      buffer_full <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (row_start && row_start_buffer == 1'(b)) begin
          filling[b] <= 1'b1;
        end else if (row_done && row_done_buffer == 1'(b)) begin
          filling[b] <= 1'b0;
        end
        if (row_done && row_done_buffer == 1'(b)) begin
          buffer_full[b] <= 1'b1;
        end else if (row_release && row_release_buffer == 1'(b)) begin
          buffer_full[b] <= 1'b0;
        end
      end
    end
  end

  assign buffer_free = ~filling & ~buffer_full;

  // Register every bank pin
  logic [7:0] write_select;
  logic [7:0] read_select;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      write_select[k] = write_request && write_bank == 3'(k);
      read_select[k] = read_request && read_bank == 3'(k);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= 8'd0;
      bank_write <= 8'd0;
    end else begin
      bank_enable <= write_select | read_select;
      bank_write <= write_select;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      bank_address[k] <= write_select[k] ? write_address : read_address;
    end
  end

endmodule
