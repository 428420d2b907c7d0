-- reorder window of one PW as messages between pw_check and buf_mgr

const
  SPACE: 65535;
  WINDOW: 8;
  HISTORY: 16;
  START: 65532;
  PACKETS: 5;
  JUMP: 9;
  RANKS: 16;
  NET: 3;
  CELLS: 3;
  CMD_DEPTH: 3;
  DONE_DEPTH: 2;

type
  seq_t: 0..65535;
  rank_t: 0..RANKS - 1;
  distance_t: 0..65534;
  slot_index_t: 0..WINDOW - 1;
  back_t: 1..HISTORY;
  net_index_t: 0..NET - 1;
  cell_t: 0..CELLS - 1;
  slot_state_t: enum { EMPTY, PENDING, HELD, SEEN };
  phase_t: enum { IDLE, MOVE, PLACE, READY, FLUSH };
  command_t: enum { LINK, HOLD, HOLD_END, RELEASE };

  slot_t: record
    state: slot_state_t;
    number: seq_t;
    head: cell_t;
  end;

  command_entry_t: record
    kind: command_t;
    rank: rank_t;
    head: cell_t;
  end;

  done_entry_t: record
    empty: boolean;
    head: cell_t;
  end;

var
  -- sender and network
  sent: 0..PACKETS;
  next_number: seq_t;
  jumped: boolean;
  duplicated: boolean;
  dropped: boolean;
  net: array [net_index_t] of record
    valid: boolean;
    number: seq_t;
  end;

  -- pw_check
  resync: boolean;
  expected: seq_t;
  base: slot_index_t;
  slots: array [slot_index_t] of slot_t;
  history: array [back_t] of boolean;
  phase: phase_t;
  current: seq_t;
  target: seq_t;
  pending: array [0..WINDOW - 2] of seq_t;
  pending_count: 0..WINDOW - 1;
  taken: array [rank_t] of boolean;
  accepted: array [rank_t] of boolean;

  -- command and answer channels
  commands: array [0..CMD_DEPTH - 1] of command_entry_t;
  command_count: 0..CMD_DEPTH;
  answers: array [0..DONE_DEPTH - 1] of done_entry_t;
  answer_count: 0..DONE_DEPTH;

  -- buf_mgr
  cell_used: array [cell_t] of boolean;
  cell_rank: array [cell_t] of rank_t;
  building: boolean;
  building_head: cell_t;
  closed: array [cell_t] of boolean;

  -- line side
  delivered: array [rank_t] of boolean;
  last_rank: rank_t;
  any_delivered: boolean;

function seq_add(number: seq_t; step: distance_t): seq_t;
begin
  return (number - 1 + step) % SPACE + 1;
end;

function distance(number: seq_t; base: seq_t): distance_t;
begin
  return (number - base + SPACE) % SPACE;
end;

function rank_of(number: seq_t): rank_t;
begin
  return distance(number, START);
end;

-- slots rotate with expected because 65535 numbers do not divide into 8 slots
function slot_of(number: seq_t): slot_index_t;
begin
  return (base + distance(number, expected)) % WINDOW;
end;

function command_space(needed: 0..CMD_DEPTH): boolean;
begin
  return command_count + needed <= CMD_DEPTH;
end;

procedure send_command(kind: command_t);
begin
  assert command_count < CMD_DEPTH "command channel overflow";
  commands[command_count].kind := kind;
  undefine commands[command_count].rank;
  undefine commands[command_count].head;
  command_count := command_count + 1;
end;

procedure send_rank(kind: command_t; rank: rank_t);
begin
  send_command(kind);
  commands[command_count - 1].rank := rank;
end;

procedure send_head(kind: command_t; head: cell_t);
begin
  send_command(kind);
  commands[command_count - 1].head := head;
end;

procedure pop_command();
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

procedure clear_slot(index: slot_index_t);
begin
  slots[index].state := EMPTY;
  undefine slots[index].number;
  undefine slots[index].head;
end;

-- advance expected by one, recording whether the number was seen
procedure advance(seen: boolean);
begin
  for back := HISTORY to 2 by -1 do
    history[back] := history[back - 1];
  end;
  history[1] := seen;
  clear_slot(base);
  base := (base + 1) % WINDOW;
  expected := seq_add(expected, 1);
end;

-- one step of a walk: release the slot at expected, or report why not
function walk_blocked(): boolean;
var index: slot_index_t;
begin
  index := slot_of(expected);
  return slots[index].state = PENDING | (slots[index].state = HELD & !command_space(1));
end;

procedure walk_step();
var index: slot_index_t;
begin
  index := slot_of(expected);
  if slots[index].state != EMPTY then
    assert slots[index].number = expected "slot holds another number";
  end;
  if slots[index].state = HELD then
    send_head(RELEASE, slots[index].head);
    advance(true);
  elsif slots[index].state = SEEN then
    advance(true);
  else
    advance(false);
  end;
end;

function held_any(): boolean;
begin
  for i: slot_index_t do
    if slots[i].state != EMPTY then
      return true;
    end;
  end;
  return false;
end;

procedure place(number: seq_t);
var d: distance_t;
var index: slot_index_t;
begin
  d := distance(number, expected);
  index := slot_of(number);
  if d = 0 then
    taken[rank_of(number)] := true;
    accepted[rank_of(number)] := true;
    send_rank(LINK, rank_of(number));
    advance(true);
    phase := READY;
  elsif slots[index].state != EMPTY then
    assert slots[index].number = number "slot holds another number";
    phase := IDLE;
  else
    taken[rank_of(number)] := true;
    accepted[rank_of(number)] := true;
    send_rank(HOLD, rank_of(number));
    send_command(HOLD_END);
    slots[index].state := PENDING;
    slots[index].number := number;
    pending[pending_count] := number;
    pending_count := pending_count + 1;
    phase := IDLE;
  end;
end;

startstate
begin
  sent := 0;
  next_number := START;
  jumped := false;
  duplicated := false;
  dropped := false;
  for i: net_index_t do
    net[i].valid := false;
    undefine net[i].number;
  end;

  resync := true;
  expected := 0;
  base := 0;
  for i: slot_index_t do
    clear_slot(i);
  end;
  for back: back_t do
    history[back] := false;
  end;
  phase := IDLE;
  undefine current;
  undefine target;
  undefine pending;
  pending_count := 0;
  for r: rank_t do
    taken[r] := false;
    accepted[r] := false;
    delivered[r] := false;
  end;

  undefine commands;
  command_count := 0;
  undefine answers;
  answer_count := 0;

  for c: cell_t do
    cell_used[c] := false;
    closed[c] := false;
  end;
  undefine cell_rank;
  building := false;
  undefine building_head;
  undefine last_rank;
  any_delivered := false;
end;

-- sender: in order, with one optional jump ahead

ruleset i: net_index_t do
  rule "send"
    sent < PACKETS & !net[i].valid
  ==>
  begin
    net[i].valid := true;
    net[i].number := next_number;
    next_number := seq_add(next_number, 1);
    sent := sent + 1;
  end;

  rule "send after a jump"
    sent < PACKETS & !net[i].valid & !jumped & sent > 0
  ==>
  begin
    jumped := true;
    net[i].valid := true;
    net[i].number := seq_add(next_number, JUMP);
    next_number := seq_add(next_number, JUMP + 1);
    sent := sent + 1;
  end;
end;

-- network: any order, one copy, one loss

ruleset i: net_index_t; j: net_index_t do
  rule "duplicate"
    net[i].valid & !net[j].valid & !duplicated
  ==>
  begin
    duplicated := true;
    net[j] := net[i];
  end;
end;

ruleset i: net_index_t do
  rule "lose"
    net[i].valid & !dropped
  ==>
  begin
    dropped := true;
    net[i].valid := false;
    undefine net[i].number;
  end;

  rule "receive"
    net[i].valid & phase = IDLE & command_space(2)
  ==>
  var number: seq_t;
  var d: distance_t;
  var back: distance_t;
  begin
    number := net[i].number;
    net[i].valid := false;
    undefine net[i].number;

    if resync then
      assert !held_any() "resync with held packets";
      resync := false;
      expected := number;
      place(number);
    else
      d := distance(number, expected);
      if d > SPACE / 2 then
        back := SPACE - d;
        if back <= HISTORY then
          assert history[back] = taken[rank_of(number)] "history disagrees with the numbers taken";
        end;
      elsif d >= WINDOW then
        current := number;
        target := seq_add(number, SPACE - (WINDOW - 1));
        phase := MOVE;
      else
        place(number);
      end;
    end;
  end;
end;

-- pw_check walks

rule "move window"
  phase = MOVE & expected != target & !walk_blocked()
==>
begin
  walk_step();
end;

rule "move done"
  phase = MOVE & expected = target
==>
begin
  target := current;
  phase := PLACE;
end;

rule "release after move"
  phase = PLACE & (slots[slot_of(expected)].state = HELD | slots[slot_of(expected)].state = SEEN)
    & !walk_blocked()
==>
begin
  walk_step();
end;

rule "place after move"
  phase = PLACE & slots[slot_of(expected)].state = EMPTY & command_space(2)
==>
begin
  undefine target;
  place(current);
  undefine current;
end;

rule "release ready"
  phase = READY & (slots[slot_of(expected)].state = HELD | slots[slot_of(expected)].state = SEEN)
    & !walk_blocked()
==>
begin
  walk_step();
end;

rule "ready done"
  phase = READY & slots[slot_of(expected)].state = EMPTY
==>
begin
  phase := IDLE;
end;

-- timeout sweep, skipped while a hold answer is outstanding

rule "timeout"
  phase = IDLE & pending_count = 0 & held_any()
==>
begin
  phase := FLUSH;
end;

rule "flush"
  phase = FLUSH & held_any() & !walk_blocked()
==>
begin
  walk_step();
end;

rule "flush done"
  phase = FLUSH & !held_any()
==>
begin
  phase := IDLE;
end;

-- hold answers from buf_mgr

rule "hold answer"
  answer_count > 0
==>
var index: slot_index_t;
begin
  assert pending_count > 0 "hold answer with no held packet open";
  index := slot_of(pending[0]);
  assert slots[index].state = PENDING & slots[index].number = pending[0] "hold answer for a slot not waiting";
  if answers[0].empty then
    slots[index].state := SEEN;
  else
    slots[index].state := HELD;
    slots[index].head := answers[0].head;
  end;
  for i: 0..WINDOW - 3 do
    if i + 1 < pending_count then
      pending[i] := pending[i + 1];
    else
      undefine pending[i];
    end;
  end;
  undefine pending[WINDOW - 2];
  pending_count := pending_count - 1;
  for i: 0..DONE_DEPTH - 2 do
    if i + 1 < answer_count then
      answers[i] := answers[i + 1];
    else
      undefine answers[i];
    end;
  end;
  undefine answers[DONE_DEPTH - 1];
  answer_count := answer_count - 1;
end;

-- buf_mgr, in command order

procedure deliver(rank: rank_t);
begin
  assert !delivered[rank] "cell repeated";
  if any_delivered then
    assert rank > last_rank "cell out of order";
  end;
  delivered[rank] := true;
  last_rank := rank;
  any_delivered := true;
end;

rule "link"
  command_count > 0 & commands[0].kind = LINK
==>
begin
  deliver(commands[0].rank);
  pop_command();
end;

ruleset c: cell_t do
  rule "hold"
    command_count > 0 & commands[0].kind = HOLD & !cell_used[c]
  ==>
  begin
    assert !building "second hold before hold end";
    cell_used[c] := true;
    cell_rank[c] := commands[0].rank;
    building := true;
    building_head := c;
    pop_command();
  end;
end;

rule "hold dropped"
  command_count > 0 & commands[0].kind = HOLD
==>
begin
  accepted[commands[0].rank] := false;
  pop_command();
end;

rule "hold end"
  command_count > 0 & commands[0].kind = HOLD_END & answer_count < DONE_DEPTH
==>
begin
  answers[answer_count].empty := !building;
  if building then
    answers[answer_count].head := building_head;
    closed[building_head] := true;
  else
    undefine answers[answer_count].head;
  end;
  answer_count := answer_count + 1;
  building := false;
  undefine building_head;
  pop_command();
end;

rule "release"
  command_count > 0 & commands[0].kind = RELEASE
==>
var head: cell_t;
begin
  head := commands[0].head;
  assert cell_used[head] & closed[head] "release of a chain that is not closed";
  deliver(cell_rank[head]);
  cell_used[head] := false;
  closed[head] := false;
  undefine cell_rank[head];
  pop_command();
end;

-- every accepted cell leaves once everything is quiet

rule "finished"
  sent = PACKETS & phase = IDLE & command_count = 0 & answer_count = 0 & pending_count = 0
    & !held_any() & !net[0].valid & !net[1].valid & !net[2].valid
==>
begin
  for r: rank_t do
    assert accepted[r] -> delivered[r] "accepted cell never delivered";
  end;
  for c: cell_t do
    assert !cell_used[c] "buffer cell leaked";
  end;
end;
