// Line reader with window, crop and transparent fill

module line_reader (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              frame_go,
  input  logic              plane_empty,
  input  logic [10:0]       frame_last_x,
  input  logic [11:0]       frame_last_y,
  input  logic [10:0]       window_x0,
  input  logic [10:0]       window_x_end,
  input  logic [11:0]       window_y0,
  input  logic [11:0]       window_y_end,
  input  logic [1:0]        crop_lane,
  input  logic [1:0]        buffer_full,
  input  logic              credit_ok,
  output logic              issue,
  output logic              read_request,
  output logic [2:0]        read_bank,
  output logic [7:0]        read_address,
  output logic              row_release,
  output logic              row_release_buffer,
  input  logic [7:0][127:0] bank_read_data,
  input  logic              overflow_write,
  input  logic [2:0]        overflow_bank,
  input  logic [95:0]       overflow_data,
  output logic              pixel_valid,
  output logic [31:0]       pixel_data,
  output logic              pixel_eol,
  output logic              pixel_last
);

  // Track the raster position
  logic        run;
  logic [10:0] x;
  logic [11:0] y;
  logic        in_y;
  logic [1:0]  line;
  logic        parity;
  logic        in_x;
  logic [1:0]  lane;
  logic [8:0]  word_address;

  logic        x_last;
  logic        y_last;
  logic [10:0] x_next;
  logic [11:0] y_next;
  logic        pixel_in;
  logic        read;
  logic        row_last_line;

  assign x_last = x == frame_last_x;
  assign y_last = y == frame_last_y;
  assign x_next = x + 11'd1;
  assign y_next = y + 12'd1;
  assign pixel_in = in_x && in_y;
  assign row_last_line = line == 2'd3 || y_next == window_y_end;

  // Issue a pixel per credit once the line's tile row is complete
  // Every shown pixel reads its bank word again, so that no pixel leaves more than the latency budget after
  // its own bank read. Holding a word for four pixels would put the fourth 21 cycles after the read.
  assign issue = run && credit_ok && (!in_y || buffer_full[parity]);
  assign read = issue && pixel_in;
  assign read_request = read && !word_address[8];
  assign read_bank = {parity, line};
  assign read_address = word_address[7:0];
  assign row_release = issue && x_last && in_y && row_last_line;
  assign row_release_buffer = parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
      x <= 11'd0;
      y <= 12'd0;
      in_y <= 1'b0;
      line <= 2'd0;
      parity <= 1'b0;
      in_x <= 1'b0;
      lane <= 2'd0;
      word_address <= 9'd0;
    end else if (frame_go) begin
      run <= 1'b1;
      x <= 11'd0;
      y <= 12'd0;
      in_y <= !plane_empty && window_y0 == 12'd0;
      line <= 2'd0;
      parity <= 1'b0;
      in_x <= window_x0 == 11'd0;
      lane <= crop_lane;
      word_address <= 9'd0;
    end else if (issue) begin
      if (x_last) begin
        x <= 11'd0;
        y <= y_next;
        if (y_last) begin
          run <= 1'b0;
        end
        in_y <= !plane_empty && (y_next == window_y0 || (in_y && y_next != window_y_end));
        line <= in_y ? (line + 2'd1) : 2'd0;
        parity <= in_y ? (parity ^ (line == 2'd3)) : 1'b0;
        in_x <= window_x0 == 11'd0;
        lane <= crop_lane;
        word_address <= 9'd0;
        end else begin
        x <= x_next;
        in_x <= x_next == window_x0 || (in_x && x_next != window_x_end);
        if (x_next == window_x0) begin
          lane <= crop_lane;
          word_address <= 9'd0;
            end else if (in_x) begin
          lane <= lane + 2'd1;
          word_address <= word_address + {8'd0, lane == 2'd3};
        end
      end
    end
  end

  // Keep the 257th shown word of each bank
  logic [95:0] overflow_word [8];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (overflow_write && overflow_bank == 3'(k)) begin
        overflow_word[k] <= overflow_data;
      end
    end
  end

  // Carry the pixel tags through the read
  logic       stage1_valid;
  logic       stage1_bank_read;
  logic       stage1_overflow_read;
  logic       stage2_valid;
  logic       stage2_bank_read;
  logic       stage2_overflow_read;
  logic       stage3_valid;
  logic [2:0] stage1_bank;
  logic [2:0] stage2_bank;
  logic [1:0] stage1_lane;
  logic [1:0] stage2_lane;
  logic [1:0] stage3_lane;
  logic       stage1_shown;
  logic       stage2_shown;
  logic       stage3_shown;
  logic       stage1_eol;
  logic       stage2_eol;
  logic       stage3_eol;
  logic       stage1_last;
  logic       stage2_last;
  logic       stage3_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_bank_read <= 1'b0;
      stage1_overflow_read <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_bank_read <= 1'b0;
      stage2_overflow_read <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= issue;
      stage1_bank_read <= read_request;
      stage1_overflow_read <= read && word_address[8];
      stage2_valid <= stage1_valid;
      stage2_bank_read <= stage1_bank_read;
      stage2_overflow_read <= stage1_overflow_read;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_bank <= read_bank;
    stage1_lane <= lane;
    stage1_shown <= pixel_in;
    stage1_eol <= x_last;
    stage1_last <= x_last && y_last;
    stage2_bank <= stage1_bank;
    stage2_lane <= stage1_lane;
    stage2_shown <= stage1_shown;
    stage2_eol <= stage1_eol;
    stage2_last <= stage1_last;
    stage3_lane <= stage2_lane;
    stage3_shown <= stage2_shown;
    stage3_eol <= stage2_eol;
    stage3_last <= stage2_last;
  end

  // Capture the word read from a bank or an overflow register
  logic [127:0] word;

  always_ff @(posedge clk) begin
    if (stage2_bank_read) begin
      word <= bank_read_data[stage2_bank];
    end else if (stage2_overflow_read) begin
      word <= {32'd0, overflow_word[stage2_bank]};
    end
  end

  // Select the lane, zero outside the window
  assign pixel_valid = stage3_valid;
  assign pixel_data = (stage3_valid && stage3_shown) ? word[32*stage3_lane +: 32] : 32'd0;
  assign pixel_eol = stage3_valid && stage3_eol;
  assign pixel_last = stage3_valid && stage3_last;

endmodule
