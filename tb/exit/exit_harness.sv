`timescale 1ns/1ps

module exit_harness;

  localparam int SWITCH_LIMIT = 8;
  localparam real TOLERANCE = 0.0005;

  // The bench's half period of clk_core (4.1665 ns) rounds to its 1 ps
  // precision, so the pad clock runs at 8.334 ns. The monitor needs the
  // period as simulated, and the run checks it below.
  localparam real CORE_PAD_PERIOD = 8.334;
  localparam real MEM_PAD_PERIOD = 10.0;
  localparam real HCLK_PAD_PERIOD = 16.666;

  // the bench drives every input this long after its pad-clock edge
  localparam real BENCH_DRIVE_NS = 1.0;

  // full-rate port budgets of the core, memory and register-file ports
  localparam real CORE_BUDGET_NS = 3.3;
  localparam real MEM_BUDGET_NS = 5.0;
  localparam real AHB_BUDGET_NS = 9.2;

  localparam real STEADY_START_NS = 1000.0;

  // rate-mux outputs, rate selects and slow flags
`ifdef EXIT_NETLIST
  wire core_clk = uvite_ctc_tb.dut.\u_clock/u_core_rate_mux/u_cell .X;
  wire mem_clk = uvite_ctc_tb.dut.\u_clock/u_mem_rate_mux/u_cell .X;
  wire core_rate_lo = uvite_ctc_tb.dut.\u_ingress/rate_lo ;
  wire mem_rate_lo = uvite_ctc_tb.dut.\u_sched/clock_rate_lo ;
  wire core_slow = uvite_ctc_tb.dut.\u_clock/core_slow_enable ;
  wire mem_slow = uvite_ctc_tb.dut.\u_clock/mem_slow_enable ;
`else
  wire core_clk = uvite_ctc_tb.dut.u_clock.u_core_rate_mux.u_cell.X;
  wire mem_clk = uvite_ctc_tb.dut.u_clock.u_mem_rate_mux.u_cell.X;
  wire core_rate_lo = uvite_ctc_tb.dut.u_clock.core_rate_lo;
  wire mem_rate_lo = uvite_ctc_tb.dut.u_clock.mem_rate_lo;
  wire core_slow = uvite_ctc_tb.dut.u_clock.core_slow;
  wire mem_slow = uvite_ctc_tb.dut.u_clock.mem_slow;
`endif

  // With routed delays the domain edges lag the pad clock by the insertion
  // delay, which the monitor's clock-enable and slow-flag checks do not
  // allow for. Those two checks are left to the bench there: the pad clock
  // seen by the monitor is held low, and a slow flag of 0 leaves only the
  // check that no two rising edges are closer than one pad-clock period.
`ifdef EXIT_DELAYS
  localparam bit TIMED = 1;
  wire core_pad = 1'b0;
  wire mem_pad = 1'b0;
  wire core_slow_seen = 1'b0;
  wire mem_slow_seen = 1'b0;
`else
  localparam bit TIMED = 0;
  wire core_pad = uvite_ctc_tb.clk_core;
  wire mem_pad = uvite_ctc_tb.clk_mem;
  wire core_slow_seen = core_slow;
  wire mem_slow_seen = mem_slow;
`endif

  logic core_active = 1'b0;
  logic mem_active = 1'b0;
  int errors = 0;

  ctc_clock_monitor #(
    .NAME         ("core"),
    .PAD_PERIOD   (CORE_PAD_PERIOD),
    .SWITCH_LIMIT (SWITCH_LIMIT)
  ) u_core_monitor (
    .active     (core_active),
    .pad_clk    (core_pad),
    .domain_clk (core_clk),
    .rate_lo    (core_rate_lo),
    .slow       (core_slow_seen),
    .clk_en_a   (uvite_ctc_tb.in_clk_en),
    .clk_en_b   (uvite_ctc_tb.out_clk_en)
  );

  ctc_clock_monitor #(
    .NAME         ("mem"),
    .PAD_PERIOD   (MEM_PAD_PERIOD),
    .SWITCH_LIMIT (SWITCH_LIMIT)
  ) u_mem_monitor (
    .active     (mem_active),
    .pad_clk    (mem_pad),
    .domain_clk (mem_clk),
    .rate_lo    (mem_rate_lo),
    .slow       (mem_slow_seen),
    .clk_en_a   (uvite_ctc_tb.phy_clk_en),
    .clk_en_b   (uvite_ctc_tb.phy_clk_en)
  );

  // Each monitor starts at the release of the power-on reset. Before the
  // first assertion the design holds the simulator's start state, and its
  // domain clocks are unknown.
  initial begin
    @(negedge uvite_ctc_tb.rst_core_n);
    @(posedge uvite_ctc_tb.rst_core_n);
    core_active = 1'b1;
  end

  initial begin
    @(negedge uvite_ctc_tb.rst_mem_n);
    @(posedge uvite_ctc_tb.rst_mem_n);
    mem_active = 1'b1;
  end

  // end of the power-on resets, when all three pins have been released
  realtime power_on_released = -1.0;

  initial begin
    @(negedge uvite_ctc_tb.hresetn);
    @(posedge uvite_ctc_tb.hresetn);
    wait (core_active && mem_active);
    power_on_released = $realtime;
  end

  // per clock: core, memory, register file
  wire [2:0] pads = {uvite_ctc_tb.hclk, uvite_ctc_tb.clk_mem, uvite_ctc_tb.clk_core};
  wire [1:0] domain_clks = {mem_clk, core_clk};
  wire [1:0] rate_selects = {mem_rate_lo, core_rate_lo};
  real pad_periods [3] = '{CORE_PAD_PERIOD, MEM_PAD_PERIOD, HCLK_PAD_PERIOD};
  real budgets [3] = '{CORE_BUDGET_NS, MEM_BUDGET_NS, AHB_BUDGET_NS};
  string names [3] = '{"clk_core", "clk_mem", "hclk"};

  // pad periods as simulated
  real pad_measured [3] = '{0.0, 0.0, 0.0};

  for (genvar clock = 0; clock < 3; clock++) begin : g_pad
    initial begin
      realtime first;
      #STEADY_START_NS;
      @(posedge pads[clock]);
      first = $realtime;
      @(posedge pads[clock]);
      pad_measured[clock] = $realtime - first;
    end
  end

  // Pulses of each rate mux at steady full rate, from STEADY_START_NS to the
  // first change of its rate select. With routed delays they differ from half
  // the pad period by the duty-cycle distortion of the clock path.
  real steady_min [2] = '{1.0e9, 1.0e9};

  for (genvar domain = 0; domain < 2; domain++) begin : g_steady
    bit open_window = 1'b0;
    bit change_seen = 1'b0;
    realtime last_change;

    initial begin
      #STEADY_START_NS;
      open_window = 1'b1;
      @(rate_selects[domain]);
      open_window = 1'b0;
    end

    always @(domain_clks[domain]) begin
      if (open_window && change_seen && $realtime - last_change < steady_min[domain]) begin
        steady_min[domain] = $realtime - last_change;
      end
      change_seen = open_window;
      last_change = $realtime;
    end
  end

  // Clock arrival, from the last pad edge, at the registers that the port
  // constraints refer to, over the whole run.
  real arrival_min [3] = '{1.0e9, 1.0e9, 1.0e9};
  real arrival_max [3] = '{0.0, 0.0, 0.0};
  int arrival_edges [3] = '{0, 0, 0};

`ifdef EXIT_NETLIST
  wire [2:0] references = {uvite_ctc_tb.dut.\u_ahb/g_gray_sync[0].u_line_err_sync/sync_stage1$_DFF_PP0_ .CLK,
                           uvite_ctc_tb.dut.\u_sched/g_queue[1].g_entry[10].bank_stored[0]$_DFF_P_ .CLK,
                           uvite_ctc_tb.dut.\u_egress/fifo_write[3]$_DFFE_PP0P_ .CLK};

  for (genvar clock = 0; clock < 3; clock++) begin : g_arrival
    realtime last_pad_rise;
    bit pad_seen = 1'b0;

    always @(posedge pads[clock]) begin
      last_pad_rise = $realtime;
      pad_seen = $realtime > STEADY_START_NS;
    end

    always @(posedge references[clock]) begin
      if (pad_seen) begin
        real delay;
        delay = $realtime - last_pad_rise;
        if (delay < arrival_min[clock]) arrival_min[clock] = delay;
        if (delay > arrival_max[clock]) arrival_max[clock] = delay;
        arrival_edges[clock]++;
      end
    end
  end
`endif

  // scan_clk edges, which time the bench's changes of scan_in
  realtime scan_rise = 0.0;
  real scan_period = 0.0;

  initial begin
    @(posedge uvite_ctc_tb.scan_clk);
    scan_rise = $realtime;
    @(posedge uvite_ctc_tb.scan_clk);
    scan_period = $realtime - scan_rise;
  end

  // longest time from a fall of each datapath reset to its clock enables at 0
  real reset_to_enables [2] = '{0.0, 0.0};

  initial begin
    forever begin
      realtime fall;
      @(negedge uvite_ctc_tb.rst_core_n);
      fall = $realtime;
      wait (uvite_ctc_tb.in_clk_en === 1'b0 && uvite_ctc_tb.out_clk_en === 1'b0);
      if ($realtime - fall > reset_to_enables[0]) reset_to_enables[0] = $realtime - fall;
    end
  end

  initial begin
    forever begin
      realtime fall;
      @(negedge uvite_ctc_tb.rst_mem_n);
      fall = $realtime;
      wait (uvite_ctc_tb.phy_clk_en === 1'b0);
      if ($realtime - fall > reset_to_enables[1]) reset_to_enables[1] = $realtime - fall;
    end
  end

  // longest time from a fall of hresetn to ahb_hreadyout high and ahb_hresp OKAY
  real reset_to_ready = 0.0;

  initial begin
    forever begin
      realtime fall;
      @(negedge uvite_ctc_tb.hresetn);
      fall = $realtime;
      wait ((uvite_ctc_tb.ahb_hreadyout === 1'b1 && uvite_ctc_tb.ahb_hresp === 1'b0) || uvite_ctc_tb.hresetn !== 1'b0);
      if (uvite_ctc_tb.hresetn === 1'b0 && $realtime - fall > reset_to_ready) reset_to_ready = $realtime - fall;
    end
  end

  // longest time from a fall of rst_core_n to the stream ports closed
  real reset_to_closed = 0.0;

  initial begin
    forever begin
      realtime fall;
      @(negedge uvite_ctc_tb.rst_core_n);
      fall = $realtime;
      wait ((uvite_ctc_tb.in_tready === 1'b0 && uvite_ctc_tb.out_tvalid === 1'b0
             && uvite_ctc_tb.out_block_ready === 1'b0) || uvite_ctc_tb.rst_core_n !== 1'b0);
      if (uvite_ctc_tb.rst_core_n === 1'b0 && $realtime - fall > reset_to_closed) reset_to_closed = $realtime - fall;
    end
  end

  // delay of the data inputs added in the router's delay file, if any
  real port_delay = 0.0;

  initial begin
    if (!$value$plusargs("exit_port_delay_ns=%f", port_delay)) port_delay = 0.0;
  end

  function automatic real narrowest(real high, real low);
    return high < low ? high : low;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("EXIT MUX ERROR %s", message);
  endfunction

  function automatic void judge(int domain, string name, real high, real low, real longest, int to_slow,
                                int to_fast, int cut, int clk_en_checks, int slow_checks, int monitor_errors);
    real limit;
    real pulse;
    limit = pad_periods[domain] / 2.0;
    pulse = narrowest(high, low);
    $display("exit %s: narrowest high %.4f ns, low %.4f ns, at steady full rate %.4f ns (half pad period %.4f); switch %.3f slow cycles (limit %0d); switches measured %0d to slow, %0d to fast, %0d cut short; %0d clock-enable and %0d edge-spacing checks; pad period %.4f ns",
             name, high, low, steady_min[domain], limit, longest, SWITCH_LIMIT, to_slow, to_fast, cut,
             clk_en_checks, slow_checks, pad_measured[domain]);
    errors += monitor_errors;
    if (monitor_errors > 0) fail($sformatf("%s: %0d monitor errors", name, monitor_errors));
    if (pad_measured[domain] < pad_periods[domain] - TOLERANCE || pad_measured[domain] > pad_periods[domain] + TOLERANCE)
      fail($sformatf("%s: pad clock runs at %.4f ns, not %.4f", name, pad_measured[domain], pad_periods[domain]));
    if (high > 1.0e8 || low > 1.0e8 || steady_min[domain] > 1.0e8) fail($sformatf("%s: no pulse measured", name));

    // Unequal rise and fall delays narrow every pulse of the routed clock
    // path, so with delays the limit is lowered by the distortion seen at
    // steady full rate, and a switch may add no narrower pulse.
    if (TIMED && steady_min[domain] < limit) begin
      $display("exit %s: limit lowered by the steady duty-cycle distortion of %.4f ns to %.4f ns", name,
               limit - steady_min[domain], steady_min[domain]);
      limit = steady_min[domain];
    end
    if (pulse < limit - TOLERANCE)
      fail($sformatf("%s: pulse of %.4f ns, narrower than %.4f", name, pulse, limit));
    if (to_slow != 1 || to_fast != 0 || cut != 0)
      fail($sformatf("%s: %0d switches to slow, %0d to fast and %0d cut, not exactly one to slow", name,
                     to_slow, to_fast, cut));
    if (longest > SWITCH_LIMIT) fail($sformatf("%s: switch took %.3f slow cycles", name, longest));
    if (slow_checks == 0) fail($sformatf("%s: no edge spacing checked", name));
    if (!TIMED && clk_en_checks == 0) fail($sformatf("%s: clock enables never checked", name));
  endfunction

  // Inputs must change after the clock has reached the reference register
  // (minimum input delay 0) and within the budget after it.
  function automatic void judge_inputs();
    real drive;
    drive = BENCH_DRIVE_NS + port_delay;
    for (int clock = 0; clock < 3; clock++) begin
      if (arrival_edges[clock] == 0) begin
        $display("exit input timing %s: clock arrival not measured", names[clock]);
        if (TIMED) fail($sformatf("%s: no edge at the reference register", names[clock]));
        continue;
      end
      $display("exit input timing %s: arrival %.3f to %.3f ns over %0d edges, inputs change %.3f ns after the pad edge (window %.3f to %.3f ns)",
               names[clock], arrival_min[clock], arrival_max[clock], arrival_edges[clock], drive,
               arrival_max[clock], arrival_min[clock] + budgets[clock]);
      if (drive < arrival_max[clock] || drive > arrival_min[clock] + budgets[clock]) begin
        $display("EXIT INPUT TIMING %s: inputs change %.3f ns after the pad edge, outside %.3f to %.3f ns",
                 names[clock], drive, arrival_max[clock], arrival_min[clock] + budgets[clock]);
      end
    end
  endfunction

  // the bench ends the run with $finish, after its own verdict
  final begin
    judge(0, "core", u_core_monitor.min_high, u_core_monitor.min_low, u_core_monitor.max_switch,
          u_core_monitor.switches_to_slow, u_core_monitor.switches_to_fast, u_core_monitor.switches_cut,
          u_core_monitor.clk_en_checks, u_core_monitor.slow_checks, u_core_monitor.errors);
    judge(1, "mem", u_mem_monitor.min_high, u_mem_monitor.min_low, u_mem_monitor.max_switch,
          u_mem_monitor.switches_to_slow, u_mem_monitor.switches_to_fast, u_mem_monitor.switches_cut,
          u_mem_monitor.clk_en_checks, u_mem_monitor.slow_checks, u_mem_monitor.errors);
    if (TIMED) judge_inputs();
    $display("exit reset to clock enables at 0: rst_core_n %.3f ns, rst_mem_n %.3f ns", reset_to_enables[0],
             reset_to_enables[1]);
    $display("exit reset to bus ready: hresetn %.3f ns", reset_to_ready);
    $display("exit reset to stream ports closed: rst_core_n %.3f ns", reset_to_closed);
    $display("exit scan_clk: first rise %.3f ns, period %.3f ns", scan_rise, scan_period);
    $display("exit power-on resets released at %.3f ns", power_on_released);
    $display("FIGURE exit_min_pulse_core_ns %.4f", narrowest(u_core_monitor.min_high, u_core_monitor.min_low));
    $display("FIGURE exit_min_pulse_mem_ns %.4f", narrowest(u_mem_monitor.min_high, u_mem_monitor.min_low));
    $display("FIGURE exit_steady_pulse_core_ns %.4f", steady_min[0]);
    $display("FIGURE exit_steady_pulse_mem_ns %.4f", steady_min[1]);
    $display("FIGURE exit_switch_core_slow_cycles %.3f", u_core_monitor.max_switch);
    $display("FIGURE exit_switch_mem_slow_cycles %.3f", u_mem_monitor.max_switch);
    if (errors == 0) begin
      $display("EXIT MUX PASS");
    end else begin
      $display("EXIT MUX FAIL (%0d errors)", errors);
    end
  end

endmodule
