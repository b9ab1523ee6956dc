# Reference models

The `model` package holds the Python reference models of the scheduler and of the packet path.
It needs only Python 3.11 and, for its tests, pytest. Every command runs from the repository root
and exits with 0 only on a pass. A missing file, an empty input or a line that does not parse is
a failure.

| Command | Checks |
|---|---|
| `python3 -m model check-ops <ops.log> --variant A` | every pick of a recorded operation trace against the tag model |
| `python3 -m model check-traffic build/tb/<test>` | a testbench folder against the traffic model |
| `python3 -m model long --variant A --seconds 20` | generated long runs with the fairness checks |
| `python3 -m pytest -q model` | unit tests and the hand-written cases in `tests/cases/model/` |

## Tag model

`tags.py` is the sequential form of the tag engine and the member sorters, written from the tag
arithmetic in the Scheduler chapter of the specification. It keeps the group clock `V`, the clock
`C` and offset `O` of each of the five sets of a group, and the state of every flow. Under the
`fixed` and `clock` rules a flow that activates a set with no other active or picked member first
lifts that set to `V`, and `--old-activation` leaves that lift out, for comparing old traces. The
`realign` rule lifts a waking set at the next pick instead. A set is
kept as a plain set of flows whose root is found by a scan, using the same order as the trees
(smaller tag by signed 32-bit difference, then lower flow number). Across the narrow and the wide
root the key is the tag plus its set offset. The scan also reports a set whose live tags span
half the tag range, because the order is not defined there and a tree could pick differently.

The default lag rule, `realign`, is the arithmetic of the RTL. An activation, or a pick that
takes a flow's last packet, marks the group. The next pick of the group that finds a candidate
first lifts every narrow set whose lowest waiting tag (its root, or its clock when its tree is
empty) trails `V`, so that this tag lands on `V`, and raises the set's clock to it. A set whose
root already stands at or above `V` is left alone. Equal keys of the narrow and the wide root
go to the narrow root. Every pick raises the raw clock of the wide set to `V` if it trails, so a
bonded flow never starts below `V`. An activation keeps the flow's finish tag only if it lies at
most the flow's last increment (`head x iw` as stored when the head was set) ahead of its set
clock. Two earlier rules are kept for studies with `--lag-rule` (for `check-ops` and `long`).
`clock` lifted every narrow set's clock to `V` at the activation or last pick itself, which put
a backlogged narrow flow a whole packet above `V` each time, and a bonded flow that kept
emptying and restarting then took its channel. `fixed` only keeps every set within `D` of `V`
and lets a finish tag stand up to `MAXINC` ahead. `clock` fails the `restart` long run and
`fixed` fails the check across sets in `mixed`.

In variant B a flow can be low-latency (`low`) and can have a shaping profile, as the Variant B
functions section of the Scheduler chapter gives them. The model keeps each group's low-latency
flows in entry order and serves the oldest one whose set holds the channel before the trees,
without moving a clock or the flow's tag. Each shaped flow has the theoretical times of its two
buckets, and a flow that starts waiting while they do not cover its head packet is held until an
`E` line releases it. Variant B lines can end in `@t`, the engine time, which a shaped flow needs,
and the configuration line has two more fields. `Y` lines give the profiles. Two checks stand apart from the pick rule: a
pick of the fair queuer while a low-latency flow waits for the channel, and a pick of a shaped
flow before its buckets cover the packet, are both errors. `unfair="low-last"` and
`unfair="unshaped"` (in the Python interface only) break the rules so that the tests can show
each check failing.

A configuration write is allowed at any time, as Configuration changes in service in the
Scheduler chapter gives it. The model keeps the place of a waiting flow (the tree or low-latency
list of the set in which it started waiting) apart from its configuration, so a write never moves
it. The next pick takes it from that place and moves the clocks of that set. A write that changes
the set or the class, or finds the flow idle, sets `restart`, and the next time the flow starts
waiting (activation, a reply that puts it back, announce, release) it starts at `C[set(f)]` and
marks its group. An increment is formed with the `iw` in force when the head is set, and an `iw`
of 0 is charged as 65,535 and counted as register `0x0340` counts it (`unconfigured_report()`,
cleared by `clear_unconfigured_report()`, kept across `EV_CLEAR`). `status(f)` gives register
`0xD000 + f`. A `Y` line takes effect at its place in the trace, and a pick of a shaped flow is
refused only when the last check of that flow did not find it covered, so a pick after a profile
write may leave `X` ahead of `t`.

`check-ops` replays the trace line by line. Every `P` line must match the model in flow, length,
`S`, `F` and `V` (raw tags, `V` after the offsets are updated), and the first mismatch is
reported with its line number. Operations that the engine must never see are errors too, for
example a pick of a group that still has a pick outstanding, a reply for a flow that has no pick
outstanding, a configuration field out of range, or a reply whose dispatched length is neither 0
nor the picked length. Empty picks that come directly before a clear are not computed,
because the engine answers every request it holds with nothing before it clears.

## Traffic model

`traffic.py` reads `config.json`, `frames_in.log`, `frames_out.log` and `summary.json` of one
test. A frame is admissible when it has a flow table entry, a good FCS and a length of 60 to
1,518 bytes. Each admissible frame may leave only on the channels of its flow's set. Every output
packet must match an admissible input by id, flow and length, with a good CRC, on an enabled
channel of its set, and no id may leave twice. Per flow, sequence numbers start at 0 and rise by
one per packet in arrival order.

Drops for the pool reserve, the queue limit and receive FIFO overflow depend on timing the model
does not have. Admissible frames that never left are therefore accepted when their number is at
most the sum of those three counters in `summary.json`, or when the test allows drops. The
static drop counters, where present, must match the model.

| `summary.json` key | Default | Meaning |
|---|---|---|
| `drained` | true | traffic stopped and the design drained, so missing frames are judged |
| `resets` | 0 | domain resets in the test. Frames may be missing, and a sequence may restart near 0 with gaps. |
| `drops_allowed` | false | missing frames are not an error (also read from `config.json`) |
| `drops` | none | DUT counter totals: `no_flow`, `bad_fcs`, `runt`, `oversize`, `reserve`, `queue_limit`, `rx_overflow` |

A `link_lost.log` in the folder (`t_ns channel flow seq len id`) is read when present. It lists
packets that the testbench corrupted on the egress link, which left the chip but were rejected
by the modulator. They are checked like output packets and keep their sequence numbers, so the
flow shows no gap and the frame is not missing.

An `events.log` in the folder (`t_ns kind [argument]`) is read when present. Each `reset_end`
counts as a reset, each `epoch` starts a new run of sequence numbers for every flow, and frames
that start more than 20 us after the last reset ends (2 us after the following `configured`)
must leave even in a test with resets.

## Long runs

`longrun.py` drives the tag model at the level of operations. Each channel has a 60 Mb/s token
bucket capped at 1,548 bytes and asks when it holds a maximum-size packet. A group takes one pick
at a time, and the reply returns 0.6 to 2.5 us after the pick with the head length the shell saw
at its dispatch, so later arrivals can overtake it. Each pick's length is compared with the head
of the flow's queue. Inverse weights are between 6,000 and 65,535, so group clocks wrap every few
milliseconds.

Two checks run on every pick. For two flows of one group with the same set, both backlogged, the
spread of their normalized service difference (bytes times `iw`) over the interval must stay
within one maximum-size packet per channel of the group, 4 x 1,518 x the larger `iw`. For a flow
picked on channel c while a flow of another set is eligible on c, the picked flow's normalized
service must not exceed the other's by more than one maximum-size packet (1,518 x the larger
`iw`). Service for this second check is counted from the last time any flow of the group started
or stopped being backlogged, because fair shares change with the competition. A scenario can
name peers, flows of different sets that its symmetry entitles to the same normalized service.
Each pair of peers is held to the same-set bound over their common backlogged interval, which
catches a flow that loses a little at every change of competition, as the `clock` rule does.

| Scenario | Flows |
|---|---|
| `mixed` | two groups of four bonded and six single-channel flows, greedy, on/off and Poisson sources |
| `case1` | bonded B (weight 1) with X (weight 4) and Y (weight 1) on channel 0, X and Y must share 4:1 |
| `case5` | bonded P (weight 10) and Q (weight 1), all four channels in step, 10:1 |
| `case6` | a flow whose next packet arrives between the dispatch and its reply |
| `restart` | in each of two groups a bonded flow with one packet arriving at a fixed rate, so it empties and restarts every few picks, over one greedy flow per channel (peers) |
| `idle` | a bonded on/off flow over one greedy flow per channel |
| `writes` | two groups of flows written in service about every 2 ms (see below) |

In `writes` one flow is written at a time: a new weight for a busy flow, single-channel to bonded
and back, a move to another slot, or a deletion. A deleted flow gets no more arrivals, the run
reads its status until it shows count 0 and no pick outstanding, writes a new random
configuration and sends arrivals again 20 us later. In variant B a queued flow changes its class
and profile 1, which two waiting shaped flows use, is rewritten between two rates, with the
shaper's releases sent at their due times. A written flow takes part in no check until it has
settled. A write that set `restart` settles at the flow's first start of waiting after it, which
must come within its next pick if it was waiting and at once if it was idle, pending or held by
the shaper, with the flow then in the place of its new configuration. A write of `iw` alone
settles after the flow's first pick that adds an increment formed with the new `iw`. The
same-set bound is checked over intervals that begin after both flows of a pair have settled.
The check across sets keeps its tolerance of one packet and decides the result as in the other
scenarios, with its intervals starting only where the engine marks the group for a realign.
Low-latency and shaped flows are left out of the fairness checks.

`--unfair wide` and `--unfair flow-order` replace the pick rule with a broken one so that the
checks can be seen to fail. `--old-activation` drops the lift of an idle set, and `--lag-limit`
replaces `D`, for studies of the arithmetic. `--write-ops` writes each scenario's operation trace in
the `check-ops` format.

## Protocol models

`murphi/` holds three Murphi models, run by `make model` (rumur, outside CI).
`murphi/run_models.py` builds each verifier with `cc -O2 -mcx16`, runs it with three threads
and a limit of five minutes, and then plants every fault in its list in a copy of its model,
which must then report an error.

| Model | Size | Checks |
|---|---|---|
| `descriptors.m` | one flow, one descriptor per chip, two words per slot, four frames, one reset each of `sys_clk` and `sched_clk` | slot ownership, write before read, the queue against the core's count, the clear acknowledge |
| `credit.m` | one channel, counters modulo 16, a window of 4, two link losses, a modulator restart, a scheduler reset, a clock outage | committed bytes within the window, the channel can always pick again |
| `tag_pipeline.m` | one group, flow 0 bonded over channels 0 and 1 (set W), flows 1 and 2 on channel 0 (set N0), tags modulo 32, three arrivals, a fresh and a warm start | the engine cycle by cycle against the sequential rules, with the corrected realign rule |

The pipeline model follows the Tag arithmetic and Tag engine sections of the Scheduler
chapter. In the sequential rules an activation or a pick of a flow's last packet marks the
group, and the next pick that finds a candidate first realigns N0 by its root, with the
compares of the text. Equal keys of the two roots go to the narrow root, and the bonded flow
has the lowest number so that this tie is not decided by the flow number. The engine forms
the realigned key of the narrow root from `C`, `V - O` and `V - C` before the compare, and
in its execute stage lifts N0 by its root or, without a compare, by its clock. A realigned
set takes no lag clamp, and the wide clock is set to `V - O` without a compare. Flow state is
forwarded from the three operations ahead and busy counts from every operation. A pick just
ahead gives the clock of the operation's own set, and a pick two or three ahead the whole
row of the group. The mark is written at write-back, by a pick as the flag of a last packet
and by an activation as set. Every settled state must equal the sequential one, and every
set must stay within `V - D <= C + O <= V`.

The model starts either fresh or warm. The warm start has N0 three behind `V` and flow 2 idle
with the finish tag of a packet of length 2, as a few earlier picks of the bonded flow
leave it. From a fresh start the forwarding case behind a realigning pick of the bonded flow
needs six arrivals by our count, and a fresh run with four arrivals (12,773,612 states in
13 minutes) did not reach it. The warm start reaches it with three.

It leaves out a second narrow set, so a narrow set is realigned only by a pick of its own
set or of the bonded flow. There is one wide flow and one group, so the pick hold of one
group against the operations of another is not exercised. Inverse weights are 1 and 2 and
lengths 1 and 2, so `inc` is at most 4 and the lag limit `D` is 8, two increments where the
RTL has four. The engine has the stage count of the specification and not the deeper
pipeline of the RTL, and the pick hold is modelled as waiting until the engine and the tree
update are empty, so the mark is always settled when a pick reads it. The roots a pick reads
are the settled trees. Configuration writes, clears, announces, void replies, low-latency
picks and the rest of the variant B functions are not in the model.
