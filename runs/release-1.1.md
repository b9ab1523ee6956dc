# Release 1.1: the release run from a clean checkout

`make release` ran in a fresh clone of eeec08a with no build folder, on the 15-core machine
that also ran a CI check of another clone (at lower priority) during the same time. It took
33.9 minutes (2,032 s for the whole command) and passed. `tools/release.py` started every
part as soon as the parts it waits for had passed and wrote this table
(`build/release/summary.md`).

| Part | Result | Started, min | Wall time, min | Last line of its log |
|---|---|---|---|---|
| checks | pass | 0.0 | 4.3 | cdc_check: PASS |
| place-and-route | pass | 4.3 | 27.4 | / result / every target met / every target met / every target met / every target met / |
| crossing-bounds | pass | 31.7 | 2.1 | route_bounds: PASS |
| gray-proofs | pass | 4.3 | 10.3 | gray_proof: PASS |
| four-state-a | pass | 0.0 | 11.5 | 1 passed, 0 failed |
| four-state-b | pass | 0.0 | 9.2 | 1 passed, 0 failed |
| coverage | pass | 0.0 | 14.0 | PASS coverage |
| netlist-smoke | pass | 4.3 | 29.1 | variant B: 3 passed, 0 failed in 11.9 min |
| rates | pass | 0.0 | 32.9 | 8 passed, 0 failed |
| long-set-a | pass | 0.0 | 7.1 | 3 passed, 0 failed |
| long-set-b | pass | 0.0 | 3.7 | 2 passed, 0 failed |
| protocol-models | pass | 0.0 | 21.4 | 0 problem(s) |
| long-model-a1 | pass | 0.0 | 9.3 | PASS |
| long-model-a2 | pass | 0.0 | 9.2 | PASS |
| long-model-a3 | pass | 0.0 | 9.6 | PASS |
| long-model-b1 | pass | 0.0 | 9.3 | PASS |
| long-model-b2 | pass | 0.0 | 9.3 | PASS |
| long-model-b3 | pass | 0.0 | 8.9 | PASS |

The closure run inside `place-and-route` repeats the run the lock came from (variant A,
seed 1, placed freely in the floorplan) at the release RTL, which is that of ff4322d. It gave
the lock's figures again (`sys_clk` 141.16, `sched_clk` 107.65 MHz, no hold violation; see
runs/flow-pnr-round6.md), and its shell placement equals the lock's line for line. Before binding any cell, every image checked that its shell netlist
digest is the lock's (5fb60b01c5fd3fb8).

## Images against the lock

Every clock of variant A, variant B and the golden image is met on all four seeds, with no
hold violation in any of the twelve images.

### Variant A

| Clock (MHz) | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| sys_clk (125) | 137.67 | 143.51 | 145.75 | 151.19 |
| sched_clk (90) | 106.41 | 104.73 | 106.46 | 107.10 |
| egress_clk (125) | 164.31 | 162.71 | 177.46 | 168.18 |
| rgmii0_rxc (125) | 164.47 | 164.69 | 167.84 | 158.68 |
| rgmii1_rxc (125) | 158.91 | 157.53 | 155.28 | 159.39 |
| credit_clk (62.5) | 119.30 | 117.81 | 124.22 | 119.19 |
| clk_125 (125) | no fabric path | no fabric path | no fabric path | no fabric path |
| edge_clk (250) | no fabric path | no fabric path | no fabric path | no fabric path |
| hold violations | 0 | 0 | 0 | 0 |
| LUT | 36972 | 36972 | 36972 | 36972 |
| block RAM | 139 | 139 | 139 | 139 |
| result | every target met | every target met | every target met | every target met |

### Variant B

| Clock (MHz) | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| sys_clk (125) | 139.72 | 148.35 | 135.35 | 140.29 |
| sched_clk (90) | 104.49 | 101.69 | 108.12 | 101.80 |
| egress_clk (125) | 174.89 | 147.78 | 172.65 | 152.84 |
| rgmii0_rxc (125) | 165.43 | 167.67 | 160.41 | 163.80 |
| rgmii1_rxc (125) | 159.21 | 159.64 | 158.93 | 155.13 |
| credit_clk (62.5) | 119.36 | 117.72 | 118.06 | 120.13 |
| clk_125 (125) | no fabric path | no fabric path | no fabric path | no fabric path |
| edge_clk (250) | no fabric path | no fabric path | no fabric path | no fabric path |
| hold violations | 0 | 0 | 0 | 0 |
| LUT | 37992 | 37992 | 37992 | 37992 |
| block RAM | 193 | 193 | 193 | 193 |
| result | every target met | every target met | every target met | every target met |

### Golden image

| Clock (MHz) | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| sys_clk (125) | 153.52 | 153.68 | 153.70 | 152.88 |
| sched_clk (90) | 145.41 | 142.59 | 145.03 | 144.91 |
| egress_clk (125) | 219.44 | 215.98 | 219.44 | 219.44 |
| rgmii0_rxc (125) | 165.89 | 164.74 | 165.40 | 166.00 |
| rgmii1_rxc (125) | 155.06 | 155.16 | 155.45 | 158.96 |
| credit_clk (62.5) | 117.08 | 118.08 | 121.54 | 115.78 |
| clk_125 (125) | no fabric path | no fabric path | no fabric path | no fabric path |
| edge_clk (250) | no fabric path | no fabric path | no fabric path | no fabric path |
| hold violations | 0 | 0 | 0 | 0 |
| LUT | 8888 | 8888 | 8888 | 8888 |
| block RAM | 52 | 52 | 52 | 52 |
| result | every target met | every target met | every target met | every target met |

Release 1.0 missed `sys_clk` on variant A seed 3 (123.03 MHz) and variant B seed 4
(124.55 MHz), both on the queue-delay FIFO's write side. With the FIFO's write room a flop,
the same seeds reach 145.75 and 140.29 MHz. `sched_clk` keeps at least 11 % of slack on every
seed of both variants (101.69 MHz worst, variant B seed 2), so the realign subtract did not
get a stage of its own.

The placement check found all 16,009 shell cells of variant A, variant B and the golden image
(seed 1 each) on the lock's BELs.

![Variant A, seed 1](release-1.1-a-seed1.png)
![Variant B, seed 1](release-1.1-b-seed1.png)
![Golden image, seed 1](release-1.1-golden-seed1.png)

## Crossings and interfaces

| Check | Variant A | Variant B |
|---|---|---|
| Crossing groups within their routed bound (seed 1) | 160 of 160 (1,172 paths) | 128 of 128 (809 paths) |
| Gray buses proved | 80 of 80 | 48 of 48 |

`make io-budget-a`, `io-budget-b` and `io-budget-golden` passed inside the run on seed 1 of
each image, 158 of 158 pins traced. The release target does not measure seeds 2 to 4, so
`tools/io_budget.py` was then run by hand with the same arguments on the other nine routed
images of the same build, and all nine passed. The figures of all twelve are the same to the
picosecond:

| Pins | Setup margin | Hold margin |
|---|---|---|
| SDRAM A and B commands, address and write data (`OREG`) | 1.747 | 3.001 |
| SDRAM A and B data enables (`TSREG`) | 1.703 | 2.990 |
| SDRAM A and B read capture (`IREG`, against the capture window) | 1.127 | 2.371 |
| RGMII0 and RGMII1 receive, least over `T` 0.5 to 1.5 ns and taps of 20 to 30 ps | 0.065 | 0.073 |

The SDRAM margins are beyond the part's assumed figures (1.5 ns setup, 0.8 ns hold) and
0.1 ns of board skew, against the 0.5 ns that every pin must keep. In release 1.0, SDRAM A's
write data had 0.18 ns of setup at the chip in total.

## Simulations and models

| Part | Result |
|---|---|
| Four-state run (Icarus), no RAM initial values | pass on both variants, no unknown control output after reset |
| Line coverage of the RTL by the CI sets | 96.2 % by both sets (3,200 of 3,327 lines), 95.4 % of variant A by its set (27 scenarios), 96.0 % of variant B by its set (31 scenarios), every scenario passing |
| Worst arrival to eligible in the CI sets | 475 ns on A (`latency_load`), 503 ns on B (`stale_dispatch`) |
| Worst out of sequence at the RF in the CI sets | 318 us on A, 382 us on B (`order_bonded_short`) |
| Netlist smoke test | 3 of 3 checks on each variant's synthesized netlist |
| Rate runs | 8 of 8, among them `b_classes` |
| Long set | 3 of 3 on A, 2 of 2 on B |
| Murphi models | descriptors (1,582,050 states), credit (4,620,194) and tag pipeline (2,100,368) pass, 15 of 15 planted faults caught |
| Long model runs, 20 s, seeds 1 to 3 of both variants | 6 of 6 pass |

## Not in the run

The release target covers the I/O budgets of seed 1 only, and the hand-run seeds 2 to 4 are
outside it. The CI check of the same commit ran separately (`bash .ci/run` in another fresh
clone, passed in 36 min while the release run shared the machine). The unit tests and the
planted faults of `tests/mutation` are in CI and not in the release target. The RGMII
receive and SDRAM figures rest on the assumed part, board and clock tree figures marked in
doc/budgets.rst.
