// Z-order and blend cascade

module blend_cascade
  import compositor_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // Active configuration
  input  logic [7:0]        zorder,
  input  logic [23:0]       background,
  input  logic [PLANES-1:0] key_enable,
  input  logic [23:0]       key_min [PLANES],
  input  logic [23:0]       key_max [PLANES],

  // Joined pixels
  input  logic              join_valid,
  input  logic [31:0]       join_pixel [PLANES],
  input  logic              join_sof,
  input  logic              join_eol,

  // Composited pixels
  output logic              blend_valid,
  output logic              blend_sof,
  output logic              blend_eol,
  output logic [23:0]       blend_color
);

  logic        level_valid;
  logic [31:0] level_pixel [PLANES];
  logic        level_sof;
  logic        level_eol;

  logic        stage_valid [PLANES+1];
  logic        stage_sof [PLANES+1];
  logic        stage_eol [PLANES+1];
  logic [23:0] stage_color [PLANES+1];

  zorder_select u_zorder (
    .clk         (clk),
    .rst_n       (rst_n),
    .zorder      (zorder),
    .join_valid  (join_valid),
    .join_pixel  (join_pixel),
    .join_sof    (join_sof),
    .join_eol    (join_eol),
    .level_valid (level_valid),
    .level_pixel (level_pixel),
    .level_sof   (level_sof),
    .level_eol   (level_eol)
  );

  // Start from the opaque background
  assign stage_valid[0] = level_valid;
  assign stage_sof[0] = level_sof;
  assign stage_eol[0] = level_eol;
  assign stage_color[0] = background;

  for (genvar l = 0; l < PLANES; l++) begin : g_level
    logic [1:0]  plane;
    logic [31:0] source;

    assign plane = zorder[2*l +: 2];

    // Delay the level's pixel by two cycles for each stage below it
    if (l == 0) begin : g_direct
      assign source = level_pixel[0];
    end else begin : g_delay
      logic [31:0] delay [2*l];

      always_ff @(posedge clk) begin
        delay[0] <= level_pixel[l];
        for (int i = 1; i < 2*l; i++) begin
          delay[i] <= delay[i-1];
        end
      end

      assign source = delay[2*l-1];
    end

    blend_stage u_stage (
      .clk        (clk),
      .rst_n      (rst_n),
      .key_enable (key_enable[plane]),
      .key_min    (key_min[plane]),
      .key_max    (key_max[plane]),
      .in_valid   (stage_valid[l]),
      .in_sof     (stage_sof[l]),
      .in_eol     (stage_eol[l]),
      .in_below   (stage_color[l]),
      .in_source  (source),
      .out_valid  (stage_valid[l+1]),
      .out_sof    (stage_sof[l+1]),
      .out_eol    (stage_eol[l+1]),
      .out_color  (stage_color[l+1])
    );
  end

  assign blend_valid = stage_valid[PLANES];
  assign blend_sof = stage_sof[PLANES];
  assign blend_eol = stage_eol[PLANES];
  assign blend_color = stage_color[PLANES];

endmodule
