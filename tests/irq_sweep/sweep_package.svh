  // Interrupt reset sweep probes
  realtime   sweep_event_time [13];
  longint    sweep_event_cycle [13];
  int        sweep_event_timer [13];
  int        sweep_event_count [13];
  realtime   clk_edge_time = 0;

  // Crossing activity within one sweep case
  bit        sweep_watch = 0;
  int        sweep_irq_high = 0;
  bit [12:0] sweep_set_seen = 0;
  bit        sweep_clk_side_reset = 0;
  bit        sweep_pclk_cross_reset = 0;
  bit        sweep_core_reset = 0;
  bit        sweep_apb_reset = 0;
  realtime   sweep_toggle_time = -1.0;
  realtime   sweep_release_time = -1.0;
  bit        sweep_cross_previous = 0;
  bit [12:0] sweep_toggle_previous = 0;

