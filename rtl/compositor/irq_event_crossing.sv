// Interrupt event crossing

module irq_event_crossing
  import compositor_pkg::*;
(
  // Core clock side
  input  logic                   clk,
  input  logic                   clk_side_rst_n,
  input  logic [IRQ_SOURCES-1:0] event_pulse,

  // APB clock side
  input  logic                   pclk,
  input  logic                   pclk_cross_reset,
  output logic [IRQ_SOURCES-1:0] event_set
);

  logic [IRQ_SOURCES-1:0] pending;
  logic [IRQ_SOURCES-1:0] toggle;
  logic [4:0]             timer;
  logic [IRQ_SOURCES-1:0] toggle_sync;
  logic [IRQ_SOURCES-1:0] toggle_previous;
  logic [1:0]             reset_tail;

  // Collect events and toggle at most once every 32 cycles
  // The spacing holds each toggle level for about three APB clock periods, so two close events never
  // cancel, and an event still reaches IRQ_STATUS within the eight APB clock cycles it is allowed.
  // The crossing's own reset clears the toggles, because its handshake keeps the APB side in reset
  // until that side has seen the core side in reset, whatever the width of the pulse on either pin.
  always_ff @(posedge clk) begin
    if (!clk_side_rst_n) begin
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

  // Ignore toggles during the crossing reset and for two cycles after it
  // The toggles are cleared one core clock cycle after the core side's ready flag falls, so their fall
  // can reach this side up to two cycles after the ready flag that ends the reset here.
  always_ff @(posedge pclk) begin
    if (pclk_cross_reset) begin
      reset_tail <= 2'b11;
    end else begin
      reset_tail <= {reset_tail[0], 1'b0};
    end
  end

  always_ff @(posedge pclk) begin
    toggle_previous <= toggle_sync;
  end

  assign event_set = (toggle_sync ^ toggle_previous) & {IRQ_SOURCES{!pclk_cross_reset && !reset_tail[1]}};

endmodule
