// Compositor test sequences

`timescale 1ns/1ps

package compositor_test_pkg;
  import compositor_model::*;
  import compositor_tb_pkg::*;

  typedef enum int {APB_OKAY, APB_ERROR, APB_DROPPED, APB_TIMEOUT} apb_result_t;

  class compositor_test;
    virtual compositor_tb_bus bus;
    int       apb_wait_limit = 400;
    int       test_mode_pulse_polls = 20;
    bit       apb_busy = 0;
    bit          in_flight_done = 1;
    bit [31:0]   in_flight_value = 0;
    bit [31:0]   in_flight_expected = 0;
    apb_result_t in_flight_result = APB_OKAY;
    address_t next_region = 40'h00_1000_0000;
    int       tile_count = 0;
    random_source read_filler;

    // Give reads their own source of apb_pwdata, so that the other stimulus stays as it was
    function new(virtual compositor_tb_bus bus);
      this.bus = bus;
      read_filler = new(seed_plusarg() * 17 + 11);
    endfunction

    // Run one transfer, which the caller may start between clock edges
    task apb_transfer(input bit write, input int address, input bit [31:0] data,
                      output bit [31:0] read_data, output apb_result_t result, output int waits);
      int resets;
      while (apb_busy) @(posedge bus.pclk);
      apb_busy = 1;
      resets = apb_reset_count;
      read_data = 0;
      waits = 0;
      bus.apb_psel <= 1;
      bus.apb_penable <= 0;
      bus.apb_pwrite <= write;
      bus.apb_paddr <= 12'(address);
      // Drive random data on reads, which the slave must ignore
      bus.apb_pwdata <= write ? data : 32'(read_filler.next());
      @(posedge bus.pclk);
      bus.apb_penable <= 1;
      forever begin
        @(posedge bus.pclk);
        if (apb_reset_count != resets || !bus.presetn) begin
          result = APB_DROPPED;
          break;
        end
        if (bus.apb_pready === 1'b1) begin
          read_data = bus.apb_prdata;
          result = bus.apb_pslverr === 1'b1 ? APB_ERROR : APB_OKAY;
          if (bus.apb_pslverr === 1'bx) fail($sformatf("apb_pslverr unknown at address %h", address));
          break;
        end
        waits++;
        if (waits > apb_wait_limit) begin
          result = APB_TIMEOUT;
          fail($sformatf("APB %s at %h got no apb_pready in %0d cycles", write ? "write" : "read", address, waits));
          break;
        end
      end
      bus.apb_psel <= 0;
      bus.apb_penable <= 0;
      apb_busy = 0;
    endtask

    function string result_name(apb_result_t result);
      case (result)
        APB_OKAY: return "OKAY";
        APB_ERROR: return "SLVERR";
        APB_DROPPED: return "dropped";
        default: return "timeout";
      endcase
    endfunction

    task write_register(int address, bit [31:0] value, bit expect_error = 0);
      bit [31:0] unused;
      apb_result_t result;
      int waits;
      apb_transfer(1, address, value, unused, result, waits);
      checks++;
      if (result == APB_OKAY && is_pending_register(address)) pending.put(address, value);
      if (result != (expect_error ? APB_ERROR : APB_OKAY))
        fail($sformatf("write %h to %h ended %s, expected %s", value, address, result_name(result),
                       expect_error ? "SLVERR" : "OKAY"));
    endtask

    task read_register(int address, output bit [31:0] value);
      apb_result_t result;
      int waits;
      apb_transfer(0, address, 0, value, result, waits);
      checks++;
      if (result != APB_OKAY) fail($sformatf("read of %h ended %s", address, result_name(result)));
    endtask

    function bit [31:0] expected_read(int address);
      if (address == REG_ID) return ID_VALUE;
      if (is_pending_register(address)) return pending.get(address);
      return 0;
    endfunction

    task check_register(int address);
      bit [31:0] value;
      read_register(address, value);
      if (value !== expected_read(address))
        fail($sformatf("register %h read %h, expected %h", address, value, expected_read(address)));
    endtask

    task write_if_changed(int address, bit [31:0] value);
      if (pending.get(address) != (value & pending_mask(address))) write_register(address, value);
    endtask

    task set_frame(int width, int height, color_t background, bit [7:0] zorder);
      write_if_changed(REG_FRAME_SIZE, {4'b0, 12'(height), 5'b0, 11'(width)});
      write_if_changed(REG_BG_COLOR, {8'b0, background});
      write_if_changed(REG_ZORDER, {24'b0, zorder});
    endtask

    task program_plane(int p, layer_image layer, int first_column, int crop, int x0, int y0, int width,
                       int height, bit key_enable = 0, color_t key_min = 0, color_t key_max = 0);
      write_if_changed(plane_register(p, HDR_BASE_LO), layer.header_base[31:0]);
      write_if_changed(plane_register(p, HDR_BASE_HI), {24'b0, layer.header_base[39:32]});
      write_if_changed(plane_register(p, PAY_BASE_LO), layer.payload_base[31:0]);
      write_if_changed(plane_register(p, PAY_BASE_HI), {24'b0, layer.payload_base[39:32]});
      write_if_changed(plane_register(p, TILE_LAYOUT), {16'(first_column), 16'(layer.stride)});
      write_if_changed(plane_register(p, CROP), 32'(crop));
      write_if_changed(plane_register(p, WIN_POS), {4'b0, 12'(y0), 5'b0, 11'(x0)});
      write_if_changed(plane_register(p, WIN_SIZE), {4'b0, 12'(height), 5'b0, 11'(width)});
      write_if_changed(plane_register(p, KEY_MIN), {8'b0, key_min});
      write_if_changed(plane_register(p, KEY_MAX), {8'b0, key_max});
      write_if_changed(plane_register(p, PLANE_CTRL), {30'b0, key_enable, 1'b1});
    endtask

    task disable_plane(int p);
      write_if_changed(plane_register(p, PLANE_CTRL), 0);
    endtask

    // Queue the frame before START so that an early first pixel finds it
    task start_frame(string name, bit full_rate = 0, bit measured = 0, bit expect_error = 0, int steady_line = 0);
      frame_model frame;
      bit [31:0] unused;
      apb_result_t result;
      int waits;
      frame = new(memory, pending, name);
      frame.full_rate = full_rate;
      frame.steady_line = steady_line;
      frame.measured = measured;
      if (!expect_error) begin
        frames.push_back(frame);
        last_started = frame;
      end
      apb_transfer(1, REG_CTRL, 1, unused, result, waits);
      checks++;
      if (result != (expect_error ? APB_ERROR : APB_OKAY)) begin
        fail($sformatf("START for %s ended %s", name, result_name(result)));
        if (!expect_error && frames.size() > 0 && frames[$] == frame) void'(frames.pop_back());
      end else if (!expect_error && !quiet_frames) begin
        $display("[%0t] frame %s started: %0d x %0d, zorder %h, background %h", $time, name, frame.frame_width,
                 frame.frame_height, frame.zorder, frame.background);
      end
    endtask

    task wait_frames(longint limit = 0);
      longint start;
      start = cycle;
      if (limit == 0) limit = timeout_cycles;
      while ((frames.size() > 0 || current != null) && cycle - start < limit) @(posedge bus.clk);
      if (frames.size() > 0 || current != null)
        fail($sformatf("frames did not finish in %0d cycles (frame %s at x %0d y %0d)", limit,
                       current != null ? current.name : frames[0].name, pixel_x, pixel_y));
    endtask

    task wait_pixels(int count);
      int target;
      longint start;
      target = pixels_checked + count;
      start = cycle;
      while (pixels_checked < target && cycle - start < timeout_cycles) @(posedge bus.clk);
    endtask

    task wait_not_armed();
      bit [31:0] status;
      int tries;
      tries = 0;
      do begin
        read_register(REG_STATUS, status);
        tries++;
      end while (status[0] && tries < 2000);
      if (status[0]) fail("STATUS.ARMED stayed set");
    endtask

    task wait_pclk(int count);
      repeat (count) @(posedge bus.pclk);
    endtask

    // Check STATUS and IRQ_STATUS with nothing running, then clear the interrupts
    task check_idle();
      bit [31:0] value;
      wait_frames();
      wait_pclk(20);
      read_register(REG_STATUS, value);
      checks++;
      if (value[1:0] != 0) fail($sformatf("STATUS %h with no frame running", value));
      if (value[31:16] != 16'(frames_completed))
        fail($sformatf("STATUS.FRAME_COUNT %0d, expected %0d", value[31:16], frames_completed));
      // Read twice, since a read must not clear a bit
      for (int k = 0; k < 2; k++) begin
        read_register(REG_IRQ_STATUS, value);
        if (irq_known) $display("[%0t] IRQ_STATUS %h, expected %h", $time, value, irq_expected);
        else $display("[%0t] IRQ_STATUS %h, not tracked across a reset", $time, value);
        if (value[11:8] != 0) fail($sformatf("IRQ_STATUS %h reports a feed length error", value));
        if (irq_known && value[12:0] != irq_expected)
          fail($sformatf("IRQ_STATUS %h, expected %h", value, irq_expected));
        if (value[31:13] != 0) fail($sformatf("IRQ_STATUS %h has bits above 12", value));
      end
      check_irq_line(value[12:0]);
      write_register(REG_IRQ_STATUS, IRQ_MASK);
      read_register(REG_IRQ_STATUS, value);
      if (value != 0) fail($sformatf("IRQ_STATUS %h after clearing every bit", value));
      irq_expected = 0;
      irq_known = 1;
      $display("[%0t] idle check: %0d frames completed, %0d pixels checked", $time, frames_completed,
               pixels_checked);
    endtask

    task expect_irq_line(bit [31:0] enable, bit level);
      write_register(REG_IRQ_ENABLE, enable);
      wait_pclk(2);
      checks++;
      if (bus.apb_irq !== level)
        fail($sformatf("apb_irq %b with IRQ_ENABLE %h, expected %b", bus.apb_irq, enable, level));
    endtask

    // Drive apb_irq from each set IRQ_STATUS bit alone, then from all clear bits, and restore IRQ_ENABLE
    task check_irq_line(bit [12:0] status);
      bit [31:0] saved;
      read_register(REG_IRQ_ENABLE, saved);
      for (int i = 0; i <= IRQ_FRAME_DONE; i++)
        if (status[i]) expect_irq_line(32'(1) << i, 1);
      expect_irq_line(32'(~status), 0);
      write_register(REG_IRQ_ENABLE, saved);
    endtask

    // Clear IRQ_STATUS, enable one bit alone and time its next event to apb_irq
    task time_next_interrupt(int index);
      write_register(REG_IRQ_ENABLE, 32'(1) << index);
      write_register(REG_IRQ_STATUS, IRQ_MASK);
      wait_pclk(2);
      checks++;
      if (bus.apb_irq !== 1'b0) fail($sformatf("apb_irq %b after clearing IRQ_STATUS", bus.apb_irq));
      irq_event_seen = 0;
      irq_sample_done = 0;
      irq_timed_bit = index;
    endtask

    task wait_interrupt_sample(string name);
      longint start;
      start = cycle;
      while (!irq_sample_done && cycle - start < 20000) @(posedge bus.clk);
      checks++;
      if (!irq_event_seen) fail($sformatf("%s: no IRQ_STATUS[%0d] event to time", name, irq_timed_bit));
      else if (!irq_sample_done) fail($sformatf("%s: IRQ_STATUS[%0d] event never timed", name, irq_timed_bit));
      irq_timed_bit = -1;
    endtask

    // Stop timing, clear every bit once the last event has crossed, and check the number of samples
    task finish_interrupt_timing(string name, int expected);
      string counts;
      wait_pclk(12);
      write_register(REG_IRQ_ENABLE, 0);
      write_register(REG_IRQ_STATUS, IRQ_MASK);
      irq_expected = 0;
      counts = "";
      for (int k = 1; k <= IRQ_LIMIT_EDGES; k++) counts = {counts, $sformatf(" %0d", irq_edge_count[k])};
      $display("[%0t] %s: %0d events timed, %0d of them beyond the limit of %0d pclk edges", $time, name,
               irq_samples, irq_edge_count[IRQ_LIMIT_EDGES + 1], IRQ_LIMIT_EDGES);
      $display("[%0t] %s: latest apb_irq rise within the limit at pclk edge %0d (%0.1f ns after the event)", $time,
               name, irq_worst_edges, irq_worst_ns);
      $display("[%0t] %s: events by pclk edge of the rise, 1 to %0d:%s", $time, name, IRQ_LIMIT_EDGES, counts);
      checks++;
      if (irq_samples != expected) fail($sformatf("%s: %0d events timed, expected %0d", name, irq_samples, expected));
    endtask

    function address_t allocate(longint bytes);
      address_t base;
      base = next_region;
      next_region = next_region + address_t'((bytes + 8191) / 4096 * 4096);
      return base;
    endfunction

    // Header arrays start one to three headers before a 4 KB page end, so that the first header burst is split
    function layer_image make_layer(int rows, int columns, width_policy_t policy, int stride = 0,
                                    int first_column = 0);
      layer_image layer;
      address_t header_base;
      address_t payload_base;
      longint tiles;
      if (stride == 0) stride = first_column + columns;
      tiles = longint'(rows) * stride;
      header_base = allocate(32 * tiles + 4096) + address_t'(4096 - 32 * random.range(1, 3));
      payload_base = allocate(256 * tiles);
      layer = new(header_base, payload_base, stride, rows, first_column, columns);
      layer.build(memory, random, policy, tile_count);
      tile_count += rows * columns;
      return layer;
    endfunction

    // Compare the model's addressing with the layer descriptions for one plane
    function void check_model_addressing(frame_model frame, int p, layer_image layer, int layer_x0);
      int errors;
      errors = 0;
      for (int y = 0; y < frame.plane[p].height && y + frame.plane[p].y0 < frame.frame_height; y++)
        for (int x = 0; x < frame.plane[p].width && x + frame.plane[p].x0 < frame.frame_width; x++) begin
          pixel_t from_model;
          pixel_t from_layer;
          from_model = frame.plane_pixel(p, frame.plane[p].x0 + x, frame.plane[p].y0 + y);
          from_layer = layer.pixel(layer_x0 + x, y);
          if (from_model != from_layer) begin
            errors++;
            if (errors <= 4)
              fail($sformatf("model self-check: plane %0d x %0d y %0d decodes %h, layer holds %h", p, x, y,
                             from_model, from_layer));
          end
        end
      checks++;
      $display("[%0t] model addressing self-check for %s plane %0d: %0d differences", $time, frame.name, p, errors);
    endfunction

    task apply_resets();
      bus.rst_n = 0;
      bus.presetn = 0;
      #50;
      bus.presetn = 1;
      #7.3;
      bus.rst_n = 1;
      wait_core_ready();
    endtask

    // Poll a core register until the crossing answers
    task wait_core_ready();
      bit [31:0] value;
      apb_result_t result;
      int waits;
      int tries;
      tries = 0;
      do begin
        apb_transfer(0, REG_STATUS, 0, value, result, waits);
        tries++;
      end while (result != APB_OKAY && tries < 200);
      if (result != APB_OKAY) fail("core registers never became ready after reset");
      else $display("[%0t] core registers ready after %0d polls", $time, tries);
    endtask

    task pulse_rst_n(realtime length);
      $display("[%0t] rst_n low for %0.3f ns", $time, length);
      bus.rst_n = 0;
      #(length);
      bus.rst_n = 1;
    endtask

    task pulse_presetn(realtime length);
      $display("[%0t] presetn low for %0.3f ns", $time, length);
      bus.presetn = 0;
      #(length);
      bus.presetn = 1;
    endtask

    // Start a core read and return while it waits in its access phase
    task start_read_in_flight(int address);
      in_flight_done = 0;
      in_flight_expected = expected_read(address);
      fork
        begin
          bit [31:0] value;
          apb_result_t result;
          int waits;
          apb_transfer(0, address, 0, value, result, waits);
          in_flight_value = value;
          in_flight_result = result;
          in_flight_done = 1;
        end
      join_none
      #0.1;
      @(posedge bus.pclk);
      @(posedge bus.pclk);
      #1.3;
    endtask

    function void key_around(pixel_t centre, int delta, output color_t key_min, output color_t key_max);
      for (int c = 0; c < 3; c++) begin
        int low;
        int high;
        low = int'(centre[8*c +: 8]) - delta;
        high = int'(centre[8*c +: 8]) + delta;
        key_min[8*c +: 8] = 8'(low < 0 ? 0 : low);
        key_max[8*c +: 8] = 8'(high > 255 ? 255 : high);
      end
    endfunction

    function width_policy_t random_policy();
      case (random.range(0, 6))
        0: return WIDTHS_RAW;
        1: return WIDTHS_COVERAGE;
        2: return WIDTHS_LOW;
        3: return WIDTHS_OPAQUE_RAW;
        default: return WIDTHS_RANDOM;
      endcase
    endfunction

    function int pick_crop();
      int crops [4];
      crops = '{0, 1, 12, 15};
      return random.chance(60) ? crops[random.range(0, 3)] : random.range(0, 15);
    endfunction

    // Place a plane with a random window, crop and layout, building just the tiles it shows
    task random_plane(int p, int frame_width, int frame_height, width_policy_t policy);
      int crop;
      int x0;
      int y0;
      int width;
      int height;
      int visible_width;
      int visible_height;
      int rows;
      int columns;
      int first_column;
      int stride;
      bit key_enable;
      color_t key_min;
      color_t key_max;
      layer_image layer;
      crop = pick_crop();
      x0 = random.chance(8) ? random.range(frame_width, frame_width + 20) : random.range(0, frame_width - 1);
      if (x0 > 1023) x0 = 1023;
      width = random.chance(6) ? 0 : random.range(1, frame_width - x0 + 24);
      if (width > 1024) width = 1024;
      y0 = random.chance(6) ? frame_height : random.range(0, frame_height - 1);
      height = random.chance(6) ? 0 : random.range(1, frame_height - y0 + 5);
      visible_width = frame_width - x0 < width ? frame_width - x0 : width;
      visible_height = frame_height - y0 < height ? frame_height - y0 : height;
      if (visible_width < 0) visible_width = 0;
      if (visible_height < 0) visible_height = 0;
      rows = (visible_height + 3) / 4;
      columns = (crop + visible_width + 15) / 16;
      first_column = random.chance(20) ? random.range(0, 60000) : random.range(0, 3);
      stride = first_column + columns + (random.chance(20) ? random.range(0, 5000) : random.range(0, 3));
      if (stride > 65535) stride = 65535;
      if (first_column + columns > stride) first_column = stride - columns;
      layer = make_layer(rows > 0 ? rows : 1, columns > 0 ? columns : 1, policy, stride, first_column);
      key_enable = random.chance(30);
      key_around(random.pixel(), random.range(0, 120), key_min, key_max);
      program_plane(p, layer, first_column, crop, x0, y0, width, height, key_enable, key_min, key_max);
    endtask

    // Every width in every sub-block, the listed sums, z-orders and keys
    task test_tiles();
      layer_image layer [6];
      color_t key_min;
      color_t key_max;
      bit [7:0] orders [5];
      read_latency = 180;
      read_jitter = 24;
      interleave = 1;
      arready_percent = 70;
      layer[0] = make_layer(2, 16, WIDTHS_COVERAGE);
      layer[1] = make_layer(2, 16, WIDTHS_COVERAGE);
      layer[2] = make_layer(2, 16, WIDTHS_RANDOM);
      layer[3] = make_layer(2, 16, WIDTHS_RAW);
      layer[4] = make_layer(2, 16, WIDTHS_LOW);
      layer[5] = make_layer(2, 16, WIDTHS_OPAQUE_RAW);

      // Show the coverage layer on each plane alone
      set_frame(256, 8, 24'h203040, 8'hE4);
      for (int p = 0; p < 4; p++) begin
        if (p > 0) begin
          wait_not_armed();
          disable_plane(p - 1);
        end
        program_plane(p, layer[p == 0 ? 0 : 1], 0, 0, 0, 0, 256, 8);
        start_frame($sformatf("coverage_plane%0d", p));
        check_model_addressing(last_started, p, layer[p == 0 ? 0 : 1], 0);
      end

      // Blend four planes under several z-orders and keys
      orders = '{8'hE4, 8'h1B, 8'h4E, 8'hD8, 8'h50};
      for (int k = 0; k < 5; k++) begin
        wait_not_armed();
        set_frame(256, 8, color_t'(random.next()), orders[k]);
        for (int p = 0; p < 4; p++) begin
          bit key_enable;
          int source;
          source = (p + k) % 6;
          key_enable = (p + k) % 3 == 0;
          key_around(layer[source].pixel(random.range(0, 255), random.range(0, 7)), random.range(10, 90), key_min,
                     key_max);
          program_plane(p, layer[source], 0, 0, 0, 0, 256, 8, key_enable, key_min, key_max);
        end
        start_frame($sformatf("blend_zorder_%h", orders[k]));
      end

      // Four raw planes, one keyed over its whole range
      wait_not_armed();
      set_frame(256, 8, 24'hFFFFFF, 8'h93);
      program_plane(0, layer[3], 0, 0, 0, 0, 256, 8, 1, 24'h000000, 24'hFFFFFF);
      program_plane(1, layer[5], 0, 0, 0, 0, 256, 8);
      program_plane(2, layer[3], 0, 0, 0, 0, 256, 8);
      program_plane(3, layer[2], 0, 0, 0, 0, 256, 8, 1, 24'h404040, 24'h3F3F3F);
      start_frame("raw_planes");
      check_idle();
      paired_lengths_frame();
      check_idle();
    endtask

    // Build a layer whose payloads run 1, 1, 8 and 8 beats along each tile row
    function layer_image make_paired_layer(int rows, int columns);
      layer_image layer;
      address_t header_base;
      longint tiles;
      tiles = longint'(rows) * columns;
      header_base = allocate(32 * tiles + 4096) + address_t'(4096 - 32 * random.range(1, 3));
      layer = new(header_base, allocate(256 * tiles), columns, rows, 0, columns);
      for (int r = 0; r < rows; r++)
        for (int c = 0; c < columns; c++) begin
          tile_description_t description;
          description.all_ones = 0;
          for (int s = 0; s < 4; s++) begin
            description.width[s] = c % 4 < 2 ? (s == 0 ? 4'd1 : 4'd0) : 4'd8;
            fill_sub_block(random, description, s);
          end
          layer.tile[longint'(r * columns + c)] = description;
          encode_tile(memory, layer.header_address(r, c), layer.payload_address(r, c), description);
        end
      tile_count += rows * columns;
      return layer;
    endfunction

    // Fetch one plane of paired short and long payloads at a fixed read latency of 180 cycles
    // Two short bursts ahead of a long one leave the return-buffer quarter nearly full when the long burst
    // arrives at an empty request queue, and the long latency keeps every granted beat outstanding at the port,
    // where the read slave counts them against the plane's 32.
    task paired_lengths_frame();
      read_latency = 180;
      read_jitter = 0;
      interleave = 0;
      arready_percent = 100;
      set_frame(256, 8, 24'h203040, 8'hE4);
      program_plane(0, make_paired_layer(2, 16), 0, 0, 0, 0, 256, 8);
      for (int p = 1; p < 4; p++) disable_plane(p);
      start_frame("paired_lengths");
      wait_frames();
      $display("[%0t] paired lengths: at most %0d beats outstanding on plane 0", $time, most_outstanding[0]);
    endtask

    // Windows at the line and frame edges, empty windows, crops 0, 1, 12, 15 and wrapping payload addresses
    task test_windows();
      layer_image layer [4];
      read_latency = 180;
      read_jitter = 16;
      interleave = 1;
      arready_percent = 70;
      for (int p = 0; p < 4; p++) layer[p] = make_layer(4, 14, p == 3 ? WIDTHS_RAW : WIDTHS_RANDOM);
      set_frame(200, 13, 24'h102030, 8'hE4);

      program_plane(0, layer[0], 0, 0, 0, 0, 200, 13);
      program_plane(1, layer[1], 1, 1, 150, 5, 100, 6);
      program_plane(2, layer[2], 0, 12, 199, 12, 1, 1);
      program_plane(3, layer[3], 2, 15, 37, 2, 64, 4);
      start_frame("window_edges");

      wait_not_armed();
      program_plane(0, layer[0], 0, 0, 0, 0, 0, 5);
      program_plane(1, layer[1], 0, 1, 10, 0, 50, 0);
      program_plane(2, layer[2], 0, 12, 200, 0, 10, 4);
      program_plane(3, layer[3], 0, 15, 0, 13, 50, 4);
      start_frame("empty_windows");

      wait_not_armed();
      program_plane(0, layer[0], 0, 15, 0, 0, 1, 13);
      program_plane(1, layer[1], 0, 0, 199, 3, 1, 9);
      program_plane(2, layer[2], 0, 12, 0, 1, 200, 12);
      program_plane(3, layer[3], 0, 1, 100, 0, 100, 13);
      start_frame("line_edges");

      wait_not_armed();
      set_frame(200, 13, 24'h5A6B7C, 8'h27);
      for (int p = 0; p < 4; p++) disable_plane(p);
      start_frame("planes_disabled");

      for (int k = 0; k < 3; k++) begin
        wait_not_armed();
        set_frame(200, 13, color_t'(random.next()), 8'(random.next()));
        for (int p = 0; p < 4; p++) random_plane(p, 200, 13, random_policy());
        if (k == 1) begin
          layer[0] = new(allocate(32 * 60), 40'hFF_FFFF_FD00, 20, 3, 0, 20);
          layer[0].build(memory, random, WIDTHS_RANDOM, 0);
          program_plane(2, layer[0], 0, 6, 20, 0, 180, 12);
        end
        start_frame($sformatf("random_windows_%0d", k));
      end
      check_idle();
    endtask

    // A 1440-wide layer shown as its left and right halves
    task test_split();
      layer_image full [3];
      read_latency = 180;
      read_jitter = 20;
      interleave = 0;
      arready_percent = 70;
      full[0] = make_layer(2, 90, WIDTHS_RANDOM);
      full[1] = make_layer(2, 90, WIDTHS_LOW);
      full[2] = make_layer(2, 90, WIDTHS_RAW);
      set_frame(720, 8, 24'h000000, 8'hE4);
      disable_plane(3);

      program_plane(0, full[0], 0, 0, 0, 0, 720, 8);
      program_plane(1, full[1], 0, 9, 0, 0, 720, 8);
      program_plane(2, full[2], 30, 12, 300, 0, 420, 8);
      start_frame("split_left");
      check_model_addressing(last_started, 0, full[0], 0);
      check_model_addressing(last_started, 1, full[1], 9);
      check_model_addressing(last_started, 2, full[2], 492);

      wait_not_armed();
      program_plane(0, full[0], 45, 0, 0, 0, 720, 8);
      program_plane(1, full[1], 45, 9, 0, 0, 711, 8);
      program_plane(2, full[2], 75, 12, 0, 0, 170, 8);
      start_frame("split_right");
      check_model_addressing(last_started, 0, full[0], 720);
      check_model_addressing(last_started, 1, full[1], 729);
      check_model_addressing(last_started, 2, full[2], 1212);
      check_idle();
    endtask

    // Full 1,024-pixel lines, then cropped ones that fill 257 bank words
    task test_lines();
      layer_image layer [4];
      width_policy_t policies [4];
      read_latency = 180;
      read_jitter = 0;
      interleave = 0;
      policies = '{WIDTHS_RANDOM, WIDTHS_LOW, WIDTHS_COVERAGE, WIDTHS_RAW};
      for (int p = 0; p < 4; p++) layer[p] = make_layer(2, 68, policies[p]);
      set_frame(1024, 8, 24'h336699, 8'hE4);
      for (int p = 0; p < 4; p++) program_plane(p, layer[p], 0, 0, 0, 0, 1024, 8);
      start_frame("full_lines", 1);

      wait_not_armed();
      set_frame(1024, 8, 24'h996633, 8'h72);
      program_plane(0, layer[0], 1, 5, 0, 0, 1024, 8);
      program_plane(1, layer[1], 2, 3, 0, 0, 1024, 8);
      program_plane(2, layer[2], 0, 15, 0, 0, 1024, 8);
      program_plane(3, layer[3], 0, 8, 0, 1, 1024, 6);
      // The plane whose window starts on line 1 may hold the output there while its first tile row decodes
      start_frame("cropped_lines", 1, 0, 0, 4);

      // Put raw pixels on top in the 257th word, where every tile line differs, over three tile rows
      wait_not_armed();
      set_frame(1024, 12, 24'h5A5A5A, 8'h1B);
      program_plane(0, make_layer(3, 65, WIDTHS_RAW), 0, 3, 0, 0, 1024, 12);
      program_plane(1, layer[0], 2, 6, 0, 0, 1024, 8);
      program_plane(2, layer[1], 1, 1, 0, 0, 1024, 8);
      program_plane(3, layer[2], 0, 13, 0, 0, 1024, 8);
      start_frame("cropped_raw_lines", 1);

      // Run 4,095 lines of five pixels, with windows near the top and the bottom of the frame
      wait_not_armed();
      read_latency = 40;
      set_frame(5, 4095, 24'h203040, 8'hE4);
      program_plane(0, make_layer(124, 1, WIDTHS_RANDOM), 0, 3, 0, 3600, 5, 500);
      program_plane(1, make_layer(50, 1, WIDTHS_LOW), 0, 0, 2, 1, 3, 200);
      program_plane(2, make_layer(1, 1, WIDTHS_RAW), 0, 0, 0, 4094, 5, 1);
      disable_plane(3);
      start_frame("tall_frame");
      check_idle();
    endtask

    // Register map, START while armed, writes around START and interrupts
    task test_registers();
      int addresses [$];
      int unmapped [7];
      layer_image layer [4];
      bit [31:0] value;
      bit [31:0] previous;

      // Check the reset values
      addresses = '{REG_ID, REG_CTRL, REG_STATUS, REG_IRQ_STATUS, REG_IRQ_ENABLE, REG_FRAME_SIZE, REG_BG_COLOR,
                    REG_ZORDER};
      for (int p = 0; p < 4; p++)
        for (int offset = 0; offset <= KEY_MAX; offset += 4) addresses.push_back(plane_register(p, offset));
      foreach (addresses[i]) check_register(addresses[i]);
      $display("[%0t] %0d reset values checked", $time, addresses.size());

      // Read them all again, since a read must not write
      foreach (addresses[i]) check_register(addresses[i]);

      // Unmapped addresses read zero and ignore writes
      unmapped = '{'h020, 'h0FC, 'h12C, 'h13C, 'h200, 'h7F0, 'hFFC};
      foreach (unmapped[i]) begin
        write_register(unmapped[i], 32'hFFFF_FFFF);
        check_register(unmapped[i]);
      end

      // ID and STATUS ignore writes, and a CTRL write without START does nothing while not armed
      write_register(REG_ID, 32'hFFFF_FFFF);
      write_register(REG_STATUS, 32'hFFFF_FFFF);
      write_register(REG_CTRL, 0);
      write_register(REG_CTRL, 32'hFFFF_FFFE);
      check_register(REG_ID);
      check_register(REG_STATUS);
      check_register(REG_CTRL);

      // Write patterns and read them back through the field masks
      for (int pass = 0; pass < 2; pass++)
        foreach (addresses[i])
          if (is_pending_register(addresses[i])) begin
            write_register(addresses[i], pass == 0 ? 32'hFFFF_FFFF : 32'(random.next()));
            check_register(addresses[i]);
          end

      // Read every register once more
      foreach (addresses[i]) check_register(addresses[i]);

      // Read after read with different values
      write_register(REG_BG_COLOR, 32'h00A1B2C3);
      write_register(REG_ZORDER, 32'h0000_0039);
      for (int k = 0; k < 6; k++) begin
        check_register(REG_BG_COLOR);
        check_register(REG_ZORDER);
        check_register(REG_FRAME_SIZE);
        check_register(REG_ID);
        check_register(plane_register(k % 4, KEY_MAX));
      end

      write_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
      read_register(REG_IRQ_ENABLE, value);
      if (value != IRQ_MASK) fail($sformatf("IRQ_ENABLE read %h after writing all ones", value));
      write_register(REG_IRQ_ENABLE, 0);

      // Back-to-back frames with writes before and after START
      read_latency = 180;
      read_jitter = 30;
      interleave = 1;
      for (int p = 0; p < 4; p++) layer[p] = make_layer(2, 32, WIDTHS_RANDOM);
      set_frame(512, 8, 24'h010203, 8'hE4);
      for (int p = 0; p < 4; p++) program_plane(p, layer[p], 0, p, 0, 0, 512 - p, 8);
      start_frame("armed_1");

      // The block was idle, so the copy has happened and the next write is accepted for the next frame
      write_register(REG_CTRL, 0);
      write_register(REG_BG_COLOR, 32'h00C0FFEE);
      write_register(REG_ZORDER, 32'h0000_001B);
      start_frame("armed_2");

      // Refuse writes and a second START while armed_1 still runs and the set is armed
      read_register(REG_BG_COLOR, previous);
      write_register(REG_BG_COLOR, 32'h0055AA55, 1);
      write_register(plane_register(1, WIN_POS), 32'h0001_0004, 1);
      start_frame("second_start", 0, 0, 1);
      write_register(REG_CTRL, 0, 1);
      write_register(REG_CTRL, 32'hFFFF_FFFE, 1);
      write_register(REG_STATUS, 32'hFFFF_FFFF);
      write_register(REG_ID, 0);
      check_register(REG_ID);
      check_register(REG_BG_COLOR);
      check_register(plane_register(1, WIN_POS));
      read_register(REG_STATUS, value);
      checks++;
      if (value[1:0] != 2'b11) fail($sformatf("STATUS %h after START during a frame, expected ARMED and BUSY", value));

      wait_not_armed();
      write_register(REG_BG_COLOR, 32'h0012_3456);
      program_plane(2, layer[3], 0, 7, 3, 1, 400, 6);
      start_frame("armed_3");
      write_register(REG_ZORDER, 32'h0000_00E4, 1);
      wait_frames();
      check_idle();

      // A STATUS write leaves FRAME_COUNT as it was
      write_register(REG_STATUS, 0);
      read_register(REG_STATUS, value);
      checks++;
      if (value != {16'(frames_completed), 16'h0})
        fail($sformatf("STATUS %h after a STATUS write, expected FRAME_COUNT %0d alone", value, frames_completed));

      // FRAME_DONE through IRQ_ENABLE to apb_irq
      write_register(REG_IRQ_ENABLE, 32'h0000_1000);
      set_frame(48, 4, 24'h0, 8'hE4);
      start_frame("interrupt_1");
      wait_frames();
      wait_pclk(12);
      checks++;
      if (bus.apb_irq !== 1'b1) fail("apb_irq low with FRAME_DONE set and enabled");
      read_register(REG_IRQ_STATUS, value);
      if (value != 32'h1000) fail($sformatf("IRQ_STATUS %h after a frame, expected 00001000", value));
      write_register(REG_IRQ_STATUS, 32'h0000_0FFF);
      wait_pclk(4);
      if (bus.apb_irq !== 1'b1) fail("apb_irq cleared by writing ones to other IRQ_STATUS bits");
      write_register(REG_IRQ_STATUS, 32'h0000_1000);
      wait_pclk(4);
      if (bus.apb_irq !== 1'b0) fail("apb_irq high after clearing FRAME_DONE");
      write_register(REG_IRQ_ENABLE, 0);
      start_frame("interrupt_2");
      wait_frames();
      wait_pclk(12);
      if (bus.apb_irq !== 1'b0) fail("apb_irq high with IRQ_ENABLE clear");
      write_register(REG_IRQ_ENABLE, 32'h0000_1000);
      wait_pclk(4);
      if (bus.apb_irq !== 1'b1) fail("apb_irq low after enabling a pending FRAME_DONE");
      write_register(REG_IRQ_ENABLE, 0);
      irq_expected = 13'h1000;
      check_idle();
      frame_done_timing();
      check_idle();
      status_at_frame_end();
      check_idle();
    endtask

    // Check a STATUS read taken as a frame with START armed ends, against the words before and after the end
    function bit check_end_status(bit [31:0] value, bit [15:0] count, string name);
      bit [31:0] running;
      bit [31:0] next;
      running = {count, 16'h0003};
      next = {count + 16'd1, 16'h0002};
      checks++;
      if (value != running && value != next)
        fail($sformatf("%s: STATUS %h as the frame ends, expected %h before the end or %h after it", name, value,
                       running, next));
      return value[31:16] != count;
    endfunction

    // Wait until the sink has taken every pixel it may, so that the frame holds its last pixel
    task wait_pixel_limit(string name);
      longint start;
      start = cycle;
      while (pixels_transferred < pixel_limit && cycle - start < 20000) @(posedge bus.clk);
      if (pixels_transferred < pixel_limit) fail($sformatf("%s: the frame never reached its last pixel", name));
      repeat (4) @(posedge bus.clk);
    endtask

    // Arm the next frame while one holds its last pixel, then let that pixel go at a given clk edge of a STATUS read
    // The read starts just after a pclk edge and the pixel is released offset clk edges later. The first read tells
    // whether it saw the end, and reads follow until one does.
    task frame_end_read(string name, int offset, int frame_pixels, output bit ended);
      bit [31:0] value;
      bit [15:0] count;
      int reads;
      start_frame(name);
      read_register(REG_STATUS, value);
      count = value[31:16];
      checks++;
      if (value[1:0] != 2'b11) fail($sformatf("%s: STATUS %h with START armed during a frame", name, value));
      while (apb_busy) @(posedge bus.pclk);
      @(posedge bus.pclk);
      fork
        read_register(REG_STATUS, value);
        begin
          repeat (offset + 1) @(posedge bus.clk);
          #0.1;
          pixel_limit += frame_pixels;
        end
      join
      ended = check_end_status(value, count, name);
      reads = 1;
      while (value[31:16] == count && reads < 6) begin
        read_register(REG_STATUS, value);
        void'(check_end_status(value, count, name));
        reads++;
      end
      if (value[31:16] == count) fail($sformatf("%s: STATUS never showed the frame end", name));
      wait_pixel_limit(name);
    endtask

    // Sweep the end of a frame with START armed across a STATUS read, then test the clk edges around the first one
    // that the read sees, where the copy of the armed set and the end of the frame meet
    task status_at_frame_end();
      int frame_pixels;
      int low;
      int high;
      int middle;
      int runs;
      bit ended;
      for (int p = 0; p < 4; p++) disable_plane(p);
      set_frame(20, 7, 24'h30A050, 8'hE4);
      frame_pixels = 20 * 7;
      pixel_limit = pixels_transferred + frame_pixels - 1;
      start_frame("frame_end_held");
      wait_pixel_limit("frame_end_held");
      runs = 0;

      // Find the latest release that the first read still sees, between 0 and 120 clk edges
      low = 0;
      high = 120;
      frame_end_read($sformatf("frame_end_%0d", runs++), low, frame_pixels, ended);
      if (!ended) fail("frame end sweep: a release at the start of the read was not seen");
      frame_end_read($sformatf("frame_end_%0d", runs++), high, frame_pixels, ended);
      if (ended) fail("frame end sweep: a release after the read was seen");
      while (high - low > 1) begin
        middle = (low + high) / 2;
        frame_end_read($sformatf("frame_end_%0d", runs++), middle, frame_pixels, ended);
        if (ended) low = middle;
        else high = middle;
      end
      $display("[%0t] frame end sweep: the first read sees a release up to clk edge %0d", $time, low);
      for (int offset = low - 2; offset <= low + 2; offset++)
        frame_end_read($sformatf("frame_end_%0d", runs++), offset, frame_pixels, ended);

      // Let the last frame go
      pixel_limit = -1;
      wait_frames();
      $display("[%0t] frame end sweep: %0d frame ends read", $time, runs);
    endtask

    // Time FRAME_DONE over frames of 1 to 48 pixels a line and 1 to 3 lines, with every plane disabled
    task frame_done_timing();
      for (int p = 0; p < 4; p++) disable_plane(p);
      for (int k = 0; k < 48; k++) begin
        string name;
        name = $sformatf("frame_done_timing_%0d", k);
        set_frame(1 + k, 1 + k % 3, 24'h0, 8'hE4);
        time_next_interrupt(IRQ_FRAME_DONE);
        start_frame(name);
        wait_frames();
        wait_interrupt_sample(name);
      end
      finish_interrupt_timing("FRAME_DONE timing", 48);
    endtask

    // Errored beats and headers with widths above 8
    task test_errors();
      layer_image layer [4];
      bit [1:0] codes [3];
      int marked;
      codes = '{RESP_SLVERR, RESP_DECERR, RESP_EXOKAY};
      read_latency = 180;
      read_jitter = 12;
      interleave = 1;
      arready_percent = 70;
      layer[0] = make_layer(2, 8, WIDTHS_RANDOM);
      layer[1] = make_layer(2, 8, WIDTHS_RANDOM);
      layer[2] = make_layer(2, 8, WIDTHS_ALL_ONES);
      layer[3] = make_layer(2, 8, WIDTHS_WIDE);
      memory.set_response(layer[0].header_address(0, 2), RESP_SLVERR);
      memory.set_response(layer[0].header_address(1, 5), RESP_DECERR);
      marked = 0;
      for (int k = 0; k < 16 && marked < 3; k++) begin
        address_t payload;
        payload = layer[1].payload_address(k / 8, k % 8);
        if (memory.payload_length_at(payload) >= (marked < 2 ? 2 : 3)) begin
          memory.set_response(payload + address_t'(32 * marked), codes[marked]);
          marked++;
        end
      end
      if (marked < 3) fail("no payload beats to mark with errors");

      set_frame(128, 8, 24'h808080, 8'hE4);
      for (int p = 0; p < 4; p++) program_plane(p, layer[p], 0, 0, 0, 0, 128, 8);
      start_frame("errors_1");
      check_idle();

      set_frame(128, 8, 24'h204060, 8'h8D);
      for (int p = 0; p < 4; p++) program_plane(p, layer[(p + 2) % 4], 0, p * 4, 0, 0, 112, 8);
      start_frame("errors_2");
      check_idle();

      // Shorten one burst of each plane in turn, then run a frame after the last recovery
      for (int p = 0; p < 4; p++) feed_length_case(p);
      random_frame(128, 8);
      start_frame("feed_length_recovery");
      check_idle();
      rresp_timing();
      check_idle();
    endtask

    // Time one errored header a frame on each plane in turn, over read latencies of 8 to 55 cycles
    task rresp_timing();
      layer_image layer [4];
      bit [1:0] codes [3];
      codes = '{RESP_SLVERR, RESP_DECERR, RESP_EXOKAY};
      read_jitter = 0;
      interleave = 0;
      arready_percent = 100;
      set_frame(16, 4, 24'h405060, 8'hE4);
      for (int p = 0; p < 4; p++) begin
        layer[p] = make_layer(1, 1, WIDTHS_RANDOM);
        disable_plane(p);
      end
      for (int k = 0; k < 48; k++) begin
        string name;
        int p;
        p = k % 4;
        name = $sformatf("rresp_timing_%0d", k);
        read_latency = 8 + k;
        memory.set_response(layer[p].header_address(0, 0), codes[k % 3]);
        if (k > 0) disable_plane((k + 3) % 4);
        program_plane(p, layer[p], 0, 0, 0, 0, 16, 4);
        time_next_interrupt(p);
        start_frame(name);
        wait_frames();
        wait_interrupt_sample(name);
      end
      finish_interrupt_timing("RRESP timing", 48);
    endtask

    // Return one beat too few on plane p alone, check that only its feed length bit is set, then recover
    task feed_length_case(int p);
      bit [31:0] value;
      longint start;
      set_frame(128, 8, 24'h102030, 8'hE4);
      for (int q = 0; q < 4; q++)
        program_plane(q, make_layer(2, 8, q == p ? WIDTHS_RAW : WIDTHS_LOW), 0, 0, 0, 0, 128, 8);
      short_burst_returned = 0;
      short_burst_plane = p;
      pixels_unspecified = 1;
      start_frame($sformatf("feed_length_plane%0d", p));
      start = cycle;
      while (!short_burst_returned && cycle - start < 20000) @(posedge bus.clk);
      if (!short_burst_returned) fail($sformatf("no burst of plane %0d was shortened", p));

      // Wait well past the interrupt crossing, then expect this plane's bit alone
      repeat (200) @(posedge bus.clk);
      wait_pclk(10);
      read_register(REG_IRQ_STATUS, value);
      $display("[%0t] IRQ_STATUS %h after a short burst on plane %0d", $time, value, p);
      checks++;
      if (value[11:8] != 4'(1 << p)) fail($sformatf("IRQ_STATUS %h after a short burst on plane %0d alone", value, p));
      if (value[3:0] != 0 || (value[7:4] & ~4'(1 << p)) != 0)
        fail($sformatf("IRQ_STATUS %h reports errors of other planes after a short burst on plane %0d", value, p));
      expect_irq_line(32'(1) << (8 + p), 1);
      expect_irq_line(32'h0F00 & ~(32'(1) << (8 + p)), 0);
      write_register(REG_IRQ_ENABLE, 0);

      // Recover with a core reset, as the pixels of the plane are unspecified until then
      short_burst_plane = -1;
      pulse_rst_n(100.0);
      wait_core_ready();
      pixels_unspecified = 0;
      write_register(REG_IRQ_STATUS, IRQ_MASK);
      irq_expected = 0;
      irq_known = 1;
    endtask

    // Program four planes over the whole frame
    task full_frame(int width, int height);
      set_frame(width, height, color_t'(random.next()), 8'(random.next()));
      for (int p = 0; p < 4; p++)
        program_plane(p, make_layer((height + 3) / 4, (width + 15) / 16, random_policy()), 0, 0, 0, 0, width, height);
    endtask

    // Program four random planes at a given size
    task random_frame(int width, int height);
      set_frame(width, height, color_t'(random.next()), 8'(random.next()));
      for (int p = 0; p < 4; p++) random_plane(p, width, height, random_policy());
    endtask

    // Apply rst_n alone in mid-traffic, then access a register in the first cycle after it ends
    task core_reset_case(string name, realtime length, bit long_pulse);
      bit [31:0] value;
      bit [31:0] written;
      apb_result_t result;
      int waits;
      full_frame(512, 16);
      start_frame({name, "_interrupted"});
      wait_pixels(300);
      wait_reads_in_flight();
      if (long_pulse) start_read_in_flight(REG_ZORDER);
      wait_clk_fraction();
      $display("[%0t] %0d beats in flight, APB %s", $time, outstanding_beats, apb_busy ? "busy" : "idle");
      bus.rst_n = 0;
      $display("[%0t] rst_n low for %0.3f ns", $time, length);
      if (long_pulse) begin
        // Let the read in flight end, then use the APB-side registers during the core reset
        while (!in_flight_done) @(posedge bus.pclk);
        $display("[%0t] read in flight at rst_n ended %s", $time, result_name(in_flight_result));
        if (in_flight_result == APB_OKAY && in_flight_value != in_flight_expected)
          fail($sformatf("read in flight at rst_n returned %h, expected %h", in_flight_value, in_flight_expected));
        else if (in_flight_result != APB_OKAY && in_flight_result != APB_ERROR)
          fail($sformatf("read in flight at rst_n ended %s", result_name(in_flight_result)));
        write_register(REG_IRQ_ENABLE, 32'h0000_1001);
        read_register(REG_IRQ_ENABLE, value);
        if (value != 32'h1001) fail($sformatf("IRQ_ENABLE read %h during rst_n", value));
        apb_transfer(0, REG_BG_COLOR, 0, value, result, waits);
        if (result != APB_ERROR) fail($sformatf("core read during rst_n ended %s", result_name(result)));
        while ($realtime - core_reset_start() < length) #0.1;
      end else begin
        #(length);
      end
      bus.rst_n = 1;

      // Access in the first pclk cycle after rst_n
      written = 32'h00AB_CDEF;
      apb_transfer(1, REG_BG_COLOR, written, value, result, waits);
      $display("[%0t] first access after rst_n ended %s after %0d wait cycles", $time, result_name(result), waits);
      if (long_pulse && result != APB_ERROR) fail($sformatf("core write just after rst_n ended %s", result_name(result)));
      wait_core_ready();
      read_register(REG_BG_COLOR, value);
      if (result == APB_ERROR && value != 0)
        fail($sformatf("refused write after rst_n took effect: BG_COLOR %h", value));
      if (result == APB_OKAY && value != written)
        fail($sformatf("accepted write after rst_n was lost: BG_COLOR %h", value));
      if (result == APB_OKAY) pending.put(REG_BG_COLOR, written);
      check_register(REG_FRAME_SIZE);
      check_register(REG_ZORDER);
      check_register(REG_CTRL);
      for (int p = 0; p < 4; p++)
        for (int offset = 0; offset <= KEY_MAX; offset += 4)
          if (long_pulse || offset == PLANE_CTRL || offset == WIN_SIZE) check_register(plane_register(p, offset));
      read_register(REG_STATUS, value);
      if (value != 0) fail($sformatf("STATUS %h after rst_n", value));
      read_register(REG_IRQ_ENABLE, value);
      if (value != 32'h1001) fail($sformatf("IRQ_ENABLE %h after rst_n, expected 00001001", value));

      // Recover with a full frame
      random_frame(256, 8);
      start_frame({name, "_recovery"});
      wait_frames();
    endtask

    function realtime core_reset_start();
      return reset_started;
    endfunction

    // Wait for a read burst to be outstanding on the memory port
    task wait_reads_in_flight();
      longint start;
      start = cycle;
      while (outstanding_beats == 0 && cycle - start < 20000) @(posedge bus.clk);
      if (outstanding_beats == 0) fail("no read was in flight for the reset case");
    endtask

    // Move off the clock edge so that the pulse is asynchronous
    task wait_clk_fraction();
      @(posedge bus.clk);
      #(period_ns * real'(random.range(10, 90)) / 100.0);
    endtask

    task test_core_reset();
      read_latency = 180;
      read_jitter = 20;
      interleave = 1;
      core_reset_case("long", 200.0, 1);
      core_reset_case("one_cycle", period_ns, 0);
      core_reset_case("three_ns", 3.0, 0);
      check_idle();
      for (int k = 0; k < 8; k++) reset_phase_case(1, k);
      for (int k = 0; k < 8; k++) reset_phase_case(0, k);
      check_idle();
      irq_reset_cases();
      check_idle();
      test_mode_case();
      check_idle();
    endtask

    // Run a frame with an errored header on each given plane, expect those RRESP bits and FRAME_DONE, then clear them
    task raise_and_clear_errors(string name, bit [3:0] planes);
      bit [31:0] value;
      bit [31:0] expected;
      read_latency = 20;
      read_jitter = 0;
      interleave = 0;
      arready_percent = 100;
      write_register(REG_IRQ_STATUS, IRQ_MASK);
      set_frame(16, 4, 24'h405060, 8'hE4);
      for (int p = 0; p < 4; p++) begin
        if (planes[p]) begin
          layer_image layer;
          layer = make_layer(1, 1, WIDTHS_RANDOM);
          memory.set_response(layer.header_address(0, 0), RESP_SLVERR);
          program_plane(p, layer, 0, 0, 0, 0, 16, 4);
        end else begin
          disable_plane(p);
        end
      end
      start_frame(name);
      wait_frames();
      wait_pclk(12);
      expected = 32'h1000 | 32'(planes);
      read_register(REG_IRQ_STATUS, value);
      checks++;
      if (value != expected) fail($sformatf("%s: IRQ_STATUS %h after the frame, expected %h", name, value, expected));
      write_register(REG_IRQ_STATUS, IRQ_MASK);
      read_register(REG_IRQ_STATUS, value);
      if (value != 0) fail($sformatf("%s: IRQ_STATUS %h after clearing every bit", name, value));
    endtask

    // Centre an rst_n pulse on the clk edge nearest the middle of a pclk period, so that no pclk edge samples it
    task pulse_rst_n_mid_pclk(realtime length);
      realtime pclk_edge;
      realtime pclk_period;
      realtime clk_edge;
      realtime middle;
      time_edges(pclk_edge, pclk_period, clk_edge);
      middle = clk_edge_before(clk_edge, pclk_edge - pclk_period / 2);
      #(middle - length / 2 - $realtime);
      pulse_rst_n(length);
    endtask

    // Pulse rst_n once the events of a frame are cleared, then expect IRQ_STATUS to stay 0 and apb_irq low
    // A negative offset centres the pulse between pclk edges, and any other gives its start after a pclk edge.
    task irq_reset_case(string name, bit [3:0] planes, realtime length, realtime offset);
      bit [31:0] value;
      int high_edges;
      raise_and_clear_errors(name, planes);
      write_register(REG_IRQ_ENABLE, IRQ_MASK);
      while (apb_busy) @(posedge bus.pclk);
      if (offset < 0) begin
        pulse_rst_n_mid_pclk(length);
      end else begin
        @(posedge bus.pclk);
        #(offset);
        pulse_rst_n(length);
      end

      // Watch apb_irq well past the crossing time, then read IRQ_STATUS, which a core reset leaves readable
      high_edges = 0;
      repeat (20) begin
        @(posedge bus.pclk);
        if (bus.apb_irq !== 1'b0) high_edges++;
      end
      read_register(REG_IRQ_STATUS, value);
      checks++;
      if (value != 0 || high_edges != 0)
        fail($sformatf("%s: IRQ_STATUS %h and apb_irq high at %0d pclk edges after a %0.3f ns rst_n pulse, %s", name,
                       value, high_edges, length, "expected no bit"));
      else
        $display("[%0t] %s: no interrupt bit after the %0.3f ns rst_n pulse", $time, name, length);
      write_register(REG_IRQ_STATUS, IRQ_MASK);
      write_register(REG_IRQ_ENABLE, 0);
      irq_expected = 0;
      irq_known = 1;
      wait_core_ready();
    endtask

    // Pulse rst_n at several widths and places in the pclk period after the events of plane 3 and a frame end
    task irq_reset_cases();
      realtime lengths [7];
      realtime offsets [7];
      lengths = '{period_ns, period_ns, 3.0, 3.0, 6.0, 6.0, 100.0};
      offsets = '{0.3, 8.6, 0.5, 6.4, 2.1, 7.2, 4.3};
      for (int k = 0; k < 7; k++) irq_reset_case($sformatf("irq_reset_%0d", k), 4'h8, lengths[k], offsets[k]);
    endtask

    // Pulse rst_n in test mode between pclk edges and across them, the 2.4 ns pulse after events on every plane
    task test_mode_irq_reset_cases();
      realtime lengths [4];
      lengths = '{period_ns, 2.4, 6.0, 50.0};
      for (int k = 0; k < 4; k++)
        irq_reset_case($sformatf("test_mode_irq_reset_%0d", k), k == 1 ? 4'hF : 4'h8, lengths[k], k < 3 ? -1.0 : 4.3);
    endtask

    // Run a frame in test mode with scan_en low, where every reset comes straight from its pin
    // test_mode changes only while rst_n holds the core in reset, and rst_n is released away from a clk edge.
    task test_mode_case();
      bus.rst_n = 0;
      #20;
      bus.test_mode = 1;
      $display("[%0t] test_mode high, scan_en low", $time);
      #20;
      @(posedge bus.clk);
      #0.2;
      bus.rst_n = 1;
      wait_core_ready();
      full_frame(512, 16);
      start_frame("test_mode");
      wait_frames();
      test_mode_reset_case();
      test_mode_pulse_cases();
      test_mode_irq_reset_cases();
      bus.rst_n = 0;
      #20;
      bus.test_mode = 0;
      $display("[%0t] test_mode low", $time);
      #20;
      @(posedge bus.clk);
      #0.2;
      bus.rst_n = 1;
      wait_core_ready();
    endtask

    // Reset the core for one clk edge in test mode while plane 0 takes its feed, then run a frame on every plane
    // Only test mode lets a reset last one edge, since the pipeline stretches it to two or more otherwise. The pulse
    // also covers a pclk edge so that the crossing sees it and the core registers come back.
    task test_mode_reset_case();
      int beats;
      longint start;
      read_latency = 20;
      read_jitter = 0;
      interleave = 0;
      arready_percent = 100;
      set_frame(512, 16, 24'h304050, 8'hE4);
      program_plane(0, make_layer(4, 32, WIDTHS_RAW), 0, 0, 0, 0, 512, 16);
      for (int p = 1; p < 4; p++) disable_plane(p);
      start_frame("test_mode_interrupted");

      // Wait for the first tile row's payload to stream
      beats = beats_returned;
      start = cycle;
      while (beats_returned - beats < 64 && cycle - start < 20000) @(posedge bus.clk);
      if (beats_returned - beats < 64) fail("no payload was streaming for the test-mode reset");
      pulse_rst_n_one_edge();
      wait_core_ready();

      // A feed entry left from before the reset would shift the first header burst
      read_latency = 180;
      read_jitter = 20;
      interleave = 1;
      full_frame(256, 8);
      start_frame("test_mode_recovery");
      wait_frames();
    endtask

    // Hold rst_n low across exactly one clk edge and the pclk edge nearest to it
    task pulse_rst_n_one_edge();
      realtime pclk_period;
      realtime pclk_edge;
      realtime clk_edge;
      realtime start;
      realtime stop;
      @(posedge bus.pclk);
      pclk_edge = $realtime;
      @(posedge bus.pclk);
      pclk_period = $realtime - pclk_edge;
      pclk_edge = $realtime + pclk_period;
      @(posedge bus.clk);
      clk_edge = $realtime + period_ns * real'($rtoi((pclk_edge - $realtime) / period_ns + 0.5));
      start = (clk_edge < pclk_edge ? clk_edge : pclk_edge) - 0.15;
      stop = (clk_edge > pclk_edge ? clk_edge : pclk_edge) + 0.15;
      #(start - $realtime);
      $display("[%0t] rst_n low for %0.3f ns around the clk edge at %0.3f ns and the pclk edge at %0.3f ns", $time,
               stop - start, clk_edge, pclk_edge);
      bus.rst_n = 0;
      #(stop - start);
      bus.rst_n = 1;
    endtask

    // Pulse rst_n in test mode so that both clocks, clk alone, pclk alone or neither sample it
    // The first clk_only case follows the crossing reset of the both case and seven core accesses, so its first write
    // goes out with response tag 0, the reset value of the returned tag. The second reads STATUS once more first, so
    // its first write goes out with tag 1.
    task test_mode_pulse_cases();
      test_mode_pulse_case("both", 1, 1, 0);
      test_mode_pulse_case("clk_only", 1, 0, 0);
      test_mode_pulse_case("clk_only_second_tag", 1, 0, 1);
      test_mode_pulse_case("pclk_only", 0, 1, 0);
      test_mode_pulse_case("neither", 0, 0, 0);
    endtask

    // Wait for two pclk edges and a clk edge, and give the next pclk edge, the pclk period and that clk edge
    task time_edges(output realtime pclk_edge, output realtime pclk_period, output realtime clk_edge);
      @(posedge bus.pclk);
      pclk_edge = $realtime;
      @(posedge bus.pclk);
      pclk_period = $realtime - pclk_edge;
      pclk_edge = $realtime + pclk_period;
      @(posedge bus.clk);
      clk_edge = $realtime;
    endtask

    function realtime clk_edge_before(realtime clk_edge, realtime moment);
      return clk_edge + period_ns * $floor((moment - clk_edge) / period_ns);
    endfunction

    // Place one rst_n pulse by the edges that must or must not sample it
    task place_test_mode_pulse(string name, bit clk_samples, bit pclk_samples);
      realtime pclk_edge;
      realtime pclk_period;
      realtime clk_edge;
      realtime early_gap;
      realtime late_gap;
      realtime sampled_edge;
      realtime start;
      realtime stop;
      realtime middle;
      int tries;
      time_edges(pclk_edge, pclk_period, clk_edge);
      if (pclk_samples) begin
        // Take a pclk edge at least 0.1 ns from both clk edges around it
        tries = 0;
        early_gap = pclk_edge - clk_edge_before(clk_edge, pclk_edge);
        late_gap = period_ns - early_gap;
        while ((early_gap < 0.1 || late_gap < 0.1) && tries < 1000) begin
          time_edges(pclk_edge, pclk_period, clk_edge);
          early_gap = pclk_edge - clk_edge_before(clk_edge, pclk_edge);
          late_gap = period_ns - early_gap;
          tries++;
        end
        if (early_gap < 0.1 || late_gap < 0.1)
          fail($sformatf("test-mode %s pulse: no pclk edge clear of clk edges", name));
        if (clk_samples) begin
          sampled_edge = early_gap < late_gap ? pclk_edge - early_gap : pclk_edge + late_gap;
          start = (sampled_edge < pclk_edge ? sampled_edge : pclk_edge) - 0.15;
          stop = (sampled_edge > pclk_edge ? sampled_edge : pclk_edge) + 0.15;
        end else begin
          sampled_edge = pclk_edge;
          start = pclk_edge - (early_gap < 0.4 ? early_gap / 2 : 0.2);
          stop = pclk_edge + (late_gap < 0.4 ? late_gap / 2 : 0.2);
        end
      end else begin
        // Take the clk edge halfway between two pclk edges
        sampled_edge = clk_edge_before(clk_edge, pclk_edge - pclk_period / 2);
        start = clk_samples ? sampled_edge - period_ns / 4 : sampled_edge + period_ns / 4;
        stop = clk_samples ? sampled_edge + period_ns / 4 : sampled_edge + 3 * period_ns / 4;
      end

      // Name the clk and pclk edges nearest the pulse
      middle = (start + stop) / 2;
      sampled_edge = clk_edge_before(clk_edge, middle);
      if (middle - sampled_edge > period_ns / 2) sampled_edge += period_ns;
      if (pclk_edge - middle > pclk_period / 2) pclk_edge -= pclk_period;
      #(start - $realtime);
      $display("[%0t] test-mode %s pulse: rst_n low %0.3f to %0.3f ns, nearest clk edge %0.3f, pclk edge %0.3f",
               $time, name, start, stop, sampled_edge, pclk_edge);
      bus.rst_n = 0;
      #(stop - start);
      bus.rst_n = 1;
    endtask

    // Check the core registers after one test-mode pulse, then write one and read it back
    // A pulse that either clock samples takes the crossing through reset, so a core write begun after it ends
    // with apb_pslverr and no effect. Only a pulse that clk samples resets the core registers.
    task test_mode_pulse_case(string name, bit clk_samples, bit pclk_samples, int tag_reads);
      register_image kept;
      bit [31:0] zorder;
      bit [31:0] written;
      bit [31:0] value;
      apb_result_t first_result;
      apb_result_t result;
      int waits;
      int polls;
      int errors;
      errors = failures;

      // Give ZORDER a value other than its reset value, so that a core reset shows
      for (int k = 0; k < tag_reads; k++) read_register(REG_STATUS, value);
      zorder = 32'(random.range(0, 255));
      if (zorder == ZORDER_RESET) zorder ^= 32'h1;
      write_register(REG_ZORDER, zorder);
      check_register(REG_ZORDER);
      kept = pending.copy();
      while (apb_busy) @(posedge bus.pclk);
      place_test_mode_pulse(name, clk_samples, pclk_samples);
      if (!clk_samples) pending.word = kept.word;

      // Write BG_COLOR at once, then poll it until the crossing is out of reset
      written = 32'(random.next()) & 32'h00FF_FFFF;
      if (written == pending.get(REG_BG_COLOR)) written ^= 32'h1;
      apb_transfer(1, REG_BG_COLOR, written, value, first_result, waits);
      checks++;
      $display("[%0t] test-mode %s pulse: first write ended %s", $time, name, result_name(first_result));
      if ((clk_samples || pclk_samples) && first_result != APB_ERROR)
        fail($sformatf("test-mode %s pulse: write just after the pulse ended %s, expected SLVERR", name,
                       result_name(first_result)));
      if (!clk_samples && !pclk_samples && first_result != APB_OKAY)
        fail($sformatf("test-mode %s pulse: write just after the pulse ended %s, expected OKAY", name,
                       result_name(first_result)));
      if (first_result == APB_OKAY) pending.put(REG_BG_COLOR, written);
      polls = 0;
      result = first_result;
      if (first_result != APB_TIMEOUT) begin
        do begin
          apb_transfer(0, REG_BG_COLOR, 0, value, result, waits);
          polls++;
        end while (result == APB_ERROR && polls < test_mode_pulse_polls);
      end
      checks++;
      if (result != APB_OKAY) begin
        fail($sformatf("test-mode %s pulse: core reads still end %s after %0d polls", name, result_name(result),
                       polls));
        $display("[%0t] test-mode %s pulse: recovering the crossing with a long reset", $time, name);
        pulse_rst_n(50.0);
        wait_core_ready();
      end else begin
        $display("[%0t] test-mode %s pulse: core registers answer after %0d polls", $time, name, polls);
        if (value != pending.get(REG_BG_COLOR))
          fail($sformatf("test-mode %s pulse: BG_COLOR %h, expected %h", name, value, pending.get(REG_BG_COLOR)));
      end

      // Check a register that only a core reset changes, then write and read back
      check_register(REG_ZORDER);
      check_register(REG_FRAME_SIZE);
      written = 32'(random.next()) & 32'h00FF_FFFF;
      write_register(REG_BG_COLOR, written);
      check_register(REG_BG_COLOR);
      $display("[%0t] test-mode %s pulse: %s", $time, name, failures == errors ? "PASS" : "FAIL");
    endtask

    // Short reset pulses at eight places in the pclk period, each followed at once by a core write
    task reset_phase_case(bit core, int phase);
      bit [31:0] value;
      bit [31:0] written;
      apb_result_t result;
      int waits;
      int tries;
      apb_result_t first_result;
      realtime length;
      length = core ? (phase % 2 == 0 ? period_ns : 3.0) : (phase % 2 == 0 ? 10.0 : 3.0);
      written = 32'(random.next()) & 32'h00FF_FFFF;
      if (written == pending.get(REG_BG_COLOR)) written ^= 32'h0000_0001;
      while (apb_busy) @(posedge bus.pclk);
      @(posedge bus.pclk);
      #(1.25 * phase + 0.3);
      if (core) begin
        bus.rst_n = 0;
        #(length);
        bus.rst_n = 1;
      end else begin
        irq_known = 0;
        bus.presetn = 0;
        #(length);
        bus.presetn = 1;
      end
      apb_transfer(1, REG_BG_COLOR, written, value, first_result, waits);
      tries = 0;
      do begin
        apb_transfer(0, REG_BG_COLOR, 0, value, result, waits);
        tries++;
      end while (result == APB_ERROR && tries < 100);
      checks++;
      if (value != written && value != pending.get(REG_BG_COLOR))
        fail($sformatf("%s pulse of %0.3f ns at phase %0d: BG_COLOR %h, expected %h or %h",
                       core ? "rst_n" : "presetn", length, phase, value, written, pending.get(REG_BG_COLOR)));
      else if (first_result == APB_OKAY && value != written)
        fail($sformatf("%s pulse of %0.3f ns at phase %0d: write just after the pulse ended OKAY but was lost",
                       core ? "rst_n" : "presetn", length, phase));
      else if (first_result == APB_ERROR && value == written)
        fail($sformatf("%s pulse of %0.3f ns at phase %0d: write just after the pulse ended SLVERR but took effect",
                       core ? "rst_n" : "presetn", length, phase));
      pending.put(REG_BG_COLOR, value);
      $display("[%0t] %s pulse of %0.3f ns at phase %0d: first write %s", $time, core ? "rst_n" : "presetn", length,
               phase, result_name(first_result));
    endtask

    // Apply presetn alone in mid-traffic, which keeps the frame and the core registers
    task apb_reset_case(string name, realtime length, int first_access);
      bit [31:0] value;
      bit [31:0] written;
      apb_result_t result;
      int waits;
      int tries;
      wait_reads_in_flight();
      if (name == "long") begin
        start_read_in_flight(REG_BG_COLOR);
      end else begin
        @(posedge bus.pclk);
        #(1.3 + real'(random.range(0, 70)) / 10.0);
      end
      $display("[%0t] %0d beats in flight, APB %s", $time, outstanding_beats, apb_busy ? "busy" : "idle");
      irq_known = 0;
      pulse_presetn(length);

      // Access in the first pclk cycle after presetn
      case (first_access)
        0: begin
          apb_transfer(0, REG_ID, 0, value, result, waits);
          if (result != APB_OKAY || value != ID_VALUE)
            fail($sformatf("ID read just after presetn ended %s with %h", result_name(result), value));
        end
        1: begin
          apb_transfer(1, REG_IRQ_ENABLE, 32'h0000_1000, value, result, waits);
          if (result != APB_OKAY) fail($sformatf("IRQ_ENABLE write just after presetn ended %s", result_name(result)));
        end
        default: begin
          written = 32'(random.next()) & pending_mask(plane_register(3, KEY_MIN));
          apb_transfer(1, plane_register(3, KEY_MIN), written, value, result, waits);
          if (result == APB_OKAY) pending.put(plane_register(3, KEY_MIN), written);
          else if (result != APB_ERROR) fail($sformatf("core write just after presetn ended %s", result_name(result)));
        end
      endcase
      $display("[%0t] first access after presetn ended %s after %0d wait cycles", $time, result_name(result), waits);

      // Read after read, retrying while the core side is not ready
      tries = 0;
      do begin
        apb_transfer(0, REG_BG_COLOR, 0, value, result, waits);
        tries++;
      end while (result == APB_ERROR && tries < 100);
      if (result != APB_OKAY || value != pending.get(REG_BG_COLOR))
        fail($sformatf("BG_COLOR after presetn ended %s with %h, expected %h", result_name(result), value,
                       pending.get(REG_BG_COLOR)));
      check_register(REG_ZORDER);
      check_register(plane_register(3, KEY_MIN));
      check_register(REG_BG_COLOR);
      check_register(plane_register(0, HDR_BASE_LO));
      read_register(REG_IRQ_ENABLE, value);
      if (value != (first_access == 1 ? 32'h1000 : 0)) fail($sformatf("IRQ_ENABLE %h after presetn", value));
    endtask

    task test_apb_reset();
      bit [31:0] value;
      bit [31:0] written;
      apb_result_t result;
      int waits;
      read_latency = 180;
      read_jitter = 20;
      interleave = 1;
      write_register(REG_IRQ_ENABLE, 32'h0000_1000);
      for (int k = 0; k < 3; k++) begin
        full_frame(512, 16);
        for (int p = 0; p < 4; p++) write_register(plane_register(p, KEY_MAX), 32'(random.next()));
        start_frame($sformatf("apb_reset_%0d", k));
        wait_pixels(300);
        case (k)
          0: apb_reset_case("long", 60.0, 0);
          1: apb_reset_case("one_cycle", 10.0, 2);
          default: apb_reset_case("three_ns", 3.0, 1);
        endcase
        wait_frames();
      end

      // A write in flight when presetn falls may or may not land
      random_frame(256, 8);
      start_frame("apb_reset_write_in_flight");
      written = 32'(random.next()) & 32'h00FF_FFFF;
      fork
        apb_transfer(1, REG_BG_COLOR, written, value, result, waits);
      join_none
      @(posedge bus.pclk);
      @(posedge bus.pclk);
      #2.1;
      pulse_presetn(20.0);
      while (apb_busy) @(posedge bus.pclk);
      wait_pclk(4);
      do begin
        apb_transfer(0, REG_BG_COLOR, 0, value, result, waits);
      end while (result == APB_ERROR);
      if (value == written) $display("[%0t] write in flight at presetn landed", $time);
      else $display("[%0t] write in flight at presetn was dropped", $time);
      if (value != written && value != pending.get(REG_BG_COLOR))
        fail($sformatf("BG_COLOR %h after a dropped write, expected %h or %h", value, written, pending.get(REG_BG_COLOR)));
      pending.put(REG_BG_COLOR, value);
      wait_frames();
      presetn_in_access_case("presetn_in_id_read", 0, REG_ID, 0);
      presetn_in_access_case("presetn_in_irq_enable_write", 1, REG_IRQ_ENABLE, IRQ_MASK);
      presetn_in_access_case("presetn_in_status_read", 0, REG_STATUS, 0);

      random_frame(256, 8);
      start_frame("apb_reset_recovery");
      check_idle();
    endtask

    // Assert presetn 0.5 ns before the second edge of an access phase, with the master holding the access and
    // apb_irq high from FRAME_DONE
    // The access may complete at that edge, whose apb_pready was driven before the reset. From the next edge on the
    // bench reads what that edge left, which must be the reset values, so no access completes at a later edge.
    task presetn_in_access_case(string name, bit write, int address, bit [31:0] data);
      realtime edge_time;
      bit [31:0] value;
      bit first_edge;
      int errors;
      errors = failures;

      // Raise apb_irq with FRAME_DONE
      for (int p = 0; p < 4; p++) disable_plane(p);
      set_frame(16, 2, 24'h506070, 8'hE4);
      write_register(REG_IRQ_ENABLE, 32'h0000_1000);
      start_frame(name);
      wait_frames();
      wait_pclk(12);
      checks++;
      if (bus.apb_irq !== 1'b1) fail($sformatf("%s: apb_irq low with FRAME_DONE set and enabled", name));

      // Enter the access phase at one edge and assert presetn 0.5 ns before the next
      while (apb_busy) @(posedge bus.pclk);
      apb_busy = 1;
      apb_hold_at_reset = 1;
      @(posedge bus.pclk);
      edge_time = $realtime;
      bus.apb_psel <= 1;
      bus.apb_penable <= 0;
      bus.apb_pwrite <= write;
      bus.apb_paddr <= 12'(address);
      bus.apb_pwdata <= data;
      @(posedge bus.pclk);
      bus.apb_penable <= 1;
      #($realtime - edge_time - 0.5);
      irq_known = 0;
      $display("[%0t] %s: presetn falls 0.5 ns before the second edge of the access phase", $time, name);
      bus.presetn = 0;

      // Read the outputs at the first three edges after the reset edge
      @(posedge bus.pclk);
      first_edge = bus.apb_pready === 1'b1;
      for (int k = 2; k <= 4; k++) begin
        @(posedge bus.pclk);
        checks++;
        if (bus.apb_pready !== 1'b0)
          fail($sformatf("%s: access completed at pclk edge %0d of presetn with apb_pslverr %b", name, k,
                         bus.apb_pslverr));
        if (bus.apb_pslverr !== 1'b0 || bus.apb_irq !== 1'b0)
          fail($sformatf("%s: apb_pslverr %b and apb_irq %b at pclk edge %0d of presetn, expected 0", name,
                         bus.apb_pslverr, bus.apb_irq, k));
      end

      // End the access, release presetn between edges and check the APB-side registers
      bus.apb_psel <= 0;
      bus.apb_penable <= 0;
      #3.1;
      bus.presetn = 1;
      apb_hold_at_reset = 0;
      apb_busy = 0;
      check_register(REG_ID);
      read_register(REG_IRQ_ENABLE, value);
      checks++;
      if (value != 0) fail($sformatf("%s: IRQ_ENABLE %h after presetn, expected 0", name, value));
      read_register(REG_IRQ_STATUS, value);
      if (value != 0) fail($sformatf("%s: IRQ_STATUS %h after presetn, expected 0", name, value));
      if (bus.apb_irq !== 1'b0) fail($sformatf("%s: apb_irq high after presetn", name));
      wait_core_ready();
      $display("[%0t] %s: %s at the reset edge, %s", $time, name, first_edge ? "completed" : "did not complete",
               failures == errors ? "PASS" : "FAIL");
    endtask

    // Four raw planes at a fixed read latency, pix_ready high
    task workload_frame(int latency, int lines, string figure);
      layer_image layer [4];
      longint rate;
      read_latency = latency;
      read_jitter = 0;
      arready_percent = 100;
      interleave = 0;
      for (int p = 0; p < 4; p++) layer[p] = make_layer(lines / 4, 64, WIDTHS_RAW);
      set_frame(1024, lines, 24'h182838, 8'hE4);
      for (int p = 0; p < 4; p++) program_plane(p, layer[p], 0, 0, 0, 0, 1024, lines);
      start_frame(figure, latency <= 180, 1);
      wait_frames();
      rate = longint'(1024 * lines) * 1000 / last_frame_cycles;
      $display("FIGURE %s %0d", figure, rate);
      $display("FIGURE %s_start_ns %0d", figure, longint'(last_frame_start_time));
      $display("FIGURE %s_end_ns %0d", figure, longint'($realtime));
    endtask

    task test_workload();
      workload_frame(180, 16, "pixels_per_kcycle");
      check_idle();
    endtask

    task test_latency200();
      workload_frame(200, 12, "pixels_per_kcycle_200");
      check_idle();
    endtask

    // Build a layer of flat tiles, whose headers give every width as 0 and which have no payload
    function layer_image make_flat_layer(int rows, int columns);
      layer_image layer;
      address_t header_base;
      longint tiles;
      tiles = longint'(rows) * columns;
      header_base = allocate(32 * tiles + 4096) + address_t'(4096 - 32 * random.range(1, 3));
      layer = new(header_base, allocate(256 * tiles), columns, rows, 0, columns);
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
      tile_count += rows * columns;
      return layer;
    endfunction

    // Time one frame of four planes over the whole frame from its first pixel to its last, pix_ready high
    // The frame comes from +width, +height, +crop, +latency and +content (raw or flat).
    task test_rate();
      layer_image layer [4];
      int width;
      int height;
      int crop;
      int rows;
      int columns;
      string content;
      real rate;
      width = 1024;
      height = 48;
      crop = 0;
      content = "raw";
      read_latency = 180;
      void'($value$plusargs("width=%d", width));
      void'($value$plusargs("height=%d", height));
      void'($value$plusargs("crop=%d", crop));
      void'($value$plusargs("latency=%d", read_latency));
      void'($value$plusargs("content=%s", content));
      read_jitter = 0;
      arready_percent = 100;
      interleave = 0;
      timeout_cycles = 4 * longint'(width) * height + 20000;
      if (watchdog_cycles < 2 * timeout_cycles) watchdog_cycles = 2 * timeout_cycles;
      $display("[%0t] rate: %0d x %0d, crop %0d, read latency %0d, %s tiles", $time, width, height, crop,
               read_latency, content);

      // Show each plane over the whole frame
      rows = (height + 3) / 4;
      columns = (crop + width + 15) / 16;
      for (int p = 0; p < 4; p++)
        layer[p] = content == "flat" ? make_flat_layer(rows, columns) : make_layer(rows, columns, WIDTHS_RAW);
      set_frame(width, height, 24'h182838, 8'hE4);
      for (int p = 0; p < 4; p++) program_plane(p, layer[p], 0, crop, 0, 0, width, height);
      start_frame("rate", 0, 1);
      wait_frames();

      // Report the rate and the cycles without a pixel
      rate = real'(width) * real'(height) * 1000.0 / real'(last_frame_cycles);
      $display("FIGURE rate_pixels_per_kcycle %0.1f", rate);
      $display("FIGURE rate_gap_cycles %0d", last_frame_cycles - longint'(width) * height);
      check_idle();
    endtask

    // pix_ready patterns with address-channel back-pressure and gaps in the read data
    task test_stalls();
      ready_pattern_t patterns [4];
      int latencies [4];
      patterns = '{READY_RANDOM, READY_BURSTS, READY_SPARSE, READY_ALTERNATE};
      latencies = '{20, 180, 60, 250};
      arready_percent = 45;
      rvalid_gap_percent = 20;
      interleave = 1;
      read_jitter = 40;
      for (int k = 0; k < 4; k++) begin
        ready_pattern = patterns[k];
        read_latency = latencies[k];
        if (patterns[k] == READY_SPARSE) random_frame(64, 4);
        else random_frame(random.range(64, 256), random.range(4, 9));
        start_frame($sformatf("stalls_%0d", k));
        wait_frames();
      end
      ready_pattern = READY_ALWAYS;
      check_idle();
    endtask

    // Random settings, back-to-back frames and header addresses that wrap at 2^40
    task test_random();
      layer_image layer;
      for (int k = 0; k < 6; k++) begin
        int width;
        int height;
        wait_not_armed();
        read_latency = random.range(10, 250);
        read_jitter = random.range(0, 60);
        arready_percent = random.range(30, 100);
        rvalid_gap_percent = random.range(0, 30);
        interleave = random.chance(50);
        case (k)
          0: begin width = 1; height = 1; end
          3: begin width = 1024; height = 4; end
          default: begin width = random.range(16, 400); height = random.range(1, 12); end
        endcase
        random_frame(width, height);
        if (k == 2) begin
          layer = new(40'hFF_FFFF_FFA0, allocate(256 * 60), 20, 3, 0, 20);
          layer.build(memory, random, WIDTHS_RANDOM, 0);
          program_plane(1, layer, 0, 3, 0, 0, width < 300 ? width : 300, height);
        end
        start_frame($sformatf("random_%0d", k));
      end
      check_idle();
    endtask

    task expect_frame_count(int expected);
      bit [31:0] value;
      wait_frames();
      wait_pclk(20);
      read_register(REG_STATUS, value);
      checks++;
      $display("[%0t] STATUS.FRAME_COUNT %0d after %0d frames", $time, value[31:16], frames_completed);
      if (value[31:16] != 16'(expected))
        fail($sformatf("STATUS.FRAME_COUNT %0d after %0d frames, expected %0d", value[31:16], frames_completed,
                       expected));
    endtask

    // Run 65,536 one-pixel frames so that FRAME_COUNT wraps, then a frame of four planes
    // Each frame is paced by its START write through the APB crossing (six pclk cycles, 66 clk cycles), so the
    // run takes about 4.3 million cycles. It is left out of the sign-off runs, whose time it would exceed, and
    // raises its own watchdog.
    task test_frame_wrap();
      if (watchdog_cycles < 64'd100 * 65536) watchdog_cycles = 64'd100 * 65536;
      quiet_frames = 1;
      for (int p = 0; p < 4; p++) disable_plane(p);
      set_frame(1, 1, 24'h405060, 8'hE4);
      for (int k = 1; k <= 65535; k++) begin
        start_frame("count");
        // Wait while a frame is queued behind the running one, so that START never finds ARMED set
        while (frames.size() + (current != null) > 1) @(posedge bus.clk);
        if (k % 8192 == 0) $display("[%0t] frame wrap: %0d frames started", $time, k);
      end
      expect_frame_count(65535);
      start_frame("count");
      expect_frame_count(0);
      quiet_frames = 0;
      full_frame(64, 8);
      start_frame("after_wrap");
      check_idle();
    endtask

    task run_test(string name);
      case (name)
        "tiles": test_tiles();
        "windows": test_windows();
        "split": test_split();
        "lines": test_lines();
        "registers": test_registers();
        "errors": test_errors();
        "core_reset": test_core_reset();
        "apb_reset": test_apb_reset();
        "workload": test_workload();
        "latency200": test_latency200();
        "rate": test_rate();
        "stalls": test_stalls();
        "random": test_random();
        "frame_wrap": test_frame_wrap();
        default: fail($sformatf("unknown test %s", name));
      endcase
    endtask
  endclass

endpackage
