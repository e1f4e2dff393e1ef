// Burst order and feed routing

module feed_router
  import plane_decoder_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       order_push,
  input  logic       order_header,
  input  logic [2:0] order_length,
  output logic       order_full,
  input  logic       head_valid,
  input  logic       head_last,
  output logic       pop,
  output logic       header_low,
  output logic       header_high,
  output logic       fill,
  input  logic       fill_ready,
  output logic       length_error
);

  // Queue the requests in issue order
  logic       order_kind [ORDER_ENTRIES];
  logic [2:0] order_beats [ORDER_ENTRIES];
  logic [3:0] order_write;
  logic [3:0] order_read;
  logic [4:0] order_count;
  logic       order_pop;

  always_ff @(posedge clk) begin
    for (int e = 0; e < ORDER_ENTRIES; e++) begin
      if (order_push && order_write == 4'(e)) begin
        order_kind[e] <= order_header;
        order_beats[e] <= order_length;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write <= 4'd0;
      order_read <= 4'd0;
      order_count <= 5'd0;
    end else begin
      order_write <= order_write + {3'd0, order_push};
      order_read <= order_read + {3'd0, order_pop};
      order_count <= order_count + {4'd0, order_push} - {4'd0, order_pop};
    end
  end

  assign order_full = order_count == 5'(ORDER_ENTRIES);

  // Route each half to the header store or the bit buffer
  logic       head_header;
  logic [2:0] head_beats;
  logic [3:0] half_index;
  logic       expected_last;

  assign head_header = order_kind[order_read];
  assign head_beats = order_beats[order_read];
  assign expected_last = half_index == {head_beats, 1'b1};
  assign pop = head_valid && order_count != 5'd0 && (head_header || fill_ready);
  assign order_pop = pop && expected_last;
  assign header_low = pop && head_header && !half_index[0];
  assign header_high = pop && head_header && half_index[0];
  assign fill = pop && !head_header;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_index <= 4'd0;
      length_error <= 1'b0;
    end else begin
      if (pop) begin
        half_index <= expected_last ? 4'd0 : (half_index + 4'd1);
      end
      length_error <= pop && head_last != expected_last;
    end
  end

endmodule
