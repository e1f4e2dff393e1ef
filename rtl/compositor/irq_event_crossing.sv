// Interrupt event crossing

module irq_event_crossing
  import compositor_pkg::*;
(
  // Core clock side
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   early_rst_n,
  input  logic [IRQ_SOURCES-1:0] event_pulse,

  // APB clock side
  input  logic                   pclk,
  output logic [IRQ_SOURCES-1:0] event_set
);

  logic [IRQ_SOURCES-1:0] pending;
  logic [IRQ_SOURCES-1:0] toggle;
  logic [4:0]             timer;
  logic [IRQ_SOURCES-1:0] toggle_sync;
  logic [IRQ_SOURCES-1:0] toggle_previous;
  logic                   running_sync;

  // Collect events and toggle at most once every 32 cycles
  // The spacing holds each toggle level for about three APB clock periods, so two close events never
  // cancel, and an event still reaches IRQ_STATUS within the eight APB clock cycles it is allowed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      toggle <= '0;
      timer <= 5'd0;
    end else begin
      timer <= timer + 5'd1;
      if (timer == 5'd0) begin
        toggle <= toggle ^ pending;
        pending <= event_pulse;
      end else begin
        pending <= pending | event_pulse;
      end
    end
  end

  sync_bit #(.WIDTH(IRQ_SOURCES)) u_toggle_sync (
    .clk (pclk),
    .d   (toggle),
    .q   (toggle_sync)
  );

  // Take the reset stage one cycle ahead of the toggles' own as the running flag
  sync_bit u_running_sync (
    .clk (pclk),
    .d   (early_rst_n),
    .q   (running_sync)
  );

  // Detect toggles, ignoring those of a core reset
  always_ff @(posedge pclk) begin
    toggle_previous <= toggle_sync;
  end

  assign event_set = (toggle_sync ^ toggle_previous) & {IRQ_SOURCES{running_sync}};

endmodule
