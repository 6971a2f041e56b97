module ctc_ingress (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_clear,
  // verilator lint_off UNUSEDSIGNAL
  // no clock gate or test-only logic in this unit
  input  logic        scan_en,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ctrl_enable,
  input  logic [9:0]  cfg_range_blocks,
  input  logic [12:0] cfg_pulse_groups,
  input  logic        cfg_rate_lo,
  input  logic        in_tvalid,
  output logic        in_tready,
  input  logic [31:0] in_tdata,
  input  logic        in_tuser,
  output logic        wb_wr_en,
  output logic        wb_wr_half,
  output logic        wb_wr_odd,
  output logic [8:0]  wb_wr_addr,
  output logic [31:0] wb_wr_data,
  output logic [1:0]  wb_full_tgl,
  input  logic [1:0]  wb_free_tgl,
  input  logic        egress_idle,
  output logic        core_rate_lo,
  output logic        core_run,
  output logic        core_enable_ack,
  output logic        core_idle,
  output logic [3:0]  line_err_gray
);

  logic        enable_sync;
  logic        enable_last;
  logic        start_pending;
  logic        stop_pending;
  logic        start;
  logic        stop_request;
  logic        in_frame;
  logic        run_hold;
  logic        run_store;
  logic        frame_hold;
  logic        frame_store;
  logic        ready_hold;
  logic        ready_store;
  logic        run_next;
  logic        in_frame_next;
  logic        ready_next;
  logic [9:0]  range_blocks;
  logic [12:0] pulse_groups;
  logic        rate_lo;
  logic [4:0]  bin;
  logic [9:0]  block;
  logic [4:0]  pulse;
  logic [12:0] group;
  logic [4:0]  segment;
  logic        half;
  logic        half_next;
  logic        line_start;
  logic [1:0]  free_sync;
  logic [1:0]  half_free;
  logic        accept;
  logic        store;
  logic        segment_end;
  logic        half_end;
  logic        line_end;
  logic        group_end;
  logic        frame_end;
  logic        frame_start;
  logic        line_error;
  logic [2:0]  handoff_valid;
  logic [2:0]  handoff_half;
  logic [3:0]  line_error_count;
  logic [3:0]  line_error_next;

  // crossings
  ctc_cell_sync u_enable_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (ctrl_enable),
    .q     (enable_sync)
  );

  ctc_cell_sync u_free_sync0 (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (wb_free_tgl[0]),
    .q     (free_sync[0])
  );

  ctc_cell_sync u_free_sync1 (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (wb_free_tgl[1]),
    .q     (free_sync[1])
  );

  assign half_free = ~(wb_full_tgl ^ free_sync);

  // start and stop requests
  assign start        = start_pending && !core_run && !core_clear;
  assign stop_request = stop_pending || !enable_sync;

  // The edge detector is cleared with the domain, so a clear acts on run
  // control as a reset does. The acknowledge to the register file is high
  // while ENABLE is seen high or a start it brought is still pending, so the
  // register file can pass a clear on at once but no new rise until that
  // start has been taken.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      enable_last     <= 1'b0;
      start_pending   <= 1'b0;
      stop_pending    <= 1'b0;
      core_enable_ack <= 1'b0;
    end else if (core_clear) begin
      enable_last     <= 1'b0;
      start_pending   <= 1'b0;
      stop_pending    <= 1'b0;
      core_enable_ack <= 1'b0;
    end else begin
      enable_last <= enable_sync;
      core_enable_ack <= enable_sync || (start_pending && !start);
      if (start) begin
        start_pending <= 1'b0;
      end else if (enable_sync && !enable_last) begin
        start_pending <= 1'b1;
      end
      if (start) begin
        stop_pending <= 1'b0;
      end else if (core_run && !enable_sync) begin
        stop_pending <= 1'b1;
      end
    end
  end

  // active configuration
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      range_blocks <= 10'd32;
      pulse_groups <= 13'd4;
      rate_lo      <= 1'b0;
    end else if (start) begin
      range_blocks <= cfg_range_blocks;
      pulse_groups <= cfg_pulse_groups;
      rate_lo      <= cfg_rate_lo;
    end
  end

  assign core_rate_lo = rate_lo;

  // framing
  assign accept      = in_tvalid && in_tready;
  assign store       = accept && (in_frame || in_tuser);
  assign segment_end = bin == 5'd31;
  assign half_end    = segment_end && segment == 5'd31;
  assign line_end    = segment_end && block == range_blocks;
  assign group_end   = line_end && pulse == 5'd31;
  assign frame_end   = group_end && group == pulse_groups;
  assign frame_start = bin == 5'd0 && block == 10'd1 && pulse == 5'd0 && group == 13'd1;
  assign half_next   = half ^ (store && half_end);

  // next run state, worked out for a cycle without and with a stored sample, so that the
  // late handshake only selects between the two
  always_comb begin
    run_hold    = core_run;
    frame_hold  = in_frame;
    run_store   = core_run;
    frame_store = 1'b1;
    // a stop seen between frames, before any sample of the next one, takes effect at once
    if (start) begin
      run_hold = 1'b1;
    end else if (core_run && (!in_frame || frame_start) && stop_request) begin
      run_hold   = 1'b0;
      frame_hold = 1'b0;
    end
    if (in_frame && frame_end && stop_request) begin
      run_store   = 1'b0;
      frame_store = 1'b0;
    end
  end

  assign ready_hold  = run_hold && half_free[half] && (frame_hold || enable_sync);
  assign ready_store = run_store && half_free[half ^ half_end] && (frame_store || enable_sync);

  assign run_next      = store ? run_store : run_hold;
  assign in_frame_next = store ? frame_store : frame_hold;
  assign ready_next    = store ? ready_store : ready_hold;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_run  <= 1'b0;
      in_frame  <= 1'b0;
      in_tready <= 1'b0;
    end else if (core_clear) begin
      core_run  <= 1'b0;
      in_frame  <= 1'b0;
      in_tready <= 1'b0;
    end else begin
      core_run  <= run_next;
      in_frame  <= in_frame_next;
      in_tready <= ready_next;
    end
  end

  // bin, block, pulse and group counters, block and group numbered from 1
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bin        <= '0;
      block      <= 10'd1;
      pulse      <= '0;
      group      <= 13'd1;
      segment    <= '0;
      half       <= 1'b0;
      line_start <= 1'b1;
    end else if (core_clear) begin
      bin        <= '0;
      block      <= 10'd1;
      pulse      <= '0;
      group      <= 13'd1;
      segment    <= '0;
      half       <= 1'b0;
      line_start <= 1'b1;
    end else if (store) begin
      bin        <= bin + 5'd1;
      half       <= half_next;
      line_start <= line_end;
      if (segment_end) begin
        segment <= segment + 5'd1;
        block   <= line_end ? 10'd1 : block + 10'd1;
      end
      if (line_end) begin
        pulse <= pulse + 5'd1;
      end
      if (group_end) begin
        group <= frame_end ? 13'd1 : group + 13'd1;
      end
    end
  end

  // write buffer requests
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      wb_wr_en <= 1'b0;
    end else if (core_clear) begin
      wb_wr_en <= 1'b0;
    end else begin
      wb_wr_en <= store;
    end
  end

  // loaded on every transfer so that in_tuser stays off the wide enable
  always_ff @(posedge core_clk) begin
    if (accept) begin
      wb_wr_half <= half;
      wb_wr_odd  <= bin[0];
      wb_wr_addr <= {segment, bin[4:1]};
      wb_wr_data <= in_tdata;
    end
  end

  // half hand-off, one edge after the macro has written the last sample
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      handoff_valid <= '0;
      handoff_half  <= '0;
      wb_full_tgl   <= '0;
    end else if (core_clear) begin
      handoff_valid <= '0;
      handoff_half  <= '0;
      wb_full_tgl   <= '0;
    end else begin
      handoff_valid <= {handoff_valid[1:0], store && half_end};
      handoff_half  <= {handoff_half[1:0], half};
      if (handoff_valid[2]) begin
        wb_full_tgl[handoff_half[2]] <= !wb_full_tgl[handoff_half[2]];
      end
    end
  end

  // line errors
  assign line_error      = store && in_frame && in_tuser != line_start;
  assign line_error_next = line_error_count + 4'd1;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      line_error_count <= '0;
      line_err_gray    <= '0;
    end else if (line_error) begin
      line_error_count <= line_error_next;
      line_err_gray    <= line_error_next ^ (line_error_next >> 1);
    end
  end

  // idle status
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_idle <= 1'b0;
    end else begin
      core_idle <= !core_run && !start_pending && handoff_valid == '0 && &half_free && egress_idle;
    end
  end

`ifndef SYNTHESIS
  logic checks_off;

  assign checks_off = !core_rst_n || core_clear;

  default clocking @(posedge core_clk); endclocking
  default disable iff (checks_off);

  // a half handed off is not written again before its free toggle is seen
  logic [1:0] handed_off;
  logic [1:0] free_last;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      handed_off <= '0;
      free_last  <= '0;
    end else begin
      free_last <= free_sync;
      for (int h = 0; h < 2; h++) begin
        if (core_clear || free_sync[h] != free_last[h]) begin
          handed_off[h] <= 1'b0;
        end else if (store && half_end && half == 1'(h)) begin
          handed_off[h] <= 1'b1;
        end
      end
    end
  end

  assert property (store |-> !handed_off[half]);

  // a full toggle follows the macro write of the last sample by one edge
  assert property (wb_full_tgl != $past(wb_full_tgl) |-> $past(handoff_valid[2]));
  assert property ($past(store && half_end, 4) |-> wb_full_tgl != $past(wb_full_tgl));

  assert property (in_tready |-> core_run);
  assert property (start |-> bin == '0 && block == 10'd1 && pulse == '0 && group == 13'd1 && segment == '0);
  assert property ($countones(line_err_gray ^ $past(line_err_gray)) <= 1);
`endif

endmodule
