-- Descriptor lifecycle, SDRAM slot ordering and the shell-to-core event protocol.
-- One flow, one channel, two descriptors (one per SDRAM chip), two words per slot,
-- at most four frames, one reset of each of sys_clk and sched_clk. After a sched_clk reset
-- the core holds its clear acknowledge until software has configured the flow and set the
-- start bit, and the shell walks its queues only after it has taken that acknowledge. Until
-- the start bit the core takes no event but a clear.

const
  NUM_DESC   : 2;
  SLOT_WORDS : 2;
  MAX_FRAMES : 4;
  EVENT_DEPTH : 3;
  DISPATCH_DEPTH : 2;

type
  desc_t    : 0..NUM_DESC-1;
  packet_t  : 0..MAX_FRAMES;      -- MAX_FRAMES stands for no packet
  word_t    : 0..SLOT_WORDS;
  count_t   : 0..NUM_DESC;
  slot_state_t : enum { SLOT_FREE, FILLING, QUEUED, READING, DISCARD };
  event_kind_t : enum { ARRIVAL, HEAD_REPLY, ANNOUNCE, CLEAR_ALL };
  event_t : record
    kind   : event_kind_t;
    packet : packet_t;            -- arrival: its packet; reply: next head; announce: head
    sent   : packet_t;            -- reply: the packet unlinked, or none
    count  : count_t;             -- announce: packets queued
  end;
  dispatch_t : record
    clear_ack : boolean;
    packet    : packet_t;         -- what the core believed it picked, for checking only
  end;

var
  -- shell: slots and SDRAM
  slot_state : array [desc_t] of slot_state_t;
  slot_packet : array [desc_t] of packet_t;
  writes_queued : array [desc_t] of word_t;
  writes_issued : array [desc_t] of word_t;
  words_read : array [desc_t] of word_t;
  memory : array [desc_t] of array [0..SLOT_WORDS-1] of packet_t;

  -- shell: ingress frame in progress
  frame_active : boolean;
  frame_desc : desc_t;
  frame_words : word_t;
  frames_made : packet_t;

  -- shell: flow queue and announce walk
  queue : array [0..NUM_DESC-1] of desc_t;
  queue_length : count_t;
  walk_pending : boolean;
  walk_cleared : boolean;

  -- crossing FIFOs
  events : array [0..EVENT_DEPTH-1] of event_t;
  event_count : 0..EVENT_DEPTH;
  dispatches : array [0..DISPATCH_DEPTH-1] of dispatch_t;
  dispatch_count : 0..DISPATCH_DEPTH;
  awaiting_ack : boolean;         -- shell drops dispatches until the core acknowledges its clear

  -- core
  core_count : count_t;
  core_pending : boolean;
  core_saved : packet_t;
  core_head : packet_t;
  core_active : boolean;
  core_started : boolean;         -- flow configured and start bit set
  ack_owed : boolean;             -- clear acknowledge held until the start bit

  -- departures and resets
  departed_any : boolean;
  last_departed : packet_t;
  sys_resets : 0..1;
  sched_resets : 0..1;

procedure push_event(kind : event_kind_t; packet : packet_t; sent : packet_t; count : count_t);
begin
  assert event_count < EVENT_DEPTH "event FIFO overflow";
  events[event_count].kind := kind;
  events[event_count].packet := packet;
  events[event_count].sent := sent;
  events[event_count].count := count;
  event_count := event_count + 1;
end;

procedure pop_event();
begin
  for i : 0..EVENT_DEPTH-2 do
    if i + 1 < event_count then
      events[i] := events[i+1];
    end;
  end;
  undefine events[event_count-1];
  event_count := event_count - 1;
end;

procedure clear_events();
begin
  for i : 0..EVENT_DEPTH-1 do
    undefine events[i];
  end;
  event_count := 0;
end;

procedure clear_dispatch();
begin
  for i : 0..DISPATCH_DEPTH-1 do
    undefine dispatches[i];
  end;
  dispatch_count := 0;
end;

procedure push_dispatch(clear_ack : boolean; packet : packet_t);
begin
  assert dispatch_count < DISPATCH_DEPTH "dispatch FIFO overflow";
  dispatches[dispatch_count].clear_ack := clear_ack;
  dispatches[dispatch_count].packet := packet;
  dispatch_count := dispatch_count + 1;
end;

procedure pop_dispatch();
begin
  for i : 0..DISPATCH_DEPTH-2 do
    if i + 1 < dispatch_count then
      dispatches[i] := dispatches[i+1];
    end;
  end;
  undefine dispatches[dispatch_count-1];
  dispatch_count := dispatch_count - 1;
end;

procedure clear_core();
begin
  core_count := 0;
  core_pending := false;
  core_saved := MAX_FRAMES;
  core_head := MAX_FRAMES;
  core_active := false;
end;

function head_packet() : packet_t;
begin
  if queue_length = 0 then
    return MAX_FRAMES;
  else
    return slot_packet[queue[0]];
  end;
end;

startstate
begin
  for d : desc_t do
    slot_state[d] := SLOT_FREE;
    slot_packet[d] := MAX_FRAMES;
    writes_queued[d] := 0;
    writes_issued[d] := 0;
    words_read[d] := 0;
    for w : 0..SLOT_WORDS-1 do
      memory[d][w] := MAX_FRAMES;
    end;
    undefine queue[d];
  end;
  frame_active := false;
  undefine frame_desc;
  frame_words := 0;
  frames_made := 0;
  queue_length := 0;
  walk_pending := false;
  walk_cleared := false;
  clear_events();
  clear_dispatch();
  awaiting_ack := false;
  clear_core();
  core_started := true;
  ack_owed := false;
  departed_any := false;
  last_departed := MAX_FRAMES;
  sys_resets := 1;
  sched_resets := 1;
end;

-- Ingress and admission

ruleset d : desc_t do
  rule "frame start"
    !frame_active & frames_made < MAX_FRAMES & slot_state[d] = SLOT_FREE
  ==>
  begin
    slot_state[d] := FILLING;
    slot_packet[d] := frames_made;
    writes_queued[d] := 0;
    writes_issued[d] := 0;
    words_read[d] := 0;
    frame_active := true;
    frame_desc := d;
    frame_words := 0;
    frames_made := frames_made + 1;
  end;
end;

rule "frame word"
  frame_active & frame_words < SLOT_WORDS
==>
begin
  writes_queued[frame_desc] := writes_queued[frame_desc] + 1;
  frame_words := frame_words + 1;
end;

rule "frame end, good"
  frame_active & frame_words = SLOT_WORDS & event_count < EVENT_DEPTH
==>
begin
  queue[queue_length] := frame_desc;
  queue_length := queue_length + 1;
  slot_state[frame_desc] := QUEUED;
  -- a flow the walk has not reached gets no arrival, since its announce counts the packet
  if !walk_pending then
    push_event(ARRIVAL, slot_packet[frame_desc], MAX_FRAMES, 0);
  end;
  frame_active := false;
  undefine frame_desc;
  frame_words := 0;
end;

rule "frame end, bad"
  frame_active
==>
begin
  slot_state[frame_desc] := DISCARD;
  frame_active := false;
  undefine frame_desc;
  frame_words := 0;
end;

ruleset d : desc_t do
  rule "discarded slot freed"
    slot_state[d] = DISCARD & writes_issued[d] = writes_queued[d]
  ==>
  begin
    slot_state[d] := SLOT_FREE;
    slot_packet[d] := MAX_FRAMES;
  end;
end;

-- SDRAM chip of each slot: write queue ahead of read queue

ruleset d : desc_t do
  rule "write issued"
    writes_issued[d] < writes_queued[d]
  ==>
  begin
    memory[d][writes_issued[d]] := slot_packet[d];
    writes_issued[d] := writes_issued[d] + 1;
  end;

  rule "read word issued"
    slot_state[d] = READING & words_read[d] < SLOT_WORDS
    & writes_issued[d] = writes_queued[d]
  ==>
  begin
    assert writes_issued[d] = SLOT_WORDS "read issued before every write of its slot";
    assert memory[d][words_read[d]] = slot_packet[d] "read returned another frame's data";
    words_read[d] := words_read[d] + 1;
  end;

  rule "read complete"
    slot_state[d] = READING & words_read[d] = SLOT_WORDS
  ==>
  begin
    assert !departed_any | slot_packet[d] > last_departed "packets of the flow left out of order";
    departed_any := true;
    last_departed := slot_packet[d];
    slot_state[d] := SLOT_FREE;
    slot_packet[d] := MAX_FRAMES;
    words_read[d] := 0;
  end;
end;

-- Buffer manager: dispatch and announce walk

rule "stale dispatch dropped"
  dispatch_count > 0 & awaiting_ack
==>
begin
  if dispatches[0].clear_ack then
    awaiting_ack := false;
  end;
  pop_dispatch();
end;

rule "clear acknowledge taken"
  dispatch_count > 0 & !awaiting_ack & dispatches[0].clear_ack
==>
begin
  pop_dispatch();
end;

rule "dispatch served"
  dispatch_count > 0 & !awaiting_ack & !dispatches[0].clear_ack
  & event_count < EVENT_DEPTH & !walk_pending
  & forall d : desc_t do slot_state[d] != READING end
==>
var
  unlinked : desc_t;
begin
  if queue_length = 0 then
    push_event(HEAD_REPLY, MAX_FRAMES, MAX_FRAMES, 0);
  else
    unlinked := queue[0];
    assert dispatches[0].packet = slot_packet[unlinked] "core picked with another packet's length";
    for i : 0..NUM_DESC-2 do
      if i + 1 < queue_length then
        queue[i] := queue[i+1];
      end;
    end;
    undefine queue[queue_length-1];
    queue_length := queue_length - 1;
    slot_state[unlinked] := READING;
    words_read[unlinked] := 0;
    push_event(HEAD_REPLY, head_packet(), slot_packet[unlinked], 0);
  end;
  pop_dispatch();
end;

rule "announce walk starts"
  walk_pending & !walk_cleared & event_count < EVENT_DEPTH
==>
begin
  push_event(CLEAR_ALL, MAX_FRAMES, MAX_FRAMES, 0);
  walk_cleared := true;
end;

rule "announce walk reaches the flow"
  walk_pending & walk_cleared & !awaiting_ack & event_count < EVENT_DEPTH
==>
begin
  if queue_length > 0 then
    push_event(ANNOUNCE, head_packet(), MAX_FRAMES, queue_length);
  end;
  walk_pending := false;
  walk_cleared := false;
end;

-- Core

rule "core event"
  event_count > 0 & !(events[0].kind = CLEAR_ALL & ack_owed)
  & (core_started | events[0].kind = CLEAR_ALL)
==>
var
  e : event_t;
begin
  e := events[0];
  pop_event();
  switch e.kind
  case ARRIVAL:
    if core_pending then
      if core_count = 0 then
        core_saved := e.packet;
      end;
    else
      if core_count = 0 then
        core_head := e.packet;
        core_active := true;
      end;
    end;
    assert core_count < NUM_DESC "core count above the descriptors in use";
    core_count := core_count + 1;
  case HEAD_REPLY:
    assert core_pending "reply without a pick";
    core_pending := false;
    if e.sent = MAX_FRAMES then
      -- the shell was empty, so the pick was void
      core_count := 0;
    end;
    if core_count > 0 then
      if e.packet != MAX_FRAMES then
        core_head := e.packet;
      else
        core_head := core_saved;
      end;
      core_active := true;
    end;
    core_saved := MAX_FRAMES;
  case ANNOUNCE:
    core_count := e.count;
    core_pending := false;
    core_head := e.packet;
    core_active := true;
  case CLEAR_ALL:
    clear_core();
    ack_owed := true;
  end;
end;

rule "software configures the flow and sets the start bit"
  !core_started
==>
begin
  core_started := true;
end;

rule "core sends its clear acknowledge"
  ack_owed & core_started & dispatch_count < DISPATCH_DEPTH
==>
begin
  push_dispatch(true, MAX_FRAMES);
  ack_owed := false;
end;

rule "core pick"
  core_active & !core_pending & !ack_owed & dispatch_count < DISPATCH_DEPTH
==>
begin
  assert core_count > 0 "active flow with no packets";
  assert core_head != MAX_FRAMES "active flow with no head length";
  push_dispatch(false, core_head);
  core_count := core_count - 1;
  core_pending := true;
  core_active := false;
  core_head := MAX_FRAMES;
end;

-- Resets of one domain alone

rule "sys_clk reset"
  sys_resets > 0
==>
begin
  sys_resets := sys_resets - 1;
  for d : desc_t do
    slot_state[d] := SLOT_FREE;
    slot_packet[d] := MAX_FRAMES;
    writes_queued[d] := 0;
    writes_issued[d] := 0;
    words_read[d] := 0;
    undefine queue[d];
  end;
  frame_active := false;
  undefine frame_desc;
  frame_words := 0;
  queue_length := 0;
  walk_pending := false;
  walk_cleared := false;
  clear_events();
  clear_dispatch();
  awaiting_ack := true;
  push_event(CLEAR_ALL, MAX_FRAMES, MAX_FRAMES, 0);
end;

rule "sched_clk reset"
  sched_resets > 0
==>
begin
  sched_resets := sched_resets - 1;
  clear_core();
  core_started := false;
  ack_owed := false;
  clear_events();
  clear_dispatch();
  awaiting_ack := true;
  walk_pending := true;
  walk_cleared := false;
end;

-- Properties

invariant "queued slots are exactly the queue"
  forall d : desc_t do
    (slot_state[d] = QUEUED) =
      exists i : 0..NUM_DESC-1 do i < queue_length & queue[i] = d end
  end;

invariant "a slot is queued at most once"
  forall i : 0..NUM_DESC-1 do forall j : 0..NUM_DESC-1 do
    (i < queue_length & j < queue_length & i != j) -> queue[i] != queue[j]
  end end;

-- Only an arrival after a sys_clk reset that came before the start bit may wait for it
invariant "no announce waits for the start bit"
  (event_count > 0 & !core_started) -> events[0].kind != ANNOUNCE;

invariant "core count matches the shell when quiet"
  (event_count = 0 & dispatch_count = 0 & !core_pending & !walk_pending) ->
    core_count = queue_length;

liveness "every descriptor comes back"
  !frame_active & event_count = 0 & dispatch_count = 0 & !core_pending & core_count = 0
  & forall d : desc_t do slot_state[d] = SLOT_FREE end;
