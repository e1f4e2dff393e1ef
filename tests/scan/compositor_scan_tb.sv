// Compositor scan shift bench

`timescale 1ns/1ps

module compositor_scan_tb;

  logic         clk = 1'b0;
  logic [5:0]   scan_in;
  logic [5:0]   scan_out;
  logic         m_axi_arvalid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [1:0]   m_axi_arid;
  logic         m_axi_rready;
  logic         pix_valid;
  logic [23:0]  pix_data;
  logic         pix_sof;
  logic         pix_eol;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;

  // Shift both clocks at 100 MHz
  always #5 clk = ~clk;

  compositor dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .pclk          (clk),
    .presetn       (1'b1),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (1'b0),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arid    (m_axi_arid),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (256'd0),
    .m_axi_rid     (2'd0),
    .m_axi_rresp   (2'd0),
    .m_axi_rlast   (1'b0),
    .pix_valid     (pix_valid),
    .pix_ready     (1'b1),
    .pix_data      (pix_data),
    .pix_sof       (pix_sof),
    .pix_eol       (pix_eol),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .apb_irq       (apb_irq),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_chain_checker #(.CHAINS(6)) u_checker (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
