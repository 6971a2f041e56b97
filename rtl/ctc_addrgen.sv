module ctc_addrgen (
  input  logic        mem_clk,
  input  logic        mem_rst_n,
  input  logic        mem_clear,
  input  logic        scan_en,
  input  logic        ctrl_enable,
  input  logic [9:0]  cfg_range_blocks,
  input  logic [12:0] cfg_pulse_groups,
  input  logic        cfg_rate_lo,
  input  logic [3:0]  cfg_t_rcd,
  input  logic [3:0]  cfg_t_rp,
  input  logic [3:0]  cfg_t_rrd,
  input  logic [3:0]  cfg_t_wr,
  input  logic [4:0]  cfg_t_ras,
  input  logic [4:0]  cfg_t_rc,
  input  logic [5:0]  cfg_t_rfc,
  input  logic [3:0]  cfg_t_mrd,
  input  logic [11:0] cfg_t_refi,
  input  logic [4:0]  cfg_t_rtw,
  input  logic [4:0]  cfg_t_wtr,
  input  logic [3:0]  cfg_rd_latency,
  input  logic [12:0] cfg_mode,
  input  logic [15:0] cfg_init_wait,
  output logic        mem_rate_lo,
  output logic        act_valid,
  output logic [3:0]  act_t_rcd,
  output logic [3:0]  act_t_rp,
  output logic [3:0]  act_t_rrd,
  output logic [3:0]  act_t_wr,
  output logic [4:0]  act_t_ras,
  output logic [4:0]  act_t_rc,
  output logic [5:0]  act_t_rfc,
  output logic [3:0]  act_t_mrd,
  output logic [11:0] act_t_refi,
  output logic [4:0]  act_t_rtw,
  output logic [4:0]  act_t_wtr,
  output logic [3:0]  act_rd_latency,
  output logic [12:0] act_mode,
  output logic [15:0] act_init_wait,
  input  logic [1:0]  wb_full_tgl,
  output logic [1:0]  wb_free_tgl,
  input  logic [1:0]  rb_free_tgl,
  output logic [1:0]  rb_full_tgl,
  output logic        wr_req_valid,
  input  logic        wr_req_ready,
  output logic [1:0]  wr_req_bank,
  output logic [12:0] wr_req_row,
  output logic [4:0]  wr_req_col,
  output logic [5:0]  wr_req_tag,
  output logic        rd_req_valid,
  input  logic        rd_req_ready,
  output logic [1:0]  rd_req_bank,
  output logic [12:0] rd_req_row,
  output logic [4:0]  rd_req_col,
  output logic [5:0]  rd_req_tag,
  input  logic        wr_done,
  input  logic        wr_done_half,
  input  logic        rd_done,
  input  logic        rd_done_slot,
  input  logic        init_done,
  input  logic        sched_empty,
  output logic        mem_run,
  output logic        mem_enable_ack,
  output logic        mem_idle
);

  typedef enum logic [2:0] {
    REGION_EMPTY,
    REGION_WRITING,
    REGION_WRITTEN,
    REGION_FULL,
    REGION_READING,
    REGION_DRAINING
  } region_state_t;

  // run control
  logic enable_sync;
  logic enable_seen;
  logic start;
  logic config_clk;

  ctc_cell_sync u_enable_sync (
    .clk   (mem_clk),
    .rst_n (mem_rst_n),
    .d     (ctrl_enable),
    .q     (enable_sync)
  );

  assign start = enable_sync && !enable_seen;
  assign mem_enable_ack = enable_seen;

  always_ff @(posedge mem_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      enable_seen <= 1'b0;
      act_valid <= 1'b0;
      mem_run <= 1'b0;
    end else begin
      enable_seen <= enable_sync;
      if (start) begin
        act_valid <= 1'b1;
      end
      // a start during a clear loads the configuration but does not run
      if (mem_clear || !enable_sync) begin
        mem_run <= 1'b0;
      end else if (start) begin
        mem_run <= 1'b1;
      end
    end
  end

  // active configuration
  logic [9:0] last_block;
  logic [11:0] last_group;
  logic [7:0] row_step;

  ctc_cell_icg u_config_gate (
    .clk         (mem_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      mem_rate_lo <= 1'b0;
      act_t_rcd <= '0;
      act_t_rp <= '0;
      act_t_rrd <= '0;
      act_t_wr <= '0;
      act_t_ras <= '0;
      act_t_rc <= '0;
      act_t_rfc <= '0;
      act_t_mrd <= '0;
      act_t_refi <= '0;
      act_t_rtw <= '0;
      act_t_wtr <= '0;
      act_rd_latency <= '0;
      act_mode <= '0;
      act_init_wait <= '0;
      last_block <= '0;
      last_group <= '0;
      row_step <= '0;
    end else begin
      mem_rate_lo <= cfg_rate_lo;
      act_t_rcd <= cfg_t_rcd;
      act_t_rp <= cfg_t_rp;
      act_t_rrd <= cfg_t_rrd;
      act_t_wr <= cfg_t_wr;
      act_t_ras <= cfg_t_ras;
      act_t_rc <= cfg_t_rc;
      act_t_rfc <= cfg_t_rfc;
      act_t_mrd <= cfg_t_mrd;
      act_t_refi <= cfg_t_refi;
      act_t_rtw <= cfg_t_rtw;
      act_t_wtr <= cfg_t_wtr;
      act_rd_latency <= cfg_rd_latency;
      act_mode <= cfg_mode;
      act_init_wait <= cfg_init_wait;
      last_block <= cfg_range_blocks - 10'd1;
      last_group <= 12'(cfg_pulse_groups - 13'd1);
      row_step <= 8'((11'(cfg_range_blocks) + 11'd3) >> 2);
    end
  end

  // hand-off synchronizers
  logic [1:0] full_sync;
  logic [1:0] free_sync;

  for (genvar i = 0; i < 2; i++) begin : g_sync
    ctc_cell_sync u_full_sync (
      .clk   (mem_clk),
      .rst_n (mem_rst_n),
      .d     (wb_full_tgl[i]),
      .q     (full_sync[i])
    );

    ctc_cell_sync u_free_sync (
      .clk   (mem_clk),
      .rst_n (mem_rst_n),
      .d     (rb_free_tgl[i]),
      .q     (free_sync[i])
    );
  end

  // region state
  region_state_t [1:0] region_state;
  logic [1:0] half_active;
  logic [1:0] half_region;
  logic [1:0] slot_filling;
  logic [1:0] slot_region;
  logic [1:0] region_written;
  logic [1:0] region_drained;
  logic write_frame_begin;
  logic write_frame_end;
  logic read_frame_begin;
  logic read_frame_end;
  logic write_region;
  logic read_region;

  // a region takes a new frame only after every read of the frame before has completed
  for (genvar f = 0; f < 2; f++) begin : g_region
    assign region_written[f] = !(half_active[0] && half_region[0] == f) && !(half_active[1] && half_region[1] == f);
    assign region_drained[f] = !(slot_filling[0] && slot_region[0] == f) && !(slot_filling[1] && slot_region[1] == f);

    always_ff @(posedge mem_clk or negedge mem_rst_n) begin
      if (!mem_rst_n) begin
        region_state[f] <= REGION_EMPTY;
      end else if (mem_clear) begin
        region_state[f] <= REGION_EMPTY;
      end else begin
        case (region_state[f])
          REGION_EMPTY: begin
            if (write_frame_begin && write_region == f) begin
              region_state[f] <= REGION_WRITING;
            end
          end
          REGION_WRITING: begin
            if (write_frame_end && write_region == f) begin
              region_state[f] <= REGION_WRITTEN;
            end
          end
          REGION_WRITTEN: begin
            if (region_written[f]) begin
              region_state[f] <= REGION_FULL;
            end
          end
          REGION_FULL: begin
            if (read_frame_begin && read_region == f) begin
              region_state[f] <= REGION_READING;
            end
          end
          REGION_READING: begin
            if (read_frame_end && read_region == f) begin
              region_state[f] <= REGION_DRAINING;
            end
          end
          REGION_DRAINING: begin
            if (region_drained[f]) begin
              region_state[f] <= REGION_EMPTY;
            end
          end
          default: begin
            region_state[f] <= REGION_EMPTY;
          end
        endcase
      end
    end
  end

  // write position
  logic write_half;
  logic [4:0] write_segment;
  logic [9:0] write_block;
  logic [4:0] write_pulse;
  logic [11:0] write_group;
  logic [11:0] write_row_base;
  logic write_frame_start;
  logic [1:0] half_owned;
  logic write_ready;
  logic write_load;
  logic last_segment;

  assign half_owned = full_sync ^ wb_free_tgl;
  assign write_ready = half_owned[write_half]
                    && !(write_segment == 5'd0 && half_active[write_half])
                    && (!write_frame_start || region_state[write_region] == REGION_EMPTY);
  assign write_load = write_ready && init_done && !mem_clear && (!wr_req_valid || wr_req_ready);
  assign last_segment = write_block == last_block && write_pulse == 5'd31 && write_group == last_group;
  assign write_frame_begin = write_load && write_frame_start;
  assign write_frame_end = write_load && last_segment;

  always_ff @(posedge mem_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      wr_req_valid <= 1'b0;
    end else if (mem_clear) begin
      wr_req_valid <= 1'b0;
    end else if (write_load) begin
      wr_req_valid <= 1'b1;
    end else if (wr_req_ready) begin
      wr_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge mem_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      wr_req_bank <= '0;
      wr_req_row <= '0;
      wr_req_col <= '0;
      wr_req_tag <= '0;
    end else if (write_load) begin
      wr_req_bank <= write_group[1:0] + write_block[1:0];
      wr_req_row <= {write_region, write_row_base + 12'(write_block[9:2])};
      wr_req_col <= write_pulse;
      wr_req_tag <= {write_half, write_segment};
    end
  end

  always_ff @(posedge mem_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      write_half <= 1'b0;
      write_segment <= '0;
      write_block <= '0;
      write_pulse <= '0;
      write_group <= '0;
      write_row_base <= '0;
      write_region <= 1'b0;
      write_frame_start <= 1'b1;
    end else if (mem_clear) begin
      write_half <= 1'b0;
      write_segment <= '0;
      write_block <= '0;
      write_pulse <= '0;
      write_group <= '0;
      write_row_base <= '0;
      write_region <= 1'b0;
      write_frame_start <= 1'b1;
    end else if (write_load) begin
      write_segment <= write_segment + 5'd1;
      if (write_segment == 5'd31) begin
        write_half <= !write_half;
      end
      write_frame_start <= last_segment;
      if (write_block != last_block) begin
        write_block <= write_block + 10'd1;
      end else begin
        write_block <= '0;
        write_pulse <= write_pulse + 5'd1;
        if (write_pulse == 5'd31) begin
          if (write_group != last_group) begin
            write_group <= write_group + 12'd1;
            write_row_base <= write_row_base + 12'(row_step);
          end else begin
            write_group <= '0;
            write_row_base <= '0;
            write_region <= !write_region;
          end
        end
      end
    end
  end

  // write completion
  logic [4:0] half_done_count [2];
  logic write_done_taken;

  assign write_done_taken = wr_done && half_active[wr_done_half];

  always_ff @(posedge mem_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      half_active <= '0;
      half_region <= '0;
      half_done_count[0] <= '0;
      half_done_count[1] <= '0;
      wb_free_tgl <= '0;
    end else if (mem_clear) begin
      half_active <= '0;
      half_region <= '0;
      half_done_count[0] <= '0;
      half_done_count[1] <= '0;
      wb_free_tgl <= '0;
    end else begin
      if (write_load && write_segment == 5'd0) begin
        half_active[write_half] <= 1'b1;
        half_region[write_half] <= write_region;
      end
      if (write_done_taken) begin
        half_done_count[wr_done_half] <= half_done_count[wr_done_half] + 5'd1;
        if (half_done_count[wr_done_half] == 5'd31) begin
          half_active[wr_done_half] <= 1'b0;
          wb_free_tgl[wr_done_half] <= !wb_free_tgl[wr_done_half];
        end
      end
    end
  end

  // read position
  logic read_slot;
  logic [4:0] read_pulse;
  logic [11:0] read_group;
  logic [9:0] read_block;
  logic [11:0] read_row_base;
  logic read_frame_start;
  logic [1:0] slot_free;
  logic read_ready;
  logic read_load;
  logic last_tile;

  assign slot_free = ~(rb_full_tgl ^ free_sync) & ~slot_filling;
  assign read_ready = (read_pulse != 5'd0 || slot_free[read_slot])
                   && (!read_frame_start || region_state[read_region] == REGION_FULL);
  assign read_load = read_ready && init_done && !mem_clear && (!rd_req_valid || rd_req_ready);
  assign last_tile = read_group == last_group && read_block == last_block;
  assign read_frame_begin = read_load && read_frame_start;
  assign read_frame_end = read_load && last_tile && read_pulse == 5'd31;

  always_ff @(posedge mem_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      rd_req_valid <= 1'b0;
    end else if (mem_clear) begin
      rd_req_valid <= 1'b0;
    end else if (read_load) begin
      rd_req_valid <= 1'b1;
    end else if (rd_req_ready) begin
      rd_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge mem_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      rd_req_bank <= '0;
      rd_req_row <= '0;
      rd_req_col <= '0;
      rd_req_tag <= '0;
    end else if (read_load) begin
      rd_req_bank <= read_group[1:0] + read_block[1:0];
      rd_req_row <= {read_region, read_row_base + 12'(read_block[9:2])};
      rd_req_col <= read_pulse;
      rd_req_tag <= {read_slot, read_pulse};
    end
  end

  always_ff @(posedge mem_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      read_slot <= 1'b0;
      read_pulse <= '0;
      read_group <= '0;
      read_block <= '0;
      read_row_base <= '0;
      read_region <= 1'b0;
      read_frame_start <= 1'b1;
    end else if (mem_clear) begin
      read_slot <= 1'b0;
      read_pulse <= '0;
      read_group <= '0;
      read_block <= '0;
      read_row_base <= '0;
      read_region <= 1'b0;
      read_frame_start <= 1'b1;
    end else if (read_load) begin
      read_pulse <= read_pulse + 5'd1;
      read_frame_start <= read_frame_end;
      if (read_pulse == 5'd31) begin
        read_slot <= !read_slot;
        if (read_group != last_group) begin
          read_group <= read_group + 12'd1;
          read_row_base <= read_row_base + 12'(row_step);
        end else begin
          read_group <= '0;
          read_row_base <= '0;
          if (read_block != last_block) begin
            read_block <= read_block + 10'd1;
          end else begin
            read_block <= '0;
            read_region <= !read_region;
          end
        end
      end
    end
  end

  // read completion
  logic [4:0] slot_done_count [2];
  logic read_done_taken;

  assign read_done_taken = rd_done && slot_filling[rd_done_slot];

  always_ff @(posedge mem_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      slot_filling <= '0;
      slot_region <= '0;
      slot_done_count[0] <= '0;
      slot_done_count[1] <= '0;
      rb_full_tgl <= '0;
    end else if (mem_clear) begin
      slot_filling <= '0;
      slot_region <= '0;
      slot_done_count[0] <= '0;
      slot_done_count[1] <= '0;
      rb_full_tgl <= '0;
    end else begin
      if (read_load && read_pulse == 5'd0) begin
        slot_filling[read_slot] <= 1'b1;
        slot_region[read_slot] <= read_region;
      end
      if (read_done_taken) begin
        slot_done_count[rd_done_slot] <= slot_done_count[rd_done_slot] + 5'd1;
        if (slot_done_count[rd_done_slot] == 5'd31) begin
          slot_filling[rd_done_slot] <= 1'b0;
          rb_full_tgl[rd_done_slot] <= !rb_full_tgl[rd_done_slot];
        end
      end
    end
  end

  // idle status
  // A slot counts as busy until egress has handed it back, so idle cannot
  // rise in hclk while a last tile is still crossing to the core domain.
  always_ff @(posedge mem_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      mem_idle <= 1'b0;
    end else begin
      mem_idle <= !mem_run
               && half_owned == 2'b00
               && region_state[0] == REGION_EMPTY
               && region_state[1] == REGION_EMPTY
               && slot_filling == 2'b00
               && rb_full_tgl == free_sync
               && !wr_req_valid
               && !rd_req_valid
               && sched_empty;
    end
  end

`ifndef SYNTHESIS
  // verilator lint_off SYNCASYNCNET
  logic [5:0] check_half_issued [2];
  logic [5:0] check_slot_issued [2];

  always_ff @(posedge mem_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      check_half_issued[0] <= '0;
      check_half_issued[1] <= '0;
      check_slot_issued[0] <= '0;
      check_slot_issued[1] <= '0;
    end else if (mem_clear) begin
      check_half_issued[0] <= '0;
      check_half_issued[1] <= '0;
      check_slot_issued[0] <= '0;
      check_slot_issued[1] <= '0;
    end else begin
      if (wr_req_valid && wr_req_ready) begin
        check_half_issued[wr_req_tag[5]] <= check_half_issued[wr_req_tag[5]] + 6'd1;
      end
      if (write_done_taken && half_done_count[wr_done_half] == 5'd31) begin
        check_half_issued[wr_done_half] <= '0;
      end
      if (rd_req_valid && rd_req_ready) begin
        check_slot_issued[rd_req_tag[5]] <= check_slot_issued[rd_req_tag[5]] + 6'd1;
      end
      if (read_done_taken && slot_done_count[rd_done_slot] == 5'd31) begin
        check_slot_issued[rd_done_slot] <= '0;
      end
    end
  end

  assert property (@(posedge mem_clk) disable iff (!mem_rst_n || mem_clear)
    wr_req_valid && wr_req_ready |-> {1'b0, wr_req_tag[4:0]} == check_half_issued[wr_req_tag[5]])
    else $error("write segments of a half out of order or repeated");

  assert property (@(posedge mem_clk) disable iff (!mem_rst_n || mem_clear)
    rd_req_valid && rd_req_ready |-> {1'b0, rd_req_tag[4:0]} == check_slot_issued[rd_req_tag[5]])
    else $error("read pulses of a slot out of order or repeated");

  assert property (@(posedge mem_clk) disable iff (!mem_rst_n || mem_clear)
    wr_done |-> half_active[wr_done_half] && {1'b0, half_done_count[wr_done_half]} < check_half_issued[wr_done_half])
    else $error("write burst done without an outstanding request");

  assert property (@(posedge mem_clk) disable iff (!mem_rst_n || mem_clear)
    rd_done |-> slot_filling[rd_done_slot] && {1'b0, slot_done_count[rd_done_slot]} < check_slot_issued[rd_done_slot])
    else $error("read burst done without an outstanding request");

  assert property (@(posedge mem_clk) disable iff (!mem_rst_n || mem_clear)
    wr_req_valid |-> region_state[wr_req_row[12]] == REGION_WRITING || region_state[wr_req_row[12]] == REGION_WRITTEN)
    else $error("write request into a region that is not being written");

  assert property (@(posedge mem_clk) disable iff (!mem_rst_n || mem_clear)
    rd_req_valid |-> region_state[rd_req_row[12]] == REGION_READING || region_state[rd_req_row[12]] == REGION_DRAINING)
    else $error("read request from a region that is not being read");

  assert property (@(posedge mem_clk) disable iff (!mem_rst_n || mem_clear)
    wr_req_valid && !wr_req_ready |=> wr_req_valid && $stable({wr_req_bank, wr_req_row, wr_req_col, wr_req_tag}))
    else $error("write request changed while waiting");

  assert property (@(posedge mem_clk) disable iff (!mem_rst_n || mem_clear)
    rd_req_valid && !rd_req_ready |=> rd_req_valid && $stable({rd_req_bank, rd_req_row, rd_req_col, rd_req_tag}))
    else $error("read request changed while waiting");
  // verilator lint_on SYNCASYNCNET
`endif

endmodule
