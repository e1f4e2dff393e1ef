// Compositor top level

module compositor
  import compositor_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // AXI4 read master
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [1:0]   m_axi_arid,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rid,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  // Pixel stream
  output logic         pix_valid,
  input  logic         pix_ready,
  output logic [23:0]  pix_data,
  output logic         pix_sof,
  output logic         pix_eol,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out
);

  // Resets
  logic              clk_rst_sync_n;
  logic [PLANES-1:0] plane_rst_n;
  logic              core_early_rst_n;
  logic              core_rst_n;
  logic              output_rst_n;
  logic              port_rst_n;
  logic              pclk_rst_sync_n;
  logic              apb_rst_n;
  logic              apb_port_rst_n;

  // Partition ports
  logic [3:0]        plane_scan [PLANES];
  logic [PLANES-1:0] cfg_valid;
  logic [3:0]        cfg_addr [PLANES];
  logic [31:0]       cfg_data [PLANES];
  logic [PLANES-1:0] plane_frame_start;
  logic [PLANES-1:0] req_valid;
  logic [34:0]       req_addr [PLANES];
  logic [3:0]        req_len [PLANES];
  logic [PLANES-1:0] req_credit;
  logic [PLANES-1:0] feed_valid;
  logic [127:0]      feed_data [PLANES];
  logic [PLANES-1:0] feed_last;
  logic [PLANES-1:0] feed_credit;
  logic [PLANES-1:0] plane_pix_valid;
  logic [31:0]       plane_pix_data [PLANES];
  logic [PLANES-1:0] plane_pix_eol;
  logic [PLANES-1:0] plane_pix_credit;
  logic [PLANES-1:0] stat_busy;
  logic [1:0]        stat_error [PLANES];
  logic [PLANES-1:0] plane_busy;
  logic [1:0]        plane_error [PLANES];

  // Return path
  logic [PLANES-1:0] beat_written;
  logic [PLANES-1:0] beat_error;
  logic [PLANES-1:0] beat_release;
  logic              read_low_enable;
  logic [6:0]        read_low_addr;
  logic              read_high_enable;
  logic [6:0]        read_high_addr;
  logic [127:0]      read_low_data;
  logic [127:0]      read_high_data;
  logic              read_high_last;

  // Pixel path
  logic              frame_start_core;
  logic              frame_done;
  logic              output_credit;
  logic              join_valid;
  logic [31:0]       join_pixel [PLANES];
  logic              join_sof;
  logic              join_eol;
  logic              blend_valid;
  logic              blend_sof;
  logic              blend_eol;
  logic [23:0]       blend_color;

  // Configuration
  logic              stream_start;
  logic [31:0]       active_word [PLANES][CFG_WORDS];
  logic [PLANES-1:0] key_enable;
  logic [23:0]       key_min [PLANES];
  logic [23:0]       key_max [PLANES];
  logic [23:0]       background;
  logic [7:0]        zorder;
  logic [11:0]       frame_height;

  // Crossing
  logic              clk_side_rst_n;
  logic              pclk_cross_reset;
  logic              pclk_write_clear;
  logic              pclk_core_ready;
  logic              request_write;
  logic [REQUEST_BITS-1:0] request_write_data;
  logic              request_full;
  logic              request_not_empty;
  logic [REQUEST_BITS-1:0] request_read_data;
  logic              request_read;
  logic              response_valid;
  logic [31:0]       response_data;
  logic              response_error;
  logic              response_tag;
  logic [31:0]       held_data;
  logic              held_error;
  logic              tag_sync;
  logic [IRQ_SOURCES-1:0] irq_event;
  logic [IRQ_SOURCES-1:0] irq_set;

  // Synchronize and pipeline the core reset
  reset_sync u_clk_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_n       (clk_rst_sync_n)
  );

  reset_pipeline u_reset_pipeline (
    .clk              (clk),
    .rst_sync_n       (clk_rst_sync_n),
    .test_mode        (test_mode),
    .plane_rst_n      (plane_rst_n),
    .core_early_rst_n (core_early_rst_n),
    .core_rst_n       (core_rst_n),
    .output_rst_n     (output_rst_n),
    .port_rst_n       (port_rst_n)
  );

  // Synchronize the APB reset
  reset_sync u_pclk_reset_sync (
    .clk         (pclk),
    .rst_async_n (presetn),
    .test_mode   (test_mode),
    .rst_n       (pclk_rst_sync_n)
  );

  logic apb_rst_stage_n;

  always_ff @(posedge pclk) begin
    apb_rst_stage_n <= pclk_rst_sync_n;
  end

  // Bypass the stage in test mode so that the pin controls the APB side
  reset_bypass u_apb_reset_bypass (
    .test_mode  (test_mode),
    .pin_rst_n  (pclk_rst_sync_n),
    .sync_rst_n (apb_rst_stage_n),
    .rst_n      (apb_rst_n)
  );

  // Assert the APB port reset at the first edge, as the core ports do
  assign apb_port_rst_n = pclk_rst_sync_n && apb_rst_n;

  // Plane partitions, scan chains 0 to 3 running through all four in order
  plane_decoder u_plane0 (
    .clk         (clk),
    .rst_n       (plane_rst_n[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:0]),
    .scan_out    (plane_scan[0]),
    .cfg_valid   (cfg_valid[0]),
    .cfg_addr    (cfg_addr[0]),
    .cfg_data    (cfg_data[0]),
    .frame_start (plane_frame_start[0]),
    .req_valid   (req_valid[0]),
    .req_addr    (req_addr[0]),
    .req_len     (req_len[0]),
    .req_credit  (req_credit[0]),
    .feed_valid  (feed_valid[0]),
    .feed_data   (feed_data[0]),
    .feed_last   (feed_last[0]),
    .feed_credit (feed_credit[0]),
    .pix_valid   (plane_pix_valid[0]),
    .pix_data    (plane_pix_data[0]),
    .pix_eol     (plane_pix_eol[0]),
    .pix_credit  (plane_pix_credit[0]),
    .stat_busy   (stat_busy[0]),
    .stat_error  (stat_error[0])
  );

  plane_decoder u_plane1 (
    .clk         (clk),
    .rst_n       (plane_rst_n[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (plane_scan[0]),
    .scan_out    (plane_scan[1]),
    .cfg_valid   (cfg_valid[1]),
    .cfg_addr    (cfg_addr[1]),
    .cfg_data    (cfg_data[1]),
    .frame_start (plane_frame_start[1]),
    .req_valid   (req_valid[1]),
    .req_addr    (req_addr[1]),
    .req_len     (req_len[1]),
    .req_credit  (req_credit[1]),
    .feed_valid  (feed_valid[1]),
    .feed_data   (feed_data[1]),
    .feed_last   (feed_last[1]),
    .feed_credit (feed_credit[1]),
    .pix_valid   (plane_pix_valid[1]),
    .pix_data    (plane_pix_data[1]),
    .pix_eol     (plane_pix_eol[1]),
    .pix_credit  (plane_pix_credit[1]),
    .stat_busy   (stat_busy[1]),
    .stat_error  (stat_error[1])
  );

  plane_decoder u_plane2 (
    .clk         (clk),
    .rst_n       (plane_rst_n[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (plane_scan[1]),
    .scan_out    (plane_scan[2]),
    .cfg_valid   (cfg_valid[2]),
    .cfg_addr    (cfg_addr[2]),
    .cfg_data    (cfg_data[2]),
    .frame_start (plane_frame_start[2]),
    .req_valid   (req_valid[2]),
    .req_addr    (req_addr[2]),
    .req_len     (req_len[2]),
    .req_credit  (req_credit[2]),
    .feed_valid  (feed_valid[2]),
    .feed_data   (feed_data[2]),
    .feed_last   (feed_last[2]),
    .feed_credit (feed_credit[2]),
    .pix_valid   (plane_pix_valid[2]),
    .pix_data    (plane_pix_data[2]),
    .pix_eol     (plane_pix_eol[2]),
    .pix_credit  (plane_pix_credit[2]),
    .stat_busy   (stat_busy[2]),
    .stat_error  (stat_error[2])
  );

  plane_decoder u_plane3 (
    .clk         (clk),
    .rst_n       (plane_rst_n[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (plane_scan[2]),
    .scan_out    (plane_scan[3]),
    .cfg_valid   (cfg_valid[3]),
    .cfg_addr    (cfg_addr[3]),
    .cfg_data    (cfg_data[3]),
    .frame_start (plane_frame_start[3]),
    .req_valid   (req_valid[3]),
    .req_addr    (req_addr[3]),
    .req_len     (req_len[3]),
    .req_credit  (req_credit[3]),
    .feed_valid  (feed_valid[3]),
    .feed_data   (feed_data[3]),
    .feed_last   (feed_last[3]),
    .feed_credit (feed_credit[3]),
    .pix_valid   (plane_pix_valid[3]),
    .pix_data    (plane_pix_data[3]),
    .pix_eol     (plane_pix_eol[3]),
    .pix_credit  (plane_pix_credit[3]),
    .stat_busy   (stat_busy[3]),
    .stat_error  (stat_error[3])
  );

  assign scan_out[3:0] = plane_scan[3];
  assign scan_out[5:4] = 2'b00;

  // Capture the partition status ports
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      plane_busy <= '0;
      for (int p = 0; p < PLANES; p++) begin
        plane_error[p] <= 2'b00;
      end
    end else begin
      plane_busy <= stat_busy;
      for (int p = 0; p < PLANES; p++) begin
        plane_error[p] <= stat_error[p];
      end
    end
  end

  // Clock the fetch and blend pipe only around a frame
  // The gate opens at the first edge of a core reset, while a frame is armed or in progress or a
  // partition is busy, and for PIPE_DRAIN cycles after, which covers the admission credit of the
  // last pixel and the partitions' last feed credits.
  logic                  frame_active;
  logic [DRAIN_BITS-1:0] drain_count;
  logic                  pipe_enable;
  logic                  pipe_clk;

  always_ff @(posedge clk) begin
    if (!core_rst_n || frame_active || plane_busy != '0) begin
      drain_count <= DRAIN_BITS'(PIPE_DRAIN);
    end else if (drain_count != '0) begin
      drain_count <= drain_count - 1'b1;
    end
  end

  assign pipe_enable = !port_rst_n || frame_active || plane_busy != '0 || drain_count != '0;

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // Request path
  axi_read_master u_axi_read_master (
    .clk           (pipe_clk),
    .rst_n         (core_rst_n),
    .port_rst_n    (port_rst_n),
    .req_valid     (req_valid),
    .req_addr      (req_addr),
    .req_len       (req_len),
    .req_credit    (req_credit),
    .beat_release  (beat_release),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arid    (m_axi_arid)
  );

  // Return path
  return_buffer u_return_buffer (
    .clk              (pipe_clk),
    .ram_clk          (clk),
    .rst_n            (core_rst_n),
    .test_enable      (scan_en),
    .port_rst_n       (port_rst_n),
    .m_axi_rvalid     (m_axi_rvalid),
    .m_axi_rready     (m_axi_rready),
    .m_axi_rdata      (m_axi_rdata),
    .m_axi_rid        (m_axi_rid),
    .m_axi_rresp      (m_axi_rresp),
    .m_axi_rlast      (m_axi_rlast),
    .beat_written     (beat_written),
    .beat_error       (beat_error),
    .read_low_enable  (read_low_enable),
    .read_low_addr    (read_low_addr),
    .read_high_enable (read_high_enable),
    .read_high_addr   (read_high_addr),
    .read_low_data    (read_low_data),
    .read_high_data   (read_high_data),
    .read_high_last   (read_high_last)
  );

  feed_distributor u_feed_distributor (
    .clk              (pipe_clk),
    .rst_n            (core_rst_n),
    .beat_written     (beat_written),
    .beat_release     (beat_release),
    .read_low_enable  (read_low_enable),
    .read_low_addr    (read_low_addr),
    .read_high_enable (read_high_enable),
    .read_high_addr   (read_high_addr),
    .read_low_data    (read_low_data),
    .read_high_data   (read_high_data),
    .read_high_last   (read_high_last),
    .feed_valid       (feed_valid),
    .feed_data        (feed_data),
    .feed_last        (feed_last),
    .feed_credit      (feed_credit)
  );

  // Pixel path
  pixel_join u_pixel_join (
    .clk           (pipe_clk),
    .rst_n         (core_rst_n),
    .test_enable   (scan_en),
    .frame_start   (frame_start_core),
    .pix_valid     (plane_pix_valid),
    .pix_data      (plane_pix_data),
    .pix_eol       (plane_pix_eol),
    .pix_credit    (plane_pix_credit),
    .output_credit (output_credit),
    .join_valid    (join_valid),
    .join_pixel    (join_pixel),
    .join_sof      (join_sof),
    .join_eol      (join_eol)
  );

  blend_cascade u_blend_cascade (
    .clk         (pipe_clk),
    .rst_n       (core_rst_n),
    .zorder      (zorder),
    .background  (background),
    .key_enable  (key_enable),
    .key_min     (key_min),
    .key_max     (key_max),
    .join_valid  (join_valid),
    .join_pixel  (join_pixel),
    .join_sof    (join_sof),
    .join_eol    (join_eol),
    .blend_valid (blend_valid),
    .blend_sof   (blend_sof),
    .blend_eol   (blend_eol),
    .blend_color (blend_color)
  );

  output_stage u_output_stage (
    .clk           (clk),
    .rst_n         (output_rst_n),
    .test_enable  (scan_en),
    .port_rst_n    (port_rst_n),
    .frame_start   (frame_start_core),
    .frame_height  (frame_height),
    .frame_done    (frame_done),
    .blend_valid   (blend_valid),
    .blend_sof     (blend_sof),
    .blend_eol     (blend_eol),
    .blend_color   (blend_color),
    .output_credit (output_credit),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .pix_data      (pix_data),
    .pix_sof       (pix_sof),
    .pix_eol       (pix_eol)
  );

  // Core registers and configuration streaming
  core_registers u_core_registers (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .access_rst_n      (clk_side_rst_n),
    .scan_en           (scan_en),
    .request_not_empty (request_not_empty),
    .request_data      (request_read_data),
    .request_read      (request_read),
    .response_valid    (response_valid),
    .response_data     (response_data),
    .response_error    (response_error),
    .response_tag      (response_tag),
    .frame_done        (frame_done),
    .plane_busy        (plane_busy),
    .stream_start      (stream_start),
    .frame_active      (frame_active),
    .active_word       (active_word),
    .key_enable        (key_enable),
    .key_min           (key_min),
    .key_max           (key_max),
    .background        (background),
    .zorder            (zorder),
    .frame_height      (frame_height)
  );

  config_streamer u_config_streamer (
    .clk              (pipe_clk),
    .rst_n            (core_rst_n),
    .stream_start     (stream_start),
    .active_word      (active_word),
    .cfg_valid        (cfg_valid),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .frame_start      (plane_frame_start),
    .frame_start_core (frame_start_core)
  );

  // Clock domain crossing
  crossing_reset u_crossing_reset (
    .clk              (clk),
    .pclk             (pclk),
    .rst_n            (rst_n),
    .presetn          (presetn),
    .test_mode        (test_mode),
    .core_early_rst_n (core_early_rst_n),
    .clk_side_rst_n   (clk_side_rst_n),
    .pclk_cross_reset (pclk_cross_reset),
    .pclk_write_clear (pclk_write_clear),
    .pclk_core_ready  (pclk_core_ready)
  );

  request_fifo u_request_fifo (
    .pclk        (pclk),
    .write_clear (pclk_write_clear),
    .write       (request_write),
    .write_data  (request_write_data),
    .full        (request_full),
    .clk         (clk),
    .read_clear  (!clk_side_rst_n),
    .read        (request_read),
    .not_empty   (request_not_empty),
    .read_data   (request_read_data)
  );

  response_path u_response_path (
    .clk            (clk),
    .clk_side_rst_n (clk_side_rst_n),
    .response_valid (response_valid),
    .response_data  (response_data),
    .response_error (response_error),
    .response_tag   (response_tag),
    .pclk           (pclk),
    .held_data      (held_data),
    .held_error     (held_error),
    .tag_sync       (tag_sync)
  );

  // Interrupt events
  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      irq_event[p] = beat_error[p];
      irq_event[PLANES + p] = plane_error[p][0];
      irq_event[2*PLANES + p] = plane_error[p][1];
    end
    irq_event[3*PLANES] = frame_done;
  end

  irq_event_crossing u_irq_event_crossing (
    .clk              (clk),
    .clk_side_rst_n   (clk_side_rst_n),
    .event_pulse      (irq_event),
    .pclk             (pclk),
    .pclk_cross_reset (pclk_cross_reset),
    .event_set        (irq_set)
  );

  // APB slave
  apb_slave u_apb_slave (
    .pclk           (pclk),
    .rst_n          (apb_rst_n),
    .port_rst_n     (apb_port_rst_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .apb_irq        (apb_irq),
    .cross_in_reset (pclk_cross_reset),
    .core_ready     (pclk_core_ready),
    .request_write  (request_write),
    .request_data   (request_write_data),
    .request_full   (request_full),
    .held_data      (held_data),
    .held_error     (held_error),
    .tag_sync       (tag_sync),
    .event_set      (irq_set)
  );

endmodule
