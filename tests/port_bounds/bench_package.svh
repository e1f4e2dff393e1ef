  // Port bound probes
  realtime   bound_clk_side_rise = -1.0;
  realtime   bound_clk_side_fall = -1.0;
  realtime   bound_last_pixel = -1.0;
  realtime   bound_done_event = -1.0;
  realtime   bound_done_status = -1.0;
  realtime   bound_pulse_width = 20.0;
