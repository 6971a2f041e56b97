`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int WINDOW = 64;
  localparam int MARGIN = 128;
  localparam int MAX_CYCLES = 4096;

  // clocks
  logic scan_clk = 1'b0;
  logic clk_core = 1'b0;
  logic clk_mem  = 1'b0;
  logic hclk     = 1'b0;
  bit   functional_clocks_run = 1'b0;

  always #20.0 scan_clk = !scan_clk;

  initial begin
    #1.1;
    forever #4.1665 clk_core = functional_clocks_run ? !clk_core : 1'b0;
  end

  initial begin
    #2.7;
    forever #5.0 clk_mem = functional_clocks_run ? !clk_mem : 1'b0;
  end

  initial begin
    #4.3;
    forever #8.333 hclk = functional_clocks_run ? !hclk : 1'b0;
  end

  // design
  logic [7:0]  scan_in = 'x;
  wire  [7:0]  scan_out;
  wire         in_tready, in_clk_en, out_tvalid, out_tuser, out_tlast, out_block_ready, out_clk_en;
  wire  [31:0] out_tdata;
  wire         phy_cs_n, phy_ras_n, phy_cas_n, phy_we_n, phy_cke, phy_wdata_oe, phy_clk_en;
  wire  [1:0]  phy_ba;
  wire  [12:0] phy_addr;
  wire  [71:0] phy_wdata;
  wire         ahb_hreadyout, ahb_hresp, ahb_irq;
  wire  [31:0] ahb_hrdata;

  uvite_ctc dut (
    .clk_core        (clk_core),
    .clk_mem         (clk_mem),
    .hclk            (hclk),
    .scan_clk        (scan_clk),
    .rst_core_n      (1'b1),
    .rst_mem_n       (1'b1),
    .hresetn         (1'b1),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .in_tvalid       (1'b0),
    .in_tready       (in_tready),
    .in_tdata        (32'h0),
    .in_tuser        (1'b0),
    .in_clk_en       (in_clk_en),
    .out_tvalid      (out_tvalid),
    .out_tready      (1'b0),
    .out_tdata       (out_tdata),
    .out_tuser       (out_tuser),
    .out_tlast       (out_tlast),
    .out_block_start (1'b0),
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
    .phy_rdata       (72'h0),
    .phy_clk_en      (phy_clk_en),
    .ahb_hsel        (1'b0),
    .ahb_haddr       (12'h0),
    .ahb_htrans      (2'b00),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'b010),
    .ahb_hwdata      (32'h0),
    .ahb_hready      (1'b1),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .ahb_irq         (ahb_irq)
  );

  // shift records
  int   expected [CHAINS];
  int   cycles;
  int   failures = 0;
  logic shifted_in  [CHAINS][MAX_CYCLES];
  logic shifted_out [CHAINS][MAX_CYCLES];
  logic [30:0] stream [CHAINS];

  function automatic bit follows(int into, int from, int delay);
    for (int t = delay; t < cycles; t++) begin
      if (shifted_out[into][t] !== shifted_in[from][t - delay] || $isunknown(shifted_out[into][t])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int delay_seen(int into, int from);
    for (int delay = 1; delay <= cycles - WINDOW; delay++) begin
      if (follows(into, from, delay)) begin
        return delay;
      end
    end
    return -1;
  endfunction

  // The stream of every chain and phase comes from its own seed, so an output
  // that follows another chain's input is told apart.
  task automatic shift(string phase, int seed_base);
    for (int chain = 0; chain < CHAINS; chain++) begin
      stream[chain] = 31'h2545_f491 ^ (31'(seed_base + chain) * 31'h0131_9ad7);
      if (stream[chain] == '0) begin
        stream[chain] = 31'h1;
      end
    end
    for (int t = 0; t < cycles; t++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        shifted_out[chain][t] = scan_out[chain];
        stream[chain] = {stream[chain][29:0], stream[chain][30] ^ stream[chain][27]};
        shifted_in[chain][t] = stream[chain][0];
        scan_in[chain] = stream[chain][0];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int seen;
      int known;
      seen = delay_seen(chain, chain);
      known = cycles;
      while (known > 0 && !$isunknown(shifted_out[chain][known - 1])) begin
        known--;
      end
      $display("scan_shift_tb: %s chain %0d: list %0d flops, seen %0d, known from cycle %0d of %0d",
               phase, chain, expected[chain], seen, known, cycles);
      if (phase == "still" && known != expected[chain]) begin
        failures++;
      end
      if (seen != expected[chain]) begin
        failures++;
        for (int other = 0; other < CHAINS; other++) begin
          int crossed;
          if (other == chain) begin
            continue;
          end
          crossed = delay_seen(chain, other);
          if (crossed > 0) begin
            $display("scan_shift_tb: %s chain %0d: scan_out[%0d] follows scan_in[%0d] by %0d cycles",
                     phase, chain, chain, other, crossed);
          end
        end
      end
    end
  endtask

  initial begin
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain])) begin
        $fatal(1, "scan_shift_tb: no +length%0d", chain);
      end
      if (expected[chain] > longest) begin
        longest = expected[chain];
      end
    end
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan_shift_tb: %0d cycles are more than the %0d recorded", cycles, MAX_CYCLES);
    end
    $display("scan_shift_tb: %0d shift cycles in each phase", cycles);

    // The functional clocks are held low first, so a register that does not
    // take scan_clk stops its chain, then they run to show the test muxes
    // keep them away.
    shift("still", 0);
    functional_clocks_run = 1'b1;
    shift("running", 100);

    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d results differ from the chain list", failures);
      $error("scan_shift_tb: failed");
    end
    $finish;
  end

endmodule
