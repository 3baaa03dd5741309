-- ============================================================================
-- lsf_messages.m : Larawago-SF message protocol model
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and switches
-- ----------------------------------------------------------------------------

const
  CORES                  : 3;
  LINES                  : 2;
  WAYS                   : 1;
  COUNTER_MAX            : 2;
  RECALL_ENTRIES         : 1;
  LINK_DEPTH             : 4;
  ACTIVE_REQUESTS        : 2;

  -- Each switch is 1 in the design. Setting one to 0 removes that rule.
  FIX_RETIRE_AFTER_FINDS : 1;
  FIX_OWN_FIND           : 1;
  FIX_SNOOP_STAMP        : 1;
  FIX_RECALL_COUNT       : 1;
  FIX_BCAST_INV_ACK      : 1;
  FIX_FORWARD_ENTRY      : 1;
  FIX_EARLY_SNOOP        : 1;
  FIX_FILL_INVALIDATE    : 1;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Core        : scalarset(CORES);
  Line        : scalarset(LINES);
  WayIndex    : 0..WAYS-1;
  RecallIndex : 0..RECALL_ENTRIES-1;
  LinkIndex   : 0..LINK_DEPTH-1;
  LinkCount   : 0..LINK_DEPTH;
  CoreCount   : 0..CORES;
  Counter     : 0..COUNTER_MAX;
  Value       : 0..1;

  CacheState  : enum { CACHE_I, CACHE_S, CACHE_OC, CACHE_OD };
  RequestOp   : enum { RD_SHARED, RD_UNIQUE, EVICT_CLEAN, EVICT_DIRTY };
  ResponseOp  : enum { GRANT_SHARED, GRANT_UNIQUE, RSP_ACK };
  SnoopOp     : enum { SNP_FWD_SHARED, SNP_FWD_INV, SNP_INV, SNP_RECALL,
                       SNP_BCAST_READ, SNP_BCAST_INV };
  MessageKind : enum { MSG_RESPONSE, MSG_SNOOP };

  -- one response or snoop on a core's own link, in the order formed
  LinkMessage : record
    kind      : MessageKind;
    response  : ResponseOp;
    snoops    : CoreCount;
    bcast     : boolean;
    snoop     : SnoopOp;
    line      : Line;
    requester : Core;
    entry     : RecallIndex;
    early     : boolean;
  end;

  Link : record
    count    : LinkCount;
    messages : array [LinkIndex] of LinkMessage;
  end;

  Transaction : record
    active   : boolean;
    op       : RequestOp;
    line     : Line;
    granted  : boolean;
    grant    : ResponseOp;
    expected : 0..CORES+CORES;
    received : 0..CORES+CORES;
    has_data : boolean;
    data     : Value;
    dirty    : boolean;
    dropped  : boolean;
  end;

  -- core-to-core traffic in flight to a requester
  Delivery : record
    acks     : 0..CORES+CORES;
    has_data : boolean;
    data     : Value;
    dirty    : boolean;
    no_data  : boolean;
  end;

  Way : record
    valid   : boolean;
    line    : Line;
    owned   : boolean;
    owner   : Core;
    sharers : array [Core] of boolean;
  end;

  RecallEntry : record
    valid   : boolean;
    line    : Line;
    pending : CoreCount;
  end;

  BroadcastEntry : record
    valid       : boolean;
    line        : Line;
    requester   : Core;
    invalidate  : boolean;
    replies     : CoreCount;
    first_found : boolean;
    complete    : boolean;
  end;

  Find : record
    pending    : boolean;
    line       : Line;
    invalidate : boolean;
    decrement  : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  cache       : array [Core] of array [Line] of CacheState;
  copy        : array [Core] of array [Line] of Value;
  transaction : array [Core] of Transaction;
  link        : array [Core] of Link;
  delivery    : array [Core] of Delivery;
  memory      : array [Line] of Value;
  latest      : array [Line] of Value;

  way         : array [WayIndex] of Way;
  replacement : WayIndex;
  counter     : Counter;
  recall      : array [RecallIndex] of RecallEntry;
  broadcast   : BroadcastEntry;
  find        : array [Core] of Find;
  held        : array [0..CORES-1] of Core;
  held_count  : CoreCount;

-- ----------------------------------------------------------------------------
-- Filter record queries
-- ----------------------------------------------------------------------------

function hit_way(x : Line) : 0..WAYS;
begin
  for w : WayIndex do
    if way[w].valid & way[w].line = x then
      return w;
    endif;
  end;
  return WAYS;
end;

function recalling(x : Line) : boolean;
begin
  return exists e : RecallIndex do recall[e].valid & recall[e].line = x end;
end;

function broadcasting(x : Line) : boolean;
begin
  return broadcast.valid & broadcast.line = x;
end;

function free_recall() : 0..RECALL_ENTRIES;
begin
  for e : RecallIndex do
    if !recall[e].valid then
      return e;
    endif;
  end;
  return RECALL_ENTRIES;
end;

-- Victim choice: the lowest invalid way, else the pseudo-LRU way, else the
-- other way. A way whose line has an open broadcast is never taken.
function victim_way() : 0..WAYS;
begin
  for w : WayIndex do
    if !way[w].valid then
      return w;
    endif;
  end;
  if !broadcasting(way[replacement].line) then
    return replacement;
  endif;
  for w : WayIndex do
    if !broadcasting(way[w].line) then
      return w;
    endif;
  end;
  return WAYS;
end;

function victim_recalled(w : WayIndex) : boolean;
begin
  return way[w].valid & (way[w].owned | counter = COUNTER_MAX);
end;

function recorded(c : Core; x : Line) : boolean;
var
  w : 0..WAYS;
begin
  w := hit_way(x);
  if w = WAYS then
    return false;
  endif;
  if way[w].owned then
    return way[w].owner = c;
  endif;
  return way[w].sharers[c];
end;

-- ----------------------------------------------------------------------------
-- Lookup admission
-- ----------------------------------------------------------------------------

-- A lookup parks while its line has an open entry, or while it needs a
-- victim, a recall entry or a broadcast entry that is not free.
function must_park(c : Core; op : RequestOp; x : Line) : boolean;
var
  w : 0..WAYS;
begin
  if recalling(x) | broadcasting(x) then
    return true;
  endif;
  if op = EVICT_CLEAN | op = EVICT_DIRTY then
    return false;
  endif;
  w := hit_way(x);
  if w != WAYS then
    return FIX_FORWARD_ENTRY = 1
           & op = RD_SHARED
           & way[w].owned & way[w].owner != c
           & free_recall() = RECALL_ENTRIES;
  endif;
  w := victim_way();
  if w = WAYS then
    return true;
  endif;
  if victim_recalled(w) & free_recall() = RECALL_ENTRIES then
    return true;
  endif;
  return counter > 0 & broadcast.valid;
end;

function held_before(i : CoreCount; x : Line) : boolean;
begin
  for j : 0..CORES-1 do
    if j < i & transaction[held[j]].line = x then
      return true;
    endif;
  end;
  return false;
end;

-- Messages that a lookup of core c forms on the link of core k. The bank
-- forms nothing until every link has room, as its snoop credits require.
function outgoing(c : Core; op : RequestOp; x : Line; k : Core) : 0..3;
var
  w     : 0..WAYS;
  v     : 0..WAYS;
  total : 0..3;
begin
  w := hit_way(x);
  total := 0;
  if k = c then
    total := 1;
  endif;
  if op = EVICT_CLEAN | op = EVICT_DIRTY then
    return total;
  endif;
  if w != WAYS then
    if way[w].owned then
      if way[w].owner = k & k != c then
        total := total + 1;
      endif;
    elsif op = RD_UNIQUE & way[w].sharers[k] & k != c then
      total := total + 1;
    endif;
    return total;
  endif;
  v := victim_way();
  if v != WAYS then
    if victim_recalled(v) then
      if (way[v].owned & way[v].owner = k) | (!way[v].owned & way[v].sharers[k]) then
        total := total + 1;
      endif;
    endif;
  endif;
  if counter > 0 then
    total := total + 1;
  endif;
  return total;
end;

function links_ready(c : Core; op : RequestOp; x : Line) : boolean;
begin
  return forall k : Core do
    link[k].count + outgoing(c, op, x, k) <= LINK_DEPTH
  end;
end;

-- A request reaches the bank when it is sent. It parks at once or is
-- processed once every link has room for what it forms. Only
-- ACTIVE_REQUESTS cores have a request outstanding at a time.
function admitted(c : Core; op : RequestOp; x : Line) : boolean;
var
  active : CoreCount;
begin
  active := 0;
  for k : Core do
    if transaction[k].active then
      active := active + 1;
    endif;
  end;
  if active >= ACTIVE_REQUESTS then
    return false;
  endif;
  return must_park(c, op, x) | held_before(held_count, x) | links_ready(c, op, x);
end;

-- ----------------------------------------------------------------------------
-- Message formation
-- ----------------------------------------------------------------------------

procedure send_response(c : Core; op : ResponseOp; snoops : CoreCount; bcast : boolean);
var
  m : LinkMessage;
begin
  undefine m;
  m.kind := MSG_RESPONSE;
  m.response := op;
  m.snoops := snoops;
  m.bcast := bcast;
  assert link[c].count < LINK_DEPTH "response link overflow";
  link[c].messages[link[c].count] := m;
  link[c].count := link[c].count + 1;
end;

procedure send_snoop(k : Core; op : SnoopOp; x : Line; r : Core; e : RecallIndex);
var
  m : LinkMessage;
begin
  undefine m;
  m.kind := MSG_SNOOP;
  m.snoop := op;
  m.line := x;
  m.requester := r;
  m.early := false;
  if op = SNP_RECALL | (op = SNP_FWD_SHARED & FIX_FORWARD_ENTRY = 1) then
    m.entry := e;
  endif;
  assert link[k].count < LINK_DEPTH "snoop link overflow";
  link[k].messages[link[k].count] := m;
  link[k].count := link[k].count + 1;
end;

procedure touch(w : WayIndex);
begin
  if WAYS > 1 then
    replacement := (w + 1) % WAYS;
  endif;
end;

procedure clear_way(w : WayIndex);
begin
  undefine way[w];
  way[w].valid := false;
  touch(w);
end;

procedure record_shared(w : WayIndex; x : Line; c : Core);
begin
  undefine way[w];
  way[w].valid := true;
  way[w].line := x;
  way[w].owned := false;
  for k : Core do
    way[w].sharers[k] := (k = c);
  end;
  touch(w);
end;

procedure record_owned(w : WayIndex; x : Line; c : Core);
begin
  undefine way[w];
  way[w].valid := true;
  way[w].line := x;
  way[w].owned := true;
  way[w].owner := c;
  touch(w);
end;

-- ----------------------------------------------------------------------------
-- Lookup outcomes
-- ----------------------------------------------------------------------------

procedure install(c : Core);
var
  x         : Line;
  w         : 0..WAYS;
  e         : 0..RECALL_ENTRIES;
  targets   : CoreCount;
  seen      : Counter;
  response  : ResponseOp;
begin
  x := transaction[c].line;
  seen := counter;
  w := victim_way();
  assert w != WAYS "no victim way";

  if transaction[c].op = RD_UNIQUE then
    response := GRANT_UNIQUE;
  else
    response := GRANT_SHARED;
  endif;
  send_response(c, response, 0, seen > 0);

  -- victim
  if way[w].valid then
    if victim_recalled(w) then
      e := free_recall();
      assert e != RECALL_ENTRIES "no recall entry";
      targets := 0;
      for k : Core do
        if (way[w].owned & way[w].owner = k) | (!way[w].owned & way[w].sharers[k]) then
          send_snoop(k, SNP_RECALL, way[w].line, c, e);
          targets := targets + 1;
        endif;
      end;
      recall[e].valid := true;
      recall[e].line := way[w].line;
      if FIX_RECALL_COUNT = 1 then
        recall[e].pending := targets;
      else
        recall[e].pending := 1;
      endif;
    else
      counter := counter + 1;
    endif;
  endif;

  if transaction[c].op = RD_UNIQUE then
    record_owned(w, x, c);
  else
    record_shared(w, x, c);
  endif;

  -- broadcast fallback
  if seen > 0 then
    assert !broadcast.valid "broadcast entry busy";
    broadcast.valid := true;
    broadcast.line := x;
    broadcast.requester := c;
    broadcast.invalidate := (transaction[c].op = RD_UNIQUE);
    broadcast.replies := 0;
    broadcast.first_found := false;
    broadcast.complete := false;
    for k : Core do
      if transaction[c].op = RD_UNIQUE then
        send_snoop(k, SNP_BCAST_INV, x, c, 0);
      else
        send_snoop(k, SNP_BCAST_READ, x, c, 0);
      endif;
    end;
  endif;
end;

procedure lookup(c : Core);
var
  x : Line;
  w : 0..WAYS;
  n : CoreCount;
  o : Core;
  e : 0..RECALL_ENTRIES;
begin
  x := transaction[c].line;
  w := hit_way(x);

  switch transaction[c].op
  case RD_SHARED:
    if w = WAYS then
      install(c);
    elsif !way[w].owned then
      if !way[w].sharers[c] then
        way[w].sharers[c] := true;
        touch(w);
      endif;
      send_response(c, GRANT_SHARED, 0, false);
    elsif way[w].owner = c then
      send_response(c, GRANT_UNIQUE, 0, false);
    else
      o := way[w].owner;
      send_response(c, GRANT_SHARED, 1, false);
      if FIX_FORWARD_ENTRY = 1 then
        e := free_recall();
        assert e != RECALL_ENTRIES "no recall entry";
        recall[e].valid := true;
        recall[e].line := x;
        recall[e].pending := 1;
        send_snoop(o, SNP_FWD_SHARED, x, c, e);
      else
        send_snoop(o, SNP_FWD_SHARED, x, c, 0);
      endif;
      record_shared(w, x, c);
      way[w].sharers[o] := true;
    endif;

  case RD_UNIQUE:
    if w = WAYS then
      install(c);
    elsif !way[w].owned then
      n := 0;
      for k : Core do
        if way[w].sharers[k] & k != c then
          n := n + 1;
        endif;
      end;
      send_response(c, GRANT_UNIQUE, n, false);
      for k : Core do
        if way[w].sharers[k] & k != c then
          send_snoop(k, SNP_INV, x, c, 0);
        endif;
      end;
      record_owned(w, x, c);
    elsif way[w].owner = c then
      send_response(c, GRANT_UNIQUE, 0, false);
    else
      o := way[w].owner;
      send_response(c, GRANT_UNIQUE, 1, false);
      send_snoop(o, SNP_FWD_INV, x, c, 0);
      record_owned(w, x, c);
    endif;

  case EVICT_CLEAN:
    if w != WAYS then
      if way[w].owned & way[w].owner = c then
        clear_way(w);
      elsif !way[w].owned & way[w].sharers[c] then
        way[w].sharers[c] := false;
        if forall k : Core do !way[w].sharers[k] end then
          clear_way(w);
        else
          touch(w);
        endif;
      endif;
    endif;
    send_response(c, RSP_ACK, 0, false);

  case EVICT_DIRTY:
    if w != WAYS then
      if way[w].owned & way[w].owner = c then
        clear_way(w);
      endif;
    endif;
    send_response(c, RSP_ACK, 0, false);
  endswitch;
end;

procedure park(c : Core);
begin
  held[held_count] := c;
  held_count := held_count + 1;
end;

procedure unpark(i : CoreCount);
begin
  for j : 0..CORES-2 do
    if j >= i & j + 1 < held_count then
      held[j] := held[j + 1];
    endif;
  end;
  held_count := held_count - 1;
  undefine held[held_count];
end;

-- ----------------------------------------------------------------------------
-- Core side
-- ----------------------------------------------------------------------------

function waiting(c : Core; x : Line) : boolean;
begin
  return transaction[c].active & transaction[c].granted & transaction[c].line = x;
end;

procedure drop_copy(c : Core; x : Line);
begin
  cache[c][x] := CACHE_I;
  undefine copy[c][x];
end;

-- A unique read ends with the store that it was made for, or without one.
procedure complete(c : Core; store : boolean);
var
  x : Line;
begin
  if !(transaction[c].active & transaction[c].granted) then
    return;
  endif;
  if transaction[c].received != transaction[c].expected then
    return;
  endif;
  x := transaction[c].line;
  if transaction[c].op = RD_SHARED | transaction[c].op = RD_UNIQUE then
    if transaction[c].has_data then
      copy[c][x] := transaction[c].data;
    elsif cache[c][x] = CACHE_I then
      copy[c][x] := memory[x];
    endif;
    if transaction[c].dropped then
      drop_copy(c, x);
    elsif transaction[c].grant = GRANT_SHARED then
      cache[c][x] := CACHE_S;
    elsif transaction[c].has_data & transaction[c].dirty then
      cache[c][x] := CACHE_OD;
    else
      cache[c][x] := CACHE_OC;
    endif;
    if store & (cache[c][x] = CACHE_OC | cache[c][x] = CACHE_OD) then
      copy[c][x] := 1 - copy[c][x];
      latest[x] := copy[c][x];
      cache[c][x] := CACHE_OD;
    endif;
  endif;
  undefine transaction[c];
  transaction[c].active := false;
end;

procedure deliver_ack(r : Core);
begin
  assert delivery[r].acks < CORES + CORES "acknowledgement overflow";
  delivery[r].acks := delivery[r].acks + 1;
end;

procedure deliver_data(r : Core; value : Value; dirty : boolean);
begin
  if delivery[r].has_data | delivery[r].no_data then
    error "second data message to one requester";
  endif;
  delivery[r].has_data := true;
  delivery[r].data := value;
  delivery[r].dirty := dirty;
end;

procedure deliver_no_data(r : Core);
begin
  if delivery[r].has_data | delivery[r].no_data then
    error "second data message to one requester";
  endif;
  delivery[r].no_data := true;
end;

procedure remove_message(c : Core; i : LinkIndex);
begin
  for j : LinkIndex do
    if j >= i & j + 1 < link[c].count then
      link[c].messages[j] := link[c].messages[j + 1];
    endif;
  end;
  link[c].count := link[c].count - 1;
  undefine link[c].messages[link[c].count];
end;

-- A snoop reaches the core once every response formed before it has been
-- delivered. Snoops to one line are taken in order. A snoop formed after the
-- grant of a read waits for that read's data, but one formed before the grant
-- (stamp older than the grant) is answered at once from the current state,
-- because it refers to an earlier copy and its requester may be the one that
-- is to send the data.
function snoop_ready(c : Core; i : LinkIndex) : boolean;
var
  m : LinkMessage;
begin
  if i >= link[c].count then
    return false;
  endif;
  m := link[c].messages[i];
  if m.kind != MSG_SNOOP then
    return false;
  endif;
  for j : LinkIndex do
    if j < i then
      if link[c].messages[j].kind = MSG_RESPONSE & FIX_SNOOP_STAMP = 1 then
        return false;
      endif;
      if link[c].messages[j].kind = MSG_SNOOP & link[c].messages[j].line = m.line then
        return false;
      endif;
    endif;
  end;
  if m.snoop = SNP_INV then
    return true;
  endif;
  if (m.snoop = SNP_BCAST_READ | m.snoop = SNP_BCAST_INV) & m.requester = c then
    return true;
  endif;
  return (m.early & FIX_EARLY_SNOOP = 1) | !waiting(c, m.line);
end;

function response_ready(c : Core; i : LinkIndex) : boolean;
begin
  if i >= link[c].count then
    return false;
  endif;
  if link[c].messages[i].kind != MSG_RESPONSE then
    return false;
  endif;
  return forall j : LinkIndex do
    j >= i | link[c].messages[j].kind != MSG_RESPONSE
  end;
end;

-- The top counts every reply and passes the bank only the finds and one
-- completion, which never overtakes a find of its broadcast.
procedure take_broadcast_reply(c : Core; found : boolean);
begin
  if !broadcast.valid then
    error "broadcast reply names no open entry";
  endif;
  if found & (c != broadcast.requester | FIX_OWN_FIND = 0) then
    if find[c].pending then
      error "second find from one core";
    endif;
    find[c].pending := true;
    find[c].line := broadcast.line;
    find[c].invalidate := broadcast.invalidate;
    find[c].decrement := !broadcast.first_found;
    broadcast.first_found := true;
  endif;
  broadcast.replies := broadcast.replies + 1;
  if broadcast.replies = CORES then
    broadcast.complete := true;
  endif;
end;

procedure take_recall_reply(e : RecallIndex);
begin
  if !recall[e].valid then
    error "recall reply names no open entry";
  endif;
  recall[e].pending := recall[e].pending - 1;
  if recall[e].pending = 0 then
    undefine recall[e];
    recall[e].valid := false;
  endif;
end;

procedure take_snoop(c : Core; m : LinkMessage);
var
  x : Line;
  r : Core;
  s : CacheState;
begin
  x := m.line;
  r := m.requester;
  s := cache[c][x];

  switch m.snoop
  case SNP_FWD_SHARED:
    if s = CACHE_OC | s = CACHE_OD then
      if s = CACHE_OD then
        memory[x] := copy[c][x];
      endif;
      deliver_data(r, copy[c][x], false);
      cache[c][x] := CACHE_S;
    elsif s = CACHE_I then
      deliver_no_data(r);
    else
      error "forwarding snoop to a sharer";
    endif;
    if FIX_FORWARD_ENTRY = 1 then
      take_recall_reply(m.entry);
    endif;

  case SNP_FWD_INV:
    if s = CACHE_OC | s = CACHE_OD then
      deliver_data(r, copy[c][x], s = CACHE_OD);
      drop_copy(c, x);
    elsif s = CACHE_I then
      deliver_no_data(r);
    else
      error "forwarding snoop to a sharer";
    endif;

  -- An invalidation that overtakes the data of a granted read lets the
  -- data be used once and never installed.
  case SNP_INV:
    if s = CACHE_OC | s = CACHE_OD then
      error "invalidating snoop to an owner";
    endif;
    if waiting(c, x) & !m.early & FIX_FILL_INVALIDATE = 1 then
      if transaction[c].grant != GRANT_SHARED then
        error "invalidating snoop to a unique read";
      endif;
      transaction[c].dropped := true;
    endif;
    drop_copy(c, x);
    deliver_ack(r);

  case SNP_RECALL:
    if s = CACHE_OD then
      memory[x] := copy[c][x];
    endif;
    drop_copy(c, x);
    take_recall_reply(m.entry);

  case SNP_BCAST_READ, SNP_BCAST_INV:
    if r = c then
      take_broadcast_reply(c, s != CACHE_I);
    else
      if s = CACHE_OC | s = CACHE_OD then
        error "broadcast finds an owner";
      endif;
      take_broadcast_reply(c, s = CACHE_S);
      if m.snoop = SNP_BCAST_INV then
        drop_copy(c, x);
        if FIX_BCAST_INV_ACK = 1 then
          deliver_ack(r);
        endif;
      endif;
    endif;
  endswitch;
end;

procedure take_response(c : Core; m : LinkMessage; store : boolean);
begin
  if !transaction[c].active | transaction[c].granted then
    error "response without a request";
  endif;
  switch transaction[c].op
  case RD_SHARED, RD_UNIQUE:
    if m.response = RSP_ACK then
      error "eviction response to a read";
    endif;
    if transaction[c].op = RD_UNIQUE & m.response = GRANT_SHARED then
      error "shared grant to a unique read";
    endif;
    transaction[c].granted := true;
    transaction[c].grant := m.response;
    transaction[c].expected := m.snoops;
    if m.bcast & m.response = GRANT_UNIQUE & FIX_BCAST_INV_ACK = 1 then
      transaction[c].expected := CORES - 1;
    endif;
  case EVICT_CLEAN, EVICT_DIRTY:
    if m.response != RSP_ACK then
      error "grant to an eviction";
    endif;
    transaction[c].granted := true;
    transaction[c].expected := 0;
  endswitch;
  if transaction[c].received > transaction[c].expected then
    error "more replies than snoops";
  endif;
  complete(c, store);
end;

procedure send_request(c : Core; op : RequestOp; x : Line);
begin
  undefine transaction[c];
  transaction[c].active := true;
  transaction[c].op := op;
  transaction[c].line := x;
  transaction[c].granted := false;
  transaction[c].received := 0;
  transaction[c].has_data := false;
  transaction[c].dropped := false;
  if must_park(c, op, x) | held_before(held_count, x) then
    park(c);
  else
    lookup(c);
  endif;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate
begin
  for c : Core do
    for x : Line do
      cache[c][x] := CACHE_I;
      undefine copy[c][x];
    end;
    undefine transaction[c];
    transaction[c].active := false;
    undefine link[c];
    link[c].count := 0;
    undefine delivery[c];
    delivery[c].acks := 0;
    delivery[c].has_data := false;
    delivery[c].no_data := false;
    undefine find[c];
    find[c].pending := false;
  end;
  for x : Line do
    memory[x] := 0;
    latest[x] := 0;
  end;
  for w : WayIndex do
    undefine way[w];
    way[w].valid := false;
  end;
  replacement := 0;
  counter := 0;
  for e : RecallIndex do
    undefine recall[e];
    recall[e].valid := false;
  end;
  undefine broadcast;
  broadcast.valid := false;
  undefine held;
  held_count := 0;
end;

-- ----------------------------------------------------------------------------
-- Core rules
-- ----------------------------------------------------------------------------

ruleset c : Core; x : Line do

  rule "read shared"
    !transaction[c].active & cache[c][x] = CACHE_I
    & admitted(c, RD_SHARED, x)
  ==>
  begin
    send_request(c, RD_SHARED, x);
  end;

  rule "read unique"
    !transaction[c].active & (cache[c][x] = CACHE_I | cache[c][x] = CACHE_S)
    & admitted(c, RD_UNIQUE, x)
  ==>
  begin
    send_request(c, RD_UNIQUE, x);
  end;

  rule "evict clean"
    !transaction[c].active & (cache[c][x] = CACHE_S | cache[c][x] = CACHE_OC)
    & admitted(c, EVICT_CLEAN, x)
  ==>
  begin
    drop_copy(c, x);
    send_request(c, EVICT_CLEAN, x);
  end;

  rule "evict dirty"
    !transaction[c].active & cache[c][x] = CACHE_OD
    & admitted(c, EVICT_DIRTY, x)
  ==>
  begin
    memory[x] := copy[c][x];
    drop_copy(c, x);
    send_request(c, EVICT_DIRTY, x);
  end;

end;

ruleset c : Core; i : LinkIndex; store : boolean do

  rule "take response"
    response_ready(c, i)
    & (!store | transaction[c].op = RD_UNIQUE)
  ==>
  var
    m : LinkMessage;
  begin
    m := link[c].messages[i];
    for j : LinkIndex do
      if j < i then
        link[c].messages[j].early := true;
      endif;
    end;
    remove_message(c, i);
    take_response(c, m, store);
  end;

end;

ruleset c : Core; i : LinkIndex do

  rule "take snoop"
    snoop_ready(c, i)
  ==>
  var
    m : LinkMessage;
  begin
    m := link[c].messages[i];
    remove_message(c, i);
    take_snoop(c, m);
  end;

end;

ruleset c : Core; store : boolean do

  rule "take acknowledgement"
    delivery[c].acks > 0
    & (!store | transaction[c].op = RD_UNIQUE)
  ==>
  begin
    if !transaction[c].active then
      error "acknowledgement without a request";
    endif;
    delivery[c].acks := delivery[c].acks - 1;
    transaction[c].received := transaction[c].received + 1;
    if transaction[c].granted & transaction[c].received > transaction[c].expected then
      error "more replies than snoops";
    endif;
    complete(c, store);
  end;

  rule "take data"
    (delivery[c].has_data | delivery[c].no_data)
    & (!store | transaction[c].op = RD_UNIQUE)
  ==>
  begin
    if !transaction[c].active then
      error "data without a request";
    endif;
    if delivery[c].has_data then
      transaction[c].has_data := true;
      transaction[c].data := delivery[c].data;
      transaction[c].dirty := delivery[c].dirty;
    endif;
    undefine delivery[c].data;
    undefine delivery[c].dirty;
    delivery[c].has_data := false;
    delivery[c].no_data := false;
    transaction[c].received := transaction[c].received + 1;
    if transaction[c].granted & transaction[c].received > transaction[c].expected then
      error "more replies than snoops";
    endif;
    complete(c, store);
  end;

end;

-- ----------------------------------------------------------------------------
-- Bank rules
-- ----------------------------------------------------------------------------

ruleset c : Core do

  -- Each find is its own read-modify-write of the set. It adds the finding
  -- core only to a shared record, because a read broadcast installs one.
  rule "write find"
    find[c].pending
  ==>
  var
    w : 0..WAYS;
  begin
    w := hit_way(find[c].line);
    if w = WAYS & broadcasting(find[c].line) then
      error "find misses its line";
    endif;
    if w != WAYS & !find[c].invalidate then
      if !way[w].owned & !way[w].sharers[c] then
        way[w].sharers[c] := true;
        touch(w);
      endif;
    endif;
    if find[c].decrement & counter < COUNTER_MAX then
      if counter = 0 then
        error "region counter underflow";
      endif;
      counter := counter - 1;
    endif;
    undefine find[c];
    find[c].pending := false;
  end;

end;

ruleset i : 0..CORES-1 do

  rule "replay held lookup"
    i < held_count
    & !held_before(i, transaction[held[i]].line)
    & !must_park(held[i], transaction[held[i]].op, transaction[held[i]].line)
    & links_ready(held[i], transaction[held[i]].op, transaction[held[i]].line)
  ==>
  var
    c : Core;
  begin
    c := held[i];
    unpark(i);
    lookup(c);
  end;

end;

rule "retire broadcast"
  broadcast.valid & broadcast.complete
  & (FIX_RETIRE_AFTER_FINDS = 0
     | forall k : Core do !find[k].pending end)
==>
begin
  undefine broadcast;
  broadcast.valid := false;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "single owner"
  forall x : Line do
    forall c : Core do
      (cache[c][x] = CACHE_OC | cache[c][x] = CACHE_OD)
      ->
      forall k : Core do k = c | cache[k][x] = CACHE_I end
    end
  end;

invariant "copies hold the last written value"
  forall x : Line do
    forall c : Core do
      cache[c][x] != CACHE_I -> copy[c][x] = latest[x]
    end
  end;

invariant "clean copies match memory"
  forall x : Line do
    forall c : Core do
      (cache[c][x] = CACHE_S | cache[c][x] = CACHE_OC) -> memory[x] = latest[x]
    end
  end;

-- A holder that the record does not name must be covered by the region
-- counter, by an open broadcast of its line, or by a snoop on its way that
-- removes the copy.
invariant "every holder is tracked"
  forall x : Line do
    forall c : Core do
      cache[c][x] = CACHE_I
      | recorded(c, x)
      | counter > 0
      | broadcasting(x)
      | exists i : LinkIndex do
          i < link[c].count
          & link[c].messages[i].kind = MSG_SNOOP
          & link[c].messages[i].line = x
          & link[c].messages[i].snoop != SNP_FWD_SHARED
          & link[c].messages[i].snoop != SNP_BCAST_READ
        end
    end
  end;
