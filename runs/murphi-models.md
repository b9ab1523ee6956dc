# Protocol models, first runs

Command: `python3 model/murphi/run_models.py` (rumur 2025.02.02, verifier built with
`cc -O2 -mcx16`, deadlock detection off, liveness on). Each model runs in under 40 s.

| model | size | states | result |
|---|---|---|---|
| descriptors.m | 1 flow, 2 slots (one per chip), 2 words per slot, 4 frames, one reset of sys_clk and of sched_clk | 1,096,012 | no error |
| credit.m | 1 channel, counters modulo 16, window 4, buffer 4, packets of 1 or 2, two link losses, one modulator restart, one scheduler reset, one clock outage | 4,620,194 | no error |
| tag_pipeline.m | 1 group, 3 flows (two on one channel, one bonded over two), tags modulo 32, 3 arrivals, engine of read, compute and write-back stages and a tree stage | 1,033,868 | no error |

## Stale dispatch across a sys_clk reset

The first version of the descriptor model failed with "reply without a pick". A frame was
linked and seen by the core, sys_clk reset, and the core picked the flow before the clear
event reached it. The shell served that dispatch from its empty queue, and the core then met
a reply it had never asked for. With a new frame linked in between, the same dispatch unlinks
a packet that the core does not know about, so the next pick carries the wrong length.

We fixed it in the protocol. After a sys_clk reset, and whenever the core side is reset, the
shell drops every dispatch until the core sends a clear acknowledge (a dispatch of flow 0xFFF),
which the core queues behind every dispatch it issued before it saw the clear.

## Modulator restart inside the window

The first version of the credit model failed with "more than the window committed beyond the
RF". After a modulator restart A is 0, and when our count T is within one window of 0 the jump
check passes, so the channel picks with packets still queued and on the wire. With 16-bit
counters and a 4 KB window this happens one time in 16. The credit message now carries a
3-bit restart count, and a change of it sends the channel into resync.

| check | before | after |
|---|---|---|
| descriptors.m | failed after 4,987 states | no error, 1,096,012 states |
| credit.m | failed after 1,440,324 states | no error, 4,620,194 states |

## Planted faults

Each fault below is put into a copy of a model by the runner, which fails unless the model
then reports an error.

| model | fault | caught by |
|---|---|---|
| descriptors.m | read issued before the slot's writes | assertion |
| descriptors.m | arrival sent for a flow the announce walk has not reached | assertion (wrong length) |
| descriptors.m | no clear acknowledge after a sys_clk reset | assertion (reply without a pick) |
| credit.m | T reloaded while packets are in flight | invariant (window) |
| credit.m | no idle reload after link losses | liveness |
| credit.m | no restart count | invariant (window) |
| tag_pipeline.m | forwarding from the two ops ahead only | assertion (flow state) |
| tag_pipeline.m | pick enters while earlier ops of the group are in the engine or trees | assertion (pick) |
| tag_pipeline.m | pick enters while the group awaits its reply | assertion (pick while pending) |

## Forwarding depth of the tag engine

The plan forwards state between operations on the same group or flow in adjacent cycles. The
pipeline model shows that this is not enough when the RAM reads are registered. An op presents
its addresses on entry, has its data one edge later, registers its result one edge after that
and writes it back on the next edge, so the three ops ahead of it can still change what it read
(the oldest of them writes on the very edge of the read). With forwarding from only the two ops
ahead the model fails after 6,034 states on two arrivals of one flow three cycles apart. The
specification therefore asks for forwarding from every op between read and write-back.

## What the models leave out

Both models have one flow or one channel, so interleaving between flows and the multi-flow
announce walk are only covered by the rule that the walk sends no arrival for a flow it has not
reached. The pending bit and the saved length are never needed in the descriptor model,
because every event goes through one ordered FIFO; they stay in the design against a future
change of that ordering, and the mutation that removes them is equivalent here. The credit
model assumes that the resync wait covers the wire delay and the age of a message, which it
expresses as "no pick since the message was made". The pipeline model has one group, so the pick hold of one
group against the ops of another is not exercised, and its engine has the stage count of the
specification rather than that of the RTL, whose sorter adds its own levels (the hold waits for
the tree stage as a whole).

## Tag pipeline with the realign rule (commit 1610e93)

The pipeline model predated the realign rule. Its sequential rules lifted only a waking set,
kept a finish tag up to `MAX_INCREMENT` ahead and had no steps 4 and 5 of a pick, and its
engine forwarded the whole group state from every operation ahead. We brought both halves up
to the Tag arithmetic and Tag engine sections of the Scheduler chapter.

- The sequential rules lift every trailing narrow set at an activation, and the wide set when
  the activation wakes it, keep a finish tag only within the flow's stored increment
  (`inc = head x iw`), raise the wide clock at every pick (step 4) and lift every trailing
  narrow set at a pick of a flow's last packet (step 5). They keep the compares of the text.
- The engine forwards flow state from the three operations ahead as before, busy counts from
  every operation, and the group clock, the raw clocks and the offsets only from a pick. A
  pick moves its own set's clock and the wide clock, and both are forwarded.
- The engine's lifts make no compare. An activation's lift reaches the offsets two cycles
  after its write-back and is not forwarded, because only a pick reads offsets and picks are
  held. The model compares each lift with the sequential rules and checks
  `V - D <= C + O <= V` on every set as an invariant.

Command: `make model` (rumur 2025.02.02, `cc -O2 -mcx16`, three verifier threads, deadlock
detection off, liveness on).

| check | before, 3dc24ad | after, 1610e93 |
|---|---|---|
| tag_pipeline.m | no error, 1,033,868 states, 47 s | no error, 1,032,140 states, 72 s |
| descriptors.m | no error, 1,096,012 states | no error, 1,096,012 states, 13 s |
| credit.m | no error, 4,620,194 states | no error, 4,620,194 states, 28 s |
| planted faults | 9 of 9 caught | 11 of 11 caught |

The whole target took 11 minutes, most of it compiling the five verifiers of the pipeline
model. No counterexample came up, so the realign rule as the Scheduler chapter describes it,
with its shortcuts, needed no change.

| model | fault | caught by |
|---|---|---|
| tag_pipeline.m | wide clock forwarded only from a pick of the wide set | assertion (flow state), after 378,084 states |
| tag_pipeline.m | narrow sets lifted at every pick, not only at a flow's last packet | assertion (group state), after 558,466 states |

The trace of the first fault has two arrivals of flow 1 and two picks of it on channel 0.
The arrival that activates the bonded flow 2 enters the engine right behind the second pick,
which raised the wide clock, and takes the stale wide clock as its start tag. The unit test of
`tm_sched` has the same case as a directed test (a wide clock raised by a pick one and two
cycles ahead), so the counterexample needed no new test.

The pipeline model still leaves out a second narrow set, so a narrow set other than the
activating flow's own is lifted only behind an activation of the wide flow. With one wide
flow the wide set always wakes when it activates. Its lag limit is two increments where the
RTL has four, and configuration writes, clears, announces, void replies and the variant B
functions are not modelled. The earlier limits (one group, the stage count of the
specification) still hold.

## Tag pipeline with the corrected realign rule (740b381)

The pipeline model still had the rule of 1610e93, which the RTL and the Python model left at
c65295d. We brought it to the corrected rule. An activation or a last packet marks the
group, and the group's next pick that finds a candidate realigns N0 by its root. The engine
forms the narrow key from `C`, `V - O` and `V - C` in the stage before the compare, lifts N0 in
the execute stage by its root or by its clock without a compare, and forwards to the op just
behind a pick only the clock of its own set or of the wide set, as the Tag engine section
said. The bonded flow became flow 0, so that equal keys are decided by the set.

A fresh start with three arrivals passed (2,100,368 states with the warm start below), and a
fresh start with four passed too, in 12,773,612 states and 13 minutes. The case we suspected
from the RTL needs six arrivals from a fresh start. So we added a warm start: N0 three behind
`V` and flow 2 idle with the finish tag of a packet of length 2. With it the model failed
after 427,244 states (11 s):

```
Assertion failed: engine flow state differs from the sequential rules
Rule "packet arrives", f: 0, length: 1 fired.
Rule "packet arrives", f: 2, length: 1 fired.
Rule "engine clock, pick enters", c: 1 fired.
Rule "engine clock, event enters" fired.        (arrival of flow 1)
```

Flow 2 activates at its old tag 2 while N0 trails `V` by 3, so the pick of the bonded flow on
channel 1 realigns N0 by its root and raises its clock from 0 to 2. The arrival of flow 1
enters one cycle later and gets the clock from before the pick, because the pick was of the
wide set. Its stale tag 0 lies in the window of that clock, so it keeps it and starts below
`V`. The sequential rules start it at 2.

The fix is in the tag engine (eb3c0c0). An operation just behind a pick of its group now
takes the new clock of its own set whatever the set of the pick (`wb_pick_clock` is
`pick_clocks` of the next op's set). The realign clock case of the `tm_sched` unit test has the
same trace in RTL form: bonded flow and root picked so that `V` is 300,000 and the root's tag
100,000 with the set clock at 0, then a fresh narrow flow activating one and two cycles
behind the realigning pick. Before the fix variant A seed 1 failed `check-ops` at that flow's
pick:

```
FAIL build/sched/unit/ops_A_1.log: line 740: pick differs
  trace: P 0 54 100 0 100000 600000
  model: P 0 53 100 100000 200000 600000  (P channel flow length S F V)
```

Command: `python3 model/murphi/run_models.py --work build/murphi --threads 2` (the runner of
`make model` with two threads instead of three), rumur 2025.02.02, at 740b381.

| check | before, 0ed8831 (rule of 1610e93) | after, 740b381 |
|---|---|---|
| tag_pipeline.m | no error, 1,032,140 states | no error, 2,100,368 states, 114 s |
| tag_pipeline.m, old forward condition | not modelled | error after 427,244 states, 11 s |
| descriptors.m | no error, 1,582,050 states | no error, 1,582,050 states, 22 s |
| credit.m | no error, 4,620,194 states | no error, 4,620,194 states, 29 s |
| planted faults | 12 of 12 caught | 15 of 15 caught |

The whole runner took about 16 minutes. The planted faults of the new rule are the old
forward condition (9 s), a realigned set that keeps its clock (7 s), a realign of a set whose
root is at or above `V` (34 s) and equal keys going to the wide root (4 s). The fault of the
old rule, narrow sets lifted at every pick, has no logic left to change and was dropped.

The model leaves out a second narrow set, low-latency picks, configuration writes, clears,
announces and void replies, and its start states are only the fresh one and one warm one.
Other histories that would need more arrivals to reach are not explored.

## Tag pipeline with configuration writes (d6e8285)

The pipeline model had no configuration writes. We added them as the Tag engine section of
the Scheduler chapter builds them, with no stall or bypass beyond the ones it states. Software
makes one write, which moves flow 0 or flow 1 to the other set or changes the weight of
flow 2 from 1 to 2. The write waits in the register port, enters the engine ahead of any
pick or event, and nothing enters for six cycles behind it. Its execute stage sets `restart`
from the count and pending bit forwarded from the three ops ahead and from the stored set.
The configuration is written back with it and never forwarded.

The early set copy takes the new set at write-back. In the RTL it is read in stage 1, seven
cycles before the op's own write-back, so the gap of six is exactly long enough. Our engine
reads its tables three cycles before write-back, so the model holds each write of the copy
back four cycles, and every op sees the copy that its stage 1 would have read. An arrival or
a reply takes its set clock and its tree from that copy.

The trees are now kept per set. A pick removes its flow from the tree it read and an op that
starts a flow waiting inserts it into the tree of its set copy. A flow that starts waiting
with `restart` set takes the clock of that set as its start tag and sets the realign mark.
The sequential rules follow the operation list of Tag arithmetic, with the place of a
waiting flow kept apart from its configured set.

New checks:

| check | kind |
|---|---|
| configuration and `restart` of the engine against the sequential rules | assertion in the execute stage |
| a restarted flow starts in the tree of its new set at that set's clock, taken from the sequential rules' clock and not their tag | assertion in the execute stage |
| a tree update never inserts a flow that is in a tree, nor removes one from a tree it is not in | assertions where the update lands |
| a flow waits in one tree at most | invariant |
| a pick takes its flow from the tree in which the sequential rules have it waiting | assertion at the pick |
| a waiting flow whose `restart` is clear is in the tree of its configured set | invariant on the sequential rules |
| the set copy and the trees settle to the tables | invariants while the engine is idle |

Together they check that a flow written while it waits moves at its next pick. The pick
takes it from the tree it read, which leaves it in no tree, and its reply puts it into the
tree of its new set at that set's clock.

The model no longer keeps the busy count of each set. No rule of the tag arithmetic reads it,
and in `tm_sched` at f4634bc the count is read only to form its own next value. It would also
go wrong after a set change. A flow that is pending in N0 when software moves it to W, and
whose reply finds no packet, is counted down in W.

### Run time

The first version allowed one write of either field of any flow from both starts. It had
passed 38 million states after 15 minutes and was stopped. We then removed state that the
engine cannot see, none of which changes what reaches it:

- A channel may ask at any time, so a pick now enters whenever its hold allows, and the
  request flag of each channel is gone.
- The event FIFO holds one event. The shell and the channels can refill it between any two
  clocks, so every order and spacing of events still reaches the engine.
- A stage keeps only the row of its own flow, and a stage past execute keeps only what
  write-back and forwarding use (the idle fields are undefined).

Then we cut the writes down to the three of the first paragraph, and left the warm start
without writes. Most of the time goes into the proof of the liveness property, which rumur
makes on one thread after the search.

| version | states | time |
|---|---|---|
| any write from both starts, two event slots, request flags | over 38,140,000, stopped | over 900 s, 3 threads |
| moves of any flow from the fresh start, one event slot | 3,168,613, no error | 258 s, 2 threads |
| the same with stage records of one flow | 1,661,464, no error | 154 s, 2 threads |
| any write from the fresh start | 3,120,632, no error | 282 s, 3 threads |
| moves of any flow and the weight of flow 2 | 2,147,806, no error | 215 s, 3 threads |
| moves of flows 0 and 1 and the weight of flow 2 (kept) | 1,681,650, no error | 152 s, 3 threads |

The runs of 2 threads shared the machine with a second verifier, and every run shared it with
other jobs.

### Planted faults

The runner plants each fault below in a copy of the model. The states are those of a run
with one verifier thread.

| fault | caught by |
|---|---|
| five cycles after a configuration write instead of six | assertion (flow state), after 89,451 states |
| no restart on a change of set | assertion (flow state), after 2,869 states |
| tree update takes its set from the configuration | assertion (removal from a tree the flow is not in), after 290,556 states |
| restart without the realign mark | invariant (tables settle to the sequential rules), after 849,891 states |
| restart keeps the stored tag, in the engine and the sequential rules alike | assertion (restart clock), after 571,138 states |
| pick leaves its flow in the tree | invariant (tree view settles), after 113,333 states |
| configuration gap never runs out | liveness (the engine drains), after the search of 1,122,013 states |

The trace of the first fault is short. From the fresh start a packet of flow 0 arrives and
waits in the event slot, software moves flow 0 from W to N0, and the write enters. The
arrival enters six cycles after the write, reads W from the set copy, which takes N0 one
cycle later, and activates flow 0 in W. The sequential rules activate it in N0.

Some checks only back up others, so they never fire first on the faults above. We planted a
fault for each of them once, with the checks that would fire first turned off, and did not
keep these copies.

| check | fault, checks turned off | result |
|---|---|---|
| no insertion of a flow that is in a tree | pick leaves its flow in the tree, tree view check off | assertion, after 272,097 states |
| one tree at most | pick of a written flow leaves it in its old tree, insertion and tree view checks off | invariant, after 773,647 states |
| pick from the tree the flow waits in | every insertion goes to W, tree view check and pick compare off | assertion, after 24,312 states |
| configuration against the sequential rules | execute stage of a write keeps the old configuration | assertion, after 747 states |
| set copy settles | the delayed copy is never written | invariant, after 63,348 states |
| waiting flow without a restart is in its set's tree | sequential rules set no restart on a change of set | invariant, after 342 states |

### Result

Command: `make model` at d6e8285 (rumur 2025.02.02, `cc -O2 -mcx16`, three verifier threads,
deadlock detection off, liveness on). The commit after it changed only comments of the model.

| check | before, 740b381 | after, d6e8285 |
|---|---|---|
| tag_pipeline.m | no error, 2,100,368 states, 114 s (two threads) | no error, 1,681,650 states, 169 s |
| descriptors.m | no error, 1,582,050 states, 22 s | no error, 1,582,050 states, 22 s |
| credit.m | no error, 4,620,194 states, 29 s | no error, 4,620,194 states, 27 s |
| planted faults | 15 of 15 caught | 22 of 22 caught |

The whole target took 32 minutes, most of it compiling the sixteen verifiers of the pipeline
model. The pipeline model needed 169 s here against 152 s when it ran alone, and the fault of
the gap that never runs out took 212 s, within the ten minutes that the runner gives a planted
fault. The state counts of 740b381 and d6e8285 cannot be compared, because the older model
kept the channel requests and two event slots.

No counterexample against the rule of the Scheduler chapter came up, so the model adds no
unit case. The case of the first planted fault is a useful directed case for the `tm_sched`
unit test all the same. An arrival of an idle flow that issues seven cycles after a write
moving that flow to another set, the first cycle that the gap allows, must start in the new
set at its clock.

The model leaves out a second write, writes from the warm start, a change of flow 2's set
and of the weights of flows 0 and 1, an `iw` of 0 with its count in `0x0340`, and reads of
the flow status. It keeps no busy counts, and it still has one group, one narrow set and no
clear, announce, void reply or variant B function.
