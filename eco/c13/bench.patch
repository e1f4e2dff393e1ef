Test of review row C13: short rst_n pulses in test mode that clk alone, pclk alone, both or neither sample, added to the core_reset run.
--- a/tb/compositor_test.sv
+++ b/tb/compositor_test.sv
@@ -11,6 +11,7 @@
   class compositor_test;
     virtual compositor_tb_bus bus;
     int       apb_wait_limit = 400;
+    int       test_mode_pulse_polls = 20;
     bit       apb_busy = 0;
     bit          in_flight_done = 1;
     bit [31:0]   in_flight_value = 0;
@@ -1030,6 +1031,7 @@
       start_frame("test_mode");
       wait_frames();
       test_mode_reset_case();
+      test_mode_pulse_cases();
       bus.rst_n = 0;
       #20;
       bus.test_mode = 0;
@@ -1097,6 +1099,157 @@
       bus.rst_n = 1;
     endtask
 
+    // Pulse rst_n in test mode so that both clocks, clk alone, pclk alone or neither sample it
+    // The first clk_only case follows the crossing reset of the both case and seven core accesses, so its first write
+    // goes out with response tag 0, the reset value of the returned tag. The second reads STATUS once more first, so
+    // its first write goes out with tag 1.
+    task test_mode_pulse_cases();
+      test_mode_pulse_case("both", 1, 1, 0);
+      test_mode_pulse_case("clk_only", 1, 0, 0);
+      test_mode_pulse_case("clk_only_second_tag", 1, 0, 1);
+      test_mode_pulse_case("pclk_only", 0, 1, 0);
+      test_mode_pulse_case("neither", 0, 0, 0);
+    endtask
+
+    // Wait for two pclk edges and a clk edge, and give the next pclk edge, the pclk period and that clk edge
+    task time_edges(output realtime pclk_edge, output realtime pclk_period, output realtime clk_edge);
+      @(posedge bus.pclk);
+      pclk_edge = $realtime;
+      @(posedge bus.pclk);
+      pclk_period = $realtime - pclk_edge;
+      pclk_edge = $realtime + pclk_period;
+      @(posedge bus.clk);
+      clk_edge = $realtime;
+    endtask
+
+    function realtime clk_edge_before(realtime clk_edge, realtime moment);
+      return clk_edge + period_ns * $floor((moment - clk_edge) / period_ns);
+    endfunction
+
+    // Place one rst_n pulse by the edges that must or must not sample it
+    task place_test_mode_pulse(string name, bit clk_samples, bit pclk_samples);
+      realtime pclk_edge;
+      realtime pclk_period;
+      realtime clk_edge;
+      realtime early_gap;
+      realtime late_gap;
+      realtime sampled_edge;
+      realtime start;
+      realtime stop;
+      realtime middle;
+      int tries;
+      time_edges(pclk_edge, pclk_period, clk_edge);
+      if (pclk_samples) begin
+        // Take a pclk edge at least 0.1 ns from both clk edges around it
+        tries = 0;
+        early_gap = pclk_edge - clk_edge_before(clk_edge, pclk_edge);
+        late_gap = period_ns - early_gap;
+        while ((early_gap < 0.1 || late_gap < 0.1) && tries < 1000) begin
+          time_edges(pclk_edge, pclk_period, clk_edge);
+          early_gap = pclk_edge - clk_edge_before(clk_edge, pclk_edge);
+          late_gap = period_ns - early_gap;
+          tries++;
+        end
+        if (early_gap < 0.1 || late_gap < 0.1)
+          fail($sformatf("test-mode %s pulse: no pclk edge clear of clk edges", name));
+        if (clk_samples) begin
+          sampled_edge = early_gap < late_gap ? pclk_edge - early_gap : pclk_edge + late_gap;
+          start = (sampled_edge < pclk_edge ? sampled_edge : pclk_edge) - 0.15;
+          stop = (sampled_edge > pclk_edge ? sampled_edge : pclk_edge) + 0.15;
+        end else begin
+          sampled_edge = pclk_edge;
+          start = pclk_edge - (early_gap < 0.4 ? early_gap / 2 : 0.2);
+          stop = pclk_edge + (late_gap < 0.4 ? late_gap / 2 : 0.2);
+        end
+      end else begin
+        // Take the clk edge halfway between two pclk edges
+        sampled_edge = clk_edge_before(clk_edge, pclk_edge - pclk_period / 2);
+        start = clk_samples ? sampled_edge - period_ns / 4 : sampled_edge + period_ns / 4;
+        stop = clk_samples ? sampled_edge + period_ns / 4 : sampled_edge + 3 * period_ns / 4;
+      end
+
+      // Name the clk and pclk edges nearest the pulse
+      middle = (start + stop) / 2;
+      sampled_edge = clk_edge_before(clk_edge, middle);
+      if (middle - sampled_edge > period_ns / 2) sampled_edge += period_ns;
+      if (pclk_edge - middle > pclk_period / 2) pclk_edge -= pclk_period;
+      #(start - $realtime);
+      $display("[%0t] test-mode %s pulse: rst_n low %0.3f to %0.3f ns, nearest clk edge %0.3f, pclk edge %0.3f",
+               $time, name, start, stop, sampled_edge, pclk_edge);
+      bus.rst_n = 0;
+      #(stop - start);
+      bus.rst_n = 1;
+    endtask
+
+    // Check the core registers after one test-mode pulse, then write one and read it back
+    // A pulse that either clock samples takes the crossing through reset, so a core write begun after it ends
+    // with apb_pslverr and no effect. Only a pulse that clk samples resets the core registers.
+    task test_mode_pulse_case(string name, bit clk_samples, bit pclk_samples, int tag_reads);
+      register_image kept;
+      bit [31:0] zorder;
+      bit [31:0] written;
+      bit [31:0] value;
+      apb_result_t first_result;
+      apb_result_t result;
+      int waits;
+      int polls;
+      int errors;
+      errors = failures;
+
+      // Give ZORDER a value other than its reset value, so that a core reset shows
+      for (int k = 0; k < tag_reads; k++) read_register(REG_STATUS, value);
+      zorder = 32'(random.range(0, 255));
+      if (zorder == ZORDER_RESET) zorder ^= 32'h1;
+      write_register(REG_ZORDER, zorder);
+      check_register(REG_ZORDER);
+      kept = pending.copy();
+      while (apb_busy) @(posedge bus.pclk);
+      place_test_mode_pulse(name, clk_samples, pclk_samples);
+      if (!clk_samples) pending.word = kept.word;
+
+      // Write BG_COLOR at once, then poll it until the crossing is out of reset
+      written = 32'(random.next()) & 32'h00FF_FFFF;
+      if (written == pending.get(REG_BG_COLOR)) written ^= 32'h1;
+      apb_transfer(1, REG_BG_COLOR, written, value, first_result, waits);
+      checks++;
+      $display("[%0t] test-mode %s pulse: first write ended %s", $time, name, result_name(first_result));
+      if ((clk_samples || pclk_samples) && first_result != APB_ERROR)
+        fail($sformatf("test-mode %s pulse: write just after the pulse ended %s, expected SLVERR", name,
+                       result_name(first_result)));
+      if (!clk_samples && !pclk_samples && first_result != APB_OKAY)
+        fail($sformatf("test-mode %s pulse: write just after the pulse ended %s, expected OKAY", name,
+                       result_name(first_result)));
+      if (first_result == APB_OKAY) pending.put(REG_BG_COLOR, written);
+      polls = 0;
+      result = first_result;
+      if (first_result != APB_TIMEOUT) begin
+        do begin
+          apb_transfer(0, REG_BG_COLOR, 0, value, result, waits);
+          polls++;
+        end while (result == APB_ERROR && polls < test_mode_pulse_polls);
+      end
+      checks++;
+      if (result != APB_OKAY) begin
+        fail($sformatf("test-mode %s pulse: core reads still end %s after %0d polls", name, result_name(result),
+                       polls));
+        $display("[%0t] test-mode %s pulse: recovering the crossing with a long reset", $time, name);
+        pulse_rst_n(50.0);
+        wait_core_ready();
+      end else begin
+        $display("[%0t] test-mode %s pulse: core registers answer after %0d polls", $time, name, polls);
+        if (value != pending.get(REG_BG_COLOR))
+          fail($sformatf("test-mode %s pulse: BG_COLOR %h, expected %h", name, value, pending.get(REG_BG_COLOR)));
+      end
+
+      // Check a register that only a core reset changes, then write and read back
+      check_register(REG_ZORDER);
+      check_register(REG_FRAME_SIZE);
+      written = 32'(random.next()) & 32'h00FF_FFFF;
+      write_register(REG_BG_COLOR, written);
+      check_register(REG_BG_COLOR);
+      $display("[%0t] test-mode %s pulse: %s", $time, name, failures == errors ? "PASS" : "FAIL");
+    endtask
+
     // Short reset pulses at eight places in the pclk period, each followed at once by a core write
     task reset_phase_case(bit core, int phase);
       bit [31:0] value;
