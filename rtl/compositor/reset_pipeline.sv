// Core reset pipeline

module reset_pipeline
  import compositor_pkg::*;
(
  input  logic              clk,
  input  logic              rst_sync_n,
  input  logic              test_mode,
  output logic [PLANES-1:0] plane_rst_n,
  output logic              core_early_rst_n,
  output logic              core_rst_n,
  output logic              output_rst_n,
  output logic              port_rst_n
);

  logic [RESET_DEPTH-1:0] stage;

  // Shift the synchronized reset along the top's own chain
  always_ff @(posedge clk) begin
    stage[0] <= rst_sync_n;
    for (int i = 1; i < RESET_DEPTH; i++) begin
      stage[i] <= stage[i-1];
    end
  end

  // Drive each partition one stage early because its input flop adds the last stage
  logic [PLANES-1:0] plane_stage;

  always_ff @(posedge clk) begin
    for (int p = 0; p < PLANES; p++) begin
      plane_stage[p] <= stage[RESET_DEPTH-3];
    end
  end

  // Give the output stage its own copy of the last stage to keep its reset net short
  logic output_copy;

  always_ff @(posedge clk) begin
    output_copy <= stage[RESET_DEPTH-2];
  end

  // Bypass the pipeline in test mode, where the synchronizer already passes the pin
  for (genvar p = 0; p < PLANES; p++) begin : g_plane_bypass
    reset_bypass u_bypass (
      .test_mode  (test_mode),
      .pin_rst_n  (rst_sync_n),
      .sync_rst_n (plane_stage[p]),
      .rst_n      (plane_rst_n[p])
    );
  end

  reset_bypass u_core_early_bypass (
    .test_mode  (test_mode),
    .pin_rst_n  (rst_sync_n),
    .sync_rst_n (stage[RESET_DEPTH-2]),
    .rst_n      (core_early_rst_n)
  );

  reset_bypass u_core_bypass (
    .test_mode  (test_mode),
    .pin_rst_n  (rst_sync_n),
    .sync_rst_n (stage[RESET_DEPTH-1]),
    .rst_n      (core_rst_n)
  );

  reset_bypass u_output_bypass (
    .test_mode  (test_mode),
    .pin_rst_n  (rst_sync_n),
    .sync_rst_n (output_copy),
    .rst_n      (output_rst_n)
  );

  // Assert the interface reset at the first edge, so that no port stays valid through the pipeline
  assign port_rst_n = rst_sync_n && core_rst_n;

endmodule
