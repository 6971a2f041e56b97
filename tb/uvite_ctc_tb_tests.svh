  int region_base;

  // region that the next frame on the west port is written to
  function automatic int next_region();
    return (board.next_frame() - region_base) % 2;
  endfunction

  task automatic datapath_reset_mark();
    region_base = board.in_frame;
  endtask

  // sustained traffic at both rates, with the throughput and latency figures
  task automatic test_workload();
    config_t c;
    real in_hi;
    real out_hi;
    real in_lo;
    real out_lo;
    watchdog_ns = 3.0e6;
    power_on();
    c = default_config();
    configure(c);
    sink.stall_percent = 10;
    start_datapath();
    check_clock_enables(0);
    measure_throughput(1, 4, in_hi, out_hi);
    stop_and_drain(200000);

    ahb.write(REG_RATE, 32'h1);
    active.rate_lo = 1;
    in_clk_en_low_max = 0;
    phy_clk_en_low_max = 0;
    start_datapath();
    figure("core_rate_switch_pause_cycles", in_clk_en_low_max);
    figure("mem_rate_switch_pause_cycles", phy_clk_en_low_max);
    check_clock_enables(1);
    measure_throughput(board.frames_in + 1, board.frames_in + 4, in_lo, out_lo);
    stop_and_drain(400000);

    figure("in_cycles_per_sample_hi", in_hi);
    figure("out_cycles_per_sample_hi", out_hi);
    figure("in_cycles_per_sample_lo", in_lo);
    figure("out_cycles_per_sample_lo", out_lo);
    figure("out_start_latency_cycles", sink.latency_max);
    figure("frames", board.frames_out);
  endtask

  // one 4,096-sample frame at full rate, a rate switch, the next frame at half rate
  task automatic test_exit();
    config_t c;
    watchdog_ns = 1.0e6;
    power_on();
    c = default_config();
    configure(c);
    sink.stall_percent = 20;
    source.gap_percent = 10;
    source.budget = frame_samples(c);
    start_datapath();
    check_clock_enables(0);
    wait_frames_out(1, 300000);
    stop_and_drain(10000);

    ahb.write(REG_RATE, 32'h1);
    active.rate_lo = 1;
    in_clk_en_low_max = 0;
    phy_clk_en_low_max = 0;
    source.budget = frame_samples(c);
    start_datapath();
    figure("core_rate_switch_pause_cycles", in_clk_en_low_max);
    figure("mem_rate_switch_pause_cycles", phy_clk_en_low_max);
    check_clock_enables(1);
    wait_frames_out(2, 600000);
    stop_and_drain(10000);

    if (board.frames_out != 2 || board.mismatches != 0)
      fail($sformatf("exit: %0d frames out with %0d wrong samples", board.frames_out, board.mismatches));
    ahb.read_check(REG_EDAC, 0, 32'hffff_ffff);
    ahb.read_check(REG_LINE_ERRORS, 0, 32'hffff);
    ahb.read_check(REG_UNDERRUNS, 0, 32'hffff);
    figure("out_start_latency_cycles", sink.latency_max);
    figure("frames", board.frames_out);
  endtask

  // register map, responses, framing, line errors and the stop at a frame boundary
  task automatic test_regs();
    config_t c;
    logic [31:0] value;
    longint accepted;
    int frames;
    watchdog_ns = 1.0e6;
    power_on();

    // reset values
    ahb.read_check(REG_ID, ID_VALUE, 32'hffff_ffff);
    ahb.read_check(REG_CTRL, 0, 32'hffff_ffff);
    ahb.read_check(REG_STATUS, 32'h01, 32'hffff_ffff);
    ahb.read_check(REG_IRQ_STATUS, 0, 32'hffff_ffff);
    ahb.read_check(REG_IRQ_ENABLE, 0, 32'hffff_ffff);
    ahb.read_check(REG_UNDERRUNS, 0, 32'hffff_ffff);
    ahb.read_check(REG_LINE_ERRORS, 0, 32'hffff_ffff);
    ahb.read_check(REG_EDAC, 0, 32'hffff_ffff);
    ahb.read_check(REG_RATE, 0, 32'hffff_ffff);
    ahb.read_check(REG_GEOMETRY, 32'h0004_0020, 32'hffff_ffff);
    ahb.read_check(REG_TIMING0, 32'h0705_2222, 32'hffff_ffff);
    ahb.read_check(REG_TIMING1, 32'h030C_0207, 32'hffff_ffff);
    ahb.read_check(REG_TIMING2, 32'h0005_080C, 32'hffff_ffff);
    ahb.read_check(REG_MODE, 32'h0033, 32'hffff_ffff);
    ahb.read_check(REG_INIT_WAIT, 32'h4E20, 32'hffff_ffff);
    if (ahb_irq)
      fail("ahb_irq high after reset");

    // unused bits read as zero
    ahb.write(REG_RATE, 32'hffff_ffff);
    ahb.read_check(REG_RATE, 32'h1, 32'hffff_ffff);
    ahb.write(REG_TIMING0, 32'hffff_ffff);
    ahb.read_check(REG_TIMING0, 32'h1f1f_ffff, 32'hffff_ffff);
    ahb.write(REG_TIMING1, 32'hffff_ffff);
    ahb.read_check(REG_TIMING1, 32'h0fff_0f3f, 32'hffff_ffff);
    ahb.write(REG_TIMING2, 32'hffff_ffff);
    ahb.read_check(REG_TIMING2, 32'h000f_1f1f, 32'hffff_ffff);
    ahb.write(REG_MODE, 32'hffff_ffff);
    ahb.read_check(REG_MODE, 32'h1fff, 32'hffff_ffff);
    ahb.write(REG_INIT_WAIT, 32'hffff_ffff);
    ahb.read_check(REG_INIT_WAIT, 32'hffff, 32'hffff_ffff);
    ahb.write(REG_IRQ_ENABLE, 32'hffff_ffff);
    ahb.read_check(REG_IRQ_ENABLE, 32'hf, 32'hffff_ffff);
    ahb.write(REG_IRQ_ENABLE, 32'h0);
    ahb.write(REG_GEOMETRY, 32'h0020_0200);
    ahb.read_check(REG_GEOMETRY, 32'h0020_0200, 32'hffff_ffff);
    ahb.write(REG_GEOMETRY, 32'h0800_0008);
    ahb.read_check(REG_GEOMETRY, 32'h0800_0008, 32'hffff_ffff);

    // ERROR responses, each changing nothing
    ahb.expect_error(0, 12'h03C, 0, 3'd2);
    ahb.expect_error(1, 12'h03C, 32'h1, 3'd2);
    ahb.expect_error(0, 12'hFFC, 0, 3'd2);
    ahb.expect_error(0, 12'h006, 0, 3'd2);
    ahb.expect_error(0, REG_ID, 0, 3'd0);
    ahb.expect_error(0, REG_ID, 0, 3'd1);
    ahb.expect_error(1, REG_CTRL, 32'h1, 3'd0);
    ahb.expect_error(1, REG_ID, 32'h1234_5678, 3'd2);
    ahb.expect_error(1, REG_STATUS, 32'hffff_ffff, 3'd2);
    ahb.expect_error(1, REG_EDAC, 32'hffff_ffff, 3'd2);
    ahb.read_check(REG_ID, ID_VALUE, 32'hffff_ffff);
    ahb.read_check(REG_CTRL, 0, 32'hffff_ffff);
    ahb.expect_error(1, REG_GEOMETRY, 32'h0001_0000, 3'd2);
    ahb.expect_error(1, REG_GEOMETRY, 32'h0001_0201, 3'd2);
    ahb.expect_error(1, REG_GEOMETRY, 32'h0000_0004, 3'd2);
    ahb.expect_error(1, REG_GEOMETRY, 32'h1001_0004, 3'd2);
    ahb.expect_error(1, REG_GEOMETRY, 32'h0801_0008, 3'd2);
    ahb.expect_error(1, REG_GEOMETRY, 32'h0002_03ff, 3'd2);
    ahb.read_check(REG_GEOMETRY, 32'h0800_0008, 32'hffff_ffff);
    ahb.write(REG_UNDERRUNS, 32'hffff_ffff);
    ahb.write(REG_LINE_ERRORS, 32'hffff_ffff);
    ahb.read_check(REG_UNDERRUNS, 0, 32'hffff_ffff);
    ahb.read_check(REG_LINE_ERRORS, 0, 32'hffff_ffff);

    // a short ENABLE pulse starts both domains and stops them again; IDLE does not wait for the long
    // initialization wait
    c = default_config();
    c.range_blocks = 1;
    c.pulse_groups = 1;
    c.init_wait = 1500;
    configure(c);
    source.running = 0;
    ports_closed = 0;
    memory.take_config();
    ahb.write(REG_CTRL, 32'h1);
    ahb.write(REG_CTRL, 32'h0);
    wait_status(ST_IDLE, 1, 5000, "idle after a short ENABLE pulse, before the SDRAM is initialized");
    read_status(value);
    if (!value[ST_IDLE] || value[ST_INIT_DONE])
      fail($sformatf("STATUS 0x%02h after a short ENABLE pulse, expected IDLE high before INIT_DONE", value));
    wait_status(ST_INIT_DONE, 1, 30000, "SDRAM initialized after a short ENABLE pulse");
    check_status(ST_CORE_RUN, 0, "core stopped after a short ENABLE pulse");
    check_status(ST_MEM_RUN, 0, "memory stopped after a short ENABLE pulse");

    // framing: samples before the first line start are dropped, wrong line starts are counted
    ahb.write(REG_IRQ_ENABLE, 32'hf);
    source.restart(5);
    start_datapath();
    wait (!board.hunting);
    if (board.dropped_in != 27)
      fail($sformatf("%0d samples dropped before the first line start, expected 27", board.dropped_in));
    source.flip_bin = 7;
    source.flips_pending = 3;
    wait (source.flips_pending == 0);
    source.flip_bin = 0;
    source.flips_pending = 2;
    wait (source.flips_pending == 0);
    wait_frames_out(2, 200000);

    // ENABLE cleared inside a frame: the frame is completed, then the west port stays closed
    wait (board.in_pulse == 10);
    frames = board.frames_in;
    ahb.write(REG_CTRL, 32'h0);
    wait_frames_in(frames + 1, 50000);
    wait_status(ST_IDLE, 1, 100000, "idle after stop");
    accepted = board.samples_in;
    #3000;
    if (board.samples_in != accepted || board.frames_in != frames + 1 || board.in_pulse != 0 || board.in_bin != 0)
      fail($sformatf("west port after stop: %0d frames, pulse %0d bin %0d, %0d samples more", board.frames_in,
                     board.in_pulse, board.in_bin, board.samples_in - accepted));
    if (!in_tvalid || in_tready)
      fail("west port not holding off the next frame after stop");
    if (board.pending_frames() != 0)
      fail($sformatf("%0d frames not sent after stop", board.pending_frames()));

    // line errors and their interrupt
    ahb.read_check(REG_LINE_ERRORS, 32'(board.line_errors), 32'hffff_ffff);
    if (board.line_errors != 5)
      fail($sformatf("bench counted %0d line errors, 5 injected", board.line_errors));
    ahb.read_check(REG_IRQ_STATUS, 32'h1 << IRQ_LINE_ERROR, 32'hffff_ffff);
    if (!ahb_irq)
      fail("ahb_irq low with IRQ_STATUS.LINE_ERROR enabled");
    ahb.write(REG_IRQ_ENABLE, 32'h0);
    #100;
    if (ahb_irq)
      fail("ahb_irq high with IRQ_ENABLE clear");
    ahb.write(REG_IRQ_ENABLE, 32'hf);
    ahb.write(REG_IRQ_STATUS, 32'h1 << IRQ_LINE_ERROR);
    ahb.read_check(REG_IRQ_STATUS, 0, 32'hffff_ffff);
    #100;
    if (ahb_irq)
      fail("ahb_irq high after IRQ_STATUS was cleared");
    ahb.write(REG_LINE_ERRORS, 32'h0);
    ahb.read_check(REG_LINE_ERRORS, 0, 32'hffff_ffff);
    ahb.write(REG_IRQ_ENABLE, 32'h0);
    check_counters_across_hresetn();
    figure("out_start_latency_cycles", sink.latency_max);
  endtask

  // line errors and refused strobes in a run of two one-tile frames
  task automatic count_events(input config_t c, input int line_errors, input int strobes);
    source.budget = 2 * frame_samples(c);
    start_datapath();
    source.flip_bin = 9;
    source.flips_pending = line_errors;
    wait_frames_out(board.frames_out + 1, 100000);
    for (int i = 0; i < strobes; i++) begin
      wait (sink.tile_active && sink.tile_sample > 100 + 300 * i);
      sink.strobe_request = 1;
    end
    wait_frames_out(board.frames_out + 1, 100000);
    stop_and_drain(50000);
    if (source.flips_pending != 0)
      fail($sformatf("%0d line-start errors not sent", source.flips_pending));
  endtask

  // LINE_ERRORS and UNDERRUNS read 0 after hresetn alone, stay 0 without events, then count new events exactly
  task automatic check_counters_across_hresetn();
    config_t c;
    int line_base;
    int strobe_base;
    c = default_config();
    c.range_blocks = 1;
    configure(c);
    line_base = board.line_errors;
    strobe_base = sink.refused_strobes;
    count_events(c, 3, 2);
    ahb.read_check(REG_LINE_ERRORS, 32'(board.line_errors - line_base), 32'hffff_ffff);
    ahb.read_check(REG_UNDERRUNS, 32'(sink.refused_strobes - strobe_base), 32'hffff_ffff);
    if (board.line_errors - line_base != 3 || sink.refused_strobes - strobe_base != 2)
      fail($sformatf("bench made %0d line errors and %0d refused strobes, 3 and 2 planned",
                     board.line_errors - line_base, sink.refused_strobes - strobe_base));

    pulse_reset(0, 0, 1, 0, 0, AHB_RESET_NS);
    repeat (8) begin
      ahb.read_check(REG_LINE_ERRORS, 0, 32'hffff_ffff);
      ahb.read_check(REG_UNDERRUNS, 0, 32'hffff_ffff);
      #250;
    end
    ahb.read_check(REG_IRQ_STATUS, 0, 32'hffff_ffff);

    configure(c);
    line_base = board.line_errors;
    strobe_base = sink.refused_strobes;
    count_events(c, 2, 1);
    ahb.read_check(REG_LINE_ERRORS, 32'(board.line_errors - line_base), 32'hffff_ffff);
    ahb.read_check(REG_UNDERRUNS, 32'(sink.refused_strobes - strobe_base), 32'hffff_ffff);
    if (board.line_errors - line_base != 2 || sink.refused_strobes - strobe_base != 1)
      fail($sformatf("bench made %0d line errors and %0d refused strobes after hresetn, 2 and 1 planned",
                     board.line_errors - line_base, sink.refused_strobes - strobe_base));
  endtask

  // each reset alone and all together, in mid-traffic, at the minimum length
  task automatic test_reset_alone();
    config_t c;
    logic [31:0] value;
    int frames;
    watchdog_ns = 2.0e6;
    power_on();
    c = default_config();
    configure(c);
    sink.stall_percent = 10;
    start_datapath();
    wait_frames_out(1, 200000);

    // core reset; the SDRAM stays initialized
    wait (board.in_pulse == 16);
    fork
      pulse_reset(1, 0, 0, DATAPATH_RESET_NS, 0, 0);
      begin
        #100;
        check_status(ST_CORE_RESET, 1, "CORE_RESET during rst_core_n");
      end
    join
    datapath_reset_mark();
    probe_after_datapath_reset();
    check_status(ST_INIT_DONE, 1, "SDRAM initialized after a core reset");
    wait_status(ST_IDLE, 1, 2000, "idle after a core reset");
    start_datapath();
    wait_frames_out(board.frames_out + 2, 400000);
    if (memory.mode_loads != 1)
      fail($sformatf("%0d LOAD MODE REGISTER commands after a core reset, expected 1", memory.mode_loads));

    // memory reset; the SDRAM is initialized again at the next start
    wait (board.in_pulse == 16);
    fork
      pulse_reset(0, 1, 0, 0, DATAPATH_RESET_NS, 0);
      begin
        #100;
        check_status(ST_MEM_RESET, 1, "MEM_RESET during rst_mem_n");
      end
    join
    datapath_reset_mark();
    probe_after_datapath_reset();
    check_status(ST_INIT_DONE, 0, "SDRAM not initialized after a memory reset");
    wait_status(ST_IDLE, 1, 2000, "idle after a memory reset");
    start_datapath();
    wait_frames_out(board.frames_out + 2, 400000);
    if (memory.mode_loads != 2)
      fail($sformatf("%0d LOAD MODE REGISTER commands after a memory reset, expected 2", memory.mode_loads));

    // register-file reset: the datapath completes the frame in progress and drains
    wait (board.in_pulse == 16);
    frames = board.frames_in;
    $display("%0.3f ns: hresetn pulse with %0d frames in, %0d out", $realtime, board.frames_in, board.frames_out);
    pulse_reset(0, 0, 1, 0, 0, AHB_RESET_NS);
    ahb.start_now = 1;
    ahb.write(REG_IRQ_ENABLE, 32'h5);
    ahb.read_check(REG_IRQ_ENABLE, 32'h5, 32'hffff_ffff);
    ahb.read_check(REG_CTRL, 0, 32'hffff_ffff);
    ahb.read_check(REG_GEOMETRY, 32'h0004_0020, 32'hffff_ffff);
    wait_status(ST_IDLE, 1, 200000, "idle after hresetn");
    $display("%0.3f ns: idle with %0d frames in, %0d out", $realtime, board.frames_in, board.frames_out);
    if (board.frames_in != frames + 1 || board.in_pulse != 0 || board.in_bin != 0)
      fail($sformatf("hresetn: %0d frames in (pulse %0d bin %0d), expected the frame in progress completed (%0d)",
                     board.frames_in, board.in_pulse, board.in_bin, frames + 1));
    if (board.pending_frames() != 0)
      fail($sformatf("hresetn: idle with %0d frames not sent", board.pending_frames()));
    configure(c);
    start_datapath();
    wait_frames_out(board.frames_out + 2, 400000);

    // all resets together
    wait (board.in_pulse == 16);
    pulse_reset(1, 1, 1, DATAPATH_RESET_NS, DATAPATH_RESET_NS, AHB_RESET_NS);
    datapath_reset_mark();
    probe_after_datapath_reset();
    wait_status(ST_IDLE, 1, 2000, "idle after all resets");
    ahb.read_check(REG_GEOMETRY, 32'h0004_0020, 32'hffff_ffff);
    configure(c);
    start_datapath();
    wait_frames_out(board.frames_out + 2, 400000);
    stop_and_drain(200000);
    figure("out_start_latency_cycles", sink.latency_max);
  endtask

  // a datapath reset alone, swept over the cycles around a half or slot hand-off
  localparam int SWEEP_POINTS = 9;
  localparam real SWEEP_STEP_NS = 8.0;

  task automatic wait_handoff(input int kind);
    longint base;
    case (kind)
      0: begin
        base = board.frames_in;
        wait (board.frames_in > base);
      end
      1: begin
        base = memory.write_words;
        wait (memory.write_words >= base + 512);
      end
      2: begin
        base = memory.read_words;
        wait (memory.read_words >= base + 512);
      end
      default: begin
        base = sink.tiles_done;
        wait (sink.tiles_done > base);
      end
    endcase
  endtask

  task automatic test_reset_handoff();
    config_t c;
    string kinds [4];
    int unsigned errors;
    kinds = '{"write half full", "write half free", "read slot full", "read slot free"};
    watchdog_ns = 5.0e6;
    power_on();
    c = default_config();
    c.range_blocks = 1;
    c.pulse_groups = 1;
    configure(c);
    for (int domain = 0; domain < 2; domain++) begin
      for (int kind = 0; kind < 4; kind++) begin
        for (int point = 0; point < SWEEP_POINTS; point++) begin
          // one frame checked, then the reset in the hand-off of the next one
          source.budget = 1024;
          start_datapath();
          wait_frames_out(board.frames_out + 1, 100000);
          source.budget = 1024;
          wait_handoff(kind);
          #(SWEEP_STEP_NS * point);
          errors = error_count;
          pulse_reset(domain == 0, domain == 1, 0, DATAPATH_RESET_NS, DATAPATH_RESET_NS, 0);
          datapath_reset_mark();
          probe_after_datapath_reset();
          wait_status(ST_IDLE, 1, 2000, $sformatf("idle after a reset at %s", kinds[kind]));
          if (error_count != errors) begin
            $display("reset_handoff: %s reset %0.0f ns after %s", domain == 0 ? "core" : "memory",
                     SWEEP_STEP_NS * point, kinds[kind]);
            return;
          end
        end
      end
    end
    source.budget = 1024;
    start_datapath();
    wait_frames_out(board.frames_out + 1, 100000);
    stop_and_drain(50000);
    figure("out_start_latency_cycles", sink.latency_max);
  endtask

  // every reset together at its minimum length, from whatever state the simulator starts in
  task automatic test_reset_all();
    config_t c;
    rst_core_n = 1;
    rst_mem_n = 1;
    hresetn = 1;
    watchdog_ns = 300000;
    #300;
    core_reset_fall = $realtime;
    mem_reset_fall = $realtime;
    fork
      begin
        #1;
        $asserton;
        checks_armed = 1;
      end
      begin
        rst_core_n = 0;
        #(DATAPATH_RESET_NS);
        rst_core_n = 1;
      end
      begin
        rst_mem_n = 0;
        #(DATAPATH_RESET_NS);
        rst_mem_n = 1;
      end
      begin
        hresetn = 0;
        #(AHB_RESET_NS);
        release_bus_reset();
      end
    join
    ports_closed = 1;
    memory.armed = 1;
    if (phy_cke !== 0 || phy_wdata_oe !== 0)
      fail($sformatf("after reset: phy_cke %b phy_wdata_oe %b", phy_cke, phy_wdata_oe));
    if (ahb_irq !== 0)
      fail("after reset: ahb_irq high");
    wait_status(ST_IDLE, 1, 2000, "idle after all resets");
    ahb.read_check(REG_CTRL, 0, 32'hffff_ffff);
    ahb.read_check(REG_IRQ_STATUS, 0, 32'hffff_fff7);
    ahb.read_check(REG_EDAC, 0, 32'hffff_ffff);
    c = default_config();
    c.range_blocks = 1;
    c.pulse_groups = 1;
    configure(c);
    source.budget = 1024;
    start_datapath();
    wait_frames_out(1, 100000);
    stop_and_drain(50000);
    ahb.read_check(REG_EDAC, 0, 32'hffff_ffff);
    figure("out_start_latency_cycles", sink.latency_max);
  endtask

  // hresetn as AHB-Lite gives it: ready and OKAY throughout the pulse, also where it cuts a transfer short,
  // and transfers in each of the first four hclk cycles after the release
  localparam logic [31:0] GEOMETRY_RESET = 32'h0004_0020;
  localparam logic [31:0] GEOMETRY_BEFORE = 32'h0002_0003;
  localparam logic [31:0] GEOMETRY_AFTER = 32'h0003_0005;
  localparam logic [31:0] IRQ_ENABLE_BEFORE = 32'ha;
  localparam logic [31:0] IRQ_ENABLE_AFTER = 32'h5;

  typedef enum {
    READ_IRQ_ENABLE,
    READ_GEOMETRY,
    READ_RATE,
    READ_STATUS,
    READ_EDAC,
    WRITE_IRQ_ENABLE,
    WRITE_GEOMETRY,
    WRITE_RATE,
    READ_UNMAPPED,
    IDLE_WRITE
  } first_access_t;

  // STATUS once the datapath has stopped after a half-rate start: IDLE, INIT_DONE and RATE_LO. RATE_LO
  // shows the core domain's copy of RATE, which hresetn does not reset.
  localparam logic [31:0] STATUS_STOPPED_LO = (32'h1 << ST_IDLE) | (32'h1 << ST_INIT_DONE) | (32'h1 << ST_RATE_LO);

  int bus_resets;

  always @(negedge hresetn)
    bus_resets++;

  // values that differ from the reset values, so that each pulse is seen to reset them
  task automatic set_before_bus_reset();
    ahb.write(REG_IRQ_ENABLE, IRQ_ENABLE_BEFORE);
    ahb.write(REG_GEOMETRY, GEOMETRY_BEFORE);
    ahb.write(REG_RATE, 32'h1);
  endtask

  task automatic expect_read(input string what, input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    ahb.read(address, value);
    if (value !== expected)
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  task automatic check_bus_reset_values(input string what);
    expect_read(what, REG_CTRL, 0);
    expect_read(what, REG_IRQ_ENABLE, 0);
    expect_read(what, REG_GEOMETRY, GEOMETRY_RESET);
    expect_read(what, REG_RATE, 0);
    expect_read(what, REG_STATUS, STATUS_STOPPED_LO);
    expect_read(what, REG_EDAC, 0);
    expect_read(what, REG_STATUS, STATUS_STOPPED_LO);
  endtask

  // hresetn falls fall_ns after the hclk edge that takes the address phase, or before it if negative; the
  // outputs just before the fall show that the transfer was where it was planned to be. A held transfer
  // starts in the first cycle after an hresetn pulse, and so waits for the register file.
  task automatic cut_by_bus_reset(input string what, input bit held, input bit write, input logic [11:0] address,
                                  input logic [31:0] data, input real fall_ns, input bit ready_before,
                                  input bit error_before);
    logic [31:0] unused;
    bit error_response;
    bit cut;
    logic ready_seen;
    logic resp_seen;
    set_before_bus_reset();
    if (held) begin
      pulse_reset(0, 0, 1, 0, 0, AHB_RESET_NS);
    end else begin
      @(posedge hclk);
      #1;
    end
    fork
      begin
        ahb.start_now = 1;
        ahb.transfer(write, address, data, 3'd2, unused, error_response, cut);
      end
      begin
        #(HCLK_PERIOD - 1.0 + fall_ns);
        ready_seen = ahb_hreadyout;
        resp_seen = ahb_hresp;
        pulse_reset(0, 0, 1, 0, 0, AHB_RESET_NS);
      end
    join
    if (!cut || ready_seen !== ready_before || resp_seen !== error_before)
      fail($sformatf("hresetn in %s: transfer %s, ahb_hreadyout %b ahb_hresp %b before the fall, planned %b %b", what,
                     cut ? "cut" : "not cut", ready_seen, resp_seen, ready_before, error_before));
    check_bus_reset_values($sformatf("after hresetn in %s", what));
  endtask

  // A master outside the bus reset writes IRQ_ENABLE with an address phase taken while hresetn is low. The
  // transfer gets a zero-wait OKAY and is not carried out, also not after the release.
  task automatic write_during_bus_reset();
    set_before_bus_reset();
    @(posedge hclk);
    #1;
    fork
      pulse_reset(0, 0, 1, 0, 0, AHB_RESET_NS);
      begin
        @(posedge hclk);
        #1;
        ahb.hsel = 1;
        ahb.haddr = REG_IRQ_ENABLE;
        ahb.htrans = 2'b10;
        ahb.hwrite = 1;
        ahb.hsize = 3'd2;
        @(posedge hclk);
        if (hresetn !== 1'b0 || ahb_hreadyout !== 1'b1)
          fail($sformatf("write during hresetn: address phase with hresetn %b ahb_hreadyout %b, planned 0 and 1",
                         hresetn, ahb_hreadyout));
        #1;
        ahb.hsel = 0;
        ahb.htrans = 2'b00;
        ahb.hwrite = 0;
        ahb.hwdata = IRQ_ENABLE_AFTER;
      end
    join
    check_bus_reset_values("after a write during hresetn");
  endtask

  // one access whose address phase is taken at the end of the given cycle after hresetn rises
  task automatic first_cycle_access(input int cycle, input first_access_t kind);
    logic [31:0] value;
    bit error_response;
    bit cut;
    string what;
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] expected;
    bit error_expected;
    write = 0;
    data = 0;
    error_expected = 0;
    case (kind)
      READ_IRQ_ENABLE: begin
        what = "read of IRQ_ENABLE, reset value";
        address = REG_IRQ_ENABLE;
        expected = 0;
      end
      READ_GEOMETRY: begin
        what = "read of GEOMETRY, reset value";
        address = REG_GEOMETRY;
        expected = GEOMETRY_RESET;
      end
      READ_RATE: begin
        what = "read of RATE, reset value";
        address = REG_RATE;
        expected = 0;
      end
      READ_STATUS: begin
        what = "read of STATUS, RATE_LO kept";
        address = REG_STATUS;
        expected = STATUS_STOPPED_LO;
      end
      READ_EDAC: begin
        what = "read of EDAC";
        address = REG_EDAC;
        expected = 0;
      end
      WRITE_IRQ_ENABLE: begin
        what = "write of IRQ_ENABLE";
        write = 1;
        address = REG_IRQ_ENABLE;
        data = IRQ_ENABLE_AFTER;
      end
      WRITE_GEOMETRY: begin
        what = "write of GEOMETRY";
        write = 1;
        address = REG_GEOMETRY;
        data = GEOMETRY_AFTER;
      end
      WRITE_RATE: begin
        what = "write of RATE";
        write = 1;
        address = REG_RATE;
        data = 32'h1;
      end
      READ_UNMAPPED: begin
        what = "read of an unmapped address";
        address = 12'h03C;
        error_expected = 1;
      end
      default: begin
        what = "IDLE transfer to IRQ_ENABLE";
        address = REG_IRQ_ENABLE;
        data = IRQ_ENABLE_AFTER;
      end
    endcase
    what = $sformatf("%s at hclk edge %0d after hresetn", what, cycle);

    set_before_bus_reset();
    pulse_reset(0, 0, 1, 0, 0, AHB_RESET_NS);
    repeat (cycle - 1) begin
      @(posedge hclk);
      #1;
    end
    cut = 0;
    if (kind == IDLE_WRITE) begin
      ahb.idle_transfer(address, data);
    end else begin
      ahb.start_now = 1;
      ahb.transfer(write, address, data, 3'd2, value, error_response, cut);
      if (error_response != error_expected)
        fail($sformatf("%s: %s", what, error_response ? "ERROR" : "OKAY"));
      else if (!write && !error_expected && value !== expected)
        fail($sformatf("%s: 0x%08h, expected 0x%08h", what, value, expected));
    end
    if (cut || ahb.last_address_edge != cycle)
      fail($sformatf("%s: address phase %s at edge %0d", what, cut ? "cut" : "taken", ahb.last_address_edge));

    // the write effect, and the core domain's RATE_LO unchanged by a write of RATE
    case (kind)
      WRITE_IRQ_ENABLE: expect_read(what, REG_IRQ_ENABLE, IRQ_ENABLE_AFTER);
      WRITE_GEOMETRY: expect_read(what, REG_GEOMETRY, GEOMETRY_AFTER);
      WRITE_RATE: begin
        expect_read(what, REG_RATE, 32'h1);
        expect_read(what, REG_STATUS, STATUS_STOPPED_LO);
      end
      READ_EDAC, READ_UNMAPPED: expect_read(what, REG_STATUS, STATUS_STOPPED_LO);
      IDLE_WRITE: expect_read(what, REG_IRQ_ENABLE, 0);
      default: begin
      end
    endcase
  endtask

  // hresetn low for exactly its minimum length, placed so that it rises 1 ns after an hclk edge
  task automatic minimum_bus_reset();
    int cycles;
    cycles = int'($ceil((AHB_RESET_NS - 1.0) / HCLK_PERIOD));
    @(posedge hclk);
    #(cycles * HCLK_PERIOD + 1.0 - AHB_RESET_NS);
    hresetn = 0;
    #(AHB_RESET_NS);
    hresetn = 1;
  endtask

  // back-to-back reads of IRQ_ENABLE, each judged by whether hresetn came before it
  bit north_traffic_on;
  bit north_traffic_done;
  int north_reads_cut;
  int north_reads_after;
  int north_first_edge;

  task automatic north_traffic(input int resets_before);
    logic [31:0] value;
    logic [31:0] expected;
    bit error_response;
    bit cut;
    north_traffic_done = 0;
    north_reads_cut = 0;
    north_reads_after = 0;
    while (north_traffic_on) begin
      ahb.transfer(0, REG_IRQ_ENABLE, 0, 3'd2, value, error_response, cut);
      if (cut) begin
        north_reads_cut++;
        continue;
      end
      expected = (bus_resets == resets_before) ? IRQ_ENABLE_BEFORE : 0;
      if (error_response || value !== expected)
        fail($sformatf("north traffic: IRQ_ENABLE read %s 0x%08h, taken at hclk edge %0d after hresetn, expected 0x%08h",
                       error_response ? "ERROR" : "OKAY", value, ahb.last_address_edge, expected));
      if (bus_resets != resets_before) begin
        if (north_reads_after == 0)
          north_first_edge = ahb.last_address_edge;
        north_reads_after++;
      end
    end
    north_traffic_done = 1;
  endtask

  // pipelined sequences, built in the master's list
  function automatic void queue_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                         input bit error_expected, input logic [31:0] expected,
                                         input int planned_edge, input logic [2:0] size = 3'd2,
                                         input logic [31:0] mask = 32'hffff_ffff);
    ahb_transfer_t t;
    t.write = write;
    t.address = address;
    t.data = data;
    t.size = size;
    t.error_expected = error_expected;
    t.expected = expected;
    t.mask = mask;
    t.planned_edge = planned_edge;
    ahb.pipeline.push_back(t);
  endfunction

  function automatic int pipeline_cut();
    int cut;
    cut = 0;
    foreach (ahb.pipeline[i])
      cut += int'(ahb.pipeline[i].cut);
    return cut;
  endfunction

  localparam int PIPELINED_KINDS = 5;

  // A pipelined sequence whose first address phase is taken at the given edge after hresetn. The first
  // transfer is held while the register file leaves reset, and the next address phase waits on the bus
  // through its wait states. The edges follow the interface document (Resets): a held transfer completes at
  // edge 5, a GEOMETRY write at edge 6 and an ERROR response at edge 6.
  task automatic pipelined_after_reset(input int cycle, input int kind);
    string what;
    ahb.pipeline.delete();
    case (kind)
      0: begin
        what = "write of IRQ_ENABLE, then reads";
        queue_transfer(1, REG_IRQ_ENABLE, IRQ_ENABLE_AFTER, 0, 0, cycle);
        queue_transfer(0, REG_IRQ_ENABLE, 0, 0, IRQ_ENABLE_AFTER, 5);
        queue_transfer(0, REG_GEOMETRY, 0, 0, GEOMETRY_RESET, 6);
        queue_transfer(0, REG_RATE, 0, 0, 0, 7);
      end
      1: begin
        what = "read of RATE, then writes and reads";
        queue_transfer(0, REG_RATE, 0, 0, 0, cycle);
        queue_transfer(1, REG_RATE, 32'h1, 0, 0, 5);
        queue_transfer(0, REG_RATE, 0, 0, 32'h1, 6);
        queue_transfer(1, REG_IRQ_ENABLE, IRQ_ENABLE_AFTER, 0, 0, 7);
        queue_transfer(0, REG_IRQ_ENABLE, 0, 0, IRQ_ENABLE_AFTER, 8);
        queue_transfer(0, REG_STATUS, 0, 0, STATUS_STOPPED_LO, 9);
      end
      2: begin
        what = "write of GEOMETRY, then GEOMETRY again";
        queue_transfer(1, REG_GEOMETRY, GEOMETRY_AFTER, 0, 0, cycle);
        queue_transfer(0, REG_GEOMETRY, 0, 0, GEOMETRY_AFTER, 6);
        queue_transfer(1, REG_GEOMETRY, GEOMETRY_BEFORE, 0, 0, 7);
        queue_transfer(0, REG_GEOMETRY, 0, 0, GEOMETRY_BEFORE, 9);
      end
      3: begin
        // the EDAC read waits for the memory domain, so the edges after it are not planned
        what = "read of EDAC, then reads and a write";
        queue_transfer(0, REG_EDAC, 0, 0, 0, cycle);
        queue_transfer(0, REG_STATUS, 0, 0, STATUS_STOPPED_LO, 0);
        queue_transfer(1, REG_IRQ_ENABLE, IRQ_ENABLE_AFTER, 0, 0, 0);
        queue_transfer(0, REG_IRQ_ENABLE, 0, 0, IRQ_ENABLE_AFTER, 0);
      end
      default: begin
        what = "read of an unmapped address, then a write and reads";
        queue_transfer(0, 12'h03C, 0, 1, 0, cycle);
        queue_transfer(1, REG_IRQ_ENABLE, IRQ_ENABLE_AFTER, 0, 0, 6);
        queue_transfer(0, REG_IRQ_ENABLE, 0, 0, IRQ_ENABLE_AFTER, 7);
        queue_transfer(1, REG_ID, 32'h1, 1, 0, 8);
        queue_transfer(0, REG_ID, 0, 0, ID_VALUE, 10);
        queue_transfer(0, REG_RATE, 0, 0, 0, 11);
      end
    endcase

    set_before_bus_reset();
    pulse_reset(0, 0, 1, 0, 0, AHB_RESET_NS);
    repeat (cycle - 1) begin
      @(posedge hclk);
      #1;
    end
    ahb.start_now = 1;
    ahb.run_pipeline();
    if (pipeline_cut() != 0)
      fail($sformatf("pipelined %s from hclk edge %0d after hresetn: %0d transfers not completed", what, cycle,
                     pipeline_cut()));
  endtask

  // A pipelined sequence of random register accesses while frames run, judged against the register values
  // that the bench keeps, and closed by reads of the two registers written. Configuration writes are
  // refused with ERROR, GEOMETRY after its wait state.
  task automatic pipelined_traffic(input config_t c, input int length, inout logic [31:0] irq_enable);
    ahb.pipeline.delete();
    repeat (length) begin
      logic [31:0] value;
      value = 32'($urandom);
      case ($urandom_range(11))
        0: queue_transfer(0, REG_ID, 0, 0, ID_VALUE, 0);
        1: begin
          queue_transfer(1, REG_IRQ_ENABLE, value, 0, 0, 0);
          irq_enable = value & 32'hf;
        end
        2: queue_transfer(0, REG_IRQ_ENABLE, 0, 0, irq_enable, 0);
        3: queue_transfer(0, REG_CTRL, 0, 0, 32'h1, 0);
        4: queue_transfer(1, REG_GEOMETRY, GEOMETRY_AFTER, 1, 0, 0);
        5: queue_transfer(0, REG_GEOMETRY, 0, 0, geometry_word(c.range_blocks, c.pulse_groups), 0);
        6: queue_transfer(1, REG_TIMING0, value, 1, 0, 0);
        7: queue_transfer(0, REG_EDAC, 0, 0, 0, 0);
        8: queue_transfer(0, 12'h03C, 0, 1, 0, 0);
        9: queue_transfer(0, REG_ID, 0, 1, 0, 0, 3'd1);
        10: queue_transfer(0, REG_STATUS, 0, 0, (32'h1 << ST_CORE_RUN) | (32'h1 << ST_MEM_RUN)
                           | (32'h1 << ST_INIT_DONE), 0, 3'd2, 32'h7f);
        default: queue_transfer(1, REG_ID, value, 1, 0, 0);
      endcase
    end
    queue_transfer(0, REG_IRQ_ENABLE, 0, 0, irq_enable, 0);
    queue_transfer(0, REG_GEOMETRY, 0, 0, geometry_word(c.range_blocks, c.pulse_groups), 0);
    ahb.run_pipeline();
    if (pipeline_cut() != 0)
      fail($sformatf("pipelined traffic: %0d transfers not completed", pipeline_cut()));
  endtask

  task automatic test_bus_reset();
    config_t c;
    int frames;
    int resets;
    logic [31:0] irq_enable;
    watchdog_ns = 400000;
    power_on();

    // a half-rate start leaves RATE_LO set in the core domain and the SDRAM initialized
    c = default_config();
    c.range_blocks = 1;
    c.pulse_groups = 1;
    c.rate_lo = 1;
    configure(c);
    source.budget = frame_samples(c);
    start_datapath();
    wait_frames_out(1, 100000);
    stop_and_drain(20000);
    expect_read("stopped at half rate", REG_STATUS, STATUS_STOPPED_LO);

    // hresetn in an address phase, a data phase, the wait states of a GEOMETRY write, an EDAC read and a write
    // held after hresetn, and each cycle of an ERROR response
    cut_by_bus_reset("an address phase", 0, 1, REG_IRQ_ENABLE, IRQ_ENABLE_AFTER, -8.0, 1, 0);
    cut_by_bus_reset("a data phase", 0, 1, REG_IRQ_ENABLE, IRQ_ENABLE_AFTER, 8.0, 1, 0);
    cut_by_bus_reset("the wait state of a GEOMETRY write", 0, 1, REG_GEOMETRY, GEOMETRY_AFTER, 8.0, 0, 0);
    cut_by_bus_reset("a wait state of an EDAC read", 0, 0, REG_EDAC, 0, HCLK_PERIOD + 8.0, 0, 0);
    cut_by_bus_reset("the first cycle of an ERROR response", 0, 1, REG_ID, 32'h1, 8.0, 0, 1);
    cut_by_bus_reset("the second cycle of an ERROR response", 0, 1, REG_ID, 32'h1, HCLK_PERIOD + 8.0, 1, 1);
    cut_by_bus_reset("a wait state of a write held after hresetn", 1, 1, REG_IRQ_ENABLE, IRQ_ENABLE_AFTER,
                     HCLK_PERIOD + 8.0, 0, 0);
    write_during_bus_reset();

    // reads and writes in each of the first four cycles after hresetn
    for (int cycle = 1; cycle <= 4; cycle++)
      for (int kind = READ_IRQ_ENABLE; kind <= IDLE_WRITE; kind++)
        first_cycle_access(cycle, first_access_t'(kind));

    // pipelined sequences whose first transfer waits while the register file leaves reset
    for (int cycle = 1; cycle <= 4; cycle++)
      for (int kind = 0; kind < PIPELINED_KINDS; kind++)
        pipelined_after_reset(cycle, kind);
    figure("pipelined_transfers_after_reset", ahb.pipelined_done);
    figure("pipelined_held_after_reset", ahb.pipelined_held);

    // hresetn alone at its minimum length in mid-frame, cutting a read of back-to-back north traffic
    c = default_config();
    c.range_blocks = 1;
    c.pulse_groups = 1;
    configure(c);
    source.budget = -1;
    sink.stall_percent = 10;
    start_datapath();
    wait_frames_out(board.frames_out + 1, 100000);
    wait (board.in_pulse == 16);
    frames = board.frames_in;
    ahb.write(REG_IRQ_ENABLE, IRQ_ENABLE_BEFORE);
    resets = bus_resets;
    north_traffic_on = 1;
    fork
      north_traffic(resets);
    join_none
    #200;
    wait (ahb.in_transfer);
    minimum_bus_reset();
    #300;
    north_traffic_on = 0;
    wait (north_traffic_done);
    if (north_reads_cut != 1 || north_reads_after == 0 || north_first_edge != 1)
      fail($sformatf("north traffic: %0d reads cut by hresetn and %0d after it, the first at hclk edge %0d; planned 1, 1 or more, 1",
                     north_reads_cut, north_reads_after, north_first_edge));
    expect_read("after hresetn in mid-frame", REG_CTRL, 0);
    expect_read("after hresetn in mid-frame", REG_GEOMETRY, GEOMETRY_RESET);
    wait_status(ST_IDLE, 1, 100000, "idle after hresetn in mid-frame");
    if (board.frames_in != frames + 1 || board.in_pulse != 0 || board.in_bin != 0 || board.pending_frames() != 0)
      fail($sformatf("hresetn in mid-frame: %0d frames in (pulse %0d bin %0d), %0d not sent; expected %0d and none",
                     board.frames_in, board.in_pulse, board.in_bin, board.pending_frames(), frames + 1));
    configure(c);
    start_datapath();
    wait_frames_out(board.frames_out + 2, 100000);
    stop_and_drain(50000);

    // pipelined sequences in traffic, then hresetn inside one of them and a pipelined sequence from the first
    // cycle after it, whose first transfer is held
    irq_enable = IRQ_ENABLE_BEFORE;
    ahb.write(REG_IRQ_ENABLE, irq_enable);
    start_datapath();
    repeat (8)
      pipelined_traffic(c, 12, irq_enable);
    wait (board.in_pulse == 16);
    frames = board.frames_in;
    ahb.pipeline.delete();
    repeat (24)
      queue_transfer(0, REG_IRQ_ENABLE, 0, 0, irq_enable, 0);
    fork
      ahb.run_pipeline();
      begin
        #200;
        minimum_bus_reset();
      end
    join
    if (pipeline_cut() == 0 || pipeline_cut() == 24)
      fail($sformatf("pipelined reads cut by hresetn: %0d of 24 cut, some before and after it planned",
                     pipeline_cut()));
    ahb.pipeline.delete();
    queue_transfer(1, REG_IRQ_ENABLE, IRQ_ENABLE_AFTER, 0, 0, 1);
    queue_transfer(0, REG_IRQ_ENABLE, 0, 0, IRQ_ENABLE_AFTER, 5);
    queue_transfer(0, REG_CTRL, 0, 0, 0, 6);
    queue_transfer(0, REG_GEOMETRY, 0, 0, GEOMETRY_RESET, 7);
    queue_transfer(0, REG_ID, 0, 0, ID_VALUE, 8);
    ahb.start_now = 1;
    ahb.run_pipeline();
    if (pipeline_cut() != 0)
      fail($sformatf("pipelined sequence after hresetn in traffic: %0d transfers not completed", pipeline_cut()));
    wait_status(ST_IDLE, 1, 100000, "idle after hresetn in a pipelined sequence");
    if (board.frames_in != frames + 1 || board.in_pulse != 0 || board.in_bin != 0 || board.pending_frames() != 0)
      fail($sformatf("hresetn in a pipelined sequence: %0d frames in (pulse %0d bin %0d), %0d not sent; expected %0d and none",
                     board.frames_in, board.in_pulse, board.in_bin, board.pending_frames(), frames + 1));
    figure("pipelined_transfers", ahb.pipelined_done);
    figure("pipelined_held", ahb.pipelined_held);
    figure("out_start_latency_cycles", sink.latency_max);
  endtask

  // EDAC: single and double errors in data and check bits
  task automatic inject(input config_t c, input int frame, input int region, input int pulse, input int bin,
                        input int first_bit, input int second_bit);
    int bank;
    int row;
    int column;
    logic [71:0] mask;
    mask = '0;
    mask[first_bit] = 1;
    if (second_bit >= 0) begin
      mask[second_bit] = 1;
      board.add_corruption(frame, pulse, bin & ~1, mask[31:0]);
      board.add_corruption(frame, pulse, bin | 1, mask[63:32]);
    end
    sample_address(c.range_blocks, region, pulse, bin, bank, row, column);
    memory.inject_error(bank, row, column, mask);
  endtask

  task automatic test_edac();
    config_t c;
    logic [31:0] value;
    int frame;
    int region;
    int corrected;
    int uncorrectable;
    watchdog_ns = 1.0e6;
    power_on();
    c = default_config();
    configure(c);
    sink.stall_percent = 10;
    ahb.write(REG_IRQ_ENABLE, 32'h1 << IRQ_UNCORRECTABLE);
    source.budget = frame_samples(c);
    start_datapath();
    wait_frames_out(1, 200000);
    stop_and_drain(20000);
    ahb.read_check(REG_EDAC, 0, 32'hffff_ffff);

    // six single and three double errors in one frame
    frame = board.next_frame();
    region = next_region();
    inject(c, frame, region, 0, 0, 0, -1);
    inject(c, frame, region, 3, 10, 63, -1);
    inject(c, frame, region, 31, 126, 40, -1);
    inject(c, frame, region, 7, 64, 64, -1);
    inject(c, frame, region, 20, 100, 71, -1);
    inject(c, frame, region, 12, 33, 17, -1);
    inject(c, frame, region, 5, 2, 3, 35);
    inject(c, frame, region, 9, 70, 66, 69);
    inject(c, frame, region, 30, 96, 12, 68);
    source.budget = frame_samples(c);
    start_datapath();
    wait_frames_out(2, 200000);
    stop_and_drain(20000);
    if (memory.injected_single != 6 || memory.injected_double != 3)
      fail($sformatf("%0d single and %0d double errors reached the block, 6 and 3 injected",
                     memory.injected_single, memory.injected_double));
    ahb.read_check(REG_EDAC, {16'd3, 16'd6}, 32'hffff_ffff);
    ahb.read_check(REG_EDAC, 0, 32'hffff_ffff);
    if (!ahb_irq)
      fail("ahb_irq low after an uncorrectable error");
    ahb.read_check(REG_IRQ_STATUS, 32'h1 << IRQ_UNCORRECTABLE, 32'hffff_ffff);
    ahb.write(REG_IRQ_STATUS, 32'h1 << IRQ_UNCORRECTABLE);
    #100;
    if (ahb_irq)
      fail("ahb_irq high after IRQ_STATUS.UNCORRECTABLE was cleared");

    // EDAC read while errors arrive: every error is counted by one read
    frame = board.next_frame();
    region = next_region();
    for (int i = 0; i < 12; i++)
      inject(c, frame, region, (i * 7) % 32, (i * 29) % 128, (i * 13) % 72, -1);
    corrected = 0;
    uncorrectable = 0;
    source.budget = frame_samples(c);
    start_datapath();
    while (board.frames_out < 3) begin
      ahb.read(REG_EDAC, value);
      corrected += int'(value[15:0]);
      uncorrectable += int'(value[31:16]);
      #1500;
    end
    stop_and_drain(20000);
    ahb.read(REG_EDAC, value);
    corrected += int'(value[15:0]);
    uncorrectable += int'(value[31:16]);
    if (corrected != 12 || uncorrectable != 0)
      fail($sformatf("EDAC reads during traffic summed to %0d corrected and %0d uncorrectable, 12 and 0 injected",
                     corrected, uncorrectable));

    // EDAC read during a memory reset is answered at once
    fork
      pulse_reset(0, 1, 0, 0, DATAPATH_RESET_NS, 0);
      begin
        #80;
        ahb.read(REG_EDAC, value);
        if (value != 0)
          fail($sformatf("EDAC read during rst_mem_n returned 0x%08h", value));
        if (ahb.last_wait_states > 2)
          fail($sformatf("EDAC read during rst_mem_n took %0d wait states", ahb.last_wait_states));
        check_status(ST_EDAC_STALE, 1, "EDAC_STALE after an EDAC read during rst_mem_n");
      end
    join
    datapath_reset_mark();
    probe_after_datapath_reset();
    wait_status(ST_IDLE, 1, 2000, "idle after a memory reset");
    check_status(ST_EDAC_STALE, 1, "EDAC_STALE held until the next answered read");
    ahb.read_check(REG_EDAC, 0, 32'hffff_ffff);
    check_status(ST_EDAC_STALE, 0, "EDAC_STALE cleared by an answered read");
    ahb.write(REG_IRQ_STATUS, 32'hf);
    source.budget = frame_samples(c);
    start_datapath();
    wait_frames_out(board.frames_out + 1, 200000);
    stop_and_drain(20000);
    ahb.read_check(REG_EDAC, 0, 32'hffff_ffff);
    figure("out_start_latency_cycles", sink.latency_max);
  endtask

  // configuration writes while running are refused
  task automatic check_config_locked();
    logic [31:0] saved [7];
    logic [11:0] registers [7];
    registers = '{REG_RATE, REG_GEOMETRY, REG_TIMING0, REG_TIMING1, REG_TIMING2, REG_MODE, REG_INIT_WAIT};
    foreach (registers[i])
      ahb.read(registers[i], saved[i]);
    ahb.expect_error(1, REG_RATE, ~saved[0], 3'd2);
    ahb.expect_error(1, REG_GEOMETRY, 32'h0001_0001, 3'd2);
    ahb.expect_error(1, REG_TIMING0, ~saved[2], 3'd2);
    ahb.expect_error(1, REG_TIMING1, ~saved[3], 3'd2);
    ahb.expect_error(1, REG_TIMING2, ~saved[4], 3'd2);
    ahb.expect_error(1, REG_MODE, ~saved[5], 3'd2);
    ahb.expect_error(1, REG_INIT_WAIT, ~saved[6], 3'd2);
    foreach (registers[i])
      ahb.read_check(registers[i], saved[i], 32'hffff_ffff);
  endtask

  // design review cases: DR-1, DR-2 and DR-7 through rate switches, DR-3, DR-4 and DR-9
  task automatic test_review();
    config_t c;
    longint stalls;
    watchdog_ns = 3.0e6;
    power_on();
    c = default_config();
    c.range_blocks = 2;
    c.pulse_groups = 2;
    configure(c);
    sink.stall_percent = 10;
    start_datapath();
    check_config_locked();
    wait_frames_out(2, 300000);

    // DR-9: a configuration write right after ENABLE is cleared
    ahb.write(REG_CTRL, 32'h0);
    ahb.expect_error(1, REG_GEOMETRY, geometry_word(3, 2), 3'd2);
    wait_status(ST_IDLE, 1, 200000, "idle after stop");
    ahb.read_check(REG_GEOMETRY, geometry_word(2, 2), 32'hffff_ffff);

    // DR-4 and DR-7: B mod 4 = 3 at half rate, then B mod 4 = 1 back at full rate
    c.range_blocks = 3;
    c.rate_lo = 1;
    configure(c);
    start_datapath();
    check_clock_enables(1);
    wait_frames_out(board.frames_out + 2, 800000);
    stop_and_drain(200000);
    c.range_blocks = 1;
    c.pulse_groups = 3;
    c.rate_lo = 0;
    configure(c);
    start_datapath();
    check_clock_enables(0);
    wait_frames_out(board.frames_out + 2, 300000);
    stop_and_drain(200000);

    // DR-3: the east port stalls for longer than a frame time
    c.range_blocks = 2;
    c.pulse_groups = 2;
    configure(c);
    start_datapath();
    wait_frames_in(board.frames_in + 1, 200000);
    sink.paused = 1;
    stalls = 0;
    repeat (9000) begin
      @(posedge clk_core);
      if (in_clk_en && in_tvalid && !in_tready)
        stalls++;
    end
    if (stalls < 2000)
      fail($sformatf("west port stalled only %0d cycles while the east port was held", stalls));
    sink.paused = 0;
    wait_frames_out(board.frames_in, 300000);
    stop_and_drain(200000);
    figure("dr3_west_stall_cycles", stalls);
    figure("out_start_latency_cycles", sink.latency_max);
  endtask

  task automatic run_frame(input config_t c);
    c.range_blocks = 2;
    configure(c);
    start_datapath();
    wait_frames_out(board.frames_out + 1, 400000);
    stop_and_drain(200000);
  endtask

  // second review cases a to c
  task automatic test_cases_1();
    config_t c;
    longint base;
    int frames;
    watchdog_ns = 2.0e6;
    power_on();

    // a: tRRD between ACTIVATEs of different banks just after a refresh
    c = default_config();
    c.t_rrd = 4;
    c.t_refi = 120;
    configure(c);
    sink.stall_percent = 10;
    start_datapath();
    wait_frames_out(2, 300000);
    if (memory.bank_pairs_after_refresh == 0)
      fail("no refresh was followed by ACTIVATEs of two banks at tRRD");
    figure("refreshes", memory.refreshes);
    figure("bank_pairs_after_refresh", memory.bank_pairs_after_refresh);
    stop_and_drain(200000);

    // scheduler corners: every timing at its minimum, then a small T_WR at half rate with long tRRD and tRFC,
    // then long row timings
    c = default_config();
    c.t_rcd = 1;
    c.t_rp = 1;
    c.t_rrd = 1;
    c.t_wr = 1;
    c.t_ras = 1;
    c.t_rc = 1;
    c.t_rfc = 1;
    c.t_refi = 200;
    run_frame(c);
    c = default_config();
    c.rate_lo = 1;
    c.t_wr = 1;
    c.t_rrd = 7;
    c.t_rfc = 12;
    c.t_refi = 200;
    run_frame(c);
    c = default_config();
    c.t_rcd = 15;
    c.t_rp = 15;
    c.t_ras = 31;
    c.t_rc = 31;
    c.t_refi = 300;
    run_frame(c);

    // b: core resets during write runs leave only legal commands and the mode unchanged
    c = default_config();
    configure(c);
    for (int point = 0; point < 6; point++) begin
      start_datapath();
      base = memory.write_words;
      wait (memory.write_words > base + 16 * point);
      #(7.0 * point);
      pulse_reset(1, 0, 0, DATAPATH_RESET_NS, 0, 0);
      datapath_reset_mark();
      probe_after_datapath_reset();
      wait_status(ST_IDLE, 1, 2000, "idle after a core reset");
    end
    if (memory.mode_loads != 1)
      fail($sformatf("%0d LOAD MODE REGISTER commands, expected 1", memory.mode_loads));
    start_datapath();
    wait_frames_out(board.frames_out + 1, 200000);
    stop_and_drain(200000);

    // c: hresetn during a half-rate frame with reads in flight
    c.rate_lo = 1;
    configure(c);
    start_datapath();
    wait_frames_out(board.frames_out + 1, 400000);
    wait (board.in_pulse == 8);
    base = memory.read_words;
    wait (memory.read_words > base + 100);
    frames = board.frames_in;
    pulse_reset(0, 0, 1, 0, 0, AHB_RESET_NS);
    #100;
    check_status(ST_RATE_LO, 1, "rate after hresetn");
    check_clock_enables(1);
    wait_status(ST_IDLE, 1, 400000, "idle after hresetn at half rate");
    if (board.frames_in != frames + 1 || board.pending_frames() != 0)
      fail($sformatf("hresetn at half rate: %0d frames in (expected %0d), %0d not sent", board.frames_in,
                     frames + 1, board.pending_frames()));
    check_status(ST_RATE_LO, 1, "rate unchanged until the next start");
    c.rate_lo = 0;
    configure(c);
    start_datapath();
    check_clock_enables(0);
    wait_frames_out(board.frames_out + 1, 200000);
    stop_and_drain(200000);
    figure("out_start_latency_cycles", sink.latency_max);
  endtask

  // second review cases d to f
  task automatic test_cases_2();
    config_t c;
    logic [31:0] status;
    int region;
    int bank;
    int row;
    int column;
    watchdog_ns = 2.0e6;
    power_on();

    // d: not idle while a frame waits in SDRAM
    c = default_config();
    configure(c);
    sink.paused = 1;
    source.budget = frame_samples(c);
    start_datapath();
    wait_frames_in(1, 100000);
    #5000;
    ahb.write(REG_CTRL, 32'h0);
    repeat (20) begin
      #1500;
      read_status(status);
      if (status[ST_IDLE])
        fail("STATUS.IDLE high while a frame has not been sent");
    end
    ahb.expect_error(1, REG_GEOMETRY, geometry_word(2, 1), 3'd2);
    ahb.read_check(REG_GEOMETRY, geometry_word(4, 1), 32'hffff_ffff);
    sink.paused = 0;
    wait_status(ST_IDLE, 1, 100000, "idle once the frame has left");
    if (board.frames_out != 1)
      fail($sformatf("%0d frames out, expected 1", board.frames_out));
    ahb.write(REG_GEOMETRY, geometry_word(2, 2));
    c.range_blocks = 2;
    c.pulse_groups = 2;
    configure(c);

    // e: memory reset inside a frame; later frames start at pulse 0 in region 0
    sink.stall_percent = 10;
    source.budget = -1;
    start_datapath();
    wait_frames_out(board.frames_out + 1, 200000);
    wait (board.in_pulse == 40);
    pulse_reset(0, 1, 0, 0, DATAPATH_RESET_NS, 0);
    datapath_reset_mark();
    probe_after_datapath_reset();
    wait_status(ST_IDLE, 1, 2000, "idle after a memory reset");
    region = next_region();
    if (region != 0)
      fail("bench: region after reset not 0");
    sample_address(c.range_blocks, 0, 0, 0, bank, row, column);
    memory.inject_error(bank, row, column, 72'h1);
    sample_address(c.range_blocks, 1, 33, 40, bank, row, column);
    memory.inject_error(bank, row, column, 72'h2);
    start_datapath();
    wait_frames_out(board.frames_out + 3, 400000);
    if (memory.injected_single != 2)
      fail($sformatf("frames after a memory reset not in regions 0 and 1 (%0d of 2 marked words read)",
                     memory.injected_single));
    stop_and_drain(200000);
    ahb.read_check(REG_EDAC, 2, 32'hffff_ffff);

    // f: strobes while out_block_ready is low are ignored and counted
    c = default_config();
    configure(c);
    ahb.write(REG_IRQ_STATUS, 32'hf);
    ahb.write(REG_UNDERRUNS, 0);
    sink.last_hold_cycles = 40;
    start_datapath();
    wait_frames_out(board.frames_out + 1, 200000);
    for (int i = 0; i < 3; i++) begin
      wait (sink.tile_active && sink.tile_sample > 100 + 200 * i);
      sink.strobe_request = 1;
    end
    wait_frames_out(board.frames_out + 1, 200000);
    stop_and_drain(200000);
    sink.strobe_request = 1;
    #200;
    if (sink.refused_strobes != 4)
      fail($sformatf("bench sent %0d refused strobes, 4 planned", sink.refused_strobes));
    ahb.read_check(REG_UNDERRUNS, 32'(sink.refused_strobes), 32'hffff_ffff);
    ahb.read_check(REG_IRQ_STATUS, 32'h1 << IRQ_UNDERRUN, 32'hffff_ffff);
    ahb.write(REG_UNDERRUNS, 0);
    ahb.read_check(REG_UNDERRUNS, 0, 32'hffff_ffff);
    figure("out_start_latency_cycles", sink.latency_max);
  endtask

  // counterexamples of the scheduler models, each as a directed case judged by the SDRAM model
  function automatic config_t minimum_timing(int range_blocks, int pulse_groups, bit rate_lo);
    config_t c;
    c = default_config();
    c.range_blocks = range_blocks;
    c.pulse_groups = pulse_groups;
    c.rate_lo = rate_lo;
    c.t_rcd = 1;
    c.t_rp = 1;
    c.t_rrd = 1;
    c.t_wr = 1;
    c.t_ras = 1;
    c.t_rc = 1;
    c.t_rfc = 1;
    c.t_mrd = 1;
    return c;
  endfunction

  // a phase that leaves frames unfinished ends with both datapath resets, which empty the regions
  task automatic abort_phase();
    pulse_reset(1, 1, 0, DATAPATH_RESET_NS, DATAPATH_RESET_NS, 0);
    datapath_reset_mark();
    probe_after_datapath_reset();
    wait_status(ST_IDLE, 1, 2000, "idle after the reset that ends a phase");
  endtask

  task automatic wait_refreshes(input int count, input real timeout_ns, input string what);
    longint base;
    real started;
    base = memory.refreshes;
    started = $realtime;
    while (memory.refreshes < base + count) begin
      #100;
      if ($realtime - started > timeout_ns) begin
        fail($sformatf("%0d of %0d refreshes after %0.0f ns: %s", memory.refreshes - base, count, timeout_ns, what));
        return;
      end
    end
  endtask

  function automatic string rate_name(bit rate_lo);
    return rate_lo ? "half rate" : "full rate";
  endfunction

  // waits until the SDRAM has taken count more WRITE (write set) or READ commands
  task automatic wait_columns(input bit write, input int count, input real timeout_ns, input string what);
    longint target;
    real started;
    target = (write ? memory.write_commands : memory.read_commands) + count;
    started = $realtime;
    while ((write ? memory.write_commands : memory.read_commands) < target) begin
      #100;
      if ($realtime - started > timeout_ns) begin
        fail($sformatf("%0d %s commands missing after %0.0f ns: %s",
                       target - (write ? memory.write_commands : memory.read_commands), write ? "WRITE" : "READ",
                       timeout_ns, what));
        return;
      end
    end
  endtask

  task automatic test_model_cases();
    config_t c;
    int refresh_intervals [4];
    int row_timings [3];
    longint base;
    longint stalls;
    int frames;
    int frames_written;
    int frames_read;
    real half_full;
    real write_start;
    watchdog_ns = 3.0e6;
    power_on();

    // tRFC before ACTIVATE, with a refresh every 80 cycles
    for (int rate = 0; rate < 2; rate++) begin
      $display("%0.3f ns: tRFC case at %s", $realtime, rate_name(rate));
      c = minimum_timing(5, 1, rate);
      c.t_rfc = 63;
      c.t_refi = 80;
      configure(c);
      memory.clear_figures();
      start_datapath();
      wait_refreshes(30, 100000, $sformatf("tRFC case at %s", rate_name(rate)));
      if (memory.refresh_to_activate_min > 10.0 * (c.t_rfc + 10))
        fail($sformatf("tRFC case at %s: no ACTIVATE within 10 cycles of tRFC after a refresh (closest %0.1f ns)",
                       rate_name(rate), memory.refresh_to_activate_min));
      figure($sformatf("refresh_to_activate_min_ns_%s", rate ? "lo" : "hi"), memory.refresh_to_activate_min);
      figure($sformatf("refresh_gap_min_ns_%s", rate ? "lo" : "hi"), memory.refresh_gap_min);
      abort_phase();
    end

    // refresh under a stream of writes, with out_block_start withheld
    for (int rate = 0; rate < 2; rate++) begin
      for (int i = 0; i < 2; i++) begin
        c = default_config();
        c.range_blocks = 16;
        c.pulse_groups = 2;
        c.rate_lo = rate;
        c.t_wr = 15;
        c.t_rp = 15;
        c.t_refi = (i == 0) ? 780 : 64;
        $display("%0.3f ns: write stream at %s, T_REFI %0d", $realtime, rate_name(rate), c.t_refi);
        configure(c);
        sink.auto_strobe = 0;
        start_datapath();
        frames = int'(memory.refreshes);
        wait_columns(1, 64 * ((i == 0) ? 3 : 1), 200000, "write stream");
        figure($sformatf("write_stream_refreshes_%0d_%s", c.t_refi, rate ? "lo" : "hi"), memory.refreshes - frames);
        abort_phase();
        sink.auto_strobe = 1;
      end
    end

    // A refresh request at every phase of a burst pair, in the write-only and then the read-only half of a
    // one-tile frame. T_REFI is prime to the 16 cycles of a pair, so the requests walk over its phases.
    refresh_intervals = '{17, 19, 23, 29};
    for (int setting = 0; setting < 3; setting++) begin
      foreach (refresh_intervals[i]) begin
        c = minimum_timing(1, 1, setting < 2);
        c.t_wr = (setting == 1) ? 2 : 1;
        c.t_refi = refresh_intervals[i];
        $display("%0.3f ns: burst pairs at %s, T_WR %0d, T_REFI %0d", $realtime, rate_name(c.rate_lo), c.t_wr,
                 c.t_refi);
        configure(c);
        source.budget = frame_samples(c);
        start_datapath();
        wait_frames_out(board.frames_out + 1, 200000);
        stop_and_drain(20000);
      end
    end
    source.budget = -1;
    sink.stall_percent = 10;

    // write recovery at half rate with a small T_WR, with PRECHARGE after reads once the first frame is read
    for (int i = 0; i < 2; i++) begin
      c = default_config();
      c.range_blocks = 5;
      c.rate_lo = 1;
      c.t_ras = 1;
      c.t_rp = 1;
      c.t_rcd = 1;
      c.t_rc = 1;
      c.t_wr = (i == 0) ? 2 : 15;
      $display("%0.3f ns: write recovery at half rate, T_WR %0d", $realtime, c.t_wr);
      configure(c);
      memory.clear_figures();
      start_datapath();
      wait_frames_in(board.frames_in + 1, 300000);
      wait_columns(0, 3 * 64, 100000, "reads of the first frame");
      if (memory.tight_write_recoveries == 0 || memory.tight_read_precharges == 0)
        fail($sformatf("write recovery case, T_WR %0d: %0d PRECHARGE within 2 cycles of tWR, %0d within 3 of a READ",
                       c.t_wr, memory.tight_write_recoveries, memory.tight_read_precharges));
      figure($sformatf("tight_write_recoveries_%0d", c.t_wr), memory.tight_write_recoveries);
      figure($sformatf("tight_read_precharges_%0d", c.t_wr), memory.tight_read_precharges);
      abort_phase();
    end

    // the bank table bypass with every timing at its minimum
    for (int rate = 0; rate < 2; rate++) begin
      $display("%0.3f ns: bypass at %s", $realtime, rate_name(rate));
      c = minimum_timing(5, 2, rate);
      c.t_refi = 200;
      configure(c);
      start_datapath();
      wait_frames_in(board.frames_in + 1, 400000);
      wait_columns(0, 3 * 64, 100000, "reads of the first frame");
      abort_phase();
    end

    // tRRD between the ACTIVATEs that follow each refresh
    row_timings = '{2, 3, 15};
    for (int rate = 0; rate < 2; rate++) begin
      foreach (row_timings[i]) begin
        c = default_config();
        c.rate_lo = rate;
        c.t_rrd = row_timings[i];
        c.t_rcd = 1;
        c.t_refi = 50;
        $display("%0.3f ns: tRRD %0d at %s", $realtime, c.t_rrd, rate_name(rate));
        configure(c);
        memory.clear_figures();
        start_datapath();
        wait_columns(1, 64, 100000, "writes of the first half");
        if (memory.bank_pairs_after_refresh == 0)
          fail($sformatf("tRRD %0d at %s: no refresh followed by ACTIVATEs of two banks at tRRD", c.t_rrd,
                         rate_name(rate)));
        abort_phase();
      end
    end

    // a half requested once under long row timings, with the east port stalled for three frame times
    $display("%0.3f ns: long row timings with the east port stalled", $realtime);
    c = default_config();
    c.range_blocks = 1;
    c.t_rcd = 15;
    c.t_rp = 15;
    c.t_ras = 31;
    c.t_rc = 31;
    configure(c);
    frames_written = memory.frames_written;
    frames_read = memory.frames_read;
    frames = board.frames_in;
    start_datapath();
    wait_frames_out(board.frames_out + 2, 100000);
    sink.paused = 1;
    #(3.0 * frame_samples(c) * core_period);
    sink.paused = 0;
    wait_frames_out(board.frames_out + 1, 100000);
    stop_and_drain(100000);
    if (memory.frames_written - frames_written != board.frames_in - frames
        || memory.frames_read - frames_read != board.frames_in - frames)
      fail($sformatf("long row timings: %0d frames in, %0d written and %0d read in full", board.frames_in - frames,
                     memory.frames_written - frames_written, memory.frames_read - frames_read));

    // DR-3 and progress: out_block_start withheld for five frame times
    $display("%0.3f ns: out_block_start withheld", $realtime);
    c = default_config();
    c.range_blocks = 2;
    configure(c);
    start_datapath();
    wait_frames_out(board.frames_out + 1, 100000);
    sink.auto_strobe = 0;
    stalls = 0;
    repeat (5 * frame_samples(c)) begin
      @(posedge clk_core);
      if (in_clk_en && in_tvalid && !in_tready)
        stalls++;
    end
    sink.auto_strobe = 1;
    if (stalls < frame_samples(c))
      fail($sformatf("west port stalled only %0d cycles while out_block_start was withheld", stalls));
    figure("withheld_west_stall_cycles", stalls);
    wait_frames_out(board.frames_out + 2, 200000);
    stop_and_drain(200000);

    // ACTIVATE for a write after a refresh that followed the last READ
    $display("%0.3f ns: write after a refresh that followed the last READ", $realtime);
    c = default_config();
    c.range_blocks = 1;
    c.t_refi = 100;
    configure(c);
    source.budget = 2 * frame_samples(c);
    start_datapath();
    wait_frames_out(board.frames_out + 2, 100000);
    #500;
    if (memory.last_column_write)
      fail("the last column command before the pause is not a READ");
    wait_refreshes(1, 5000, "refresh after the last READ");
    base = board.samples_in + frame_samples(c);
    source.budget = frame_samples(c);
    wait (board.samples_in >= base);
    half_full = $realtime;
    wait_columns(1, 1, 5000, "first WRITE after the refresh");
    write_start = $realtime;
    figure("write_start_after_half_full_ns", write_start - half_full);
    // the limit adds 24 cycles for the hand-off crossing, the push and the command pipeline
    if (write_start - half_full > 10.0 * (c.t_rp + c.t_rcd + 24))
      fail($sformatf("first WRITE %0.1f ns after its half filled, limit %0.1f ns", write_start - half_full,
                     10.0 * (c.t_rp + c.t_rcd + 24)));
    wait_frames_out(board.frames_out + 1, 100000);
    stop_and_drain(20000);
    figure("out_start_latency_cycles", sink.latency_max);
  endtask

  // Both queues fill with bursts of all four banks and two rows per bank in every half, under long row
  // timings and with the east port always ready.
  bit deep_watch;
  longint deep_base_samples;
  longint deep_base_writes;
  longint deep_last_activates;
  int deep_waiting_max;
  int deep_busy_activates;

  // write bursts waiting at each ACTIVATE, counted from the halves filled at the west port
  always @(posedge clk_mem) begin
    int waiting;
    if (deep_watch && memory.activates != deep_last_activates) begin
      waiting = int'(32 * ((board.samples_in - board.dropped_in - deep_base_samples) / 1024)
                     - (memory.write_commands - deep_base_writes) / 2);
      if (waiting > deep_waiting_max)
        deep_waiting_max = waiting;
      if (waiting >= 20)
        deep_busy_activates++;
    end
    deep_last_activates = memory.activates;
  end

  task automatic test_deep_queues();
    config_t c;
    real in_rate;
    real out_rate;
    int frames;
    watchdog_ns = 3.0e6;
    power_on();

    // Six range blocks by four pulse groups, with short tRCD and tRAS against long tRP and tRC, leave the
    // write queue holding the last bursts of one pulse group, all row hits, ahead of the first bursts of the
    // next, which need rows of the same banks. The bursts that are given ACTIVATE and PRECHARGE then sit deep
    // in the queue. Two frames are written, then both datapath resets end the phase.
    $display("%0.3f ns: pulse-group changes deep in the write queue", $realtime);
    c = default_config();
    c.range_blocks = 6;
    c.pulse_groups = 4;
    c.t_rcd = 1;
    c.t_rp = 15;
    c.t_ras = 1;
    c.t_rc = 31;
    c.t_rrd = 1;
    configure(c);
    start_datapath();
    wait_frames_in(board.frames_in + 2, 1.0e6);
    figure("group_change_contested_activates", memory.contested_activates);
    abort_phase();

    for (int rate = 0; rate < 2; rate++) begin
      string suffix;
      suffix = rate ? "lo" : "hi";
      $display("%0.3f ns: deep queues at %s", $realtime, rate_name(rate));
      c = default_config();
      c.range_blocks = 8;
      c.pulse_groups = 2;
      c.rate_lo = rate;
      c.t_rcd = 15;
      c.t_rp = 15;
      c.t_ras = 31;
      c.t_rc = 31;
      c.t_rrd = 15;
      configure(c);
      deep_waiting_max = 0;
      deep_busy_activates = 0;
      deep_base_samples = board.samples_in - board.dropped_in;
      deep_base_writes = memory.write_commands;
      deep_watch = 1;
      frames = board.frames_in;
      start_datapath();
      measure_throughput(frames + 1, frames + 2, in_rate, out_rate);
      stop_and_drain(400000);
      deep_watch = 0;
      if (board.mismatches != 0)
        fail($sformatf("deep queues at %s: %0d wrong samples", rate_name(rate), board.mismatches));
      if (deep_busy_activates == 0)
        fail($sformatf("deep queues at %s: no ACTIVATE with 20 or more write bursts waiting (most %0d)",
                       rate_name(rate), deep_waiting_max));
      figure({"deep_in_cycles_per_sample_", suffix}, in_rate);
      figure({"deep_out_cycles_per_sample_", suffix}, out_rate);
      figure({"deep_waiting_bursts_max_", suffix}, deep_waiting_max);
      figure({"deep_busy_activates_", suffix}, deep_busy_activates);
    end
    figure("enable_resets_high", enable_resets_high);
    figure("out_start_latency_cycles", sink.latency_max);
  endtask

  // start with the programmed configuration; written is the hclk edge that completed the ENABLE write
  task automatic start_marked(output real written);
    board.start();
    board.quiet = 0;
    sink.quiet = 0;
    source.running = 1;
    ports_closed = 0;
    memory.take_config();
    ahb.write(REG_CTRL, 32'h1);
    written = $realtime;
  endtask

  // the sweep named by +sweep, or every sweep of the run
  function automatic bit sweep_selected(string name);
    string only;
    if (!$value$plusargs("sweep=%s", only))
      return 1;
    return only == name;
  endfunction

  // commands at the pins and the first edge of a full-rate run of phy_clk_en, for the rate_switch sweeps
  typedef struct {
    real at;
    string name;
    real limit;
  } pin_command_t;

  bit pin_log_on;
  pin_command_t pin_commands [$];
  real mem_edge_time = -1.0e9;
  real mem_edge_gap;
  real full_rate_start = -1.0e9;
  bit cke_was_high;
  int landings [string];

  function automatic void log_pin_command(string name, real limit);
    pin_command_t entry;
    entry.at = $realtime;
    entry.name = name;
    entry.limit = limit;
    pin_commands.push_back(entry);
  endfunction

  always @(posedge clk_mem) begin
    logic [3:0] code;
    if (phy_clk_en === 1'b1) begin
      if ($realtime - mem_edge_time < 1.5 * MEM_PERIOD && mem_edge_gap > 1.5 * MEM_PERIOD)
        full_rate_start = mem_edge_time;
      mem_edge_gap = $realtime - mem_edge_time;
      mem_edge_time = $realtime;
      code = {phy_cs_n, phy_ras_n, phy_cas_n, phy_we_n};
      if (pin_log_on && phy_cke === 1'b1 && !cke_was_high)
        log_pin_command("cke", memory.init_wait_ns);
      cke_was_high = phy_cke === 1'b1;
      if (pin_log_on && phy_cs_n === 1'b0 && code !== 4'b0111)
        case (code)
          4'b0010: log_pin_command(phy_addr[10] ? "precharge_all" : "precharge", memory.t_rp_ns);
          4'b0001: log_pin_command("refresh", memory.t_rfc_ns);
          4'b0000: log_pin_command("mode", memory.t_mrd_ns);
          4'b0011: log_pin_command("activate", memory.t_rcd_ns);
          default: log_pin_command("column", 0.0);
        endcase
    end
  end

  // where the switch to full rate fell among the commands at the pins, counted by the command before it and
  // whether its limit had passed
  function automatic void place_switch(string sweep, int point, real since, real written);
    int previous;
    int following;
    string name;
    string line;
    if (full_rate_start < since) begin
      fail($sformatf("rate_switch: %s point %0d: no switch to full rate after %0.1f ns", sweep, point, since));
      return;
    end
    previous = -1;
    following = -1;
    foreach (pin_commands[i])
      if (pin_commands[i].at <= full_rate_start)
        previous = i;
      else if (following < 0)
        following = i;
    line = $sformatf("%s point %0d: ENABLE written at %0.1f ns, first full-rate edge %0.1f ns later", sweep, point,
                     written, full_rate_start - written);
    if (previous < 0) begin
      name = {sweep, "_switches_before_any"};
    end else begin
      name = {sweep, "_switches_after_", pin_commands[previous].name};
      if (full_rate_start - pin_commands[previous].at < pin_commands[previous].limit)
        name = {name, "_within_limit"};
      line = {line, $sformatf(", %0.1f ns after %s", full_rate_start - pin_commands[previous].at,
                              pin_commands[previous].name)};
    end
    if (following >= 0)
      line = {line, $sformatf(", %0.1f ns before %s", pin_commands[following].at - full_rate_start,
                              pin_commands[following].name)};
    $display("%0.3f ns: %s", $realtime, line);
    if (landings.exists(name))
      landings[name]++;
    else
      landings[name] = 1;
  endfunction

  // a stop with no frame in the block
  task automatic stop_idle();
    ahb.write(REG_CTRL, 32'h0);
    poll_idle(5000, "after a stop with no frame");
    ports_closed = 1;
  endtask

  // STATUS.IDLE read back to back, with no pause between reads
  task automatic poll_idle(input real timeout_ns, input string what);
    logic [31:0] status;
    real started;
    started = $realtime;
    do begin
      read_status(status);
      if ($realtime - started > timeout_ns) begin
        fail($sformatf("STATUS.IDLE low after %0.0f ns: %s (STATUS 0x%02h)", timeout_ns, what, status));
        return;
      end
    end while (!status[ST_IDLE]);
  endtask

  // the datapath stands idle at half rate; after a PRECHARGE ALL at the pins and a delay it is started at
  // full rate, then stopped and started once at half rate to return there
  localparam int REFRESH_POINTS = 140;
  localparam real REFRESH_STEP_NS = 4.0;

  task automatic refresh_sweep();
    config_t c;
    real written;
    real since;
    c = default_config();
    c.range_blocks = 1;
    c.pulse_groups = 1;
    c.t_rp = 15;
    c.t_rfc = 7;
    c.t_mrd = 2;
    c.t_refi = 55;
    c.rate_lo = 1;
    configure(c);
    source.budget = frame_samples(c);
    start_datapath();
    wait_frames_out(board.frames_out + 1, 200000);
    stop_and_drain(50000);

    for (int point = 0; point < REFRESH_POINTS; point++) begin
      ahb.write(REG_RATE, 32'h0);
      active.rate_lo = 0;
      memory.load_config(active);
      pin_commands.delete();
      since = $realtime;
      @(posedge clk_mem iff (phy_clk_en === 1'b1 && {phy_cs_n, phy_ras_n, phy_cas_n, phy_we_n} === 4'b0010
                              && phy_addr[10] === 1'b1));
      #(REFRESH_STEP_NS * point);
      start_marked(written);
      wait_status(ST_CORE_RUN, 1, 5000, "core domain running after a start at full rate");
      wait_status(ST_MEM_RUN, 1, 5000, "memory domain running after a start at full rate");
      check_status(ST_RATE_LO, 0, "full rate after the start");
      #400;
      stop_idle();
      place_switch("refresh", point, since, written);

      ahb.write(REG_RATE, 32'h1);
      active.rate_lo = 1;
      memory.load_config(active);
      start_datapath();
      stop_idle();
    end
  endtask

  // Each point resets the memory domain, starts initialization at half rate with a short ENABLE pulse and,
  // once IDLE is read high and a delay has passed, starts at full rate while the sequence runs.
  task automatic initialization_sweep(input string sweep, input config_t c, input int points, input real step_ns);
    real written;
    real since;
    for (int point = 0; point < points; point++) begin
      reset_datapath(0, 1);
      datapath_reset_mark();

      // The probe after the reset leaves a line start offered, and its own release of in_tvalid can lose the
      // race with the source's update when a clk_core edge falls within 1 ns before an hclk edge. Withdraw
      // the sample between core-clock edges, or a start would take it and wait for the rest of the frame.
      @(posedge clk_core);
      #2;
      source.restart(0);

      c.rate_lo = 1;
      configure(c);
      pin_commands.delete();
      since = $realtime;
      source.running = 0;
      ports_closed = 0;
      memory.take_config();
      ahb.write(REG_CTRL, 32'h1);
      ahb.write(REG_CTRL, 32'h0);
      poll_idle(5000, "after the ENABLE pulse that starts initialization");
      #(step_ns * point);
      ahb.write(REG_RATE, 32'h0);
      active.rate_lo = 0;
      memory.load_config(active);
      start_marked(written);
      wait_status(ST_CORE_RUN, 1, 5000, "core domain running after a start at full rate");
      wait_status(ST_MEM_RUN, 1, 5000, "memory domain running after a start at full rate");
      wait_status(ST_INIT_DONE, 1, 5000, "SDRAM initialized after a start during initialization");
      check_status(ST_RATE_LO, 0, "full rate after the start");
      stop_idle();
      place_switch(sweep, point, since, written);
    end

    // the SDRAM is initialized again with the configuration of whatever follows
    reset_datapath(0, 1);
    datapath_reset_mark();
  endtask

  // half-to-full rate switches during a refresh and during the SDRAM initialization
  task automatic test_rate_switch();
    config_t c;
    watchdog_ns = 3.0e6;
    power_on();
    source.budget = 0;
    pin_log_on = 1;

    if (sweep_selected("refresh")) begin
      $display("%0.3f ns: rate switches over a refresh, T_RP 15, T_RFC 7, T_REFI 55", $realtime);
      refresh_sweep();
    end

    // the issue's timings, then every timing at its reset value
    if (sweep_selected("init")) begin
      $display("%0.3f ns: rate switches over initialization, T_RP 8, T_RFC 20, T_MRD 10, INIT_WAIT 48", $realtime);
      c = default_config();
      c.range_blocks = 1;
      c.pulse_groups = 1;
      c.t_rp = 8;
      c.t_rfc = 20;
      c.t_mrd = 10;
      c.init_wait = 48;
      initialization_sweep("init", c, 135, 6.0);
    end
    if (sweep_selected("init_reset_values")) begin
      $display("%0.3f ns: rate switches over initialization, reset timings, INIT_WAIT 48", $realtime);
      c = default_config();
      c.range_blocks = 1;
      c.pulse_groups = 1;
      c.init_wait = 48;
      initialization_sweep("init_reset_values", c, 100, 5.0);
    end

    // a refresh request due at the end of initialization puts PRECHARGE ALL right after tMRD
    if (sweep_selected("init_mode")) begin
      $display("%0.3f ns: rate switches over initialization, T_MRD 10, T_REFI 1, INIT_WAIT 48", $realtime);
      c = minimum_timing(1, 1, 1);
      c.t_mrd = 10;
      c.t_refi = 1;
      c.init_wait = 48;
      initialization_sweep("init_mode", c, 60, 5.0);
    end
    pin_log_on = 0;

    // one frame at full rate after the sweeps
    c = default_config();
    c.range_blocks = 1;
    c.pulse_groups = 1;
    configure(c);
    source.budget = frame_samples(c);
    start_datapath();
    wait_frames_out(board.frames_out + 1, 100000);
    stop_and_drain(50000);
    foreach (landings[name])
      figure(name, landings[name]);
  endtask

  // rates at the clock enables over 32 pad-clock cycles: 0 full, 1 half, -1 neither
  task automatic measure_rates(output int core_rate, output int mem_rate);
    int high;
    int repeats;
    bit last;
    high = 0;
    repeats = 0;
    last = 0;
    repeat (32) begin
      @(posedge clk_core);
      high += int'(in_clk_en === 1'b1);
      repeats += int'(in_clk_en === last);
      last = in_clk_en;
    end
    core_rate = (high == 32) ? 0 : (high == 16 && repeats <= 1) ? 1 : -1;
    high = 0;
    repeats = 0;
    last = 0;
    repeat (32) begin
      @(posedge clk_mem);
      high += int'(phy_clk_en === 1'b1);
      repeats += int'(phy_clk_en === last);
      last = phy_clk_en;
    end
    mem_rate = (high == 32) ? 0 : (high == 16 && repeats <= 1) ? 1 : -1;
  endtask

  function automatic string rate_seen(int rate);
    return (rate < 0) ? "no steady rate" : rate_name(rate);
  endfunction

  // west samples kept from a line start on
  function automatic longint samples_kept();
    return board.samples_in - board.dropped_in;
  endfunction

  // The samples kept since kept_base, read before the last start, against one frame: exactly one where a frame
  // was under way at the stop, otherwise none or one. A stop must never let a sample of the next frame in.
  function automatic void check_frames_kept(string what, longint kept_base, bit frame_under_way);
    longint kept;
    longint frame;
    kept = samples_kept() - kept_base;
    frame = frame_samples(active);
    if (kept > frame || (frame_under_way && kept != frame))
      fail($sformatf("%s: the west port kept %0d samples after the start, one frame is %0d", what, kept, frame));
  endfunction

  // STATUS.IDLE has been read high
  function automatic void check_drained(string what);
    if (board.in_bin != 0 || board.in_pulse != 0)
      fail($sformatf("%s: west port stopped at pulse %0d bin %0d, not at a frame end", what, board.in_pulse,
                     board.in_bin));
    if (board.pending_frames() != 0 || board.out_tile != 0 || board.out_sample != 0)
      fail($sformatf("%s: idle with %0d frames not sent (tile %0d sample %0d)", what, board.pending_frames(),
                     board.out_tile, board.out_sample));
  endfunction

  // hresetn_start: the hresetn pulse has just been released. rate_before is the rate before the last start
  // and rate_written the RATE written for it; samples is the count of west samples before that start, and
  // kept_base the count of kept samples before the start that began the frame.
  real bus_reset_idle_max;

  task automatic judge_bus_reset(input string what, input bit rate_before, input bit rate_written,
                                 input longint samples, input longint kept_base, input bit frame_under_way);
    logic [31:0] value;
    int core_rate;
    int mem_rate;
    int core_after;
    int mem_after;
    bit started;
    real released;
    real bound;
    longint accepted;
    int unsigned errors;
    errors = error_count;
    released = $realtime;
    ahb.read(REG_CTRL, value);
    if (value[0])
      fail($sformatf("%s: CTRL reads 0x%08h after hresetn, ENABLE expected 0", what, value));

    // both domains at one rate: the written one if the core took samples after the start
    #500;
    measure_rates(core_rate, mem_rate);
    started = board.samples_in > samples;
    if (core_rate < 0 || core_rate != mem_rate)
      fail($sformatf("%s: core clock at %s, memory clock at %s after hresetn", what, rate_seen(core_rate),
                     rate_seen(mem_rate)));
    else if (started && core_rate != rate_written)
      fail($sformatf("%s: the core took samples after the start, but both clocks run at %s, RATE written %0d",
                     what, rate_seen(core_rate), rate_written));
    else if (core_rate != rate_written && core_rate != rate_before)
      fail($sformatf("%s: both clocks at %s, RATE was %0d before the start and written %0d for it", what,
                     rate_seen(core_rate), rate_before, rate_written));
    read_status(value);
    if (core_rate >= 0 && value[ST_RATE_LO] != core_rate)
      fail($sformatf("%s: STATUS.RATE_LO %0d with the core clock at %s", what, value[ST_RATE_LO],
                     rate_seen(core_rate)));

    // an orderly stop at a frame end within six frame times at half rate
    bound = 6.0 * 2.0 * frame_samples(active) * core_period;
    wait_status(ST_IDLE, 1, bound, $sformatf("%s: idle after hresetn", what));
    if ($realtime - released > bus_reset_idle_max)
      bus_reset_idle_max = $realtime - released;
    $display("%0.3f ns: %s: %0d samples after the start, clocks at %s and %s, idle %0.0f ns after the release",
             $realtime, what, board.samples_in - samples, rate_seen(core_rate), rate_seen(mem_rate),
             $realtime - released);
    check_drained(what);
    ports_closed = 1;
    accepted = board.samples_in;
    #2000;
    if (board.samples_in != accepted)
      fail($sformatf("%s: west port took %0d samples after IDLE", what, board.samples_in - accepted));
    check_frames_kept(what, kept_base, frame_under_way);

    // clocks unchanged without a new start, and the register file at its reset values
    measure_rates(core_after, mem_after);
    if (core_after != core_rate || mem_after != mem_rate)
      fail($sformatf("%s: clocks changed without a start: core %s, then %s; memory %s, then %s", what,
                     rate_seen(core_rate), rate_seen(core_after), rate_seen(mem_rate), rate_seen(mem_after)));
    read_status(value);
    if (core_after >= 0 && value[ST_RATE_LO] != core_after)
      fail($sformatf("%s: STATUS.RATE_LO %0d once idle, core clock at %s", what, value[ST_RATE_LO],
                     rate_seen(core_after)));
    expect_read(what, REG_CTRL, 0);
    expect_read(what, REG_RATE, 0);
    expect_read(what, REG_GEOMETRY, GEOMETRY_RESET);
    expect_read(what, REG_TIMING0, 32'h0705_2222);
    expect_read(what, REG_TIMING1, 32'h030C_0207);
    expect_read(what, REG_TIMING2, 32'h0005_080C);
    expect_read(what, REG_MODE, 32'h0033);
    expect_read(what, REG_INIT_WAIT, 32'h4E20);

    // a datapath left running by the fault is cleared so that the next case starts clean
    if (error_count != errors) begin
      $display("%0.3f ns: %s failed, both datapath resets follow", $realtime, what);
      abort_phase();
    end
  endtask

  // a new configuration and start after the case: one-block frames at the given rate, bit-exact
  task automatic run_after_bus_reset(input bit rate_lo);
    config_t c;
    c = default_config();
    c.range_blocks = 1;
    c.pulse_groups = 1;
    c.rate_lo = rate_lo;
    configure(c);
    source.budget = frame_samples(c);
    start_datapath();
    check_clock_enables(rate_lo);
    wait_frames_out(board.frames_out + 1, 100000);
    stop_and_drain(50000);
  endtask

  // ENABLE written with B = 2 and G = 1 while frames are offered, then hresetn alone fall_ns after the edge
  // that completed the write
  task automatic start_then_bus_reset(input bit rate_before, input bit rate_written, input real fall_ns);
    config_t c;
    real written;
    longint samples;
    longint kept_base;
    string what;
    what = $sformatf("hresetn %0.0f ns after a start at %s from %s", fall_ns, rate_name(rate_written),
                     rate_name(rate_before));
    c = default_config();
    c.range_blocks = 2;
    c.pulse_groups = 1;
    c.rate_lo = rate_written;
    configure(c);
    source.budget = -1;
    samples = board.samples_in;
    kept_base = samples_kept();
    start_marked(written);
    #(fall_ns);
    $display("%0.3f ns: %s", $realtime, what);
    pulse_reset(0, 0, 1, 0, 0, AHB_RESET_NS);
    judge_bus_reset(what, rate_before, rate_written, samples, kept_base, 0);
    run_after_bus_reset(rate_written);
  endtask

  // inside the first frame of a start with B = 2 and G = 1 ENABLE is written 0 and about 570 ns later 1, which
  // leaves a start pending in the core domain; kept_base is read before the first start
  task automatic start_pending(input bit rate_lo, output longint kept_base);
    config_t c;
    c = default_config();
    c.range_blocks = 2;
    c.pulse_groups = 1;
    c.rate_lo = rate_lo;
    configure(c);
    source.budget = -1;
    kept_base = samples_kept();
    start_datapath();
    wait (!board.hunting && board.in_pulse == 4);
    ahb.write(REG_CTRL, 32'h0);
    #550;
    ahb.write(REG_CTRL, 32'h1);
  endtask

  // hresetn for 100 ns, fall_ns after the write that leaves the start pending
  task automatic pending_start_bus_reset(input bit rate_lo, input real fall_ns);
    string what;
    longint kept_base;
    what = $sformatf("hresetn %0.0f ns after a pending start at %s", fall_ns, rate_name(rate_lo));
    start_pending(rate_lo, kept_base);
    #(fall_ns);
    if (board.in_pulse == 0 && board.in_bin == 0)
      fail($sformatf("%s: the frame ended before the pulse", what));
    $display("%0.3f ns: %s, pulse %0d of the frame", $realtime, what, board.in_pulse);
    pulse_reset(0, 0, 1, 0, 0, 100.0);
    judge_bus_reset(what, rate_lo, rate_lo, board.samples_in, kept_base, 1);
    run_after_bus_reset(rate_lo);
  endtask

  // ENABLE written 0 again clear_ns after the write that leaves the start pending: the west port stops at the
  // end of the frame under way, and the core domain may take the pending start there but no sample after it
  task automatic pending_start_clear(input bit rate_lo, input real clear_ns);
    string what;
    longint kept_base;
    real cleared;
    int unsigned errors;
    errors = error_count;
    what = $sformatf("ENABLE cleared %0.0f ns after a pending start at %s", clear_ns, rate_name(rate_lo));
    start_pending(rate_lo, kept_base);
    #(clear_ns);
    if (board.in_pulse == 0 && board.in_bin == 0)
      fail($sformatf("%s: the frame ended before the clear", what));
    $display("%0.3f ns: %s, pulse %0d of the frame", $realtime, what, board.in_pulse);
    ahb.write(REG_CTRL, 32'h0);
    cleared = $realtime;

    wait_status(ST_IDLE, 1, 6.0 * 2.0 * frame_samples(active) * core_period, $sformatf("%s: idle", what));
    $display("%0.3f ns: %s: %0d samples kept, idle %0.0f ns after the clear", $realtime, what,
             samples_kept() - kept_base, $realtime - cleared);
    check_drained(what);
    ports_closed = 1;
    #2000;
    check_frames_kept(what, kept_base, 1);
    check_status(ST_CORE_RUN, 0, {what, ": core domain stopped"});
    check_status(ST_MEM_RUN, 0, {what, ": memory domain stopped"});
    expect_read(what, REG_CTRL, 0);

    if (error_count != errors) begin
      $display("%0.3f ns: %s failed, both datapath resets follow", $realtime, what);
      abort_phase();
    end
    run_after_bus_reset(rate_lo);
  endtask

  // hresetn alone just after a start and with a start pending
  localparam int START_RESET_POINTS = 25;
  localparam real START_RESET_STEP_NS = 4.0;

  task automatic test_hresetn_start();
    real pending_offsets [5];
    watchdog_ns = 8.0e6;
    power_on();
    sink.stall_percent = 0;
    run_after_bus_reset(0);

    if (sweep_selected("same_rate"))
      for (int point = 0; point < START_RESET_POINTS; point++)
        start_then_bus_reset(0, 0, 2.0 + START_RESET_STEP_NS * point);

    // every start changes the rate, alternately to half and to full rate
    if (sweep_selected("rate_change"))
      for (int point = 0; point < START_RESET_POINTS; point++)
        start_then_bus_reset(point % 2, (point + 1) % 2, 2.0 + START_RESET_STEP_NS * point);

    pending_offsets = '{2800.0, 40.0, 400.0, 1200.0, 6000.0};
    if (sweep_selected("pending")) begin
      foreach (pending_offsets[i])
        pending_start_bus_reset(1, pending_offsets[i]);
      pending_start_bus_reset(0, 2800.0);
      pending_start_bus_reset(0, 400.0);
    end

    // the pending start cleared again, or cut by hresetn, right after the set, 1.7 us later and late in the
    // frame (pulse 27 or 28 of 32)
    if (sweep_selected("clear_set_clear")) begin
      pending_start_clear(1, 0.0);
      pending_start_clear(1, 1700.0);
      pending_start_clear(1, 26000.0);
      pending_start_clear(0, 0.0);
      pending_start_clear(0, 1700.0);
      pending_start_clear(0, 12000.0);

      // hresetn at the edge that completes the set clears CTRL.ENABLE before the run enable takes it, which
      // leaves no start pending, so the earliest pulse falls 20 ns later
      pending_start_bus_reset(1, 20.0);
      pending_start_bus_reset(1, 26000.0);
      pending_start_bus_reset(0, 20.0);
      pending_start_bus_reset(0, 12000.0);
    end
    figure("bus_reset_idle_max_ns", bus_reset_idle_max);
    figure("out_start_latency_cycles", sink.latency_max);
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("run %s, clk_core period %0.3f ns", test_name, core_period);
    case (test_name)
      "workload": test_workload();
      "exit": test_exit();
      "regs": test_regs();
      "reset_alone": test_reset_alone();
      "reset_handoff": test_reset_handoff();
      "reset_all": test_reset_all();
      "bus_reset": test_bus_reset();
      "edac": test_edac();
      "review": test_review();
      "cases_1": test_cases_1();
      "cases_2": test_cases_2();
      "model_cases": test_model_cases();
      "deep_queues": test_deep_queues();
      "rate_switch": test_rate_switch();
      "hresetn_start": test_hresetn_start();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    end_run();
  end
