  // status
  task automatic read_status(output logic [31:0] status);
    ahb.read(REG_STATUS, status);
  endtask

  task automatic wait_register_bit(input logic [11:0] address, input int bit_index, input bit value,
                                   input real timeout_ns, input string what);
    logic [31:0] data;
    real started;
    started = $realtime;
    forever begin
      ahb.read(address, data);
      if (data[bit_index] == value)
        return;
      if ($realtime - started > timeout_ns) begin
        fail($sformatf("register 0x%03h bit %0d not %b after %0.0f ns: %s (0x%08h)", address, bit_index, value,
                       timeout_ns, what, data));
        return;
      end
      #200;
    end
  endtask

  task automatic wait_status(input int bit_index, input bit value, input real timeout_ns, input string what);
    wait_register_bit(REG_STATUS, bit_index, value, timeout_ns, what);
  endtask

  task automatic check_status(input int bit_index, input bit value, input string what);
    logic [31:0] status;
    read_status(status);
    if (status[bit_index] != value)
      fail($sformatf("STATUS bit %0d is %b, expected %b: %s (STATUS 0x%02h)", bit_index, status[bit_index], value,
                     what, status));
  endtask

  // waits on bench counters, with time-outs
  task automatic wait_frames_in(input int count, input real timeout_ns);
    real started;
    started = $realtime;
    while (board.frames_in < count) begin
      @(posedge clk_core);
      if ($realtime - started > timeout_ns) begin
        fail($sformatf("%0d frames in after %0.0f ns, expected %0d", board.frames_in, timeout_ns, count));
        return;
      end
    end
  endtask

  task automatic wait_frames_out(input int count, input real timeout_ns);
    real started;
    started = $realtime;
    while (board.frames_out < count) begin
      @(posedge clk_core);
      if ($realtime - started > timeout_ns) begin
        fail($sformatf("%0d frames out after %0.0f ns, expected %0d (tile %0d sample %0d)", board.frames_out,
                       timeout_ns, count, board.out_tile, board.out_sample));
        return;
      end
    end
  endtask

  // configuration, only while idle
  task automatic configure(input config_t c);
    ahb.write(REG_GEOMETRY, geometry_word(c.range_blocks, c.pulse_groups));
    ahb.write(REG_RATE, 32'(c.rate_lo));
    ahb.write(REG_TIMING0, timing0_word(c));
    ahb.write(REG_TIMING1, timing1_word(c));
    ahb.write(REG_TIMING2, timing2_word(c));
    ahb.write(REG_MODE, 32'(c.mode));
    ahb.write(REG_INIT_WAIT, 32'(c.init_wait));
    active = c;
    memory.load_config(c);
    board.set_geometry(c.range_blocks, c.pulse_groups);
    source.line_length = 32 * c.range_blocks;
  endtask

  function automatic int frame_samples(config_t c);
    return 1024 * c.range_blocks * c.pulse_groups;
  endfunction

  // start both domains with the programmed configuration
  task automatic start_datapath();
    board.start();
    board.quiet = 0;
    sink.quiet = 0;
    source.running = 1;
    ports_closed = 0;
    memory.take_config();
    ahb.write(REG_CTRL, 32'h1);
    wait_status(ST_CORE_RUN, 1, 5000, "core domain running after start");
    wait_status(ST_MEM_RUN, 1, 5000, "memory domain running after start");
    memory.config_seen();
    check_status(ST_RATE_LO, active.rate_lo, "rate after start");
  endtask

  // clear ENABLE and wait until the stored frames have left
  task automatic stop_and_drain(input real timeout_ns);
    real drain_ns;
    drain_ns = 8.0 * frame_samples(active) * core_period * (active.rate_lo ? 2.0 : 1.0);
    if (timeout_ns < drain_ns)
      timeout_ns = drain_ns;
    ahb.write(REG_CTRL, 32'h0);
    $display("%0.3f ns: ENABLE cleared with %0d frames in, %0d out", $realtime, board.frames_in, board.frames_out);
    wait_status(ST_IDLE, 1, timeout_ns, "idle after stop");
    $display("%0.3f ns: idle with %0d frames in, %0d out", $realtime, board.frames_in, board.frames_out);
    if (board.in_bin != 0 || board.in_pulse != 0)
      fail($sformatf("west port stopped inside a frame, at pulse %0d bin %0d", board.in_pulse, board.in_bin));
    if (board.pending_frames() != 0 || board.out_tile != 0 || board.out_sample != 0)
      fail($sformatf("idle with %0d frames not sent (tile %0d sample %0d)", board.pending_frames(),
                     board.out_tile, board.out_sample));
    check_status(ST_CORE_RUN, 0, "core domain stopped");
    check_status(ST_MEM_RUN, 0, "memory domain stopped");
    ports_closed = 1;
  endtask

  // AHB-Lite releases hresetn synchronously, so the bench raises it 1 ns after an hclk edge, as it drives its
  // other inputs. A pulse is then up to one hclk period longer than the time it was asked to stay low.
  task automatic release_bus_reset();
    @(posedge hclk);
    #1;
    hresetn = 1;
  endtask

  // power-on reset of every domain, then the reset values that the bench relies on
  // The clocks run for a few cycles before the resets fall, so that every reset net sees a falling edge
  // from whatever state the simulator starts in. The register file leaves reset last, so it starts with no
  // datapath reset pending.
  task automatic power_on();
    rst_core_n = 1;
    rst_mem_n = 1;
    hresetn = 1;
    #150;
    core_reset_fall = $realtime;
    mem_reset_fall = $realtime;
    rst_core_n = 0;
    rst_mem_n = 0;
    hresetn = 0;
    #1;
    $asserton;
    checks_armed = 1;
    #(DATAPATH_RESET_NS - 1);
    rst_core_n = 1;
    rst_mem_n = 1;
    memory.armed = 1;
    ports_closed = 1;
    #100;
    release_bus_reset();
    #100;
    wait_status(ST_IDLE, 1, 2000, "idle after power-on reset");
  endtask

  // strobes on out_block_start while a datapath reset is low, which must be ignored and not counted
  int underruns_base;

  task automatic strobe_during_reset();
    #2;
    while (!rst_core_n || !rst_mem_n) begin
      @(posedge clk_core);
      #2;
      if (rst_core_n && rst_mem_n)
        break;
      sink.block_start = 1;
      @(posedge clk_core);
      #2;
      sink.block_start = 0;
      repeat (3) @(posedge clk_core);
    end
  endtask

  // datapath reset pulse of the chosen domains; the bench side forgets the lost frames
  task automatic pulse_reset(input bit core, input bit mem, input bit bus, input real core_ns, input real mem_ns,
                             input real bus_ns);
    if (core || mem) begin
      board.flush();
      board.quiet = 1;
      sink.abort();
      sink.quiet = 1;
      source.running = 0;
      source.restart(0);
    end
    if (core)
      core_reset_fall = $realtime;
    if (mem)
      mem_reset_fall = $realtime;
    if (bus)
      underruns_base = sink.refused_strobes;
    if (core || mem)
      fork
        strobe_during_reset();
      join_none
    fork
      if (core) begin
        rst_core_n = 0;
        #(core_ns);
        rst_core_n = 1;
      end
      if (mem) begin
        rst_mem_n = 0;
        #(mem_ns);
        rst_mem_n = 1;
      end
      if (bus) begin
        hresetn = 0;
        #(bus_ns);
        release_bus_reset();
      end
    join
    if (core || mem) begin
      ports_closed = 1;
      memory.forget_frames();
    end
  endtask

  // accesses in the first cycle after a datapath reset: the ports must stay closed until software restarts
  task automatic probe_after_datapath_reset();
    logic [31:0] value;
    fork
      begin
        ahb.start_now = 1;
        ahb.read(REG_CTRL, value);
        if (value[0])
          fail("CTRL.ENABLE still set after a datapath reset");
      end
      begin
        source.tvalid = 1;
        source.tuser = 1;
        source.tdata = 32'hdead_0000;
        sink.block_start = 1;
        @(posedge clk_core iff out_clk_en);
        #1;
        sink.block_start = 0;
      end
    join
    wait_status(ST_CORE_RESET, 0, 1000, "CORE_RESET cleared after release");
    wait_status(ST_MEM_RESET, 0, 1000, "MEM_RESET cleared after release");
    wait_register_bit(REG_IRQ_STATUS, IRQ_DATAPATH_RESET, 1, 1000, "IRQ_STATUS.DATAPATH_RESET after a datapath reset");
    ahb.write(REG_IRQ_STATUS, 32'h1 << IRQ_DATAPATH_RESET);
    ahb.read_check(REG_UNDERRUNS, 32'(sink.refused_strobes - underruns_base), 32'hffff_ffff);
    source.tvalid = 0;
  endtask

  task automatic reset_datapath(input bit core, input bit mem);
    pulse_reset(core, mem, 0, DATAPATH_RESET_NS, DATAPATH_RESET_NS, 0);
    probe_after_datapath_reset();
    wait_status(ST_IDLE, 1, 2000, "idle after a datapath reset");
  endtask

  // throughput over a window of whole frames
  task automatic measure_throughput(input int first_frame, input int last_frame, output real in_rate,
                                    output real out_rate);
    longint in_cycles;
    longint in_samples;
    longint out_cycles;
    longint out_samples;
    wait_frames_in(first_frame, 2.0e6);
    in_cycles = board.in_cycles;
    in_samples = board.samples_in;
    out_cycles = board.out_cycles;
    out_samples = board.samples_out;
    wait_frames_in(last_frame, 2.0e6);
    in_rate = real'(board.in_cycles - in_cycles) / real'(board.samples_in - in_samples);
    out_rate = real'(board.out_cycles - out_cycles) / real'(board.samples_out - out_samples);
  endtask

  // the clock enables must follow the rate
  task automatic check_clock_enables(input bit rate_lo);
    int high;
    int repeats;
    bit last;
    high = 0;
    repeats = 0;
    last = 0;
    repeat (64) begin
      @(posedge clk_core);
      high += int'(in_clk_en);
      repeats += int'(in_clk_en == last);
      last = in_clk_en;
    end
    if (!rate_lo && high != 64)
      fail($sformatf("in_clk_en high in %0d of 64 cycles at full rate", high));
    if (rate_lo && (high != 32 || repeats > 1))
      fail($sformatf("in_clk_en not every second cycle at half rate (%0d of 64 high)", high));
    high = 0;
    repeats = 0;
    repeat (64) begin
      @(posedge clk_mem);
      high += int'(phy_clk_en);
      repeats += int'(phy_clk_en == last);
      last = phy_clk_en;
    end
    if (!rate_lo && high != 64)
      fail($sformatf("phy_clk_en high in %0d of 64 cycles at full rate", high));
    if (rate_lo && (high != 32 || repeats > 1))
      fail($sformatf("phy_clk_en not every second cycle at half rate (%0d of 64 high)", high));
  endtask

  function automatic void figure(string name, real value);
    $display("FIGURE %s %0.3f", name, value);
  endfunction
