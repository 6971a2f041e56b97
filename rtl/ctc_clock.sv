module ctc_clock (
  input  logic clk_core,
  input  logic clk_mem,
  input  logic hclk,
  input  logic scan_clk,
  input  logic test_mode,
  // the dividers take these resets synchronously, every other register asynchronously
  // verilator lint_off SYNCASYNCNET
  input  logic core_src_rst_n,
  input  logic mem_src_rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic core_rate_lo,
  input  logic mem_rate_lo,
  output logic core_src_clk,
  output logic mem_src_clk,
  output logic core_clk,
  output logic mem_clk,
  output logic ahb_clk,
  output logic core_slow,
  output logic mem_slow,
  output logic in_clk_en,
  output logic out_clk_en,
  output logic phy_clk_en
);

  // test clock muxes
  ctc_cell_clkmux u_core_test_mux (
    .clk0   (clk_core),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk    (core_src_clk)
  );

  ctc_cell_clkmux u_mem_test_mux (
    .clk0   (clk_mem),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk    (mem_src_clk)
  );

  ctc_cell_clkmux u_ahb_test_mux (
    .clk0   (hclk),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk    (ahb_clk)
  );

  // core divider
  logic core_div_q;
  logic core_d2_clk;

  // The divider has a synchronous reset, because an asynchronous clear
  // would cut a slow-leg pulse short at reset assertion. In test mode the
  // divided leg carries scan_clk, so the reset is left out and the divider
  // has no path from a reset pin, which would tie it to the port timing of
  // scan_shift.
  always_ff @(posedge core_src_clk) begin
    if (!core_src_rst_n && !test_mode) begin
      core_div_q <= 1'b0;
    end else begin
      core_div_q <= !core_div_q;
    end
  end

  ctc_cell_clkmux u_core_d2_mux (
    .clk0   (core_div_q),
    .clk1   (core_src_clk),
    .select (test_mode),
    .clk    (core_d2_clk)
  );

  // core rate mux
  logic core_rate_q;
  logic core_settled;
  logic core_fast_sync_stage1;
  logic core_fast_enable;
  logic core_slow_sync_stage1;
  logic core_slow_enable;
  logic core_leg_slow;
  logic core_rate_select;
  logic core_fast_clk;
  logic core_slow_clk;
  logic core_edge_next;

  // A new rate is taken only while one leg runs and the other has stopped,
  // so a rate change in the middle of a switch cannot start both legs.
  assign core_settled = core_rate_q
                      ? (core_slow_sync_stage1 && core_slow_enable && !core_fast_sync_stage1 && !core_fast_enable)
                      : (core_fast_sync_stage1 && core_fast_enable && !core_slow_sync_stage1 && !core_slow_enable);

  always_ff @(posedge core_src_clk or negedge core_src_rst_n) begin
    if (!core_src_rst_n) begin
      core_rate_q           <= 1'b0;
      core_fast_sync_stage1 <= 1'b0;
      core_fast_enable      <= 1'b0;
    end else begin
      if (core_settled) begin
        core_rate_q <= core_rate_lo;
      end
      core_fast_sync_stage1 <= !core_rate_q && !core_slow_enable;
      core_fast_enable      <= core_fast_sync_stage1;
    end
  end

  always_ff @(posedge core_d2_clk or negedge core_src_rst_n) begin
    if (!core_src_rst_n) begin
      core_slow_sync_stage1 <= 1'b0;
      core_slow_enable      <= 1'b0;
    end else begin
      core_slow_sync_stage1 <= core_rate_q && !core_fast_enable;
      core_slow_enable      <= core_slow_sync_stage1;
    end
  end

  // The leg select has no reset and follows the fast chain, so it moves one
  // pad-clock cycle after the fast leg's last pulse and one cycle before its
  // first, while both gated legs are low. In reset it settles on the slow leg.
  always_ff @(posedge core_src_clk) begin
    core_leg_slow <= !core_fast_sync_stage1 && !core_fast_enable;
  end

  assign core_slow        = core_slow_enable && !test_mode;
  assign core_rate_select = core_leg_slow && !test_mode;

  ctc_cell_icg u_core_fast_gate (
    .clk         (core_src_clk),
    .enable      (core_fast_enable),
    .test_enable (test_mode),
    .gated_clk   (core_fast_clk)
  );

  ctc_cell_icg u_core_slow_gate (
    .clk         (core_d2_clk),
    .enable      (core_slow),
    .test_enable (1'b0),
    .gated_clk   (core_slow_clk)
  );

  ctc_cell_clkmux u_core_rate_mux (
    .clk0   (core_fast_clk),
    .clk1   (core_slow_clk),
    .select (core_rate_select),
    .clk    (core_clk)
  );

  // core interface clock enables
  assign core_edge_next = core_fast_sync_stage1 || (core_div_q && core_slow);

  always_ff @(posedge core_src_clk or negedge core_src_rst_n) begin
    if (!core_src_rst_n) begin
      in_clk_en  <= 1'b0;
      out_clk_en <= 1'b0;
    end else begin
      in_clk_en  <= core_edge_next;
      out_clk_en <= core_edge_next;
    end
  end

  // memory divider
  logic mem_div_q;
  logic mem_d2_clk;

  always_ff @(posedge mem_src_clk) begin
    if (!mem_src_rst_n && !test_mode) begin
      mem_div_q <= 1'b0;
    end else begin
      mem_div_q <= !mem_div_q;
    end
  end

  ctc_cell_clkmux u_mem_d2_mux (
    .clk0   (mem_div_q),
    .clk1   (mem_src_clk),
    .select (test_mode),
    .clk    (mem_d2_clk)
  );

  // memory rate mux
  logic mem_rate_q;
  logic mem_settled;
  logic mem_fast_sync_stage1;
  logic mem_fast_enable;
  logic mem_slow_sync_stage1;
  logic mem_slow_enable;
  logic mem_leg_slow;
  logic mem_rate_select;
  logic mem_fast_clk;
  logic mem_slow_clk;
  logic mem_edge_next;

  assign mem_settled = mem_rate_q
                     ? (mem_slow_sync_stage1 && mem_slow_enable && !mem_fast_sync_stage1 && !mem_fast_enable)
                     : (mem_fast_sync_stage1 && mem_fast_enable && !mem_slow_sync_stage1 && !mem_slow_enable);

  always_ff @(posedge mem_src_clk or negedge mem_src_rst_n) begin
    if (!mem_src_rst_n) begin
      mem_rate_q           <= 1'b0;
      mem_fast_sync_stage1 <= 1'b0;
      mem_fast_enable      <= 1'b0;
    end else begin
      if (mem_settled) begin
        mem_rate_q <= mem_rate_lo;
      end
      mem_fast_sync_stage1 <= !mem_rate_q && !mem_slow_enable;
      mem_fast_enable      <= mem_fast_sync_stage1;
    end
  end

  always_ff @(posedge mem_d2_clk or negedge mem_src_rst_n) begin
    if (!mem_src_rst_n) begin
      mem_slow_sync_stage1 <= 1'b0;
      mem_slow_enable      <= 1'b0;
    end else begin
      mem_slow_sync_stage1 <= mem_rate_q && !mem_fast_enable;
      mem_slow_enable      <= mem_slow_sync_stage1;
    end
  end

  always_ff @(posedge mem_src_clk) begin
    mem_leg_slow <= !mem_fast_sync_stage1 && !mem_fast_enable;
  end

  assign mem_slow        = mem_slow_enable && !test_mode;
  assign mem_rate_select = mem_leg_slow && !test_mode;

  ctc_cell_icg u_mem_fast_gate (
    .clk         (mem_src_clk),
    .enable      (mem_fast_enable),
    .test_enable (test_mode),
    .gated_clk   (mem_fast_clk)
  );

  ctc_cell_icg u_mem_slow_gate (
    .clk         (mem_d2_clk),
    .enable      (mem_slow),
    .test_enable (1'b0),
    .gated_clk   (mem_slow_clk)
  );

  ctc_cell_clkmux u_mem_rate_mux (
    .clk0   (mem_fast_clk),
    .clk1   (mem_slow_clk),
    .select (mem_rate_select),
    .clk    (mem_clk)
  );

  // memory interface clock enable
  assign mem_edge_next = mem_fast_sync_stage1 || (mem_div_q && mem_slow);

  always_ff @(posedge mem_src_clk or negedge mem_src_rst_n) begin
    if (!mem_src_rst_n) begin
      phy_clk_en <= 1'b0;
    end else begin
      phy_clk_en <= mem_edge_next;
    end
  end

endmodule
