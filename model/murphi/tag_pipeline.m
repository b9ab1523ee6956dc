-- The tag engine pipeline, cycle by cycle, against the sequential rules with the realign.
-- One group with three flows: flow 0 is bonded (set W) over channels 0 and 1, flows 1 and 2
-- may use channel 0 only (set N0). The bonded flow has the lowest number, so that a tie of
-- the two roots is decided by the set and not by the flow number. Tags wrap at 32 and are
-- ordered by signed difference. An op presents its RAM addresses on entry, gets the data one
-- cycle later, registers its result the cycle after and writes it back on the next edge, so
-- the three ops ahead of it can still change what it read. A tree update lands one cycle
-- after the write-back.

const
  MODULUS       : 32;
  HALF          : 16;
  MAX_INCREMENT : 4;
  LAG_LIMIT     : 8;
  NUM_FLOWS     : 3;
  NUM_SETS      : 2;
  MAX_ARRIVALS  : 3;
  START_LAG     : 3;
  START_LENGTH  : 2;
  QUEUE_DEPTH   : 2;
  EVENT_DEPTH   : 2;
  FORWARD_DEPTH : 3;
  WIDE          : 1;

type
  tag_t     : 0..MODULUS-1;
  flow_t    : 0..NUM_FLOWS-1;
  set_t     : 0..NUM_SETS-1;
  length_t  : 0..2;              -- 0 means no length
  count_t   : 0..QUEUE_DEPTH;
  channel_t : 0..1;
  kind_t    : enum { NONE, ARRIVAL, REPLY, PICK };

  flow_state_t : record
    tag     : tag_t;
    head    : length_t;
    inc     : 0..4;              -- head times the inverse weight, formed with the head
    count   : count_t;
    pending : boolean;
    saved   : length_t;
    in_tree : boolean;
  end;

  group_state_t : record
    clock     : tag_t;
    set_clock : array [set_t] of tag_t;
    offset    : array [set_t] of tag_t;
    busy      : array [set_t] of 0..NUM_FLOWS;
    realign   : boolean;
  end;

  state_t : record
    flows : array [flow_t] of flow_state_t;
    group : group_state_t;
  end;

  -- A pick also carries what it read of the group in the stages before the flow tables:
  -- the mark, and the root of the narrow tree with the realigned key
  op_t : record
    kind     : kind_t;
    flow     : flow_t;           -- arrival and reply: its flow; pick: the flow chosen
    found    : boolean;
    length   : length_t;
    channel  : channel_t;
    realign  : boolean;
    root_in  : boolean;
    root_tag : tag_t;
    key      : tag_t;
  end;

  stage_t : record
    op       : op_t;
    operand  : state_t;          -- what the op read
    result   : state_t;          -- what it computed (only its flow and the group are written)
    marks    : boolean;          -- an activation, which sets the mark at write-back
    expected : state_t;          -- the sequential rules after this op
  end;

var
  tables   : state_t;            -- flow and group RAMs of the engine
  tree_in  : array [flow_t] of boolean;
  tree_key : array [flow_t] of tag_t;
  reference : state_t;           -- the sequential rules, applied as each op enters

  read_stage, compute_stage, write_stage : stage_t;
  tree_stage_valid : boolean;
  tree_stage_flow  : flow_t;
  tree_stage_in    : boolean;
  tree_stage_key   : tag_t;
  retired : stage_t;             -- the op written back in the last cycle
  retired_before : stage_t;      -- the op written back the cycle before

  -- shell and channels
  queue : array [flow_t] of array [0..QUEUE_DEPTH-1] of length_t;
  queue_length : array [flow_t] of count_t;
  events : array [0..EVENT_DEPTH-1] of op_t;
  event_count : 0..EVENT_DEPTH;
  arrivals : 0..MAX_ARRIVALS;
  picked_flow : flow_t;
  picked_valid : boolean;        -- the shell holds a dispatch to answer
  awaiting_reply : boolean;      -- the group's pick has not had its reply taken
  request : array [channel_t] of boolean;

-- Tag arithmetic

function signed_diff(a : tag_t; b : tag_t) : -HALF..HALF-1;
var
  d : 0..MODULUS-1;
begin
  d := (a + MODULUS - b) % MODULUS;
  if d >= HALF then return d - MODULUS; else return d; end;
end;

function before(a : tag_t; b : tag_t) : boolean;
begin
  return signed_diff(a, b) < 0;
end;

function add(a : tag_t; b : 0..MODULUS*4) : tag_t;
begin
  return (a + b) % MODULUS;
end;

function sub(a : tag_t; b : tag_t) : tag_t;
begin
  return (a + MODULUS - b) % MODULUS;
end;

function set_of(f : flow_t) : set_t;
begin
  if f = 0 then return WIDE; else return 0; end;
end;

function inverse_weight(f : flow_t) : 1..2;
begin
  if f = 1 then return 2; else return 1; end;
end;

function eligible(f : flow_t; c : channel_t) : boolean;
begin
  return set_of(f) = WIDE | c = 0;
end;

-- Root of a set: smaller raw tag, equal tags to the lower flow number
procedure root_of(st : state_t; t : set_t; var found : boolean; var root : flow_t);
begin
  found := false;
  for f : flow_t do
    if st.flows[f].in_tree & set_of(f) = t then
      if !found then
        found := true;
        root := f;
      elsif before(st.flows[f].tag, st.flows[root].tag) then
        root := f;
      end;
    end;
  end;
end;

-- Sequential rules of one op on a state

procedure activate(var st : state_t; f : flow_t; length : length_t);
var
  s : set_t;
begin
  s := set_of(f);
  st.group.realign := true;
  if !(signed_diff(st.flows[f].tag, st.group.set_clock[s]) >= 0
       & signed_diff(st.flows[f].tag, st.group.set_clock[s]) <= st.flows[f].inc) then
    st.flows[f].tag := st.group.set_clock[s];
  end;
  st.flows[f].head := length;
  st.flows[f].inc := length * inverse_weight(f);
  st.flows[f].in_tree := true;
  st.group.busy[s] := st.group.busy[s] + 1;
end;

-- Every narrow set whose lowest waiting tag trails V is lifted so that this tag lands on V
procedure realign_sets(var st : state_t);
var
  lowest : tag_t;
  found : boolean;
  root : flow_t;
begin
  st.group.realign := false;
  for t : set_t do
    if t != WIDE then
      lowest := st.group.set_clock[t];
      root_of(st, t, found, root);
      if found & before(lowest, st.flows[root].tag) then lowest := st.flows[root].tag; end;
      if before(add(lowest, st.group.offset[t]), st.group.clock) then
        st.group.set_clock[t] := lowest;
        st.group.offset[t] := sub(st.group.clock, lowest);
      end;
    end;
  end;
end;

-- Choice of the sequential rules, after the realign: smaller effective key, equal keys to
-- the narrow set, then to the lower flow number
procedure choose(st : state_t; c : channel_t; var found : boolean; var chosen : flow_t);
var
  key : tag_t;
  best_key : tag_t;
begin
  found := false;
  best_key := 0;
  for f : flow_t do
    if st.flows[f].in_tree & eligible(f, c) then
      key := add(st.flows[f].tag, st.group.offset[set_of(f)]);
      if !found then
        found := true;
        chosen := f;
        best_key := key;
      elsif before(key, best_key) | (key = best_key & set_of(f) != WIDE & set_of(chosen) = WIDE) then
        chosen := f;
        best_key := key;
      end;
    end;
  end;
end;

function has_candidate(st : state_t; c : channel_t) : boolean;
begin
  for f : flow_t do
    if st.flows[f].in_tree & eligible(f, c) then return true; end;
  end;
  return false;
end;

procedure apply_op(var st : state_t; op : op_t);
var
  s : set_t;
  start : tag_t;
  key : tag_t;
begin
  switch op.kind
  case ARRIVAL:
    if st.flows[op.flow].pending then
      if st.flows[op.flow].count = 0 then st.flows[op.flow].saved := op.length; end;
    else
      if st.flows[op.flow].count = 0 then activate(st, op.flow, op.length); end;
    end;
    st.flows[op.flow].count := st.flows[op.flow].count + 1;
  case REPLY:
    st.flows[op.flow].pending := false;
    if st.flows[op.flow].count > 0 then
      if op.length != 0 then
        st.flows[op.flow].head := op.length;
      else
        st.flows[op.flow].head := st.flows[op.flow].saved;
      end;
      st.flows[op.flow].inc := st.flows[op.flow].head * inverse_weight(op.flow);
      st.flows[op.flow].in_tree := true;
    else
      st.group.busy[set_of(op.flow)] := st.group.busy[set_of(op.flow)] - 1;
    end;
    st.flows[op.flow].saved := 0;
  case PICK:
    for g : flow_t do
      assert !st.flows[g].pending "pick while the group awaits a reply";
    end;
    if op.found then
      if st.group.realign then realign_sets(st); end;
      s := set_of(op.flow);
      start := st.flows[op.flow].tag;
      if signed_diff(start, st.group.set_clock[s]) > 0 then st.group.set_clock[s] := start; end;
      key := add(start, st.group.offset[s]);
      if signed_diff(key, st.group.clock) > 0 then st.group.clock := key; end;
      for t : set_t do
        if signed_diff(add(st.group.set_clock[t], st.group.offset[t]), st.group.clock) < -LAG_LIMIT then
          st.group.offset[t] := sub(sub(st.group.clock, LAG_LIMIT), st.group.set_clock[t]);
        end;
      end;
      if before(add(st.group.set_clock[WIDE], st.group.offset[WIDE]), st.group.clock) then
        st.group.set_clock[WIDE] := sub(st.group.clock, st.group.offset[WIDE]);
      end;
      if st.flows[op.flow].count = 1 then st.group.realign := true; end;
      st.flows[op.flow].tag := add(start, st.flows[op.flow].inc);
      st.flows[op.flow].count := st.flows[op.flow].count - 1;
      st.flows[op.flow].pending := true;
      st.flows[op.flow].in_tree := false;
    end;
  else
  end;
end;

-- The engine's form of a pick. The key of the narrow root was realigned before the compare
-- from C, V - O and V - C. A narrow set is realigned by its root, or by its clock with no
-- compare, because a set that does not trail V already has O = V - C. A realigned set ends
-- at the V from before the pick and takes no clamp. The wide clock is set to V - O without
-- a compare.

-- Key of the narrow root as stage 2 forms it
function narrow_key(st : state_t; realign : boolean; root_tag : tag_t) : tag_t;
begin
  if realign then
    if before(root_tag, st.group.set_clock[0]) then
      return add(root_tag, sub(st.group.clock, st.group.set_clock[0]));
    elsif before(root_tag, sub(st.group.clock, st.group.offset[0])) then
      return st.group.clock;
    end;
  end;
  return add(root_tag, st.group.offset[0]);
end;

procedure engine_pick(var st : state_t; op : op_t);
var
  s : set_t;
  start : tag_t;
  old_clock : tag_t;
  realigned : array [set_t] of boolean;
  by_root : boolean;
  last : boolean;
begin
  s := set_of(op.flow);
  start := st.flows[op.flow].tag;
  old_clock := st.group.clock;
  last := st.flows[op.flow].count = 1;

  -- realign
  for t : set_t do
    realigned[t] := false;
    if t != WIDE & op.realign then
      by_root := op.root_in & !before(op.root_tag, st.group.set_clock[t]);
      if !by_root | before(op.root_tag, sub(old_clock, st.group.offset[t])) then
        realigned[t] := true;
        if by_root then
          st.group.offset[t] := sub(old_clock, op.root_tag);
          if t != s then st.group.set_clock[t] := op.root_tag; end;
        else
          st.group.offset[t] := sub(old_clock, st.group.set_clock[t]);
        end;
      end;
    end;
  end;

  -- clocks from the pick's key
  if signed_diff(start, st.group.set_clock[s]) > 0 then st.group.set_clock[s] := start; end;
  if before(old_clock, op.key) then st.group.clock := op.key; end;

  -- lag clamp and wide clock
  for t : set_t do
    if !realigned[t]
       & signed_diff(add(st.group.set_clock[t], st.group.offset[t]), st.group.clock) < -LAG_LIMIT then
      st.group.offset[t] := sub(sub(st.group.clock, LAG_LIMIT), st.group.set_clock[t]);
    end;
  end;
  st.group.set_clock[WIDE] := sub(st.group.clock, st.group.offset[WIDE]);

  st.group.realign := last;
  st.flows[op.flow].tag := add(start, st.flows[op.flow].inc);
  st.flows[op.flow].count := st.flows[op.flow].count - 1;
  st.flows[op.flow].pending := true;
  st.flows[op.flow].in_tree := false;
end;

procedure engine_op(var st : state_t; op : op_t; var marks : boolean);
begin
  marks := op.kind = ARRIVAL & !st.flows[op.flow].pending & st.flows[op.flow].count = 0;
  if op.kind = PICK then
    if op.found then engine_pick(st, op); end;
  else
    apply_op(st, op);
  end;
end;

-- Pipeline helpers

procedure clear_stage(var st : stage_t);
begin
  undefine st;
  st.op.kind := NONE;
end;

function busy_engine() : boolean;
begin
  return read_stage.op.kind != NONE | compute_stage.op.kind != NONE
         | write_stage.op.kind != NONE | retired.op.kind != NONE
         | retired_before.op.kind != NONE | tree_stage_valid;
end;

-- Patch an operand from an op ahead. Flow state and busy counts come from every op. A pick
-- just ahead gives the clock of the op's own set, which its realign may have moved even when
-- the pick was of another set, and a pick two or three ahead the whole row of the group.
procedure forward(var operand : state_t; ahead : stage_t; near : boolean; own : set_t);
begin
  if ahead.op.kind != NONE & (ahead.op.kind != PICK | ahead.op.found) then
    operand.flows[ahead.op.flow] := ahead.result.flows[ahead.op.flow];
    if ahead.op.kind = PICK then
      if near then
        operand.group.set_clock[own] := ahead.result.group.set_clock[own];
      else
        operand.group.clock := ahead.result.group.clock;
        operand.group.set_clock := ahead.result.group.set_clock;
        operand.group.offset := ahead.result.group.offset;
      end;
    else
      operand.group.busy := ahead.result.group.busy;
    end;
  end;
end;

procedure push_event(kind : kind_t; f : flow_t; length : length_t);
begin
  assert event_count < EVENT_DEPTH "event FIFO overflow";
  undefine events[event_count];
  events[event_count].kind := kind;
  events[event_count].flow := f;
  events[event_count].found := true;
  events[event_count].length := length;
  events[event_count].channel := 0;
  event_count := event_count + 1;
end;

-- The engine starts quiet, either fresh or as a few earlier picks of the bonded flow leave
-- it: set N0 START_LAG behind V and flow 2 idle with the finish tag of a packet of
-- START_LENGTH. The second start saves the arrivals that would build it.
ruleset warm : boolean do
  startstate
  begin
    for f : flow_t do
      tables.flows[f].tag := 0;
      tables.flows[f].head := 0;
      tables.flows[f].inc := 0;
      tables.flows[f].count := 0;
      tables.flows[f].pending := false;
      tables.flows[f].saved := 0;
      tables.flows[f].in_tree := false;
      tree_in[f] := false;
      tree_key[f] := 0;
      for i : 0..QUEUE_DEPTH-1 do queue[f][i] := 0; end;
      queue_length[f] := 0;
    end;
    tables.group.clock := 0;
    for s : set_t do
      tables.group.set_clock[s] := 0;
      tables.group.offset[s] := 0;
      tables.group.busy[s] := 0;
    end;
    tables.group.realign := false;
    if warm then
      tables.group.offset[0] := sub(0, START_LAG);
      tables.flows[2].tag := START_LENGTH;
      tables.flows[2].head := START_LENGTH;
      tables.flows[2].inc := START_LENGTH * inverse_weight(2);
    end;
    reference := tables;
    clear_stage(read_stage);
    clear_stage(compute_stage);
    clear_stage(write_stage);
    clear_stage(retired);
    clear_stage(retired_before);
    tree_stage_valid := false;
    undefine tree_stage_flow;
    undefine tree_stage_in;
    undefine tree_stage_key;
    for i : 0..EVENT_DEPTH-1 do undefine events[i]; end;
    event_count := 0;
    arrivals := 0;
    undefine picked_flow;
    picked_valid := false;
    awaiting_reply := false;
    for c : channel_t do request[c] := false; end;
  end;
end;

-- Shell and channels

ruleset f : flow_t; length : 1..2 do
  rule "packet arrives"
    arrivals < MAX_ARRIVALS & queue_length[f] < QUEUE_DEPTH & event_count < EVENT_DEPTH
  ==>
  begin
    queue[f][queue_length[f]] := length;
    queue_length[f] := queue_length[f] + 1;
    arrivals := arrivals + 1;
    push_event(ARRIVAL, f, length);
  end;
end;

ruleset c : channel_t do
  rule "channel asks"
    !request[c]
  ==>
  begin
    request[c] := true;
  end;
end;

-- One clock of the engine; the op that enters comes from the event FIFO or a channel

procedure clock_engine(enter : op_t);
var
  operand : state_t;
  own : set_t;
  old_write, old_compute, old_read, old_retired, old_retired_before : stage_t;
begin
  old_write := write_stage;
  old_compute := compute_stage;
  old_read := read_stage;
  old_retired := retired;
  old_retired_before := retired_before;

  -- tree update of the op written back in the last cycle lands
  if tree_stage_valid then
    tree_in[tree_stage_flow] := tree_stage_in;
    tree_key[tree_stage_flow] := tree_stage_key;
    tree_stage_valid := false;
    undefine tree_stage_flow;
    undefine tree_stage_in;
    undefine tree_stage_key;
  end;

  -- read of the entering op, before this edge's write (read-before-write RAMs)
  clear_stage(read_stage);
  if enter.kind != NONE then
    read_stage.op := enter;
    read_stage.operand := tables;
    apply_op(reference, enter);
    read_stage.expected := reference;
  end;

  -- compute, with the results of the three ops ahead forwarded, the nearest last
  write_stage := old_compute;
  if old_compute.op.kind != NONE then
    operand := old_compute.operand;
    own := set_of(old_compute.op.flow);
    if FORWARD_DEPTH >= 3 then forward(operand, old_retired_before, false, own); end;
    if FORWARD_DEPTH >= 2 then forward(operand, old_retired, false, own); end;
    forward(operand, old_write, true, own);
    write_stage.result := operand;
    engine_op(write_stage.result, old_compute.op, write_stage.marks);
    if old_compute.op.kind != PICK | old_compute.op.found then
      assert write_stage.result.flows[old_compute.op.flow] = old_compute.expected.flows[old_compute.op.flow]
        "engine flow state differs from the sequential rules";
    end;
    if old_compute.op.kind = PICK then
      if old_compute.op.found then
        assert write_stage.result.group = old_compute.expected.group "engine group state differs from the sequential rules";
      end;
    else
      assert write_stage.result.group.busy = old_compute.expected.group.busy "engine busy counts differ from the sequential rules";
    end;
  end;

  -- write back: a pick writes the clocks, offsets and mark, every other op the busy counts,
  -- and an activation sets the mark
  retired_before := old_retired;
  retired := old_write;
  if old_write.op.kind != NONE then
    if old_write.op.kind = PICK then
      if old_write.op.found then
        tables.group.clock := old_write.result.group.clock;
        tables.group.set_clock := old_write.result.group.set_clock;
        tables.group.offset := old_write.result.group.offset;
        tables.group.realign := old_write.result.group.realign;
      end;
    else
      tables.group.busy := old_write.result.group.busy;
      if old_write.marks then tables.group.realign := true; end;
    end;
    if old_write.op.kind != PICK | old_write.op.found then
      tables.flows[old_write.op.flow] := old_write.result.flows[old_write.op.flow];
      tree_stage_valid := true;
      tree_stage_flow := old_write.op.flow;
      tree_stage_in := old_write.result.flows[old_write.op.flow].in_tree;
      if tree_stage_in then
        tree_stage_key := old_write.result.flows[old_write.op.flow].tag;
      else
        tree_stage_key := 0;
      end;
    end;
  end;

  compute_stage := old_read;
end;

rule "engine clock, event enters"
  event_count > 0
==>
var
  enter : op_t;
begin
  enter := events[0];
  if enter.kind = REPLY then
    awaiting_reply := false;
  end;
  for i : 0..EVENT_DEPTH-2 do
    if i + 1 < event_count then events[i] := events[i+1]; end;
  end;
  undefine events[event_count-1];
  event_count := event_count - 1;
  clock_engine(enter);
end;

-- The engine reads the roots and the group registers, realigns the key of the channel's
-- narrow root when the group is marked, and compares. The realign of the execute stage takes
-- the root of every narrow set, whatever the channel. The sequential rules realign a copy
-- of their state and choose from every flow.
ruleset c : channel_t do
  rule "engine clock, pick enters"
    request[c] & !awaiting_reply & !busy_engine()
  ==>
  var
    enter : op_t;
    narrow_in : boolean;
    narrow : flow_t;
    wide_in : boolean;
    key : tag_t;
    wide_key : tag_t;
    ref_state : state_t;
    ref_found : boolean;
    ref_chosen : flow_t;
  begin
    request[c] := false;
    undefine enter;
    enter.kind := PICK;
    enter.length := 0;
    enter.channel := c;
    enter.found := false;
    enter.realign := tables.group.realign;

    narrow_in := false;
    for f : flow_t do
      if tree_in[f] & set_of(f) = 0 then
        if !narrow_in then
          narrow_in := true;
          narrow := f;
        elsif before(tree_key[f], tree_key[narrow]) then
          narrow := f;
        end;
      end;
    end;
    wide_in := tree_in[0];
    wide_key := add(tree_key[0], tables.group.offset[WIDE]);
    enter.root_in := narrow_in;
    if narrow_in then
      enter.root_tag := tree_key[narrow];
    end;
    if narrow_in & c = 0 then
      key := narrow_key(tables, tables.group.realign, tree_key[narrow]);
      if !wide_in | before(key, wide_key) | !before(wide_key, key) then
        enter.found := true;
        enter.flow := narrow;
        enter.key := key;
      end;
    end;
    if !enter.found & wide_in then
      enter.found := true;
      enter.flow := 0;
      enter.key := wide_key;
    end;

    ref_state := reference;
    if ref_state.group.realign & has_candidate(ref_state, c) then realign_sets(ref_state); end;
    choose(ref_state, c, ref_found, ref_chosen);
    assert enter.found = ref_found & (!enter.found | enter.flow = ref_chosen) "pick differs from the sequential rules";

    if enter.found then
      picked_flow := enter.flow;
      picked_valid := true;
      awaiting_reply := true;
      if !enter.root_in then undefine enter.root_tag; end;
    else
      enter.flow := 0;
      undefine enter.realign;
      undefine enter.root_in;
      undefine enter.root_tag;
      undefine enter.key;
    end;
    clock_engine(enter);
  end;
end;

rule "engine clock, bubble"
  busy_engine()
==>
var
  enter : op_t;
begin
  undefine enter;
  enter.kind := NONE;
  clock_engine(enter);
end;

rule "shell replies to the pick"
  picked_valid & event_count < EVENT_DEPTH
==>
var
  f : flow_t;
begin
  f := picked_flow;
  assert queue_length[f] > 0 "picked a flow the shell holds no packet for";
  for i : 0..QUEUE_DEPTH-2 do queue[f][i] := queue[f][i+1]; end;
  queue[f][QUEUE_DEPTH-1] := 0;
  queue_length[f] := queue_length[f] - 1;
  push_event(REPLY, f, queue[f][0]);
  picked_valid := false;
  undefine picked_flow;
end;

invariant "tree view settles to the tables"
  !busy_engine() -> forall f : flow_t do
    tree_in[f] = tables.flows[f].in_tree & (!tree_in[f] | tree_key[f] = tables.flows[f].tag)
  end;

invariant "engine tables settle to the sequential rules"
  !busy_engine() -> tables = reference;

invariant "live keys within half the tag range"
  forall f : flow_t do forall g : flow_t do
    (reference.flows[f].in_tree & reference.flows[g].in_tree) ->
      (signed_diff(add(reference.flows[f].tag, reference.group.offset[set_of(f)]),
                   add(reference.flows[g].tag, reference.group.offset[set_of(g)])) < HALF - 1
       & signed_diff(add(reference.flows[g].tag, reference.group.offset[set_of(g)]),
                   add(reference.flows[f].tag, reference.group.offset[set_of(f)])) < HALF - 1)
  end end;

invariant "every set between V - D and V"
  forall t : set_t do
    signed_diff(add(reference.group.set_clock[t], reference.group.offset[t]), reference.group.clock) <= 0
    & signed_diff(add(reference.group.set_clock[t], reference.group.offset[t]), reference.group.clock) >= -LAG_LIMIT
  end;

liveness "the engine drains"
  !busy_engine() & event_count = 0;
