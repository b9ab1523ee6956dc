-- The tag engine pipeline, cycle by cycle, against the sequential rules with the realign
-- and with configuration writes in service. One group holds three flows, a narrow set N0 on
-- channel 0 and a wide set W over channels 0 and 1, and software may move a flow between the
-- two sets or change its weight at any time. An op reads the flow tables on entry, gets the
-- data one cycle later, registers its result the cycle after and writes it back on the next
-- edge, and its tree update lands one cycle after that. Tags wrap at 32 and are ordered by
-- signed difference.

const
  MODULUS       : 32;
  HALF          : 16;
  LAG_LIMIT     : 8;
  NUM_FLOWS     : 3;
  NUM_SETS      : 2;
  MAX_ARRIVALS  : 3;
  MAX_WRITES    : 1;
  START_LAG     : 3;
  START_LENGTH  : 2;
  QUEUE_DEPTH   : 2;
  FORWARD_DEPTH : 3;
  CONFIG_GAP    : 6;
  COPY_DELAY    : 4;
  WIDE          : 1;

type
  tag_t     : 0..MODULUS-1;
  flow_t    : 0..NUM_FLOWS-1;
  set_t     : 0..NUM_SETS-1;
  weight_t  : 1..2;
  length_t  : 0..2;              -- 0 means no length
  count_t   : 0..QUEUE_DEPTH;
  channel_t : 0..1;
  kind_t    : enum { NONE, ARRIVAL, REPLY, PICK, CONFIG };

  config_t : record
    set : set_t;
    iw  : weight_t;
  end;

  flow_state_t : record
    tag     : tag_t;
    head    : length_t;
    inc     : 0..4;              -- head times the inverse weight, formed with the head
    count   : count_t;
    pending : boolean;
    saved   : length_t;
    restart : boolean;
    in_tree : boolean;
    place   : set_t;             -- the tree it waits in, 0 while it is out
  end;

  group_state_t : record
    clock     : tag_t;
    set_clock : array [set_t] of tag_t;
    offset    : array [set_t] of tag_t;
    realign   : boolean;
  end;

  state_t : record
    flows  : array [flow_t] of flow_state_t;
    config : array [flow_t] of config_t;
    group  : group_state_t;
  end;

  -- A pick also carries what it read of the group in the stages before the flow tables:
  -- the mark, and the root of the narrow tree with the realigned key
  op_t : record
    kind     : kind_t;
    flow     : flow_t;           -- arrival, reply and write: its flow; pick: the flow chosen
    set      : set_t;            -- the early set copy, or the tree a pick took its flow from
    setting  : config_t;         -- what a write writes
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
    inserts  : boolean;          -- the flow started waiting
    marks    : boolean;          -- and set the mark, which is written at write-back
    expected : state_t;          -- the sequential rules after this op
  end;

var
  tables    : state_t;           -- flow, configuration and group RAMs of the engine
  set_copy  : array [flow_t] of set_t;
  tree_in   : array [set_t] of array [flow_t] of boolean;
  tree_key  : array [set_t] of array [flow_t] of tag_t;
  reference : state_t;           -- the sequential rules, applied as each op enters

  read_stage, compute_stage, write_stage : stage_t;
  tree_stage_valid : boolean;
  tree_stage_flow  : flow_t;
  tree_stage_set   : set_t;
  tree_stage_in    : boolean;
  tree_stage_key   : tag_t;
  retired : stage_t;             -- the op written back in the last cycle
  retired_before : stage_t;      -- the op written back the cycle before
  gap : 0..CONFIG_GAP;           -- cycles left in which nothing may enter
  copy_wait : 0..COPY_DELAY;
  copy_flow : flow_t;
  copy_set  : set_t;

  -- shell, channels and register port
  queue : array [flow_t] of array [0..QUEUE_DEPTH-1] of length_t;
  queue_length : array [flow_t] of count_t;
  -- One event waits at a time. Its producer can refill the slot between any two clocks, so
  -- every order and spacing of events can still reach the engine.
  event : op_t;
  event_valid : boolean;
  arrivals : 0..MAX_ARRIVALS;
  picked_flow : flow_t;
  picked_valid : boolean;        -- the shell holds a dispatch to answer
  awaiting_reply : boolean;      -- the group's pick has not had its reply taken
  write_request : boolean;
  write_op : op_t;
  writes : 0..MAX_WRITES;
  warm_start : boolean;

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

function eligible(s : set_t; c : channel_t) : boolean;
begin
  return s = WIDE | c = 0;
end;

-- Root of a set: smaller raw tag, equal tags to the lower flow number
procedure root_of(st : state_t; t : set_t; var found : boolean; var root : flow_t);
begin
  found := false;
  for f : flow_t do
    if st.flows[f].in_tree & st.flows[f].place = t then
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

-- The flow starts waiting in set s. A restart takes the set clock whatever the tag holds.
procedure start_waiting(var st : state_t; f : flow_t; s : set_t; length : length_t);
begin
  if st.flows[f].restart then
    st.flows[f].tag := st.group.set_clock[s];
    st.group.realign := true;
    st.flows[f].restart := false;
  end;
  st.flows[f].head := length;
  st.flows[f].inc := length * st.config[f].iw;
  st.flows[f].in_tree := true;
  st.flows[f].place := s;
end;

procedure activate(var st : state_t; f : flow_t; s : set_t; length : length_t);
begin
  st.group.realign := true;
  if !(signed_diff(st.flows[f].tag, st.group.set_clock[s]) >= 0
       & signed_diff(st.flows[f].tag, st.group.set_clock[s]) <= st.flows[f].inc) then
    st.flows[f].tag := st.group.set_clock[s];
  end;
  start_waiting(st, f, s, length);
end;

-- Arrival and reply, the flow starting to wait in set s
procedure event_op(var st : state_t; op : op_t; s : set_t);
begin
  switch op.kind
  case ARRIVAL:
    if st.flows[op.flow].pending then
      if st.flows[op.flow].count = 0 then st.flows[op.flow].saved := op.length; end;
    else
      if st.flows[op.flow].count = 0 then activate(st, op.flow, s, op.length); end;
    end;
    st.flows[op.flow].count := st.flows[op.flow].count + 1;
  case REPLY:
    st.flows[op.flow].pending := false;
    if st.flows[op.flow].count > 0 then
      if op.length != 0 then
        start_waiting(st, op.flow, s, op.length);
      else
        start_waiting(st, op.flow, s, st.flows[op.flow].saved);
      end;
    end;
    st.flows[op.flow].saved := 0;
  else
  end;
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
  s : set_t;
begin
  found := false;
  best_key := 0;
  for f : flow_t do
    s := st.flows[f].place;
    if st.flows[f].in_tree & eligible(s, c) then
      key := add(st.flows[f].tag, st.group.offset[s]);
      if !found then
        found := true;
        chosen := f;
        best_key := key;
      elsif before(key, best_key)
            | (key = best_key & s != WIDE & st.flows[chosen].place = WIDE) then
        chosen := f;
        best_key := key;
      end;
    end;
  end;
end;

function has_candidate(st : state_t; c : channel_t) : boolean;
begin
  for f : flow_t do
    if st.flows[f].in_tree & eligible(st.flows[f].place, c) then return true; end;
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
  case ARRIVAL, REPLY:
    event_op(st, op, st.config[op.flow].set);
  case CONFIG:
    if op.setting.set != st.config[op.flow].set
       | (st.flows[op.flow].count = 0 & !st.flows[op.flow].pending) then
      st.flows[op.flow].restart := true;
    end;
    st.config[op.flow] := op.setting;
  case PICK:
    for g : flow_t do
      assert !st.flows[g].pending "pick while the group awaits a reply";
    end;
    if op.found then
      if st.group.realign then realign_sets(st); end;
      s := st.flows[op.flow].place;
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
      st.flows[op.flow].place := 0;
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
  s := op.set;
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
  st.flows[op.flow].place := 0;
end;

-- Execute stage of a write: count and pending as forwarded, the set as stored
procedure engine_write(var st : state_t; op : op_t);
begin
  if op.setting.set != st.config[op.flow].set
     | (st.flows[op.flow].count = 0 & !st.flows[op.flow].pending) then
    st.flows[op.flow].restart := true;
  end;
  st.config[op.flow] := op.setting;
end;

procedure engine_op(var st : state_t; op : op_t; var inserts : boolean; var marks : boolean);
var
  old : flow_state_t;
begin
  old := st.flows[op.flow];
  inserts := false;
  marks := false;
  switch op.kind
  case PICK:
    if op.found then engine_pick(st, op); end;
  case CONFIG:
    engine_write(st, op);
  else
    event_op(st, op, op.set);
    inserts := st.flows[op.flow].in_tree & !old.in_tree;
    marks := inserts & (op.kind = ARRIVAL | old.restart);
  end;
end;

-- Pipeline helpers

procedure clear_stage(var st : stage_t);
begin
  undefine st;
  st.op.kind := NONE;
end;

-- Drop the rows of other flows, which an op never uses, so that states differ only in what
-- can still matter
procedure keep_flow(var st : state_t; f : flow_t);
begin
  for g : flow_t do
    if g != f then
      undefine st.flows[g];
      undefine st.config[g];
    end;
  end;
end;

-- After the execute stage an op is kept only for its write-back and for forwarding
procedure retire_stage(var st : stage_t);
begin
  undefine st.operand;
  undefine st.expected;
  undefine st.op.setting;
  undefine st.op.length;
  undefine st.op.channel;
  undefine st.op.realign;
  undefine st.op.root_in;
  undefine st.op.root_tag;
  undefine st.op.key;
  if st.op.kind != PICK then undefine st.result.group; end;
  if st.op.kind = PICK & !st.op.found then undefine st.result; end;
end;

function busy_engine() : boolean;
begin
  return read_stage.op.kind != NONE | compute_stage.op.kind != NONE
         | write_stage.op.kind != NONE | retired.op.kind != NONE
         | retired_before.op.kind != NONE | tree_stage_valid
         | gap != 0 | copy_wait != 0;
end;

-- Patch an operand from an op ahead. Flow state comes from every op. A pick just ahead
-- gives the clock of the op's own set, which its realign may have moved even when the pick
-- was of another set, and a pick two or three ahead the whole row of the group. The
-- configuration is never patched, because nothing enters for six cycles behind a write.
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
    end;
  end;
end;

procedure push_event(kind : kind_t; f : flow_t; length : length_t);
begin
  assert !event_valid "event slot overflow";
  undefine event;
  event.kind := kind;
  event.flow := f;
  event.found := true;
  event.length := length;
  event.channel := 0;
  event_valid := true;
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
      tables.flows[f].restart := false;
      tables.flows[f].in_tree := false;
      tables.flows[f].place := 0;
      for s : set_t do
        tree_in[s][f] := false;
        tree_key[s][f] := 0;
      end;
      for i : 0..QUEUE_DEPTH-1 do queue[f][i] := 0; end;
      queue_length[f] := 0;
    end;

    -- flow 0 bonded, flows 1 and 2 on channel 0
    tables.config[0].set := WIDE;
    tables.config[0].iw := 1;
    tables.config[1].set := 0;
    tables.config[1].iw := 2;
    tables.config[2].set := 0;
    tables.config[2].iw := 1;
    for f : flow_t do set_copy[f] := tables.config[f].set; end;

    tables.group.clock := 0;
    for s : set_t do
      tables.group.set_clock[s] := 0;
      tables.group.offset[s] := 0;
    end;
    tables.group.realign := false;
    if warm then
      tables.group.offset[0] := sub(0, START_LAG);
      tables.flows[2].tag := START_LENGTH;
      tables.flows[2].head := START_LENGTH;
      tables.flows[2].inc := START_LENGTH * tables.config[2].iw;
    end;
    reference := tables;

    clear_stage(read_stage);
    clear_stage(compute_stage);
    clear_stage(write_stage);
    clear_stage(retired);
    clear_stage(retired_before);
    tree_stage_valid := false;
    undefine tree_stage_flow;
    undefine tree_stage_set;
    undefine tree_stage_in;
    undefine tree_stage_key;
    gap := 0;
    copy_wait := 0;
    undefine copy_flow;
    undefine copy_set;

    undefine event;
    event_valid := false;
    arrivals := 0;
    undefine picked_flow;
    picked_valid := false;
    awaiting_reply := false;
    write_request := false;
    undefine write_op;
    writes := 0;
    warm_start := warm;
  end;
end;

-- Shell, channels and software

ruleset f : flow_t; length : 1..2 do
  rule "packet arrives"
    arrivals < MAX_ARRIVALS & queue_length[f] < QUEUE_DEPTH & !event_valid
  ==>
  begin
    queue[f][queue_length[f]] := length;
    queue_length[f] := queue_length[f] + 1;
    arrivals := arrivals + 1;
    push_event(ARRIVAL, f, length);
  end;
end;

-- A write moves flow 0 or flow 1 to the other set, or changes the weight of flow 2. Every
-- write has entered the engine when the next one is made, so the sequential rules hold the
-- configuration software wrote.
ruleset f : flow_t; s : set_t; w : weight_t do
  rule "software writes a flow"
    writes < MAX_WRITES & !write_request & !warm_start
    & ((f != 2 & s != reference.config[f].set & w = reference.config[f].iw)
       | (f = 2 & s = reference.config[f].set & w != reference.config[f].iw))
  ==>
  begin
    writes := writes + 1;
    write_request := true;
    undefine write_op;
    write_op.kind := CONFIG;
    write_op.flow := f;
    write_op.found := true;
    write_op.setting.set := s;
    write_op.setting.iw := w;
  end;
end;

-- One clock of the engine. The op that enters comes from the register port, the event slot
-- or a channel.

procedure clock_engine(enter : op_t);
var
  operand : state_t;
  old : flow_state_t;
  f : flow_t;
  old_write, old_compute, old_read, old_retired, old_retired_before : stage_t;
begin
  old_write := write_stage;
  old_compute := compute_stage;
  old_read := read_stage;
  old_retired := retired;
  old_retired_before := retired_before;

  -- tree update of the op written back in the last cycle lands
  if tree_stage_valid then
    if tree_stage_in then
      for s : set_t do
        assert !tree_in[s][tree_stage_flow] "flow inserted while it is in a tree";
      end;
    else
      assert tree_in[tree_stage_set][tree_stage_flow] "flow removed from a tree it is not in";
    end;
    tree_in[tree_stage_set][tree_stage_flow] := tree_stage_in;
    tree_key[tree_stage_set][tree_stage_flow] := tree_stage_key;
    tree_stage_valid := false;
    undefine tree_stage_flow;
    undefine tree_stage_set;
    undefine tree_stage_in;
    undefine tree_stage_key;
  end;

  -- The early set copy is read in the cycle after issue, seven cycles before the op's own
  -- write-back. Here an op reads the tables on entry, three cycles before its write-back, so
  -- a write of the copy is held back four cycles to give every op the value of its stage 1.
  if copy_wait != 0 then
    copy_wait := copy_wait - 1;
    if copy_wait = 0 then
      set_copy[copy_flow] := copy_set;
      undefine copy_flow;
      undefine copy_set;
    end;
  end;

  -- read of the entering op, before this edge's write (read-before-write RAMs)
  clear_stage(read_stage);
  if enter.kind != NONE then
    read_stage.op := enter;
    if enter.kind != PICK then read_stage.op.set := set_copy[enter.flow]; end;
    read_stage.operand := tables;
    apply_op(reference, enter);
    read_stage.expected := reference;
    keep_flow(read_stage.operand, read_stage.op.flow);
    keep_flow(read_stage.expected, read_stage.op.flow);
    if enter.kind = CONFIG then gap := CONFIG_GAP; end;
  elsif gap != 0 then
    gap := gap - 1;
  end;

  -- compute, with the results of the three ops ahead forwarded, the nearest last
  write_stage := old_compute;
  if old_compute.op.kind != NONE then
    f := old_compute.op.flow;
    operand := old_compute.operand;
    if FORWARD_DEPTH >= 3 then forward(operand, old_retired_before, false, old_compute.op.set); end;
    if FORWARD_DEPTH >= 2 then forward(operand, old_retired, false, old_compute.op.set); end;
    forward(operand, old_write, true, old_compute.op.set);
    old := operand.flows[f];
    write_stage.result := operand;
    engine_op(write_stage.result, old_compute.op, write_stage.inserts, write_stage.marks);
    keep_flow(write_stage.result, f);
    if old_compute.op.kind != PICK | old_compute.op.found then
      assert write_stage.result.flows[f] = old_compute.expected.flows[f]
        "engine flow state differs from the sequential rules";
      assert write_stage.result.config[f] = old_compute.expected.config[f]
        "engine configuration differs from the sequential rules";
    end;
    if old_compute.op.kind = PICK & old_compute.op.found then
      assert write_stage.result.group = old_compute.expected.group "engine group state differs from the sequential rules";
    end;
    if old.restart & !write_stage.result.flows[f].restart then
      assert write_stage.result.flows[f].place = old_compute.expected.config[f].set
             & write_stage.result.flows[f].tag
               = old_compute.expected.group.set_clock[old_compute.expected.config[f].set]
        "restarted flow does not start at the clock of its new set";
    end;
    retire_stage(write_stage);
  end;

  -- write back: a pick writes the clocks, offsets and mark, a write the configuration and,
  -- four cycles later, the set copy, and a flow that starts waiting with a mark sets it
  retired_before := old_retired;
  retired := old_write;
  if old_write.op.kind != NONE & (old_write.op.kind != PICK | old_write.op.found) then
    f := old_write.op.flow;
    tables.flows[f] := old_write.result.flows[f];
    switch old_write.op.kind
    case PICK:
      tables.group.clock := old_write.result.group.clock;
      tables.group.set_clock := old_write.result.group.set_clock;
      tables.group.offset := old_write.result.group.offset;
      tables.group.realign := old_write.result.group.realign;
    case CONFIG:
      tables.config[f] := old_write.result.config[f];
      copy_wait := COPY_DELAY;
      copy_flow := f;
      copy_set := old_write.result.config[f].set;
    else
      if old_write.marks then tables.group.realign := true; end;
    end;

    -- a pick removes its flow from the tree it read, an op that starts it waiting inserts it
    -- in the tree of its set copy
    if old_write.op.kind = PICK | old_write.inserts then
      tree_stage_valid := true;
      tree_stage_flow := f;
      tree_stage_set := old_write.op.set;
      tree_stage_in := old_write.op.kind != PICK;
      if tree_stage_in then
        tree_stage_key := old_write.result.flows[f].tag;
      else
        tree_stage_key := 0;
      end;
    end;
  end;

  compute_stage := old_read;
end;

rule "engine clock, write enters"
  write_request & gap = 0
==>
begin
  write_request := false;
  clock_engine(write_op);
  undefine write_op;
end;

rule "engine clock, event enters"
  event_valid & !write_request & gap = 0
==>
var
  enter : op_t;
begin
  enter := event;
  if enter.kind = REPLY then
    awaiting_reply := false;
  end;
  undefine event;
  event_valid := false;
  clock_engine(enter);
end;

-- A channel may ask at any time, so a pick enters whenever its hold allows and the request
-- is not kept. The engine reads the roots and the group registers, realigns the key of the
-- channel's narrow root when the group is marked, and compares. The realign of the execute
-- stage takes the root of every narrow set, whatever the channel. The sequential rules
-- realign a copy of their state and choose from every flow.
ruleset c : channel_t do
  rule "engine clock, pick enters"
    !awaiting_reply & !busy_engine() & !write_request
  ==>
  var
    enter : op_t;
    narrow_in : boolean;
    narrow : flow_t;
    wide_in : boolean;
    wide : flow_t;
    key : tag_t;
    wide_key : tag_t;
    ref_state : state_t;
    ref_found : boolean;
    ref_chosen : flow_t;
  begin
    undefine enter;
    enter.kind := PICK;
    enter.length := 0;
    enter.channel := c;
    enter.found := false;
    enter.realign := tables.group.realign;

    -- roots of both trees
    narrow_in := false;
    wide_in := false;
    for f : flow_t do
      if tree_in[0][f] then
        if !narrow_in then
          narrow_in := true;
          narrow := f;
        elsif before(tree_key[0][f], tree_key[0][narrow]) then
          narrow := f;
        end;
      end;
      if tree_in[WIDE][f] then
        if !wide_in then
          wide_in := true;
          wide := f;
        elsif before(tree_key[WIDE][f], tree_key[WIDE][wide]) then
          wide := f;
        end;
      end;
    end;
    wide_key := 0;
    if wide_in then wide_key := add(tree_key[WIDE][wide], tables.group.offset[WIDE]); end;
    enter.root_in := narrow_in;
    if narrow_in then
      enter.root_tag := tree_key[0][narrow];
    end;

    -- compare
    if narrow_in & c = 0 then
      key := narrow_key(tables, tables.group.realign, tree_key[0][narrow]);
      if !wide_in | before(key, wide_key) | !before(wide_key, key) then
        enter.found := true;
        enter.flow := narrow;
        enter.set := 0;
        enter.key := key;
      end;
    end;
    if !enter.found & wide_in then
      enter.found := true;
      enter.flow := wide;
      enter.set := WIDE;
      enter.key := wide_key;
    end;

    ref_state := reference;
    if ref_state.group.realign & has_candidate(ref_state, c) then realign_sets(ref_state); end;
    choose(ref_state, c, ref_found, ref_chosen);
    assert enter.found = ref_found & (!enter.found | enter.flow = ref_chosen) "pick differs from the sequential rules";
    assert !enter.found
           | (reference.flows[enter.flow].in_tree & reference.flows[enter.flow].place = enter.set)
      "pick takes a flow from a tree it does not wait in";

    if enter.found then
      picked_flow := enter.flow;
      picked_valid := true;
      awaiting_reply := true;
      if !enter.root_in then undefine enter.root_tag; end;
    else
      enter.flow := 0;
      enter.set := 0;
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
  picked_valid & !event_valid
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

invariant "a flow waits in one tree at most"
  forall f : flow_t do
    !(tree_in[0][f] & tree_in[WIDE][f])
  end;

invariant "tree view settles to the tables"
  !busy_engine() -> forall f : flow_t do forall s : set_t do
    tree_in[s][f] = (tables.flows[f].in_tree & tables.flows[f].place = s)
    & (!tree_in[s][f] | tree_key[s][f] = tables.flows[f].tag)
  end end;

invariant "set copy settles to the configuration"
  !busy_engine() -> forall f : flow_t do set_copy[f] = tables.config[f].set end;

invariant "engine tables settle to the sequential rules"
  !busy_engine() -> tables = reference;

invariant "a waiting flow without a restart is in the tree of its set"
  forall f : flow_t do
    (reference.flows[f].in_tree & !reference.flows[f].restart)
      -> reference.flows[f].place = reference.config[f].set
  end;

invariant "live keys within half the tag range"
  forall f : flow_t do forall g : flow_t do
    (reference.flows[f].in_tree & reference.flows[g].in_tree) ->
      (signed_diff(add(reference.flows[f].tag, reference.group.offset[reference.flows[f].place]),
                   add(reference.flows[g].tag, reference.group.offset[reference.flows[g].place])) < HALF - 1
       & signed_diff(add(reference.flows[g].tag, reference.group.offset[reference.flows[g].place]),
                   add(reference.flows[f].tag, reference.group.offset[reference.flows[f].place])) < HALF - 1)
  end end;

invariant "every set between V - D and V"
  forall t : set_t do
    signed_diff(add(reference.group.set_clock[t], reference.group.offset[t]), reference.group.clock) <= 0
    & signed_diff(add(reference.group.set_clock[t], reference.group.offset[t]), reference.group.clock) >= -LAG_LIMIT
  end;

liveness "the engine drains"
  !busy_engine() & !event_valid & !write_request;
