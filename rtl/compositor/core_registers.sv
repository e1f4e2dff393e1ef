// Core register file and frame control

module core_registers
  import compositor_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    access_rst_n,
  input  logic                    scan_en,

  // Request FIFO read side
  input  logic                    request_not_empty,
  input  logic [REQUEST_BITS-1:0] request_data,
  output logic                    request_read,

  // Response
  output logic                    response_valid,
  output logic [31:0]             response_data,
  output logic                    response_error,
  output logic                    response_tag,

  // Frame status
  input  logic                    frame_done,
  input  logic [PLANES-1:0]       plane_busy,
  output logic                    stream_start,
  output logic                    frame_active,

  // Active configuration
  output logic [31:0]             active_word [PLANES][CFG_WORDS],
  output logic [PLANES-1:0]       key_enable,
  output logic [23:0]             key_min [PLANES],
  output logic [23:0]             key_max [PLANES],
  output logic [23:0]             background,
  output logic [7:0]              zorder,
  output logic [11:0]             frame_height
);

  // Pending set
  logic [22:0] pending_frame_size;
  logic [23:0] pending_background;
  logic [7:0]  pending_zorder;
  logic [1:0]  pending_ctrl [PLANES];
  logic [26:0] pending_header_low [PLANES];
  logic [7:0]  pending_header_high [PLANES];
  logic [23:0] pending_payload_low [PLANES];
  logic [7:0]  pending_payload_high [PLANES];
  logic [31:0] pending_layout [PLANES];
  logic [3:0]  pending_crop [PLANES];
  logic [22:0] pending_position [PLANES];
  logic [22:0] pending_size [PLANES];
  logic [23:0] pending_key_min [PLANES];
  logic [23:0] pending_key_max [PLANES];
  logic [31:0] pending_word [PLANES][PLANE_REGISTERS];

  // Active set
  logic [22:0] active_frame_size;
  logic [23:0] active_background;
  logic [7:0]  active_zorder;
  logic [1:0]  active_ctrl [PLANES];
  logic [26:0] active_header_low [PLANES];
  logic [7:0]  active_header_high [PLANES];
  logic [23:0] active_payload_low [PLANES];
  logic [7:0]  active_payload_high [PLANES];
  logic [31:0] active_layout [PLANES];
  logic [3:0]  active_crop [PLANES];
  logic [22:0] active_position [PLANES];
  logic [22:0] active_size [PLANES];
  logic [23:0] active_key_min [PLANES];
  logic [23:0] active_key_max [PLANES];
  logic        active_clk;

  // Access engine
  logic        access_first;
  logic        access_second;
  logic        access_write;
  logic [9:0]  access_addr;
  logic [31:0] access_data;
  logic        access_tag;
  logic        is_ctrl;
  logic        is_status;
  logic        is_frame_size;
  logic        is_background;
  logic        is_zorder;
  logic        is_plane;
  logic        is_pending;
  logic [1:0]  access_plane;
  logic [3:0]  access_offset;
  logic        load_frame_size;
  logic        load_background;
  logic        load_zorder;
  logic [PLANE_REGISTERS-1:0] load_plane [PLANES];
  logic        arm;
  logic        reject;
  logic [31:0] read_value;
  logic [31:0] status_word;
  logic [31:0] plane_word;

  // Frame control
  logic        armed;
  logic        frame_busy;
  logic        copy;
  logic [15:0] frame_count;

  // Take one request at a time from the crossing
  assign request_read = request_not_empty && access_rst_n && !access_first && !access_second;

  always_ff @(posedge clk) begin
    if (!access_rst_n || !rst_n) begin
      access_first <= 1'b0;
      access_second <= 1'b0;
    end else begin
      access_first <= request_read;
      access_second <= access_first;
    end
  end

  always_ff @(posedge clk) begin
    if (request_read) begin
      {access_write, access_addr, access_data, access_tag} <= request_data;
    end
  end

  // Decode the word address
  assign is_ctrl = access_addr == ADDR_CTRL;
  assign is_status = access_addr == ADDR_STATUS;
  assign is_frame_size = access_addr == ADDR_FRAME_SIZE;
  assign is_background = access_addr == ADDR_BG_COLOR;
  assign is_zorder = access_addr == ADDR_ZORDER;
  assign is_plane = (access_addr[9:6] == 4'd1) && (access_addr[3:0] < 4'(PLANE_REGISTERS));
  assign is_pending = is_plane || is_frame_size || is_background || is_zorder;
  assign access_plane = access_addr[5:4];
  assign access_offset = access_addr[3:0];

  // Register the loads, the arm and the rejection while armed
  always_ff @(posedge clk) begin
    if (!access_rst_n || !rst_n) begin
      load_frame_size <= 1'b0;
      load_background <= 1'b0;
      load_zorder <= 1'b0;
      arm <= 1'b0;
      for (int p = 0; p < PLANES; p++) begin
        load_plane[p] <= '0;
      end
    end else begin
      load_frame_size <= access_first && access_write && !armed && is_frame_size;
      load_background <= access_first && access_write && !armed && is_background;
      load_zorder <= access_first && access_write && !armed && is_zorder;
      arm <= access_first && access_write && !armed && is_ctrl && access_data[0];
      for (int p = 0; p < PLANES; p++) begin
        for (int r = 0; r < PLANE_REGISTERS; r++) begin
          load_plane[p][r] <= access_first && access_write && !armed && is_plane
                           && (access_plane == 2'(p)) && (access_offset == 4'(r));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access_first) begin
      reject <= access_write && armed && (is_pending || is_ctrl);
    end
  end

  // Select the read value
  assign status_word = {frame_count, 14'd0, frame_busy || (|plane_busy), armed};

  always_comb begin
    plane_word = 32'd0;
    for (int r = 0; r < PLANE_REGISTERS; r++) begin
      if (access_offset == 4'(r)) begin
        plane_word = pending_word[access_plane][r];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access_first) begin
      if (is_plane) begin
        read_value <= plane_word;
      end else if (is_status) begin
        read_value <= status_word;
      end else if (is_frame_size) begin
        read_value <= {4'd0, pending_frame_size[22:11], 5'd0, pending_frame_size[10:0]};
      end else if (is_background) begin
        read_value <= {8'd0, pending_background};
      end else if (is_zorder) begin
        read_value <= {24'd0, pending_zorder};
      end else begin
        read_value <= 32'd0;
      end
    end
  end

  // Respond in the second cycle
  assign response_valid = access_second;
  assign response_data = read_value;
  assign response_error = reject;
  assign response_tag = access_tag;

  // Keep the pending set
  gated_register #(.WIDTH(23), .RESET_VALUE({FRAME_SIZE_RESET[27:16], FRAME_SIZE_RESET[10:0]})) u_pending_frame_size (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .load        (load_frame_size),
    .d           ({access_data[27:16], access_data[10:0]}),
    .q           (pending_frame_size)
  );

  gated_register #(.WIDTH(24)) u_pending_background (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .load        (load_background),
    .d           (access_data[23:0]),
    .q           (pending_background)
  );

  gated_register #(.WIDTH(8), .RESET_VALUE(ZORDER_RESET)) u_pending_zorder (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .load        (load_zorder),
    .d           (access_data[7:0]),
    .q           (pending_zorder)
  );

  for (genvar p = 0; p < PLANES; p++) begin : g_pending
    gated_register #(.WIDTH(2)) u_ctrl (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .load        (load_plane[p][PLANE_CTRL]),
      .d           (access_data[1:0]),
      .q           (pending_ctrl[p])
    );

    gated_register #(.WIDTH(27)) u_header_low (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .load        (load_plane[p][PLANE_HDR_BASE_LO]),
      .d           (access_data[31:5]),
      .q           (pending_header_low[p])
    );

    gated_register #(.WIDTH(8)) u_header_high (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .load        (load_plane[p][PLANE_HDR_BASE_HI]),
      .d           (access_data[7:0]),
      .q           (pending_header_high[p])
    );

    gated_register #(.WIDTH(24)) u_payload_low (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .load        (load_plane[p][PLANE_PAY_BASE_LO]),
      .d           (access_data[31:8]),
      .q           (pending_payload_low[p])
    );

    gated_register #(.WIDTH(8)) u_payload_high (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .load        (load_plane[p][PLANE_PAY_BASE_HI]),
      .d           (access_data[7:0]),
      .q           (pending_payload_high[p])
    );

    gated_register #(.WIDTH(32)) u_layout (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .load        (load_plane[p][PLANE_TILE_LAYOUT]),
      .d           (access_data),
      .q           (pending_layout[p])
    );

    gated_register #(.WIDTH(4)) u_crop (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .load        (load_plane[p][PLANE_CROP]),
      .d           (access_data[3:0]),
      .q           (pending_crop[p])
    );

    gated_register #(.WIDTH(23)) u_position (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .load        (load_plane[p][PLANE_WIN_POS]),
      .d           ({access_data[27:16], access_data[10:0]}),
      .q           (pending_position[p])
    );

    gated_register #(.WIDTH(23)) u_size (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .load        (load_plane[p][PLANE_WIN_SIZE]),
      .d           ({access_data[27:16], access_data[10:0]}),
      .q           (pending_size[p])
    );

    gated_register #(.WIDTH(24)) u_key_min (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .load        (load_plane[p][PLANE_KEY_MIN]),
      .d           (access_data[23:0]),
      .q           (pending_key_min[p])
    );

    gated_register #(.WIDTH(24)) u_key_max (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .load        (load_plane[p][PLANE_KEY_MAX]),
      .d           (access_data[23:0]),
      .q           (pending_key_max[p])
    );

    // Format the pending words for reads
    assign pending_word[p][PLANE_CTRL] = {30'd0, pending_ctrl[p]};
    assign pending_word[p][PLANE_HDR_BASE_LO] = {pending_header_low[p], 5'd0};
    assign pending_word[p][PLANE_HDR_BASE_HI] = {24'd0, pending_header_high[p]};
    assign pending_word[p][PLANE_PAY_BASE_LO] = {pending_payload_low[p], 8'd0};
    assign pending_word[p][PLANE_PAY_BASE_HI] = {24'd0, pending_payload_high[p]};
    assign pending_word[p][PLANE_TILE_LAYOUT] = pending_layout[p];
    assign pending_word[p][PLANE_CROP] = {28'd0, pending_crop[p]};
    assign pending_word[p][PLANE_WIN_POS] = {4'd0, pending_position[p][22:11], 5'd0, pending_position[p][10:0]};
    assign pending_word[p][PLANE_WIN_SIZE] = {4'd0, pending_size[p][22:11], 5'd0, pending_size[p][10:0]};
    assign pending_word[p][PLANE_KEY_MIN] = {8'd0, pending_key_min[p]};
    assign pending_word[p][PLANE_KEY_MAX] = {8'd0, pending_key_max[p]};
  end

  // Arm on START and copy the pending set when no frame is in progress or as the running one ends
  assign copy = armed && (!frame_busy || frame_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      frame_busy <= 1'b0;
      frame_count <= 16'd0;
      stream_start <= 1'b0;
    end else begin
      if (copy) begin
        armed <= 1'b0;
      end else if (arm) begin
        armed <= 1'b1;
      end
      if (copy) begin
        frame_busy <= 1'b1;
      end else if (frame_done) begin
        frame_busy <= 1'b0;
      end
      if (frame_done) begin
        frame_count <= frame_count + 16'd1;
      end
      stream_start <= copy;
    end
  end

  // Tell the pipe gate that a frame is armed or in progress
  assign frame_active = armed || frame_busy;

  // Load the whole active set through one clock gate
  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (copy || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      active_frame_size <= {FRAME_SIZE_RESET[27:16], FRAME_SIZE_RESET[10:0]};
      active_background <= 24'd0;
      active_zorder <= ZORDER_RESET;
      for (int p = 0; p < PLANES; p++) begin
        active_ctrl[p] <= 2'd0;
        active_header_low[p] <= 27'd0;
        active_header_high[p] <= 8'd0;
        active_payload_low[p] <= 24'd0;
        active_payload_high[p] <= 8'd0;
        active_layout[p] <= 32'd0;
        active_crop[p] <= 4'd0;
        active_position[p] <= 23'd0;
        active_size[p] <= 23'd0;
        active_key_min[p] <= 24'd0;
        active_key_max[p] <= 24'd0;
      end
    end else if (copy) begin
      active_frame_size <= pending_frame_size;
      active_background <= pending_background;
      active_zorder <= pending_zorder;
      for (int p = 0; p < PLANES; p++) begin
        active_ctrl[p] <= pending_ctrl[p];
        active_header_low[p] <= pending_header_low[p];
        active_header_high[p] <= pending_header_high[p];
        active_payload_low[p] <= pending_payload_low[p];
        active_payload_high[p] <= pending_payload_high[p];
        active_layout[p] <= pending_layout[p];
        active_crop[p] <= pending_crop[p];
        active_position[p] <= pending_position[p];
        active_size[p] <= pending_size[p];
        active_key_min[p] <= pending_key_min[p];
        active_key_max[p] <= pending_key_max[p];
      end
    end
  end

  // Format the partition configuration words
  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      active_word[p][0] = {31'd0, active_ctrl[p][0]};
      active_word[p][1] = {active_header_low[p], 5'd0};
      active_word[p][2] = {24'd0, active_header_high[p]};
      active_word[p][3] = {active_payload_low[p], 8'd0};
      active_word[p][4] = {24'd0, active_payload_high[p]};
      active_word[p][5] = active_layout[p];
      active_word[p][6] = {28'd0, active_crop[p]};
      active_word[p][7] = {4'd0, active_position[p][22:11], 5'd0, active_position[p][10:0]};
      active_word[p][8] = {4'd0, active_size[p][22:11], 5'd0, active_size[p][10:0]};
      active_word[p][CFG_FRAME_SIZE] = {4'd0, active_frame_size[22:11], 5'd0, active_frame_size[10:0]};
      key_enable[p] = active_ctrl[p][1];
      key_min[p] = active_key_min[p];
      key_max[p] = active_key_max[p];
    end
  end

  assign background = active_background;
  assign zorder = active_zorder;
  assign frame_height = active_frame_size[22:11];

endmodule
