// Compositor four-state reset bench

`timescale 1ns/1ps

module compositor_xprop_tb;

  localparam real CLK_PERIOD_NS = 0.909;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam int RESET_PCLK_CYCLES = 20;
  localparam int CHECK_CLK_CYCLES = 400;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;

  logic         m_axi_arvalid;
  logic         m_axi_arready = 1'b0;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [1:0]   m_axi_arid;
  logic         m_axi_rvalid = 1'b0;
  logic         m_axi_rready;
  logic [255:0] m_axi_rdata = '0;
  logic [1:0]   m_axi_rid = '0;
  logic [1:0]   m_axi_rresp = '0;
  logic         m_axi_rlast = 1'b0;

  logic         pix_valid;
  logic         pix_ready = 1'b0;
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

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [5:0]   scan_in = '0;
  logic [5:0]   scan_out;

  int unsigned  unknown_count = 0;

  compositor dut (.*);

  // Run both clocks
  always #(CLK_PERIOD_NS / 2.0) clk = !clk;
  always #(PCLK_PERIOD_NS / 2.0) pclk = !pclk;

  // Report a control output that holds an unknown bit
  task automatic check_known(input string name, input logic [5:0] value, input int width, input int cycle);
    logic [5:0] mask;
    mask = 6'((1 << width) - 1);
    if ($isunknown(value & mask)) begin
      unknown_count++;
      if (unknown_count <= 20) begin
        $error("xprop: %s is unknown (%b) at clk cycle %0d after reset", name, value & mask, cycle);
      end
    end
  endtask

  // Hold both resets, release them and watch the control outputs
  // pix_ready and m_axi_arready stay low, so nothing drains an output register that reset missed.
  initial begin
    $display("xprop: holding rst_n and presetn low for %0d pclk cycles", RESET_PCLK_CYCLES);
    repeat (RESET_PCLK_CYCLES) @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    $display("xprop: resets released at %0.1f ns, checking %0d clk cycles", $realtime, CHECK_CLK_CYCLES);

    for (int cycle = 0; cycle < CHECK_CLK_CYCLES; cycle++) begin
      @(posedge clk);
      #(CLK_PERIOD_NS / 4.0);
      check_known("m_axi_arvalid", 6'(m_axi_arvalid), 1, cycle);
      check_known("m_axi_rready", 6'(m_axi_rready), 1, cycle);
      check_known("pix_valid", 6'(pix_valid), 1, cycle);
      check_known("pix_sof", 6'(pix_sof), 1, cycle);
      check_known("pix_eol", 6'(pix_eol), 1, cycle);
      check_known("apb_pready", 6'(apb_pready), 1, cycle);
      check_known("apb_pslverr", 6'(apb_pslverr), 1, cycle);
      check_known("apb_irq", 6'(apb_irq), 1, cycle);
      check_known("scan_out", scan_out, 6, cycle);
      if (cycle % 100 == 99) begin
        $display("xprop: %0d cycles checked, %0d unknown samples", cycle + 1, unknown_count);
      end
    end

    if (unknown_count == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL: %0d unknown samples of control outputs", unknown_count);
    end
    $finish;
  end

endmodule
