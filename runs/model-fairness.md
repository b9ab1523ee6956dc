# Fairness of the tag arithmetic over long model runs

We ran the tag model alone on generated traffic for 20 s of simulated time per scenario and
variant, with every channel at 60 Mb/s, one pick outstanding per group and replies returning
0.6 to 2.5 us after their pick. Inverse weights lie between 6,000 and 65,535, so every group
clock wrapped hundreds of times. The commands were

```
python3 -m model long --variant A --seconds 20 --seed 1
python3 -m model long --variant B --seconds 20 --seed 1
```

and each took about three minutes. Both exit with 1, because the check across sets fails (see
below). The same-set bound, which is the customer's requirement, holds in every scenario.

## Results with the arithmetic as specified

The same-set column gives the worst spread of the normalized service difference of two flows of
one set over a common backlogged interval, as a fraction of the bound of 4 x 1,518 x the larger
`iw`. The other-set column gives the worst excess of a picked flow's normalized service over a
less-served flow of another set that was eligible on the same channel, in maximum-size packets
at the larger `iw` (the tolerance is 1).

| Variant | Scenario | Picks | Clock wraps | Same set | Other set | Result |
|---|---|---|---|---|---|---|
| A | mixed | 1,294,935 | 1,560 | 0.500 | 5.89 | fail |
| A | case1 | 745,310 | 6,286 | 0.312 | 0.00 | pass, X:Y = 4.000 |
| A | case5 | 395,260 | 761 | 0.250 | none | pass, P:Q = 10.000 |
| A | case6 | 662,536 | 5,706 | 0.250 | 0.42 | pass, 251,198 replies overtaken |
| A | idle | 395,257 | 1,996 | none | 6.00 | fail |
| B | mixed | 1,294,686 | 1,560 | 0.500 | 5.34 | fail |
| B | case1 | 746,508 | 6,286 | 0.312 | 0.00 | pass, X:Y = 4.000 |
| B | case5 | 395,260 | 761 | 0.250 | none | pass, P:Q = 10.000 |
| B | case6 | 661,101 | 5,695 | 0.250 | 0.42 | pass, 250,010 replies overtaken |
| B | idle | 395,256 | 1,989 | none | 5.00 | fail |

The worst same-set figure is 0.500 in both variants, two maximum-size packets against a bound
of four. In case 6 every pick took the length of the packet at the head of its queue, including
the packets whose arrival overtook an empty reply. Every trace written with `--write-ops` by a
0.5 s run passes `check-ops`.

## Cause of the failures

A set that trails the group clock keeps its lag as credit. When a flow activates, it starts at
its set clock, and an idle set, or a set held back on a shared channel, may trail `V` by up to
`D` = 2^29. Its flows then win every channel of their set until the lag is used up. At `iw`
60,000 that is 5.9 maximum-size packets, which matches the idle scenario:

```
FAIL variant A idle: 395257 picks in 20 s, 1996 group clock wraps, 0 replies overtaken by an arrival
  other set: worst excess 6.000 packets (W1 over N2 on channel 2), 17663 over one packet in 84674 comparisons
```

Because `D` does not depend on the weights, the credit grows as `iw` falls. At `iw` 1,000 it is
353 packets, and at `iw` 1 a bonded flow returning from idle would hold all four channels of
its group for about 18 s.

## Changes tried in the model

Two changes were measured with model options. The RTL has neither.

1. `--lift-idle`: a flow that activates a set with no member in its tree and none pending first
   raises that set's offset so that `C + O` equals `V`.
2. `--lag-limit 182160000`: `D` becomes two maximum-size packets at `iw` 60,000.

| Variant | Scenario | As specified | Change 1 | Changes 1 and 2 |
|---|---|---|---|---|
| A | idle | 6.00 | 1.00 | 1.00 |
| A | mixed | 5.89 | 5.21 | 3.10 |
| B | idle | 5.00 | 1.00 | 1.00 |
| B | mixed | 5.34 | 7.80 | 3.32 |

Change 1 removes the idle credit but does not help the mixed scenario, whose figure moves with
the traffic (7.80 in variant B). The excess there comes from sets that were held back on a shared
channel and then lose a competitor, and change 2 halves it. No change
moved a same-set figure past 0.61 of its bound.

## Not checked

The check across sets counts service only since the last time a flow of the group started or
stopped being backlogged, so in the mixed scenario, where Poisson sources start and stop often,
it sees only short intervals. The environment has no credit-clock loss, no clear or announce, no
reset and no variant B low-latency class or shaper, and its reply delay is drawn at random rather
than taken from the RTL.
