// The partition pipe gate's enable terms from the frame setup, against a mutant of the frame setup

// Two copies take the same inputs: the RTL (frame_setup) and a mutant of it (frame_setup_mutant,
// written by the proof's make rule from a patch). The partition uses the frame setup's starting
// output only in its pipe gate's enable, ORed with busy (plane_decoder.sv, pipe_enable), so the
// claims are that busy and starting ORed with busy are equal in every step after the first reset.
// The rule of use, which the assertion run checks in every bench run, is that no frame ends while
// a frame start is being delayed. The invariants that let induction close are equal start
// registers in both copies and busy set whenever the delay line holds a bit.
//
// The proof runs with the configuration clock gate as drawn: the wrapper frame_setup_formal toggles
// clk and changes the other inputs only while clk is low.
module frame_setup_starting (
  input logic        clk,
  input logic        rst_n,
  input logic        test_enable,
  input logic        cfg_valid,
  input logic [3:0]  cfg_addr,
  input logic [31:0] cfg_data,
  input logic        frame_start,
  input logic        frame_done
);

  logic golden_busy, mutant_busy;
  logic golden_starting, mutant_starting;

  frame_setup u_golden (
    .clk, .rst_n, .test_enable, .cfg_valid, .cfg_addr, .cfg_data, .frame_start, .frame_done,
    .busy (golden_busy), .starting (golden_starting), .frame_go (), .plane_empty (), .header_start (),
    .payload_start (), .stride (), .last_column (), .last_row (), .word_first (), .word_last (),
    .crop_lane (), .frame_last_x (), .frame_last_y (), .window_x0 (), .window_x_end (), .window_y0 (),
    .window_y_end ()
  );

  frame_setup_mutant u_mutant (
    .clk, .rst_n, .test_enable, .cfg_valid, .cfg_addr, .cfg_data, .frame_start, .frame_done,
    .busy (mutant_busy), .starting (mutant_starting), .frame_go (), .plane_empty (), .header_start (),
    .payload_start (), .stride (), .last_column (), .last_row (), .word_first (), .word_last (),
    .crop_lane (), .frame_last_x (), .frame_last_y (), .window_x0 (), .window_x_end (), .window_y0 (),
    .window_y_end ()
  );

  // Claims and rules start once a rising edge has come with reset low
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    reset_seen <= reset_seen || !rst_n;
  end

  // Rule of use, assumed in the low phase before each rising edge
  always_comb begin
    if (!clk && rst_n && reset_seen) begin
      assume (!(frame_done && u_golden.go_delay != 4'd0));
    end
  end

  // Claims
  always_comb begin
    if (reset_seen) begin
      assert (golden_busy == mutant_busy);
      assert ((golden_starting || golden_busy) == (mutant_starting || mutant_busy));
    end
  end

  // Invariants
  always_comb begin
    if (reset_seen) begin
      assert (u_golden.go_delay == u_mutant.go_delay);
      assert (u_golden.frame_start_q == u_mutant.frame_start_q);
      assert (u_golden.go_delay == 4'd0 || golden_busy);
    end
  end

endmodule
