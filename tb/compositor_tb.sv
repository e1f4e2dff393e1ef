// Compositor top-level testbench

`timescale 1ns/1ps

module compositor_tb;
  import compositor_model::*;
  import compositor_tb_pkg::*;
  import compositor_test_pkg::*;

  compositor_tb_bus bus ();

  // Clocks and resets
  logic clk = 0;
  logic pclk = 0;
  logic rst_n;
  logic presetn;

  // AXI read channel
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [1:0]   m_axi_arid;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rid;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;

  // Pixel stream
  logic        pix_valid;
  logic        pix_ready;
  logic [23:0] pix_data;
  logic        pix_sof;
  logic        pix_eol;

  // APB
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;

  // Test
  logic       scan_en = 0;
  logic       test_mode;
  logic [5:0] scan_in = 0;
  logic [5:0] scan_out;

  // Drive the design from the test sequences
  assign bus.clk = clk;
  assign bus.pclk = pclk;
  assign rst_n = bus.rst_n;
  assign presetn = bus.presetn;
  assign test_mode = bus.test_mode;
  assign apb_psel = bus.apb_psel;
  assign apb_penable = bus.apb_penable;
  assign apb_pwrite = bus.apb_pwrite;
  assign apb_paddr = bus.apb_paddr;
  assign apb_pwdata = bus.apb_pwdata;
  assign bus.apb_prdata = apb_prdata;
  assign bus.apb_pready = apb_pready;
  assign bus.apb_pslverr = apb_pslverr;
  assign bus.apb_irq = apb_irq;

  compositor dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arid    (m_axi_arid),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .pix_data      (pix_data),
    .pix_sof       (pix_sof),
    .pix_eol       (pix_eol),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .apb_irq       (apb_irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  axi_read_slave u_memory (
    .clk     (clk),
    .rst_n   (rst_n),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arid    (m_axi_arid),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready),
    .rdata   (m_axi_rdata),
    .rid     (m_axi_rid),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast)
  );

  pixel_sink u_sink (
    .clk       (clk),
    .rst_n     (rst_n),
    .pix_valid (pix_valid),
    .pix_ready (pix_ready),
    .pix_data  (pix_data),
    .pix_sof   (pix_sof),
    .pix_eol   (pix_eol)
  );

  realtime        clk_high;
  realtime        clk_low;
  string          test_name = "tiles";
  longint         seed = 1;
  compositor_test test;

  // Generate clk from +period_ns
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    clk_low = period_ns - clk_high;
    forever begin
      #(clk_low) clk = 1;
      #(clk_high) clk = 0;
    end
  end

  // Run pclk at 10 ns, offset so that its edges drift against clk
  initial begin
    #3.217;
    forever #5 pclk = ~pclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Release the APB master at presetn, unless a test holds the access on
  always @(negedge presetn) begin
    apb_reset_count++;
    if (!apb_hold_at_reset) begin
      bus.apb_psel = 0;
      bus.apb_penable = 0;
    end
  end

  // Check the APB outputs at their reset values from the first pclk edge of presetn on
  // At the second edge of a reset the bench reads the values that the first edge left, so an access can
  // complete at the first edge alone. The reset at time zero is left out, before which no output is judged.
  int presetn_low_edges = 0;
  bit presetn_released = 0;
  bit presetn_reported = 0;
  always @(posedge presetn) presetn_released = 1;
  always @(posedge pclk) begin
    if (!presetn) begin
      presetn_low_edges++;
      if (presetn_low_edges >= 4 && apb_pready === 1'b1) fail("apb_pready high during presetn");
      if (presetn_released && presetn_low_edges >= 2 && {apb_pready, apb_pslverr, apb_irq} !== 3'b000 &&
          !presetn_reported) begin
        presetn_reported = 1;
        fail($sformatf("apb_pready %b, apb_pslverr %b, apb_irq %b after pclk edge %0d of presetn", apb_pready,
                       apb_pslverr, apb_irq, presetn_low_edges - 1));
      end
    end else begin
      presetn_low_edges = 0;
      presetn_reported = 0;
    end
  end

  // Count pclk edges from the timed event to apb_irq
  // The read at a pclk edge gives apb_irq before that edge's update, so a high value here was set at the
  // previous edge. The first edge after the event shows the level that the event met, which must be low.
  int      irq_edges = 0;
  realtime irq_rise_time = 0;
  always @(posedge apb_irq) irq_rise_time = $realtime;

  always @(posedge pclk) begin
    if (!irq_event_seen || irq_sample_done) begin
      irq_edges = 0;
    end else if ($realtime > irq_event_time) begin
      irq_edges++;
      if (apb_irq === 1'b1 && irq_edges == 1) begin
        fail($sformatf("apb_irq already high at the IRQ_STATUS[%0d] event timed at %0t", irq_timed_bit,
                       irq_event_time));
        irq_sample_done = 1;
      end else if (apb_irq === 1'b1) begin
        irq_samples++;
        irq_edge_count[irq_edges - 1]++;
        if (irq_edges - 1 > irq_worst_edges) irq_worst_edges = irq_edges - 1;
        if (irq_rise_time - irq_event_time > irq_worst_ns) irq_worst_ns = irq_rise_time - irq_event_time;
        irq_sample_done = 1;
      end else if (irq_edges > IRQ_LIMIT_EDGES) begin
        fail($sformatf("apb_irq still low %0d pclk edges after the IRQ_STATUS[%0d] event at %0t", IRQ_LIMIT_EDGES,
                       irq_timed_bit, irq_event_time));
        irq_samples++;
        irq_edge_count[IRQ_LIMIT_EDGES + 1]++;
        irq_sample_done = 1;
      end
    end
  end

  // Take pixels and check that full-rate frames never stall
  always @(posedge clk) begin
    if (rst_n && cycle - core_reset_end_cycle > RESET_GRACE_CYCLES) begin
      if (current != null && current.full_rate && pix_valid !== 1'b1 && pixel_x + pixel_y > 0) begin
        if (pixel_y < current.steady_line) begin
          early_stall_cycles++;
        end else begin
          stall_cycles++;
          if (stall_cycles == 1)
            fail($sformatf("frame %s stalled at x %0d y %0d with pix_ready high", current.name, pixel_x, pixel_y));
        end
      end
      if (pix_valid === 1'b1 && pix_ready === 1'b1) take_pixel(pix_data, pix_sof, pix_eol);
    end
  end

  always @(negedge rst_n) core_reset_seen();

  always @(posedge rst_n) begin
    core_reset_end_cycle = cycle;
    core_reset_end_time = $realtime;
  end

  // Watchdog
  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    #1;
    wait (cycle >= watchdog_cycles);
    fail($sformatf("watchdog: run did not end in %0d cycles", watchdog_cycles));
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    bus.rst_n = 0;
    bus.presetn = 0;
    bus.test_mode = 0;
    bus.apb_psel = 0;
    bus.apb_penable = 0;
    bus.apb_pwrite = 0;
    bus.apb_paddr = 0;
    bus.apb_pwdata = 0;
    void'($value$plusargs("test=%s", test_name));
    seed = seed_plusarg();
    random = new(seed);
    test = new(bus);
    $display("[%0t] test %s seed %0d, clk period %0.3f ns", $time, test_name, seed, period_ns);
    test.apply_resets();
    test.run_test(test_name);
    test.wait_frames();
    #100;
    $display("[%0t] %0d frames and %0d pixels checked, %0d requests, %0d beats, %0d checks", $time, frames_checked,
             pixels_checked, requests_accepted, beats_returned, checks);
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0 && frames_checked > 0) begin
      $display("BENCH PASS");
    end else begin
      if (frames_checked == 0) $display("no frame was checked");
      $display("%0d errors", failures);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
