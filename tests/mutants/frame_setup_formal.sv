// Formal environment of the frame setup's starting-term proof

// The formal tool's steps are the time base: clk starts low and then toggles on every step, and the
// other inputs change only in a step in which clk falls, so that they reach the registers and the
// clock gates' latches as a register's outputs would.
module frame_setup_formal (
  input wire        clk,
  input wire        rst_n,
  input wire        test_enable,
  input wire        cfg_valid,
  input wire [3:0]  cfg_addr,
  input wire [31:0] cfg_data,
  input wire        frame_start,
  input wire        frame_done
);

  wire [40:0] inputs = {rst_n, test_enable, cfg_valid, cfg_addr, cfg_data, frame_start, frame_done};

  // The first low phase lasts two steps, so that the clock gate's latch has followed its enable
  // once before the first rising edge, as it does in a real low phase.
  reg warm = 1'b0;
  always @($global_clock) begin
    warm <= 1'b1;
    if ($initstate) begin
      assume (!clk);
    end else if (!$past(warm)) begin
      assume (!clk);
    end else begin
      assume (clk != $past(clk));
      if (clk) assume ($stable(inputs));
    end
  end

  frame_setup_starting u_starting (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .frame_start (frame_start),
    .frame_done  (frame_done)
  );

endmodule
