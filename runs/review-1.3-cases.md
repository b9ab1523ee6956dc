# Top-level cases of the release 1.3 review

The review of the 1.3 shell revision named four top-level cases that were still missing: a
receive reset with the port trimmed to 100 taps under the timing model (row 4), losses of PLL
A and PLL B lock inside an operation (rows 5 and 6), and a clear of `0x0340` in the cycle of a
head (row 9). They were written at 36fad53 and the runs below are on that testbench and the
unchanged RTL. The RTL faults were scratch edits, run once and thrown away.

## What the first runs showed

The first run of `reset_rgmii0` as a timing run failed twice. The model's `check-traffic`
refused `events.log`, because it takes two or three words a line and the new records had
more, so they now go to `cases.log`. The reset also came between two frames of port 0 on seed
76, and the scenario had never cut a frame there:

```
port 0: the resets cut 0 frames, one for each of the 1 resets wanted
```

The reset is now written once the source has at least 700 bytes of a frame still to send.
Before the setting the failing capture at 46 taps made 6 runts and 3 receive errors of the
line noise on seed 76, so the port's counters are compared from the setting on.

The first aimed clears of `0x0340` met a head once in eight. They fired on every arrival of
the unconfigured flow, and that flow is backlogged, so most arrivals set no head. Firing on
replies that leave packets, with a lead of six edges, gave 8 of 8 on both variants.

After these runs `pll_b_config_write` was moved into mid-traffic. It is now `reset_sched`
with the reset made by the loss of PLL B lock inside the write, and it passes on A in 23 s and
on B in 13 s. With the reset made by the domain reset register it fails with `PLL B lock was
never dropped during a register write`. The runs below were repeated on the final commit where
the table says so.

## Runs

| Run | Result |
|---|---|
| `make sim`, `--jobs 2` | 41 of 41 pass at 36fad53 and at 2e025ac |
| `make sim-b`, `--jobs 2` | 49 of 49 pass at 36fad53 and at 2e025ac, profile scenarios with the new write order |
| the five scenarios, seeds 301 to 304, both variants (`tb/seed_regression.py`) | 40 of 40 pass at 1e6aa5d, 12.1 min on 2 jobs |
| `pll_b_config_write` in mid-traffic, seeds 301 to 304, both variants | 8 of 8 pass at 2e025ac |
| `make sim-long`, testbench of 36fad53 | 5 of 5 pass, `rx_delay_early` 683 s and `rx_delay_late` 705 s |
| `make sim-x`, testbench of 36fad53 | pass on A (124 s) and B (152 s) |
| `make sim-self`, testbench of 36fad53 | 14 of 14 as expected |
| `tools/tests` | 111 pass |

## Seen to fail

| Change | First failure |
|---|---|
| `reset_rgmii0` without `in_frame` | `port 0: the resets cut 0 frames` |
| `pll_a_delay_move` writing 46 taps | `no step was in progress` |
| `pll_b_config_write` with the lock dropped before the write | `PLL B lock was never dropped during a register write` |
| `unconfigured_flow` with a lead of 30 | `0 of 8 clears of 0x0340 met a head set with iw 0, at least 4 wanted` |
| RTL: delay control on the receive domain reset | `reset_rgmii0`: 26 of 27 good, 7 runts, setup slack -0.305 ns |
| RTL: `unconfigured_seen` following bit 31 | `unconfigured_flow`: `irq_n stayed high for 500000 ns waiting for status bits 100` |

## Not run or not checked

- The loss of PLL A lock comes after the closing reads, not in mid-traffic, and
  `pll_b_config_write` does not check interrupt bit 3.
- The coverage run and the netlist runs were not run. Under Icarus only `sim_x` ran, and
  the testbench of 2e025ac was compiled for variant A but not run.
- The seed runs kept only the summaries of passing runs, so the number of clears at a head on
  each seed is not recorded beyond the check that it was at least four.
