-- ----------------------------------------------------------------------
-- commit_pipe.m   Cycle model of the commit pipeline
-- ----------------------------------------------------------------------

-- ----------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------

const
  ENGINES    : 2;
  TABLE_SIZE : 4;
  CUT_DEPTH  : 5;
  TURN_SPACE : 4;
  STEPS      : 4;
  ROUND_TRIP : 7;
  IDS        : 5;

type
  engine_t  : 0..ENGINES-1;
  id_t      : 0..IDS-1;
  list_in_t : enum { NO_ENTRY, ENTRY, END_ENTRY, END_OVERFLOW };
  buffer_t  : enum { EMPTY, FILLING, COMPLETE };
  walk_t    : enum { IDLE, STEP, WALK, READ, END_ACCEPT, END_REFUSE };
  step_t    : enum { LISTED, UNLISTED, NO_CUT, UNKNOWN };
  command_t : enum { NO_COMMAND, ACCEPT, RERUN };
  listing_t : enum { QUIET, STREAMING, SENT };

  entry_r : record
    engine    : engine_t;
    id        : id_t;
    obj_first : boolean;
    refused   : boolean;
  end;

  state_r : record
    -- engines, seen from their ports
    slots      : array [engine_t] of 0..2;
    slot_id    : array [engine_t] of array [0..1] of id_t;
    listing    : array [engine_t] of listing_t;
    credit     : array [engine_t] of boolean;
    list_out   : array [engine_t] of list_in_t;
    release    : array [engine_t] of boolean;
    engine_cmd : array [engine_t] of command_t;
    engine_id  : array [engine_t] of id_t;
    engine_free : array [engine_t] of boolean;

    -- dispatch
    release_stage : array [engine_t] of boolean;
    held       : array [engine_t] of 0..2;
    next_id    : id_t;

    -- commit inputs and list buffers
    list_in    : array [engine_t] of list_in_t;
    buffer     : array [engine_t] of buffer_t;
    overflow   : array [engine_t] of boolean;

    -- segment table
    table      : array [0..TABLE_SIZE-1] of entry_r;
    count      : 0..TABLE_SIZE;

    -- walk
    walk       : walk_t;
    select     : engine_t;
    steps      : 0..STEPS;
    decision   : command_t;
    age        : 0..ROUND_TRIP+1;
    waiting    : engine_t;

    -- cmt_ output flops
    cmt_cmd    : array [engine_t] of command_t;
    cmt_id     : array [engine_t] of id_t;
    cmt_free   : array [engine_t] of boolean;

    -- cut FIFO input stage and FIFO, counted in entries, and the id of
    -- the last end entry
    stage      : boolean;
    cuts       : 0..CUT_DEPTH;
    ended      : id_t;
  end;

var
  s : state_r;

-- ----------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------

function id_live(o : state_r; i : id_t) : boolean;
begin
  for k : 0..TABLE_SIZE-1 do
    if k < o.count & o.table[k].id = i then
      return true;
    end;
  end;
  for e : engine_t do
    for k : 0..1 do
      if k < o.slots[e] & o.slot_id[e][k] = i then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Entries enter the FIFO through a register stage, and the space of
-- the FIFO counts the entry in that stage.
function space(o : state_r) : 0..CUT_DEPTH;
begin
  return CUT_DEPTH - o.cuts - (o.stage ? 1 : 0);
end;

-- every entry belongs to the segment after the one that ended last
procedure push_cut(var n : state_r; o : state_r; i : id_t; ends : boolean);
begin
  if space(o) = 0 then
    error "cut push with no space";
  end;
  if i != (n.ended + 1) % IDS then
    error "cut entry out of segment order";
  end;
  n.stage := true;
  if ends then
    n.ended := i;
  end;
end;

-- engine side of one list action, false when the engine can not take it
function list_allowed(o : state_r; e : engine_t; action : 0..2) : boolean;
begin
  switch action
  case 0:
    return o.listing[e] = QUIET & o.slots[e] > 0 & o.credit[e];
  else
    return o.listing[e] = STREAMING;
  end;
end;

-- Ids are renumbered from the segment after the last one that ended, so
-- states that differ only in that offset are stored once.
procedure rebase(var n : state_r);
var base : id_t;
begin
  base := (n.ended + 1) % IDS;
  for e : engine_t do
    for k : 0..1 do
      if k < n.slots[e] then
        n.slot_id[e][k] := (n.slot_id[e][k] + IDS - base) % IDS;
      end;
    end;
    if n.engine_cmd[e] != NO_COMMAND then
      n.engine_id[e] := (n.engine_id[e] + IDS - base) % IDS;
    end;
    if n.cmt_cmd[e] != NO_COMMAND then
      n.cmt_id[e] := (n.cmt_id[e] + IDS - base) % IDS;
    end;
  end;
  for k : 0..TABLE_SIZE-1 do
    if k < n.count then
      n.table[k].id := (n.table[k].id + IDS - base) % IDS;
    end;
  end;
  n.next_id := (n.next_id + IDS - base) % IDS;
  n.ended := IDS - 1;
end;

-- ----------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------

startstate
begin
  undefine s;
  for e : engine_t do
    s.slots[e] := 0;
    s.listing[e] := QUIET;
    s.credit[e] := true;
    s.list_out[e] := NO_ENTRY;
    s.release[e] := false;
    s.engine_cmd[e] := NO_COMMAND;
    s.engine_free[e] := false;
    s.release_stage[e] := false;
    s.held[e] := 0;
    s.list_in[e] := NO_ENTRY;
    s.buffer[e] := EMPTY;
    s.cmt_cmd[e] := NO_COMMAND;
    s.cmt_free[e] := false;
  end;
  s.next_id := 0;
  s.count := 0;
  s.walk := IDLE;
  s.steps := 0;
  s.decision := NO_COMMAND;
  s.age := 0;
  s.stage := false;
  s.cuts := 0;
  s.ended := IDS - 1;
end;

-- ----------------------------------------------------------------------
-- One core clock cycle
-- ----------------------------------------------------------------------

-- push: 0 none, else engine (push-1)%ENGINES, object start (push-1)/ENGINES
-- event: 0 none, else engine (event-1)%ENGINES and list action
--   (event-1)/ENGINES: first entry, end entry, end entry with overflow
-- ready: cut_ready from the emit unit
-- step: result of the walk step. LISTED and UNLISTED find a true cut
--   that is or is not a listed cut (in the read-out, a listed cut is
--   left to read), NO_CUT finds none in the rest of the segment, and
--   UNKNOWN needs hits past the end of an overflowed list. Results that
--   a walk state can not give, and cut_ready on an empty FIFO, are left
--   out because they change nothing.

ruleset push : 0..2*ENGINES; event : 0..3*ENGINES; ready : boolean; step : step_t do
  rule "clock"
    (step = LISTED | s.walk = STEP | (s.walk = WALK & step != UNKNOWN)
     | (s.walk = READ & step = NO_CUT))
    & (!ready | s.cuts > 0)
    & (event = 0 | list_allowed(s, (event-1)%ENGINES, (event-1)/ENGINES))
    & (push = 0 | (s.count < TABLE_SIZE & s.held[(push-1)%ENGINES] < 2
                   & !id_live(s, s.next_id)))
  ==>
  var o : state_r;
  var n : state_r;
  var e : engine_t;
  var head : entry_r;
  begin
    o := s;
    n := s;

    -- ------------------------------------------------------------------
    -- Engines
    -- ------------------------------------------------------------------

    for k : engine_t do
      n.engine_cmd[k] := o.cmt_cmd[k];
      if o.cmt_cmd[k] != NO_COMMAND then
        n.engine_id[k] := o.cmt_id[k];
      else
        undefine n.engine_id[k];
      end;
      n.engine_free[k] := o.cmt_free[k];
      n.release[k] := false;
      n.list_out[k] := NO_ENTRY;

      switch o.engine_cmd[k]
      case ACCEPT:
        if o.slots[k] = 0 | o.listing[k] != SENT | o.slot_id[k][0] != o.engine_id[k] then
          error "cmt_accept for a segment the engine has not listed";
        end;
        if o.slots[k] = 2 then
          n.slot_id[k][0] := o.slot_id[k][1];
        else
          undefine n.slot_id[k][0];
        end;
        undefine n.slot_id[k][1];
        n.slots[k] := o.slots[k] - 1;
        n.listing[k] := QUIET;
        n.release[k] := true;
      case RERUN:
        if o.slots[k] = 0 | o.listing[k] != SENT | o.slot_id[k][0] != o.engine_id[k] then
          error "cmt_rerun for a segment the engine has not listed";
        end;
        n.listing[k] := QUIET;
      else
      end;

      if o.engine_free[k] then
        if o.credit[k] then
          error "cmt_free while the credit is held";
        end;
        n.credit[k] := true;
      end;
    end;

    if event > 0 then
      e := (event-1)%ENGINES;
      switch (event-1)/ENGINES
      case 0:
        n.listing[e] := STREAMING;
        n.credit[e] := false;
        n.list_out[e] := ENTRY;
      case 1:
        n.listing[e] := SENT;
        n.list_out[e] := END_ENTRY;
      else
        n.listing[e] := SENT;
        n.list_out[e] := END_OVERFLOW;
      end;
    end;

    -- ------------------------------------------------------------------
    -- Dispatch
    -- ------------------------------------------------------------------

    for k : engine_t do
      n.release_stage[k] := o.release[k];
      if o.release_stage[k] then
        n.held[k] := n.held[k] - 1;
      end;
    end;

    -- ------------------------------------------------------------------
    -- Commit: list inputs and buffers
    -- ------------------------------------------------------------------

    for k : engine_t do
      n.list_in[k] := o.list_out[k];
      switch o.list_in[k]
      case ENTRY:
        if o.buffer[k] != EMPTY & o.buffer[k] != FILLING then
          error "list entry into a busy list buffer";
        end;
        n.buffer[k] := FILLING;
      case END_ENTRY, END_OVERFLOW:
        if o.buffer[k] != FILLING then
          error "end entry without a list";
        end;
        n.buffer[k] := COMPLETE;
        n.overflow[k] := (o.list_in[k] = END_OVERFLOW);
      else
      end;
    end;

    -- ------------------------------------------------------------------
    -- Commit: decision flops
    -- ------------------------------------------------------------------

    for k : engine_t do
      n.cmt_cmd[k] := NO_COMMAND;
      undefine n.cmt_id[k];
      n.cmt_free[k] := false;
    end;
    if o.decision != NO_COMMAND then
      n.cmt_cmd[o.select] := o.decision;
      n.cmt_id[o.select] := o.table[0].id;
      n.decision := NO_COMMAND;
    end;

    -- turn age, counted until the engine's input flop holds the decision
    if o.age > 0 then
      if o.engine_cmd[o.waiting] != NO_COMMAND then
        n.age := 0;
        undefine n.waiting;
      else
        n.age := o.age + 1;
      end;
    end;

    -- ------------------------------------------------------------------
    -- Commit: walk
    -- ------------------------------------------------------------------

    if o.count > 0 then
      head := o.table[0];
    end;

    -- the turn edge copies the list into the walk and starts it
    n.stage := false;
    switch o.walk
    case IDLE:
      if o.count > 0 & o.buffer[head.engine] = COMPLETE
         & space(o) >= TURN_SPACE then
        n.select := head.engine;
        n.waiting := head.engine;
        n.age := 1;
        if head.obj_first | head.refused then
          n.decision := ACCEPT;
          n.walk := READ;
        elsif !o.overflow[head.engine] then
          n.decision := ACCEPT;
          n.walk := WALK;
        else
          n.walk := STEP;
          n.steps := 0;
        end;
      end;

    -- A decision step never waits on the cut FIFO, because the turn
    -- waited for space for all four.
    case STEP:
      if space(o) = 0 then
        error "cut FIFO full during a decision walk";
      end;
      switch step
      case UNKNOWN:
        n.decision := RERUN;
        n.walk := END_REFUSE;
      case NO_CUT:
        n.decision := ACCEPT;
        n.walk := END_ACCEPT;
      else
        push_cut(n, o, head.id, false);
        n.steps := o.steps + 1;
        if step = LISTED then
          n.decision := ACCEPT;
          n.walk := READ;
        elsif o.steps + 1 = STEPS then
          n.decision := RERUN;
          n.walk := END_REFUSE;
        end;
      end;

    case WALK:
      if step = NO_CUT then
        n.walk := END_ACCEPT;
      elsif space(o) > 0 then
        push_cut(n, o, head.id, false);
        if step = LISTED then
          n.walk := READ;
        end;
      end;

    case READ:
      if step = NO_CUT then
        n.walk := END_ACCEPT;
      elsif space(o) > 0 then
        push_cut(n, o, head.id, false);
      end;

    case END_ACCEPT:
      if space(o) > 0 then
        push_cut(n, o, head.id, true);
        n.cmt_free[o.select] := true;
        n.buffer[o.select] := EMPTY;
        undefine n.overflow[o.select];
        for k : 0..TABLE_SIZE-2 do
          n.table[k] := o.table[k+1];
        end;
        undefine n.table[TABLE_SIZE-1];
        n.count := o.count - 1;
        n.walk := IDLE;
        n.steps := 0;
        undefine n.select;
      end;

    case END_REFUSE:
      n.cmt_free[o.select] := true;
      n.buffer[o.select] := EMPTY;
      undefine n.overflow[o.select];
      n.table[0].refused := true;
      n.walk := IDLE;
      n.steps := 0;
      undefine n.select;
    end;

    -- ------------------------------------------------------------------
    -- Commit: table push from the dispatch
    -- ------------------------------------------------------------------

    if push > 0 then
      e := (push-1)%ENGINES;
      if n.count = TABLE_SIZE then
        error "table push while tab_full";
      end;
      n.table[n.count].engine := e;
      n.table[n.count].id := o.next_id;
      n.table[n.count].obj_first := ((push-1)/ENGINES = 1);
      n.table[n.count].refused := false;
      n.count := n.count + 1;
      n.held[e] := n.held[e] + 1;
      n.next_id := (o.next_id + 1) % IDS;

      if n.slots[e] = 2 then
        error "segment for an engine with no free slot";
      end;
      n.slot_id[e][n.slots[e]] := o.next_id;
      n.slots[e] := n.slots[e] + 1;
    end;

    -- ------------------------------------------------------------------
    -- Emit
    -- ------------------------------------------------------------------

    -- the stage enters the FIFO, and the FIFO pops on cut_ready
    if o.stage & o.cuts = CUT_DEPTH then
      error "cut FIFO overrun";
    end;
    n.cuts := o.cuts + (o.stage ? 1 : 0) - (ready & o.cuts > 0 ? 1 : 0);

    rebase(n);
    s := n;
  end;
end;

-- ----------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------

invariant "decision in the engine within seven cycles of the turn"
  s.age <= ROUND_TRIP;

invariant "one list credit per engine"
  forall e : engine_t do
    (s.credit[e] ? 1 : 0)
    + ((s.buffer[e] != EMPTY | s.list_in[e] != NO_ENTRY | s.list_out[e] != NO_ENTRY
        | s.listing[e] != QUIET) & !s.credit[e] & !s.cmt_free[e] & !s.engine_free[e] ? 1 : 0)
    + (s.cmt_free[e] ? 1 : 0) + (s.engine_free[e] ? 1 : 0)
    <= 1
  end;

liveness "the walk returns to idle"
  s.walk = IDLE;

cover "decision reaches the engine at the seventh cycle"
  s.age = ROUND_TRIP & s.engine_cmd[s.waiting] != NO_COMMAND;

cover "table full"
  s.count = TABLE_SIZE;

cover "cut FIFO full while a walk waits"
  s.cuts = CUT_DEPTH & (s.walk = WALK | s.walk = READ | s.walk = END_ACCEPT);

cover "decision step refuses before the fourth step"
  s.walk = END_REFUSE & s.steps < STEPS;

cover "decision walk accepted with no further cut"
  s.walk = END_ACCEPT & s.steps = 0 & s.decision = ACCEPT;

cover "refusal"
  s.walk = END_REFUSE;
