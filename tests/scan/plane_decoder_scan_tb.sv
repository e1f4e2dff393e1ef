// Plane decoder scan shift bench

`timescale 1ns/1ps

module plane_decoder_scan_tb;

  logic         clk = 1'b0;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;
  logic         feed_credit;
  logic         pix_eol;
  logic         pix_valid;
  logic         req_valid;
  logic         stat_busy;
  logic [31:0]  pix_data;
  logic [34:0]  req_addr;
  logic [3:0]   req_len;
  logic [1:0]   stat_error;

  // Shift at 100 MHz
  always #5 clk = ~clk;

  plane_decoder dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .cfg_valid   (1'b0),
    .cfg_addr    (4'd0),
    .cfg_data    (32'd0),
    .frame_start (1'b0),
    .req_valid   (req_valid),
    .req_addr    (req_addr),
    .req_len     (req_len),
    .req_credit  (1'b0),
    .feed_valid  (1'b0),
    .feed_data   (128'd0),
    .feed_last   (1'b0),
    .feed_credit (feed_credit),
    .pix_valid   (pix_valid),
    .pix_data    (pix_data),
    .pix_eol     (pix_eol),
    .pix_credit  (1'b0),
    .stat_busy   (stat_busy),
    .stat_error  (stat_error)
  );

  scan_chain_checker #(.CHAINS(4)) u_checker (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
