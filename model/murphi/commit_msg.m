-- ----------------------------------------------------------------------
-- commit_msg.m   Message model of dispatch, engines and commit
-- ----------------------------------------------------------------------

-- ----------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------

const
  ENGINES    : 2;
  RING_BEATS : 3;
  TABLE_SIZE : 4;
  CUT_SEGS   : 2;
  IDS        : 4;

type
  engine_t : 0..ENGINES-1;
  slot_t   : 0..1;
  id_t     : 0..IDS-1;
  beats_t  : 0..2;
  message_t : enum { ACCEPT, REFUSE, FREE };
  phase_t  : enum { IDLE, WALK_ACCEPTED, WALK_REFUSED };

  slot_r : record
    used    : boolean;
    id      : id_t;
    written : beats_t;
    closed  : boolean;
    hashed  : beats_t;
    listed  : boolean;
    rerun   : boolean;
  end;

  engine_r : record
    slot   : array [slot_t] of slot_r;
    older  : slot_t;
    credit : boolean;
  end;

  command_r : record
    kind : message_t;
    id   : id_t;
  end;

  list_r : record
    full  : boolean;
    id    : id_t;
    rerun : boolean;
  end;

  entry_r : record
    engine    : engine_t;
    id        : id_t;
    obj_first : boolean;
    refused   : boolean;
  end;

  beat_r : record
    id   : id_t;
    last : boolean;
  end;

-- ----------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------

var
  engine      : array [engine_t] of engine_r;

  -- commit to engine, cmt_ flops
  command     : array [engine_t] of array [0..1] of command_r;
  commands    : array [engine_t] of 0..2;

  -- engine to dispatch, seg_release
  releases    : array [engine_t] of 0..2;

  -- dispatch
  busy        : boolean;
  cur_engine  : engine_t;
  cur_id      : id_t;
  cur_left    : 0..1;
  next_id     : id_t;
  rotation    : engine_t;
  held        : array [engine_t] of 0..2;

  -- ring and emit
  ring        : array [0..RING_BEATS-1] of beat_r;
  ring_count  : 0..RING_BEATS;
  emit_next   : id_t;

  -- commit
  list        : array [engine_t] of list_r;
  table       : array [0..TABLE_SIZE-1] of entry_r;
  table_count : 0..TABLE_SIZE;
  phase       : phase_t;
  cut         : array [0..CUT_SEGS-1] of id_t;
  cut_count   : 0..CUT_SEGS;
  head_cut    : boolean;

-- ----------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------

function work(e : engine_t) : 0..4;
var total : 0..4;
begin
  total := 0;
  for s : slot_t do
    if engine[e].slot[s].used then
      total := total + engine[e].slot[s].written - engine[e].slot[s].hashed;
    end;
  end;
  return total;
end;

-- least work among engines with a free slot, ties to the first at or
-- after the rotation pointer
function choose() : engine_t;
var best : engine_t;
var found : boolean;
var e : engine_t;
begin
  found := false;
  best := rotation;
  for k : engine_t do
    e := (rotation + k) % ENGINES;
    if held[e] < 2 then
      if !found | work(e) < work(best) then
        best := e;
        found := true;
      end;
    end;
  end;
  return best;
end;

-- Segment ids are counted modulo IDS. The dispatch waits while the next
-- id is still live. Only an engine that leaves a cmt_ message untaken
-- for several segments makes this wait, and a cmt_ message reaches its
-- engine in one cycle.
function id_live(i : id_t) : boolean;
begin
  for e : engine_t do
    for s : slot_t do
      if engine[e].slot[s].used & engine[e].slot[s].id = i then
        return true;
      end;
    end;
  end;
  for k : 0..RING_BEATS-1 do
    if k < ring_count & ring[k].id = i then
      return true;
    end;
  end;
  for k : 0..TABLE_SIZE-1 do
    if k < table_count & table[k].id = i then
      return true;
    end;
  end;
  return false;
end;

function can_dispatch() : boolean;
begin
  if id_live(next_id) then
    return false;
  end;
  for e : engine_t do
    if held[e] < 2 then
      return true;
    end;
  end;
  return false;
end;

procedure clear_slot(e : engine_t; s : slot_t);
begin
  undefine engine[e].slot[s];
  engine[e].slot[s].used := false;
end;

procedure clear_list(e : engine_t);
begin
  undefine list[e];
  list[e].full := false;
end;

procedure send(e : engine_t; k : message_t; i : id_t);
begin
  if commands[e] = 2 then
    error "cmt_ message while two are pending";
  end;
  command[e][commands[e]].kind := k;
  command[e][commands[e]].id := i;
  commands[e] := commands[e] + 1;
end;

procedure ring_push(i : id_t; l : boolean);
begin
  ring[ring_count].id := i;
  ring[ring_count].last := l;
  ring_count := ring_count + 1;
end;

function complete(e : engine_t; s : slot_t) : boolean;
begin
  return engine[e].slot[s].used & engine[e].slot[s].closed
         & engine[e].slot[s].hashed = engine[e].slot[s].written;
end;

-- slot whose next beat can be hashed, 2 for none
function hash_slot(e : engine_t) : 0..2;
var o : slot_t;
var y : slot_t;
begin
  o := engine[e].older;
  y := 1 - o;
  if engine[e].slot[o].used & !complete(e, o) & !engine[e].slot[o].listed then
    if engine[e].slot[o].hashed < engine[e].slot[o].written then
      return o;
    end;
    return 2;
  end;
  if engine[e].slot[y].used & !complete(e, y) then
    if engine[e].slot[y].hashed < engine[e].slot[y].written then
      return y;
    end;
  end;
  return 2;
end;

-- Ids are renumbered from the oldest segment in flight whenever a
-- segment leaves, so states that differ only in that offset are stored
-- once. Every id in flight lies at or after emit_next, which stays 0.
procedure rebase();
begin
  for e : engine_t do
    for s : slot_t do
      if engine[e].slot[s].used then
        engine[e].slot[s].id := (engine[e].slot[s].id + IDS - 1) % IDS;
      end;
    end;
    for k : 0..1 do
      if k < commands[e] then
        command[e][k].id := (command[e][k].id + IDS - 1) % IDS;
      end;
    end;
    if list[e].full then
      list[e].id := (list[e].id + IDS - 1) % IDS;
    end;
  end;
  for k : 0..TABLE_SIZE-1 do
    if k < table_count then
      table[k].id := (table[k].id + IDS - 1) % IDS;
    end;
  end;
  for k : 0..RING_BEATS-1 do
    if k < ring_count then
      ring[k].id := (ring[k].id + IDS - 1) % IDS;
    end;
  end;
  for k : 0..CUT_SEGS-1 do
    if k < cut_count then
      cut[k] := (cut[k] + IDS - 1) % IDS;
    end;
  end;
  if busy then
    cur_id := (cur_id + IDS - 1) % IDS;
  end;
  next_id := (next_id + IDS - 1) % IDS;
end;

-- ----------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------

startstate
begin
  for e : engine_t do
    for s : slot_t do
      clear_slot(e, s);
    end;
    engine[e].older := 0;
    engine[e].credit := true;
    undefine command[e];
    commands[e] := 0;
    releases[e] := 0;
    held[e] := 0;
    clear_list(e);
  end;
  busy := false;
  undefine cur_engine;
  undefine cur_id;
  undefine cur_left;
  next_id := 0;
  rotation := 0;
  undefine ring;
  ring_count := 0;
  emit_next := 0;
  undefine table;
  table_count := 0;
  phase := IDLE;
  undefine cut;
  cut_count := 0;
  head_cut := false;
end;

-- ----------------------------------------------------------------------
-- Dispatch
-- ----------------------------------------------------------------------

ruleset beats : 1..2; obj_first : boolean do
  rule "dispatch first beat"
    !busy & table_count < TABLE_SIZE & ring_count < RING_BEATS & can_dispatch()
  ==>
  var e : engine_t;
  var s : slot_t;
  begin
    e := choose();

    -- engine side: the beat needs a free slot
    if engine[e].slot[0].used & engine[e].slot[1].used then
      error "first beat to an engine with no free slot";
    end;
    if engine[e].slot[0].used then
      s := 1;
    elsif engine[e].slot[1].used then
      s := 0;
    else
      s := engine[e].older;
    end;
    if !engine[e].slot[0].used & !engine[e].slot[1].used then
      engine[e].older := s;
    end;
    engine[e].slot[s].used := true;
    engine[e].slot[s].id := next_id;
    engine[e].slot[s].written := 1;
    engine[e].slot[s].closed := (beats = 1);
    engine[e].slot[s].hashed := 0;
    engine[e].slot[s].listed := false;
    engine[e].slot[s].rerun := false;

    table[table_count].engine := e;
    table[table_count].id := next_id;
    table[table_count].obj_first := obj_first;
    table[table_count].refused := false;
    table_count := table_count + 1;

    ring_push(next_id, beats = 1);
    held[e] := held[e] + 1;
    rotation := (e + 1) % ENGINES;

    if beats = 2 then
      busy := true;
      cur_engine := e;
      cur_id := next_id;
      cur_left := 1;
    end;
    next_id := (next_id + 1) % IDS;
  end;
end;

rule "dispatch last beat"
  busy & ring_count < RING_BEATS
==>
var found : boolean;
begin
  found := false;
  for s : slot_t do
    if engine[cur_engine].slot[s].used & engine[cur_engine].slot[s].id = cur_id
       & !engine[cur_engine].slot[s].closed then
      engine[cur_engine].slot[s].written := 2;
      engine[cur_engine].slot[s].closed := true;
      found := true;
    end;
  end;
  if !found then
    error "data beat for a slot the engine does not fill";
  end;
  ring_push(cur_id, true);
  busy := false;
  undefine cur_engine;
  undefine cur_id;
  undefine cur_left;
end;

ruleset e : engine_t do
  rule "dispatch takes release"
    releases[e] > 0
  ==>
  begin
    if held[e] = 0 then
      error "seg_release for an engine with no slot held";
    end;
    held[e] := held[e] - 1;
    releases[e] := releases[e] - 1;
  end;
end;

-- ----------------------------------------------------------------------
-- Engine
-- ----------------------------------------------------------------------

ruleset e : engine_t do

  -- the older slot is hashed first, the younger only once the older is
  -- hashed to its end
  rule "engine hashes a beat"
    hash_slot(e) < 2
  ==>
  var s : slot_t;
  begin
    s := hash_slot(e);
    engine[e].slot[s].hashed := engine[e].slot[s].hashed + 1;
  end;

  rule "engine sends list"
    engine[e].credit & complete(e, engine[e].older)
    & !engine[e].slot[engine[e].older].listed
  ==>
  var o : slot_t;
  begin
    o := engine[e].older;
    if list[e].full then
      error "list into a busy list buffer";
    end;
    list[e].full := true;
    list[e].id := engine[e].slot[o].id;
    list[e].rerun := engine[e].slot[o].rerun;
    engine[e].slot[o].listed := true;
    engine[e].credit := false;
  end;

  rule "engine takes command"
    commands[e] > 0
  ==>
  var o : slot_t;
  var y : slot_t;
  var m : command_r;
  begin
    m := command[e][0];
    command[e][0] := command[e][1];
    undefine command[e][1];
    commands[e] := commands[e] - 1;
    o := engine[e].older;
    y := 1 - o;

    switch m.kind
    case ACCEPT:
      if !engine[e].slot[o].used | !engine[e].slot[o].listed then
        error "cmt_accept with no list outstanding";
      end;
      if engine[e].slot[o].id != m.id then
        error "cmt_accept for a segment the slot does not hold";
      end;
      clear_slot(e, o);
      if engine[e].slot[y].used then
        engine[e].older := y;
      end;
      if releases[e] = 2 then
        error "seg_release overrun";
      end;
      releases[e] := releases[e] + 1;

    case REFUSE:
      if !engine[e].slot[o].used | !engine[e].slot[o].listed then
        error "cmt_rerun with no list outstanding";
      end;
      if engine[e].slot[o].id != m.id then
        error "cmt_rerun for a segment the slot does not hold";
      end;
      engine[e].slot[o].hashed := 0;
      engine[e].slot[o].listed := false;
      engine[e].slot[o].rerun := true;
      -- pre-emption of the younger slot
      if engine[e].slot[y].used then
        engine[e].slot[y].hashed := 0;
      end;

    case FREE:
      if engine[e].credit then
        error "cmt_free while the credit is held";
      end;
      engine[e].credit := true;
    end;
  end;
end;

-- ----------------------------------------------------------------------
-- Commit
-- ----------------------------------------------------------------------

ruleset refuse : boolean do
  rule "commit decides at the turn"
    phase = IDLE & table_count > 0 & list[table[0].engine].full
  ==>
  var e : engine_t;
  begin
    e := table[0].engine;
    if list[e].id != table[0].id then
      error "list of another segment at the turn";
    end;
    if table[0].refused & !list[e].rerun then
      error "first list again after a refusal";
    end;

    if refuse & !table[0].obj_first & !list[e].rerun then
      send(e, REFUSE, table[0].id);
      table[0].refused := true;
      phase := WALK_REFUSED;
    else
      send(e, ACCEPT, table[0].id);
      phase := WALK_ACCEPTED;
    end;
  end;
end;

rule "commit ends accepted walk"
  phase = WALK_ACCEPTED & cut_count < CUT_SEGS
==>
var e : engine_t;
begin
  e := table[0].engine;
  cut[cut_count] := table[0].id;
  cut_count := cut_count + 1;
  clear_list(e);
  send(e, FREE, table[0].id);
  for i : 0..TABLE_SIZE-2 do
    table[i] := table[i+1];
  end;
  undefine table[TABLE_SIZE-1];
  table_count := table_count - 1;
  phase := IDLE;
  head_cut := false;
end;

-- A walk, refused or accepted, may push true cuts ahead of its end
-- entry. The emit unit needs only the first of them.
rule "commit pushes a walked cut"
  phase != IDLE & !head_cut
==>
begin
  head_cut := true;
end;

rule "commit ends refused walk"
  phase = WALK_REFUSED
==>
var e : engine_t;
begin
  e := table[0].engine;
  clear_list(e);
  send(e, FREE, table[0].id);
  phase := IDLE;
end;

-- ----------------------------------------------------------------------
-- Emit
-- ----------------------------------------------------------------------

rule "emit sends a beat"
  ring_count > 0 & cut_count > 0
==>
var i : 0..CUT_SEGS;
var last : boolean;
begin
  last := ring[0].last;
  if cut[0] != ring[0].id then
    error "cut entries of another segment at the ring head";
  end;
  if ring[0].id != emit_next then
    error "segment emitted out of order";
  end;
  if ring[0].last then
    i := 0;
    while i + 1 < cut_count do
      cut[i] := cut[i+1];
      i := i + 1;
    end;
    undefine cut[cut_count-1];
    cut_count := cut_count - 1;
  end;
  for i : 0..RING_BEATS-2 do
    ring[i] := ring[i+1];
  end;
  undefine ring[RING_BEATS-1];
  ring_count := ring_count - 1;
  if last then
    rebase();
  end;
end;

-- A cut of the head segment that is not its end entry releases every
-- beat of the segment but its last. The segment is then the table head,
-- because every older segment has left the ring.
rule "emit sends a beat ahead of the end entry"
  ring_count > 0 & !ring[0].last & head_cut & cut_count = 0
  & table_count > 0 & table[0].id = ring[0].id
==>
begin
  if ring[0].id != emit_next then
    error "segment emitted out of order";
  end;
  for i : 0..RING_BEATS-2 do
    ring[i] := ring[i+1];
  end;
  undefine ring[RING_BEATS-1];
  ring_count := ring_count - 1;
end;

-- ----------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------

invariant "one owner per segment"
  forall e1 : engine_t do forall s1 : slot_t do
    forall e2 : engine_t do forall s2 : slot_t do
      (engine[e1].slot[s1].used & engine[e2].slot[s2].used
       & engine[e1].slot[s1].id = engine[e2].slot[s2].id)
      -> (e1 = e2 & s1 = s2)
    end end
  end end;

invariant "slots held match the dispatch count"
  forall e : engine_t do
    (engine[e].slot[0].used ? 1 : 0) + (engine[e].slot[1].used ? 1 : 0)
      + releases[e] = held[e]
  end;

invariant "undecided table head owned by its engine"
  (table_count > 0 & phase != WALK_ACCEPTED) ->
    exists s : slot_t do
      engine[table[0].engine].slot[s].used
      & engine[table[0].engine].slot[s].id = table[0].id
    end;

invariant "one list credit per engine"
  forall e : engine_t do
    (engine[e].credit ? 1 : 0) + (list[e].full ? 1 : 0)
      + (exists k : 0..1 do k < commands[e] & command[e][k].kind = FREE end ? 1 : 0)
      = 1
  end;

liveness "every segment in flight can leave"
  table_count = 0 & ring_count = 0 & !busy;

cover "younger slot filled behind an undecided older one"
  exists e : engine_t do
    engine[e].slot[engine[e].older].used
    & engine[e].slot[engine[e].older].listed
    & engine[e].slot[1 - engine[e].older].used
    & engine[e].slot[1 - engine[e].older].closed
  end;

cover "refusal while the younger slot waits on a full ring"
  ring_count = RING_BEATS & busy
  & exists e : engine_t do
      e = cur_engine & engine[e].slot[engine[e].older].used
      & engine[e].slot[engine[e].older].rerun
      & engine[e].slot[1 - engine[e].older].used
    end;
