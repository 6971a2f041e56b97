`timescale 1ns/1ps

module uvite_ctc_tb;
  import uvite_ctc_tb_pkg::*;

  localparam real MEM_PERIOD = 10.0;
  localparam real HCLK_PERIOD = 16.666;
  localparam real SCAN_PERIOD = 40.0;
  localparam real DATAPATH_RESET_NS = 200.0;
  localparam real AHB_RESET_NS = 50.0;

  // clocks
  real core_period = 8.333;
  logic clk_core = 0;
  logic clk_mem = 0;
  logic hclk = 0;
  logic scan_clk = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.333;
    #0.7;
    forever #(core_period / 2) clk_core = ~clk_core;
  end

  initial begin
    #2.3;
    forever #(MEM_PERIOD / 2) clk_mem = ~clk_mem;
  end

  initial begin
    #4.1;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // scan clock and scan inputs toggle in every run; with test_mode low they must have no effect
  initial begin
    #1.1;
    forever #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;
  end

  logic rst_core_n;
  logic rst_mem_n;
  logic hresetn;

  // The design's assertions hold only once reset has acted, so they stay off until the resets first fall.
  initial $assertoff;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  always @(posedge scan_clk)
    scan_in <= 8'($urandom);

  // ports
  logic        in_tvalid;
  logic        in_tready;
  logic [31:0] in_tdata;
  logic        in_tuser;
  logic        in_clk_en;
  logic        out_tvalid;
  logic        out_tready;
  logic [31:0] out_tdata;
  logic        out_tuser;
  logic        out_tlast;
  logic        out_block_start;
  logic        out_block_ready;
  logic        out_clk_en;
  logic        phy_cs_n;
  logic        phy_ras_n;
  logic        phy_cas_n;
  logic        phy_we_n;
  logic        phy_cke;
  logic [1:0]  phy_ba;
  logic [12:0] phy_addr;
  logic [71:0] phy_wdata;
  logic        phy_wdata_oe;
  logic [71:0] phy_rdata;
  logic        phy_clk_en;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        ahb_irq;

  assign ahb_hready = ahb_hreadyout;

  uvite_ctc dut (
    .clk_core        (clk_core),
    .clk_mem         (clk_mem),
    .hclk            (hclk),
    .scan_clk        (scan_clk),
    .rst_core_n      (rst_core_n),
    .rst_mem_n       (rst_mem_n),
    .hresetn         (hresetn),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .in_tvalid       (in_tvalid),
    .in_tready       (in_tready),
    .in_tdata        (in_tdata),
    .in_tuser        (in_tuser),
    .in_clk_en       (in_clk_en),
    .out_tvalid      (out_tvalid),
    .out_tready      (out_tready),
    .out_tdata       (out_tdata),
    .out_tuser       (out_tuser),
    .out_tlast       (out_tlast),
    .out_block_start (out_block_start),
    .out_block_ready (out_block_ready),
    .out_clk_en      (out_clk_en),
    .phy_cs_n        (phy_cs_n),
    .phy_ras_n       (phy_ras_n),
    .phy_cas_n       (phy_cas_n),
    .phy_we_n        (phy_we_n),
    .phy_cke         (phy_cke),
    .phy_ba          (phy_ba),
    .phy_addr        (phy_addr),
    .phy_wdata       (phy_wdata),
    .phy_wdata_oe    (phy_wdata_oe),
    .phy_rdata       (phy_rdata),
    .phy_clk_en      (phy_clk_en),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .ahb_irq         (ahb_irq)
  );

  // bench components
  ahb_master ahb (
    .hclk    (hclk),
    .hresetn (hresetn),
    .hsel    (ahb_hsel),
    .haddr   (ahb_haddr),
    .htrans  (ahb_htrans),
    .hwrite  (ahb_hwrite),
    .hsize   (ahb_hsize),
    .hwdata  (ahb_hwdata),
    .hready  (ahb_hreadyout),
    .hrdata  (ahb_hrdata),
    .hresp   (ahb_hresp)
  );

  sdram_model memory (
    .clk      (clk_mem),
    .clk_en   (phy_clk_en),
    .cke      (phy_cke),
    .cs_n     (phy_cs_n),
    .ras_n    (phy_ras_n),
    .cas_n    (phy_cas_n),
    .we_n     (phy_we_n),
    .ba       (phy_ba),
    .addr     (phy_addr),
    .wdata    (phy_wdata),
    .wdata_oe (phy_wdata_oe),
    .rdata    (phy_rdata)
  );

  west_source source (
    .clk    (clk_core),
    .clk_en (in_clk_en),
    .tready (in_tready),
    .tvalid (in_tvalid),
    .tdata  (in_tdata),
    .tuser  (in_tuser)
  );

  east_sink sink (
    .clk         (clk_core),
    .clk_en      (out_clk_en),
    .tvalid      (out_tvalid),
    .tready      (out_tready),
    .tdata       (out_tdata),
    .tuser       (out_tuser),
    .tlast       (out_tlast),
    .block_start (out_block_start),
    .block_ready (out_block_ready)
  );

  scoreboard board (
    .clk        (clk_core),
    .in_clk_en  (in_clk_en),
    .in_tvalid  (in_tvalid),
    .in_tready  (in_tready),
    .in_tdata   (in_tdata),
    .in_tuser   (in_tuser),
    .out_clk_en (out_clk_en),
    .out_tvalid (out_tvalid),
    .out_tready (out_tready),
    .out_tdata  (out_tdata),
    .out_tuser  (out_tuser),
    .out_tlast  (out_tlast)
  );

  `include "uvite_ctc_tb_checks.svh"
  `include "uvite_ctc_tb_steps.svh"
  `include "uvite_ctc_tb_tests.svh"

endmodule
