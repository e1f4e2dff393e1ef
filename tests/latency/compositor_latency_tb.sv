// Bank read to output latency bench

`timescale 1ps/1ps

module compositor_latency_tb;

  localparam int WIDTH = 64;
  localparam int HEIGHT = 8;
  localparam int STRIDE = WIDTH / 16;
  localparam int FRAMES = 2;
  localparam int READ_DELAY = 12;
  localparam int LIMIT = 20;
  localparam int TIMEOUT_CYCLES = 40000;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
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
  logic         pix_valid;
  logic         pix_ready;
  logic [23:0]  pix_data;
  logic         pix_sof;
  logic         pix_eol;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;
  logic [5:0]   scan_out;

  always #454 clk = ~clk;
  always #5000 pclk = ~pclk;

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
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (6'd0),
    .scan_out      (scan_out)
  );

  assign pix_ready = 1'b1;

  // Plane memory
  // Plane p keeps its headers at (p + 1) << 32 and its payloads 1 MB above. Every sub-block has width 8,
  // so each pixel is stored raw, with x in R, y in G, the plane in B and an opaque A.
  function automatic logic [39:0] header_base(int plane);
    return 40'(plane + 1) << 32;
  endfunction

  function automatic logic [39:0] payload_base(int plane);
    return header_base(plane) + 40'h10_0000;
  endfunction

  function automatic logic [31:0] pixel_value(int plane, int x, int y);
    return {8'hFF, 8'(plane), 8'(y), 8'(x)};
  endfunction

  function automatic logic [255:0] memory_beat(logic [39:0] address);
    logic [255:0] beat;
    int plane;
    int offset;
    int tile;
    int part;
    int row;
    int column;
    int index;
    beat = '0;
    plane = int'(address[39:32]) - 1;
    offset = int'(address[31:0]);
    if (offset < 32'h10_0000) begin
      beat[143:128] = 16'h8888;
    end else begin
      tile = (offset - 32'h10_0000) / 256;
      part = ((offset - 32'h10_0000) % 256) / 32;
      row = tile / STRIDE;
      column = tile % STRIDE;
      for (int k = 0; k < 8; k++) begin
        index = (part % 2) * 8 + k;
        beat[32*k +: 32] = pixel_value(plane, 16 * column + 4 * (part / 2) + index % 4, 4 * row + index / 4);
      end
    end
    return beat;
  endfunction

  // Answer read bursts in order after a fixed delay
  typedef struct {
    logic [39:0] address;
    int          beats;
    logic [1:0]  id;
    longint      due;
  } burst_t;

  burst_t bursts[$];
  longint cycle = 0;
  int     beat_index = 0;

  assign m_axi_arready = rst_n;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (m_axi_arvalid && m_axi_arready) begin
      bursts.push_back('{m_axi_araddr, int'(m_axi_arlen) + 1, m_axi_arid, cycle + READ_DELAY});
    end
    if (m_axi_rvalid && m_axi_rready) begin
      if (m_axi_rlast) begin
        void'(bursts.pop_front());
        beat_index = 0;
      end else begin
        beat_index = beat_index + 1;
      end
    end
    if (bursts.size() > 0 && bursts[0].due <= cycle) begin
      m_axi_rvalid <= 1'b1;
      m_axi_rdata <= memory_beat(bursts[0].address + 40'(32 * beat_index));
      m_axi_rid <= bursts[0].id;
      m_axi_rresp <= 2'b00;
      m_axi_rlast <= beat_index == bursts[0].beats - 1;
    end else begin
      m_axi_rvalid <= 1'b0;
      m_axi_rlast <= 1'b0;
    end
  end

  // Tag the reads of every plane
  // The probes reach into the line reader, because the bench measures from the read itself. A pixel is read in
  // the cycle in which the reader takes it, which is also the cycle of its own bank address, because the reader
  // reads the bank for every shown pixel. Every window covers the frame, so each pixel is read, and it is keyed by
  // frame, line and column.
  logic [3:0]  read_issue;
  logic [3:0]  frame_go;
  logic [10:0] read_x [4];
  logic [11:0] read_y [4];

  assign read_issue[0] = dut.u_plane0.u_line_reader.issue;
  assign read_issue[1] = dut.u_plane1.u_line_reader.issue;
  assign read_issue[2] = dut.u_plane2.u_line_reader.issue;
  assign read_issue[3] = dut.u_plane3.u_line_reader.issue;
  assign frame_go[0] = dut.u_plane0.u_line_reader.frame_go;
  assign frame_go[1] = dut.u_plane1.u_line_reader.frame_go;
  assign frame_go[2] = dut.u_plane2.u_line_reader.frame_go;
  assign frame_go[3] = dut.u_plane3.u_line_reader.frame_go;
  assign read_x[0] = dut.u_plane0.u_line_reader.x;
  assign read_x[1] = dut.u_plane1.u_line_reader.x;
  assign read_x[2] = dut.u_plane2.u_line_reader.x;
  assign read_x[3] = dut.u_plane3.u_line_reader.x;
  assign read_y[0] = dut.u_plane0.u_line_reader.y;
  assign read_y[1] = dut.u_plane1.u_line_reader.y;
  assign read_y[2] = dut.u_plane2.u_line_reader.y;
  assign read_y[3] = dut.u_plane3.u_line_reader.y;

  longint read_cycle [4][int];
  int     plane_frame [4] = '{-1, -1, -1, -1};

  function automatic int pixel_key(int frame, int x, int y);
    return (frame * 4096 + y) * 2048 + x;
  endfunction

  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (frame_go[p]) begin
        plane_frame[p] = plane_frame[p] + 1;
      end
      if (read_issue[p]) begin
        read_cycle[p][pixel_key(plane_frame[p], int'(read_x[p]), int'(read_y[p]))] = cycle;
      end
    end
  end

  // Time every pixel at the output
  // Two figures are checked against the limit. The pipeline figure runs from the last of a pixel's four reads,
  // which completes its set. The plane figure runs from each plane's own read and is checked after the first
  // line of each frame. On a first line a plane whose tile row is ready early waits in its join FIFO for the
  // others, so that figure is only printed.
  int          output_frame = -1;
  int          output_count = 0;
  int          tagged_pixels = 0;
  int          wrong = 0;
  int          pipeline_worst = 0;
  int          plane_worst = 0;
  int          first_line_worst [4] = '{0, 0, 0, 0};
  int          key;
  int          top_plane;
  int          x;
  int          y;
  int          cycles;
  longint      latest;
  logic [31:0] expected;

  always @(posedge clk) begin
    if (pix_valid && pix_ready) begin
      if (pix_sof) begin
        output_frame = output_frame + 1;
      end
      x = output_count % WIDTH;
      y = (output_count / WIDTH) % HEIGHT;
      top_plane = 3 - (output_frame % 4);
      expected = pixel_value(top_plane, x, y);
      if (pix_data != expected[23:0]) begin
        wrong = wrong + 1;
        if (wrong <= 5) begin
          $display("latency: pixel (%0d, %0d) of frame %0d is %06h, expected %06h", x, y, output_frame,
                   pix_data, expected[23:0]);
        end
      end
      key = pixel_key(output_frame, x, y);
      if (read_cycle[0].exists(key) && read_cycle[1].exists(key) && read_cycle[2].exists(key) && read_cycle[3].exists(key)) begin
        tagged_pixels = tagged_pixels + 1;
        latest = 0;
        for (int p = 0; p < 4; p++) begin
          cycles = int'(cycle - read_cycle[p][key]);
          if (y == 0 && cycles > first_line_worst[p]) first_line_worst[p] = cycles;
          if (y > 0 && cycles > plane_worst) plane_worst = cycles;
          if (read_cycle[p][key] > latest) latest = read_cycle[p][key];
        end
        if (int'(cycle - latest) > pipeline_worst) pipeline_worst = int'(cycle - latest);
      end
      output_count = output_count + 1;
    end
  end

  // Drive one APB write and wait for its completion
  task automatic apb_write(logic [11:0] address, logic [31:0] data, output logic error);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b1;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do @(posedge pclk); while (!apb_pready);
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_paddr <= address;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do @(posedge pclk); while (!apb_pready);
    data = apb_prdata;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // Retry a core register write until the core side accepts it
  task automatic core_write(logic [11:0] address, logic [31:0] data);
    logic error;
    int tries;
    tries = 0;
    do begin
      apb_write(address, data, error);
      tries = tries + 1;
    end while (error && tries < 200);
    if (error) $fatal(1, "latency: register %03h refused the write", address);
  endtask

  // Wait until the pending set may be written again
  task automatic wait_disarmed();
    logic [31:0] status;
    do apb_read(12'h008, status); while (status[0]);
  endtask

  // Configure the planes and run the frames
  initial begin
    logic [11:0] plane_window;
    $display("latency: %0d frames of %0d x %0d raw pixels, read delay %0d cycles", FRAMES, WIDTH, HEIGHT, READ_DELAY);
    repeat (4) @(posedge pclk);
    rst_n <= 1'b1;
    presetn <= 1'b1;
    core_write(12'h014, {4'd0, 12'(HEIGHT), 5'd0, 11'(WIDTH)});
    core_write(12'h018, 32'h0040_2010);
    for (int p = 0; p < 4; p++) begin
      plane_window = 12'h100 + 12'(64 * p);
      core_write(plane_window + 12'h00, 32'd1);
      core_write(plane_window + 12'h04, header_base(p)[31:0]);
      core_write(plane_window + 12'h08, {24'd0, header_base(p)[39:32]});
      core_write(plane_window + 12'h0C, payload_base(p)[31:0]);
      core_write(plane_window + 12'h10, {24'd0, payload_base(p)[39:32]});
      core_write(plane_window + 12'h14, 32'(STRIDE));
      core_write(plane_window + 12'h18, 32'd0);
      core_write(plane_window + 12'h1C, 32'd0);
      core_write(plane_window + 12'h20, {4'd0, 12'(HEIGHT), 5'd0, 11'(WIDTH)});
    end
    for (int frame = 0; frame < FRAMES; frame++) begin
      wait_disarmed();
      // Put plane 3 - frame on the top level, so that each frame shows another plane's pixels
      case (frame % 4)
        0: core_write(12'h01C, 32'hE4);
        1: core_write(12'h01C, 32'h93);
        2: core_write(12'h01C, 32'h4E);
        default: core_write(12'h01C, 32'h39);
      endcase
      core_write(12'h004, 32'd1);
      $display("latency: frame %0d started", frame);
    end
  end

  // Report the figures once every pixel has left
  initial begin
    wait (output_count == FRAMES * WIDTH * HEIGHT || cycle == TIMEOUT_CYCLES);
    repeat (2) @(posedge clk);
    $display("latency: %0d pixels out, %0d tagged by a read in all four planes, %0d wrong", output_count, tagged_pixels, wrong);
    $display("latency: the last of the four reads to output at most %0d cycles", pipeline_worst);
    $display("latency: each plane's own read to output at most %0d cycles after the first line", plane_worst);
    $display("latency: on the first line each plane's own read to output at most %0d %0d %0d %0d cycles",
             first_line_worst[0], first_line_worst[1], first_line_worst[2], first_line_worst[3]);
    $display("FIGURE bank_read_to_output_cycles %0d", pipeline_worst);
    $display("FIGURE plane_read_to_output_cycles %0d", plane_worst);
    if (output_count != FRAMES * WIDTH * HEIGHT) begin
      $error("latency: FAIL: only %0d of %0d pixels left within %0d cycles", output_count, FRAMES * WIDTH * HEIGHT, TIMEOUT_CYCLES);
    end else if (tagged_pixels != output_count || wrong != 0) begin
      $error("latency: FAIL: %0d of %0d pixels tagged, %0d wrong pixels", tagged_pixels, output_count, wrong);
    end else if (pipeline_worst > LIMIT) begin
      $error("latency: FAIL: %0d cycles from the last of the four reads to the output, limit %0d", pipeline_worst, LIMIT);
    end else if (plane_worst > LIMIT) begin
      $error("latency: FAIL: %0d cycles from a plane's own read to the output after the first line, limit %0d",
             plane_worst, LIMIT);
    end else begin
      $display("latency: PASS: %0d and %0d cycles at most, limit %0d", pipeline_worst, plane_worst, LIMIT);
    end
    $finish;
  end

endmodule
