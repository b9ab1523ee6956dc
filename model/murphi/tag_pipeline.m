-- The tag engine pipeline, cycle by cycle, against the sequential rules with realignment.
-- One group with three flows: flows 0 and 1 may use channel 0 only (set N0), flow 2 is bonded
-- (set W) and may use channels 0 and 1. Tags wrap at 32 and are ordered by signed difference.
-- An op presents its RAM addresses on entry, gets the data one cycle later, registers its
-- result the cycle after and writes it back on the next edge, so the three ops ahead of it can
-- still change what it read. A tree update lands one cycle after the write-back, and the lift
-- of an activation reaches the offsets two cycles after it.

const
  MODULUS       : 32;
  HALF          : 16;
  MAX_INCREMENT : 4;
  LAG_LIMIT     : 8;
  NUM_FLOWS     : 3;
  NUM_SETS      : 2;
  MAX_ARRIVALS  : 3;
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
    clock  : tag_t;
    set_clock  : array [set_t] of tag_t;
    offset : array [set_t] of tag_t;
    busy   : array [set_t] of 0..NUM_FLOWS;
  end;

  state_t : record
    flows : array [flow_t] of flow_state_t;
    group : group_state_t;
  end;

  op_t : record
    kind    : kind_t;
    flow    : flow_t;            -- arrival and reply: its flow; pick: the flow chosen
    found   : boolean;
    length  : length_t;
    channel : channel_t;
  end;

  lift_t : record
    valid  : boolean;
    lifted : array [set_t] of boolean;
    offset : array [set_t] of tag_t;
  end;

  stage_t : record
    op       : op_t;
    operand  : state_t;          -- what the op read
    result   : state_t;          -- what it computed (only its flow and the group are written)
    lift     : lift_t;           -- offsets an activation writes two cycles after write-back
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
  lift_wait, lift_land : lift_t; -- lift of an activation one and two cycles after write-back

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
  if f = 2 then return 1; else return 0; end;
end;

function inverse_weight(f : flow_t) : 1..2;
begin
  if f = 1 then return 2; else return 1; end;
end;

function eligible(f : flow_t; c : channel_t) : boolean;
begin
  return set_of(f) = 1 | c = 0;
end;

-- Sequential rules of one op on a state

function trails(st : state_t; s : set_t) : boolean;
begin
  return signed_diff(add(st.group.set_clock[s], st.group.offset[s]), st.group.clock) < 0;
end;

procedure activate(var st : state_t; f : flow_t; length : length_t);
var
  s : set_t;
begin
  s := set_of(f);
  for t : set_t do
    if (t != WIDE | (s = WIDE & st.group.busy[WIDE] = 0)) & trails(st, t) then
      st.group.offset[t] := sub(st.group.clock, st.group.set_clock[t]);
    end;
  end;
  if !(signed_diff(st.flows[f].tag, st.group.set_clock[s]) >= 0
       & signed_diff(st.flows[f].tag, st.group.set_clock[s]) <= st.flows[f].inc) then
    st.flows[f].tag := st.group.set_clock[s];
  end;
  st.flows[f].head := length;
  st.flows[f].inc := length * inverse_weight(f);
  st.flows[f].in_tree := true;
  st.group.busy[s] := st.group.busy[s] + 1;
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
      if trails(st, WIDE) then
        st.group.set_clock[WIDE] := sub(st.group.clock, st.group.offset[WIDE]);
      end;
      if st.flows[op.flow].count = 1 then
        for t : set_t do
          if t != WIDE & trails(st, t) then
            st.group.offset[t] := sub(st.group.clock, st.group.set_clock[t]);
          end;
        end;
      end;
      st.flows[op.flow].tag := add(start, st.flows[op.flow].inc);
      st.flows[op.flow].count := st.flows[op.flow].count - 1;
      st.flows[op.flow].pending := true;
      st.flows[op.flow].in_tree := false;
    end;
  else
  end;
end;

-- The engine's form of the rules. A lift makes no compare, because every set already lies
-- between V - D and V, and the lift of an activation is left for its own later write.

procedure engine_op(var st : state_t; op : op_t; var lift : lift_t);
var
  kept : array [set_t] of tag_t;
  activation : boolean;
  last : boolean;
begin
  undefine lift;
  lift.valid := false;
  activation := op.kind = ARRIVAL & !st.flows[op.flow].pending & st.flows[op.flow].count = 0;
  last := op.kind = PICK & op.found & st.flows[op.flow].count = 1;
  if activation then
    lift.valid := true;
    for t : set_t do
      lift.lifted[t] := t != WIDE | (set_of(op.flow) = WIDE & st.group.busy[WIDE] = 0);
      lift.offset[t] := sub(st.group.clock, st.group.set_clock[t]);
    end;
  end;
  kept := st.group.offset;
  apply_op(st, op);
  if activation then
    st.group.offset := kept;
  end;
  if last then
    for t : set_t do
      if t != WIDE then
        st.group.offset[t] := sub(st.group.clock, st.group.set_clock[t]);
      end;
    end;
  end;
end;

-- Selection: smaller key by signed difference, equal keys to the lower flow number

function first_of(a_in : boolean; a_key : tag_t; a : flow_t; b_in : boolean; b_key : tag_t; b : flow_t) : boolean;
begin
  if !a_in then return false; end;
  if !b_in then return true; end;
  return signed_diff(a_key, b_key) < 0 | (a_key = b_key & a < b);
end;

procedure choose(var found : boolean; var chosen : flow_t; c : channel_t; in_set : array [flow_t] of boolean;
                 keys : array [flow_t] of tag_t; offsets : array [set_t] of tag_t);
var
  best_key : tag_t;
begin
  found := false;
  best_key := 0;
  for f : flow_t do
    if in_set[f] & eligible(f, c) then
      if !found | first_of(true, add(keys[f], offsets[set_of(f)]), f, true, best_key, chosen) then
        found := true;
        chosen := f;
        best_key := add(keys[f], offsets[set_of(f)]);
      end;
    end;
  end;
end;

-- Pipeline helpers

procedure clear_stage(var st : stage_t);
begin
  undefine st;
  st.op.kind := NONE;
end;

procedure clear_lift(var lift : lift_t);
begin
  undefine lift;
  lift.valid := false;
end;

function busy_engine() : boolean;
begin
  return read_stage.op.kind != NONE | compute_stage.op.kind != NONE
         | write_stage.op.kind != NONE | retired.op.kind != NONE
         | retired_before.op.kind != NONE | tree_stage_valid
         | lift_wait.valid | lift_land.valid;
end;

-- Patch an operand from an op ahead. Busy counts come from every op, the clocks and offsets
-- only from a pick, which moves the clock of its own set and the wide clock. The lift of an
-- activation is not forwarded, because only a pick reads the offsets and picks are held.
procedure forward(var operand : state_t; ahead : stage_t);
var
  s : set_t;
begin
  if ahead.op.kind != NONE & (ahead.op.kind != PICK | ahead.op.found) then
    operand.flows[ahead.op.flow] := ahead.result.flows[ahead.op.flow];
    if ahead.op.kind = PICK then
      s := set_of(ahead.op.flow);
      operand.group.clock := ahead.result.group.clock;
      operand.group.set_clock[s] := ahead.result.group.set_clock[s];
      operand.group.set_clock[WIDE] := ahead.result.group.set_clock[WIDE];
      operand.group.offset := ahead.result.group.offset;
    else
      operand.group.busy := ahead.result.group.busy;
    end;
  end;
end;

procedure push_event(kind : kind_t; f : flow_t; length : length_t);
begin
  assert event_count < EVENT_DEPTH "event FIFO overflow";
  events[event_count].kind := kind;
  events[event_count].flow := f;
  events[event_count].found := true;
  events[event_count].length := length;
  events[event_count].channel := 0;
  event_count := event_count + 1;
end;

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
  reference := tables;
  clear_stage(read_stage);
  clear_stage(compute_stage);
  clear_stage(write_stage);
  clear_stage(retired);
  clear_stage(retired_before);
  clear_lift(lift_wait);
  clear_lift(lift_land);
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
    if FORWARD_DEPTH >= 3 then forward(operand, old_retired_before); end;
    if FORWARD_DEPTH >= 2 then forward(operand, old_retired); end;
    forward(operand, old_write);
    write_stage.result := operand;
    engine_op(write_stage.result, old_compute.op, write_stage.lift);
    if old_compute.op.kind != PICK | old_compute.op.found then
      assert write_stage.result.flows[old_compute.op.flow] = old_compute.expected.flows[old_compute.op.flow]
        "engine flow state differs from the sequential rules";
    end;
    if old_compute.op.kind = PICK then
      assert write_stage.result.group = old_compute.expected.group "engine group state differs from the sequential rules";
    else
      assert write_stage.result.group.busy = old_compute.expected.group.busy "engine busy counts differ from the sequential rules";
    end;
    if write_stage.lift.valid then
      for t : set_t do
        if write_stage.lift.lifted[t] then
          assert write_stage.lift.offset[t] = old_compute.expected.group.offset[t] "engine lift differs from the sequential rules";
        end;
      end;
    end;
  end;

  -- lift of the activation written back two cycles ago
  if lift_land.valid then
    for t : set_t do
      if lift_land.lifted[t] then tables.group.offset[t] := lift_land.offset[t]; end;
    end;
  end;
  lift_land := lift_wait;
  clear_lift(lift_wait);

  -- write back: a pick writes the clocks and offsets, every other op the busy counts
  retired_before := old_retired;
  retired := old_write;
  if old_write.op.kind != NONE then
    if old_write.op.kind = PICK then
      if old_write.op.found then
        tables.group.clock := old_write.result.group.clock;
        tables.group.set_clock := old_write.result.group.set_clock;
        tables.group.offset := old_write.result.group.offset;
      end;
    else
      tables.group.busy := old_write.result.group.busy;
      lift_wait := old_write.lift;
    end;
    if old_write.op.kind != PICK | old_write.op.found then
      tables.flows[old_write.op.flow] := old_write.result.flows[old_write.op.flow];
      tree_stage_valid := true;
      tree_stage_flow := old_write.op.flow;
      tree_stage_in := old_write.result.flows[old_write.op.flow].in_tree;
      tree_stage_key := old_write.result.flows[old_write.op.flow].tag;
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

ruleset c : channel_t do
  rule "engine clock, pick enters"
    request[c] & !awaiting_reply & !busy_engine()
  ==>
  var
    enter : op_t;
    found : boolean;
    chosen : flow_t;
    ref_found : boolean;
    ref_chosen : flow_t;
    reference_in : array [flow_t] of boolean;
    reference_key : array [flow_t] of tag_t;
  begin
    request[c] := false;
    choose(found, chosen, c, tree_in, tree_key, tables.group.offset);
    for f : flow_t do
      reference_in[f] := reference.flows[f].in_tree;
      reference_key[f] := reference.flows[f].tag;
    end;
    choose(ref_found, ref_chosen, c, reference_in, reference_key, reference.group.offset);
    assert found = ref_found & (!found | chosen = ref_chosen) "pick differs from the sequential rules";
    enter.kind := PICK;
    enter.found := found;
    enter.length := 0;
    enter.channel := c;
    if found then
      enter.flow := chosen;
      picked_flow := chosen;
      picked_valid := true;
      awaiting_reply := true;
    else
      enter.flow := 0;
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
