-- ============================================================================
-- lsf_pipeline.m : Larawago-SF bank pipeline model, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and switches
-- ----------------------------------------------------------------------------

const
  LINES                  : 3;
  WAYS                   : 2;
  INPUT_DEPTH            : 2;
  HELD_ENTRIES           : 2;
  RECALL_ENTRIES         : 2;
  UPDATE_DEPTH           : 2;
  FINDS                  : 2;

  -- Each switch is 1 in the design. Setting one to 0 removes that rule.
  FIX_SET_CONFLICT       : 1;
  FIX_AHEAD_MATCH        : 1;
  FIX_HELD_MATCH         : 1;
  FIX_ISSUE_THROTTLE     : 1;
  FIX_RETIRE_AFTER_FINDS : 1;
  FIX_NO_BCAST_VICTIM    : 1;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Line        : scalarset(LINES);
  WayIndex    : 0..WAYS-1;
  InputIndex  : 0..INPUT_DEPTH-1;
  HeldIndex   : 0..HELD_ENTRIES-1;
  HeldCount   : 0..HELD_ENTRIES;
  RecallIndex : 0..RECALL_ENTRIES-1;
  UpdateIndex : 0..UPDATE_DEPTH-1;
  FindCount   : 0..FINDS;
  Ticket      : 0..INPUT_DEPTH+HELD_ENTRIES+3;
  Stage       : 2..5;

  OpKind      : enum { OP_LOOKUP, OP_REPLAY, OP_FIND };

  Lookup : record
    line   : Line;
    ticket : Ticket;
  end;

  Operation : record
    valid    : boolean;
    kind     : OpKind;
    line     : Line;
    ticket   : Ticket;
    slot     : HeldIndex;
    stale    : boolean;
    writes   : boolean;
    victim   : Line;
    recall   : boolean;
    bcast    : boolean;
  end;

  Held : record
    line          : Line;
    ticket        : Ticket;
    needs_recall  : boolean;
    needs_bcast   : boolean;
    replaying     : boolean;
  end;

  RecallEntry : record
    valid : boolean;
    line  : Line;
  end;

  BroadcastEntry : record
    valid    : boolean;
    line     : Line;
    complete : boolean;
  end;

  -- finds outlive their entry only when it retires early
  FindTracker : record
    active   : boolean;
    line     : Line;
    recorded : FindCount;
    issued   : FindCount;
    written  : FindCount;
  end;

  Update : record
    find : boolean;
  end;

  Way : record
    valid : boolean;
    line  : Line;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  input        : array [InputIndex] of Lookup;
  input_count  : 0..INPUT_DEPTH;
  stage        : array [Stage] of Operation;
  held         : array [HeldIndex] of Held;
  held_count   : HeldCount;
  recall       : array [RecallIndex] of RecallEntry;
  broadcast    : BroadcastEntry;
  finds        : FindTracker;
  updates      : array [UpdateIndex] of Update;
  update_count : 0..UPDATE_DEPTH;
  way          : array [WayIndex] of Way;
  replacement  : WayIndex;

  -- decided record writes not yet in the SRAM
  unwritten    : 0..UPDATE_DEPTH+1;

-- ----------------------------------------------------------------------------
-- Matching
-- ----------------------------------------------------------------------------

function recalling(x : Line) : boolean;
begin
  return exists e : RecallIndex do recall[e].valid & recall[e].line = x end;
end;

function broadcasting(x : Line) : boolean;
begin
  return broadcast.valid & broadcast.line = x;
end;

-- the entries that the operation in B5 allocates at the coming edge
function allocating(x : Line) : boolean;
begin
  if !stage[5].valid | stage[5].kind = OP_FIND then
    return false;
  endif;
  return (stage[5].recall & stage[5].victim = x)
         | (stage[5].bcast & stage[5].line = x);
end;

function held_match(x : Line; before : HeldCount) : boolean;
begin
  return exists h : HeldIndex do
    h < before & held[h].line = x
  end;
end;

function free_recalls() : 0..RECALL_ENTRIES;
var
  n : 0..RECALL_ENTRIES;
begin
  n := 0;
  for e : RecallIndex do
    if !recall[e].valid then
      n := n + 1;
    endif;
  end;
  return n;
end;

function hit_way(x : Line) : 0..WAYS;
begin
  for w : WayIndex do
    if way[w].valid & way[w].line = x then
      return w;
    endif;
  end;
  return WAYS;
end;

function victim_way() : WayIndex;
begin
  for w : WayIndex do
    if !way[w].valid then
      return w;
    endif;
  end;
  if FIX_NO_BCAST_VICTIM = 0 | !broadcasting(way[replacement].line) then
    return replacement;
  endif;
  return (replacement + 1) % WAYS;
end;

-- lookups in B2 to B4 that may still park, replays excepted
function parkable() : 0..3;
var
  n : 0..3;
begin
  n := 0;
  for s : 2..4 do
    if stage[s].valid & stage[s].kind = OP_LOOKUP then
      n := n + 1;
    endif;
  end;
  return n;
end;

function set_busy() : boolean;
begin
  return update_count > 0 | exists s : Stage do stage[s].valid end;
end;

function replay_ready(h : HeldIndex) : boolean;
begin
  if h >= held_count then
    return false;
  endif;
  if held[h].replaying then
    return false;
  endif;
  if recalling(held[h].line) | broadcasting(held[h].line) then
    return false;
  endif;
  if held_match(held[h].line, h) then
    return false;
  endif;
  if held[h].needs_recall & free_recalls() = 0 then
    return false;
  endif;
  return !(held[h].needs_bcast & broadcast.valid);
end;

-- ----------------------------------------------------------------------------
-- Held list
-- ----------------------------------------------------------------------------

procedure park(op : Operation; needs_recall : boolean; needs_bcast : boolean);
begin
  if op.kind = OP_REPLAY then
    held[op.slot].replaying := false;
    held[op.slot].needs_recall := needs_recall;
    held[op.slot].needs_bcast := needs_bcast;
  else
    if held_count = HELD_ENTRIES then
      error "held list overflow";
    endif;
    held[held_count].line := op.line;
    held[held_count].ticket := op.ticket;
    held[held_count].needs_recall := needs_recall;
    held[held_count].needs_bcast := needs_bcast;
    held[held_count].replaying := false;
    held_count := held_count + 1;
  endif;
end;

procedure release(h : HeldIndex);
begin
  for j : HeldIndex do
    if j >= h & j + 1 < held_count then
      held[j] := held[j + 1];
    endif;
  end;
  held_count := held_count - 1;
  undefine held[held_count];
  for s : Stage do
    if stage[s].valid & stage[s].kind = OP_REPLAY & stage[s].slot > h then
      stage[s].slot := stage[s].slot - 1;
    endif;
  end;
end;

-- ----------------------------------------------------------------------------
-- B4 decision
-- ----------------------------------------------------------------------------

-- The outcome of a lookup is chosen freely: 0 no change or, on a miss, a
-- plain install; bit 0 a record write on a hit or a victim recall on a miss;
-- bit 1 a broadcast on a miss, or an emptied way on a hit.
function outcome_allowed(outcome : 0..3) : boolean;
var
  op : Operation;
  w  : 0..WAYS;
  v  : WayIndex;
begin
  op := stage[4];
  if !op.valid | op.kind = OP_FIND then
    return outcome = 0;
  endif;
  w := hit_way(op.line);
  if w != WAYS then
    return outcome != 2;
  endif;
  v := victim_way();
  if !way[v].valid then
    return outcome = 0 | outcome = 2;
  endif;
  return true;
end;

-- An operation that read the set before this write holds stale data. The
-- ticket of an in-flight lookup counts the earlier lookups to its line that
-- are still undecided.
procedure commit_write();
begin
  unwritten := unwritten + 1;
  stage[4].writes := true;
  for s : 2..3 do
    if stage[s].valid then
      stage[s].stale := true;
    endif;
  end;
end;

procedure advance_tickets(x : Line);
begin
  for i : InputIndex do
    if i < input_count & input[i].line = x then
      input[i].ticket := input[i].ticket - 1;
    endif;
  end;
  for h : HeldIndex do
    if h < held_count & held[h].line = x then
      held[h].ticket := held[h].ticket - 1;
    endif;
  end;
  for s : 2..3 do
    if stage[s].valid & stage[s].kind != OP_FIND & stage[s].line = x then
      stage[s].ticket := stage[s].ticket - 1;
    endif;
  end;
end;

function in_flight(x : Line) : Ticket;
var
  n : Ticket;
begin
  n := 0;
  for i : InputIndex do
    if i < input_count & input[i].line = x then
      n := n + 1;
    endif;
  end;
  for h : HeldIndex do
    if h < held_count & held[h].line = x & !held[h].replaying then
      n := n + 1;
    endif;
  end;
  for s : Stage do
    if stage[s].valid & stage[s].kind != OP_FIND & stage[s].line = x & s <= 4 then
      n := n + 1;
    endif;
  end;
  return n;
end;

procedure decide(outcome : 0..3; matched : boolean);
var
  x  : Line;
  w  : 0..WAYS;
  v  : WayIndex;
begin
  x := stage[4].line;

  -- finds
  if stage[4].kind = OP_FIND then
    w := hit_way(x);
    if w = WAYS then
      error "find misses its line";
    endif;
    if stage[4].stale then
      error "stale read of the set";
    endif;
    commit_write();
    replacement := (w + 1) % WAYS;
    return;
  endif;

  -- parking
  if matched then
    park(stage[4], false, false);
    undefine stage[4];
    stage[4].valid := false;
    return;
  endif;

  w := hit_way(x);
  if w = WAYS then
    v := victim_way();
    if way[v].valid & outcome % 2 = 1 & free_recalls() = 0 then
      park(stage[4], true, false);
      undefine stage[4];
      stage[4].valid := false;
      return;
    endif;
    if outcome >= 2 & broadcast.valid then
      park(stage[4], false, true);
      undefine stage[4];
      stage[4].valid := false;
      return;
    endif;
  endif;

  -- order and freshness
  if stage[4].ticket != 0 then
    error "lookups to one line decided out of order";
  endif;
  if stage[4].kind = OP_REPLAY then
    release(stage[4].slot);
  endif;
  advance_tickets(x);
  if finds.active & finds.line = x & finds.written < finds.recorded then
    error "lookup reads a line whose finds are not written";
  endif;
  if stage[4].stale then
    error "stale read of the set";
  endif;

  if w != WAYS then
    if outcome = 1 then
      commit_write();
      replacement := (w + 1) % WAYS;
    elsif outcome = 3 then
      commit_write();
      way[w].valid := false;
      undefine way[w].line;
      replacement := (w + 1) % WAYS;
    endif;
    return;
  endif;

  -- install
  v := victim_way();
  if way[v].valid & outcome % 2 = 1 then
    stage[4].recall := true;
    stage[4].victim := way[v].line;
  endif;
  if outcome >= 2 then
    stage[4].bcast := true;
  endif;
  commit_write();
  way[v].valid := true;
  way[v].line := x;
  replacement := (v + 1) % WAYS;
end;

-- ----------------------------------------------------------------------------
-- B5 allocation and B2 issue
-- ----------------------------------------------------------------------------

procedure allocate();
var
  op : Operation;
begin
  op := stage[5];
  if !op.valid then
    return;
  endif;
  if op.writes then
    if update_count = UPDATE_DEPTH then
      error "update queue overflow";
    endif;
    updates[update_count].find := (op.kind = OP_FIND);
    update_count := update_count + 1;
  endif;
  if op.kind = OP_FIND then
    return;
  endif;
  if op.recall then
    for e : RecallIndex do
      if op.recall & !recall[e].valid then
        recall[e].valid := true;
        recall[e].line := op.victim;
        op.recall := false;
      endif;
    end;
    if op.recall then
      error "no recall entry";
    endif;
  endif;
  if op.bcast then
    assert !broadcast.valid "broadcast entry busy";
    if finds.active then
      error "finds of a retired broadcast still unwritten";
    endif;
    broadcast.valid := true;
    broadcast.line := op.line;
    broadcast.complete := false;
    finds.active := true;
    finds.line := op.line;
    finds.recorded := 0;
    finds.issued := 0;
    finds.written := 0;
  endif;
end;

procedure issue_read(kind : OpKind; x : Line; t : Ticket; h : HeldIndex);
begin
  undefine stage[2];
  stage[2].valid := true;
  stage[2].kind := kind;
  stage[2].line := x;
  if kind != OP_FIND then
    stage[2].ticket := t;
  endif;
  if kind = OP_REPLAY then
    stage[2].slot := h;
  endif;
  stage[2].stale := (unwritten > 0);
  stage[2].writes := false;
  stage[2].recall := false;
  stage[2].bcast := false;
end;

-- Order of the arbiter: update write, replay, find, new lookup.
procedure issue();
var
  done : boolean;
  head : Lookup;
begin
  done := false;

  if update_count > 0 then
    if updates[0].find & finds.active then
      finds.written := finds.written + 1;
    endif;
    for u : UpdateIndex do
      if u + 1 < update_count then
        updates[u] := updates[u + 1];
      endif;
    end;
    update_count := update_count - 1;
    undefine updates[update_count];
    unwritten := unwritten - 1;
    return;
  endif;

  if FIX_SET_CONFLICT = 1 & set_busy() then
    return;
  endif;

  for h : HeldIndex do
    if !done & replay_ready(h) then
      held[h].replaying := true;
      issue_read(OP_REPLAY, held[h].line, held[h].ticket, h);
      done := true;
    endif;
  end;
  if done then
    return;
  endif;

  if finds.active & finds.issued < finds.recorded then
    finds.issued := finds.issued + 1;
    issue_read(OP_FIND, finds.line, 0, 0);
    return;
  endif;

  if input_count > 0
     & (FIX_ISSUE_THROTTLE = 0 | HELD_ENTRIES - held_count >= parkable() + 1) then
    head := input[0];
    for i : InputIndex do
      if i + 1 < input_count then
        input[i] := input[i + 1];
      endif;
    end;
    input_count := input_count - 1;
    undefine input[input_count];
    issue_read(OP_LOOKUP, head.line, head.ticket, 0);
  endif;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate
begin
  undefine input;
  input_count := 0;
  for s : Stage do
    undefine stage[s];
    stage[s].valid := false;
  end;
  undefine held;
  held_count := 0;
  for e : RecallIndex do
    undefine recall[e];
    recall[e].valid := false;
  end;
  undefine broadcast;
  broadcast.valid := false;
  undefine finds;
  finds.active := false;
  undefine updates;
  update_count := 0;
  for w : WayIndex do
    undefine way[w];
    way[w].valid := false;
  end;
  replacement := 0;
  unwritten := 0;
end;

-- ----------------------------------------------------------------------------
-- Clock
-- ----------------------------------------------------------------------------

ruleset outcome : 0..3 do

  rule "clock"
    outcome_allowed(outcome)
  ==>
  var
    matched : boolean;
  begin
    -- retirement
    if broadcast.valid & broadcast.complete
       & (FIX_RETIRE_AFTER_FINDS = 0 | finds.written = finds.recorded) then
      undefine broadcast;
      broadcast.valid := false;
    endif;
    if finds.active & !broadcast.valid & finds.written = finds.recorded then
      undefine finds;
      finds.active := false;
    endif;

    -- B4 match, then B5, then B4 decision
    matched := false;
    if stage[4].valid & stage[4].kind != OP_FIND then
      matched := recalling(stage[4].line) | broadcasting(stage[4].line);
      if FIX_AHEAD_MATCH = 1 then
        matched := matched | allocating(stage[4].line);
      endif;
      if FIX_HELD_MATCH = 1 then
        if stage[4].kind = OP_REPLAY then
          matched := matched | held_match(stage[4].line, stage[4].slot);
        else
          matched := matched | held_match(stage[4].line, held_count);
        endif;
      endif;
    endif;
    allocate();
    if stage[4].valid then
      decide(outcome, matched);
    endif;

    -- advance
    stage[5] := stage[4];
    stage[4] := stage[3];
    stage[3] := stage[2];
    undefine stage[2];
    stage[2].valid := false;
    issue();
  end;

end;

-- ----------------------------------------------------------------------------
-- Environment
-- ----------------------------------------------------------------------------

ruleset x : Line do
  rule "lookup arrives"
    input_count < INPUT_DEPTH
  ==>
  begin
    input[input_count].line := x;
    input[input_count].ticket := in_flight(x);
    input_count := input_count + 1;
  end;
end;

ruleset e : RecallIndex do
  rule "last recall reply"
    recall[e].valid
  ==>
  begin
    undefine recall[e];
    recall[e].valid := false;
  end;
end;

rule "find arrives"
  broadcast.valid & !broadcast.complete & finds.recorded < FINDS
==>
begin
  finds.recorded := finds.recorded + 1;
end;

rule "broadcast completes"
  broadcast.valid & !broadcast.complete
==>
begin
  broadcast.complete := true;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "one record per line"
  forall v : WayIndex do
    forall w : WayIndex do
      (v != w & way[v].valid & way[w].valid) -> way[v].line != way[w].line
    end
  end;

liveness "the bank drains"
  input_count = 0 & held_count = 0 & update_count = 0
  & !broadcast.valid & !finds.active
  & forall s : Stage do !stage[s].valid end;
