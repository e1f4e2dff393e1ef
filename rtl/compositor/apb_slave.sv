// APB slave and APB-side registers

module apb_slave
  import compositor_pkg::*;
(
  input  logic                    pclk,
  input  logic                    rst_n,
  input  logic                    port_rst_n,

  // APB
  input  logic                    apb_psel,
  input  logic                    apb_penable,
  input  logic                    apb_pwrite,
  input  logic [11:0]             apb_paddr,
  input  logic [31:0]             apb_pwdata,
  output logic [31:0]             apb_prdata,
  output logic                    apb_pready,
  output logic                    apb_pslverr,
  output logic                    apb_irq,

  // Crossing state
  input  logic                    cross_in_reset,
  input  logic                    core_ready,

  // Request FIFO write side
  output logic                    request_write,
  output logic [REQUEST_BITS-1:0] request_data,
  input  logic                    request_full,

  // Response
  input  logic [31:0]             held_data,
  input  logic                    held_error,
  input  logic                    tag_sync,

  // Interrupt events
  input  logic [IRQ_SOURCES-1:0]  event_set
);

  logic [9:0]             word_addr;
  logic                   access;
  logic                   aligned;
  logic                   is_id;
  logic                   is_irq_status;
  logic                   is_irq_enable;
  logic                   is_plane;
  logic                   is_core;
  logic                   waiting;
  logic                   sent_tag;
  logic                   last_tag;
  logic                   response_match;
  logic [IRQ_SOURCES-1:0] irq_status;
  logic [IRQ_SOURCES-1:0] irq_enable;
  logic [IRQ_SOURCES-1:0] irq_clear;

  // Decode the access phase, taking an unaligned address as unmapped
  assign word_addr = apb_paddr[11:2];
  assign access = apb_psel && apb_penable && !apb_pready;
  assign aligned = apb_paddr[1:0] == 2'b00;
  assign is_id = aligned && (word_addr == ADDR_ID);
  assign is_irq_status = aligned && (word_addr == ADDR_IRQ_STATUS);
  assign is_irq_enable = aligned && (word_addr == ADDR_IRQ_ENABLE);
  assign is_plane = (word_addr[9:6] == 4'd1) && (word_addr[3:0] < 4'(PLANE_REGISTERS));
  assign is_core = aligned
                && (is_plane
                 || (word_addr == ADDR_CTRL)
                 || (word_addr == ADDR_STATUS)
                 || (word_addr == ADDR_FRAME_SIZE)
                 || (word_addr == ADDR_BG_COLOR)
                 || (word_addr == ADDR_ZORDER));
  assign response_match = tag_sync == sent_tag;

  // Send a core access through the crossing with a new tag
  assign request_write = access && is_core && core_ready && !waiting && !request_full;
  assign request_data = {apb_pwrite, word_addr, apb_pwdata, !last_tag};

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      sent_tag <= 1'b0;
    end else if (request_write) begin
      waiting <= 1'b1;
      sent_tag <= !last_tag;
    end else if (waiting && (response_match || cross_in_reset)) begin
      waiting <= 1'b0;
    end
  end

  // Take the expected tag from the returned one while the crossing is in reset
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      last_tag <= 1'b0;
    end else if (cross_in_reset && !waiting) begin
      last_tag <= tag_sync;
    end else if (waiting && response_match) begin
      last_tag <= sent_tag;
    end
  end

  // Complete the access one cycle after its response is known
  // An access cut off by a crossing reset ends with an error even on a tag match, because the reset value
  // of the response tag can equal the tag that was sent while the request itself was cleared from the FIFO.
  // The port reset asserts at the first edge of an APB reset, so no access completes after that edge.
  always_ff @(posedge pclk) begin
    if (!port_rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else if (waiting) begin
      apb_pready <= response_match || cross_in_reset;
      apb_pslverr <= !response_match || held_error || cross_in_reset;
    end else if (access && !(is_core && core_ready)) begin
      apb_pready <= 1'b1;
      apb_pslverr <= is_core;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (waiting) begin
      apb_prdata <= response_match ? held_data : 32'd0;
    end else if (is_id) begin
      apb_prdata <= ID_VALUE;
    end else if (is_irq_status) begin
      apb_prdata <= 32'(irq_status);
    end else if (is_irq_enable) begin
      apb_prdata <= 32'(irq_enable);
    end else begin
      apb_prdata <= 32'd0;
    end
  end

  // Keep the interrupt status, where an event wins over a clear in the same cycle
  assign irq_clear = (access && apb_pwrite && is_irq_status) ? apb_pwdata[IRQ_SOURCES-1:0] : '0;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | event_set;
      if (access && apb_pwrite && is_irq_enable) begin
        irq_enable <= apb_pwdata[IRQ_SOURCES-1:0];
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (!port_rst_n) begin
      apb_irq <= 1'b0;
    end else begin
      apb_irq <= |(irq_status & irq_enable);
    end
  end

endmodule
