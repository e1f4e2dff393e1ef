// Compositor testbench signals shared with the test sequences

`timescale 1ns/1ps

interface compositor_tb_bus;
  logic        clk;
  logic        pclk;
  logic        rst_n;
  logic        presetn;
  logic        test_mode;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;
endinterface
