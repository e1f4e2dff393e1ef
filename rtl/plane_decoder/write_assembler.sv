// Line bank write assembler

module write_assembler
  import plane_decoder_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  group_valid,
  input  logic [1:0]            group_line,
  input  logic [1:0]            group_position,
  input  logic                  group_complete,
  input  logic                  group_shown,
  input  logic [8:0]            group_address,
  input  logic                  group_buffer,
  input  logic                  group_row_end,
  input  logic [32*LANES-1:0]   pixels,
  output logic                  write_request,
  output logic [2:0]            write_bank,
  output logic [7:0]            write_address,
  output logic [127:0]          write_data,
  output logic                  overflow_write,
  output logic [2:0]            overflow_bank,
  output logic                  row_done,
  output logic                  row_done_buffer
);

  // Delay the group tags by the lanes' two stages
  logic       valid_a;
  logic       valid_b;
  logic [1:0] line_a;
  logic [1:0] line_b;
  logic [1:0] position_a;
  logic [1:0] position_b;
  logic       complete_a;
  logic       complete_b;
  logic       shown_a;
  logic       shown_b;
  logic [8:0] address_a;
  logic [8:0] address_b;
  logic       buffer_a;
  logic       buffer_b;
  logic       row_end_a;
  logic       row_end_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_a <= 1'b0;
      valid_b <= 1'b0;
    end else begin
      valid_a <= group_valid;
      valid_b <= valid_a;
    end
  end

  always_ff @(posedge clk) begin
    line_a <= group_line;
    line_b <= line_a;
    position_a <= group_position;
    position_b <= position_a;
    complete_a <= group_complete;
    complete_b <= complete_a;
    shown_a <= group_shown;
    shown_b <= shown_a;
    address_a <= group_address;
    address_b <= address_a;
    buffer_a <= group_buffer;
    buffer_b <= buffer_a;
    row_end_a <= group_row_end;
    row_end_b <= row_end_a;
  end

  // Place the pixels in their word lanes
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < LANES; j++) begin
        if (valid_b && 3'(position_b) + 3'(j) == 3'(k)) begin
          write_data[32*k +: 32] <= pixels[32*j +: 32];
        end
      end
    end
  end

  // Write each completed word that holds shown pixels, word 256 to its overflow register
  logic word_ready;

  assign word_ready = valid_b && complete_b && shown_b;
  assign write_request = word_ready && !address_b[8];
  assign write_bank = {buffer_b, line_b};
  assign write_address = address_b[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_write <= 1'b0;
      row_done <= 1'b0;
    end else begin
      overflow_write <= word_ready && address_b[8];
      row_done <= valid_b && row_end_b;
    end
  end

  always_ff @(posedge clk) begin
    overflow_bank <= {buffer_b, line_b};
    row_done_buffer <= buffer_b;
  end

endmodule
