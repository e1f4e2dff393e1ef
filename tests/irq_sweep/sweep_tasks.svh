    // Interrupt reset sweep
    int sweep_cases = 0;
    int sweep_failed = 0;
    int sweep_false_bits = 0;
    int sweep_event_cases = 0;
    int sweep_unplaced = 0;

    // Program a 16 x 4 frame with an errored header on each given plane
    // Every register is written, because a test-mode pulse that no clock samples leaves the core
    // registers as they were.
    task sweep_program_errors(bit [3:0] planes);
      write_register(REG_FRAME_SIZE, {4'b0, 12'(4), 5'b0, 11'(16)});
      write_register(REG_BG_COLOR, 32'h0040_5060);
      write_register(REG_ZORDER, 32'h0000_00E4);
      for (int p = 0; p < 4; p++) begin
        if (planes[p]) begin
          layer_image layer;
          layer = make_layer(1, 1, WIDTHS_RANDOM);
          memory.set_response(layer.header_address(0, 0), RESP_SLVERR);
          write_register(plane_register(p, HDR_BASE_LO), layer.header_base[31:0]);
          write_register(plane_register(p, HDR_BASE_HI), {24'b0, layer.header_base[39:32]});
          write_register(plane_register(p, PAY_BASE_LO), layer.payload_base[31:0]);
          write_register(plane_register(p, PAY_BASE_HI), {24'b0, layer.payload_base[39:32]});
          write_register(plane_register(p, TILE_LAYOUT), {16'(0), 16'(layer.stride)});
          write_register(plane_register(p, CROP), 0);
          write_register(plane_register(p, WIN_POS), 0);
          write_register(plane_register(p, WIN_SIZE), {4'b0, 12'(4), 5'b0, 11'(16)});
          write_register(plane_register(p, KEY_MIN), 0);
          write_register(plane_register(p, KEY_MAX), 0);
          write_register(plane_register(p, PLANE_CTRL), 1);
        end else begin
          write_register(plane_register(p, PLANE_CTRL), 0);
        end
      end
    endtask

    // Run the errored frame, check its IRQ_STATUS bits, then clear them
    task sweep_error_frame(string name, bit [3:0] planes);
      bit [31:0] value;
      read_latency = 20;
      read_jitter = 0;
      interleave = 0;
      arready_percent = 100;
      write_register(REG_IRQ_STATUS, IRQ_MASK);
      sweep_program_errors(planes);
      start_frame(name);
      wait_frames();
      wait_pclk(12);
      read_register(REG_IRQ_STATUS, value);
      checks++;
      if (value != (32'h1000 | 32'(planes)))
        fail($sformatf("%s: IRQ_STATUS %h after the frame, expected %h", name, value, 32'h1000 | 32'(planes)));
      write_register(REG_IRQ_STATUS, IRQ_MASK);
      read_register(REG_IRQ_STATUS, value);
      if (value != 0) fail($sformatf("%s: IRQ_STATUS %h after clearing every bit", name, value));
    endtask

    function void sweep_watch_start();
      sweep_irq_high = 0;
      sweep_set_seen = 0;
      sweep_clk_side_reset = 0;
      sweep_pclk_cross_reset = 0;
      sweep_core_reset = 0;
      sweep_apb_reset = 0;
      sweep_toggle_time = -1.0;
      sweep_release_time = -1.0;
      sweep_watch = 1;
    endfunction

    // Pulse one reset pin after cleared events, then expect no IRQ_STATUS bit and apb_irq low
    task sweep_case(string mode, string part, int index, realtime width, realtime offset, bit [3:0] planes);
      bit [31:0] early;
      bit [31:0] late;
      realtime start;
      real clk_phase;
      string name;
      bit bad;
      name = $sformatf("%s_%s_%0d", part, mode, index);
      sweep_error_frame(name, planes);
      write_register(REG_IRQ_ENABLE, IRQ_MASK);
      while (apb_busy) @(posedge bus.pclk);
      sweep_watch_start();

      // Place the pulse at its offset after a pclk edge
      @(posedge bus.pclk);
      #(offset);
      start = $realtime;
      clk_phase = (start - clk_edge_time) / period_ns;
      if (part == "presetn") begin
        irq_known = 0;
        bus.presetn = 0;
        #(width);
        bus.presetn = 1;
        write_register(REG_IRQ_ENABLE, IRQ_MASK);
      end else begin
        bus.rst_n = 0;
        #(width);
        bus.rst_n = 1;
      end

      // Read IRQ_STATUS before and after the core side is ready
      wait_pclk(20);
      read_register(REG_IRQ_STATUS, early);
      wait_core_ready();
      wait_pclk(12);
      read_register(REG_IRQ_STATUS, late);
      sweep_watch = 0;
      sweep_cases++;
      checks++;

      // Judge and report the case
      bad = early != 0 || late != 0 || sweep_irq_high != 0 || sweep_set_seen != 0;
      if (bad) begin
        sweep_failed++;
        sweep_false_bits++;
        fail($sformatf("%s: %s pulse %0.3f ns at %0.3f ns after a pclk edge (clk phase %0.2f): IRQ_STATUS %h then %h, apb_irq high at %0d edges, event_set %h",
                       name, part, width, offset, clk_phase, early, late, sweep_irq_high, sweep_set_seen));
      end
      $display("SWEEP part=%s mode=%s index=%0d width=%0.3f offset=%0.3f clk_phase=%0.3f planes=%h early=%h late=%h irq_high=%0d set=%h clk_side_reset=%0d pclk_cross_reset=%0d core_reset=%0d apb_reset=%0d start=%0.3f toggle_at=%0.3f release_at=%0.3f result=%s",
               part, mode, index, width, offset, clk_phase, planes, early, late, sweep_irq_high, sweep_set_seen,
               sweep_clk_side_reset, sweep_pclk_cross_reset, sweep_core_reset, sweep_apb_reset, start,
               sweep_toggle_time, sweep_release_time, bad ? "FAIL" : "PASS");

      // Clear the interrupts for the next case
      write_register(REG_IRQ_STATUS, IRQ_MASK);
      write_register(REG_IRQ_ENABLE, 0);
      irq_expected = 0;
      irq_known = 1;
    endtask

    // Pulse rst_n a given time after one event of a running errored frame, and note which events are recorded
    task sweep_event_case(string mode, int index, int trigger, int delay, real fraction, realtime width,
                          bit [3:0] planes, int start_wait);
      int        counts_before [13];
      int        at_pulse [13];
      realtime   times [13];
      int        timers [13];
      longint    start_cycle;
      realtime   start;
      realtime   target;
      bit [31:0] value;
      int        false_bits;
      string     name;
      name = $sformatf("event_%s_%0d", mode, index);
      read_latency = 20;
      read_jitter = 0;
      interleave = 0;
      arready_percent = 100;
      write_register(REG_IRQ_STATUS, IRQ_MASK);
      sweep_program_errors(planes);
      write_register(REG_IRQ_ENABLE, IRQ_MASK);
      counts_before = sweep_event_count;

      // Move the frame start against the crossing's 32-cycle timer
      wait_pclk(start_wait);
      start_frame(name);

      // Wait for the trigger event
      // Look 1 ps after each edge, so that the probe has counted the event of that edge.
      start_cycle = cycle;
      while (sweep_event_count[trigger] == counts_before[trigger] && cycle - start_cycle < 20000) begin
        @(posedge bus.clk);
        #0.001;
      end
      if (sweep_event_count[trigger] == counts_before[trigger]) fail($sformatf("%s: no event %0d", name, trigger));

      // Wait the given clk periods and fraction after the event, then pulse rst_n
      target = sweep_event_time[trigger] + (real'(delay) + fraction) * period_ns;
      if ($realtime > target) begin
        sweep_unplaced++;
        $display("SWEEP_EVENT_UNPLACED mode=%s index=%0d trigger=%0d delay=%0d late=%0.3f", mode, index, trigger,
                 delay, $realtime - target);
      end else begin
        #(target - $realtime);
      end
      at_pulse = sweep_event_count;
      times = sweep_event_time;
      timers = sweep_event_timer;
      sweep_watch_start();
      start = $realtime;
      bus.rst_n = 0;
      #(width);
      bus.rst_n = 1;

      // Read IRQ_STATUS once the core side is ready
      wait_pclk(20);
      wait_core_ready();
      wait_pclk(12);
      read_register(REG_IRQ_STATUS, value);
      sweep_watch = 0;
      sweep_event_cases++;

      // Report each source's last event before the pulse, and any bit set with no event
      false_bits = 0;
      for (int b = 0; b < 13; b++) begin
        int earlier;
        int later;
        earlier = at_pulse[b] - counts_before[b];
        later = sweep_event_count[b] - at_pulse[b];
        if (earlier > 0)
          $display("SWEEP_EVENT mode=%s index=%0d trigger=%0d delay=%0d width=%0.3f bit=%0d age=%0.3f timer=%0d later=%0d recorded=%0d",
                   mode, index, trigger, delay, width, b, (start - times[b]) / period_ns, timers[b], later, value[b]);
        if (value[b] && earlier == 0 && later == 0) begin
          false_bits++;
          fail($sformatf("%s: IRQ_STATUS[%0d] set with no event, rst_n %0.3f ns at %0d cycles after event %0d",
                         name, b, width, delay, trigger));
        end
      end
      sweep_false_bits += false_bits;
      if (false_bits > 0) sweep_failed++;
      $display("SWEEP_EVENT_CASE mode=%s index=%0d trigger=%0d delay=%0d fraction=%0.2f width=%0.3f planes=%h status=%h core_reset=%0d clk_side_reset=%0d pclk_cross_reset=%0d false_bits=%0d",
               mode, index, trigger, delay, fraction, width, planes, value, sweep_core_reset, sweep_clk_side_reset,
               sweep_pclk_cross_reset, false_bits);

      // Clear the interrupts for the next case
      write_register(REG_IRQ_STATUS, IRQ_MASK);
      write_register(REG_IRQ_ENABLE, 0);
      irq_expected = 0;
      irq_known = 1;
    endtask

    // Run the selected parts of the sweep in one mode
    task sweep_mode(string mode, string parts, int phases);
      realtime widths [$];
      int index;
      for (int i = 1; i <= 40; i++) widths.push_back(0.3 * i);
      widths.push_back(20.0);
      widths.push_back(50.0);
      widths.push_back(100.0);
      widths.push_back(1000.0);

      // Sweep rst_n pulse widths and phases, every fourth case with every plane errored
      if (sweep_has(parts, "rst_n")) begin
        index = 0;
        foreach (widths[w]) begin
          for (int k = 0; k < phases; k++) begin
            sweep_case(mode, "rst_n", index, widths[w], (real'(k) + 0.5) * 10.0 / phases + 0.037 * (w % 7),
                       k % 4 == 3 ? 4'hF : 4'h8);
            index++;
          end
        end
        $display("[%0t] sweep %s rst_n: %0d cases so far, %0d failed", $time, mode, sweep_cases, sweep_failed);
      end

      // Sweep presetn pulses alone
      if (sweep_has(parts, "presetn")) begin
        index = 0;
        foreach (widths[w]) begin
          for (int k = 0; k < phases / 2; k++) begin
            sweep_case(mode, "presetn", index, widths[w], (real'(k) + 0.25) * 20.0 / phases + 0.041 * (w % 5),
                       k % 4 == 3 ? 4'hF : 4'h8);
            index++;
          end
        end
        $display("[%0t] sweep %s presetn: %0d cases so far, %0d failed", $time, mode, sweep_cases, sweep_failed);
      end

      // Pulse rst_n 0 to 70 clk cycles after the frame end or after the errored beat
      if (sweep_has(parts, "events")) begin
        realtime event_widths [6];
        real fractions [6];
        event_widths = '{3.0, 6.3, 20.0, 3.9, 9.0, 50.0};
        fractions = '{0.2, 0.5, 0.8, 0.35, 0.65, 0.95};
        index = 0;
        for (int trigger = 0; trigger < 2; trigger++) begin
          for (int delay = 0; delay <= 70; delay++) begin
            for (int j = 0; j < (trigger == 0 ? 6 : 2); j++) begin
              sweep_event_case(mode, index, trigger == 0 ? 12 : 3, delay, fractions[j], event_widths[j],
                               j == 2 || j == 5 ? 4'hF : 4'h8, (index * 7) % 29);
              index++;
            end
          end
        end
        $display("[%0t] sweep %s events: %0d event cases so far", $time, mode, sweep_event_cases);
      end

      // Pulse rst_n 28 to 50 clk cycles after the frame end, at many places against the timer and pclk
      if (sweep_has(parts, "edge")) begin
        realtime edge_widths [3];
        edge_widths = '{3.0, 20.0, 6.3};
        index = 1000;
        for (int delay = 28; delay <= 50; delay++) begin
          for (int j = 0; j < 24; j++) begin
            sweep_event_case(mode, index, 12, delay, (real'(j % 8) + 0.5) / 8.0, edge_widths[j % 3], 4'h8,
                             (index * 5 + j) % 29);
            index++;
          end
        end
        $display("[%0t] sweep %s edge: %0d event cases so far", $time, mode, sweep_event_cases);
      end

      // Pulse rst_n 38 to 46 clk cycles after the frame end, with the frame started at each pclk edge of a timer cycle
      if (sweep_has(parts, "worst")) begin
        index = 3000;
        for (int start_wait = 0; start_wait < 29; start_wait++) begin
          for (int delay = 38; delay <= 46; delay++) begin
            for (int j = 0; j < 4; j++) begin
              sweep_event_case(mode, index, 12, delay, (real'(j) + 0.5) / 4.0, j % 2 == 0 ? 3.0 : 20.0, 4'h8,
                               start_wait);
              index++;
            end
          end
        end
        $display("[%0t] sweep %s worst: %0d event cases so far", $time, mode, sweep_event_cases);
      end
    endtask

    // Split a comma-separated plusarg into its items
    function void sweep_split(string list, ref string items [$]);
      int first;
      items.delete();
      first = 0;
      for (int i = 0; i <= list.len(); i++) begin
        if (i == list.len() || list[i] == ",") begin
          if (i > first) items.push_back(list.substr(first, i - 1));
          first = i + 1;
        end
      end
    endfunction

    function bit sweep_has(string list, string item);
      string items [$];
      sweep_split(list, items);
      foreach (items[i]) if (items[i] == item) return 1;
      return 0;
    endfunction

    // Reject an unknown mode or part, so that a misspelt plusarg never runs an empty sweep
    function void sweep_check_names(string kind, string list, string known);
      string items [$];
      sweep_split(list, items);
      if (items.size() == 0) fail($sformatf("sweep: no %s given", kind));
      foreach (items[i])
        if (!sweep_has(known, items[i])) fail($sformatf("sweep: unknown %s %s", kind, items[i]));
    endfunction

    // Enter or leave test mode while rst_n holds the core in reset, releasing rst_n away from a clk edge
    task sweep_set_test_mode(bit value);
      bus.rst_n = 0;
      #20;
      bus.test_mode = value;
      $display("[%0t] test_mode %0d", $time, value);
      #20;
      @(posedge bus.clk);
      #0.2;
      bus.rst_n = 1;
      wait_core_ready();
      write_register(REG_IRQ_STATUS, IRQ_MASK);
    endtask

    task test_irq_sweep();
      string modes;
      string parts;
      int phases;
      modes = "func,test";
      parts = "rst_n,presetn,events,edge";
      phases = 20;
      void'($value$plusargs("sweep_modes=%s", modes));
      void'($value$plusargs("sweep_parts=%s", parts));
      void'($value$plusargs("sweep_phases=%d", phases));
      $display("[%0t] interrupt reset sweep: modes %s, parts %s, %0d phases", $time, modes, parts, phases);
      sweep_check_names("mode", modes, "func,test");
      sweep_check_names("part", parts, "rst_n,presetn,events,edge,worst");
      if (phases < 2) fail($sformatf("sweep: %0d phases, at least 2 needed", phases));

      // Run each mode
      if (sweep_has(modes, "func")) sweep_mode("func", parts, phases);
      if (sweep_has(modes, "test")) begin
        sweep_set_test_mode(1);
        sweep_mode("test", parts, phases);
        sweep_set_test_mode(0);
      end

      // Finish with a full frame
      full_frame(64, 8);
      start_frame("sweep_recovery");
      wait_frames();
      $display("SWEEP_SUMMARY cases=%0d failed=%0d false_bits=%0d event_cases=%0d unplaced=%0d", sweep_cases,
               sweep_failed, sweep_false_bits, sweep_event_cases, sweep_unplaced);
    endtask

