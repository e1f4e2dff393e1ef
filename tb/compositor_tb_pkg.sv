// Compositor testbench shared state

package compositor_tb_pkg;
  import compositor_model::*;

  // Cycles after rst_n rises before the memory port and the checks resume
  localparam int RESET_SETTLE_CYCLES = 32;
  // Cycles that outputs may take to follow rst_n through the reset pipeline
  localparam int RESET_GRACE_CYCLES = 8;

  memory_image memory = new();

  // Read slave settings
  int  read_latency = 180;
  int  read_jitter = 0;
  int  arready_percent = 100;
  int  rvalid_gap_percent = 0;
  bit  interleave = 0;

  // Beats that one plane may have requested and not yet received
  localparam int PLANE_OUTSTANDING_LIMIT = 32;
  int plane_outstanding [4] = '{0, 0, 0, 0};
  int most_outstanding [4] = '{0, 0, 0, 0};

  // Pixel sink settings
  typedef enum int {
    READY_ALWAYS,
    READY_RANDOM,
    READY_BURSTS,
    READY_ALTERNATE,
    READY_SPARSE
  } ready_pattern_t;

  ready_pattern_t ready_pattern = READY_ALWAYS;

  // Pixels the sink has taken, and the count at which it holds pix_ready low (none when negative)
  longint pixels_transferred = 0;
  longint pixel_limit = -1;

  // Beats requested per plane since the last frame end
  int header_beats_requested [4] = '{0, 0, 0, 0};
  int payload_beats_requested [4] = '{0, 0, 0, 0};
  bit error_returned [4] = '{0, 0, 0, 0};
  int requests_accepted = 0;
  int beats_returned = 0;
  int outstanding_beats = 0;

  // Short burst for a feed length error, armed with the plane that takes it
  int short_burst_plane = -1;
  bit short_burst_returned = 0;

  int failures = 0;
  int checks = 0;

  // Run settings
  real          period_ns = 0.909;
  longint       timeout_cycles = 60000;
  longint       watchdog_cycles = 150000;
  bit           quiet_frames = 0;
  random_source random;
  longint       cycle = 0;

  // Reset events seen by the bench
  int      apb_reset_count = 0;
  bit      apb_hold_at_reset = 0;
  int      core_reset_count = 0;
  longint  core_reset_end_cycle = -1000000;
  realtime core_reset_end_time = -1.0e9;
  realtime reset_started = 0;

  // Register model and frame queue
  register_image pending = new();
  frame_model    frames [$];
  frame_model    current;
  frame_model    last_started;
  int            pixel_x = 0;
  int            pixel_y = 0;
  longint        first_pixel_cycle = 0;
  longint        last_pixel_cycle = 0;
  realtime       first_pixel_time = 0;
  int            frames_completed = 0;
  int            frames_checked = 0;
  int            pixels_checked = 0;
  int            pixel_mismatches = 0;
  bit            check_fetch = 1;
  bit            pixels_unspecified = 0;
  bit [12:0]     irq_expected = 0;
  bit            irq_known = 1;
  int            stall_cycles = 0;
  int            early_stall_cycles = 0;
  longint        last_frame_cycles = 0;
  realtime       last_frame_start_time = 0;

  // Interrupt timing
  // An event reaches IRQ_STATUS by the eighth pclk edge after it, and apb_irq follows at the ninth.
  localparam int IRQ_LIMIT_EDGES = 9;
  int            irq_timed_bit = -1;
  bit            irq_event_seen = 0;
  bit            irq_sample_done = 0;
  realtime       irq_event_time = 0;
  int            irq_samples = 0;
  int            irq_worst_edges = 0;
  realtime       irq_worst_ns = 0;
  int            irq_edge_count [IRQ_LIMIT_EDGES + 2];

  function automatic longint seed_plusarg();
    longint seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    return seed;
  endfunction

  function automatic void fail(string message);
    failures++;
    if (failures <= 40) $display("[%0t] ERROR: %s", $time, message);
    if (failures == 40) $display("[%0t] further errors are counted but not printed", $time);
  endfunction

  // Note the first event of the timed IRQ_STATUS bit, at the clock edge that carries it
  function automatic void interrupt_event(int index);
    if (index != irq_timed_bit || irq_event_seen) return;
    irq_event_seen = 1;
    irq_event_time = $realtime;
  endfunction

  function automatic void clear_fetch_counts();
    for (int p = 0; p < 4; p++) begin
      header_beats_requested[p] = 0;
      payload_beats_requested[p] = 0;
    end
  endfunction

  // Scoreboard

  function automatic void report_mismatch(color_t value, bit sof, bit eol);
    color_t expected;
    string planes;
    expected = current.output_pixel(pixel_x, pixel_y);
    planes = "";
    for (int p = 0; p < 4; p++) planes = {planes, $sformatf(" p%0d=%h", p, current.plane_pixel(p, pixel_x, pixel_y))};
    fail($sformatf("frame %s pixel x %0d y %0d: got %h sof %b eol %b, expected %h sof %b eol %b;%s", current.name,
                   pixel_x, pixel_y, value, sof, eol, expected, pixel_x == 0 && pixel_y == 0,
                   pixel_x == current.frame_width - 1, planes));
  endfunction

  function automatic void finish_frame();
    longint cycles;
    frames_completed++;
    frames_checked++;
    cycles = last_pixel_cycle - first_pixel_cycle + 1;
    if (!quiet_frames)
      $display("[%0t] frame %s done: %0d pixels in %0d cycles", $time, current.name, current.pixels(), cycles);
    if (early_stall_cycles > 0) begin
      $display("[%0t] note: frame %s stalled %0d cycles before line %0d", $time, current.name, early_stall_cycles,
               current.steady_line);
      early_stall_cycles = 0;
    end
    if (current.measured) begin
      $display("[%0t] frame %s: %0d pixels per thousand cycles", $time, current.name,
               longint'(current.pixels()) * 1000 / cycles);
    end
    irq_expected[IRQ_FRAME_DONE] = 1;
    interrupt_event(IRQ_FRAME_DONE);
    for (int p = 0; p < 4; p++) begin
      int header_beats;
      int payload_beats;
      bit wide;
      bit error;
      current.fetch_totals(p, header_beats, payload_beats, wide, error);
      if (wide) irq_expected[4 + p] = 1;
      if (error_returned[p]) irq_expected[p] = 1;
      error_returned[p] = 0;
      if (check_fetch) begin
        checks++;
        if (header_beats != header_beats_requested[p] || payload_beats != payload_beats_requested[p])
          fail($sformatf("frame %s plane %0d requested %0d header and %0d payload beats, expected %0d and %0d",
                         current.name, p, header_beats_requested[p], payload_beats_requested[p], header_beats,
                         payload_beats));
      end
    end
    clear_fetch_counts();
    check_fetch = 1;
    last_frame_cycles = cycles;
    last_frame_start_time = first_pixel_time;
    current = null;
  endfunction

  function automatic void take_pixel(color_t value, bit sof, bit eol);
    color_t expected;
    if (pixels_unspecified) return;
    if (current == null) begin
      if (frames.size() == 0) begin
        pixel_mismatches++;
        fail($sformatf("pixel %h (sof %b eol %b) with no frame started", value, sof, eol));
        return;
      end
      current = frames.pop_front();
      pixel_x = 0;
      pixel_y = 0;
      first_pixel_cycle = cycle;
      first_pixel_time = $realtime;
    end
    expected = current.output_pixel(pixel_x, pixel_y);
    checks++;
    if (value !== expected || sof !== (pixel_x == 0 && pixel_y == 0) || eol !== (pixel_x == current.frame_width - 1))
    begin
      pixel_mismatches++;
      report_mismatch(value, sof, eol);
    end
    pixels_checked++;
    last_pixel_cycle = cycle;
    pixel_x++;
    if (pixel_x == current.frame_width) begin
      pixel_x = 0;
      pixel_y++;
      if (pixel_y == current.frame_height) finish_frame();
    end
  endfunction

  // Abandon the frames of a core reset
  function automatic void core_reset_seen();
    core_reset_count++;
    reset_started = $realtime;
    frames.delete();
    current = null;
    frames_completed = 0;
    pending.reset();
    irq_known = 0;
    check_fetch = 0;
    clear_fetch_counts();
    for (int p = 0; p < 4; p++) error_returned[p] = 0;
  endfunction
endpackage
