// AXI read master and plane arbiter

module axi_read_master
  import compositor_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_rst_n,

  // Partition request ports
  input  logic [PLANES-1:0] req_valid,
  input  logic [34:0]       req_addr [PLANES],
  input  logic [3:0]        req_len [PLANES],
  output logic [PLANES-1:0] req_credit,

  // Beats sent on to the partitions
  input  logic [PLANES-1:0] beat_release,

  // AXI read address channel
  output logic              m_axi_arvalid,
  input  logic              m_axi_arready,
  output logic [39:0]       m_axi_araddr,
  output logic [7:0]        m_axi_arlen,
  output logic [1:0]        m_axi_arid
);

  logic [PLANES-1:0] capture_valid;
  logic [34:0]       capture_addr [PLANES];
  logic [3:0]        capture_len [PLANES];

  logic [34:0]       queue_addr [PLANES][REQ_CREDITS];
  logic [3:0]        queue_len [PLANES][REQ_CREDITS];
  logic [PLANES-1:0] queue_write;
  logic [PLANES-1:0] queue_read;
  logic [1:0]        queue_count [PLANES];
  logic [34:0]       head_addr [PLANES];
  logic [3:0]        head_len [PLANES];

  logic [5:0]        reserved [PLANES];
  logic [PLANES-1:0] fits;
  logic [PLANES-1:0] candidate;
  logic [1:0]        last_plane;
  logic              pick_valid;
  logic [1:0]        pick_plane;
  logic              grant_valid;
  logic [1:0]        grant_plane;

  // Capture the partition request ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= '0;
      for (int p = 0; p < PLANES; p++) begin
        capture_len[p] <= 4'd0;
      end
    end else begin
      capture_valid <= req_valid;
      for (int p = 0; p < PLANES; p++) begin
        capture_len[p] <= req_len[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PLANES; p++) begin
      capture_addr[p] <= req_addr[p];
    end
  end

  // Keep a two-entry request queue per plane
  for (genvar p = 0; p < PLANES; p++) begin : g_queue
    logic write_pointer;
    logic read_pointer;

    assign queue_write[p] = capture_valid[p];
    assign queue_read[p] = grant_valid && (grant_plane == 2'(p));
    assign head_addr[p] = queue_addr[p][read_pointer];
    assign head_len[p] = queue_len[p][read_pointer];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= 1'b0;
        read_pointer <= 1'b0;
        queue_count[p] <= 2'd0;
      end else begin
        if (queue_write[p]) begin
          write_pointer <= !write_pointer;
        end
        if (queue_read[p]) begin
          read_pointer <= !read_pointer;
        end
        queue_count[p] <= queue_count[p] + 2'(queue_write[p]) - 2'(queue_read[p]);
      end
    end

    // Reset the lengths, which the return-buffer check reads before the first request
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        for (int e = 0; e < REQ_CREDITS; e++) begin
          queue_len[p][e] <= 4'd0;
        end
      end else if (queue_write[p]) begin
        queue_len[p][write_pointer] <= capture_len[p];
      end
    end

    always_ff @(posedge clk) begin
      if (queue_write[p]) begin
        queue_addr[p][write_pointer] <= capture_addr[p];
      end
    end
  end

  // Check the head burst against the plane's free return-buffer entries
  // The check reads the head as it stands, because a request written into an empty queue changes the
  // head at the edge before the pick.
  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      fits[p] = (7'(reserved[p]) + 7'(head_len[p]) + 7'd1) <= 7'(RING_BEATS);
    end
  end

  // Pick round-robin among planes that fit, only while the address slot is free
  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      candidate[p] = (queue_count[p] != 2'd0) && fits[p] && !grant_valid && !m_axi_arvalid;
    end
    pick_valid = 1'b0;
    pick_plane = last_plane;
    for (int i = PLANES; i >= 1; i--) begin
      if (candidate[2'(last_plane + 2'(i))]) begin
        pick_valid = 1'b1;
        pick_plane = 2'(last_plane + 2'(i));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant_plane <= 2'd0;
      last_plane <= 2'd3;
    end else begin
      grant_valid <= pick_valid;
      if (pick_valid) begin
        grant_plane <= pick_plane;
        last_plane <= pick_plane;
      end
    end
  end

  // Count reserved entries from grant until the beat is sent on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < PLANES; p++) begin
        reserved[p] <= 6'd0;
      end
    end else begin
      for (int p = 0; p < PLANES; p++) begin
        reserved[p] <= reserved[p] + (queue_read[p] ? 6'(head_len[p]) + 6'd1 : 6'd0) - 6'(beat_release[p]);
      end
    end
  end

  // Return a request credit for each request taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_credit <= '0;
    end else begin
      req_credit <= queue_read;
    end
  end

  // Load the address channel register
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      m_axi_arvalid <= 1'b0;
    end else if (grant_valid) begin
      m_axi_arvalid <= 1'b1;
    end else if (m_axi_arready) begin
      m_axi_arvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid) begin
      m_axi_araddr <= {head_addr[grant_plane], 5'd0};
      m_axi_arlen <= {4'd0, head_len[grant_plane]};
      m_axi_arid <= grant_plane;
    end
  end

endmodule
