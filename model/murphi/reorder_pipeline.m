-- pw_check and buf_mgr, one rule firing per core cycle

const
  PWS: 2;
  WINDOW: 4;
  NUMBERS: 3;
  CELLS: 3;
  CMD_DEPTH: 2;
  RANKS: 8;

type
  pw_t: 0..PWS - 1;
  number_t: 1..NUMBERS + WINDOW;
  distance_t: 0..NUMBERS + WINDOW;
  slot_index_t: 0..WINDOW - 1;
  cell_t: 0..CELLS - 1;
  rank_t: 0..RANKS - 1;
  cell_count_t: 1..2;
  slot_state_t: enum { EMPTY, PENDING, HELD, SEEN };
  op_t: enum { NONE, LOAD, PACKET, LINK_CELLS, HOLD_CELLS, HOLD_END_CMD, READY, SWEEP, HOST };
  request_t: enum { NO_REQUEST, PACKET_REQUEST, SWEEP_REQUEST, HOST_REQUEST };
  command_t: enum { LINK, HOLD, HOLD_END, RELEASE };

  slot_t: record
    state: slot_state_t;
    number: number_t;
    head: cell_t;
  end;

  entry_t: record
    expected: number_t;
    base: slot_index_t;
    marker: boolean;
    slots: array [slot_index_t] of slot_t;
  end;

  command_entry_t: record
    kind: command_t;
    queue: pw_t;
    rank: rank_t;
    head: cell_t;
  end;

  link_t: record
    next: cell_t;
    last: boolean;
    queue: pw_t;
    rank: rank_t;
  end;

var
  -- packet source, one cell or two per packet, neighbours may swap
  sent: array [pw_t] of array [1..NUMBERS] of boolean;
  copies_left: 0..1;
  input_valid: boolean;
  input_pw: pw_t;
  input_number: number_t;
  input_cells: cell_count_t;
  host_left: 0..1;
  host_pending: boolean;
  host_pw: pw_t;
  host_done: boolean;
  host_target: pw_t;
  sweeps_left: 0..1;
  sweep_pending: boolean;
  sweep_pw: pw_t;

  -- PW table and its read port
  table: array [pw_t] of entry_t;
  read_valid: boolean;
  read_pw: pw_t;

  -- entry register of pw_check
  reg_valid: boolean;
  reg_pw: pw_t;
  reg_dirty: boolean;
  reg: entry_t;
  waiting: 0..WINDOW - 1;
  pending: array [0..WINDOW - 2] of number_t;
  op: op_t;
  request: request_t;
  current: number_t;
  current_cells: cell_count_t;
  emitted: 0..2;
  taken: array [pw_t] of array [1..NUMBERS] of boolean;
  expect_cells: array [pw_t] of array [1..NUMBERS] of 0..2;

  -- command stream and hold answer
  commands: array [0..CMD_DEPTH - 1] of command_entry_t;
  command_count: 0..CMD_DEPTH;
  answer_valid: boolean;
  answer_empty: boolean;
  answer_head: cell_t;

  -- buf_mgr: free list, link memory, held chain, release walk
  free: array [cell_t] of boolean;
  link: array [cell_t] of link_t;
  building: boolean;
  chain_head: cell_t;
  chain_tail: cell_t;
  tail_queue: pw_t;
  tail_rank: rank_t;
  walking: boolean;
  walk_cell: cell_t;
  walk_read: boolean;

  -- queues as seen on the line
  last_rank: array [pw_t] of rank_t;
  any_out: array [pw_t] of boolean;
  out_cells: array [pw_t] of array [1..NUMBERS] of 0..2;

function rank_of(number: number_t; index: 0..1): rank_t;
begin
  return (number - 1) * 2 + index;
end;

function distance(number: number_t; base: number_t): distance_t;
begin
  if number >= base then
    return number - base;
  end;
  return 0;
end;

function behind(number: number_t; base: number_t): boolean;
begin
  return number < base;
end;

function reg_slot(number: number_t): slot_index_t;
begin
  return (reg.base + distance(number, reg.expected)) % WINDOW;
end;

function held_any(entry: entry_t): boolean;
begin
  for i: slot_index_t do
    if entry.slots[i].state != EMPTY then
      return true;
    end;
  end;
  return false;
end;

procedure clear_entry(var entry: entry_t);
begin
  entry.expected := 1;
  entry.base := 0;
  entry.marker := false;
  for i: slot_index_t do
    entry.slots[i].state := EMPTY;
    undefine entry.slots[i].number;
    undefine entry.slots[i].head;
  end;
end;

procedure push(kind: command_t; queue: pw_t);
begin
  assert command_count < CMD_DEPTH "command stream overflow";
  commands[command_count].kind := kind;
  commands[command_count].queue := queue;
  undefine commands[command_count].rank;
  undefine commands[command_count].head;
  command_count := command_count + 1;
end;

procedure pop();
begin
  for i: 0..CMD_DEPTH - 2 do
    if i + 1 < command_count then
      commands[i] := commands[i + 1];
    else
      undefine commands[i];
    end;
  end;
  undefine commands[CMD_DEPTH - 1];
  command_count := command_count - 1;
end;

procedure advance();
begin
  reg.slots[reg.base].state := EMPTY;
  undefine reg.slots[reg.base].number;
  undefine reg.slots[reg.base].head;
  reg.base := (reg.base + 1) % WINDOW;
  reg.expected := reg.expected + 1;
  reg_dirty := true;
end;

-- release the slot at expected, or wait
procedure release_step(count_gap: boolean);
var index: slot_index_t;
begin
  index := reg.base;
  switch reg.slots[index].state
  case PENDING:
  case HELD:
    if command_count = CMD_DEPTH then
      return;
    end;
    push(RELEASE, reg_pw);
    commands[command_count - 1].head := reg.slots[index].head;
    advance();
  case SEEN:
    advance();
  case EMPTY:
    assert count_gap "walk past an empty slot";
    advance();
  end;
end;

procedure deliver(queue: pw_t; rank: rank_t);
begin
  if any_out[queue] then
    assert rank > last_rank[queue] "cell out of order or repeated";
  end;
  last_rank[queue] := rank;
  any_out[queue] := true;
  out_cells[queue][rank / 2 + 1] := out_cells[queue][rank / 2 + 1] + 1;
end;

-- buf_mgr: one command or one walk step per cycle

procedure buf_mgr_cycle(ready_commands: 0..CMD_DEPTH);
var cell: cell_t;
var found: boolean;
begin
  if walking then
    if walk_read then
      cell := walk_cell;
      deliver(link[cell].queue, link[cell].rank);
      free[cell] := true;
      if link[cell].last then
        walking := false;
        undefine walk_cell;
      else
        walk_cell := link[cell].next;
      end;
      walk_read := false;
      undefine link[cell];
    else
      assert !free[walk_cell] "walk reached a free cell";
      walk_read := true;
    end;
  elsif ready_commands > 0 then
    switch commands[0].kind
    case LINK:
      deliver(commands[0].queue, commands[0].rank);
    case HOLD:
      found := false;
      for c: cell_t do
        if !found & free[c] then
          found := true;
          cell := c;
        end;
      end;
      if found then
        free[cell] := false;
        if building then
          link[chain_tail].next := cell;
          link[chain_tail].last := false;
          link[chain_tail].queue := tail_queue;
          link[chain_tail].rank := tail_rank;
        else
          building := true;
          chain_head := cell;
        end;
        chain_tail := cell;
        tail_queue := commands[0].queue;
        tail_rank := commands[0].rank;
      else
        expect_cells[commands[0].queue][commands[0].rank / 2 + 1] :=
          expect_cells[commands[0].queue][commands[0].rank / 2 + 1] - 1;
      end;
    case HOLD_END:
      answer_valid := true;
      answer_empty := !building;
      if building then
        undefine link[chain_tail];
        link[chain_tail].last := true;
        link[chain_tail].queue := tail_queue;
        link[chain_tail].rank := tail_rank;
        answer_head := chain_head;
      end;
      building := false;
      undefine chain_head;
      undefine chain_tail;
      undefine tail_queue;
      undefine tail_rank;
    case RELEASE:
      walking := true;
      walk_cell := commands[0].head;
      walk_read := false;
    end;
    pop();
  end;
end;

-- pw_check: the hold answer lands in the register, then one step of the operation

procedure take_answer();
var index: slot_index_t;
begin
  assert reg_valid & waiting > 0 "hold answer with no held packet in the register";
  index := reg_slot(pending[0]);
  assert reg.slots[index].state = PENDING & reg.slots[index].number = pending[0]
    "hold answer for a slot not waiting";
  if answer_empty then
    reg.slots[index].state := SEEN;
  else
    reg.slots[index].state := HELD;
    reg.slots[index].head := answer_head;
  end;
  for i: 0..WINDOW - 3 do
    if i + 1 < waiting then
      pending[i] := pending[i + 1];
    else
      undefine pending[i];
    end;
  end;
  undefine pending[WINDOW - 2];
  waiting := waiting - 1;
  reg_dirty := true;
  answer_valid := false;
  undefine answer_empty;
  undefine answer_head;
end;

procedure decide();
var d: distance_t;
begin
  if behind(current, reg.expected) then
    op := NONE;
    return;
  end;
  d := distance(current, reg.expected);
  if d >= WINDOW then
    op := NONE;
    return;
  end;
  if d != 0 & reg.slots[reg_slot(current)].state != EMPTY then
    op := NONE;
    return;
  end;
  taken[reg_pw][current] := true;
  expect_cells[reg_pw][current] := current_cells;
  emitted := 0;
  if d = 0 then
    op := LINK_CELLS;
  else
    op := HOLD_CELLS;
  end;
end;

procedure pw_check_cycle();
begin
  switch op
  case NONE:
    if request != NO_REQUEST then
      op := LOAD;
    end;

  case LOAD:
    if reg_valid & reg_pw = (request = PACKET_REQUEST ? input_pw : (request = SWEEP_REQUEST ? sweep_pw : host_pw)) then
      switch request
      case PACKET_REQUEST:
        op := PACKET;
      case SWEEP_REQUEST:
        op := (waiting > 0 ? NONE : SWEEP);
        if waiting > 0 then
          sweep_pending := false;
          undefine sweep_pw;
          request := NO_REQUEST;
        end;
      case HOST_REQUEST:
        op := HOST;
      end;
    elsif read_valid then
      reg_valid := true;
      reg_pw := read_pw;
      reg := table[read_pw];
      reg_dirty := false;
      read_valid := false;
      undefine read_pw;
    elsif reg_valid & reg_dirty then
      if waiting = 0 then
        table[reg_pw] := reg;
        reg_dirty := false;
      end;
    elsif waiting = 0 then
      read_valid := true;
      read_pw := (request = PACKET_REQUEST ? input_pw : (request = SWEEP_REQUEST ? sweep_pw : host_pw));
      reg_valid := false;
      undefine reg_pw;
      undefine reg;
    end;

  case PACKET:
    current := input_number;
    current_cells := input_cells;
    input_valid := false;
    undefine input_pw;
    undefine input_number;
    undefine input_cells;
    request := NO_REQUEST;
    decide();
    if op = NONE then
      undefine current;
      undefine current_cells;
    end;

  case LINK_CELLS:
    if command_count < CMD_DEPTH then
      push(LINK, reg_pw);
      commands[command_count - 1].rank := rank_of(current, emitted);
      emitted := emitted + 1;
      if emitted = current_cells then
        advance();
        op := READY;
        undefine current;
        undefine current_cells;
        emitted := 0;
      end;
    end;

  case HOLD_CELLS:
    if command_count < CMD_DEPTH then
      push(HOLD, reg_pw);
      commands[command_count - 1].rank := rank_of(current, emitted);
      emitted := emitted + 1;
      if emitted = current_cells then
        op := HOLD_END_CMD;
      end;
    end;

  case HOLD_END_CMD:
    if command_count < CMD_DEPTH then
      push(HOLD_END, reg_pw);
      reg.slots[reg_slot(current)].state := PENDING;
      reg.slots[reg_slot(current)].number := current;
      pending[waiting] := current;
      waiting := waiting + 1;
      reg_dirty := true;
      op := NONE;
      undefine current;
      undefine current_cells;
      emitted := 0;
    end;

  case READY:
    if reg.slots[reg.base].state = EMPTY then
      op := NONE;
    else
      release_step(false);
    end;

  case SWEEP:
    if !held_any(reg) then
      op := NONE;
      sweep_pending := false;
      undefine sweep_pw;
      request := NO_REQUEST;
    else
      release_step(true);
    end;

  case HOST:
    reg.marker := true;
    reg_dirty := true;
    host_done := true;
    host_target := reg_pw;
    host_pending := false;
    undefine host_pw;
    request := NO_REQUEST;
    op := NONE;
  end;
end;

procedure cycle();
var ready_commands: 0..CMD_DEPTH;
begin
  ready_commands := command_count;
  if answer_valid then
    take_answer();
  end;
  if op = NONE & request = NO_REQUEST then
    if input_valid then
      request := PACKET_REQUEST;
    elsif host_pending then
      request := HOST_REQUEST;
    elsif sweep_pending then
      request := SWEEP_REQUEST;
    end;
  end;
  pw_check_cycle();
  buf_mgr_cycle(ready_commands);
end;

function quiet(): boolean;
begin
  if input_valid | host_pending | sweep_pending | op != NONE | command_count > 0 then
    return false;
  end;
  if answer_valid | walking | building | waiting > 0 then
    return false;
  end;
  for p: pw_t do
    for n: 1..NUMBERS do
      if !sent[p][n] then
        return false;
      end;
    end;
  end;
  return true;
end;

startstate
begin
  for p: pw_t do
    for n: 1..NUMBERS do
      sent[p][n] := false;
      taken[p][n] := false;
      expect_cells[p][n] := 0;
      out_cells[p][n] := 0;
    end;
    clear_entry(table[p]);
    undefine last_rank[p];
    any_out[p] := false;
  end;
  copies_left := 1;
  input_valid := false;
  undefine input_pw;
  undefine input_number;
  undefine input_cells;
  host_left := 1;
  host_pending := false;
  undefine host_pw;
  host_done := false;
  undefine host_target;
  sweeps_left := 1;
  sweep_pending := false;
  undefine sweep_pw;
  read_valid := false;
  undefine read_pw;
  reg_valid := false;
  undefine reg_pw;
  reg_dirty := false;
  undefine reg;
  waiting := 0;
  undefine pending;
  op := NONE;
  request := NO_REQUEST;
  undefine current;
  undefine current_cells;
  emitted := 0;
  undefine commands;
  command_count := 0;
  answer_valid := false;
  undefine answer_empty;
  undefine answer_head;
  for c: cell_t do
    free[c] := true;
  end;
  undefine link;
  building := false;
  undefine chain_head;
  undefine chain_tail;
  undefine tail_queue;
  undefine tail_rank;
  walking := false;
  undefine walk_cell;
  walk_read := false;
end;

-- one core cycle with no new event
rule "cycle"
  !quiet()
==>
begin
  cycle();
end;

-- a packet SOP, a neighbour swap at most, one network copy in all
-- packet 2 of each PW has two cells so that release walks follow a link
ruleset p: pw_t; n: 1..NUMBERS do
  rule "cycle with a packet"
    !input_valid & (!sent[p][n] & (n <= 2 | sent[p][n - 1] | sent[p][n - 2])
      | sent[p][n] & copies_left > 0)
  ==>
  begin
    if sent[p][n] then
      copies_left := 0;
    end;
    sent[p][n] := true;
    input_valid := true;
    input_pw := p;
    input_number := n;
    input_cells := (n = 2 ? 2 : 1);
    cycle();
  end;
end;

ruleset p: pw_t do
  rule "cycle with a host resync write"
    host_left > 0 & !host_pending
  ==>
  begin
    host_left := 0;
    host_pending := true;
    host_pw := p;
    cycle();
  end;

  rule "cycle with a sweep visit"
    sweeps_left > 0 & !sweep_pending
  ==>
  begin
    sweeps_left := 0;
    sweep_pending := true;
    sweep_pw := p;
    cycle();
  end;
end;

liveness "every held packet is released"
  quiet();

rule "finished"
  quiet()
==>
begin
  assert !building & !walking "buffer still busy";
  for c: cell_t do
    assert free[c] "buffer cell leaked";
  end;
  for p: pw_t do
    for n: 1..NUMBERS do
      assert out_cells[p][n] = expect_cells[p][n] "cells lost or repeated";
      assert !held_any(table[p]) | (reg_valid & reg_pw = p) "held slots left in the table";
    end;
  end;
  if reg_valid then
    assert !held_any(reg) "held slots left in the register";
  end;
  if host_done then
    assert table[host_target].marker | reg_valid & reg_pw = host_target & reg.marker "host write lost";
  end;
end;
