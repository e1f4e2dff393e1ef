// Credit-driven pixel output

module pixel_output
  import plane_decoder_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        issue,
  output logic        credit_ok,
  input  logic        pixel_valid,
  input  logic [31:0] pixel_data,
  input  logic        pixel_eol,
  input  logic        pixel_last,
  output logic        frame_done,
  input  logic        pix_credit,
  output logic        pix_valid,
  output logic [31:0] pix_data,
  output logic        pix_eol
);

  // Count the pixel credits
  logic                       credit_q;
  logic [PIX_CREDIT_BITS-1:0] credits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
      credits <= PIX_CREDIT_BITS'(PIX_CREDITS);
    end else begin
      credit_q <= pix_credit;
      credits <= credits - PIX_CREDIT_BITS'(issue) + PIX_CREDIT_BITS'(credit_q);
    end
  end

  assign credit_ok = credits != '0;

  // Register the pixel port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
      pix_eol <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      pix_valid <= pixel_valid;
      pix_eol <= pixel_eol;
      frame_done <= pixel_last;
    end
  end

  always_ff @(posedge clk) begin
    pix_data <= pixel_data;
  end

endmodule
