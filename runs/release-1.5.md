# Release 1.5: the release run from a clean checkout

`make release` ran in a fresh clone of b8ddf6b with no build folder. It took 50.5 minutes
and passed. The RTL is that of 6b026dc, and b8ddf6b only sets the release number in the
Makefile. `tools/release.py` wrote this table (`build/release/summary.md`).

| Part | Result | Started, min | Wall time, min | Last line of its log |
|---|---|---|---|---|
| checks | pass | 0.0 | 7.5 | 183 passed in 448.88s (0:07:28) |
| place-and-route | pass | 7.5 | 27.7 | io_budget: PASS |
| crossing-bounds | pass | 35.2 | 0.8 | route_bounds: PASS |
| flash | pass | 35.2 | 1.3 | Every image matches its build, frame for frame, and carries its USERCODE. |
| flash-slot | pass | 35.2 | 4.2 | pass  update_full: PASS flash update |
| gray-proofs | pass | 7.5 | 5.8 | gray_proof: PASS |
| four-state-a | pass | 0.0 | 5.8 | 1 passed, 0 failed |
| four-state-b | pass | 0.0 | 4.7 | 1 passed, 0 failed |
| coverage | pass | 0.0 | 30.4 | PASS coverage |
| netlist-a | pass | 7.5 | 21.4 | variant A: 5 passed, 0 failed in 21.4 min |
| netlist-b | pass | 7.5 | 21.1 | variant B: 5 passed, 0 failed in 21.1 min |
| rates | pass | 0.0 | 35.0 | 10 passed, 0 failed |
| long-set-a | pass | 0.0 | 29.8 | 5 passed, 0 failed |
| long-set-b | pass | 0.0 | 24.2 | 4 passed, 0 failed |
| protocol-models | pass | 35.2 | 15.3 | 0 problem(s) |
| long-model-a1 to -b3 | pass | 0.0 | 6.0 to 6.5 | PASS |
| long-writes-a1 to -b3 | pass | 0.0 | 2.3 to 2.5 | PASS |

The run shared the machine with the seed regression of 6b026dc (11 jobs), so the one-minute
load average stood at 34 to 38 on 15 cores and the route times below are upper bounds.

## What changed since release 1.4

Release 1.4's worst `sched_clk` path on variant B seeds 1 and 2 did not run through the tag
engine. It began at the departures FIFO, whose `rd_valid` is decoded from the synchronized
gray write pointer and drove the channel pipe's departed-words write and the sweep's
`gone_clear` directly. The placer put the FIFO's read side by the link multiplexer and the
buffer region (x 90, y 66 on seed 2) and the pipe's state memory at x 55, y 27, so the route
crossed the die (10.03 ns, 7.91 ns of it routing).

The FIFO's valid, channel and words now reach the pipe through a register in `tm_egress`.
The data is loaded only with a valid departure, so the crossing check still finds the LUT RAM
read qualified by the FIFO's synchronizer (the first version loaded it every cycle, and
`make cdc-b` failed it with 14 unsynchronized crossings into `depart_channel` and
`depart_words`). A departure is counted one `sched_clk` cycle later, which can only hold back
its channel's next pick request by that cycle. The register is placed beside the pipe (x 53 to
63, y 24 to 32 on B seed 1, x 59 to 76, y 26 to 33 on seed 2), while the FIFO's read side stays
by the link multiplexer. In the same commit stage 1 of the tag engine lost the three copies of
the candidate's slot that nothing read.

| `sched_clk` (MHz) | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| variant B, release 1.3 | 107.12 | 103.76 | 108.72 | 105.67 |
| variant B, release 1.4 | 100.60 | 99.65 | 105.60 | 105.90 |
| variant B, release 1.5 | 112.71 | 110.01 | 109.48 | 105.88 |
| variant A, release 1.4 | 111.47 | 111.04 | 108.41 | 107.53 |
| variant A, release 1.5 | 109.79 | 100.65 | 109.05 | 104.77 |

Variant B is at or above its release 1.3 figure on every seed, seed 4 by only 0.21 MHz. Its
worst paths are back in the scheduler and the statistics unit: the execute stage's forwarding
into the write-back state (seed 1, 4.00 ns of logic and 4.87 ns of routing), the sorter's
level 0 into its root (seeds 2 and 4) and the statistics unit's drop counter address (seed 3,
8.00 ns of routing). Variant A stays above the 99 MHz aim of this round on every seed, but the
new placement cost seed 2 10.39 MHz and seed 4 2.76 MHz. Seed 2 is limited by the sorter's
level 0 into its root (7.92 ns of routing), seed 4 by the write-back pick clock into the
enable of the write-back state, and seeds 1 and 3 by the stage 1 select of `p1_read_group`
into `p2_narrow_lift`, as in release 1.4.

The same figures came from a place and route of the working tree that became 6b026dc, before
the release run, with router times of 158 to 176 s for B and 363 to 514 s for A on a quieter
machine. The release run's images repeat them to the second decimal.

## Images against the lock

The lock is release 1.4's, from the closure run of variant A at 7972ac7, seed 1 (shell digest
e3aa1d649bd77a1c), because the shell did not change. The release run's closure run, variant A
seed 1 placed freely with the new core, met every target (`sys_clk` 126.41, `sched_clk`
111.02 MHz, no hold violation), and the lock was left as it was. The placement check found all 18,966 shell cells on the lock's BELs
in all twelve images.

### Variant A

| Clock (MHz) | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| sys_clk (125) | 141.14 | 142.01 | 139.33 | 140.77 |
| sched_clk (90) | 109.79 | 100.65 | 109.05 | 104.77 |
| egress_clk (125) | 151.98 | 158.55 | 161.66 | 162.39 |
| rgmii0_rxc (125) | 158.10 | 158.35 | 159.39 | 156.74 |
| rgmii1_rxc (125) | 145.01 | 144.91 | 144.80 | 144.80 |
| credit_clk (62.5) | 124.25 | 125.31 | 119.85 | 128.29 |
| hold violations | 0 | 0 | 0 | 0 |
| router time (s) | 792 | 839 | 770 | 640 |

38,886 LUTs of the 52,900 cap and 146 block RAMs.

### Variant B

| Clock (MHz) | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| sys_clk (125) | 138.47 | 133.03 | 140.61 | 134.99 |
| sched_clk (90) | 112.71 | 110.01 | 109.48 | 105.88 |
| egress_clk (125) | 160.36 | 169.72 | 173.94 | 163.75 |
| rgmii0_rxc (125) | 156.57 | 158.18 | 156.94 | 159.31 |
| rgmii1_rxc (125) | 145.01 | 144.24 | 144.20 | 144.78 |
| credit_clk (62.5) | 124.64 | 122.04 | 127.86 | 124.88 |
| hold violations | 0 | 0 | 0 | 0 |
| router time (s) | 492 | 483 | 530 | 500 |

37,800 LUTs and 200 of 208 block RAMs.

### Golden image

The golden netlist did not change, and its four images repeat release 1.4's figures exactly
(`sys_clk` 137.02 to 140.94 MHz, `sched_clk` 158.43 to 162.73 MHz, every clock met with no
hold violation, 10,591 LUTs and 59 block RAMs), with router times of 86 to 92 s. Its
placement is release-1.4-golden-seed1.png, and the pictures of this release's seed 1 are
release-1.5-a-seed1.png and release-1.5-b-seed1.png.

## I/O budgets and crossings

The I/O budget passed on all twelve images, with the margins of release 1.4: SDRAM writes keep
1.703 ns of setup and 2.990 ns of hold, the read capture 1.127 ns and 2.371 ns, RGMII receive at
its reset value 0.065 ns of setup and 0.073 ns of hold at the assumed corners, and the flash
pins at least 8.343 ns.

The routed crossing bounds passed with 177 groups and 1,031 paths on variant A and 147 groups
and 776 paths on variant B. Each variant has one group more than in release 1.4, because the
LUT RAM read of the departures is now taken by two registers (`depart_channel`,
`depart_words`) where it was taken by one memory (`gone_mem`). The gray coding was proved on
all 82 and 50 gray buses.

## Flash

`make flash` wrote the 128 Mbit file and the five per-slot images, and the check found every
image equal to its build, frame for frame, with its USERCODE:

| Image | Address | USERCODE | Bytes | Block RAMs |
|---|---|---|---|---|
| variant A | `0x000000` | `0x544d15a0` | 2,266,169 | 146 |
| golden | `0x400000` | `0x544d15f4` | 2,064,503 | 59 |
| variant B | `0x800000` | `0x544d15b8` | 2,391,341 | 200 |

The `flash-slot` part wrote variant A's slot 0 image through the host tool into the flash
model behind the controller, and the check then found the slot equal to its build and the
rest of the flash unchanged.

## Simulation parts

Coverage of the CI sets (47 scenarios on A, 55 on B, all passing) is 96.9 % of the RTL (3,795
of 3,915 lines), 96.1 % of variant A by its own set and 96.8 % of variant B. The ten rate runs,
the long sets (5 on A, 4 on B, with the receive delay sweeps), the four-state runs, the
netlist runs (5 on each variant), the Murphi models and the twelve long model runs passed.

Not run here: the seed regression on 30 seeds, which ran beside this run at 6b026dc
(runs/seed-regression.md), the full flash harness with its planted faults (CI runs its quick
part), and any check on real silicon.
