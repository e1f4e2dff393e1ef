// Crossing reset handshake

module crossing_reset (
  input  logic clk,
  input  logic pclk,
  input  logic rst_n,
  input  logic presetn,
  input  logic test_mode,
  input  logic core_early_rst_n,

  // Core clock side
  output logic clk_side_rst_n,

  // APB clock side
  output logic pclk_cross_reset,
  output logic pclk_write_clear,
  output logic pclk_core_ready
);

  logic request_async_n;
  logic clk_request_sync_n;
  logic clk_request_n;
  logic pclk_request_sync_n;
  logic pclk_request_n;
  logic clk_in_reset;
  logic clk_in_reset_next;
  logic pclk_seen;
  logic pclk_phase_sync;
  logic pclk_cleared;
  logic clk_ready;
  logic clk_ready_sync;
  logic pclk_in_reset;
  logic clk_request_test_n;
  logic clk_not_ready_test;
  logic pclk_request_test_n;

  // Request a crossing reset while either reset pin is asserted
  assign request_async_n = rst_n & presetn;

  reset_sync u_clk_request_sync (
    .clk         (clk),
    .rst_async_n (request_async_n),
    .test_mode   (test_mode),
    .rst_n       (clk_request_sync_n)
  );

  reset_sync u_pclk_request_sync (
    .clk         (pclk),
    .rst_async_n (request_async_n),
    .test_mode   (test_mode),
    .rst_n       (pclk_request_sync_n)
  );

  always_ff @(posedge clk) begin
    clk_request_n <= clk_request_sync_n;
  end

  always_ff @(posedge pclk) begin
    pclk_request_n <= pclk_request_sync_n;
  end

  // Exchange each side's reset phase through synchronizers
  sync_bit u_pclk_phase_sync (
    .clk (clk),
    .d   (pclk_in_reset),
    .q   (pclk_phase_sync)
  );

  sync_bit u_clk_ready_sync (
    .clk (pclk),
    .d   (clk_ready),
    .q   (clk_ready_sync)
  );

  // Complete in test mode a reset request that one side alone sampled
  // The pins bypass the synchronizers in test mode, so a short pulse can fall between the edges of one clock. An
  // APB-side phase seen while the core side is out of reset then takes the core side into reset, and the core side
  // seen not ready while the APB side is idle and holds no clear starts an APB-side phase.
  assign clk_request_test_n = clk_request_n && !(test_mode && pclk_phase_sync && !clk_in_reset);
  assign clk_not_ready_test = test_mode && !clk_ready_sync;
  assign pclk_request_test_n = pclk_request_n && !(clk_not_ready_test && !pclk_cleared);

  // Hold the core side in reset until the APB side has been seen in its phase and out of it again
  // The sighting is forgotten while the request lasts, so a short pulse waits for the APB side's new phase.
  always_comb begin
    if (!clk_request_test_n) begin
      clk_in_reset_next = 1'b1;
    end else if (pclk_seen && !pclk_phase_sync) begin
      clk_in_reset_next = 1'b0;
    end else begin
      clk_in_reset_next = clk_in_reset;
    end
  end

  always_ff @(posedge clk) begin
    clk_in_reset <= clk_in_reset_next;
    clk_ready <= core_early_rst_n && !clk_in_reset_next;
  end

  always_ff @(posedge clk) begin
    if (!clk_request_n) begin
      pclk_seen <= 1'b0;
    end else if (clk_in_reset && pclk_phase_sync) begin
      pclk_seen <= 1'b1;
    end else if (!clk_in_reset) begin
      pclk_seen <= 1'b0;
    end
  end

  assign clk_side_rst_n = !clk_in_reset;

  // Clear the write pointer only once the core side is seen in reset, then leave first
  always_ff @(posedge pclk) begin
    if (!pclk_request_test_n) begin
      pclk_in_reset <= 1'b1;
    end else if (pclk_cleared) begin
      pclk_in_reset <= 1'b0;
    end
  end

  // Hold the clear in test mode until the core side is seen ready, so that the wait for it starts no second phase
  always_ff @(posedge pclk) begin
    if (!pclk_in_reset && !clk_not_ready_test) begin
      pclk_cleared <= 1'b0;
    end else if (pclk_in_reset && !clk_ready_sync) begin
      pclk_cleared <= 1'b1;
    end
  end

  assign pclk_write_clear = pclk_cleared;

  // Drop the ready flag on the synchronized request itself, one cycle before the reset phase starts.
  // The core side's flag falls two cycles late, so a write let through then would be cleared from the FIFO unread.
  // Keep the flag low while a test-mode clear is held, because the clear wins over a write to the FIFO.
  assign pclk_core_ready = clk_ready_sync && !pclk_in_reset && pclk_request_n && !(test_mode && pclk_cleared);

  // End a waiting access once the core side is seen not ready in test mode
  // A pulse that clk alone samples resets the returned tag as the ready flag falls, and the reset value can match an
  // access sent just before, whose request is never read.
  assign pclk_cross_reset = pclk_in_reset || clk_not_ready_test;

endmodule
