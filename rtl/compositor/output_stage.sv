// Pixel output stage

module output_stage
  import compositor_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,

  // Frame control
  input  logic        frame_start,
  input  logic [11:0] frame_height,
  output logic        frame_done,

  // Composited pixels
  input  logic        blend_valid,
  input  logic        blend_sof,
  input  logic        blend_eol,
  input  logic [23:0] blend_color,
  output logic        output_credit,

  // Pixel stream
  output logic        pix_valid,
  input  logic        pix_ready,
  output logic [23:0] pix_data,
  output logic        pix_sof,
  output logic        pix_eol
);

  localparam int POINTER_BITS = $clog2(OUTPUT_DEPTH);

  logic [25:0]             entry [OUTPUT_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    stored;
  logic                    transfer;
  logic                    output_free;
  logic                    push;
  logic                    pop;
  logic [11:0]             line_count;

  assign stored = count != '0;
  assign transfer = pix_valid && pix_ready;
  assign output_free = !pix_valid || pix_ready;
  assign pop = output_free && stored;
  assign push = blend_valid;

  // Queue every pixel, so that pix_ready only reaches the read side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= {blend_eol, blend_sof, blend_color};
    end
  end

  // Load the output register from the FIFO
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      pix_valid <= 1'b0;
      pix_sof <= 1'b0;
      pix_eol <= 1'b0;
    end else if (pop) begin
      pix_valid <= 1'b1;
      pix_sof <= entry[read_pointer][24];
      pix_eol <= entry[read_pointer][25];
    end else if (output_free) begin
      pix_valid <= 1'b0;
      pix_sof <= 1'b0;
      pix_eol <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      pix_data <= entry[read_pointer][23:0];
    end
  end

  // Return an admission credit for each pixel sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_credit <= 1'b0;
    end else begin
      output_credit <= transfer;
    end
  end

  // Count lines sent to find the end of the frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_count <= 12'd0;
      frame_done <= 1'b0;
    end else begin
      frame_done <= 1'b0;
      if (frame_start) begin
        line_count <= 12'd0;
      end else if (transfer && pix_eol) begin
        if (line_count + 12'd1 == frame_height) begin
          line_count <= 12'd0;
          frame_done <= 1'b1;
        end else begin
          line_count <= line_count + 12'd1;
        end
      end
    end
  end

endmodule
