// Colour key and premultiplied blend stage

module blend_stage (
  input  logic        clk,
  input  logic        rst_n,

  // Configuration of the plane at this level
  input  logic        key_enable,
  input  logic [23:0] key_min,
  input  logic [23:0] key_max,

  // Pixel below and pixel of this level
  input  logic        in_valid,
  input  logic        in_sof,
  input  logic        in_eol,
  input  logic [23:0] in_below,
  input  logic [31:0] in_source,

  // Blended pixel two cycles later
  output logic        out_valid,
  output logic        out_sof,
  output logic        out_eol,
  output logic [23:0] out_color
);

  logic [2:0]  in_range;
  logic [7:0]  inverse_alpha;
  logic        first_valid;
  logic        first_sof;
  logic        first_eol;
  logic        first_keyed;
  logic [23:0] first_below;
  logic [23:0] first_source;
  logic [15:0] first_term [3];
  logic [8:0]  low_sum [3];

  // Compare each colour channel with the key range
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      in_range[c] = (in_source[8*c +: 8] >= key_min[8*c +: 8]) && (in_source[8*c +: 8] <= key_max[8*c +: 8]);
    end
  end

  assign inverse_alpha = ~in_source[31:24];

  // Multiply the pixel below by the inverse alpha and add the rounding constant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_sof <= in_sof;
    first_eol <= in_eol;
    first_keyed <= key_enable && (&in_range);
    first_below <= in_below;
    first_source <= in_source[23:0];
    for (int c = 0; c < 3; c++) begin
      first_term[c] <= 16'(in_below[8*c +: 8]) * 16'(inverse_alpha) + 16'd128;
    end
  end

  // Finish div255 as the high byte plus the carry of high and low bytes, folded into the final add
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      low_sum[c] = 9'(first_term[c][7:0]) + 9'(first_term[c][15:8]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= first_valid;
    end
  end

  // Pass the pixel below unchanged when the key made this level transparent
  always_ff @(posedge clk) begin
    out_sof <= first_sof;
    out_eol <= first_eol;
    for (int c = 0; c < 3; c++) begin
      if (first_keyed) begin
        out_color[8*c +: 8] <= first_below[8*c +: 8];
      end else begin
        out_color[8*c +: 8] <= first_source[8*c +: 8] + first_term[c][15:8] + 8'(low_sum[c][8]);
      end
    end
  end

endmodule
