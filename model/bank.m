-- The scheduler's bank table, timers and refresh issue commands to a model
-- of the SDRAM banks, which rejects every command its state does not expect.
-- The command chosen in a cycle is free among those the table allows, except
-- that initialization, a due refresh and the second column command of a burst
-- are taken when they are ready, as in the arbitration.  Time is kept in
-- full-rate cycles; a memory cycle lasts one at full rate and two at half
-- rate, and the rate may change at any cycle.

const
  BANKS: 4;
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
  RECOVERY_AFTER_DATA: 1;

type
  bank_t: 0..BANKS-1;
  step_t: 1..2;
  count_t: 0..31;
  command_t: enum { NOP, ACTIVATE, READ, WRITE, PRECHARGE, PRECHARGE_ALL,
                    AUTO_REFRESH, LOAD_MODE };
  direction_t: enum { DIR_READ, DIR_WRITE };
  init_t: enum { INIT_PRECHARGE, INIT_REFRESH1, INIT_REFRESH2, INIT_MODE,
                 INIT_SETTLE, INIT_DONE };
  refresh_t: enum { REFRESH_IDLE, REFRESH_DUE, REFRESH_PRECHARGED };

  table_t: record
    open: boolean;
    rcd: count_t;
    rp: count_t;
    ras: count_t;
    rc: count_t;
    burst: count_t;
    recovery_pending: boolean;
    recovery: count_t;
  end;

  device_bank_t: record
    active: boolean;
    since_activate: count_t;
    since_precharge: count_t;
    since_column: count_t;
    column_dir: direction_t;
    since_write_end: count_t;
  end;

var
  -- scheduler
  table: array [bank_t] of table_t;
  rrd: count_t;
  rfc: count_t;
  column_same: count_t;
  column_turn: count_t;
  last_dir: direction_t;
  pending: boolean;
  pending_bank: bank_t;
  pending_dir: direction_t;
  init: init_t;
  init_wait: count_t;
  refresh: refresh_t;

  -- banks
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

-- scheduler checks

function init_done(s: step_t): boolean;
begin
  return init = INIT_DONE | (init = INIT_SETTLE & init_wait <= s);
end;

function bank_may_close(b: bank_t; s: step_t): boolean;
begin
  return (!table[b].open | table[b].ras <= s)
       & (table[b].burst = 0 | (table[b].burst = 1 & !table[b].recovery_pending))
       & table[b].recovery <= s;
end;

function precharge_all_ready(s: step_t): boolean;
begin
  if refresh != REFRESH_DUE then return false; endif;
  if REFRESH_WAITS_FOR_PAIR = 1 & pending then return false; endif;
  for b: bank_t do
    if !bank_may_close(b, s) then return false; endif;
  endfor;
  return true;
end;

function refresh_ready(s: step_t): boolean;
begin
  if refresh != REFRESH_PRECHARGED then return false; endif;
  if RFC_HOLDS_ACTIVATE = 1 & rfc > s then return false; endif;
  for b: bank_t do
    if table[b].rp > s | table[b].rc > s then return false; endif;
  endfor;
  return true;
end;

function second_due(): boolean;
begin
  return pending & column_same <= 1;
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

function forced(k: command_t; b: bank_t; s: step_t): boolean;
begin
  if !init_done(s) then
    return init_wait <= s & k = init_command() & b = 0;
  endif;
  if precharge_all_ready(s) then
    return k = PRECHARGE_ALL & b = 0;
  endif;
  if refresh_ready(s) then
    return k = AUTO_REFRESH & b = 0;
  endif;
  if second_due() then
    return b = pending_bank
         & ((pending_dir = DIR_READ & k = READ) | (pending_dir = DIR_WRITE & k = WRITE));
  endif;
  return false;
end;

function something_forced(s: step_t): boolean;
begin
  return !init_done(s) | precharge_all_ready(s) | refresh_ready(s) | second_due();
end;

function traffic_held(): boolean;
begin
  return REFRESH_HOLDS_TRAFFIC = 1 & refresh != REFRESH_IDLE;
end;

function column_ready(dir: direction_t; b: bank_t; s: step_t): boolean;
begin
  return table[b].open & table[b].rcd <= s & column_same <= 1
       & (dir = last_dir | column_turn <= 1);
end;

function optional(k: command_t; b: bank_t; s: step_t): boolean;
begin
  switch k
  case NOP:
    return b = 0;
  case ACTIVATE:
    return !table[b].open & table[b].rp <= s & table[b].rc <= s & rrd <= s
         & (RFC_HOLDS_ACTIVATE = 0 | rfc <= s) & !traffic_held();
  case READ:
    return column_ready(DIR_READ, b, s) & !pending & !traffic_held();
  case WRITE:
    return column_ready(DIR_WRITE, b, s) & !pending & !traffic_held();
  case PRECHARGE:
    return table[b].open & bank_may_close(b, s) & !(pending & pending_bank = b) & !traffic_held();
  else
    return false;
  endswitch;
end;

function allowed(k: command_t; b: bank_t; s: step_t): boolean;
begin
  if something_forced(s) then
    return forced(k, b, s) | (k = NOP & b = 0 & !init_done(s) & init_wait > s);
  endif;
  return optional(k, b, s);
end;

-- scheduler update at the edge

procedure advance_table(s: step_t);
begin
  for b: bank_t do
    table[b].rcd := down(table[b].rcd, s);
    table[b].rp := down(table[b].rp, s);
    table[b].ras := down(table[b].ras, s);
    table[b].rc := down(table[b].rc, s);
    table[b].recovery := down(table[b].recovery, s);
    table[b].burst := down(table[b].burst, 1);
    if table[b].burst = 0 & table[b].recovery_pending then
      table[b].recovery := T_WR;
      table[b].recovery_pending := false;
    endif;
  endfor;
  rrd := down(rrd, s);
  rfc := down(rfc, s);
  init_wait := down(init_wait, s);
  column_same := down(column_same, 1);
  column_turn := down(column_turn, 1);
  if column_turn = 0 then
    last_dir := DIR_READ;
  endif;
end;

procedure issue(k: command_t; b: bank_t);
begin
  if init = INIT_SETTLE & init_wait = 0 then
    init := INIT_DONE;
  endif;

  switch k
  case ACTIVATE:
    table[b].open := true;
    table[b].rcd := T_RCD;
    table[b].ras := T_RAS;
    table[b].rc := T_RC;
    rrd := T_RRD;
  case READ, WRITE:
    column_same := BL;
    if k = READ then
      column_turn := at_least_bl(T_RTW);
      last_dir := DIR_READ;
      table[b].burst := BL;
    else
      column_turn := at_least_bl(T_WTR);
      last_dir := DIR_WRITE;
      if RECOVERY_AFTER_DATA = 1 then
        table[b].burst := BL - 1;
        table[b].recovery_pending := true;
      else
        table[b].recovery := BL - 1 + T_WR;
      endif;
    endif;
    if pending then
      pending := false;
      undefine pending_bank;
      undefine pending_dir;
    else
      pending := true;
      pending_bank := b;
      pending_dir := last_dir;
    endif;
  case PRECHARGE:
    table[b].open := false;
    table[b].rp := T_RP;
  case PRECHARGE_ALL:
    for c: bank_t do
      table[c].open := false;
      table[c].rp := T_RP;
    endfor;
    if init = INIT_PRECHARGE then
      init := INIT_REFRESH1;
      init_wait := T_RP;
    else
      refresh := REFRESH_PRECHARGED;
    endif;
  case AUTO_REFRESH:
    rfc := T_RFC;
    if init = INIT_REFRESH1 then
      init := INIT_REFRESH2;
      init_wait := T_RFC;
    elsif init = INIT_REFRESH2 then
      init := INIT_MODE;
      init_wait := T_RFC;
    else
      refresh := REFRESH_IDLE;
    endif;
  case LOAD_MODE:
    init := INIT_SETTLE;
    init_wait := T_MRD;
  else
  endswitch;
end;

-- banks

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

procedure age_refresh(s: step_t);
begin
  if refresh != REFRESH_IDLE then
    refresh_age := up(refresh_age, s, REFRESH_WAIT + 1);
    assert refresh_age <= REFRESH_WAIT "refresh waits too long";
  endif;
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

procedure receive(k: command_t; b: bank_t);
begin
  if k != NOP then
    assert since_mode >= T_MRD "tMRD";
  endif;

  switch device_init
  case INIT_PRECHARGE:
    assert k = NOP | k = PRECHARGE_ALL "command before initialization";
  case INIT_REFRESH1, INIT_REFRESH2:
    assert k = NOP | k = AUTO_REFRESH "initialization out of order";
  case INIT_MODE:
    assert k = NOP | k = LOAD_MODE "initialization out of order";
  else
    assert k != LOAD_MODE "mode register loaded after initialization";
  endswitch;

  switch k
  case ACTIVATE:
    assert !device[b].active "activate to an active bank";
    assert device[b].since_precharge >= T_RP "tRP";
    assert device[b].since_activate >= T_RC "tRC";
    assert since_any_activate >= T_RRD "tRRD";
    assert since_refresh >= T_RFC "tRFC";
    device[b].active := true;
    device[b].since_activate := 0;
    since_any_activate := 0;
  case READ, WRITE:
    assert device[b].active "column command to an idle bank";
    assert device[b].since_activate >= T_RCD "tRCD";
    assert since_any_column >= BL "column command interrupts a burst";
    if k = WRITE & any_column_dir = DIR_READ then
      assert since_any_column >= CL + BL + TURNAROUND "write data meets read data";
    endif;
    device[b].since_column := 0;
    if k = READ then
      device[b].column_dir := DIR_READ;
      any_column_dir := DIR_READ;
    else
      device[b].column_dir := DIR_WRITE;
      any_column_dir := DIR_WRITE;
    endif;
    since_any_column := 0;
  case PRECHARGE:
    check_close(b);
    device[b].active := false;
    device[b].since_precharge := 0;
  case PRECHARGE_ALL:
    for c: bank_t do
      check_close(c);
      device[c].active := false;
      device[c].since_precharge := 0;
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
    refresh_age := 0;
  case LOAD_MODE:
    check_idle();
    since_mode := 0;
    device_init := INIT_DONE;
  else
  endswitch;
end;

startstate "reset"
begin
  for b: bank_t do
    table[b].open := false;
    table[b].rcd := 0;
    table[b].rp := 0;
    table[b].ras := 0;
    table[b].rc := 0;
    table[b].burst := 0;
    table[b].recovery_pending := false;
    table[b].recovery := 0;
    device[b].active := false;
    device[b].since_activate := T_RC;
    device[b].since_precharge := T_RP;
    device[b].since_column := BL;
    device[b].column_dir := DIR_READ;
    device[b].since_write_end := T_WR;
  endfor;
  rrd := 0;
  rfc := 0;
  column_same := 0;
  column_turn := 0;
  last_dir := DIR_READ;
  pending := false;
  undefine pending_bank;
  undefine pending_dir;
  init := INIT_PRECHARGE;
  init_wait := 0;
  refresh := REFRESH_IDLE;
  device_init := INIT_PRECHARGE;
  since_any_activate := T_RRD;
  since_any_column := CL + BL + TURNAROUND;
  any_column_dir := DIR_READ;
  since_refresh := T_RFC;
  since_mode := T_MRD;
  refresh_age := 0;
end;

ruleset s: step_t; k: command_t; b: bank_t do
  rule "cycle"
    allowed(k, b, s)
  ==>
  begin
    if second_due() then
      assert b = pending_bank & (k = READ | k = WRITE) "second column command of a burst missed";
    endif;
    age_refresh(s);
    advance_table(s);
    issue(k, b);
    advance_device(s);
    receive(k, b);
  end;
end;

rule "refresh request"
  init = INIT_DONE & refresh = REFRESH_IDLE
==>
begin
  refresh := REFRESH_DUE;
  refresh_age := 0;
end;

cover "refresh requested with a burst half issued"
  refresh = REFRESH_DUE & pending;
cover "activates to both banks at the tRRD limit"
  device[0].active & device[1].active & since_any_activate = T_RRD;
