-- The scheduler pipeline cycle by cycle: write and read queues, the bank table
-- updated from the command register with a bypass into the check, the shared
-- tRRD and data-bus timers, initialization and refresh, and the arbitration.
-- Around it run the address generator, ingress filling write-buffer halves and
-- egress emptying read-buffer slots, with the east port free to stall.
--
-- Size: two banks, two frame regions (one row each), a frame of two range
-- blocks and one pulse group, so two tiles of two segments, one tile in each
-- bank.  Reads of one region and writes of the other meet on every bank with
-- different rows, and the two banks meet on tRRD and the data bus.
--
-- The four-edge command pipeline and the read latency are left out, so data
-- moves at the column command, and each hand-off between the domains is seen
-- by the other side at once.

const
  BANKS: 2;
  BLOCKS: 2;
  PULSES: 2;
  FRAME_SEGMENTS: BLOCKS * PULSES;
  QUEUE_DEPTH: 3;

  BL: 2;
  CL: 1;
  TURNAROUND: 1;

  T_RCD: 2;
  T_RP: 2;
  T_RRD: 2;
  T_RAS: 3;
  T_RC: 5;
  T_WR: 2;
  T_RFC: 4;
  T_MRD: 2;
  T_RTW: 4;
  T_WTR: 2;

  -- longest wait from a refresh request to its AUTO REFRESH, full-rate cycles
  BURST_END: 2 * (2 * BL - 1) + T_WR + T_RP;
  BANK_CLOSE: T_RAS + T_RP > T_RC ? T_RAS + T_RP : T_RC;
  BANK_IDLE: BANK_CLOSE > T_RFC ? BANK_CLOSE : T_RFC;
  REFRESH_WAIT: (BURST_END > BANK_IDLE ? BURST_END : BANK_IDLE) + 2;

  -- rules beside the priority list; 0 leaves a rule out
  RFC_HOLDS_ACTIVATE: 1;
  REFRESH_HOLDS_TRAFFIC: 1;
  REFRESH_WAITS_FOR_PAIR: 1;

  -- 0 takes the check's view of the table from the registered table alone
  BYPASS: 1;
  -- 0 lets an ACTIVATE go without the shared tRRD timer
  RRD_TIMER: 1;

type
  bank_t: 0..BANKS-1;
  row_t: 0..1;
  pulse_t: 0..PULSES-1;
  block_t: 0..BLOCKS-1;
  index_t: 0..1;
  frame_t: 0..3;
  slot_t: 0..QUEUE_DEPTH-1;
  step_t: 1..2;
  count_t: 0..31;
  segments_t: 0..FRAME_SEGMENTS;

  command_t: enum { NOP, ACTIVATE, READ, WRITE, PRECHARGE, PRECHARGE_ALL,
                    AUTO_REFRESH, LOAD_MODE };
  direction_t: enum { DIR_READ, DIR_WRITE };
  init_t: enum { INIT_PRECHARGE, INIT_REFRESH1, INIT_REFRESH2, INIT_MODE,
                 INIT_SETTLE, INIT_DONE };
  refresh_t: enum { REFRESH_IDLE, REFRESH_DUE, REFRESH_PRECHARGED };
  owner_t: enum { CORE, MEMORY };
  slot_state_t: enum { SLOT_FREE, SLOT_FILLING, SLOT_FULL };
  region_t: enum { REGION_FREE, REGION_WRITING, REGION_WRITTEN, REGION_READING };
  cell_state_t: enum { CELL_EMPTY, CELL_WRITING, CELL_WRITTEN, CELL_READ };

  command_rec_t: record
    code: command_t;
    bank: bank_t;
    row: row_t;
  end;

  entry_t: record
    valid: boolean;
    bank: bank_t;
    row: row_t;
    col: pulse_t;
    index: index_t;
    issued: 0..2;
  end;

  bank_state_t: record
    open: boolean;
    row: row_t;
    rcd: count_t;
    rp: count_t;
    ras: count_t;
    rc: count_t;
    burst: count_t;
    recovery_pending: boolean;
    recovery: count_t;
  end;

  timing_t: record
    bank: array [bank_t] of bank_state_t;
    rrd: count_t;
    rfc: count_t;
    column_same: count_t;
    column_turn: count_t;
    last_dir: direction_t;
  end;

  device_bank_t: record
    active: boolean;
    since_activate: count_t;
    since_precharge: count_t;
    since_column: count_t;
    column_dir: direction_t;
    since_write_end: count_t;
  end;

  cell_t: record
    state: cell_state_t;
    frame: frame_t;
  end;

var
  -- scheduler
  queue: array [direction_t] of array [slot_t] of entry_t;
  timing: timing_t;
  command: command_rec_t;
  init: init_t;
  init_wait: count_t;
  refresh: refresh_t;

  -- address generator
  write_frame: frame_t;
  write_half: index_t;
  write_block: block_t;
  read_frame: frame_t;
  read_block: block_t;
  read_pulse: pulse_t;
  read_slot: index_t;
  region: array [row_t] of region_t;
  region_done: array [row_t] of segments_t;

  -- write buffer halves and read buffer slots
  half_owner: array [index_t] of owner_t;
  half_taken: array [index_t] of boolean;
  half_frame: array [index_t] of frame_t;
  half_done: array [index_t] of 0..BLOCKS;
  slot_state: array [index_t] of slot_state_t;
  slot_frame: array [index_t] of array [pulse_t] of frame_t;
  slot_done: array [index_t] of 0..PULSES;

  -- ingress and egress
  ingress_frame: frame_t;
  ingress_half: index_t;
  egress_frame: frame_t;
  egress_block: block_t;
  egress_slot: index_t;
  delivered: boolean;

  -- SDRAM
  cell: array [bank_t] of array [row_t] of array [pulse_t] of cell_t;
  device: array [bank_t] of device_bank_t;
  device_init: init_t;
  since_any_activate: count_t;
  since_any_column: count_t;
  any_column_dir: direction_t;
  since_refresh: count_t;
  since_mode: count_t;
  refresh_age: count_t;

function down(x: count_t; s: count_t): count_t;
begin
  if x > s then return x - s; else return 0; endif;
end;

function up(x: count_t; s: count_t; cap: count_t): count_t;
begin
  if x + s > cap then return cap; else return x + s; endif;
end;

function at_least_bl(t: count_t): count_t;
begin
  if t < BL then return BL; else return t; endif;
end;

function other(d: direction_t): direction_t;
begin
  if d = DIR_READ then return DIR_WRITE; else return DIR_READ; endif;
end;

function column_code(d: direction_t): command_t;
begin
  if d = DIR_READ then return READ; else return WRITE; endif;
end;

-- bank table

procedure load(var t: timing_t; c: command_rec_t);
begin
  switch c.code
  case ACTIVATE:
    t.bank[c.bank].open := true;
    t.bank[c.bank].row := c.row;
    t.bank[c.bank].rcd := T_RCD;
    t.bank[c.bank].ras := T_RAS;
    t.bank[c.bank].rc := T_RC;
    t.rrd := T_RRD;
  case READ:
    t.column_same := BL;
    t.column_turn := at_least_bl(T_RTW);
    t.last_dir := DIR_READ;
    t.bank[c.bank].burst := BL;
  case WRITE:
    t.column_same := BL;
    t.column_turn := at_least_bl(T_WTR);
    t.last_dir := DIR_WRITE;
    t.bank[c.bank].burst := BL - 1;
    t.bank[c.bank].recovery_pending := true;
  case PRECHARGE:
    t.bank[c.bank].open := false;
    undefine t.bank[c.bank].row;
    t.bank[c.bank].rp := T_RP;
  case PRECHARGE_ALL:
    for b: bank_t do
      t.bank[b].open := false;
      undefine t.bank[b].row;
      t.bank[b].rp := T_RP;
    endfor;
  case AUTO_REFRESH:
    t.rfc := T_RFC;
  else
  endswitch;
end;

procedure advance(var t: timing_t; s: step_t);
begin
  for b: bank_t do
    t.bank[b].rcd := down(t.bank[b].rcd, s);
    t.bank[b].rp := down(t.bank[b].rp, s);
    t.bank[b].ras := down(t.bank[b].ras, s);
    t.bank[b].rc := down(t.bank[b].rc, s);
    t.bank[b].recovery := down(t.bank[b].recovery, s);
    t.bank[b].burst := down(t.bank[b].burst, 1);
    if t.bank[b].burst = 0 & t.bank[b].recovery_pending then
      t.bank[b].recovery := T_WR;
      t.bank[b].recovery_pending := false;
    endif;
  endfor;
  t.rrd := down(t.rrd, s);
  t.rfc := down(t.rfc, s);
  t.column_same := down(t.column_same, 1);
  t.column_turn := down(t.column_turn, 1);
end;

-- checks of the arbitration

function init_done(s: step_t): boolean;
begin
  return init = INIT_DONE | (init = INIT_SETTLE & init_wait <= s);
end;

function init_command(): command_t;
begin
  switch init
  case INIT_PRECHARGE: return PRECHARGE_ALL;
  case INIT_REFRESH1, INIT_REFRESH2: return AUTO_REFRESH;
  case INIT_MODE: return LOAD_MODE;
  else return NOP;
  endswitch;
end;

function bank_may_close(v: timing_t; b: bank_t; s: step_t): boolean;
begin
  return (!v.bank[b].open | v.bank[b].ras <= s)
       & (v.bank[b].burst = 0 | (v.bank[b].burst = 1 & !v.bank[b].recovery_pending))
       & v.bank[b].recovery <= s;
end;

function pair_open(): boolean;
begin
  for d: direction_t do
    for i: slot_t do
      if queue[d][i].valid & queue[d][i].issued = 1 then return true; endif;
    endfor;
  endfor;
  return false;
end;

function precharge_all_ready(v: timing_t; s: step_t): boolean;
begin
  if refresh != REFRESH_DUE then return false; endif;
  if REFRESH_WAITS_FOR_PAIR = 1 & pair_open() then return false; endif;
  for b: bank_t do
    if !bank_may_close(v, b, s) then return false; endif;
  endfor;
  return true;
end;

function refresh_ready(v: timing_t; s: step_t): boolean;
begin
  if refresh != REFRESH_PRECHARGED then return false; endif;
  if RFC_HOLDS_ACTIVATE = 1 & v.rfc > s then return false; endif;
  for b: bank_t do
    if v.bank[b].rp > s | v.bank[b].rc > s then return false; endif;
  endfor;
  return true;
end;

function traffic_held(): boolean;
begin
  return REFRESH_HOLDS_TRAFFIC = 1 & refresh != REFRESH_IDLE;
end;

function row_wanted(b: bank_t; r: row_t): boolean;
begin
  for d: direction_t do
    for i: slot_t do
      if queue[d][i].valid & queue[d][i].issued < 2 & queue[d][i].bank = b & queue[d][i].row = r then
        return true;
      endif;
    endfor;
  endfor;
  return false;
end;

function column_ready(v: timing_t; d: direction_t; e: entry_t; s: step_t): boolean;
begin
  return e.valid & e.issued = 0
       & v.bank[e.bank].open & v.bank[e.bank].row = e.row
       & v.bank[e.bank].rcd <= s & v.column_same <= 1
       & (d = v.last_dir | v.column_turn <= 1);
end;

function activate_ready(v: timing_t; e: entry_t; s: step_t): boolean;
begin
  return e.valid & e.issued = 0 & !v.bank[e.bank].open
       & v.bank[e.bank].rp <= s & v.bank[e.bank].rc <= s
       & (RRD_TIMER = 0 | v.rrd <= s)
       & (RFC_HOLDS_ACTIVATE = 0 | v.rfc <= s);
end;

function precharge_ready(v: timing_t; e: entry_t; s: step_t): boolean;
begin
  return e.valid & e.issued = 0
       & v.bank[e.bank].open & v.bank[e.bank].row != e.row
       & bank_may_close(v, e.bank, s)
       & !row_wanted(e.bank, v.bank[e.bank].row);
end;

-- queues

procedure remove(d: direction_t; i: slot_t);
begin
  for j: slot_t do
    if j >= i & j < QUEUE_DEPTH - 1 then
      queue[d][j] := queue[d][j + 1];
    endif;
  endfor;
  queue[d][QUEUE_DEPTH - 1].valid := false;
  undefine queue[d][QUEUE_DEPTH - 1].bank;
  undefine queue[d][QUEUE_DEPTH - 1].row;
  undefine queue[d][QUEUE_DEPTH - 1].col;
  undefine queue[d][QUEUE_DEPTH - 1].index;
  undefine queue[d][QUEUE_DEPTH - 1].issued;
end;

procedure push(d: direction_t; b: bank_t; r: row_t; c: pulse_t; x: index_t);
var placed: boolean;
begin
  placed := false;
  for i: slot_t do
    if !placed & !queue[d][i].valid then
      queue[d][i].valid := true;
      queue[d][i].bank := b;
      queue[d][i].row := r;
      queue[d][i].col := c;
      queue[d][i].index := x;
      queue[d][i].issued := 0;
      placed := true;
    endif;
  endfor;
  assert placed "push into a full queue";
end;

-- buffers and data

procedure write_column(e: entry_t; last: boolean);
begin
  assert half_owner[e.index] = MEMORY "write burst reads a half that ingress owns";
  if !last then
    assert cell[e.bank][e.row][e.col].state = CELL_EMPTY
         | cell[e.bank][e.row][e.col].state = CELL_READ "tile overwritten before it is read";
    cell[e.bank][e.row][e.col].state := CELL_WRITING;
    cell[e.bank][e.row][e.col].frame := half_frame[e.index];
  else
    assert cell[e.bank][e.row][e.col].state = CELL_WRITING
         & cell[e.bank][e.row][e.col].frame = half_frame[e.index] "write burst split";
    cell[e.bank][e.row][e.col].state := CELL_WRITTEN;

    half_done[e.index] := half_done[e.index] + 1;
    if half_done[e.index] = BLOCKS then
      half_done[e.index] := 0;
      half_owner[e.index] := CORE;
      half_taken[e.index] := false;
      undefine half_frame[e.index];
    endif;

    region_done[e.row] := region_done[e.row] + 1;
    if region_done[e.row] = FRAME_SEGMENTS then
      region_done[e.row] := 0;
      region[e.row] := REGION_WRITTEN;
    endif;
  endif;
end;

procedure read_column(e: entry_t; last: boolean);
begin
  assert slot_state[e.index] = SLOT_FILLING "read burst into a slot that egress owns";
  assert cell[e.bank][e.row][e.col].state = CELL_WRITTEN "tile read before all its segments are written";
  if last then
    cell[e.bank][e.row][e.col].state := CELL_READ;
    slot_frame[e.index][e.col] := cell[e.bank][e.row][e.col].frame;

    slot_done[e.index] := slot_done[e.index] + 1;
    if slot_done[e.index] = PULSES then
      slot_done[e.index] := 0;
      slot_state[e.index] := SLOT_FULL;
    endif;

    region_done[e.row] := region_done[e.row] + 1;
    if region_done[e.row] = FRAME_SEGMENTS then
      region_done[e.row] := 0;
      region[e.row] := REGION_FREE;
    endif;
  endif;
end;

-- address generator

procedure generate(write_room: boolean; read_room: boolean);
var r: row_t;
begin
  r := write_frame % 2;
  if write_room & half_owner[write_half] = MEMORY
     & (write_block = 0 ? !half_taken[write_half] : true)
     & ((write_half = 0 & write_block = 0) ? region[r] = REGION_FREE : region[r] = REGION_WRITING) then
    region[r] := REGION_WRITING;
    half_taken[write_half] := true;
    push(DIR_WRITE, write_block % BANKS, r, write_half, write_half);
    if write_block = BLOCKS - 1 then
      write_block := 0;
      if write_half = 1 then
        write_frame := (write_frame + 1) % 4;
      endif;
      write_half := 1 - write_half;
    else
      write_block := write_block + 1;
    endif;
  endif;

  r := read_frame % 2;
  if read_room
     & ((read_block = 0 & read_pulse = 0) ? region[r] = REGION_WRITTEN : region[r] = REGION_READING)
     & (read_pulse = 0 ? slot_state[read_slot] = SLOT_FREE : true) then
    region[r] := REGION_READING;
    slot_state[read_slot] := SLOT_FILLING;
    push(DIR_READ, read_block % BANKS, r, read_pulse, read_slot);
    if read_pulse = PULSES - 1 then
      read_pulse := 0;
      read_slot := 1 - read_slot;
      if read_block = BLOCKS - 1 then
        read_block := 0;
        read_frame := (read_frame + 1) % 4;
      else
        read_block := read_block + 1;
      endif;
    else
      read_pulse := read_pulse + 1;
    endif;
  endif;
end;

-- SDRAM

procedure advance_device(s: step_t);
begin
  for b: bank_t do
    device[b].since_activate := up(device[b].since_activate, s, T_RC);
    device[b].since_precharge := up(device[b].since_precharge, s, T_RP);
    device[b].since_column := up(device[b].since_column, 1, BL);
    if device[b].column_dir = DIR_WRITE & device[b].since_column = BL - 1 then
      device[b].since_write_end := 0;
    else
      device[b].since_write_end := up(device[b].since_write_end, s, T_WR);
    endif;
    if device[b].since_column = BL & device[b].since_write_end = T_WR then
      device[b].column_dir := DIR_READ;
    endif;
  endfor;
  since_any_activate := up(since_any_activate, s, T_RRD);
  since_any_column := up(since_any_column, 1, CL + BL + TURNAROUND);
  if since_any_column = CL + BL + TURNAROUND then
    any_column_dir := DIR_READ;
  endif;
  since_refresh := up(since_refresh, s, T_RFC);
  since_mode := up(since_mode, s, T_MRD);
end;

procedure check_close(b: bank_t);
begin
  if device[b].active then
    assert device[b].since_activate >= T_RAS "tRAS";
  endif;
  if device[b].column_dir = DIR_READ then
    assert device[b].since_column >= BL "precharge interrupts a read burst";
  else
    assert device[b].since_column >= BL - 1 "precharge interrupts a write burst";
    assert device[b].since_write_end >= T_WR "tWR";
  endif;
end;

procedure check_idle();
begin
  for b: bank_t do
    assert !device[b].active "bank not idle";
    assert device[b].since_precharge >= T_RP "tRP before refresh or mode";
  endfor;
  assert since_refresh >= T_RFC "tRFC";
end;

procedure receive(c: command_rec_t);
begin
  if c.code != NOP then
    assert since_mode >= T_MRD "tMRD";
  endif;

  switch device_init
  case INIT_PRECHARGE:
    assert c.code = NOP | c.code = PRECHARGE_ALL "command before initialization";
  case INIT_REFRESH1, INIT_REFRESH2:
    assert c.code = NOP | c.code = AUTO_REFRESH "initialization out of order";
  case INIT_MODE:
    assert c.code = NOP | c.code = LOAD_MODE "initialization out of order";
  else
    assert c.code != LOAD_MODE "mode register loaded after initialization";
  endswitch;

  switch c.code
  case ACTIVATE:
    assert !device[c.bank].active "activate to an active bank";
    assert device[c.bank].since_precharge >= T_RP "tRP";
    assert device[c.bank].since_activate >= T_RC "tRC";
    assert since_any_activate >= T_RRD "tRRD";
    assert since_refresh >= T_RFC "tRFC";
    device[c.bank].active := true;
    device[c.bank].since_activate := 0;
    since_any_activate := 0;
  case READ, WRITE:
    assert device[c.bank].active "column command to an idle bank";
    assert device[c.bank].since_activate >= T_RCD "tRCD";
    assert since_any_column >= BL "column command interrupts a burst";
    if c.code = WRITE & any_column_dir = DIR_READ then
      assert since_any_column >= CL + BL + TURNAROUND "write data meets read data";
    endif;
    device[c.bank].since_column := 0;
    if c.code = READ then
      device[c.bank].column_dir := DIR_READ;
      any_column_dir := DIR_READ;
    else
      device[c.bank].column_dir := DIR_WRITE;
      any_column_dir := DIR_WRITE;
    endif;
    since_any_column := 0;
  case PRECHARGE:
    check_close(c.bank);
    device[c.bank].active := false;
    device[c.bank].since_precharge := 0;
  case PRECHARGE_ALL:
    for b: bank_t do
      check_close(b);
      device[b].active := false;
      device[b].since_precharge := 0;
    endfor;
    if device_init = INIT_PRECHARGE then
      device_init := INIT_REFRESH1;
    endif;
  case AUTO_REFRESH:
    check_idle();
    since_refresh := 0;
    if device_init = INIT_REFRESH1 then
      device_init := INIT_REFRESH2;
    elsif device_init = INIT_REFRESH2 then
      device_init := INIT_MODE;
    endif;
  case LOAD_MODE:
    check_idle();
    since_mode := 0;
    device_init := INIT_DONE;
  else
  endswitch;
end;

procedure age_refresh(s: step_t);
begin
  if refresh != REFRESH_IDLE then
    refresh_age := up(refresh_age, s, REFRESH_WAIT + 1);
    assert refresh_age <= REFRESH_WAIT "refresh waits too long";
  endif;
end;

startstate "reset"
begin
  for d: direction_t do
    for i: slot_t do
      queue[d][i].valid := false;
      undefine queue[d][i].bank;
      undefine queue[d][i].row;
      undefine queue[d][i].col;
      undefine queue[d][i].index;
      undefine queue[d][i].issued;
    endfor;
  endfor;
  for b: bank_t do
    timing.bank[b].open := false;
    undefine timing.bank[b].row;
    timing.bank[b].rcd := 0;
    timing.bank[b].rp := 0;
    timing.bank[b].ras := 0;
    timing.bank[b].rc := 0;
    timing.bank[b].burst := 0;
    timing.bank[b].recovery_pending := false;
    timing.bank[b].recovery := 0;
    device[b].active := false;
    device[b].since_activate := T_RC;
    device[b].since_precharge := T_RP;
    device[b].since_column := BL;
    device[b].column_dir := DIR_READ;
    device[b].since_write_end := T_WR;
    for r: row_t do
      for p: pulse_t do
        cell[b][r][p].state := CELL_EMPTY;
        undefine cell[b][r][p].frame;
      endfor;
    endfor;
  endfor;
  timing.rrd := 0;
  timing.rfc := 0;
  timing.column_same := 0;
  timing.column_turn := 0;
  timing.last_dir := DIR_WRITE;
  command.code := NOP;
  undefine command.bank;
  undefine command.row;
  init := INIT_PRECHARGE;
  init_wait := 0;
  refresh := REFRESH_IDLE;

  write_frame := 0;
  write_half := 0;
  write_block := 0;
  read_frame := 0;
  read_block := 0;
  read_pulse := 0;
  read_slot := 0;
  for r: row_t do
    region[r] := REGION_FREE;
    region_done[r] := 0;
  endfor;
  for x: index_t do
    half_owner[x] := CORE;
    half_taken[x] := false;
    undefine half_frame[x];
    half_done[x] := 0;
    slot_state[x] := SLOT_FREE;
    undefine slot_frame[x];
    slot_done[x] := 0;
  endfor;

  ingress_frame := 0;
  ingress_half := 0;
  egress_frame := 0;
  egress_block := 0;
  egress_slot := 0;
  delivered := false;

  device_init := INIT_PRECHARGE;
  since_any_activate := T_RRD;
  since_any_column := CL + BL + TURNAROUND;
  any_column_dir := DIR_READ;
  since_refresh := T_RFC;
  since_mode := T_MRD;
  refresh_age := 0;
end;

ruleset s: step_t do
  rule "memory cycle"
    true
  ==>
  var
    view: timing_t;
    choice: command_rec_t;
    found: boolean;
    dir: direction_t;
    slot: slot_t;
    last: boolean;
    write_room: boolean;
    read_room: boolean;
    leaving: boolean;
    leaving_dir: direction_t;
    leaving_slot: slot_t;
  begin
    delivered := false;
    age_refresh(s);
    write_room := !queue[DIR_WRITE][QUEUE_DEPTH - 1].valid;
    read_room := !queue[DIR_READ][QUEUE_DEPTH - 1].valid;
    leaving := false;
    for d: direction_t do
      for i: slot_t do
        if queue[d][i].valid & queue[d][i].issued = 2 then
          leaving := true;
          leaving_dir := d;
          leaving_slot := i;
        endif;
      endfor;
    endfor;

    view := timing;
    if BYPASS = 1 then
      load(view, command);
    endif;

    choice.code := NOP;
    undefine choice.bank;
    undefine choice.row;
    found := false;
    last := false;

    -- initialization and refresh
    if !init_done(s) then
      found := true;
      if init_wait <= s then
        choice.code := init_command();
      endif;
    elsif precharge_all_ready(view, s) then
      found := true;
      choice.code := PRECHARGE_ALL;
    elsif refresh_ready(view, s) then
      found := true;
      choice.code := AUTO_REFRESH;
    endif;

    -- second column command
    for d: direction_t do
      for i: slot_t do
        if queue[d][i].valid & queue[d][i].issued = 1 & view.column_same <= 1 then
          assert !found "second column command of a burst missed";
          found := true;
          last := true;
          dir := d;
          slot := i;
          choice.code := column_code(d);
          choice.bank := queue[d][i].bank;
          choice.row := queue[d][i].row;
        endif;
      endfor;
    endfor;

    -- first column command, current direction first
    if !found & !traffic_held() then
      for pass: 0..1 do
        if !found then
          dir := (pass = 0) ? view.last_dir : other(view.last_dir);
          for i: slot_t do
            if !found & column_ready(view, dir, queue[dir][i], s) then
              found := true;
              slot := i;
              choice.code := column_code(dir);
              choice.bank := queue[dir][i].bank;
              choice.row := queue[dir][i].row;
            endif;
          endfor;
        endif;
      endfor;
    endif;

    -- activate
    if !found & !traffic_held() then
      for pass: 0..1 do
        if !found then
          dir := (pass = 0) ? view.last_dir : other(view.last_dir);
          for i: slot_t do
            if !found & activate_ready(view, queue[dir][i], s) then
              found := true;
              choice.code := ACTIVATE;
              choice.bank := queue[dir][i].bank;
              choice.row := queue[dir][i].row;
            endif;
          endfor;
        endif;
      endfor;
    endif;

    -- precharge
    if !found & !traffic_held() then
      for pass: 0..1 do
        if !found then
          dir := (pass = 0) ? view.last_dir : other(view.last_dir);
          for i: slot_t do
            if !found & precharge_ready(view, queue[dir][i], s) then
              found := true;
              choice.code := PRECHARGE;
              choice.bank := queue[dir][i].bank;
            endif;
          endfor;
        endif;
      endfor;
    endif;

    -- queue, buffers and data at the edge
    if choice.code = READ | choice.code = WRITE then
      if choice.code = WRITE then
        write_column(queue[dir][slot], last);
      else
        read_column(queue[dir][slot], last);
      endif;
      queue[dir][slot].issued := queue[dir][slot].issued + 1;
    endif;

    -- an entry leaves the queue one cycle after its second column command
    if leaving then
      remove(leaving_dir, leaving_slot);
    endif;

    -- initialization and refresh state
    switch choice.code
    case PRECHARGE_ALL:
      if init = INIT_PRECHARGE then
        init := INIT_REFRESH1;
        init_wait := T_RP;
      else
        refresh := REFRESH_PRECHARGED;
      endif;
    case AUTO_REFRESH:
      if init = INIT_REFRESH1 then
        init := INIT_REFRESH2;
        init_wait := T_RFC;
      elsif init = INIT_REFRESH2 then
        init := INIT_MODE;
        init_wait := T_RFC;
      else
        refresh := REFRESH_IDLE;
        refresh_age := 0;
      endif;
    case LOAD_MODE:
      init := INIT_SETTLE;
      init_wait := T_MRD;
    case NOP:
      if init = INIT_SETTLE & init_wait <= s then
        init := INIT_DONE;
      endif;
    else
      if init = INIT_SETTLE then
        init := INIT_DONE;
      endif;
    endswitch;
    if choice.code != PRECHARGE_ALL & choice.code != AUTO_REFRESH & choice.code != LOAD_MODE then
      init_wait := down(init_wait, s);
    endif;

    generate(write_room, read_room);

    -- bank table from the command register
    load(timing, command);
    advance(timing, s);
    command := choice;

    advance_device(s);
    receive(choice);
  end;
end;

rule "ingress fills a half"
  half_owner[ingress_half] = CORE
==>
begin
  half_owner[ingress_half] := MEMORY;
  half_frame[ingress_half] := ingress_frame;
  if ingress_half = 1 then
    ingress_frame := (ingress_frame + 1) % 4;
  endif;
  ingress_half := 1 - ingress_half;
end;

rule "egress sends a tile"
  slot_state[egress_slot] = SLOT_FULL
==>
begin
  for p: pulse_t do
    assert slot_frame[egress_slot][p] = egress_frame "data read is not the data written";
  endfor;
  slot_state[egress_slot] := SLOT_FREE;
  undefine slot_frame[egress_slot];
  egress_slot := 1 - egress_slot;
  if egress_block = BLOCKS - 1 then
    egress_block := 0;
    egress_frame := (egress_frame + 1) % 4;
  else
    egress_block := egress_block + 1;
  endif;
  delivered := true;
end;

rule "refresh request"
  init = INIT_DONE & refresh = REFRESH_IDLE
==>
begin
  refresh := REFRESH_DUE;
  refresh_age := 0;
end;

liveness "a tile always leaves again" delivered;

cover "both slots full, write queue full" 
  slot_state[0] = SLOT_FULL & slot_state[1] = SLOT_FULL
  & queue[DIR_WRITE][QUEUE_DEPTH - 1].valid;
cover "read and write wait on different rows of one bank"
  queue[DIR_READ][0].valid & queue[DIR_WRITE][0].valid
  & queue[DIR_READ][0].bank = queue[DIR_WRITE][0].bank;
cover "refresh due with a burst half issued"
  refresh = REFRESH_DUE & pair_open();
