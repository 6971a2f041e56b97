module ctc_sched #(
  parameter int QUEUE_DEPTH = 24
) (
  input  logic        mem_clk,
  input  logic        mem_rst_n,
  input  logic        mem_clear,
  input  logic        scan_en,
  input  logic        mem_slow,
  input  logic        mem_rate_lo,
  output logic        clock_rate_lo,
  input  logic        act_valid,
  input  logic [3:0]  act_t_rcd,
  input  logic [3:0]  act_t_rp,
  input  logic [3:0]  act_t_rrd,
  input  logic [3:0]  act_t_wr,
  input  logic [4:0]  act_t_ras,
  input  logic [4:0]  act_t_rc,
  input  logic [5:0]  act_t_rfc,
  input  logic [3:0]  act_t_mrd,
  input  logic [11:0] act_t_refi,
  input  logic [4:0]  act_t_rtw,
  input  logic [4:0]  act_t_wtr,
  input  logic [12:0] act_mode,
  input  logic [15:0] act_init_wait,
  input  logic        wr_req_valid,
  output logic        wr_req_ready,
  input  logic [1:0]  wr_req_bank,
  input  logic [12:0] wr_req_row,
  input  logic [4:0]  wr_req_col,
  input  logic [5:0]  wr_req_tag,
  input  logic        rd_req_valid,
  output logic        rd_req_ready,
  input  logic [1:0]  rd_req_bank,
  input  logic [12:0] rd_req_row,
  input  logic [4:0]  rd_req_col,
  input  logic [5:0]  rd_req_tag,
  output logic        init_done,
  output logic        sched_empty,
  output logic        cmd_cke,
  output logic [2:0]  cmd_code,
  output logic [1:0]  cmd_bank,
  output logic [12:0] cmd_addr,
  output logic [5:0]  cmd_tag,
  output logic        cmd_last
);

  localparam int WRITE = 0;
  localparam int READ = 1;

  localparam logic [2:0] CMD_NOP = 3'd0;
  localparam logic [2:0] CMD_ACTIVATE = 3'd1;
  localparam logic [2:0] CMD_READ = 3'd2;
  localparam logic [2:0] CMD_WRITE = 3'd3;
  localparam logic [2:0] CMD_PRECHARGE = 3'd4;
  localparam logic [2:0] CMD_PRECHARGE_ALL = 3'd5;
  localparam logic [2:0] CMD_REFRESH = 3'd6;
  localparam logic [2:0] CMD_LOAD_MODE = 3'd7;

  typedef enum logic [2:0] {
    INIT_START,
    INIT_POWER_UP,
    INIT_REFRESH_FIRST,
    INIT_REFRESH_SECOND,
    INIT_LOAD_MODE,
    INIT_MODE_WAIT,
    INIT_RUN
  } init_state_t;

  // The ns-based counters hold full-rate cycles and lose two per cycle at
  // half rate. A command may be registered at the next edge once the
  // remaining count is within the step of the cycle ending at that edge.
  // A command is taken by the SDRAM five edges after the command register,
  // 100 ns later at half rate and 50 ns later at full rate, so a switch to
  // full rate brings commands registered on either side of it closer at the
  // pins. The counters stop, and nothing expires, from the start that takes
  // full rate until four cycles after the switch. The clock unit sees the new
  // rate two cycles after the counters stop, so a command registered just
  // before the hold is taken no sooner than any command before it, whose way
  // may end in the 30 ns pause of the switch.
  function automatic logic [5:0] count_down(input logic [5:0] value, input logic slow, input logic hold);
    logic [5:0] decrement;
    decrement = hold ? 6'd0 : slow ? 6'd2 : 6'd1;
    count_down = (value > decrement) ? value - decrement : 6'd0;
  endfunction

  function automatic logic expired(input logic [5:0] value, input logic slow, input logic hold);
    expired = !hold && (slow ? (value <= 6'd2) : (value <= 6'd1));
  endfunction

  function automatic logic [QUEUE_DEPTH-1:0] first_set(input logic [QUEUE_DEPTH-1:0] request);
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      first_set[i] = request[i] & ~seen;
      seen = seen | request[i];
    end
  endfunction

  function automatic logic [1:0] bank_index(input logic [3:1] bank_hot);
    bank_index = {bank_hot[3] | bank_hot[2], bank_hot[3] | bank_hot[1]};
  endfunction

  // command register decode
  logic       cmd_is_activate;
  logic       cmd_is_read;
  logic       cmd_is_write;
  logic       cmd_is_column;
  logic       cmd_is_first;
  logic       cmd_is_refresh;
  logic       cmd_is_load_mode;
  logic [3:0] cmd_bank_hot;
  logic [3:0] cmd_activate_bank;
  logic [3:0] cmd_close_bank;
  logic [3:0] cmd_read_bank;
  logic [3:0] cmd_write_bank;
  logic [1:0] cmd_second;

  always_comb begin
    cmd_bank_hot = 4'b0001 << cmd_bank;
    cmd_is_activate = cmd_code == CMD_ACTIVATE;
    cmd_is_read = cmd_code == CMD_READ;
    cmd_is_write = cmd_code == CMD_WRITE;
    cmd_is_column = cmd_is_read | cmd_is_write;
    cmd_is_first = cmd_is_column & ~cmd_last;
    cmd_is_refresh = cmd_code == CMD_REFRESH;
    cmd_is_load_mode = cmd_code == CMD_LOAD_MODE;
    cmd_activate_bank = cmd_is_activate ? cmd_bank_hot : 4'b0000;
    cmd_read_bank = cmd_is_read ? cmd_bank_hot : 4'b0000;
    cmd_write_bank = cmd_is_write ? cmd_bank_hot : 4'b0000;
    if (cmd_code == CMD_PRECHARGE_ALL) begin
      cmd_close_bank = 4'b1111;
    end else if (cmd_code == CMD_PRECHARGE) begin
      cmd_close_bank = cmd_bank_hot;
    end else begin
      cmd_close_bank = 4'b0000;
    end
    cmd_second[WRITE] = cmd_is_write & cmd_last;
    cmd_second[READ] = cmd_is_read & cmd_last;
  end

  // turnaround limits
  logic [4:0] read_to_write;
  logic [4:0] write_to_read;

  assign read_to_write = (act_t_rtw < 5'd8) ? 5'd8 : act_t_rtw;
  assign write_to_read = (act_t_wtr < 5'd8) ? 5'd8 : act_t_wtr;

  // bank table
  logic [3:0]  bank_open;
  logic [12:0] bank_row [4];
  logic [3:0]  rcd_count [4];
  logic [3:0]  rp_count [4];
  logic [4:0]  ras_count [4];
  logic [4:0]  rc_count [4];
  logic [3:0]  read_precharge_count [4];
  logic [2:0]  write_data_count [4];
  logic [3:0]  write_recovery_count [4];
  logic [3:0]  rrd_count;
  logic [5:0]  busy_count;
  logic [4:0]  read_wait;
  logic [4:0]  write_wait;
  logic [3:0]  bank_wanted;

  // table state with the command register applied
  logic [3:0]  open_now;
  logic [12:0] row_now [4];
  logic [3:0]  wanted_now;
  logic [3:0]  rcd_ok;
  logic [3:0]  rp_ok;
  logic [3:0]  ras_ok;
  logic [3:0]  rc_ok;
  logic [3:0]  precharge_ok;
  logic        rrd_ok;
  logic        busy_ok;
  logic        read_bus_ok;
  logic        write_bus_ok;

  // counter stop around a switch to full rate
  logic        mem_slow_last;
  logic [1:0]  switch_hold;
  logic        timers_held;
  logic        rate_lo_seen;

  always_ff @(posedge mem_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      mem_slow_last <= 1'b0;
      switch_hold <= 2'd0;
      rate_lo_seen <= 1'b0;
      clock_rate_lo <= 1'b0;
    end else begin
      mem_slow_last <= mem_slow;
      rate_lo_seen <= mem_rate_lo;
      clock_rate_lo <= rate_lo_seen;
      if (mem_slow_last && !mem_slow) begin
        switch_hold <= 2'd3;
      end else if (switch_hold != 2'd0) begin
        switch_hold <= switch_hold - 2'd1;
      end
    end
  end

  assign timers_held = (mem_slow && !mem_rate_lo) || (mem_slow_last && !mem_slow) || (switch_hold != 2'd0);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      open_now[b] = cmd_activate_bank[b] | (bank_open[b] & ~cmd_close_bank[b]);
      row_now[b] = cmd_activate_bank[b] ? cmd_addr : bank_row[b];
      wanted_now[b] = cmd_activate_bank[b] | (bank_wanted[b] & ~cmd_close_bank[b]);
      rcd_ok[b] = expired(cmd_activate_bank[b] ? 6'(act_t_rcd) : 6'(rcd_count[b]), mem_slow, timers_held);
      rp_ok[b] = expired(cmd_close_bank[b] ? 6'(act_t_rp) : 6'(rp_count[b]), mem_slow, timers_held);
      ras_ok[b] = expired(cmd_activate_bank[b] ? 6'(act_t_ras) : 6'(ras_count[b]), mem_slow, timers_held);
      rc_ok[b] = expired(cmd_activate_bank[b] ? 6'(act_t_rc) : 6'(rc_count[b]), mem_slow, timers_held);
      precharge_ok[b] = ras_ok[b]
                      & ~cmd_read_bank[b]
                      & (read_precharge_count[b] <= 4'd1)
                      & ~cmd_write_bank[b]
                      & (write_data_count[b] == 3'd0)
                      & expired(6'(write_recovery_count[b]), mem_slow, timers_held);
    end
    rrd_ok = expired(cmd_is_activate ? 6'(act_t_rrd) : 6'(rrd_count), mem_slow, timers_held);
    if (cmd_is_refresh) begin
      busy_ok = expired(act_t_rfc, mem_slow, timers_held);
    end else if (cmd_is_load_mode) begin
      busy_ok = expired(6'(act_t_mrd), mem_slow, timers_held);
    end else begin
      busy_ok = expired(busy_count, mem_slow, timers_held);
    end
    read_bus_ok = ~cmd_is_column & (read_wait <= 5'd1);
    write_bus_ok = ~cmd_is_column & (write_wait <= 5'd1);
  end

  // The earliest precharge after a READ is eight cycles. After a WRITE the
  // recovery count waits for the seven remaining data cycles, then counts
  // T_WR at the ns rate.
  always_ff @(posedge mem_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      bank_open <= 4'b0000;
      for (int b = 0; b < 4; b++) begin
        rcd_count[b] <= 4'd0;
        rp_count[b] <= 4'd0;
        ras_count[b] <= 5'd0;
        rc_count[b] <= 5'd0;
        read_precharge_count[b] <= 4'd0;
        write_data_count[b] <= 3'd0;
        write_recovery_count[b] <= 4'd0;
      end
      rrd_count <= 4'd0;
      busy_count <= 6'd0;
      read_wait <= 5'd0;
      write_wait <= 5'd0;
    end else begin
      bank_open <= open_now;
      for (int b = 0; b < 4; b++) begin
        rcd_count[b] <= 4'(count_down(cmd_activate_bank[b] ? 6'(act_t_rcd) : 6'(rcd_count[b]), mem_slow, timers_held));
        rp_count[b] <= 4'(count_down(cmd_close_bank[b] ? 6'(act_t_rp) : 6'(rp_count[b]), mem_slow, timers_held));
        ras_count[b] <= 5'(count_down(cmd_activate_bank[b] ? 6'(act_t_ras) : 6'(ras_count[b]), mem_slow, timers_held));
        rc_count[b] <= 5'(count_down(cmd_activate_bank[b] ? 6'(act_t_rc) : 6'(rc_count[b]), mem_slow, timers_held));
        if (cmd_read_bank[b]) begin
          read_precharge_count[b] <= 4'd7;
        end else if (read_precharge_count[b] != 4'd0) begin
          read_precharge_count[b] <= read_precharge_count[b] - 4'd1;
        end
        if (cmd_write_bank[b]) begin
          write_data_count[b] <= 3'd6;
          write_recovery_count[b] <= act_t_wr;
        end else if (write_data_count[b] != 3'd0) begin
          write_data_count[b] <= write_data_count[b] - 3'd1;
        end else begin
          write_recovery_count[b] <= 4'(count_down(6'(write_recovery_count[b]), mem_slow, timers_held));
        end
      end
      rrd_count <= 4'(count_down(cmd_is_activate ? 6'(act_t_rrd) : 6'(rrd_count), mem_slow, timers_held));
      if (cmd_is_refresh) begin
        busy_count <= count_down(act_t_rfc, mem_slow, timers_held);
      end else if (cmd_is_load_mode) begin
        busy_count <= count_down(6'(act_t_mrd), mem_slow, timers_held);
      end else begin
        busy_count <= count_down(busy_count, mem_slow, timers_held);
      end
      if (cmd_is_read) begin
        read_wait <= 5'd7;
        write_wait <= read_to_write - 5'd1;
      end else if (cmd_is_write) begin
        read_wait <= write_to_read - 5'd1;
        write_wait <= 5'd7;
      end else begin
        read_wait <= (read_wait == 5'd0) ? 5'd0 : read_wait - 5'd1;
        write_wait <= (write_wait == 5'd0) ? 5'd0 : write_wait - 5'd1;
      end
    end
  end

  always_ff @(posedge mem_clk) begin
    for (int b = 0; b < 4; b++) begin
      if (cmd_activate_bank[b]) begin
        bank_row[b] <= cmd_addr;
      end
    end
  end

  // burst in progress
  logic       burst_active;
  logic       burst_write;
  logic [1:0] burst_bank;
  logic [4:0] burst_column;
  logic [5:0] burst_tag;
  logic       second_due;

  // initialization and refresh
  init_state_t init_state;
  logic [15:0] interval_count;
  logic        interval_expired;
  logic [15:0] interval_step;
  logic [15:0] interval_decrement;
  logic [16:0] interval_reload;
  logic        refresh_due;
  logic        refresh_closed;
  logic        init_precharge_fire;
  logic        init_refresh_fire;
  logic        init_load_mode_fire;
  logic        init_finish;
  logic        refresh_precharge_fire;
  logic        refresh_fire;

  always_comb begin
    interval_step = mem_slow ? 16'd2 : 16'd1;
    interval_expired = interval_count <= interval_step;
    interval_decrement = interval_expired ? 16'd0 : interval_count - interval_step;
    interval_reload = 17'(interval_count) + 17'(act_t_refi) - 17'(interval_step);
    init_precharge_fire = (init_state == INIT_POWER_UP) & interval_expired & ~timers_held;
    init_refresh_fire = ((init_state == INIT_REFRESH_FIRST) & (&rp_ok) & busy_ok)
                      | ((init_state == INIT_REFRESH_SECOND) & busy_ok);
    init_load_mode_fire = (init_state == INIT_LOAD_MODE) & busy_ok;
    init_finish = (init_state == INIT_MODE_WAIT) & busy_ok;
    refresh_precharge_fire = init_done
                           & refresh_due
                           & ~refresh_closed
                           & ~burst_active
                           & ~cmd_is_first
                           & (&precharge_ok)
                           & busy_ok;
    refresh_fire = init_done
                 & refresh_due
                 & refresh_closed
                 & (&rp_ok)
                 & (&rc_ok)
                 & busy_ok;
  end

  // The interval timer runs freely from the end of initialization, and the
  // remainder is carried into each reload so that requests keep an exact
  // T_REFI period at either rate.
  always_ff @(posedge mem_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      init_state <= INIT_START;
      init_done <= 1'b0;
      cmd_cke <= 1'b0;
      interval_count <= 16'd0;
      refresh_due <= 1'b0;
      refresh_closed <= 1'b0;
    end else begin
      case (init_state)
        INIT_START: begin
          if (act_valid) begin
            init_state <= INIT_POWER_UP;
            cmd_cke <= 1'b1;
            interval_count <= act_init_wait;
          end
        end
        INIT_POWER_UP: begin
          if (!timers_held) begin
            interval_count <= interval_decrement;
          end
          if (init_precharge_fire) begin
            init_state <= INIT_REFRESH_FIRST;
          end
        end
        INIT_REFRESH_FIRST: begin
          if (init_refresh_fire) begin
            init_state <= INIT_REFRESH_SECOND;
          end
        end
        INIT_REFRESH_SECOND: begin
          if (init_refresh_fire) begin
            init_state <= INIT_LOAD_MODE;
          end
        end
        INIT_LOAD_MODE: begin
          if (init_load_mode_fire) begin
            init_state <= INIT_MODE_WAIT;
          end
        end
        INIT_MODE_WAIT: begin
          if (init_finish) begin
            init_state <= INIT_RUN;
            init_done <= 1'b1;
            interval_count <= 16'(act_t_refi);
          end
        end
        default: begin
          if (!interval_expired) begin
            interval_count <= interval_decrement;
          end else if (interval_reload[16]) begin
            interval_count <= 16'd0;
          end else begin
            interval_count <= interval_reload[15:0];
          end
          refresh_due <= interval_expired | (refresh_due & ~refresh_fire);
          refresh_closed <= (refresh_closed | refresh_precharge_fire) & ~refresh_fire;
        end
      endcase
    end
  end

  // second column command slot
  assign second_due = burst_active & (burst_write ? write_bus_ok : read_bus_ok);

  always_ff @(posedge mem_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      burst_active <= 1'b0;
      burst_write <= 1'b0;
      burst_bank <= 2'd0;
      burst_column <= 5'd0;
      burst_tag <= 6'd0;
    end else begin
      burst_active <= cmd_is_first | (burst_active & ~second_due);
      if (cmd_is_first) begin
        burst_write <= cmd_is_write;
        burst_bank <= cmd_bank;
        burst_column <= cmd_addr[8:4];
        burst_tag <= cmd_tag;
      end
    end
  end

  // per-bank readiness for the queue checks
  logic [3:0] activate_bank_ok;
  logic [3:0] precharge_bank_ok;
  logic [3:0] burst_bank_hot;

  always_comb begin
    burst_bank_hot = burst_active ? (4'b0001 << burst_bank) : 4'b0000;
    for (int b = 0; b < 4; b++) begin
      activate_bank_ok[b] = ~open_now[b] & rp_ok[b] & rc_ok[b];
      precharge_bank_ok[b] = open_now[b] & ~wanted_now[b] & precharge_ok[b] & ~burst_bank_hot[b];
    end
  end

  // queues, index WRITE and READ, lowest entry oldest
  logic [1:0]  push_valid;
  logic [1:0]  push_ready;
  logic [1:0]  push_fire;
  logic [3:0]  push_bank [2];
  logic [12:0] push_row [2];
  logic [4:0]  push_column [2];
  logic [5:0]  push_tag [2];
  logic [1:0]  push_hit;

  logic [QUEUE_DEPTH-1:0] entry_valid [2];
  logic [QUEUE_DEPTH-1:0] entry_started [2];
  logic [QUEUE_DEPTH-1:0] entry_hit [2];
  logic [3:0]             entry_bank [2][QUEUE_DEPTH];
  logic [12:0]            entry_row [2][QUEUE_DEPTH];
  logic [4:0]             entry_column [2][QUEUE_DEPTH];
  logic [5:0]             entry_tag [2][QUEUE_DEPTH];

  logic [QUEUE_DEPTH-1:0] hit_now [2];
  logic [QUEUE_DEPTH-1:0] column_candidate [2];
  logic [QUEUE_DEPTH-1:0] activate_candidate [2];
  logic [QUEUE_DEPTH-1:0] precharge_candidate [2];
  logic [QUEUE_DEPTH-1:0] column_grant [2];
  logic [QUEUE_DEPTH-1:0] activate_grant [2];
  logic [QUEUE_DEPTH-1:0] precharge_grant [2];
  logic [3:0]             column_bank [2];
  logic [4:0]             column_column [2];
  logic [5:0]             column_tag [2];
  logic [3:0]             activate_bank [2];
  logic [12:0]            activate_row [2];
  logic [3:0]             precharge_bank [2];
  logic [1:0]             column_any;
  logic [1:0]             activate_any;
  logic [1:0]             precharge_any;
  logic [1:0]             column_take;

  logic [QUEUE_DEPTH-1:0] entry_shift [2];
  logic [QUEUE_DEPTH-1:0] entry_target [2];
  logic [QUEUE_DEPTH-1:0] entry_load [2];
  logic [QUEUE_DEPTH-1:0] valid_next [2];
  logic [QUEUE_DEPTH-1:0] started_next [2];
  logic [QUEUE_DEPTH-1:0] hit_next [2];
  logic [3:0]             bank_next [2][QUEUE_DEPTH];
  logic [3:0]             wanted_next;

  always_comb begin
    push_valid[WRITE] = wr_req_valid;
    push_valid[READ] = rd_req_valid;
    push_bank[WRITE] = 4'b0001 << wr_req_bank;
    push_bank[READ] = 4'b0001 << rd_req_bank;
    push_row[WRITE] = wr_req_row;
    push_row[READ] = rd_req_row;
    push_column[WRITE] = wr_req_col;
    push_column[READ] = rd_req_col;
    push_tag[WRITE] = wr_req_tag;
    push_tag[READ] = rd_req_tag;
    for (int d = 0; d < 2; d++) begin
      push_ready[d] = init_done & ~mem_clear & ~entry_valid[d][QUEUE_DEPTH-1];
      push_fire[d] = push_valid[d] & push_ready[d];
      push_hit[d] = 1'b0;
      for (int b = 0; b < 4; b++) begin
        push_hit[d] = push_hit[d] | (push_bank[d][b] & open_now[b] & (row_now[b] == push_row[d]));
      end
    end
  end

  assign wr_req_ready = push_ready[WRITE];
  assign rd_req_ready = push_ready[READ];

  // entry checks against the table
  always_comb begin
    for (int d = 0; d < 2; d++) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        hit_now[d][i] = |(entry_bank[d][i]
                          & ((~cmd_close_bank & {4{entry_hit[d][i]}})
                             | (cmd_activate_bank & {4{entry_row[d][i] == cmd_addr}})));
        column_candidate[d][i] = entry_valid[d][i]
                               & ~entry_started[d][i]
                               & hit_now[d][i]
                               & (|(entry_bank[d][i] & rcd_ok));
        activate_candidate[d][i] = entry_valid[d][i] & (|(entry_bank[d][i] & activate_bank_ok));
        precharge_candidate[d][i] = entry_valid[d][i] & (|(entry_bank[d][i] & precharge_bank_ok));
      end
      column_any[d] = |column_candidate[d];
      activate_any[d] = |activate_candidate[d];
      precharge_any[d] = |precharge_candidate[d];
      column_grant[d] = first_set(column_candidate[d]);
      activate_grant[d] = first_set(activate_candidate[d]);
      precharge_grant[d] = first_set(precharge_candidate[d]);
      column_bank[d] = 4'b0000;
      column_column[d] = 5'd0;
      column_tag[d] = 6'd0;
      activate_bank[d] = 4'b0000;
      activate_row[d] = 13'd0;
      precharge_bank[d] = 4'b0000;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        column_bank[d] = column_bank[d] | (entry_bank[d][i] & {4{column_grant[d][i]}});
        column_column[d] = column_column[d] | (entry_column[d][i] & {5{column_grant[d][i]}});
        column_tag[d] = column_tag[d] | (entry_tag[d][i] & {6{column_grant[d][i]}});
        activate_bank[d] = activate_bank[d] | (entry_bank[d][i] & {4{activate_grant[d][i]}});
        activate_row[d] = activate_row[d] | (entry_row[d][i] & {13{activate_grant[d][i]}});
        precharge_bank[d] = precharge_bank[d] | (entry_bank[d][i] & {4{precharge_grant[d][i]}});
      end
    end
  end

  // arbitration
  logic        direction_write;
  logic        queue_open;
  logic        column_use_write;
  logic        column_fire;
  logic        activate_use_write;
  logic        activate_fire;
  logic        precharge_use_write;
  logic        precharge_fire;
  logic [2:0]  next_code;
  logic [1:0]  next_bank;
  logic [12:0] next_addr;
  logic [5:0]  next_tag;
  logic        next_last;

  always_comb begin
    queue_open = init_done & ~refresh_due & ~mem_clear & ~second_due;
    column_use_write = column_any[WRITE] & (direction_write | ~column_any[READ]);
    if (column_use_write) begin
      column_fire = queue_open & write_bus_ok;
    end else begin
      column_fire = queue_open & column_any[READ] & read_bus_ok;
    end
    column_take[WRITE] = column_fire & column_use_write;
    column_take[READ] = column_fire & ~column_use_write;
    // ACTIVATE and PRECHARGE take the queue of the current direction first,
    // as column commands do, because entry age is not kept across queues.
    activate_use_write = activate_any[WRITE] & (direction_write | ~activate_any[READ]);
    activate_fire = queue_open
                  & ~column_fire
                  & (activate_any[WRITE] | activate_any[READ])
                  & rrd_ok
                  & busy_ok;
    precharge_use_write = precharge_any[WRITE] & (direction_write | ~precharge_any[READ]);
    precharge_fire = queue_open
                   & ~column_fire
                   & ~activate_fire
                   & (precharge_any[WRITE] | precharge_any[READ]);

    next_code = CMD_NOP;
    next_bank = 2'd0;
    next_addr = 13'd0;
    next_tag = 6'd0;
    next_last = 1'b0;
    if (init_precharge_fire | refresh_precharge_fire) begin
      next_code = CMD_PRECHARGE_ALL;
      next_addr = 13'h0400;
    end else if (init_refresh_fire | refresh_fire) begin
      next_code = CMD_REFRESH;
    end else if (init_load_mode_fire) begin
      next_code = CMD_LOAD_MODE;
      next_addr = act_mode;
    end else if (second_due) begin
      next_code = burst_write ? CMD_WRITE : CMD_READ;
      next_bank = burst_bank;
      next_addr = {4'b0000, burst_column, 4'b1000};
      next_tag = burst_tag;
      next_last = 1'b1;
    end else if (column_fire) begin
      if (column_use_write) begin
        next_code = CMD_WRITE;
        next_bank = bank_index(column_bank[WRITE][3:1]);
        next_addr = {4'b0000, column_column[WRITE], 4'b0000};
        next_tag = column_tag[WRITE];
      end else begin
        next_code = CMD_READ;
        next_bank = bank_index(column_bank[READ][3:1]);
        next_addr = {4'b0000, column_column[READ], 4'b0000};
        next_tag = column_tag[READ];
      end
    end else if (activate_fire) begin
      next_code = CMD_ACTIVATE;
      if (activate_use_write) begin
        next_bank = bank_index(activate_bank[WRITE][3:1]);
        next_addr = activate_row[WRITE];
      end else begin
        next_bank = bank_index(activate_bank[READ][3:1]);
        next_addr = activate_row[READ];
      end
    end else if (precharge_fire) begin
      next_code = CMD_PRECHARGE;
      if (precharge_use_write) begin
        next_bank = bank_index(precharge_bank[WRITE][3:1]);
      end else begin
        next_bank = bank_index(precharge_bank[READ][3:1]);
      end
    end
  end

  // command register
  always_ff @(posedge mem_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      cmd_code <= CMD_NOP;
      cmd_bank <= 2'd0;
      cmd_addr <= 13'd0;
      cmd_tag <= 6'd0;
      cmd_last <= 1'b0;
      direction_write <= 1'b1;
    end else begin
      cmd_code <= next_code;
      cmd_bank <= next_bank;
      cmd_addr <= next_addr;
      cmd_tag <= next_tag;
      cmd_last <= next_last;
      if (cmd_is_column) begin
        direction_write <= cmd_is_write;
      end
    end
  end

  // queue update
  always_comb begin
    wanted_next = 4'b0000;
    for (int d = 0; d < 2; d++) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        entry_shift[d][i] = entry_started[d][i] & cmd_second[d];
        if (i > 0) begin
          entry_shift[d][i] = entry_shift[d][i] | entry_shift[d][i-1];
        end
      end
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        logic valid_shifted;
        logic previous_shifted;
        logic started_shifted;
        logic hit_shifted;
        if (i == QUEUE_DEPTH - 1) begin
          valid_shifted = entry_valid[d][i] & ~entry_shift[d][i];
          started_shifted = entry_started[d][i] & ~entry_shift[d][i];
          hit_shifted = hit_now[d][i];
          entry_load[d][i] = 1'b0;
        end else begin
          valid_shifted = entry_shift[d][i] ? entry_valid[d][(i+1)%QUEUE_DEPTH] : entry_valid[d][i];
          started_shifted = entry_shift[d][i] ? entry_started[d][(i+1)%QUEUE_DEPTH] : entry_started[d][i];
          hit_shifted = entry_shift[d][i] ? hit_now[d][(i+1)%QUEUE_DEPTH] : hit_now[d][i];
          entry_load[d][i] = entry_shift[d][i] & entry_valid[d][(i+1)%QUEUE_DEPTH];
        end
        if (i == 0) begin
          previous_shifted = 1'b1;
        end else begin
          previous_shifted = entry_shift[d][i-1] ? entry_valid[d][i] : entry_valid[d][i-1];
        end
        entry_target[d][i] = push_fire[d] & ~valid_shifted & previous_shifted;
        entry_load[d][i] = entry_load[d][i] | entry_target[d][i];
        valid_next[d][i] = ~mem_clear & (valid_shifted | entry_target[d][i]);
        started_next[d][i] = ~mem_clear & (started_shifted | (column_grant[d][i] & column_take[d]));
        hit_next[d][i] = entry_target[d][i] ? push_hit[d] : hit_shifted;
        if (entry_target[d][i]) begin
          bank_next[d][i] = push_bank[d];
        end else if (i == QUEUE_DEPTH - 1) begin
          bank_next[d][i] = entry_bank[d][i];
        end else begin
          bank_next[d][i] = entry_shift[d][i] ? entry_bank[d][(i+1)%QUEUE_DEPTH] : entry_bank[d][i];
        end
        wanted_next = wanted_next | (bank_next[d][i] & {4{valid_next[d][i] & hit_next[d][i]}});
      end
    end
  end

  always_ff @(posedge mem_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      for (int d = 0; d < 2; d++) begin
        entry_valid[d] <= '0;
        entry_started[d] <= '0;
        entry_hit[d] <= '0;
      end
      bank_wanted <= 4'b0000;
      sched_empty <= 1'b1;
    end else begin
      for (int d = 0; d < 2; d++) begin
        entry_valid[d] <= valid_next[d];
        entry_started[d] <= started_next[d];
        entry_hit[d] <= hit_next[d];
      end
      bank_wanted <= wanted_next;
      sched_empty <= ~(|valid_next[WRITE]) & ~(|valid_next[READ]) & ~(cmd_is_first | (burst_active & ~second_due));
    end
  end

  // Entry fields change only on a push or a shift, so each entry has its own
  // clock gate.
  for (genvar d = 0; d < 2; d++) begin : g_queue
    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
      logic entry_clk;

      ctc_cell_icg u_entry_gate (
        .clk         (mem_clk),
        .enable      (entry_load[d][i]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      logic [3:0]  bank_stored;
      logic [12:0] row_stored;
      logic [4:0]  column_stored;
      logic [5:0]  tag_stored;

      if (i == QUEUE_DEPTH - 1) begin : g_last
        always_ff @(posedge entry_clk) begin
          bank_stored <= push_bank[d];
          row_stored <= push_row[d];
          column_stored <= push_column[d];
          tag_stored <= push_tag[d];
        end
      end else begin : g_inner
        always_ff @(posedge entry_clk) begin
          if (entry_target[d][i]) begin
            bank_stored <= push_bank[d];
            row_stored <= push_row[d];
            column_stored <= push_column[d];
            tag_stored <= push_tag[d];
          end else begin
            bank_stored <= entry_bank[d][i+1];
            row_stored <= entry_row[d][i+1];
            column_stored <= entry_column[d][i+1];
            tag_stored <= entry_tag[d][i+1];
          end
        end
      end

      assign entry_bank[d][i] = bank_stored;
      assign entry_row[d][i] = row_stored;
      assign entry_column[d][i] = column_stored;
      assign entry_tag[d][i] = tag_stored;
    end
  end

  // protocol checks
  // The bank counters are loaded from the command register, so a command in
  // that register must find every counter that guards it already at zero.
  logic [3:0] all_precharge_clear;
  logic [3:0] all_refresh_clear;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      all_precharge_clear[b] = (ras_count[b] == 5'd0)
                             & (read_precharge_count[b] == 4'd0)
                             & (write_data_count[b] == 3'd0)
                             & (write_recovery_count[b] == 4'd0);
      all_refresh_clear[b] = (rp_count[b] == 4'd0) & (rc_count[b] == 5'd0);
    end
  end

  // The checks are disabled by the asynchronous reset, which the linter
  // takes for a synchronous use of that reset.
  /* verilator lint_off SYNCASYNCNET */
  command_needs_clock: assert property (@(posedge mem_clk) disable iff (!mem_rst_n)
    cmd_code != CMD_NOP |-> cmd_cke);

  queue_command_after_init: assert property (@(posedge mem_clk) disable iff (!mem_rst_n)
    (cmd_is_activate || cmd_is_column || cmd_code == CMD_PRECHARGE) |-> init_done);

  init_done_holds: assert property (@(posedge mem_clk) disable iff (!mem_rst_n)
    init_done |=> init_done);

  activate_timing: assert property (@(posedge mem_clk) disable iff (!mem_rst_n)
    cmd_is_activate |-> !bank_open[cmd_bank]
                        && rp_count[cmd_bank] == 4'd0
                        && rc_count[cmd_bank] == 5'd0
                        && rrd_count == 4'd0
                        && busy_count == 6'd0);

  column_timing: assert property (@(posedge mem_clk) disable iff (!mem_rst_n)
    cmd_is_column |-> bank_open[cmd_bank]
                      && rcd_count[cmd_bank] == 4'd0
                      && busy_count == 6'd0
                      && (cmd_is_read ? read_wait == 5'd0 : write_wait == 5'd0));

  column_spacing: assert property (@(posedge mem_clk) disable iff (!mem_rst_n)
    cmd_is_column |-> !$past(cmd_is_column, 1)
                      && !$past(cmd_is_column, 2)
                      && !$past(cmd_is_column, 3)
                      && !$past(cmd_is_column, 4)
                      && !$past(cmd_is_column, 5)
                      && !$past(cmd_is_column, 6)
                      && !$past(cmd_is_column, 7));

  burst_follows_first: assert property (@(posedge mem_clk) disable iff (!mem_rst_n)
    cmd_is_first |=> burst_active);

  burst_keeps_slot: assert property (@(posedge mem_clk) disable iff (!mem_rst_n)
    burst_active |-> (burst_write ? write_wait : read_wait) != 5'd0);

  second_matches_first: assert property (@(posedge mem_clk) disable iff (!mem_rst_n)
    cmd_last |-> $past(cmd_is_first, 8)
                 && cmd_code == $past(cmd_code, 8)
                 && cmd_bank == $past(cmd_bank, 8)
                 && cmd_tag == $past(cmd_tag, 8)
                 && cmd_addr == ($past(cmd_addr, 8) | 13'h0008));

  second_has_slot: assert property (@(posedge mem_clk) disable iff (!mem_rst_n)
    second_due |-> next_last);

  precharge_timing: assert property (@(posedge mem_clk) disable iff (!mem_rst_n)
    cmd_code == CMD_PRECHARGE |-> bank_open[cmd_bank]
                                  && all_precharge_clear[cmd_bank]
                                  && !(burst_active && burst_bank == cmd_bank)
                                  && busy_count == 6'd0);

  precharge_all_timing: assert property (@(posedge mem_clk) disable iff (!mem_rst_n)
    cmd_code == CMD_PRECHARGE_ALL |-> (&all_precharge_clear) && !burst_active && busy_count == 6'd0);

  refresh_timing: assert property (@(posedge mem_clk) disable iff (!mem_rst_n)
    cmd_is_refresh |-> bank_open == 4'b0000 && (&all_refresh_clear) && busy_count == 6'd0);

  load_mode_timing: assert property (@(posedge mem_clk) disable iff (!mem_rst_n)
    cmd_is_load_mode |-> bank_open == 4'b0000 && (&all_refresh_clear) && busy_count == 6'd0 && !init_done);

  nothing_new_in_clear: assert property (@(posedge mem_clk) disable iff (!mem_rst_n)
    (cmd_is_activate || cmd_is_first || cmd_code == CMD_PRECHARGE) |-> !$past(mem_clear));

  one_burst_started: assert property (@(posedge mem_clk) disable iff (!mem_rst_n)
    $onehot0({entry_started[WRITE], entry_started[READ]}));

  started_in_burst: assert property (@(posedge mem_clk) disable iff (!mem_rst_n)
    (|{entry_started[WRITE], entry_started[READ]}) |-> burst_active || cmd_is_first || cmd_last);

  for (genvar d = 0; d < 2; d++) begin : g_queue_check
    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry_check
      hit_matches_table: assert property (@(posedge mem_clk) disable iff (!mem_rst_n)
        entry_valid[d][i] |-> entry_hit[d][i] == ((|(entry_bank[d][i] & bank_open))
                                                   && bank_row[bank_index(entry_bank[d][i][3:1])] == entry_row[d][i]));

      bank_one_hot: assert property (@(posedge mem_clk) disable iff (!mem_rst_n)
        entry_valid[d][i] |-> $onehot(entry_bank[d][i]));

      if (i > 0) begin : g_order
        queue_packed: assert property (@(posedge mem_clk) disable iff (!mem_rst_n)
          entry_valid[d][i] |-> entry_valid[d][i-1]);
      end
    end
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
