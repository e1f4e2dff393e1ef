// Header parser and payload requests

module header_parser (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_go,
  input  logic [31:0] payload_start,
  input  logic [15:0] stride,
  input  logic [6:0]  last_column,
  input  logic        parse_available,
  input  logic [15:0] parse_widths,
  output logic        parse_take,
  output logic        payload_valid,
  output logic [31:0] payload_address,
  output logic [3:0]  payload_beats,
  input  logic        payload_accept
);

  // Take headers in tile order
  logic        width_valid;
  logic [15:0] width_fields;
  logic [31:0] width_address;
  logic        width_move;

  assign width_move = width_valid && (!payload_valid || payload_accept);
  assign parse_take = parse_available && (!width_valid || width_move);

  // Walk the payload addresses
  logic [6:0]  walk_column;
  logic [31:0] tile_address;
  logic [31:0] next_row_address;
  logic        row_end;

  assign row_end = walk_column == last_column;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_go) begin
      walk_column <= 7'd0;
    end else if (parse_take) begin
      walk_column <= row_end ? 7'd0 : (walk_column + 7'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (frame_go) begin
      tile_address <= payload_start;
    end else if (parse_take) begin
      tile_address <= row_end ? next_row_address : (tile_address + 32'd1);
    end
    if (frame_go || (parse_take && row_end)) begin
      next_row_address <= (frame_go ? payload_start : next_row_address) + {16'd0, stride};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_go) begin
      width_valid <= 1'b0;
    end else if (parse_take) begin
      width_valid <= 1'b1;
    end else if (width_move) begin
      width_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (parse_take) begin
      width_fields <= parse_widths;
      width_address <= tile_address;
    end
  end

  // Size the payload burst and skip empty tiles
  logic [5:0] width_sum;

  assign width_sum = {2'd0, width_fields[3:0]} + {2'd0, width_fields[7:4]} + {2'd0, width_fields[11:8]} + {2'd0, width_fields[15:12]};

  always_ff @(posedge clk) begin
    if (!rst_n || frame_go) begin
      payload_valid <= 1'b0;
    end else if (width_move) begin
      payload_valid <= width_sum != 6'd0;
    end else if (payload_accept) begin
      payload_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (width_move) begin
      payload_beats <= 4'((width_sum + 6'd3) >> 2);
      payload_address <= width_address;
    end
  end

endmodule
