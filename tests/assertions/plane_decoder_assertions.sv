// Plane decoder assertions

// These checks are bound into every partition by the project's own assertion
// run. They stay out of the RTL because the sign-off gate simulation starts the
// partitions from random states, where an assertion would fire before reset.

// Check that a bank is never read and written in one cycle
module bank_scheduler_assertions (
  input logic       clk,
  input logic       rst_n,
  input logic [7:0] write_select,
  input logic [7:0] read_select,
  input logic       row_start,
  input logic       row_start_buffer,
  input logic [1:0] buffer_free,
  input logic       row_release,
  input logic       row_release_buffer,
  input logic [1:0] buffer_full
);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((write_select & read_select) == 8'd0);
      assert (!(row_start && !buffer_free[row_start_buffer]));
      assert (!(row_release && !buffer_full[row_release_buffer]));
    end
  end

endmodule

// Check that the top never overfills the feed FIFO and sends each beat's halves on consecutive cycles
module feed_fifo_assertions (
  input logic       clk,
  input logic       rst_n,
  input logic       valid_q,
  input logic [3:0] count,
  input logic       pop
);

  // Track whether the last half captured was a lower half
  logic lower_captured;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lower_captured <= 1'b0;
    end else if (valid_q) begin
      lower_captured <= !lower_captured;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(valid_q && count == 4'd8 && !pop));
      assert (!(lower_captured && !valid_q))
        else $error("feed port: a beat's upper half did not follow its lower half on the next cycle");
    end
  end

endmodule

// Check that data never arrives without a request, and that no header beat waits for its upper half
module feed_router_assertions (
  input logic       clk,
  input logic       rst_n,
  input logic       head_valid,
  input logic [4:0] order_count,
  input logic       head_header,
  input logic [3:0] half_index,
  input logic       pop
);

  // The pop term of header_high decides it only in a cycle where a header beat's lower half has been taken
  // and its upper half is not at the FIFO head, so the second check fails in exactly those cycles.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(head_valid && order_count == 5'd0));
      assert (!(head_header && half_index[0] && !pop))
        else $error("feed router: a header beat's upper half was not taken on the cycle after its lower half");
    end
  end

endmodule

// Check that the header store never refuses a header beat, that it takes one half a cycle and an
// upper half only on the cycle after a lower half taken out of reset, and that a frame starts with it
// empty
// These are the rules of use that the header store's equivalence proofs assume (tests/mutants).
module header_store_assertions (
  input logic       clk,
  input logic       rst_n,
  input logic       frame_go,
  input logic       write_low,
  input logic       write_high,
  input logic [4:0] write_pointer,
  input logic [4:0] parse_pointer,
  input logic [4:0] decode_pointer,
  input logic       parse_take,
  input logic       parse_available,
  input logic       decode_take,
  input logic       decode_available
);

  logic last_write_low = 1'b0;

  always_ff @(posedge clk) begin
    last_write_low <= write_low && rst_n;
    if (rst_n) begin
      assert (!(write_low && write_high))
        else $error("header store: both halves were written in one cycle");
      assert (!(write_high && !last_write_low))
        else $error("header store: an upper half was written without a lower half out of reset on the cycle before");
      assert (!(write_low && (write_pointer - decode_pointer) == 5'd16));
      assert (!(parse_take && !parse_available));
      assert (!(decode_take && !decode_available));
      assert (!(frame_go && (write_pointer != decode_pointer || parse_pointer != decode_pointer || write_low || write_high)))
        else $error("header store: a frame started with headers in the store or a header half being written");
    end
  end

endmodule

// Check that the top never returns more pixel credits than it was given
module pixel_output_assertions (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] credits,
  input logic       credit_q,
  input logic       issue
);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(credits == 4'(plane_decoder_pkg::PIX_CREDITS) && credit_q && !issue));
    end
  end

endmodule

// Check that no frame ends while a frame start is being delayed
// This is the rule of use that the proof of the pipe gate's starting term assumes (tests/mutants).
module frame_setup_assertions (
  input logic       clk,
  input logic       rst_n,
  input logic       frame_done,
  input logic [3:0] go_delay
);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(frame_done && go_delay != 4'd0))
        else $error("frame setup: frame_done while a frame start was being delayed");
    end
  end

endmodule

// Bind the checks into every partition
bind bank_scheduler bank_scheduler_assertions u_bank_scheduler_assertions (.*);
bind feed_fifo feed_fifo_assertions u_feed_fifo_assertions (.*);
bind feed_router feed_router_assertions u_feed_router_assertions (.*);
bind header_store header_store_assertions u_header_store_assertions (.*);
bind frame_setup frame_setup_assertions u_frame_setup_assertions (.*);
bind pixel_output pixel_output_assertions u_pixel_output_assertions (.*);
