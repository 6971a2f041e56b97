  // run state
  string test_name;
  config_t active;
  bit checks_armed;
  bit ports_closed;
  real core_reset_fall;
  real mem_reset_fall;
  real watchdog_ns = 1.0e6;
  bit run_over;

  // no port may accept while the logic behind it is in reset or stopped by one
  bit port_error_seen;

  // The stream ports close 1 ns after rst_core_n falls. With the routed delays the clears take the corner's
  // longest path from rst_core_n to the three ports, plus a margin, which the run reads from its delay file.
`ifdef EXIT_DELAYS
  real core_reset_settle_ns;

  initial begin
    if (!$value$plusargs("core_reset_settle_ns=%f", core_reset_settle_ns) || core_reset_settle_ns <= 0.0)
      $fatal(1, "a run with delays needs +core_reset_settle_ns, the wait after rst_core_n falls");
  end
`else
  localparam real core_reset_settle_ns = 1.0;
`endif

  // The core side sees rst_mem_n through its clear synchronizer, so the ports may stay open for four
  // core-domain edges after it falls. Those edges are the clk_core edges that end a cycle with in_clk_en high.
  // An edge in the same time step as the fall is not counted.
  int core_edges_since_mem_reset;
  real mem_reset_fall_seen;

  always @(negedge rst_mem_n) begin
    core_edges_since_mem_reset = 0;
    mem_reset_fall_seen = $realtime;
  end

  always @(posedge clk_core) begin
    bit closed;
    closed = ports_closed
             || (!rst_core_n && $realtime - core_reset_fall > core_reset_settle_ns)
             || (!rst_mem_n && core_edges_since_mem_reset >= 4 && $realtime > mem_reset_fall
                 && $realtime != mem_reset_fall_seen);
    if (checks_armed && closed && (in_tready !== 1'b0 || out_tvalid !== 1'b0 || out_block_ready !== 1'b0)) begin
      if (!port_error_seen)
        fail($sformatf("ports open while they must be closed: in_tready %b out_tvalid %b out_block_ready %b (rst_core_n %b fell %0.1f ns ago, rst_mem_n %b fell %0.1f ns and %0d core-domain edges ago)",
                       in_tready, out_tvalid, out_block_ready, rst_core_n, $realtime - core_reset_fall, rst_mem_n,
                       $realtime - mem_reset_fall, core_edges_since_mem_reset));
      port_error_seen = 1;
    end else begin
      port_error_seen = 0;
    end
    if (in_clk_en === 1'b1 && core_edges_since_mem_reset < 1000 && !(!rst_mem_n && $realtime == mem_reset_fall_seen))
      core_edges_since_mem_reset++;
  end

  // AHB-Lite: every slave drives HREADYOUT high and HRESP OKAY during reset. Checked 1 ps after hresetn
  // falls, at every hclk edge and at every change of the two outputs until it rises, from the first fall on.
  // With the routed delays the clears take some time to reach the pins, so the first check waits for the
  // corner's longest path from hresetn to the two outputs plus a margin, which the run reads from its delay
  // file and passes in. A timed run without it stops.
`ifdef EXIT_DELAYS
  real reset_settle_ns;

  initial begin
    if (!$value$plusargs("reset_settle_ns=%f", reset_settle_ns) || reset_settle_ns <= 0.0)
      $fatal(1, "a run with delays needs +reset_settle_ns, the wait after hresetn falls");
  end
`else
  localparam real reset_settle_ns = 0.001;
`endif

  always @(negedge hresetn) begin
    real fall;
    bit reported;
    fall = $realtime;
    reported = 0;
    #(reset_settle_ns);
    while (hresetn === 1'b0) begin
      if (!test_mode && !reported && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
        fail($sformatf("ahb_hreadyout %b ahb_hresp %b %0.3f ns after hresetn fell, expected high and OKAY",
                       ahb_hreadyout, ahb_hresp, $realtime - fall));
        reported = 1;
      end
      @(posedge hclk, ahb_hreadyout, ahb_hresp, hresetn);
      #0.001;
    end
  end

  // Outside the data phase of a NONSEQ or SEQ transfer every hclk edge with hresetn high sees
  // ahb_hreadyout high and ahb_hresp OKAY: an IDLE transfer, or none, gets a zero-wait OKAY.
  bit bus_data_phase;
  bit bus_idle_error_seen;

  always @(posedge hclk) begin
    bit wrong;
    wrong = checks_armed && !test_mode && hresetn === 1'b1 && !bus_data_phase
            && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0);
    if (wrong && !bus_idle_error_seen)
      fail($sformatf("ahb_hreadyout %b ahb_hresp %b outside a data phase, expected a zero-wait OKAY", ahb_hreadyout,
                     ahb_hresp));
    bus_idle_error_seen = wrong;
    if (hresetn !== 1'b1)
      bus_data_phase = 0;
    else if (ahb_hreadyout === 1'b1)
      bus_data_phase = ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1;
  end

  // From rst_mem_n to the first PRECHARGE ALL the command pins carry NOP. phy_cke stays low until software
  // has set ENABLE after the reset, and once high it stays high.
  bit south_before_init;
  bit south_cke_seen;
  real south_reset_fall;

  always @(negedge rst_mem_n) begin
    south_before_init = 1;
    south_cke_seen = 0;
    south_reset_fall = $realtime;
    ahb.enable_written = 0;
  end

  always @(posedge clk_mem) begin
    logic [3:0] code;
    code = {phy_cs_n, phy_ras_n, phy_cas_n, phy_we_n};
    if (checks_armed && south_before_init && $realtime - south_reset_fall > 1.0) begin
      // at half rate the pins hold a command for two clk_mem cycles, and the SDRAM takes it at the second
      if (rst_mem_n && code === 4'b0010 && phy_addr[10] === 1'b1) begin
        if (phy_clk_en === 1'b1)
          south_before_init = 0;
      end else begin
        if (code !== 4'b0111)
          fail($sformatf("south: command %b before the first PRECHARGE ALL after rst_mem_n, NOP expected", code));
        if ((!rst_mem_n || !ahb.enable_written) && phy_cke !== 1'b0)
          fail($sformatf("south: phy_cke %b %s", phy_cke, rst_mem_n ? "before the first start after rst_mem_n"
                                                                     : "during rst_mem_n"));
        if (south_cke_seen && phy_cke !== 1'b1)
          fail("south: phy_cke fell before the first PRECHARGE ALL");
        if (phy_cke === 1'b1)
          south_cke_seen = 1;
      end
    end
  end

  // The pad-clock enables are registers in the pad-clock reset of their domain, which is asserted
  // asynchronously, so each enable is low 1 ns after its reset pin falls whatever the clock phase.
  int enable_resets_high;

  always @(negedge rst_mem_n) begin
    bit was_high;
    was_high = phy_clk_en === 1'b1;
    #1;
    if (checks_armed && !test_mode && !rst_mem_n) begin
      if (phy_clk_en !== 1'b0)
        fail($sformatf("phy_clk_en %b 1 ns after rst_mem_n fell (%s before)", phy_clk_en, was_high ? "high" : "low"));
      if (was_high)
        enable_resets_high++;
    end
  end

  always @(negedge rst_core_n) begin
    bit was_high;
    was_high = in_clk_en === 1'b1 && out_clk_en === 1'b1;
    #1;
    if (checks_armed && !test_mode && !rst_core_n) begin
      if (in_clk_en !== 1'b0 || out_clk_en !== 1'b0)
        fail($sformatf("in_clk_en %b out_clk_en %b 1 ns after rst_core_n fell (%s before)", in_clk_en, out_clk_en,
                       was_high ? "high" : "low"));
      if (was_high)
        enable_resets_high++;
    end
  end

  // No output may be unknown once its domain has left reset. Each group is checked from the first edge of
  // its pad clock after its reset pin rises to the end of the run, later resets included. The data buses are
  // checked only while their qualifier marks them valid: out_tdata with out_tvalid, phy_wdata with
  // phy_wdata_oe, and phy_ba and phy_addr with a command other than NOP. ahb_hrdata is judged by the reads.
  bit core_outputs_armed;
  bit mem_outputs_armed;
  bit bus_outputs_armed;
  bit core_unknown_seen;
  bit mem_unknown_seen;
  bit bus_unknown_seen;

  always @(posedge clk_core)
    if (checks_armed && rst_core_n === 1'b1)
      core_outputs_armed = 1;

  always @(posedge clk_mem)
    if (checks_armed && rst_mem_n === 1'b1)
      mem_outputs_armed = 1;

  always @(posedge hclk)
    if (checks_armed && hresetn === 1'b1)
      bus_outputs_armed = 1;

  always @(core_outputs_armed, in_tready, in_clk_en, out_tvalid, out_tuser, out_tlast, out_block_ready, out_clk_en,
           out_tdata) begin
    bit unknown;
    unknown = $isunknown({in_tready, in_clk_en, out_tvalid, out_tuser, out_tlast, out_block_ready, out_clk_en})
              || (out_tvalid === 1'b1 && $isunknown(out_tdata));
    if (core_outputs_armed && unknown && !core_unknown_seen)
      fail($sformatf("unknown core-domain output: in_tready %b in_clk_en %b out_tvalid %b out_tuser %b out_tlast %b out_block_ready %b out_clk_en %b out_tdata %h",
                     in_tready, in_clk_en, out_tvalid, out_tuser, out_tlast, out_block_ready, out_clk_en, out_tdata));
    core_unknown_seen = core_outputs_armed && unknown;
  end

  always @(mem_outputs_armed, phy_cs_n, phy_ras_n, phy_cas_n, phy_we_n, phy_cke, phy_ba, phy_addr, phy_wdata,
           phy_wdata_oe, phy_clk_en) begin
    bit unknown;
    unknown = $isunknown({phy_cs_n, phy_ras_n, phy_cas_n, phy_we_n, phy_cke, phy_wdata_oe, phy_clk_en})
              || ({phy_cs_n, phy_ras_n, phy_cas_n, phy_we_n} !== 4'b0111 && $isunknown({phy_ba, phy_addr}))
              || (phy_wdata_oe === 1'b1 && $isunknown(phy_wdata));
    if (mem_outputs_armed && unknown && !mem_unknown_seen)
      fail($sformatf("unknown memory-domain output: cs_n %b ras_n %b cas_n %b we_n %b cke %b ba %b addr %b wdata_oe %b wdata %h phy_clk_en %b",
                     phy_cs_n, phy_ras_n, phy_cas_n, phy_we_n, phy_cke, phy_ba, phy_addr, phy_wdata_oe, phy_wdata,
                     phy_clk_en));
    mem_unknown_seen = mem_outputs_armed && unknown;
  end

  // scan_out is left out: in a stitched netlist it shows the last register of
  // each chain, which may have no reset, and outside scan test it is undefined
  always @(bus_outputs_armed, ahb_hreadyout, ahb_hresp, ahb_irq)
  begin
    bit unknown;
    unknown = bus_outputs_armed && $isunknown({ahb_hreadyout, ahb_hresp, ahb_irq});
    if (unknown && !bus_unknown_seen)
      fail($sformatf("unknown output: ahb_hreadyout %b ahb_hresp %b ahb_irq %b", ahb_hreadyout, ahb_hresp, ahb_irq));
    bus_unknown_seen = unknown;
  end

  // every word written to the SDRAM goes to the scoreboard
  always @(posedge clk_mem)
    while (memory.write_log.size() > 0)
      board.check_write(memory.write_log.pop_front());

  // every half filled at the west port goes to the model's scheduler lists
  always @(posedge clk_core)
    while (board.filled_halves.size() > 0) begin
      half_t half;
      half = board.filled_halves.pop_front();
      memory.add_write_half(half.region, half.range_blocks, half.pulse_groups, half.half);
    end

  // clock-enable runs, for the rate-switch pause figures
  int in_clk_en_low_run;
  int in_clk_en_low_max;
  int phy_clk_en_low_run;
  int phy_clk_en_low_max;

  always @(posedge clk_core) begin
    if (in_clk_en) begin
      in_clk_en_low_run = 0;
    end else begin
      in_clk_en_low_run++;
      if (in_clk_en_low_run > in_clk_en_low_max)
        in_clk_en_low_max = in_clk_en_low_run;
    end
    if (checks_armed && rst_core_n && in_clk_en !== out_clk_en)
      fail($sformatf("in_clk_en %b and out_clk_en %b differ", in_clk_en, out_clk_en));
  end

  always @(posedge clk_mem) begin
    if (phy_clk_en) begin
      phy_clk_en_low_run = 0;
    end else begin
      phy_clk_en_low_run++;
      if (phy_clk_en_low_run > phy_clk_en_low_max)
        phy_clk_en_low_max = phy_clk_en_low_run;
    end
  end

  // watchdog and error limit
  initial begin
    real started;
    void'($value$plusargs("error_limit=%d", error_limit));
    started = $realtime;
    forever begin
      #1000;
      if (run_over)
        break;
      if ($realtime - started > watchdog_ns) begin
        fail($sformatf("watchdog: run %s passed %0.0f ns", test_name, watchdog_ns));
        end_run();
      end
      if (error_count >= error_limit) begin
        $display("stopping after %0d check failures", error_count);
        end_run();
      end
    end
  end

  task automatic end_run();
    run_over = 1;
    $display("FIGURE refresh_interval_max_ns %0.1f", memory.refresh_interval_max);
    $display("FIGURE contested_activates %0d", memory.contested_activates);
    $display("FIGURE contested_precharges %0d", memory.contested_precharges);
    $display("errors: %0d", error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $error("run %s failed with %0d check failures", test_name, error_count);
      $finish;
    end
  endtask
