// Pixel reconstruction lane

module reconstruction_lane
  import plane_decoder_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                  clk,
  input  logic [32*LANE+31:4*LANE] group_bits,
  input  logic [3:0]            group_width,
  input  logic [31:0]           group_base,
  output logic [31:0]           pixel
);

  // Select the fields of every width
  logic [7:0] candidate [4][16];

  for (genvar c = 0; c < 4; c++) begin : g_channel
    assign candidate[c][0] = 8'd0;
    for (genvar v = 1; v <= 8; v++) begin : g_width
      assign candidate[c][v] = 8'(group_bits[(4*LANE+c)*v +: v]);
    end
    for (genvar v = 9; v < 16; v++) begin : g_above_eight
      assign candidate[c][v] = 8'd0;
    end
  end

  // Extract the residuals of this lane's pixel
  logic [31:0] residual;
  logic [31:0] base;
  logic        raw;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      residual[8*c +: 8] <= candidate[c][group_width];
    end
    base <= group_base;
    raw <= group_width == 4'd8;
  end

  // Add to the base, or pass raw pixels
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      pixel[8*c +: 8] <= raw ? residual[8*c +: 8] : (base[8*c +: 8] + residual[8*c +: 8]);
    end
  end

endmodule
