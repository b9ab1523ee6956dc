# Queue-delay statistic, first runs

We ran the new statistic through lint, its unit test, the CI set of the top-level testbench,
the testbench self-test, the synthesis of both cores, the join and pack of variant A, the shell
identity check and the crossing check. The RTL is that of commit c7ac0ac. The testbench and
scenarios are those committed with this record.

## The crossing check caught the RAM address

The first version addressed the statistics RAMs in the idle state straight from the head of the
new crossing FIFO, so that a waiting delay would have its read already under way. `make cdc-a`
failed on it:

```
cdc_check: FAIL: unsynchronized crossing into u_core.u_stats.u_packets.mem (ADA3) from u_core.u_stats_delay.u_delays.mem.0.8
cdc_check: FAIL: 44 problems
```

The address registers of the block RAMs loaded the FIFO output in every cycle, also while the
FIFO was empty. The result was thrown away in that case, but the rule of the specification is
that multi-bit data from another domain is loaded only under a qualifier. We now address the
RAMs from the captured copy of the delay, one state later, which costs no cycle because the
update reads the flow again in that state anyway. After the change:

```
cdc_check: LUT RAM read 366, block RAM read 34, gray bus 632, held data 81, reset synchronizer 80, two-flop synchronizer 25, synchronous paths 71
cdc_check: PASS
```

## Results

| Check | Before the fix | At c7ac0ac |
|---|---|---|
| `make lint` | clean | clean |
| `tests/unit/stats/run.sh` | pass, 5 of 5 faults caught | pass, 5 of 5 faults caught |
| `make cdc-a` | fail, 44 problems | pass |
| `make sim` (CI set) | not run | 20 of 20 pass |
| `make sim-self` | not run | 12 of 12 as expected |
| `make sim-x` (four-state, Icarus) | not run | pass in 424 s, the marks read without unknown bits |
| `make pack-a`, `make identity-selftest` | not run | pass |
| `make identity` | not run | the shell netlist (digest 6050752fcb350908) is unchanged in A, B and the golden image |

The unit test prints, for the planted faults:

```
pass  last_not_max +seed=1 (fault caught: FAIL after random packets: high-water mark of flow 0 reads 2370, expected 3199045009)
pass  one_holder +seed=1 (fault caught: FAIL after random packets: high-water mark of flow 0 reads 364511, expected 3199045009)
pass  no_clear +seed=1 (fault caught: FAIL after a clear: high-water mark of flow 0 reads 3199045009, expected 0)
pass  slow_time +seed=1 (fault caught: FAIL after random packets: high-water mark of flow 3 reads 2062109440, expected 2062109439)
pass  pop_untaken +seed=1 (fault caught: FAIL after random packets: high-water mark of flow 0 reads 1439356, expected 1514793)
```

In `queue_delay` the backlog flow reads 797 us, its worst packet took 791.9 us from the end of
the frame at the pins to the end of the packet at the modulator model, and its 1,518-byte frame
took 12.2 us on the wire before that. With the last delay kept instead of the largest, planted
in `tm_stats` for one run, the scenario failed as it should:

```
flow 1: queue-delay mark 2 us, below the 691.8 us that its packets need (worst at the pins 791.9 us)
```

The marks are bounded in the 16 scenarios without a reset of `sys_clk`, `sched_clk` or
`egress_clk`. The largest mark in the CI set is 1,757 us (`narrow_wide`).

Synthesis of the cores (yosys cell counts):

| Core | LUT4 | Carry | LUT RAM | Flip-flops | Block RAMs |
|---|---|---|---|---|---|
| A at 479265e | 21,116 | 1,973 | 160 | 20,714 | 83 |
| A at c7ac0ac | 21,396 | 2,057 | 187 | 20,973 | 87 |
| B at 479265e | 15,301 | 1,495 | 134 | 14,828 | 104 |
| B at c7ac0ac | 15,379 | 1,567 | 153 | 15,055 | 112 |

The joined variant B image has 163 block RAMs of 208.

## A failure found on the way

The first draft of `queue_delay` ran the board oscillator 20 ppm slow. From about 600 us on,
every packet reached the modulator model with wrong bytes, all showing the same frame id
`c3a53c5a`. The same scenario fails at commit 479265e, before the statistic, and passes at
-5 ppm and +20 ppm, so it is not caused by this change. The SDRAM models report no error. We did
not find the cause. The scenario is kept as `slow_oscillator` in the set `open`, and
`queue_delay` runs at +20 ppm like `smoke`.

## Not run

Neither variant was placed and routed with the statistic, so the timing of the new `sys_clk`
logic (a 32-bit subtraction into a 32-entry LUT RAM) and of the compare in the statistics
sequencer is not known. The line coverage was not measured again.
