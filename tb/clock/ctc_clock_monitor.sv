`timescale 1ns/100fs

// Watches one rate-switched domain clock against its pad clock.
module ctc_clock_monitor #(
  parameter string NAME = "core",
  parameter real PAD_PERIOD = 8.333,
  parameter int SWITCH_LIMIT = 8
) (
  input logic active,
  input logic pad_clk,
  input logic domain_clk,
  input logic rate_lo,
  input logic slow,
  input logic clk_en_a,
  input logic clk_en_b
);

  localparam real SLOW_PERIOD = 2.0 * PAD_PERIOD;
  localparam real TOLERANCE = 0.001;
  localparam int STEADY_EDGES = 4;

  real min_high = 1.0e9;
  real min_low = 1.0e9;
  real max_switch = 0.0;
  real max_switch_settled = 0.0;
  int switches_to_slow = 0;
  int switches_to_fast = 0;
  int switches_cut = 0;
  int clk_en_checks = 0;
  int slow_checks = 0;
  int errors = 0;

  realtime last_rise;
  realtime last_fall;
  bit rise_seen;
  bit fall_seen;

  // values held just before an edge at the same instant
  logic slow_before;
  logic clk_en_a_before;
  logic clk_en_b_before;
  assign #0.2 slow_before = slow;
  assign #0.2 clk_en_a_before = clk_en_a;
  assign #0.2 clk_en_b_before = clk_en_b;

  function automatic bit near(real value, real target);
    return value > target - TOLERANCE && value < target + TOLERANCE;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %s %0t: %s", NAME, $realtime, message);
    end
  endtask

  always @(active) begin
    rise_seen = 0;
    fall_seen = 0;
  end

  always @(domain_clk) begin
    if (active && $isunknown(domain_clk)) begin
      fail("domain clock unknown");
    end
  end

  // switch time, from a select change to the first edge of the steady new rate
  realtime switch_start;
  realtime steady_first;
  bit switching;
  bit switch_settled;
  bit switch_target;
  int steady_count;

  always @(rate_lo) begin
    if (active) begin
      if (switching) begin
        switches_cut++;
        if ($realtime - switch_start > (SWITCH_LIMIT + STEADY_EDGES + 1) * SLOW_PERIOD) begin
          fail("switch not finished before the next select change");
        end
      end
      switch_settled = !switching;
      switching = 1;
      switch_start = $realtime;
      switch_target = rate_lo;
      steady_count = 0;
    end else begin
      switching = 0;
    end
  end

  always @(posedge domain_clk) begin
    if (active) begin
      if (fall_seen && $realtime - last_fall < min_low) begin
        min_low = $realtime - last_fall;
      end

      // the slow flag tells the timers how long the cycle ending here was
      if (rise_seen) begin
        slow_checks++;
        if ($realtime - last_rise < (slow_before ? SLOW_PERIOD : PAD_PERIOD) - TOLERANCE) begin
          fail($sformatf("edge %.3f ns after the previous one with the slow flag %0d",
                         $realtime - last_rise, slow_before));
        end
      end

      if (switching && rise_seen) begin
        if (near($realtime - last_rise, switch_target ? SLOW_PERIOD : PAD_PERIOD)) begin
          if (steady_count == 0) begin
            steady_first = last_rise;
          end
          steady_count++;
        end else begin
          steady_count = 0;
        end
        if (steady_count == STEADY_EDGES) begin
          real cycles;
          cycles = (steady_first - switch_start) / SLOW_PERIOD;
          if (cycles < 0.0) begin
            cycles = 0.0;
          end
          if (cycles > max_switch) begin
            max_switch = cycles;
          end
          if (switch_settled && cycles > max_switch_settled) begin
            max_switch_settled = cycles;
          end
          if (switch_target) begin
            switches_to_slow++;
          end else begin
            switches_to_fast++;
          end
          switching = 0;
        end
      end

      last_rise = $realtime;
      rise_seen = 1;
    end
  end

  always @(negedge domain_clk) begin
    if (active) begin
      if (rise_seen && $realtime - last_rise < min_high) begin
        min_high = $realtime - last_rise;
      end
      last_fall = $realtime;
      fall_seen = 1;
    end
  end

  // clock enables: high exactly in the pad cycles that end with a domain edge
  always @(posedge pad_clk) begin
    realtime edge_time;
    logic enable_a;
    logic enable_b;
    edge_time = $realtime;
    enable_a = clk_en_a_before;
    enable_b = clk_en_b_before;
    #0.5;
    if (active) begin
      bit domain_edge;
      domain_edge = rise_seen && last_rise > edge_time - 0.3 && last_rise < edge_time + 0.3;
      clk_en_checks++;
      if (enable_a !== domain_edge || enable_b !== domain_edge) begin
        fail($sformatf("clock enables %b%b in a pad cycle %s a domain edge", enable_a, enable_b,
                       domain_edge ? "ending with" : "without"));
      end
    end
  end

endmodule
