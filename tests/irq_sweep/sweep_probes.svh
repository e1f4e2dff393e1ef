  // Record interrupt events at the crossing input
  always @(posedge clk) begin
    clk_edge_time = $realtime;
    for (int i = 0; i < 13; i++) begin
      if (dut.irq_event[i] === 1'b1) begin
        sweep_event_time[i] = $realtime;
        sweep_event_cycle[i] = cycle;
        sweep_event_timer[i] = int'(dut.u_irq_event_crossing.timer);
        sweep_event_count[i]++;
      end
    end
    if (sweep_watch) begin
      if (dut.clk_side_rst_n !== 1'b1) sweep_clk_side_reset = 1;
      if (dut.core_rst_n !== 1'b1) sweep_core_reset = 1;
    end
  end

  // Record what the crossing's APB side does during a sweep case
  always @(posedge pclk) begin
    if (sweep_watch) begin
      if (apb_irq !== 1'b0) sweep_irq_high++;
      if (dut.irq_set !== '0) sweep_set_seen |= dut.irq_set;
      if (dut.pclk_cross_reset !== 1'b0) sweep_pclk_cross_reset = 1;
      if (dut.apb_rst_n !== 1'b1) sweep_apb_reset = 1;
      if (dut.u_irq_event_crossing.toggle_sync !== sweep_toggle_previous) sweep_toggle_time = $realtime;
      if (sweep_cross_previous && dut.pclk_cross_reset === 1'b0) sweep_release_time = $realtime;
    end
    sweep_toggle_previous = dut.u_irq_event_crossing.toggle_sync;
    sweep_cross_previous = dut.pclk_cross_reset === 1'b1;
  end

