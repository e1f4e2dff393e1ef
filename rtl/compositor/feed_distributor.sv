// Return buffer to partition feed

module feed_distributor
  import compositor_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // Stored beats
  input  logic [PLANES-1:0] beat_written,
  output logic [PLANES-1:0] beat_release,

  // Return buffer read ports
  output logic              read_low_enable,
  output logic [6:0]        read_low_addr,
  output logic              read_high_enable,
  output logic [6:0]        read_high_addr,
  input  logic [127:0]      read_low_data,
  input  logic [127:0]      read_high_data,
  input  logic              read_high_last,

  // Partition feed ports
  output logic [PLANES-1:0] feed_valid,
  output logic [127:0]      feed_data [PLANES],
  output logic [PLANES-1:0] feed_last,
  input  logic [PLANES-1:0] feed_credit
);

  logic [PLANES-1:0]    credit_return;
  logic [5:0]           stored [PLANES];
  logic [3:0]           credits [PLANES];
  logic [RING_BITS-1:0] read_pointer [PLANES];
  logic [PLANES-1:0]    eligible;
  logic [PLANES-1:0]    blocked;
  logic [PLANES-1:0]    picked;
  logic [1:0]           last_plane;
  logic                 pick_valid;
  logic [1:0]           pick_plane;

  logic [1:0]           low_plane;
  logic                 low_out_valid;
  logic [1:0]           low_out_plane;
  logic                 high_out_valid;
  logic [1:0]           high_out_plane;
  logic                 low_bus_valid;
  logic [1:0]           low_bus_plane;
  logic [127:0]         low_bus_data;
  logic                 high_bus_valid;
  logic [1:0]           high_bus_plane;
  logic [127:0]         high_bus_data;
  logic                 high_bus_last;

  // Capture the partition credit ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= feed_credit;
    end
  end

  // Find planes with a stored beat and room for both halves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible <= '0;
    end else begin
      for (int p = 0; p < PLANES; p++) begin
        eligible[p] <= (stored[p] != 6'd0) && (credits[p] >= 4'd2);
      end
    end
  end

  // Pick round-robin, skipping the plane picked last cycle because its flag is stale
  always_comb begin
    pick_valid = 1'b0;
    pick_plane = last_plane;
    for (int i = PLANES; i >= 1; i--) begin
      if (eligible[2'(last_plane + 2'(i))] && !blocked[2'(last_plane + 2'(i))]) begin
        pick_valid = 1'b1;
        pick_plane = 2'(last_plane + 2'(i));
      end
    end
    for (int p = 0; p < PLANES; p++) begin
      picked[p] = pick_valid && (pick_plane == 2'(p));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocked <= '0;
      last_plane <= 2'd3;
    end else begin
      blocked <= picked;
      if (pick_valid) begin
        last_plane <= pick_plane;
      end
    end
  end

  // Track stored beats, feed credits and the read pointer per plane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < PLANES; p++) begin
        stored[p] <= 6'd0;
        credits[p] <= 4'(FEED_CREDITS);
        read_pointer[p] <= '0;
      end
    end else begin
      for (int p = 0; p < PLANES; p++) begin
        stored[p] <= stored[p] + 6'(beat_written[p]) - 6'(picked[p]);
        credits[p] <= credits[p] + 4'(credit_return[p]) - (picked[p] ? 4'd2 : 4'd0);
        if (picked[p]) begin
          read_pointer[p] <= read_pointer[p] + 1'b1;
        end
      end
    end
  end

  // Read the lower half now and the upper half one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_low_enable <= 1'b0;
      read_high_enable <= 1'b0;
    end else begin
      read_low_enable <= pick_valid;
      read_high_enable <= read_low_enable;
    end
  end

  always_ff @(posedge clk) begin
    read_low_addr <= {pick_plane, read_pointer[pick_plane]};
    low_plane <= pick_plane;
    read_high_addr <= read_low_addr;
  end

  // Follow each read to the macro output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_out_valid <= 1'b0;
      high_out_valid <= 1'b0;
    end else begin
      low_out_valid <= read_low_enable;
      high_out_valid <= read_high_enable;
    end
  end

  always_ff @(posedge clk) begin
    low_out_plane <= low_plane;
    high_out_plane <= low_out_plane;
  end

  // Register each half on its bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_bus_valid <= 1'b0;
      high_bus_valid <= 1'b0;
    end else begin
      low_bus_valid <= low_out_valid;
      high_bus_valid <= high_out_valid;
    end
  end

  always_ff @(posedge clk) begin
    low_bus_plane <= low_out_plane;
    low_bus_data <= read_low_data;
    high_bus_plane <= high_out_plane;
    high_bus_data <= read_high_data;
    high_bus_last <= read_high_last;
  end

  // Drive the partition feed ports; one plane never takes both halves in one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_valid <= '0;
      feed_last <= '0;
    end else begin
      for (int p = 0; p < PLANES; p++) begin
        feed_valid[p] <= (low_bus_valid && (low_bus_plane == 2'(p))) || beat_release[p];
        feed_last[p] <= beat_release[p] && high_bus_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PLANES; p++) begin
      if (beat_release[p]) begin
        feed_data[p] <= high_bus_data;
      end else if (low_bus_valid && (low_bus_plane == 2'(p))) begin
        feed_data[p] <= low_bus_data;
      end
    end
  end

  // Release the reservation as the upper half leaves
  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      beat_release[p] = high_bus_valid && (high_bus_plane == 2'(p));
    end
  end

endmodule
