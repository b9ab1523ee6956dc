# Release 1.2: the release run from a clean checkout

`make release` ran in a fresh clone of c8f61aa with no build folder, on a newly laid 15-core
machine that had neither pytest nor rumur installed. The release target now installs what it
lacks first (`tools/setup.sh`: Debian's `rumur`, and a Python environment with pytest). It took
39.1 minutes (2,351 s for the whole command) and passed. A CI check of another fresh clone of
the same commit ran beside it at lower priority for its first 13.5 minutes. `tools/release.py`
wrote this table (`build/release/summary.md`).

| Part | Result | Started, min | Wall time, min | Last line of its log |
|---|---|---|---|---|
| checks | pass | 0.0 | 2.4 | cdc_check: PASS |
| place-and-route | pass | 2.4 | 20.6 | io_budget: PASS |
| crossing-bounds | pass | 23.0 | 0.8 | route_bounds: PASS |
| gray-proofs | pass | 2.4 | 4.2 | gray_proof: PASS |
| four-state-a | pass | 0.0 | 5.0 | 1 passed, 0 failed |
| four-state-b | pass | 0.0 | 3.6 | 1 passed, 0 failed |
| coverage | pass | 0.0 | 11.6 | PASS coverage |
| netlist-a | pass | 2.4 | 12.1 | variant A: 5 passed, 0 failed in 12.1 min |
| netlist-b | pass | 2.4 | 12.7 | variant B: 5 passed, 0 failed in 12.7 min |
| rates | pass | 0.0 | 20.4 | 10 passed, 0 failed |
| long-set-a | pass | 0.0 | 3.9 | 3 passed, 0 failed |
| long-set-b | pass | 0.0 | 2.0 | 2 passed, 0 failed |
| protocol-models | pass | 23.0 | 16.1 | 0 problem(s) |
| long-model-a1 | pass | 0.0 | 5.4 | PASS |
| long-writes-a1 | pass | 0.0 | 1.7 | PASS |
| long-model-a2 | pass | 0.0 | 5.5 | PASS |
| long-writes-a2 | pass | 0.0 | 1.7 | PASS |
| long-model-a3 | pass | 0.0 | 6.0 | PASS |
| long-writes-a3 | pass | 0.0 | 1.8 | PASS |
| long-model-b1 | pass | 0.0 | 5.8 | PASS |
| long-writes-b1 | pass | 0.0 | 1.8 | PASS |
| long-model-b2 | pass | 0.0 | 5.9 | PASS |
| long-writes-b2 | pass | 0.0 | 1.8 | PASS |
| long-model-b3 | pass | 0.0 | 5.9 | PASS |
| long-writes-b3 | pass | 0.0 | 1.7 | PASS |

An earlier run of the same command on this machine, before `tools/setup.sh`, failed in
`checks` because the interpreter had no pytest, and every part behind `checks` failed with it;
that is what the setup step is for. The RTL, constraints and flow of c8f61aa are those of
4f23fe4, where two earlier release runs ran on the previous machine: the first stopped after a
gray proof ran out of its 120 s beside place and route (the limit is now 600 s), the second
passed every part except the Murphi tag pipeline model, which ran past its five minutes beside
the rate runs (the models now start after place and route and the rate runs). Every figure
below was given again to the last digit by this run.

The closure run inside `place-and-route` places variant A freely inside the floorplan at the
release RTL and met every clock (`sys_clk` 146.93, `sched_clk` 106.06 MHz, no hold
violation). Its core differs from release 1.1's, so its shell placement is not the lock's; the
lock was not taken again. Before binding any cell, every image checked that its shell netlist
digest is the lock's (5fb60b01c5fd3fb8).

## Images against the lock

Every clock of variant A, variant B and the golden image is met on all four seeds, with no
hold violation in any of the twelve images.

### Variant A

| Clock (MHz) | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| sys_clk (125) | 140.53 | 143.08 | 153.19 | 137.70 |
| sched_clk (90) | 101.36 | 104.07 | 93.26 | 103.86 |
| egress_clk (125) | 173.49 | 165.73 | 172.59 | 164.34 |
| rgmii0_rxc (125) | 160.75 | 164.31 | 163.91 | 163.45 |
| rgmii1_rxc (125) | 155.23 | 158.70 | 158.70 | 159.26 |
| credit_clk (62.5) | 124.78 | 117.07 | 120.71 | 120.06 |
| clk_125 (125) | no fabric path | no fabric path | no fabric path | no fabric path |
| edge_clk (250) | no fabric path | no fabric path | no fabric path | no fabric path |
| hold violations | 0 | 0 | 0 | 0 |
| LUT | 37135 | 37135 | 37135 | 37135 |
| block RAM | 139 | 139 | 139 | 139 |
| result | every target met | every target met | every target met | every target met |

### Variant B

| Clock (MHz) | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| sys_clk (125) | 144.76 | 150.92 | 150.92 | 146.95 |
| sched_clk (90) | 100.15 | 101.05 | 101.81 | 95.78 |
| egress_clk (125) | 161.66 | 175.81 | 154.37 | 168.78 |
| rgmii0_rxc (125) | 165.65 | 164.64 | 165.92 | 162.95 |
| rgmii1_rxc (125) | 154.94 | 159.57 | 159.26 | 154.82 |
| credit_clk (62.5) | 122.31 | 119.15 | 115.41 | 117.63 |
| clk_125 (125) | no fabric path | no fabric path | no fabric path | no fabric path |
| edge_clk (250) | no fabric path | no fabric path | no fabric path | no fabric path |
| hold violations | 0 | 0 | 0 | 0 |
| LUT | 38204 | 38204 | 38204 | 38204 |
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

Against release 1.1 the core of variant A grew by 163 LUTs (36,972 to 37,135) and that of
variant B by 212 (37,992 to 38,204), for the restart, the flow status and the 0x0340 report of
configuration changes in service; block RAMs are unchanged. `sched_clk` keeps at least 3.6 %
of slack on every seed (93.26 MHz on variant A seed 3, 95.78 MHz on variant B seed 4), down
from 11 % at release 1.1. The full images' critical paths were not analysed for this record;
the scheduler's out-of-context runs at the RTL of this release (runs 28 to 31 of
runs/sched-ooc.md) fell by 6.4 and 8.5 MHz against release 1.1's RTL and name the paths. The golden image is
the same as at release 1.1 to the last digit.

The placement check, on all four seeds of every image, found all 16,009 shell cells of each
of the twelve images on the lock's BELs.

![Variant A, seed 1](release-1.2-a-seed1.png)
![Variant B, seed 1](release-1.2-b-seed1.png)
![Golden image, seed 1](release-1.2-golden-seed1.png)

## Crossings and interfaces

| Check | Variant A | Variant B |
|---|---|---|
| Crossing groups within their routed bound (seed 1) | 160 of 160 (1,180 paths) | 129 of 129 (817 paths) |
| Gray buses proved | 80 of 80 | 48 of 48 |

The I/O budgets ran inside the release target on all twelve routed images, 158 of 158 pins
traced in each, and passed. Their least margins are the same to the picosecond on all twelve
and equal to release 1.1's:

| Pins | Setup margin, ns | Hold margin, ns |
|---|---|---|
| SDRAM A and B commands, address and write data (`OREG`) | 1.747 | 3.001 |
| SDRAM A and B data enables (`TSREG`) | 1.703 | 2.990 |
| SDRAM A and B read capture (`IREG`, against the capture window) | 1.127 | 2.371 |
| RGMII0 and RGMII1 receive, least over `T` 0.5 to 1.5 ns and taps of 20 to 30 ps | 0.065 | 0.073 |

## Simulations and models

| Part | Result |
|---|---|
| Four-state run (Icarus), no RAM initial values | pass on both variants, no unknown control output after reset |
| Line coverage of the RTL by the CI sets | 96.3 % by both sets (3,223 of 3,346 lines), 95.3 % of variant A by its set (35 scenarios), 96.2 % of variant B by its set (42 scenarios), every scenario passing |
| Worst arrival to eligible in the CI sets | 475 ns on A (`latency_load`), 503 ns on B (`stale_dispatch`) |
| Worst out of sequence at the RF in the CI sets | 318 us on A, 382 us on B |
| Netlist runs | `smoke`, `overtake_credit_loss` and `reset_sys` with the cell and model checks, 5 of 5 on each variant's synthesized netlist |
| Rate runs | 10 of 10, among them `a_config` and `b_config` with writes in service at line rate |
| Long set | 3 of 3 on A, 2 of 2 on B |
| Murphi models | descriptors (1,582,050 states, 12 s), credit (4,620,194, 16 s) and tag pipeline with configuration writes (1,681,650, 69 s) pass, every planted fault caught |
| Long model runs, 20 s, seeds 1 to 3 of both variants | 6 of 6 pass |
| Long model runs with writes in service, 20 s, seeds 1 to 3 of both variants | 6 of 6 pass |

## Not in the run

The unit tests and the planted faults of `tests/mutation` are in CI and not in the release
target; the CI check of c8f61aa passed in a fresh clone with an empty home directory in
807 s. The scheduler's out-of-context timing is not part of the release run (runs/sched-ooc.md).
The RGMII receive and SDRAM figures rest on the assumed part, board and clock tree figures
marked in doc/budgets.rst.
