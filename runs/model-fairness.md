# Fairness of the tag arithmetic over long model runs

We ran the tag model alone on generated traffic for 20 s of simulated time per scenario and
variant, with every channel at 60 Mb/s, one pick outstanding per group and replies returning
0.6 to 2.5 us after their pick. Inverse weights lie between 6,000 and 65,535, so every group
clock wrapped hundreds of times. The commands were

```
python3 -m model long --variant A --seconds 20 --seed 1
python3 -m model long --variant B --seconds 20 --seed 1
```

and each took about three minutes. Both exit with 1, because the check across sets still fails
in the mixed scenario (see below). The same-set bound, which is the customer's requirement,
holds in every scenario.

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
past 0.61 of its bound. A `D` derived from the largest `iw` of each group is not decided, so this
failure stands.

## Not checked

The check across sets counts service only since the last time a flow of the group started or
stopped being backlogged, so in the mixed scenario, where Poisson sources start and stop often,
it sees only short intervals. The environment has no credit-clock loss, no clear or announce, no
reset and no variant B low-latency class or shaper, and its reply delay is drawn at random rather
than taken from the RTL.
