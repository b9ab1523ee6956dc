-- Credit accounting of one channel across link losses, loss and return of the credit clock,
-- a reset of the scheduler side and a restart of the modulator. Byte counts are scaled to
-- small units and wrap at 16, as the 16-bit counters of the design wrap at 65,536.

const
  MODULUS    : 16;
  WINDOW     : 4;
  BUFFER     : 4;
  MAX_PACKET : 2;
  QUEUE_DEPTH : 2;
  EPOCHS     : 4;
  LOSSES     : 2;

type
  count_t  : 0..MODULUS-1;
  size_t   : 0..MAX_PACKET;
  epoch_t  : 0..EPOCHS-1;
  state_t  : enum { READY, RESYNC };
  message_t : record
    accepted : count_t;
    queued   : 0..BUFFER;
    quiet    : boolean;       -- nothing of ours was queued or on the wire when it was made
    epoch    : epoch_t;       -- our pick count when it was made
    restarts : boolean;       -- modulator restart epoch, one bit here
  end;

var
  -- scheduler side
  state      : state_t;
  dispatched : count_t;       -- T
  seen_accepted : count_t;    -- A of the last message taken
  seen_queued : 0..BUFFER;    -- Q of the last message taken
  seen_restarts : boolean;
  epoch      : epoch_t;
  framer     : array [0..QUEUE_DEPTH-1] of size_t;
  framer_count : 0..QUEUE_DEPTH;
  wire       : size_t;        -- 0 when empty
  clock_ok   : boolean;

  -- modulator
  accepted   : count_t;       -- A
  queued     : 0..BUFFER;     -- Q
  restarts   : boolean;
  message    : message_t;
  message_full : boolean;

  -- fault budget
  losses_left   : 0..LOSSES;
  restarts_left : 0..1;
  resets_left   : 0..1;
  outages_left  : 0..1;

function framer_bytes() : 0..QUEUE_DEPTH*MAX_PACKET;
var
  total : 0..QUEUE_DEPTH*MAX_PACKET;
begin
  total := 0;
  for i : 0..QUEUE_DEPTH-1 do
    if i < framer_count then
      total := total + framer[i];
    end;
  end;
  return total;
end;

function outstanding() : count_t;
begin
  return (dispatched + MODULUS - seen_accepted) % MODULUS;
end;

function may_pick() : boolean;
begin
  return state = READY & clock_ok & framer_count < QUEUE_DEPTH
         & outstanding() + seen_queued + MAX_PACKET <= WINDOW;
end;

procedure clear_framer();
begin
  for i : 0..QUEUE_DEPTH-1 do
    framer[i] := 0;
  end;
  framer_count := 0;
end;

procedure drop_message();
begin
  undefine message;
  message_full := false;
end;

startstate
begin
  state := RESYNC;
  dispatched := 0;
  seen_accepted := 0;
  seen_queued := 0;
  seen_restarts := false;
  restarts := false;
  epoch := 0;
  clear_framer();
  wire := 0;
  clock_ok := true;
  accepted := 0;
  queued := 0;
  drop_message();
  losses_left := LOSSES;
  restarts_left := 1;
  resets_left := 1;
  outages_left := 1;
end;

-- Scheduler side

ruleset size : 1..MAX_PACKET do
  rule "pick"
    may_pick()
  ==>
  begin
    assert framer_bytes() + wire + queued + size <= WINDOW "more than the window committed beyond the RF";
    framer[framer_count] := size;
    framer_count := framer_count + 1;
    dispatched := (dispatched + size) % MODULUS;
    epoch := (epoch + 1) % EPOCHS;
  end;
end;

rule "packet onto the link"
  framer_count > 0 & wire = 0
==>
begin
  wire := framer[0];
  for i : 0..QUEUE_DEPTH-2 do
    framer[i] := framer[i+1];
  end;
  framer[QUEUE_DEPTH-1] := 0;
  framer_count := framer_count - 1;
end;

rule "message taken"
  message_full & clock_ok
==>
var
  reload : boolean;
begin
  reload := message.quiet & message.epoch = epoch & framer_count = 0;
  if state = READY then
    if message.restarts != seen_restarts
       | (dispatched + MODULUS - message.accepted) % MODULUS > WINDOW then
      state := RESYNC;
    else
      seen_accepted := message.accepted;
      seen_queued := message.queued;
      if reload then
        dispatched := message.accepted;
      end;
    end;
  else
    if reload then
      dispatched := message.accepted;
      seen_accepted := message.accepted;
      seen_queued := message.queued;
      seen_restarts := message.restarts;
      state := READY;
    end;
  end;
  drop_message();
end;

-- Modulator

rule "packet accepted"
  wire > 0
==>
begin
  assert queued + wire <= BUFFER "modulator buffer overflow";
  accepted := (accepted + wire) % MODULUS;
  queued := queued + wire;
  wire := 0;
end;

rule "RF drains a unit"
  queued > 0
==>
begin
  queued := queued - 1;
end;

rule "message sent"
  !message_full & clock_ok
==>
begin
  message.accepted := accepted;
  message.queued := queued;
  message.quiet := framer_count = 0 & wire = 0;
  message.epoch := epoch;
  message.restarts := restarts;
  message_full := true;
end;

-- Faults

rule "packet lost on the link"
  wire > 0 & losses_left > 0
==>
begin
  losses_left := losses_left - 1;
  wire := 0;
end;

rule "modulator restart"
  restarts_left > 0
==>
begin
  restarts_left := restarts_left - 1;
  accepted := 0;
  queued := 0;
  restarts := !restarts;
  wire := 0;
  drop_message();
end;

rule "scheduler reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  state := RESYNC;
  dispatched := 0;
  seen_accepted := 0;
  seen_queued := 0;
  clear_framer();
  drop_message();
end;

rule "credit clock lost"
  clock_ok & outages_left > 0
==>
begin
  outages_left := outages_left - 1;
  clock_ok := false;
  state := RESYNC;
  drop_message();
end;

rule "credit clock back"
  !clock_ok
==>
begin
  clock_ok := true;
end;

-- Properties

invariant "committed bytes within the window"
  framer_bytes() + wire + queued <= WINDOW;

liveness "the channel can take a maximum-size packet again"
  state = READY & clock_ok & outstanding() + seen_queued + MAX_PACKET <= WINDOW;
