    // Build a rate layer at given bases
    function layer_image bound_layer(int rows, int columns, address_t header_base, address_t payload_base, bit flat);
      layer_image layer;
      layer = new(header_base, payload_base, columns, rows, 0, columns);
      if (!flat) begin
        layer.build(memory, random, WIDTHS_RAW, tile_count);
      end else begin
        for (int r = 0; r < rows; r++)
          for (int c = 0; c < columns; c++) begin
            tile_description_t description;
            description.all_ones = 0;
            for (int s = 0; s < 4; s++) begin
              description.width[s] = 0;
              fill_sub_block(random, description, s);
            end
            layer.tile[longint'(r * columns + c)] = description;
            encode_tile(memory, layer.header_address(r, c), layer.payload_address(r, c), description);
          end
      end
      tile_count += rows * columns;
      return layer;
    endfunction

    // Time one frame of four planes, each with its own crop and bases, over the whole frame
    // +width, +height, +latency and +content as in the rate test. Each plane's crop (0 to 15), header base
    // (32-byte aligned) and payload base (256-byte aligned) are drawn from the seed, and +cropP, +hbaseP and
    // +pbaseP (hex) override them.
    task test_rate_planes();
      layer_image layer [4];
      int width;
      int height;
      int rows;
      int crops [4];
      address_t header_bases [4];
      address_t payload_bases [4];
      string content;
      real rate;
      width = 1024;
      height = 64;
      content = "raw";
      read_latency = 180;
      void'($value$plusargs("width=%d", width));
      void'($value$plusargs("height=%d", height));
      void'($value$plusargs("latency=%d", read_latency));
      void'($value$plusargs("content=%s", content));
      if (content != "raw" && content != "flat") fail($sformatf("rate_planes: unknown content %s", content));

      // Draw each plane's crop and bases, one plane's region per eighth of the address space
      for (int p = 0; p < 4; p++) begin
        crops[p] = random.range(0, 15);
        header_bases[p] = {3'(p), 2'(random.range(0, 3)), 30'(random.range(0, 32'h3FFF_FFFF)), 5'b0};
        payload_bases[p] = {3'(p + 4), 5'(random.range(0, 31)), 24'(random.range(0, 32'hFF_FFFF)), 8'b0};
        void'($value$plusargs($sformatf("crop%0d=%%d", p), crops[p]));
        void'($value$plusargs($sformatf("hbase%0d=%%h", p), header_bases[p]));
        void'($value$plusargs($sformatf("pbase%0d=%%h", p), payload_bases[p]));
      end
      read_jitter = 0;
      arready_percent = 100;
      interleave = 0;
      timeout_cycles = 4 * longint'(width) * height + 20000;
      if (watchdog_cycles < 2 * timeout_cycles) watchdog_cycles = 2 * timeout_cycles;
      $display("[%0t] rate_planes: %0d x %0d, read latency %0d, %s tiles", $time, width, height, read_latency,
               content);

      // Show each plane over the whole frame
      rows = (height + 3) / 4;
      for (int p = 0; p < 4; p++) begin
        $display("BOUND_PLANE plane=%0d crop=%0d header_base=%h payload_base=%h", p, crops[p], header_bases[p],
                 payload_bases[p]);
        layer[p] = bound_layer(rows, (crops[p] + width + 15) / 16, header_bases[p], payload_bases[p],
                               content == "flat");
      end
      set_frame(width, height, 24'h182838, 8'hE4);
      for (int p = 0; p < 4; p++) program_plane(p, layer[p], 0, crops[p], 0, 0, width, height);
      start_frame("rate_planes", 0, 1);
      wait_frames();

      // Report the rate and the cycles without a pixel
      rate = real'(width) * real'(height) * 1000.0 / real'(last_frame_cycles);
      $display("BOUND_RATE content=%s width=%0d height=%0d latency=%0d crops=%0d/%0d/%0d/%0d rate=%0.1f gaps=%0d",
               content, width, height, read_latency, crops[0], crops[1], crops[2], crops[3], rate,
               last_frame_cycles - longint'(width) * height);
      check_idle();
    endtask

    // Enter or leave test mode while rst_n holds the core in reset
    task bound_set_test_mode(bit value);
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

    // Pulse presetn so that it rises lead ns before the frame's last pixel would come at one pixel a cycle
    task bound_window_case(string mode, int index, realtime lead);
      bit [31:0] value;
      realtime rise;
      realtime target;
      int ahead;
      full_frame(256, 16);
      write_register(REG_IRQ_STATUS, IRQ_MASK);
      while (apb_busy) @(posedge bus.pclk);
      start_frame($sformatf("window_%s_%0d", mode, index));
      ahead = 160 + int'(bound_pulse_width / period_ns);
      wait_pixels(256 * 16 - ahead);
      target = $realtime + real'(ahead) * period_ns - lead;
      #(target - bound_pulse_width - $realtime);
      bound_clk_side_rise = -1.0;
      bound_clk_side_fall = -1.0;
      bound_done_event = -1.0;
      irq_known = 0;
      bus.presetn = 0;
      #(bound_pulse_width);
      bus.presetn = 1;
      rise = $realtime;
      wait_frames();
      wait_pclk(60);
      write_register(REG_IRQ_ENABLE, 0);
      read_register(REG_IRQ_STATUS, value);
      $display("BOUND_WINDOW mode=%s index=%0d width=%0.3f lead=%0.3f clk_side_reset=%0d clk_side_rise=%0.3f done_event=%0.3f last_pixel=%0.3f recorded=%0d",
               mode, index, bound_pulse_width, lead, bound_clk_side_fall >= 0.0, bound_clk_side_rise - rise,
               bound_done_event - rise, bound_last_pixel - rise, value[12]);
      write_register(REG_IRQ_STATUS, IRQ_MASK);
      irq_expected = 0;
      irq_known = 1;
    endtask

    // Sweep the rise of presetn across the frame-done event
    // +bound_mode=func|test, +lead_from, +lead_to and +lead_step in ns, +pulse_width in ns
    task test_irq_window();
      string mode;
      real from;
      real to;
      real step;
      int index;
      mode = "func";
      from = 25.0;
      to = 50.0;
      step = 0.25;
      void'($value$plusargs("bound_mode=%s", mode));
      void'($value$plusargs("lead_from=%f", from));
      void'($value$plusargs("lead_to=%f", to));
      void'($value$plusargs("lead_step=%f", step));
      void'($value$plusargs("pulse_width=%f", bound_pulse_width));
      $display("[%0t] irq_window: %s mode, %0.3f ns pulses, lead %0.2f to %0.2f ns", $time, mode, bound_pulse_width,
               from, to);
      if (mode == "test") bound_set_test_mode(1);
      index = 0;
      for (real lead = from; lead <= to + 1e-6; lead += step) begin
        bound_window_case(mode, index, lead);
        index++;
      end
      if (mode == "test") bound_set_test_mode(0);
      check_idle();
    endtask

    // Time frame-done events from detection to IRQ_STATUS at spread timer phases
    // +bound_mode=func|test, +frames
    task test_irq_delivery();
      string mode;
      int count;
      mode = "func";
      count = 300;
      void'($value$plusargs("bound_mode=%s", mode));
      void'($value$plusargs("frames=%d", count));
      $display("[%0t] irq_delivery: %s mode, %0d frames", $time, mode, count);
      if (mode == "test") bound_set_test_mode(1);
      for (int k = 0; k < count; k++) begin
        full_frame(16 + 16 * random.range(0, 3), 4);
        write_register(REG_IRQ_STATUS, IRQ_MASK);
        irq_expected = 0;
        irq_known = 0;
        while (apb_busy) @(posedge bus.pclk);
        repeat (random.range(0, 40)) @(posedge bus.clk);
        #(period_ns * real'(random.range(0, 99)) / 100.0);
        bound_done_event = -1.0;
        bound_done_status = -1.0;
        start_frame($sformatf("delivery_%0d", k));
        wait_frames();
        wait_pclk(60);
        $display("BOUND_DELIVERY mode=%s index=%0d event=%0.3f delay=%0.3f", mode, k, bound_done_event,
                 bound_done_status < bound_done_event ? -1.0 : bound_done_status - bound_done_event);
      end
      write_register(REG_IRQ_STATUS, IRQ_MASK);
      irq_expected = 0;
      irq_known = 1;
      if (mode == "test") bound_set_test_mode(0);
      check_idle();
    endtask

