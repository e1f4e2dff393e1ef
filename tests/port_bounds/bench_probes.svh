  // Port bound probes
  always @(posedge dut.clk_side_rst_n) bound_clk_side_rise = $realtime;
  always @(negedge dut.clk_side_rst_n) bound_clk_side_fall = $realtime;
  always @(posedge dut.irq_event[12]) bound_done_event = $realtime;
  always @(posedge dut.u_apb_slave.irq_status[12]) bound_done_status = $realtime;
  always @(posedge clk) if (pix_valid === 1'b1 && pix_ready === 1'b1) bound_last_pixel = $realtime;
