// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage;
  logic released;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stage <= 1'b0;
      released <= 1'b0;
    end else begin
      stage <= 1'b1;
      released <= stage;
    end
  end

  // Take the pin directly in test mode so that scan controls every reset
  reset_bypass u_bypass (
    .test_mode  (test_mode),
    .pin_rst_n  (rst_async_n),
    .sync_rst_n (released),
    .rst_n      (rst_n)
  );

endmodule
