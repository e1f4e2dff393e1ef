// Z-order select

module zorder_select
  import compositor_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  zorder,
  input  logic        join_valid,
  input  logic [31:0] join_pixel [PLANES],
  input  logic        join_sof,
  input  logic        join_eol,
  output logic        level_valid,
  output logic [31:0] level_pixel [PLANES],
  output logic        level_sof,
  output logic        level_eol
);

  // Place each plane at its level, bottom first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_valid <= 1'b0;
    end else begin
      level_valid <= join_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < PLANES; l++) begin
      level_pixel[l] <= join_pixel[zorder[2*l +: 2]];
    end
    level_sof <= join_sof;
    level_eol <= join_eol;
  end

endmodule
