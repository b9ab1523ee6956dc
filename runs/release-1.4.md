# Release 1.4: the release run from a clean checkout

`make release` ran in a fresh clone of 83d03b5 with no build folder. It took 50.2 minutes
and passed. `tools/release.py` wrote this table (`build/release/summary.md`).

| Part | Result | Started, min | Wall time, min | Last line of its log |
|---|---|---|---|---|
| checks | pass | 0.0 | 8.0 | 183 passed in 479.19s (0:07:59) |
| place-and-route | pass | 8.0 | 23.2 | io_budget: PASS |
| crossing-bounds | pass | 31.2 | 0.8 | route_bounds: PASS |
| flash | pass | 31.2 | 1.2 | Every image matches its build, frame for frame, and carries its USERCODE. |
| flash-slot | pass | 31.2 | 4.6 | pass  update_full: PASS flash update |
| gray-proofs | pass | 8.0 | 6.1 | gray_proof: PASS |
| four-state-a | pass | 0.0 | 6.8 | 1 passed, 0 failed |
| four-state-b | pass | 0.0 | 6.1 | 1 passed, 0 failed |
| coverage | pass | 0.0 | 27.3 | PASS coverage |
| netlist-a | pass | 8.0 | 18.6 | variant A: 5 passed, 0 failed in 18.6 min |
| netlist-b | pass | 8.0 | 17.7 | variant B: 5 passed, 0 failed in 17.7 min |
| rates | pass | 0.0 | 31.6 | 10 passed, 0 failed |
| long-set-a | pass | 0.0 | 27.1 | 5 passed, 0 failed |
| long-set-b | pass | 0.0 | 22.4 | 4 passed, 0 failed |
| protocol-models | pass | 31.6 | 18.6 | 0 problem(s) |
| long-model-a1 | pass | 0.0 | 6.1 | PASS |
| long-writes-a1 | pass | 0.0 | 2.6 | PASS |
| long-model-a2 | pass | 0.0 | 5.9 | PASS |
| long-writes-a2 | pass | 0.0 | 2.5 | PASS |
| long-model-a3 | pass | 0.0 | 5.9 | PASS |
| long-writes-a3 | pass | 0.0 | 2.6 | PASS |
| long-model-b1 | pass | 0.0 | 5.9 | PASS |
| long-writes-b1 | pass | 0.0 | 2.5 | PASS |
| long-model-b2 | pass | 0.0 | 5.6 | PASS |
| long-writes-b2 | pass | 0.0 | 2.5 | PASS |
| long-model-b3 | pass | 0.0 | 6.0 | PASS |
| long-writes-b3 | pass | 0.0 | 2.4 | PASS |

A first run at 57c15d8 passed every part but `flash-slot`, which never started: the release
tool starts each part without a shell, and the part began with an environment assignment
(`FLASH_NEW_A_CONFIG=...`). 83d03b5 starts it through `env`. The same part, run by hand in
that first run's build folder, passed on its routed variant A image. The images of both runs
come from the same netlists and seeds, and nextpnr placed and routed them to the same figures.

The first run shared the 15 cores with a CI run in another clone, and its routes took 620 to
880 s on variants A and B. The route times below are the second run's, whose place and route
shared the machine only with the last 13 minutes of that CI run.

## Images against the lock

The lock came from the closure run of variant A at 7972ac7, seed 1
(runs/flow-shell-lock-1.4.md). The release run's closure run repeated it and met every target.
Every image checked that its shell netlist digest is the lock's (e3aa1d649bd77a1c) before
binding a cell, and the placement check found all 18,966 shell cells on the lock's BELs in
all twelve images.

### Variant A

| Clock (MHz) | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| sys_clk (125) | 137.42 | 137.42 | 140.65 | 136.33 |
| sched_clk (90) | 111.47 | 111.04 | 108.41 | 107.53 |
| egress_clk (125) | 167.84 | 163.03 | 162.05 | 167.98 |
| rgmii0_rxc (125) | 158.10 | 158.10 | 158.10 | 159.39 |
| rgmii1_rxc (125) | 144.63 | 144.78 | 145.01 | 144.78 |
| credit_clk (62.5) | 122.28 | 124.94 | 122.17 | 124.83 |
| hold violations | 0 | 0 | 0 | 0 |
| router time (s) | 577 | 542 | 539 | 541 |

38,854 LUTs and 146 block RAMs. `sched_clk` is above this round's 99 MHz aim on every seed
(release 1.3: 96.52, 105.43, 92.17, 101.82).

### Variant B

| Clock (MHz) | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| sys_clk (125) | 136.33 | 143.74 | 136.78 | 140.77 |
| sched_clk (90) | 100.60 | 99.65 | 105.60 | 105.90 |
| egress_clk (125) | 168.01 | 170.85 | 177.30 | 164.64 |
| rgmii0_rxc (125) | 158.18 | 158.83 | 158.10 | 158.10 |
| rgmii1_rxc (125) | 144.78 | 144.63 | 144.80 | 144.80 |
| credit_clk (62.5) | 122.23 | 124.21 | 124.66 | 121.92 |
| hold violations | 0 | 0 | 0 | 0 |
| router time (s) | 379 | 375 | 373 | 540 |

37,789 LUTs and 200 of 208 block RAMs. Release 1.3's router needed 957 to 2,950 s for these
images. `sched_clk` is below release 1.3's figures (107.12, 103.76, 108.72, 105.67) on seeds 1
to 3. On seeds 1 and 2 the worst path runs from the departure FIFO's valid in the egress unit
across the die into the flush and the pipe state memory (10.03 ns on seed 2, 7.91 ns of it
routing), not through the tag engine.

### Golden image

| Clock (MHz) | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| sys_clk (125) | 140.61 | 137.02 | 140.94 | 137.82 |
| sched_clk (90) | 158.43 | 162.73 | 158.50 | 158.50 |
| egress_clk (125) | 208.81 | 208.81 | 208.81 | 208.81 |
| rgmii0_rxc (125) | 156.96 | 158.18 | 156.57 | 159.57 |
| rgmii1_rxc (125) | 144.80 | 144.80 | 145.01 | 144.78 |
| credit_clk (62.5) | 121.83 | 122.35 | 121.58 | 124.83 |
| hold violations | 0 | 0 | 0 | 0 |
| router time (s) | 97 | 103 | 88 | 99 |

10,591 LUTs and 59 block RAMs, the shell's own.

The placements of seed 1 are in release-1.4-a-seed1.png, release-1.4-b-seed1.png and
release-1.4-golden-seed1.png.

## I/O budgets and crossings

The I/O budget passed on all twelve images. The SDRAM pins keep at least 1.70 ns of setup and
2.99 ns of hold margin for writes and 1.13 ns and 2.37 ns at the read capture, as in release
1.3. RGMII receive at its reset value keeps 0.065 ns of setup and 0.073 ns of hold at the
assumed corners. The flash pins sit in their I/O registers, so their delays are the same in
every image:

```
| flash_cs_n | out | OREG | 9.171 | 16.517 | met |
| flash_miso | in | IREG | 8.343 | 11.295 | met |
| flash_mosi | out | OREG | 11.171 | 10.517 | met |
```

The routed crossing bounds passed with 176 groups and 1,220 paths on variant A and 146 groups
and 858 paths on variant B, the reset level synchronizers among them. The gray coding was
proved on all 82 and 50 gray buses.

## Flash

`make flash` wrote the 128 Mbit file and the five per-slot images, and the check found every
image equal to its build, frame for frame, with its USERCODE:

| Image | Address | USERCODE | Bytes | Block RAMs |
|---|---|---|---|---|
| variant A | `0x000000` | `0x544d14a0` | 2,266,169 | 146 |
| golden | `0x400000` | `0x544d14f4` | 2,064,503 | 59 |
| variant B | `0x800000` | `0x544d14b8` | 2,391,341 | 200 |

The `flash-slot` part wrote variant A's slot 0 image of seed 1 (2,266,169 bytes, 146 block
RAMs) through the host tool into the flash model behind the controller, and the flash check
then found the slot equal to its build and the rest of the flash unchanged:

```
| a | 0x000000 | 0x800000 | 0x544d14a0 (variant A, release 1.4, slot 0x000000) | 2,266,169 | 13,294 | 11,064 | 146 | pass |
| jump command | 0xffff00 | 0x400000 | | | | | | pass |
flash_expect: the flash holds exactly the 2266425 bytes written and is unchanged elsewhere
```

## Simulation parts

Coverage of the CI sets (47 scenarios on A, 55 on B, all passing) is 96.9 % of the RTL (3,789
of 3,909 lines), 96.1 % of variant A by its own set and 96.8 % of variant B. The worst
eligibility in those sets is 469 ns (A) and 490 ns (B). The ten rate runs, the long sets
(5 on A, 4 on B, with the receive delay sweeps), the four-state runs, the netlist runs (5 on
each variant), the Murphi models and the twelve long model runs passed.

Not run here: the seed regression on 30 seeds (runs/seed-regression.md), the full flash
harness with its planted faults (CI runs its quick part, and the harness's own faults ran on
the tool branch), and any check on real silicon.
