// Equivalence of the header store and a mutant of it, under the header store's rules of use

// Two copies take the same inputs: the RTL (header_store) and a mutant of it (header_store_mutant,
// written by the proof's make rule from a patch). The inputs keep the rules that the assertion run
// checks in every bench run (the partition's header store checks):
// - a cycle writes at most one half, and an upper half only on the cycle after a lower half written
//   out of reset;
// - no lower half is written while all 16 entries hold undecoded headers;
// - neither read pointer is advanced past an entry that is not available;
// - a frame starts only with the store empty (all three pointers equal) and no half being written.
// The clock gates' test enable is held low, as scan_en is outside shift.
//
// The claims compare the read ports in the cycles in which their readers can load them (the header
// parser and the residual unpacker load them only on a take, and a take needs the entry to be
// available), the availability flags and the width error in every cycle after the first reset.
//
// With SHIFTED set, the mutant's pointers may differ from the RTL's by one offset, the same for all
// three, since a mutant that keeps its pointers at a frame start shifts every later entry by it. The invariants
// that let induction close state that offset, equal latched enables of corresponding clock gates,
// equal contents in corresponding entries that hold undecoded headers, and equal bases in the entry
// whose lower half was written on the cycle before.
//
// The proof runs with the clock gates as drawn: the wrapper header_store_formal toggles clk and
// changes the other inputs only while clk is low, as a register's outputs would.
module header_store_equivalence #(
  // 0 where the mutant keeps the RTL's pointers, 1 where they may differ by an offset
  parameter bit SHIFTED = 1'b0
) (
  input logic         clk,
  input logic         rst_n,
  input logic         test_enable,
  input logic         frame_go,
  input logic         write_low,
  input logic         write_high,
  input logic [127:0] write_data,
  input logic         parse_take,
  input logic         decode_take
);

  logic         golden_width_error, mutant_width_error;
  logic         golden_parse_available, mutant_parse_available;
  logic [15:0]  golden_parse_widths, mutant_parse_widths;
  logic         golden_decode_available, mutant_decode_available;
  logic [127:0] golden_decode_bases, mutant_decode_bases;
  logic [15:0]  golden_decode_widths, mutant_decode_widths;

  header_store u_golden (
    .clk, .rst_n, .test_enable, .frame_go, .write_low, .write_high, .write_data,
    .width_error      (golden_width_error),
    .parse_take,
    .parse_available  (golden_parse_available),
    .parse_widths     (golden_parse_widths),
    .decode_take,
    .decode_available (golden_decode_available),
    .decode_bases     (golden_decode_bases),
    .decode_widths    (golden_decode_widths)
  );

  header_store_mutant u_mutant (
    .clk, .rst_n, .test_enable, .frame_go, .write_low, .write_high, .write_data,
    .width_error      (mutant_width_error),
    .parse_take,
    .parse_available  (mutant_parse_available),
    .parse_widths     (mutant_parse_widths),
    .decode_take,
    .decode_available (mutant_decode_available),
    .decode_bases     (mutant_decode_bases),
    .decode_widths    (mutant_decode_widths)
  );

  // Claims and rules start once a rising edge has come with reset low
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    reset_seen <= reset_seen || !rst_n;
  end

  // Rules of use
  logic [4:0] occupied;
  logic [4:0] parsed;
  logic       last_write_low = 1'b0;
  assign occupied = u_golden.write_pointer - u_golden.decode_pointer;
  assign parsed = u_golden.parse_pointer - u_golden.decode_pointer;
  always_ff @(posedge clk) begin
    last_write_low <= write_low && rst_n;
  end

  // The rules hold at each rising edge, for the inputs and the state that the edge samples: they are
  // assumed in the low phase before it, where the inputs already have the values that the edge takes.
  always_comb begin
    assume (!test_enable);
    if (!clk && rst_n && reset_seen) begin
      assume (!(write_low && write_high));
      assume (!(write_high && !last_write_low));
      assume (!(write_low && occupied == 5'd16));
      assume (!(parse_take && !golden_parse_available));
      assume (!(decode_take && !golden_decode_available));
      assume (!(frame_go && (occupied != 5'd0 || parsed != 5'd0 || write_low || write_high)));
    end
  end

  // Claims
  always_comb begin
    if (reset_seen) begin
      assert (golden_width_error == mutant_width_error);
      assert (golden_parse_available == mutant_parse_available);
      assert (golden_decode_available == mutant_decode_available);
      if (golden_parse_available) assert (golden_parse_widths == mutant_parse_widths);
      if (golden_decode_available) begin
        assert (golden_decode_bases == mutant_decode_bases);
        assert (golden_decode_widths == mutant_decode_widths);
      end
    end
  end

  // Invariants; the gates' latches from the first low phase of clk after the first reset
  logic settled = 1'b0;
  always_ff @(negedge clk) begin
    settled <= reset_seen;
  end

  // A latch holds, while clk is high, the enables of the low phase before, formed with the offset
  // that the pointers had then
  logic [4:0] offset;
  logic [4:0] low_offset;
  logic [4:0] latch_offset;
  assign offset = u_mutant.write_pointer - u_golden.write_pointer;
  always_ff @(posedge clk) begin
    low_offset <= offset;
  end
  assign latch_offset = clk ? low_offset : offset;
  always_comb begin
    if (reset_seen) begin
      if (!SHIFTED) assert (offset == 5'd0);
      if (!SHIFTED && settled) assert (latch_offset == 5'd0);
      assert (u_mutant.parse_pointer - u_golden.parse_pointer == offset);
      assert (u_mutant.decode_pointer - u_golden.decode_pointer == offset);
      assert (occupied <= 5'd16);
      assert (parsed <= occupied);
      if (last_write_low) assert (occupied < 5'd16);
    end
  end

  for (genvar e = 0; e < 16; e++) begin : g_golden
    logic [3:0] distance;
    logic       live;
    assign distance = 4'(e) - u_golden.decode_pointer[3:0];
    assign live = occupied == 5'd16 || 5'(distance) < occupied;
    for (genvar f = 0; f < 16; f++) begin : g_mutant
      if (SHIFTED || f == e) begin : g_pair
        always_comb begin
          if (settled && 4'(f - e) == latch_offset[3:0]) begin
            assert (u_golden.g_entry[e].u_gate.u_icg.enable_latched == u_mutant.g_entry[f].u_gate.u_icg.enable_latched);
          end
          if (reset_seen && live && 4'(f - e) == offset[3:0]) begin
            assert (u_golden.g_entry[e].base == u_mutant.g_entry[f].base);
            assert (u_golden.g_entry[e].width == u_mutant.g_entry[f].width);
          end
          // The entry whose lower half was written on the cycle before holds equal bases too
          if (reset_seen && last_write_low && u_golden.write_pointer[3:0] == 4'(e) && 4'(f - e) == offset[3:0]) begin
            assert (u_golden.g_entry[e].base == u_mutant.g_entry[f].base);
          end
        end
      end
    end
  end

endmodule
