// Clock gate assertions

// These checks are bound into the modules that own the clock gates. A gate must pass no clock edge
// after a cycle in which its specified enable and scan_en were both low. The enables are formed
// here from the units' own signals rather than read from the gate pins, and each pipe gate is also
// checked to hold its edge only while the units behind it have no work.

// Check that one gate stays closed while its stated enable is low
// With OPEN_CHECK set the gate must also pass the edge after every cycle in which its stated enable
// was high. The pipe gates set it, because their enables are specified term by term and a late
// enable would only show as lost power.
module clock_gate_check #(
  parameter string GATE = "clock",
  parameter bit    OPEN_CHECK = 1'b0
) (
  input logic clk,
  input logic gated_clk,
  input logic stated_enable,
  input logic test_enable
);

  // Keep the enables of the cycle before each edge, as the gate's latch does
  bit sampled;
  bit enable_before;
  bit test_before;

  always_ff @(posedge clk) begin
    sampled <= 1'b1;
    enable_before <= stated_enable;
    test_before <= test_enable;
  end

  // Count the edges that the gate passes
  int unsigned gated_edges;
  int unsigned checked_edges;

  always_ff @(posedge gated_clk) begin
    gated_edges <= gated_edges + 1;
  end

  // Compare at the falling edge
  // The gated edge and the clk edge fall in one time step, so neither edge's process can rely on
  // the other having run.
  always_ff @(negedge clk) begin
    if (sampled && !test_before) begin
      assert (gated_edges == checked_edges || enable_before)
        else $error("%s: clock edge while its stated enable was low", GATE);
      if (OPEN_CHECK) begin
        assert (gated_edges != checked_edges || !enable_before)
          else $error("%s: no clock edge while its stated enable was high", GATE);
      end
    end
    checked_edges <= gated_edges;
  end

endmodule

// Check the line bank gate against the chip enable at the macro
module line_bank_ram_gate_assertions (
  input logic clk,
  input logic test_enable,
  input logic chip_enable,
  input logic bank_clk
);

  clock_gate_check #(.GATE("line bank gate u_gate")) u_check (
    .clk           (clk),
    .gated_clk     (bank_clk),
    .stated_enable (chip_enable),
    .test_enable   (test_enable)
  );

endmodule

// Check each header store entry gate against the write strobes and the write pointer
module header_store_gate_assertions
  import plane_decoder_pkg::*;
(
  input logic       clk,
  input logic       test_enable,
  input logic       write_low,
  input logic       write_high,
  input logic [4:0] write_pointer
);

  for (genvar e = 0; e < HEADER_ENTRIES; e++) begin : g_entry_check
    clock_gate_check #(.GATE("header store entry gate g_entry.u_gate")) u_check (
      .clk           (clk),
      .gated_clk     (g_entry[e].u_gate.gated_clk),
      .stated_enable ((write_low || write_high) && write_pointer[3:0] == 4'(e)),
      .test_enable   (test_enable)
    );
  end

endmodule

// Check each feed FIFO entry gate against the captured feed valid and the write pointer
module feed_fifo_gate_assertions
  import plane_decoder_pkg::*;
(
  input logic       clk,
  input logic       test_enable,
  input logic       valid_q,
  input logic [2:0] write_pointer
);

  for (genvar e = 0; e < FEED_ENTRIES; e++) begin : g_entry_check
    clock_gate_check #(.GATE("feed FIFO entry gate g_entry.u_gate")) u_check (
      .clk           (clk),
      .gated_clk     (g_entry[e].u_gate.gated_clk),
      .stated_enable (valid_q && write_pointer == 3'(e)),
      .test_enable   (test_enable)
    );
  end

endmodule

// Check the configuration word gate against the captured cfg_valid
// One gate clocks all nine words, so its enable is cfg_valid_q without an address term.
module frame_setup_gate_assertions (
  input logic clk,
  input logic test_enable,
  input logic cfg_valid_q,
  input logic config_clk
);

  clock_gate_check #(.GATE("frame set-up configuration gate u_config_gate")) u_check (
    .clk           (clk),
    .gated_clk     (config_clk),
    .stated_enable (cfg_valid_q),
    .test_enable   (test_enable)
  );

endmodule

// Check the partition pipe gate and the work behind it
module plane_decoder_gate_assertions (
  input logic       clk,
  input logic       scan_en,
  input logic       reset_n,
  input logic       frame_start_captured,
  input logic [3:0] start_delay,
  input logic       busy,
  input logic       pipe_clk,
  input logic [3:0] feed_count,
  input logic       feed_captured,
  input logic       feed_valid,
  input logic       feed_credit,
  input logic       req_valid,
  input logic       req_credit,
  input logic [7:0] bank_enable,
  input logic       issue,
  input logic       pixel_valid
);

  // Count the drain from its specified length, so that a changed package constant is seen
  localparam int DRAIN_CYCLES = 16;

  int unsigned drain;
  logic        stated_enable;

  // Load the drain during reset as well as while busy
  // The gate then stays open for 16 cycles after reset ends, as the top's gate does.
  always_ff @(posedge clk) begin
    if (!reset_n || busy) begin
      drain <= DRAIN_CYCLES;
    end else if (drain != 0) begin
      drain <= drain - 1;
    end
  end

  assign stated_enable = !reset_n || frame_start_captured || start_delay != 4'd0 || busy || drain != 0;

  clock_gate_check #(.GATE("partition pipe gate u_pipe_gate"), .OPEN_CHECK(1'b1)) u_check (
    .clk           (clk),
    .gated_clk     (pipe_clk),
    .stated_enable (stated_enable),
    .test_enable   (scan_en)
  );

  // Keep the work of the cycle before each edge
  bit       sampled;
  bit       scan_before;
  bit [3:0] feed_count_before;
  bit       feed_captured_before;
  bit       feed_valid_before;
  bit       feed_credit_before;
  bit       req_valid_before;
  bit       req_credit_before;
  bit [7:0] bank_enable_before;
  bit       issue_before;
  bit       pixel_valid_before;

  always_ff @(posedge clk) begin
    sampled <= 1'b1;
    scan_before <= scan_en;
    feed_count_before <= feed_count;
    feed_captured_before <= feed_captured;
    feed_valid_before <= feed_valid;
    feed_credit_before <= feed_credit;
    req_valid_before <= req_valid;
    req_credit_before <= req_credit;
    bank_enable_before <= bank_enable;
    issue_before <= issue;
    pixel_valid_before <= pixel_valid;
  end

  // Count the pipe edges
  int unsigned pipe_edges;
  int unsigned checked_edges;

  always_ff @(posedge pipe_clk) begin
    pipe_edges <= pipe_edges + 1;
  end

  // Check that an edge held by the gate found the gated units idle
  int unsigned held_edges;

  always_ff @(negedge clk) begin
    if (sampled && !scan_before && pipe_edges == checked_edges) begin
      held_edges <= held_edges + 1;
      assert (feed_count_before == 4'd0)
        else $error("partition pipe gate u_pipe_gate: closed with halves in the feed FIFO");
      assert (!feed_captured_before)
        else $error("partition pipe gate u_pipe_gate: closed with a captured feed half");
      assert (!feed_valid_before)
        else $error("partition pipe gate u_pipe_gate: closed while a feed half arrived");
      assert (!feed_credit_before)
        else $error("partition pipe gate u_pipe_gate: closed with feed_credit high");
      assert (!req_valid_before)
        else $error("partition pipe gate u_pipe_gate: closed with req_valid high");
      assert (!req_credit_before)
        else $error("partition pipe gate u_pipe_gate: closed while a request credit arrived");
      assert (bank_enable_before == 8'd0)
        else $error("partition pipe gate u_pipe_gate: closed with a line bank enabled");
      assert (!issue_before && !pixel_valid_before)
        else $error("partition pipe gate u_pipe_gate: closed with a pixel in the line reader");
    end
    checked_edges <= pipe_edges;
  end

  // Report the edges held, so that a run in which the gate never closed is seen
  final begin
    $display("partition pipe gate u_pipe_gate: %0d of %0d clk edges held in %m", held_edges, held_edges + pipe_edges);
  end

endmodule

// Check the return buffer port gates against the register files' own enables
module return_buffer_ram_gate_assertions (
  input logic clk,
  input logic test_enable
);

  for (genvar k = 0; k < 4; k++) begin : g_macro_check
    clock_gate_check #(.GATE("return buffer write gate g_macro.u_write_gate")) u_write_check (
      .clk           (clk),
      .gated_clk     (g_macro[k].u_write_gate.gated_clk),
      .stated_enable (g_macro[k].u_regfile.wen_in),
      .test_enable   (test_enable)
    );

    clock_gate_check #(.GATE("return buffer read gate g_macro.u_read_gate")) u_read_check (
      .clk           (clk),
      .gated_clk     (g_macro[k].u_read_gate.gated_clk),
      .stated_enable (g_macro[k].u_regfile.ren_in),
      .test_enable   (test_enable)
    );
  end

endmodule

// Check the last flag gate against flag_write
module return_buffer_gate_assertions (
  input logic clk,
  input logic test_enable,
  input logic flag_write,
  input logic flag_clk
);

  clock_gate_check #(.GATE("return buffer last flag gate u_flag_gate")) u_check (
    .clk           (clk),
    .gated_clk     (flag_clk),
    .stated_enable (flag_write),
    .test_enable   (test_enable)
  );

endmodule

// Check each join FIFO entry gate against the push and the write pointer
module join_fifo_gate_assertions #(
  parameter int DEPTH = 12
) (
  input logic                     clk,
  input logic                     test_enable,
  input logic                     push,
  input logic [$clog2(DEPTH)-1:0] write_pointer
);

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry_check
    clock_gate_check #(.GATE("pixel join FIFO entry gate g_entry.u_gate")) u_check (
      .clk           (clk),
      .gated_clk     (g_entry[e].u_gate.gated_clk),
      .stated_enable (push && write_pointer == ($clog2(DEPTH))'(e)),
      .test_enable   (test_enable)
    );
  end

endmodule

// Check the output stage entry gate against push
module output_stage_gate_assertions (
  input logic clk,
  input logic test_enable,
  input logic push,
  input logic entry_clk
);

  clock_gate_check #(.GATE("output stage entry gate u_entry_gate")) u_check (
    .clk           (clk),
    .gated_clk     (entry_clk),
    .stated_enable (push),
    .test_enable   (test_enable)
  );

endmodule

// Check a core register gate against its load and reset
module gated_register_gate_assertions (
  input logic clk,
  input logic rst_n,
  input logic test_enable,
  input logic load,
  input logic gated_clk
);

  clock_gate_check #(.GATE("core register gate u_gate")) u_check (
    .clk           (clk),
    .gated_clk     (gated_clk),
    .stated_enable (load || !rst_n),
    .test_enable   (test_enable)
  );

endmodule

// Check the active set gate against the copy of the pending set
module core_registers_gate_assertions (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic armed,
  input logic frame_busy,
  input logic frame_done,
  input logic active_clk
);

  clock_gate_check #(.GATE("active register gate u_active_gate")) u_check (
    .clk           (clk),
    .gated_clk     (active_clk),
    .stated_enable ((armed && (!frame_busy || frame_done)) || !rst_n),
    .test_enable   (scan_en)
  );

endmodule

// Check the top pipe gate and the work behind it
module compositor_gate_assertions
  import compositor_pkg::*;
(
  input logic              clk,
  input logic              scan_en,
  input logic              port_rst_n,
  input logic              armed,
  input logic              frame_busy,
  input logic [PLANES-1:0] plane_busy,
  input logic              pipe_clk,
  input logic              rvalid,
  input logic              rready,
  input logic              beat_captured,
  input logic              arvalid,
  input logic              read_low_enable,
  input logic              read_high_enable,
  input logic              join_capture,
  input logic [PLANES-1:0] join_not_empty,
  input logic              blend_valid,
  input logic              output_credit,
  input logic [PLANES-1:0] req_valid,
  input logic [PLANES-1:0] req_credit,
  input logic [PLANES-1:0] feed_valid,
  input logic [PLANES-1:0] feed_credit,
  input logic [PLANES-1:0] pix_valid,
  input logic [PLANES-1:0] pix_credit,
  input logic [PLANES-1:0] cfg_valid
);

  // Count the drain from its specified length, so that a changed package constant is seen
  localparam int DRAIN_CYCLES = 16;

  // Take the reset term from the interface reset, which is asserted at the first edge of a core reset
  logic        pipe_needed;
  int unsigned drain;
  logic        stated_enable;

  assign pipe_needed = !port_rst_n || armed || frame_busy || plane_busy != '0;

  always_ff @(posedge clk) begin
    if (pipe_needed) begin
      drain <= DRAIN_CYCLES;
    end else if (drain != 0) begin
      drain <= drain - 1;
    end
  end

  assign stated_enable = pipe_needed || drain != 0;

  clock_gate_check #(.GATE("top pipe gate u_pipe_gate"), .OPEN_CHECK(1'b1)) u_check (
    .clk           (clk),
    .gated_clk     (pipe_clk),
    .stated_enable (stated_enable),
    .test_enable   (scan_en)
  );

  // Keep the work of the cycle before each edge
  bit              sampled;
  bit              scan_before;
  bit              rvalid_before;
  bit              rready_before;
  bit              beat_captured_before;
  bit              arvalid_before;
  bit              read_before;
  bit              join_capture_before;
  bit [PLANES-1:0] join_not_empty_before;
  bit              blend_valid_before;
  bit              output_credit_before;
  bit [PLANES-1:0] req_valid_before;
  bit [PLANES-1:0] req_credit_before;
  bit [PLANES-1:0] feed_valid_before;
  bit [PLANES-1:0] feed_credit_before;
  bit [PLANES-1:0] pix_valid_before;
  bit [PLANES-1:0] pix_credit_before;
  bit [PLANES-1:0] cfg_valid_before;

  always_ff @(posedge clk) begin
    sampled <= 1'b1;
    scan_before <= scan_en;
    rvalid_before <= rvalid;
    rready_before <= rready;
    beat_captured_before <= beat_captured;
    arvalid_before <= arvalid;
    read_before <= read_low_enable || read_high_enable;
    join_capture_before <= join_capture;
    join_not_empty_before <= join_not_empty;
    blend_valid_before <= blend_valid;
    output_credit_before <= output_credit;
    req_valid_before <= req_valid;
    req_credit_before <= req_credit;
    feed_valid_before <= feed_valid;
    feed_credit_before <= feed_credit;
    pix_valid_before <= pix_valid;
    pix_credit_before <= pix_credit;
    cfg_valid_before <= cfg_valid;
  end

  // Count the pipe edges
  int unsigned pipe_edges;
  int unsigned checked_edges;

  always_ff @(posedge pipe_clk) begin
    pipe_edges <= pipe_edges + 1;
  end

  // Check that an edge held by the gate found the gated units idle
  int unsigned held_edges;

  always_ff @(negedge clk) begin
    if (sampled && !scan_before && pipe_edges == checked_edges) begin
      held_edges <= held_edges + 1;
      assert (!rvalid_before)
        else $error("top pipe gate u_pipe_gate: closed while an R beat arrived");
      assert (rready_before)
        else $error("top pipe gate u_pipe_gate: closed with m_axi_rready low");
      assert (!beat_captured_before)
        else $error("top pipe gate u_pipe_gate: closed with an R beat captured");
      assert (!arvalid_before)
        else $error("top pipe gate u_pipe_gate: closed with m_axi_arvalid high");
      assert (!read_before)
        else $error("top pipe gate u_pipe_gate: closed with a return buffer read enabled");
      assert (!join_capture_before && join_not_empty_before == '0)
        else $error("top pipe gate u_pipe_gate: closed with pixels in the join FIFOs");
      assert (!blend_valid_before)
        else $error("top pipe gate u_pipe_gate: closed with a blended pixel valid");
      assert (!output_credit_before)
        else $error("top pipe gate u_pipe_gate: closed while an admission credit arrived");
      assert (req_valid_before == '0 && req_credit_before == '0)
        else $error("top pipe gate u_pipe_gate: closed with a partition request or request credit");
      assert (feed_valid_before == '0 && feed_credit_before == '0)
        else $error("top pipe gate u_pipe_gate: closed with a partition feed half or feed credit");
      assert (pix_valid_before == '0 && pix_credit_before == '0)
        else $error("top pipe gate u_pipe_gate: closed with a partition pixel or pixel credit");
      assert (cfg_valid_before == '0)
        else $error("top pipe gate u_pipe_gate: closed with a configuration word on a partition port");
    end
    checked_edges <= pipe_edges;
  end

  // Report the edges held, so that a run in which the gate never closed is seen
  final begin
    $display("top pipe gate u_pipe_gate: %0d of %0d clk edges held in %m", held_edges, held_edges + pipe_edges);
  end

endmodule

// Bind the checks into the modules that own the gates
bind line_bank_ram line_bank_ram_gate_assertions u_gate_assertions (
  .clk         (clk),
  .test_enable (test_enable),
  .chip_enable (u_macro.ce_in),
  .bank_clk    (u_gate.gated_clk)
);

bind header_store header_store_gate_assertions u_gate_assertions (
  .clk           (clk),
  .test_enable   (test_enable),
  .write_low     (write_low),
  .write_high    (write_high),
  .write_pointer (write_pointer)
);

bind feed_fifo feed_fifo_gate_assertions u_gate_assertions (
  .clk           (clk),
  .test_enable   (test_enable),
  .valid_q       (valid_q),
  .write_pointer (write_pointer)
);

bind frame_setup frame_setup_gate_assertions u_gate_assertions (
  .clk         (clk),
  .test_enable (test_enable),
  .cfg_valid_q (cfg_valid_q),
  .config_clk  (u_config_gate.gated_clk)
);

bind plane_decoder plane_decoder_gate_assertions u_gate_assertions (
  .clk                  (clk),
  .scan_en              (scan_en),
  .reset_n              (reset_n),
  .frame_start_captured (u_frame_setup.frame_start_q),
  .start_delay          (u_frame_setup.go_delay),
  .busy                 (stat_busy),
  .pipe_clk             (u_pipe_gate.gated_clk),
  .feed_count           (u_feed_fifo.count),
  .feed_captured        (u_feed_fifo.valid_q),
  .feed_valid           (feed_valid),
  .feed_credit          (feed_credit),
  .req_valid            (req_valid),
  .req_credit           (req_credit),
  .bank_enable          (bank_enable),
  .issue                (issue),
  .pixel_valid          (pixel_valid)
);

bind return_buffer_ram return_buffer_ram_gate_assertions u_gate_assertions (
  .clk         (clk),
  .test_enable (test_enable)
);

bind return_buffer return_buffer_gate_assertions u_gate_assertions (
  .clk         (ram_clk),
  .test_enable (test_enable),
  .flag_write  (flag_write),
  .flag_clk    (u_flag_gate.gated_clk)
);

bind join_fifo join_fifo_gate_assertions #(.DEPTH(DEPTH)) u_gate_assertions (
  .clk           (clk),
  .test_enable   (test_enable),
  .push          (push),
  .write_pointer (write_pointer)
);

bind output_stage output_stage_gate_assertions u_gate_assertions (
  .clk         (clk),
  .test_enable (test_enable),
  .push        (push),
  .entry_clk   (u_entry_gate.gated_clk)
);

bind gated_register gated_register_gate_assertions u_gate_assertions (
  .clk         (clk),
  .rst_n       (rst_n),
  .test_enable (test_enable),
  .load        (load),
  .gated_clk   (u_gate.gated_clk)
);

bind core_registers core_registers_gate_assertions u_gate_assertions (
  .clk        (clk),
  .rst_n      (rst_n),
  .scan_en    (scan_en),
  .armed      (armed),
  .frame_busy (frame_busy),
  .frame_done (frame_done),
  .active_clk (u_active_gate.gated_clk)
);

bind compositor compositor_gate_assertions u_gate_assertions (
  .clk              (clk),
  .scan_en          (scan_en),
  .port_rst_n       (port_rst_n),
  .armed            (u_core_registers.armed),
  .frame_busy       (u_core_registers.frame_busy),
  .plane_busy       (plane_busy),
  .pipe_clk         (u_pipe_gate.gated_clk),
  .rvalid           (m_axi_rvalid),
  .rready           (m_axi_rready),
  .beat_captured    (u_return_buffer.capture_valid),
  .arvalid          (m_axi_arvalid),
  .read_low_enable  (read_low_enable),
  .read_high_enable (read_high_enable),
  .join_capture     (u_pixel_join.capture_valid != '0),
  .join_not_empty   (u_pixel_join.not_empty),
  .blend_valid      (blend_valid),
  .output_credit    (output_credit),
  .req_valid        (req_valid),
  .req_credit       (req_credit),
  .feed_valid       (feed_valid),
  .feed_credit      (feed_credit),
  .pix_valid        (plane_pix_valid),
  .pix_credit       (plane_pix_credit),
  .cfg_valid        (cfg_valid)
);
