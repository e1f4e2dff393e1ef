// Formal environment of the header store's equivalence proofs

// The formal tool's steps are the time base: clk starts low and then toggles on every step, and the
// other inputs change only in a step in which clk falls, so that they reach the registers and the
// clock gates' latches as a register's outputs would.
module header_store_formal (
  input wire         clk,
  input wire         rst_n,
  input wire         test_enable,
  input wire         frame_go,
  input wire         write_low,
  input wire         write_high,
  input wire [127:0] write_data,
  input wire         parse_take,
  input wire         decode_take
);

  wire [135:0] inputs = {rst_n, test_enable, frame_go, write_low, write_high, write_data, parse_take, decode_take};

  // The first low phase lasts two steps, so that the clock gates' latches have followed their enables
  // once before the first rising edge, as they do in a real low phase.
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

  header_store_equivalence u_equivalence (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .frame_go    (frame_go),
    .write_low   (write_low),
    .write_high  (write_high),
    .write_data  (write_data),
    .parse_take  (parse_take),
    .decode_take (decode_take)
  );

endmodule
