`timescale 1ns/1ps

module sdram_model
  import uvite_ctc_tb_pkg::*;
(
  input  logic        clk,
  input  logic        clk_en,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] addr,
  input  logic [71:0] wdata,
  input  logic        wdata_oe,
  output logic [71:0] rdata
);

  typedef enum int {WAIT_CKE, WAIT_PRECHARGE, WAIT_REFRESH1, WAIT_REFRESH2, WAIT_MODE, READY} init_state_t;

  localparam real NEVER = -1.0e9;
  localparam real EPS = 0.001;

  // limits, set by the bench from the values it programs
  real t_rcd_ns;
  real t_rp_ns;
  real t_rrd_ns;
  real t_wr_ns;
  real t_ras_ns;
  real t_rc_ns;
  real t_rfc_ns;
  real t_mrd_ns;
  real t_refi_ns;
  real init_wait_ns;
  real refresh_slack_ns;
  int t_rtw;
  int t_wtr;
  int rd_latency;
  int expected_mode;
  int frame_columns;
  int range_blocks;
  int pulse_groups;
  bit armed;
  bit trace;

  // memory-domain state
  init_state_t init_state = WAIT_CKE;
  longint cycle;
  int cas_latency = 3;
  int mode_value;
  real cke_time;
  real mode_time = NEVER;
  real refresh_time = NEVER;
  // periodic refresh counts from the end of initialization, then from each AUTO REFRESH
  real interval_start = NEVER;
  bit refresh_late;
  real init_precharge_time;

  bit bank_open [4];
  int bank_row [4];
  real act_time [4];
  real pre_time [4];
  real write_end_time [4];
  longint read_cycle_bank [4];
  real last_act_time = NEVER;
  int last_act_bank;

  longint burst_cycle = -100;
  longint last_read_cycle = -100;
  longint last_write_cycle = -100;
  int write_words_left;
  int write_bank;
  int write_row;
  int write_column;

  logic [71:0] storage [longint];
  write_word_t write_log [$];
  logic [71:0] read_queue [longint];
  logic [71:0] inject_mask [longint];

  // event counts for the bench
  longint commands;
  longint activates;
  longint refreshes;
  longint mode_loads;
  longint write_words;
  longint read_words;
  int injected_single;
  int injected_double;
  real refresh_interval_max;
  real first_refresh_time;
  int periodic_refreshes;
  int activates_after_refresh;
  int bank_pairs_after_refresh;
  longint write_commands;
  longint read_commands;
  bit last_column_write;
  real refresh_gap_min = 1.0e9;
  real refresh_to_activate_min = 1.0e9;
  int tight_write_recoveries;
  int tight_read_precharges;

  // the second column command of a burst, due exactly eight cycles after the first
  bit pair_open;
  longint pair_cycle;
  bit pair_write;
  int pair_bank;
  int pair_row;
  int pair_column;

  // scheduler order: the bursts that the block may hold, in push order, 0 write and 1 read
  typedef struct {
    int bank;
    int row;
    int group;
    longint serial;
  } burst_t;

  localparam real ORDER_MARGIN_NS = 20.0;

  burst_t waiting [2][$];
  longint next_serial [2];
  longint known_serial [2] = '{-1, -1};
  int contested_activates;
  int contested_precharges;

  // Each region holds one frame: written in full, then read in full, each column once, before the next
  // frame is written there.
  bit region_full [2];
  int region_writes [2];
  int region_reads [2];
  bit written_column [2][longint];
  bit read_column [2][longint];
  int frames_written;
  int frames_read;

  function automatic int one_if_zero(int value);
    return (value == 0) ? 1 : value;
  endfunction

  function automatic int max4(int a, int b, int c, int d);
    int m;
    m = (a > b) ? a : b;
    m = (m > c) ? m : c;
    return (m > d) ? m : d;
  endfunction

  function automatic real full_rate_ns(int value);
    return 10.0 * one_if_zero(value);
  endfunction

  // the block takes its configuration at a start, so the limits change there too
  config_t pending;

  function automatic void load_config(config_t c);
    pending = c;
  endfunction

  // The block's interval timer was loaded with the old T_REFI at the last refresh, so the next refresh
  // may still come on the old count.
  real interval_grace;

  function automatic real interval_limit();
    return (interval_grace > t_refi_ns + refresh_slack_ns) ? interval_grace : t_refi_ns + refresh_slack_ns;
  endfunction

  // The block times each interval with the value it held when the interval
  // began, so an interval that began before the block can have taken a new
  // configuration is judged against the lower of the two values. The block
  // has taken it once the bench sees MEM_RUN, and a command registered
  // before that reaches the pins at most 110 ns later.
  localparam real CONFIG_GRACE_NS = 400.0;
  localparam real COMMAND_WAY_NS = 150.0;
  real config_time = NEVER;
  real config_seen_time = NEVER;
  real old_t_rp_ns;
  real old_t_rfc_ns;
  real old_t_mrd_ns;
  real old_init_wait_ns;

  function automatic real limit_since(real since, real limit, real old);
    real window_end;
    window_end = config_time + CONFIG_GRACE_NS;
    if (config_seen_time + COMMAND_WAY_NS > window_end)
      window_end = config_seen_time + COMMAND_WAY_NS;
    return (since < window_end && old < limit) ? old : limit;
  endfunction

  function automatic void config_seen();
    config_seen_time = $realtime;
  endfunction

  function automatic void take_config();
    real old_refi;
    real old_limit;
    old_refi = t_refi_ns;
    old_limit = t_refi_ns + refresh_slack_ns;
    old_t_rp_ns = t_rp_ns;
    old_t_rfc_ns = t_rfc_ns;
    old_t_mrd_ns = t_mrd_ns;
    old_init_wait_ns = init_wait_ns;
    config_time = $realtime;
    set_config(pending);
    if (t_refi_ns != old_refi) begin
      interval_grace = (init_state == READY) ? interval_start + old_limit - $realtime : 0.0;
      interval_start = $realtime;
      periodic_refreshes = 0;
    end
  endfunction

  function automatic void set_config(config_t c);
    t_rcd_ns = full_rate_ns(c.t_rcd);
    t_rp_ns = full_rate_ns(c.t_rp);
    t_rrd_ns = full_rate_ns(c.t_rrd);
    t_wr_ns = full_rate_ns(c.t_wr);
    t_ras_ns = full_rate_ns(c.t_ras);
    t_rc_ns = full_rate_ns(c.t_rc);
    t_rfc_ns = full_rate_ns(c.t_rfc);
    t_mrd_ns = full_rate_ns(c.t_mrd);
    t_refi_ns = full_rate_ns(c.t_refi);
    init_wait_ns = full_rate_ns(c.init_wait);
    refresh_slack_ns = 10.0 * (max4(30 + one_if_zero(c.t_wr) + one_if_zero(c.t_rp),
                                    one_if_zero(c.t_ras) + one_if_zero(c.t_rp), one_if_zero(c.t_rc),
                                    one_if_zero(c.t_rfc) + one_if_zero(c.t_rp)) + 2);
    t_rtw = (c.t_rtw < 8) ? 8 : c.t_rtw;
    t_wtr = (c.t_wtr < 8) ? 8 : c.t_wtr;
    rd_latency = c.rd_latency;
    expected_mode = c.mode;
    frame_columns = 64 * c.range_blocks * c.pulse_groups;
    range_blocks = c.range_blocks;
    pulse_groups = c.pulse_groups;
  endfunction

  // figures that show a case came near its limit
  function automatic void clear_figures();
    refresh_gap_min = 1.0e9;
    refresh_to_activate_min = 1.0e9;
    tight_write_recoveries = 0;
    tight_read_precharges = 0;
    bank_pairs_after_refresh = 0;
  endfunction

  // a datapath reset empties both regions
  function automatic void forget_frames();
    for (int r = 0; r < 2; r++) begin
      region_full[r] = 0;
      region_writes[r] = 0;
      region_reads[r] = 0;
      written_column[r].delete();
      read_column[r].delete();
    end
    for (int d = 0; d < 2; d++) begin
      waiting[d].delete();
      known_serial[d] = next_serial[d] - 1;
    end
  endfunction

  function automatic void track_region(bit write, int bank, int row, int column);
    int region;
    longint key;
    region = row / 4096;
    key = word_key(bank, row, column);
    if (write) begin
      if (region_full[region])
        error($sformatf("WRITE to bank %0d row %0d before every READ of the frame stored in region %0d (%0d of %0d read)",
                        bank, row, region, region_reads[region], frame_columns));
      if (written_column[region].exists(key))
        error($sformatf("column %0d of bank %0d row %0d written twice in one frame", column, bank, row));
      written_column[region][key] = 1;
      region_writes[region]++;
      if (region_writes[region] == frame_columns) begin
        region_full[region] = 1;
        region_reads[region] = 0;
        written_column[region].delete();
        frames_written++;
        add_read_frame(region);
      end
    end else begin
      if (!region_full[region])
        error($sformatf("READ of bank %0d row %0d before the last WRITE of the frame in region %0d (%0d of %0d written)",
                        bank, row, region, region_writes[region], frame_columns));
      if (read_column[region].exists(key))
        error($sformatf("column %0d of bank %0d row %0d read twice in one frame", column, bank, row));
      read_column[region][key] = 1;
      region_reads[region]++;
      if (region_reads[region] == frame_columns) begin
        region_full[region] = 0;
        region_writes[region] = 0;
        read_column[region].delete();
        frames_read++;
      end
    end
  endfunction

  function automatic void track_pair(bit write, int bank, int row, int column);
    string name;
    name = write ? "WRITE" : "READ";
    if (column % 16 == 0) begin
      if (pair_open)
        error($sformatf("%s at column %0d while the burst of cycle %0d waits for its second command", name, column,
                        pair_cycle));
      pair_open = 1;
      pair_cycle = cycle;
      pair_write = write;
      pair_bank = bank;
      pair_row = row;
      pair_column = column;
    end else if (column % 16 == 8) begin
      if (!pair_open || cycle != pair_cycle + 8 || write != pair_write || bank != pair_bank || row != pair_row
          || column != pair_column + 8)
        error($sformatf("%s to bank %0d row %0d column %0d is not the second half of the burst %s", name, bank, row,
                        column, pair_open ? $sformatf("of cycle %0d (bank %0d row %0d column %0d)", pair_cycle,
                        pair_bank, pair_row, pair_column) : "(none open)"));
      pair_open = 0;
    end
  endfunction

  // Scheduler order. The bench lists the bursts that the block may hold, each direction in the order of its
  // pushes: the write bursts of every half filled at the west port and the read bursts of every frame written
  // in full, tile by tile. A burst leaves the list at its second column command. A burst is surely in its
  // queue once it or a younger burst of its list has had a column command. Timers count as elapsed only
  // 20 ns after their limit, so that no rounding in the block can make a burst look ready when it was not.

  function automatic void push_burst(int direction, int bank, int row, int group);
    waiting[direction].push_back('{bank: bank, row: row, group: group, serial: next_serial[direction]});
    next_serial[direction]++;
  endfunction

  // segment k of a frame is pulse k / B and range block k mod B
  function automatic void add_write_half(int region, int blocks, int groups, int half);
    for (int k = 32 * half; k < 32 * half + 32; k++) begin
      int pulse;
      int block;
      int group;
      pulse = k / blocks;
      block = k % blocks;
      group = pulse / 32;
      push_burst(0, (group + block) % 4, 4096 * region + group * ((blocks + 3) / 4) + block / 4, pulse % 32);
    end
  endfunction

  // tiles leave with the pulse group fastest, and each is 32 bursts to one row
  function automatic void add_read_frame(int region);
    for (int tile = 0; tile < range_blocks * pulse_groups; tile++) begin
      int group;
      int block;
      group = tile % pulse_groups;
      block = tile / pulse_groups;
      for (int pulse = 0; pulse < 32; pulse++)
        push_burst(1, (group + block) % 4, 4096 * region + group * ((range_blocks + 3) / 4) + block / 4, pulse);
    end
  endfunction

  function automatic void order_column(bit write, int bank, int row, int column);
    int direction;
    direction = write ? 0 : 1;
    for (int i = 0; i < waiting[direction].size(); i++) begin
      if (waiting[direction][i].bank == bank && waiting[direction][i].row == row
          && waiting[direction][i].group == column / 16) begin
        if (waiting[direction][i].serial > known_serial[direction])
          known_serial[direction] = waiting[direction][i].serial;
        if (column % 16 == 8)
          waiting[direction].delete(i);
        return;
      end
    end
    error($sformatf("%s to bank %0d row %0d column %0d, which no filled half or written frame holds",
                    write ? "WRITE" : "READ", bank, row, column));
  endfunction

  function automatic bit elapsed(real since, real limit);
    return $realtime - since >= limit + ORDER_MARGIN_NS - EPS;
  endfunction

  function automatic bit activate_ready(int bank);
    return !bank_open[bank] && elapsed(pre_time[bank], t_rp_ns) && elapsed(act_time[bank], t_rc_ns);
  endfunction

  // a bank that no listed burst wants, with its row time and write or read recovery over and no burst running
  function automatic bit precharge_ready(int bank, bit wanted [4]);
    return bank_open[bank] && !wanted[bank] && elapsed(act_time[bank], t_ras_ns)
           && elapsed(write_end_time[bank], t_wr_ns) && cycle - read_cycle_bank[bank] >= 10
           && !(write_words_left > 0 && write_bank == bank) && !(pair_open && pair_bank == bank);
  endfunction

  function automatic string burst_name(int direction, burst_t burst);
    string name;
    name = "write";
    if (direction)
      name = "read";
    return $sformatf("%s burst %0d (bank %0d row %0d column %0d)", name, burst.serial, burst.bank, burst.row,
                     16 * burst.group);
  endfunction

  // ACTIVATE serves the oldest burst of one queue whose bank is closed
  function automatic void order_activate(int bank, int row);
    bit served;
    string older;
    for (int d = 0; d < 2 && !served; d++) begin
      bit passed_other;
      passed_other = 0;
      for (int i = 0; i < waiting[d].size(); i++) begin
        burst_t burst;
        burst = waiting[d][i];
        if (burst.bank == bank && burst.row == row) begin
          served = 1;
          break;
        end
        if (activate_ready(burst.bank)) begin
          older = (older.len() > 0) ? {older, " and the ", burst_name(d, burst)} : burst_name(d, burst);
          break;
        end
      end
      if (served)
        for (int i = 0; i < waiting[d].size(); i++)
          if (waiting[d][i].serial <= known_serial[d] && (waiting[d][i].bank != bank || waiting[d][i].row != row)
              && activate_ready(waiting[d][i].bank))
            passed_other = 1;
      if (passed_other)
        contested_activates++;
    end
    if (!served)
      error(older.len() > 0
            ? $sformatf("ACTIVATE of bank %0d row %0d while the older %s could be activated", bank, row, older)
            : $sformatf("ACTIVATE of bank %0d row %0d, which no waiting burst needs", bank, row));
  endfunction

  // PRECHARGE serves the oldest burst of one queue whose bank holds another row that no burst waits on
  function automatic void order_precharge(int bank);
    bit wanted [4];
    bit served;
    bit cut;
    string older;
    if (!bank_open[bank]) begin
      error($sformatf("PRECHARGE of bank %0d, which is closed", bank));
      return;
    end
    for (int d = 0; d < 2; d++)
      for (int i = 0; i < waiting[d].size(); i++)
        if (bank_open[waiting[d][i].bank] && bank_row[waiting[d][i].bank] == waiting[d][i].row) begin
          wanted[waiting[d][i].bank] = 1;
          if (waiting[d][i].bank == bank && waiting[d][i].serial <= known_serial[d] && !cut) begin
            error($sformatf("PRECHARGE of bank %0d while the %s waits on its open row", bank,
                            burst_name(d, waiting[d][i])));
            cut = 1;
          end
        end
    for (int d = 0; d < 2 && !served; d++) begin
      bit passed_other;
      passed_other = 0;
      for (int i = 0; i < waiting[d].size(); i++) begin
        burst_t burst;
        burst = waiting[d][i];
        if (burst.bank == bank && burst.row != bank_row[bank]) begin
          served = 1;
          break;
        end
        if (burst.bank != bank && precharge_ready(burst.bank, wanted)) begin
          older = (older.len() > 0) ? {older, " and the ", burst_name(d, burst)} : burst_name(d, burst);
          break;
        end
      end
      if (served)
        for (int i = 0; i < waiting[d].size(); i++)
          if (waiting[d][i].serial <= known_serial[d] && waiting[d][i].bank != bank
              && precharge_ready(waiting[d][i].bank, wanted))
            passed_other = 1;
      if (passed_other)
        contested_precharges++;
    end
    if (!served)
      error(older.len() > 0
            ? $sformatf("PRECHARGE of bank %0d while the bank of the older %s could be closed", bank, older)
            : $sformatf("PRECHARGE of bank %0d, which no waiting burst needs", bank));
  endfunction

  function automatic longint word_key(int bank, int row, int column);
    return (longint'(bank) << 24) | (longint'(row) << 10) | longint'(column);
  endfunction

  function automatic void inject_error(int bank, int row, int column, logic [71:0] mask);
    inject_mask[word_key(bank, row, column)] = mask;
  endfunction

  function automatic bit has_word(int bank, int row, int column);
    return storage.exists(word_key(bank, row, column));
  endfunction

  function automatic logic [71:0] stored_word(int bank, int row, int column);
    return storage[word_key(bank, row, column)];
  endfunction

  function automatic void error(string message);
    fail($sformatf("sdram: %s (cycle %0d)", message, cycle));
  endfunction

  function automatic void check_gap(real since, real limit, string what);
    real now;
    now = $realtime;
    if (now - since < limit - EPS)
      error($sformatf("%s only %0.3f ns apart, limit %0.1f ns", what, now - since, limit));
  endfunction

  function automatic void power_down();
    init_state = WAIT_CKE;
    for (int b = 0; b < 4; b++)
      bank_open[b] = 0;
    write_words_left = 0;
    pair_open = 0;
    read_queue.delete();
    refresh_late = 0;
    periodic_refreshes = 0;
  endfunction

  function automatic bit burst_running();
    return cycle - burst_cycle < 8;
  endfunction

  function automatic void close_bank(int bank, string what);
    if (!bank_open[bank])
      return;
    check_gap(act_time[bank], t_ras_ns, $sformatf("ACTIVATE to %s of bank %0d (tRAS)", what, bank));
    check_gap(write_end_time[bank], t_wr_ns, $sformatf("last write word to %s of bank %0d (tWR)", what, bank));
    if (cycle - read_cycle_bank[bank] < 8)
      error($sformatf("%s of bank %0d cuts the read burst of cycle %0d", what, bank, read_cycle_bank[bank]));
    if ($realtime - write_end_time[bank] < t_wr_ns + 20.0 + EPS)
      tight_write_recoveries++;
    if (cycle - read_cycle_bank[bank] < 11)
      tight_read_precharges++;
    if (write_words_left > 0 && write_bank == bank)
      error($sformatf("%s of bank %0d cuts a write burst", what, bank));
    bank_open[bank] = 0;
    pre_time[bank] = $realtime;
  endfunction

  function automatic void do_activate(int bank, int row);
    real now;
    now = $realtime;
    activates++;
    order_activate(bank, row);
    if (bank_open[bank])
      error($sformatf("ACTIVATE to bank %0d, which holds row %0d open", bank, bank_row[bank]));
    check_gap(pre_time[bank], limit_since(pre_time[bank], t_rp_ns, old_t_rp_ns),
              $sformatf("PRECHARGE to ACTIVATE of bank %0d (tRP)", bank));
    check_gap(act_time[bank], t_rc_ns, $sformatf("ACTIVATE to ACTIVATE of bank %0d (tRC)", bank));
    if (last_act_bank != bank)
      check_gap(last_act_time, t_rrd_ns, $sformatf("ACTIVATE of bank %0d to ACTIVATE of bank %0d (tRRD)",
                                                   last_act_bank, bank));
    check_gap(refresh_time, limit_since(refresh_time, t_rfc_ns, old_t_rfc_ns),
              $sformatf("AUTO REFRESH to ACTIVATE of bank %0d (tRFC)", bank));
    if (last_act_time < refresh_time && init_state == READY && now - refresh_time < refresh_to_activate_min)
      refresh_to_activate_min = now - refresh_time;
    if (last_act_time < refresh_time) begin
      activates_after_refresh = 1;
    end else if (activates_after_refresh == 1) begin
      activates_after_refresh = 2;
      if (last_act_bank != bank && now - last_act_time < t_rrd_ns + 20.0 + EPS)
        bank_pairs_after_refresh++;
    end
    bank_open[bank] = 1;
    bank_row[bank] = row;
    act_time[bank] = now;
    last_act_time = now;
    last_act_bank = bank;
  endfunction

  function automatic void store_write_word(int bank, int row, int column);
    storage[word_key(bank, row, column)] = wdata;
    write_log.push_back('{bank: 2'(bank), row: 13'(row), column: 9'(column), data: wdata});
    write_words++;
    if (wdata[71:64] != check_bits(wdata[63:0]))
      error($sformatf("write word to bank %0d row %0d column %0d has check bits 0x%02h, expected 0x%02h",
                      bank, row, column, wdata[71:64], check_bits(wdata[63:0])));
  endfunction

  function automatic void do_column(bit write, int bank, logic [12:0] address);
    int column;
    string name;
    name = write ? "WRITE" : "READ";
    column = int'(address[8:0]);
    if (!bank_open[bank])
      error($sformatf("%s to closed bank %0d", name, bank));
    check_gap(act_time[bank], t_rcd_ns, $sformatf("ACTIVATE to %s of bank %0d (tRCD)", name, bank));
    if (address[10])
      error($sformatf("%s with auto precharge", name));
    if (column % 8 != 0)
      error($sformatf("%s at column %0d, not a burst boundary", name, column));
    if (burst_running())
      error($sformatf("%s at cycle %0d interrupts the burst of cycle %0d", name, cycle, burst_cycle));
    if (write && cycle - last_read_cycle < t_rtw)
      error($sformatf("WRITE %0d cycles after a READ, T_RTW %0d", cycle - last_read_cycle, t_rtw));
    if (write && cycle - last_read_cycle < cas_latency + 9)
      error($sformatf("WRITE data would collide with the data of the READ %0d cycles before",
                      cycle - last_read_cycle));
    if (!write && cycle - last_write_cycle < t_wtr)
      error($sformatf("READ %0d cycles after a WRITE, T_WTR %0d", cycle - last_write_cycle, t_wtr));
    track_pair(write, bank, bank_row[bank], column);
    order_column(write, bank, bank_row[bank], column);
    track_region(write, bank, bank_row[bank], column);
    last_column_write = write;
    if (write)
      write_commands++;
    else
      read_commands++;
    burst_cycle = cycle;
    if (write) begin
      last_write_cycle = cycle;
      write_words_left = 7;
      write_bank = bank;
      write_row = bank_row[bank];
      write_column = column;
      store_write_word(write_bank, write_row, write_column);
    end else begin
      last_read_cycle = cycle;
      read_cycle_bank[bank] = cycle;
      for (int k = 0; k < 8; k++) begin
        longint key;
        longint target;
        logic [71:0] word;
        key = word_key(bank, bank_row[bank], column + k);
        target = cycle - 1 + rd_latency + k;
        if (storage.exists(key)) begin
          word = storage[key];
        end else begin
          error($sformatf("READ of unwritten word bank %0d row %0d column %0d", bank, bank_row[bank], column + k));
          word = {$urandom, $urandom, $urandom};
        end
        if (inject_mask.exists(key)) begin
          if ($countones(inject_mask[key]) == 1)
            injected_single++;
          else
            injected_double++;
          word ^= inject_mask[key];
          inject_mask.delete(key);
        end
        if (read_queue.exists(target))
          error("two read words for the same cycle");
        read_queue[target] = word;
      end
    end
  endfunction

  function automatic void do_refresh();
    real now;
    int latest;
    now = $realtime;
    refreshes++;
    latest = 0;
    for (int b = 0; b < 4; b++) begin
      if (bank_open[b])
        error($sformatf("AUTO REFRESH with bank %0d open", b));
      if (pre_time[b] > pre_time[latest])
        latest = b;
    end
    check_gap(pre_time[latest], limit_since(pre_time[latest], t_rp_ns, old_t_rp_ns),
              $sformatf("PRECHARGE of bank %0d to AUTO REFRESH (tRP)", latest));
    check_gap(refresh_time, limit_since(refresh_time, t_rfc_ns, old_t_rfc_ns), "AUTO REFRESH to AUTO REFRESH (tRFC)");
    if (init_state == READY && now - refresh_time < refresh_gap_min)
      refresh_gap_min = now - refresh_time;
    if (init_state == READY && now - interval_start > interval_limit() + EPS && !refresh_late)
      error($sformatf("refresh interval %0.1f ns, limit %0.1f ns", now - interval_start, interval_limit()));
    if (init_state == READY) begin
      // With T_REFI below W a request can arrive while the last one still waits, and the two are merged,
      // so the average is judged only when T_REFI is at least W.
      if (periodic_refreshes == 0)
        first_refresh_time = now;
      else if (t_refi_ns >= refresh_slack_ns
               && now - first_refresh_time > periodic_refreshes * t_refi_ns + refresh_slack_ns + EPS)
        error($sformatf("refresh %0d comes %0.1f ns after the first, more than %0d x T_REFI + W (%0.1f ns)",
                        periodic_refreshes, now - first_refresh_time, periodic_refreshes,
                        periodic_refreshes * t_refi_ns + refresh_slack_ns));
      periodic_refreshes++;
    end
    if (init_state == READY && now - interval_start > refresh_interval_max)
      refresh_interval_max = now - interval_start;
    if (trace && init_state == READY && now - interval_start > t_refi_ns)
      $display("sdram %0.3f ns: refresh interval %0.1f ns", now, now - interval_start);
    refresh_time = now;
    interval_start = now;
    interval_grace = 0.0;
    refresh_late = 0;
  endfunction

  function automatic void do_command(logic [3:0] code, int bank, logic [12:0] address);
    real now;
    now = $realtime;
    case (init_state)
      WAIT_CKE: begin
        error($sformatf("command %b while CKE is low", code));
      end
      WAIT_PRECHARGE: begin
        if (code == 4'b0010 && address[10]) begin
          check_gap(cke_time, limit_since(cke_time, init_wait_ns, old_init_wait_ns),
                    "CKE high to the first PRECHARGE ALL (INIT_WAIT)");
          for (int b = 0; b < 4; b++)
            pre_time[b] = now;
          init_state = WAIT_REFRESH1;
        end else begin
          error($sformatf("command %b before the initial PRECHARGE ALL", code));
        end
      end
      WAIT_REFRESH1, WAIT_REFRESH2: begin
        if (code == 4'b0001) begin
          do_refresh();
          init_state = (init_state == WAIT_REFRESH1) ? WAIT_REFRESH2 : WAIT_MODE;
        end else begin
          error($sformatf("command %b where an initial AUTO REFRESH was due", code));
        end
      end
      WAIT_MODE: begin
        if (code == 4'b0000) begin
          mode_loads++;
          check_gap(refresh_time, limit_since(refresh_time, t_rfc_ns, old_t_rfc_ns),
                    "AUTO REFRESH to LOAD MODE REGISTER (tRFC)");
          if (bank != 0)
            error($sformatf("LOAD MODE REGISTER with bank %0d", bank));
          if (address[2:0] != 3'd3 || address[3])
            error($sformatf("mode 0x%0h is not burst length 8 sequential", address));
          if (int'(address) != expected_mode)
            error($sformatf("mode 0x%0h, MODE holds 0x%0h", address, expected_mode));
          cas_latency = int'(address[6:4]);
          if (cas_latency + 1 > rd_latency)
            error($sformatf("RD_LATENCY %0d leaves no PHY delay after CAS latency %0d", rd_latency, cas_latency));
          mode_value = int'(address);
          mode_time = now;
          interval_start = now + t_mrd_ns;
          interval_grace = 0.0;
          init_state = READY;
        end else begin
          error($sformatf("command %b where LOAD MODE REGISTER was due", code));
        end
      end
      READY: begin
        check_gap(mode_time, limit_since(mode_time, t_mrd_ns, old_t_mrd_ns),
                  "LOAD MODE REGISTER to the next command (tMRD)");
        case (code)
          4'b0011: do_activate(bank, int'(address));
          4'b0101: do_column(0, bank, address);
          4'b0100: do_column(1, bank, address);
          4'b0010: begin
            if (address[10]) begin
              if (burst_running())
                error($sformatf("PRECHARGE ALL cuts the burst of cycle %0d", burst_cycle));
              check_gap(refresh_time, limit_since(refresh_time, t_rfc_ns, old_t_rfc_ns),
                        "AUTO REFRESH to PRECHARGE ALL (tRFC)");
              // tRP starts for closed banks too, as the refresh sequence waits tRP after every PRECHARGE ALL
              for (int b = 0; b < 4; b++) begin
                close_bank(b, "PRECHARGE ALL");
                pre_time[b] = now;
              end
            end else begin
              order_precharge(bank);
              close_bank(bank, "PRECHARGE");
            end
          end
          4'b0001: do_refresh();
          4'b0000: begin
            mode_loads++;
            error($sformatf("LOAD MODE REGISTER 0x%0h after initialization", address));
          end
          default: error($sformatf("unexpected command %b", code));
        endcase
      end
    endcase
  endfunction

  // command and write data sampling at memory-domain edges
  always @(posedge clk) begin
    logic [3:0] code;
    bit expect_oe;
    logic [71:0] next_word;

    if (!cke && init_state != WAIT_CKE)
      power_down();

    if (clk_en) begin
      cycle++;
      code = {cs_n, ras_n, cas_n, we_n};
      expect_oe = 0;

      if (armed && $isunknown({cs_n, ras_n, cas_n, we_n, cke, wdata_oe}))
        error($sformatf("unknown value on the command pins: cs_n %b ras_n %b cas_n %b we_n %b cke %b wdata_oe %b",
                        cs_n, ras_n, cas_n, we_n, cke, wdata_oe));
      if (armed && !cs_n && code[2:0] != 3'b111 && $isunknown({ba, addr}))
        error($sformatf("command %b with unknown bank %b or address %b", code[2:0], ba, addr));
      if (armed && wdata_oe === 1'b1 && $isunknown(wdata))
        error("unknown write data");

      if (armed && cke && init_state == WAIT_CKE) begin
        init_state = WAIT_PRECHARGE;
        cke_time = $realtime;
      end

      if (write_words_left > 0) begin
        expect_oe = 1;
        write_column++;
        store_write_word(write_bank, write_row, write_column);
        write_words_left--;
        if (write_words_left == 0)
          write_end_time[write_bank] = $realtime;
      end

      if (armed && !cs_n && code[2:0] != 3'b111) begin
        commands++;
        if (trace)
          $display("sdram %0.3f ns cycle %0d: command %b bank %0d address 0x%04h", $realtime, cycle, code[2:0],
                   ba, addr);
        do_command(code, int'(ba), addr);
        if (code[2:0] == 3'b100 && init_state == READY)
          expect_oe = 1;
      end

      if (armed && wdata_oe !== expect_oe)
        error($sformatf("phy_wdata_oe %b, expected %b", wdata_oe, expect_oe));

      if (armed && pair_open && cycle >= pair_cycle + 8) begin
        error($sformatf("no second column command 8 cycles after the %s of cycle %0d", pair_write ? "WRITE" : "READ",
                        pair_cycle));
        pair_open = 0;
      end

      if (read_queue.exists(cycle + 1)) begin
        next_word = read_queue[cycle + 1];
        read_queue.delete(cycle + 1);
        read_words++;
      end else begin
        next_word = {$urandom, $urandom, $urandom};
      end
      #1;
      rdata = next_word;
    end
  end

  // The refresh timer does not count while the clock pauses at a rate switch, so the average is judged
  // from the first refresh after the last pause.
  int pause_cycles;

  always @(posedge clk) begin
    if (clk_en === 1'b1) begin
      if (pause_cycles >= 2)
        periodic_refreshes = 0;
      pause_cycles = 0;
    end else begin
      pause_cycles++;
    end
  end

  // refresh interval, checked on the pad clock so that a stopped domain clock is seen
  always @(posedge clk) begin
    if (armed && cke && init_state == READY && !refresh_late
        && $realtime - interval_start > interval_limit() + EPS) begin
      refresh_late = 1;
      error($sformatf("no AUTO REFRESH for %0.1f ns, limit %0.1f ns", $realtime - interval_start,
                      interval_limit()));
    end
  end

  initial begin
    trace = $test$plusargs("sdram_trace");
    rdata = '0;
    for (int b = 0; b < 4; b++) begin
      act_time[b] = NEVER;
      pre_time[b] = NEVER;
      write_end_time[b] = NEVER;
      read_cycle_bank[b] = -100;
    end
    pending = default_config();
    set_config(pending);
  end

endmodule
