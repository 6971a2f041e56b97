`timescale 1ns/100fs

module ctc_clock_tb;

  localparam real CORE_PERIOD = 8.333;
  localparam real MEM_PERIOD = 10.0;
  localparam real HCLK_PERIOD = 16.666;
  localparam real SCAN_PERIOD = 40.0;
  localparam int SWITCH_LIMIT = 8;
  localparam int MIN_MEASURED = 10;

  logic clk_core = 1'b0;
  logic clk_mem = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic core_src_rst_n = 1'b1;
  logic mem_src_rst_n = 1'b1;
  logic core_rate_lo = 1'b0;
  logic mem_rate_lo = 1'b0;

  logic core_src_clk;
  logic mem_src_clk;
  logic core_clk;
  logic mem_clk;
  logic ahb_clk;
  logic core_slow;
  logic mem_slow;
  logic in_clk_en;
  logic out_clk_en;
  logic phy_clk_en;

  logic core_active = 1'b0;
  logic mem_active = 1'b0;
  int errors = 0;

  ctc_clock dut (
    .clk_core       (clk_core),
    .clk_mem        (clk_mem),
    .hclk           (hclk),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .core_src_rst_n (core_src_rst_n),
    .mem_src_rst_n  (mem_src_rst_n),
    .core_rate_lo   (core_rate_lo),
    .mem_rate_lo    (mem_rate_lo),
    .core_src_clk   (core_src_clk),
    .mem_src_clk    (mem_src_clk),
    .core_clk       (core_clk),
    .mem_clk        (mem_clk),
    .ahb_clk        (ahb_clk),
    .core_slow      (core_slow),
    .mem_slow       (mem_slow),
    .in_clk_en      (in_clk_en),
    .out_clk_en     (out_clk_en),
    .phy_clk_en     (phy_clk_en)
  );

  ctc_clock_monitor #(
    .NAME         ("core"),
    .PAD_PERIOD   (CORE_PERIOD),
    .SWITCH_LIMIT (SWITCH_LIMIT)
  ) u_core_monitor (
    .active     (core_active),
    .pad_clk    (clk_core),
    .domain_clk (core_clk),
    .rate_lo    (core_rate_lo),
    .slow       (core_slow),
    .clk_en_a   (in_clk_en),
    .clk_en_b   (out_clk_en)
  );

  ctc_clock_monitor #(
    .NAME         ("mem"),
    .PAD_PERIOD   (MEM_PERIOD),
    .SWITCH_LIMIT (SWITCH_LIMIT)
  ) u_mem_monitor (
    .active     (mem_active),
    .pad_clk    (clk_mem),
    .domain_clk (mem_clk),
    .rate_lo    (mem_rate_lo),
    .slow       (mem_slow),
    .clk_en_a   (phy_clk_en),
    .clk_en_b   (phy_clk_en)
  );

  // pad clocks with random phases
  function automatic real random_ns(real low, real high);
    return low + (high - low) * ($urandom_range(1000000) / 1000000.0);
  endfunction

  initial begin
    #(random_ns(0.0, CORE_PERIOD));
    forever #(CORE_PERIOD / 2.0) clk_core = !clk_core;
  end

  initial begin
    #(random_ns(0.0, MEM_PERIOD));
    forever #(MEM_PERIOD / 2.0) clk_mem = !clk_mem;
  end

  initial begin
    #(random_ns(0.0, HCLK_PERIOD));
    forever #(HCLK_PERIOD / 2.0) hclk = !hclk;
  end

  initial begin
    #(random_ns(0.0, SCAN_PERIOD));
    forever #(SCAN_PERIOD / 2.0) scan_clk = !scan_clk;
  end

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $realtime, message);
    end
  endtask

  // rate selects at random times: short gaps, then a switch back at every point of a
  // switch, then gaps long enough for every switch to finish
  task automatic switch_rates(ref logic rate_lo, input real slow_period);
    repeat (20) begin
      #(random_ns(0.0, 4.0 * slow_period));
      rate_lo = !rate_lo;
    end
    for (int i = 0; i < 64; i++) begin
      #(random_ns(14.0 * slow_period, 20.0 * slow_period));
      rate_lo = !rate_lo;
      if (i % 32 != 31) begin
        #((i % 32) * slow_period / 8.0 + random_ns(0.0, slow_period / 8.0));
        rate_lo = !rate_lo;
      end
    end
    repeat (30) begin
      #(random_ns(14.0 * slow_period, 40.0 * slow_period));
      rate_lo = !rate_lo;
    end
    #(20.0 * slow_period);
  endtask

  // the resets are released on a falling pad edge, as their synchronizers do
  initial begin
    $timeformat(-9, 3, " ns", 12);
    core_rate_lo = $urandom_range(1);
    mem_rate_lo = $urandom_range(1);
    #1.0;
    core_src_rst_n = 1'b0;
    mem_src_rst_n = 1'b0;
    #(random_ns(60.0, 120.0));
    fork
      begin
        @(negedge clk_core);
        core_src_rst_n = 1'b1;
        core_active = 1'b1;
        #(random_ns(100.0, 300.0));
        switch_rates(core_rate_lo, 2.0 * CORE_PERIOD);
      end
      begin
        @(negedge clk_mem);
        mem_src_rst_n = 1'b1;
        mem_active = 1'b1;
        #(random_ns(100.0, 300.0));
        switch_rates(mem_rate_lo, 2.0 * MEM_PERIOD);
      end
    join
    check_pad_clocks();
    check_test_mode();
    finish();
  end

  // outside test_mode the test muxes pass the pad clocks
  task automatic check_follows(ref logic pad, ref logic leg, input string name);
    repeat (20) begin
      @(posedge pad);
      #0.5;
      if (leg !== 1'b1) fail($sformatf("%s does not follow its pad clock", name));
      @(negedge pad);
      #0.5;
      if (leg !== 1'b0) fail($sformatf("%s does not follow its pad clock", name));
    end
  endtask

  task automatic check_pad_clocks();
    fork
      check_follows(hclk, ahb_clk, "ahb_clk");
      check_follows(clk_core, core_src_clk, "core_src_clk");
      check_follows(clk_mem, mem_src_clk, "mem_src_clk");
    join
  endtask

  // in test_mode scan_clk must reach every leg, and no pad clock may leak through
  int scan_edges;
  int leg_edges [7];
  logic [6:0] legs;
  assign legs = {core_src_clk, mem_src_clk, core_clk, mem_clk, ahb_clk,
                 dut.u_core_d2_mux.clk, dut.u_mem_d2_mux.clk};

  always @(posedge scan_clk) scan_edges++;
  for (genvar leg = 0; leg < 7; leg++) begin : g_leg
    always @(posedge legs[leg]) leg_edges[leg]++;
  end

  task automatic check_test_mode();
    string names [7] = '{"dut.u_mem_d2_mux.clk", "dut.u_core_d2_mux.clk", "ahb_clk",
                         "mem_clk", "core_clk", "mem_src_clk", "core_src_clk"};
    core_active = 1'b0;
    mem_active = 1'b0;
    test_mode = 1'b1;
    repeat (3) @(posedge scan_clk);
    #1.0;
    scan_edges = 0;
    foreach (leg_edges[leg]) leg_edges[leg] = 0;
    repeat (20) begin
      @(posedge scan_clk);
      #1.0;
      if (legs !== 7'h7f) fail($sformatf("legs %b after a rising scan_clk edge", legs));
      @(negedge scan_clk);
      #1.0;
      if (legs !== 7'h00) fail($sformatf("legs %b after a falling scan_clk edge", legs));
    end
    foreach (leg_edges[leg]) begin
      if (leg_edges[leg] != scan_edges) begin
        fail($sformatf("%s has %0d rising edges against %0d of scan_clk", names[leg],
                       leg_edges[leg], scan_edges));
      end
    end
    $display("test_mode: %0d scan_clk cycles checked on %0d legs", scan_edges, $size(leg_edges));
    test_mode = 1'b0;
  endtask

  function automatic real narrowest(real high, real low);
    return high < low ? high : low;
  endfunction

  task automatic summarize(string name, real high, real low, real limit, real longest, real longest_settled,
                           int to_slow, int to_fast, int cut, int clk_en_checks, int slow_checks,
                           int monitor_errors);
    $display("%s: narrowest high %.4f ns, low %.4f ns (limit %.4f); longest switch %.3f slow cycles, %.3f from a settled rate; switches measured %0d to slow, %0d to fast, %0d cut short; %0d clock-enable and %0d slow-flag checks",
             name, high, low, limit, longest, longest_settled, to_slow, to_fast, cut, clk_en_checks, slow_checks);
    errors += monitor_errors;
    if (narrowest(high, low) < limit - 0.0005) fail($sformatf("%s pulse narrower than %.4f ns", name, limit));
    if (to_slow < MIN_MEASURED || to_fast < MIN_MEASURED) fail($sformatf("%s: too few switches measured", name));
    if (clk_en_checks == 0 || slow_checks == 0) fail($sformatf("%s: clock enables or slow flag never checked", name));
  endtask

  task automatic finish();
    real switch_max;
    summarize("core", u_core_monitor.min_high, u_core_monitor.min_low, CORE_PERIOD / 2.0, u_core_monitor.max_switch,
              u_core_monitor.max_switch_settled,
              u_core_monitor.switches_to_slow, u_core_monitor.switches_to_fast, u_core_monitor.switches_cut,
              u_core_monitor.clk_en_checks, u_core_monitor.slow_checks, u_core_monitor.errors);
    summarize("mem", u_mem_monitor.min_high, u_mem_monitor.min_low, MEM_PERIOD / 2.0, u_mem_monitor.max_switch,
              u_mem_monitor.max_switch_settled,
              u_mem_monitor.switches_to_slow, u_mem_monitor.switches_to_fast, u_mem_monitor.switches_cut,
              u_mem_monitor.clk_en_checks, u_mem_monitor.slow_checks, u_mem_monitor.errors);
    switch_max = u_core_monitor.max_switch > u_mem_monitor.max_switch ? u_core_monitor.max_switch : u_mem_monitor.max_switch;
    if (switch_max > SWITCH_LIMIT) fail($sformatf("switch took %.2f slow-clock cycles", switch_max));

    $display("FIGURE clock_min_pulse_core_ns %.4f", narrowest(u_core_monitor.min_high, u_core_monitor.min_low));
    $display("FIGURE clock_min_pulse_mem_ns %.4f", narrowest(u_mem_monitor.min_high, u_mem_monitor.min_low));
    $display("FIGURE clock_switch_slow_cycles_max %.2f", switch_max);
    if (errors == 0) begin
      $display("CLOCK BENCH PASS");
    end else begin
      $display("CLOCK BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

endmodule
