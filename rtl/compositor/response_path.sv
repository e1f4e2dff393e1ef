// Crossing response path

module response_path (
  // Core clock side
  input  logic        clk,
  input  logic        clk_side_rst_n,
  input  logic        response_valid,
  input  logic [31:0] response_data,
  input  logic        response_error,
  input  logic        response_tag,

  // APB clock side
  input  logic        pclk,
  output logic [31:0] held_data,
  output logic        held_error,
  output logic        tag_sync
);

  logic held_tag;

  // Hold the last response with its tag
  always_ff @(posedge clk) begin
    if (!clk_side_rst_n) begin
      held_tag <= 1'b0;
    end else if (response_valid) begin
      held_tag <= response_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (response_valid) begin
      held_data <= response_data;
      held_error <= response_error;
    end
  end

  // Qualify the held data by the synchronized tag
  sync_bit u_tag_sync (
    .clk (pclk),
    .d   (held_tag),
    .q   (tag_sync)
  );

endmodule
