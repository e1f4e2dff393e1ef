// Scan chain shift checker

`timescale 1ns/1ps

module scan_chain_checker #(
  parameter int CHAINS = 4,
  parameter int COMPARED_BITS = 256
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // Every flip-flop starts unknown in a four-state run, and the inputs stay unknown until the first bit, so the
  // first known bit at a chain's output is the first bit shifted in and the shift count at that moment is the
  // chain's length. Each scan flop stores the complement of its input, so a chain may invert, and the polarity
  // is taken from the first bit and held for the rest.
  int     scan_flops;
  int     max_cycles;
  int     shifts = 0;
  int     length [CHAINS];
  int     compared [CHAINS];
  int     mismatches [CHAINS];
  logic   inverted [CHAINS];
  logic   history [CHAINS][$];
  logic   [31:0] lfsr [CHAINS];
  int     failures = 0;
  int     total = 0;
  bit     done;

  initial begin
    if (!$value$plusargs("scan_flops=%d", scan_flops)) $fatal(1, "scan: +scan_flops is missing");
    max_cycles = scan_flops + COMPARED_BITS + 100;
    for (int j = 0; j < CHAINS; j++) begin
      length[j] = -1;
      compared[j] = 0;
      mismatches[j] = 0;
      lfsr[j] = 32'h1234_5678 ^ (32'h9E37_79B9 * (j + 1));
    end
    scan_in = 'x;
  end

  // Sample the outputs and shift in the next bits between rising edges
  always @(negedge clk) begin
    for (int j = 0; j < CHAINS; j++) begin
      if (length[j] < 0 && shifts > 0 && !$isunknown(scan_out[j])) begin
        length[j] = shifts;
        inverted[j] = scan_out[j] ^ history[j][0];
        $display("scan: chain %0d is %0d flops long, %s", j, shifts, inverted[j] ? "inverting" : "not inverting");
      end
      if (length[j] >= 0 && compared[j] < COMPARED_BITS) begin
        if (scan_out[j] !== (history[j][shifts - length[j]] ^ inverted[j])) begin
          mismatches[j]++;
          if (mismatches[j] <= 3) begin
            $display("scan: chain %0d bit %0d came out as %b", j, shifts - length[j], scan_out[j]);
          end
        end
        compared[j]++;
      end
      lfsr[j] = {lfsr[j][30:0], lfsr[j][31] ^ lfsr[j][21] ^ lfsr[j][1] ^ lfsr[j][0]};
      scan_in[j] <= lfsr[j][0];
      history[j].push_back(lfsr[j][0]);
    end
    done = 1;
    for (int j = 0; j < CHAINS; j++) begin
      if (compared[j] < COMPARED_BITS) done = 0;
    end
    if (done || shifts >= max_cycles) begin
      finish_run();
    end
    shifts++;
  end

  // Judge every chain and their total length
  task automatic finish_run();
    for (int j = 0; j < CHAINS; j++) begin
      if (length[j] < 0) begin
        $display("scan: chain %0d: FAIL, nothing known came out after %0d shifts", j, shifts);
        failures++;
      end else if (compared[j] < COMPARED_BITS || mismatches[j] != 0) begin
        $display("scan: chain %0d: FAIL, %0d of %0d bits wrong", j, mismatches[j], compared[j]);
        failures++;
      end else begin
        $display("scan: chain %0d: %0d bits shifted through unchanged", j, compared[j]);
        total += length[j];
      end
    end
    $display("FIGURE scan_chain_flops %0d expected %0d", total, scan_flops);
    if (failures == 0 && total != scan_flops) begin
      $display("scan: FAIL: the chains hold %0d flops and the netlist has %0d flops that must be on a chain", total, scan_flops);
      failures++;
    end
    if (failures != 0) begin
      $error("scan: FAIL: %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("scan: PASS: %0d chains hold all %0d flops that must be on a chain", CHAINS, scan_flops);
    end
    $finish;
  endtask

endmodule
