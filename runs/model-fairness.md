# Fairness of the tag arithmetic over long model runs

We ran the tag model alone on generated traffic for 20 s of simulated time per scenario and
variant, with every channel at 60 Mb/s, one pick outstanding per group and replies returning
0.6 to 2.5 us after their pick. Inverse weights lie between 6,000 and 65,535, so every group
clock wrapped hundreds of times. The commands were

```
python3 -m model long --variant A --seconds 20 --seed 1
python3 -m model long --variant B --seconds 20 --seed 1
```

and each took about three minutes. With the arithmetic the RTL implemented then (now
`--lag-rule fixed`), both exit with 1, because the check across sets fails in the mixed
scenario. The same-set bound, which is the
customer's requirement, holds in every scenario. The proposed lag rule at the end of this record
passes every check.

## Results

The same-set column gives the worst spread of the normalized service difference of two flows of
one set over a common backlogged interval, as a fraction of the bound of 4 x 1,518 x the larger
`iw`. The other-set column gives the worst excess of a picked flow's normalized service over a
less-served flow of another set that was eligible on the same channel, in maximum-size packets
at the larger `iw` (the tolerance is 1).

| Variant | Scenario | Picks | Clock wraps | Same set | Other set | Result |
|---|---|---|---|---|---|---|
| A | mixed | 1,297,045 | 1,558 | 0.500 | 5.21 | fail |
| A | case1 | 745,310 | 6,286 | 0.312 | 0.00 | pass, X:Y = 4.000 |
| A | case5 | 395,260 | 761 | 0.250 | none | pass, P:Q = 10.000 |
| A | case6 | 660,494 | 5,654 | 0.250 | 0.38 | pass, 248,234 replies overtaken |
| A | idle | 395,257 | 2,005 | none | 1.00 | pass |
| B | mixed | 1,297,549 | 1,556 | 0.500 | 7.80 | fail |
| B | case1 | 746,508 | 6,286 | 0.312 | 0.00 | pass, X:Y = 4.000 |
| B | case5 | 395,260 | 761 | 0.250 | none | pass, P:Q = 10.000 |
| B | case6 | 661,101 | 5,692 | 0.250 | 0.42 | pass, 250,210 replies overtaken |
| B | idle | 395,256 | 1,996 | none | 1.00 | pass |

The worst same-set figure is 0.500 in both variants, two maximum-size packets against a bound
of four. In case 6 every pick took the length of the packet at the head of its queue, including
the packets whose arrival overtook an empty reply. Every trace written with `--write-ops` by a
0.5 s run passes `check-ops`.

## Idle sets and the lift

The first runs used the activation rule without the lift. A flow then started at its set clock,
and an idle set could trail `V` by up to `D` = 2^29, so the first flow to wake it won every
channel of its set until that lag was used up. At `iw` 60,000 that is 5.9 maximum-size packets:

```
FAIL variant A idle: 395257 picks in 20 s, 1996 group clock wraps, 0 replies overtaken by an arrival
  other set: worst excess 6.000 packets (W1 over N2 on channel 2), 17663 over one packet in 84674 comparisons
```

Because `D` does not depend on the weights, the credit grows as `iw` falls, to 353 packets at
`iw` 1,000. The specification now lifts a set that wakes up to the group clock, and the model
does the same. `--old-activation` reproduces the earlier figures.

| Variant | Scenario | Without the lift | With the lift |
|---|---|---|---|
| A | idle | 6.00 | 1.00 |
| A | mixed | 5.89 | 5.21 |
| B | idle | 5.00 | 1.00 |
| B | mixed | 5.34 | 7.80 |

## Remaining failure

In the mixed scenario a set that was held back on a shared channel still carries its lag into a
change of competition, for example when the other flow of its channel stops. Its flows then win
their channel until the lag is used up, and that lag is again bounded only by `D`. A smaller `D`
shrinks the excess, which points at the cause.

| Variant | `D` | Mixed, other set |
|---|---|---|
| A | 2^29 | 5.21 |
| A | 182,160,000 (two maximum packets at `iw` 60,000) | 3.10 |
| B | 2^29 | 7.80 |
| B | 182,160,000 | 3.32 |

The second row of each pair came from `--lag-limit 182160000`. No setting moved a same-set figure
past 0.61 of its bound.

## The realign rule

We first checked the check. For two backlogged flows F and G of different sets, counted from
the last change of competition at t0, the excess of F over G at a pick of F is at most
`E_G(t0) - E_F(t0)` plus any offset moves in between, where `E` is a flow's effective tag. If
every flow at t0 lies between `V` and `V` plus its own last increment, as in plain start-time
fair queueing, that is at most one packet of G, which is the tolerance. The tolerance and the
restart at every change of competition are therefore sound, and we left the check alone. The
failure comes from three ways in which tags drift away from `V` and carry credit into a new
interval.

1. A narrow set held back on a shared channel trails `V` by up to `D`. This is the main term,
   and no single `D` can remove it, because the credit allowed is one packet at the `iw` of the
   pair, which may be 20,000 where `D` was sized for 60,000.
2. A bonded flow that activates starts at `C[W]`, which can trail `V` by one increment of `W`.
   It then wins a narrow flow's channel although that flow already started at `V`.
3. An activation keeps a finish tag up to `MAXINC` ahead of its set clock. After a wrap a stale
   tag can land there and sit more than one packet of its own flow ahead.

Clamping every narrow set at every pick to within its own last increment of the wide clock
fixed item 1 but failed the other way (3 s of mixed, 3.70 packets in A and 4.50 in B), because
it drags a held-back set along while a bonded flow with a small `iw` catches up inside `W`. The
rule we kept acts only when the competition changes.

- At every activation, and at every pick that takes a flow's last packet, every narrow set that
  trails `V` has its offset raised to `V`.
- Every pick raises the raw clock `C[W]` to `V - O[W]` if it trails, so a bonded flow never
  starts below `V`.
- An activation keeps `T[f]` only if it lies at most `head[f] x iw[f]` ahead of its set clock.
  `head[f]` still holds the length of the flow's last picked packet at that point.

Between changes a held-back set still trails as far as `D` allows, so it keeps winning its
channel. The section 22 lift is kept and is now a special case, because a waking narrow set is
raised with the others and a waking bonded flow starts at `V`. The rule is `--lag-rule realign`
on `long` and `check-ops`, and the default is unchanged so that the RTL still matches. The
RTL change is a constant and floor multiplexer in the step 3 loop, a raise of the wide clock,
four comparators in write-back next to the lift, and a compare with the product of the existing
multiplier in place of `MAXINC`. No register is added per group or set.

```
PASS variant A mixed: 1261057 picks in 20 s, 2465 group clock wraps, 551 replies overtaken by an arrival
  same set: worst spread 0.500 of the bound (B1 and B3), 0 over
  other set: worst excess 1.000 packets (B4 over S0b on channel 28), 0 over one packet in 2085645 comparisons
PASS variant B mixed: 1262242 picks in 20 s, 2403 group clock wraps, 568 replies overtaken by an arrival
  other set: worst excess 1.000 packets (B2 over S0a on channel 12), 0 over one packet in 2110921 comparisons
```

With items 1 and 2 alone, the mixed scenario of variant B still failed once in 20 s, at 1.33
packets, where `S0b` had reactivated with a stale tag 112 million units above `V` (item 3).

| Variant | Scenario | Same set, fixed | Same set, realign | Other set, fixed | Other set, realign |
|---|---|---|---|---|---|
| A | mixed | 0.500 | 0.500 | 5.21, fail | 1.00 |
| A | case1 | 0.312 | 0.312 | 0.00 | 0.00, X:Y = 4.000 |
| A | case5 | 0.250 | 0.250 | none | none, P:Q = 10.000 |
| A | case6 | 0.250 | 0.250 | 0.38 | 0.42 |
| A | idle | none | none | 1.00 | 1.00 |
| B | mixed | 0.500 | 0.500 | 7.80, fail | 1.00 |
| B | case1 | 0.312 | 0.312 | 0.00 | 0.00, X:Y = 4.000 |
| B | case5 | 0.250 | 0.250 | none | none, P:Q = 10.000 |
| B | case6 | 0.250 | 0.250 | 0.42 | 0.42 |
| B | idle | none | none | 1.00 | 0.00 |

The realign runs were

```
python3 -m model long --variant A --seconds 20 --seed 1 --lag-rule realign
python3 -m model long --variant B --seconds 20 --seed 1 --lag-rule realign
```

and both exit with 0. The worst cross-set figure of exactly 1.00 is the bound of plain
start-time fair queueing, so the check has no margin left. Every trace written with
`--write-ops` by a 0.5 s run passes `check-ops --lag-rule realign`, and the mixed, case6 and
idle traces fail `check-ops` with the default rule.

## The realign rule in the RTL (commit 889dbe0)

From commit 889dbe0 the tag engine implements the realign rule, and it is the model's
default for `check-ops` and `long`. `--lag-rule fixed` keeps the earlier rule for studies. One
detail of the model changed with it. The window of an activation is now the product
`head x iw` stored when the head was set, as in the RTL, where it was formed with the
current `iw` before. The two differ only when a new inverse weight is written while the flow
is idle, which the long runs never do, so their figures did not move. We ran

```
python3 -m model long --variant A --seconds 20 --seed 1
python3 -m model long --variant B --seconds 20 --seed 1
```

at that commit, and both exit with 0. Every scenario passes both checks.

| Variant | Scenario | Picks | Clock wraps | Same set | Other set |
|---|---|---|---|---|---|
| A | mixed | 1,261,057 | 2,465 | 0.500 | 1.000 |
| A | case1 | 745,310 | 6,286 | 0.312 | 0.000, X:Y = 4.000 |
| A | case5 | 395,260 | 761 | 0.250 | none, P:Q = 10.000 |
| A | case6 | 661,002 | 5,661 | 0.250 | 0.422 |
| A | idle | 395,257 | 2,005 | none | 1.000 |
| B | mixed | 1,262,242 | 2,403 | 0.500 | 1.000 |
| B | case1 | 746,508 | 6,286 | 0.312 | 0.000, X:Y = 4.000 |
| B | case5 | 395,260 | 761 | 0.250 | none, P:Q = 10.000 |
| B | case6 | 659,974 | 5,675 | 0.250 | 0.422 |
| B | idle | 395,256 | 1,996 | none | 0.000 |

The worst figures are 0.500 of the same-set bound and 1.000 packet across sets in both
variants.

```
PASS variant A mixed: 1261057 picks in 20 s, 2465 group clock wraps, 551 replies overtaken by an arrival
  other set: worst excess 1.000 packets (B4 over S0b on channel 28), 0 over one packet in 2085645 comparisons
PASS variant B mixed: 1262242 picks in 20 s, 2403 group clock wraps, 568 replies overtaken by an arrival
  other set: worst excess 1.000 packets (B2 over S0a on channel 12), 0 over one packet in 2110921 comparisons
```

The check is still seen to fail. `test_check_across_sets_passes_and_fails_with_the_fixed_rule`
runs 0.2 s of the mixed scenario in variant A with both rules, and the fixed rule gives
cross-set violations there. Every trace of the `tm_sched` unit testbench (seeds 1 to 3 of
both variants) matches the model with the realign rule and fails it with the fixed rule.

## Not checked

The long runs were not repeated with other seeds. The worst cross-set figure of exactly 1.00
is the bound of plain start-time fair queueing, so the check has no margin left. A void
reply does not realign.

The check across sets counts service only since the last time a flow of the group started or
stopped being backlogged, so in the mixed scenario, where Poisson sources start and stop often,
it sees only short intervals. The environment has no credit-clock loss, no clear or announce, no
reset, no change of configuration and no variant B low-latency class or shaper, and its reply
delay is drawn at random rather than taken from the RTL.

## Three seeds per variant (commit 5dc63a2)

The requirement is that any two backlogged flows of one group never differ in normalized
service by more than one maximum-size packet per channel of that group. Every group has four
channels in both variants, so the bound is 4 x 1,518 bytes at the larger `iw` of the pair. The
same-set column below is measured against exactly that bound. The other-set column is the
check across sets, whose tolerance is one packet, a quarter of the requirement's bound, but
which counts service only from the last change of competition (see the end of *Verification
plan*, where the reason is given).

We ran seeds 1, 2 and 3 of both variants at 5dc63a2, two runs at a time:

```
python3 -m model long --variant A --seconds 20 --seed 1    # and --seed 2, --seed 3
python3 -m model long --variant B --seconds 20 --seed 1    # and --seed 2, --seed 3
```

A scenario takes the seed plus its index (plus 1,000 in variant B), so seed 2 of `case1` uses
the same generator seed as seed 1 of `case5`, but the traffic differs because the scenarios do.
All six runs exit with 0, and all 30 scenario runs pass both checks. Each variant took about
four minutes of wall time per seed.

| Variant | Seed | mixed, same / other | case1 | case5 | case6 | idle, other |
|---|---|---|---|---|---|---|
| A | 1 | 0.500 / 1.000 | 0.312 / 0.000 | 0.250 / none | 0.250 / 0.422 | 1.000 |
| A | 2 | 0.500 / 1.000 | 0.312 / 0.000 | 0.250 / none | 0.250 / 0.401 | 1.000 |
| A | 3 | 0.500 / 1.000 | 0.312 / 0.000 | 0.275 / none | 0.250 / 0.422 | 1.000 |
| B | 1 | 0.500 / 1.000 | 0.312 / 0.000 | 0.250 / none | 0.250 / 0.422 | 0.000 |
| B | 2 | 0.500 / 1.000 | 0.312 / 0.000 | 0.250 / none | 0.250 / 0.464 | 0.000 |
| B | 3 | 0.500 / 1.000 | 0.312 / 0.000 | 0.250 / none | 0.250 / 0.422 | 0.000 |

Every seed meets the requirement's bound. The worst same-set spread is 0.500 of the bound
(two maximum-size packets against four) in every seed of both variants, and 0.275 in `case5`
of seed 3 of variant A is the only figure that moved from seed 1. The check across sets stays
at exactly 1.000 packet in the mixed scenario of every seed and in `idle` of variant A, so it
still has no margin. It was not changed.

```
PASS variant A mixed: 1261798 picks in 20 s, 2462 group clock wraps, 589 replies overtaken by an arrival
  same set: worst spread 0.500 of the bound (B1 and B3), 0 over
  other set: worst excess 1.000 packets (B4 over S0b on channel 28), 0 over one packet in 2088019 comparisons
PASS variant B mixed: 1260969 picks in 20 s, 2404 group clock wraps, 568 replies overtaken by an arrival
  same set: worst spread 0.500 of the bound (B3 and B1), 0 over
  other set: worst excess 1.000 packets (B2 over S0a on channel 0), 0 over one packet in 2112548 comparisons
```

The first start of variant B seed 1 exited with 1 within seconds and wrote no line at all,
while variant A seed 1 started from the same folder at the same moment. We did not find the
cause. Run again alone, it passed with the figures in the table, which are those of the run at
889dbe0. The runs still leave out everything listed under *Not checked* above.

## A bonded flow that keeps restarting (commit c65295d)

The full-length rate run `b_1518` found a single-channel flow that got no service for 18.9 ms
while its group's bonded flow took the channel (see *Full-length rate runs, first round*). The
bonded flow emptied and restarted 111 times in group 0. At every restart, and at every pick of
its last packet, the realign rule of 889dbe0 set `O = V - C` for every narrow set. A narrow
flow that stays backlogged waits with its finish tag, one increment above `C`, so each of these
lifts put it a whole packet above `V`, where the restarting bonded flow stood. None of the long
runs showed it, because the check across sets counts service only from the last change of
competition, and here the competition changes every few picks.

We reproduced it in a directed model test (`model/tests/test_realign.py`). A bonded flow gets
one 1,518-byte packet every few picks against four backlogged single-channel flows of the same
weight, the channels ask in turn and every pick is answered at once. On the model of 475e7f6
seven of its twelve cases fail:

```
E           AssertionError: Counter({0: 134, 3: 67, 4: 67, 2: 66, 1: 66})
E           AssertionError: Counter({0: 100, 3: 100, 4: 100, 2: 99, 1: 1})
```

With a packet every three picks the bonded flow (flow 0) took 134 of 400 picks against a fair
80, and with one every four picks the flow of channel 0 got one pick in 100.

The long runs now have a `restart` scenario. In each of two groups a bonded flow gets one
maximum-size packet at a fixed rate (9,000/s at weight 10 in the first group, 4,200/s at
weight 1 in the last), against one greedy single-channel flow per channel. The single-channel
flows of a group are peers, because every channel carries the same load, and each pair of peers
is held to the same-set bound over their common backlogged interval. Before the fix:

```
FAIL variant A restart: 79052 picks in 2 s, 516 group clock wraps, 0 replies overtaken by an arrival
  peers: worst spread 1141.500 of the bound (M0 and M3), 157488 over
FAIL variant B restart: 79053 picks in 2 s, 441 group clock wraps, 79 replies overtaken by an arrival
  peers: worst spread 2420.750 of the bound (M3 and M2), 157610 over
```

These are `--lag-rule clock`, which keeps the rule of 889dbe0 for studies.

The fix measures a narrow set by its root. An activation or a pick of a flow's last packet now
marks the group, and the next pick that finds a flow lifts every narrow set whose root trails
`V` just far enough that the root stands on `V`, raising the set clock to the root's tag with
it. A set with no root is lifted by its clock as before. A root at or above `V` holds no credit
and is left alone. The first version of this fix left ties between the narrow and the wide root
to the lower flow number. A restarting bonded flow and a lifted root then stand on exactly the
same key, and in the last group of `restart` (variant B, seed 1, 0.5 s) the single-channel
flow of channel 0 got 33.5 Mb/s beside 51.9 Mb/s on the other three channels, with the bonded
flow at 51.0 Mb/s, all it was offered. A tie now goes to the narrow root, and all five flows
get 48.0 Mb/s.

| Rule | Restarting flow | M0 to M3 (Mb/s) | Restarting flow, last group | L0 to L3 (Mb/s) |
|---|---|---|---|---|
| clock (889dbe0) | 109.3 | 19.6, 21.1, 42.8, 47.2 | 51.0 | 41.8, 47.6, 56.0, 43.5 |
| root, ties to the lower flow | 109.3 | 35.0, 35.0, 25.7, 35.0 | 51.0 | 33.5, 51.9, 51.9, 51.9 |
| root, ties to the narrow root (c65295d) | 109.3 | 32.7 each | 48.0 | 48.0 each |

These came from 0.5 s of `restart` in variant B with seed 1. The first group's bonded flow is
below its share and takes its whole 109.3 Mb/s under every rule, so its four peers should get
32.7 Mb/s each. The last group's bonded flow is offered 51.0 Mb/s against a share of 48.0.

We ran the 20 s long runs at c65295d, seeds 1 to 3 of both variants, two at a time:

```
python3 -m model long --variant A --seconds 20 --seed 1    # and --seed 2, --seed 3
python3 -m model long --variant B --seconds 20 --seed 1    # and --seed 2, --seed 3
```

All six exit with 0 and all 36 scenario runs pass every check, in 4.9 to 5.4 minutes each.
Each cell gives the same-set spread and the excess across sets, and for `restart` the excess
across sets and the peers' spread.

| Variant | Seed | mixed | case1 | case5 | case6 | idle | restart |
|---|---|---|---|---|---|---|---|
| A | 1 | 0.500 / 1.000 | 0.312 / 0.000 | 0.250 / none | 0.250 / 0.422 | none / 0.000 | 0.100 / 0.500 |
| A | 2 | 0.500 / 1.000 | 0.312 / 0.000 | 0.250 / none | 0.250 / 0.379 | none / 0.000 | 0.100 / 0.500 |
| A | 3 | 0.500 / 1.000 | 0.312 / 0.000 | 0.275 / none | 0.250 / 0.379 | none / 0.000 | 0.100 / 0.500 |
| B | 1 | 0.500 / 1.000 | 0.312 / 0.000 | 0.250 / none | 0.250 / 0.401 | none / 0.000 | 0.100 / 0.500 |
| B | 2 | 0.500 / 1.000 | 0.312 / 0.000 | 0.250 / none | 0.250 / 0.422 | none / 0.000 | 0.100 / 0.500 |
| B | 3 | 0.500 / 1.000 | 0.312 / 0.000 | 0.250 / none | 0.250 / 0.379 | none / 0.000 | 0.100 / 0.500 |

Against the three seeds at 5dc63a2, the worst same-set spread and the excess across sets in
`mixed` did not move, and `idle` of variant A fell from 1.000 to 0.000. The check across sets
still has no margin in `mixed`. Every trace of the `tm_sched` unit testbench (seeds 1 to 3 of
both variants and the forwarding cases) matches the model at c65295d, and the seed 1 traces
fail it with `--lag-rule clock`.

Not checked: the peers check is scenario-specific, so a pattern with unequal channels or
weights among the single-channel flows is still seen only by the check across sets. We also
measured, outside the checks, how much service a flow of another set takes on a channel while
a flow waits there in its tree, from the moment it entered its tree. In 1 s of `mixed` that
was 12.5 packets under the clock rule and 3.0 under the new rule, against the requirement's
bound of four. It is not a check of the long runs, so its margin over 20 s is not known.

## Configuration writes in service (commits fabdd18 and 89bf6ad)

From fabdd18 the model follows Configuration changes in service in the Scheduler chapter, and
the long runs have a scenario `writes` that runs only when it is named. Two groups carry traffic
while one flow is written about every 2 ms. A write gives a busy flow a new weight (6,000 to
65,535), moves a flow between single-channel and bonded, moves a single-channel flow to another
slot, or deletes a flow. A deleted flow gets no more arrivals, and the run reads its flow status
every 20 us until the status shows it idle, then writes a random new configuration to the number
and sends arrivals again. In variant B a queued flow also changes its class, and profile 1,
which two greedy shaped flows use, is rewritten between 10 and 25 Mb/s while they wait.
Releases are sent at their due times plus up to two calendar slots. From 0200887 the first group
has two more greedy flows in `N0` at `iw` 6,000, `P0` (weight writes) and `P0b` (never
written), beside `H0b` (weight writes), and the last group has `N1` at `iw` 6,000 beside `U1`
(weight writes). Before that, every flow that shared a set with a weight writer had an `iw` of
20,000 or more.

A written flow takes part in no check until it settles. At its first start of waiting after the
write the run checks that it took at most its next pick to get there (none if it was idle,
pending or held), that `restart` is clear and that the flow sits in the place its new
configuration gives. A write that set `restart` (a new set or class, or an idle flow) settles
the flow there. A write that changed only `iw` settles it after its first pick that adds an
increment formed with the new `iw`, which is where the Scheduler chapter starts the fairness
statement. The same-set bound, four maximum-size packets at the larger `iw` of the pair, is
checked over every interval in which both flows stay backlogged and unwritten, from the later of
their settling points. We read "every two backlogged flows" of the requirement as two flows of
one set, as the other long runs do, because flows of different sets get different channel
capacity. Low-latency and shaped flows are left out of the fairness checks.

```
python3 -m model long --variant A --seconds 20 --seed 1 --scenario writes   # seeds 1 to 3
python3 -m model long --variant B --seconds 20 --seed 1 --scenario writes   # seeds 1 to 3
python3 -m model long --variant A --seconds 20 --seed 1                     # seeds 1 to 3, both variants
```

### The interval after a weight write

At fabdd18 all six `writes` runs failed the same-set bound, at 1.30 to 2.88 of it, because a
pair's interval began at the flow's first start of waiting after the write. A change of `iw`
keeps the tag, and at that point the tag is the finish tag of the packet charged at the old
`iw`. For example, in the present scenario `H0b` written from 65,535 to 6,000 while it waits
in `N0` is picked once more with an increment of 99,482,130, eleven packets at the new `iw`, and
`P0b` is served that much before `H0b` is picked again. This is the intended charge for the
packet that was at the head when the write was made. The pick that follows adds the first
increment formed with the new `iw`, and from there the pair follows the new weights.

`test_pair_interval_after_a_weight_write_starts_at_the_new_increment` runs 0.5 s of `writes`
(seed 1) with both starts. With the interval starting at the first start of waiting, both
variants fail at 2.750 of the bound (`H0b` and `P0b`). With the interval after the first pick
charged at the new `iw`, they pass at 0.500 (A) and 0.499 (B). Over 4 s of seed 1 the pairs
at `iw` 6,000 reach 0.500 (`P0` and `P0b`, `U3` and `N1` in variant A) and 0.499 (`P0` and
`P0b`, `U1` and `N1` in variant B).

### The check across sets

The check across sets compares a flow at its pick with every less-served flow of another set
that waits for the same channel, counting service from the last change of competition. Its
tolerance of one packet rests on every flow then standing between `V` and `V` plus its own last
increment (see *The realign rule*), and that holds only after the realign at the next pick.
Between changes a narrow set may trail `V` as far as `D` allows. In `writes` the run also started
these intervals at every write and where a flow settled after an `iw` write (its first start of
waiting at fabdd18, its first pick at the new `iw` from 0200887). The engine does not realign at
any of these, so a trailing set's credit was counted as excess.
This is a fault of the check, not of the arithmetic, and the restart at the set clock plays no
part in it.

The smallest case we found comes from 0.5 s of variant A, seed 1, with intervals started at
every write. At 241.237 ms the run writes `iw` 15,000 to `G1` (`W 80 15000 1 0`) while it
waits in `W`. Nothing in the engine changes, but the check starts a new interval. At that point
`N2` trails `V` by 18,060,000 (`C[2] + O[2] - V`), `H2` waits in `N2` at 16,140,000 below `V`,
and `G2` waits in `W` at 45,540,000 above `V`, which is one increment of a 1,518-byte packet
at `iw` 30,000. Channel 2 then picks `H2` (`P 2 85 1518 2759237408 2804777408 3572354336` is
the first of them) until its effective tag passes `G2`'s. At 242.573 ms `H2` is over `G2` by
1.138 packets of 45,540,000, and the run's worst is 1.181, within the 1.354 that the two
offsets allow. With weight writes the credit can be much larger, because a flow at `iw` 6,000
makes a packet small against `D`. In seed 3 of variant A, at the pick that settled `G1` after
a write to 6,000, `N2` trailed `V` by 533,961,420, close to `D`, and `G2`, alone in `N2`, took
10.73 packets at `iw` 30,000 of service on channel 2 ahead of `G1`. This was the worst figure of
the six runs at 0200887.

From 89bf6ad an interval across sets starts only where the engine marks the group for a
realign, at an activation, a restart or a pick of a flow's last packet, and a flow joins
the comparison at the first such mark after it settled. The written flow leaves the comparison
at the write. The check decides the result of `writes` with its tolerance of one packet. No
larger bound is needed after a move. A flow that restarts in `W` starts at `C[4]`, which every
pick raises to `V - O[4]`. One that restarts in a narrow set becomes its root at `C[s]`, and the
realign lifts the set until that root stands on `V`. Every other flow of that set waits at most
its own last increment above `C[s]`, so after the lift it stands at most that increment above `V`,
which is where the tolerance needs it.
`test_check_across_sets_holds_one_packet_through_writes` runs 0.5 s of each variant with both
starts, and starting at every write fails at 1.181 packets (A) and 1.349 (B).
`test_check_across_sets_fails_in_the_writes_scenario_with_the_wide_rule` shows the check failing
on a broken pick rule.

The default scenarios never write, so their intervals did not move. A 0.5 s run of seed 2 of
both variants prints the same lines at 357ed07 and 89bf6ad, wall time aside.

### Runs at 89bf6ad

We ran the twelve commands above four at a time. All twelve exit with 0. The default runs give
exactly the figures of c65295d in every scenario and seed, in 5.0 to 5.6 minutes each. The
`writes` runs took 1.7 to 2.1 minutes each.

| Variant | Seed | Writes | Numbers reused | Settle errors | Same set, fabdd18 | Same set, 89bf6ad | Across sets, fabdd18 | Across sets, 0200887 | Across sets, 89bf6ad |
|---|---|---|---|---|---|---|---|---|---|
| A | 1 | 8,813 | 1,615 | 0 | 2.878 | 0.500 | 10.63 | 5.17 | 1.000 |
| A | 2 | 8,821 | 1,613 | 0 | 2.812 | 0.500 | 9.66 | 6.00 | 1.000 |
| A | 3 | 8,749 | 1,571 | 0 | 2.810 | 0.500 | 14.73 | 10.73 | 1.000 |
| B | 1 | 9,822 | 1,379 | 0 | 1.894 | 0.500 | 10.00 | 7.63 | 1.000 |
| B | 2 | 9,807 | 1,388 | 0 | 1.303 | 0.500 | 9.53 | 7.71 | 1.000 |
| B | 3 | 9,796 | 1,465 | 0 | 2.750 | 0.500 | 9.50 | 6.71 | 1.000 |

The same-set figures are fractions of the requirement's bound and the figures across sets are
packets. The write counts are those of 89bf6ad. The runs at fabdd18 had two and one fewer flows
in the two groups, so their traffic differs. The runs at 0200887 had the traffic of 89bf6ad and
the same same-set figures.

```
PASS variant A writes: 1303673 picks in 20 s, 1442 group clock wraps, 58 replies overtaken by an arrival
  same set: worst spread 0.500 of the bound (L and U2), 0 over
  other set: worst excess 1.000 packets (H1 over G1 on channel 1), 0 over one packet in 2259860 comparisons
  writes: 8749 (5677 set restart, 1571 numbers reused), 0 flows not waiting in their new place after their next pick
PASS variant B writes: 1306011 picks in 20 s, 1495 group clock wraps, 160 replies overtaken by an arrival
  same set: worst spread 0.500 of the bound (U2 and U0), 0 over
  other set: worst excess 1.000 packets (H2 over G2 on channel 2), 0 over one packet in 1504660 comparisons
  writes: 9822 (5827 set restart, 1379 numbers reused), 0 flows not waiting in their new place after their next pick
```

Against the requirement, every same-set pair stays within half of its bound in every run. Across
sets the runs show that a flow waiting for its channel is never passed by a flow of another set
by more than one maximum-size packet at the larger `iw`, a quarter of the requirement's bound,
counted from the last change of competition. They do not show that any two backlogged flows of
different sets stay within the requirement's bound over longer intervals. That is not expected,
because flows of different sets get different channel capacity, and a narrow set may trail `V`
by up to `D` between changes.

Not checked: `iw` 0 and its count do not occur in the long runs (the hand-written case
`unconfigured` and the unit tests cover them). No flow is written while the shaper holds it
with a changed class, no announce or `EV_CLEAR` occurs, and a write to a channel that no longer
picks is not run. A written flow is outside the check across sets from its write until the next
change after it settles, which after an `iw` write may take many picks. The reply delay is
drawn at random rather than taken from the RTL. The earlier figures with a restart on an `iw`
change (1.518 packets across sets in variant A and 1.265 in B at fabdd18) were not run again.
