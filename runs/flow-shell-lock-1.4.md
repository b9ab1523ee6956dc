# Shell lock of release 1.4

The shell of release 1.4 gained the configuration flash controller with its `USRMCLK`, three
register stages each way between the register block and the controller, the reset
synchronizer of PLL B's loss of lock, the receive delay reload after a lost receive clock, and
the synchronizers that now take `core_down` and `sched_rst_at_sys` into their choices. Its
netlist no longer matched the release 1.3 lock (ce46a7b4948f4a99), so `make lock-current`
stopped every locked build, and a new lock was taken from a closure run of variant A at
7972ac7, the merge that carried the last of those changes.

## Closure run at 7972ac7

Seed 1 ran as `make shell-lock`, seed 2 beside it in its own build folder with
`CLOSURE_SEED=2`.

| Clock (MHz) | Target | seed 1 | seed 2 |
|---|---|---|---|
| `sys_clk` | 125.00 | 137.42 | 130.21 |
| `sched_clk` | 90.00 | 103.84 | 105.74 |
| `egress_clk` | 125.00 | 155.06 | 158.78 |
| `rgmii0_rxc` | 125.00 | 158.13 | 147.56 |
| `rgmii1_rxc` | 125.00 | 144.78 | 161.03 |
| `credit_clk` | 62.50 | 124.35 | 120.35 |
| Hold violations | | 0 | 0 |

Both used 38,876 LUTs and 146 block RAMs. Seed 1, the seed the lock names as before, met every
target and wrote flow/tm_shell.lock: 18,966 shell cells, shell netlist e3aa1d649bd77a1c. Its
worst `sys_clk` path is the shell register block's read multiplexer (7.28 ns, `request_addr` to
`resp_rdata`), which the flash registers widened, and its worst `sched_clk` path the tag
engine's stage 1 select (9.63 ns, `p1_read_group` to `p2_narrow_floor`), which the lock does
not hold.

```
| sched_clk | sched_clk | 9.63 | u_core.u_sched.p1_read_group_TRELLIS_FF_Q | u_core.u_sched.p2_narrow_floor_TRELLIS_FF_Q_31 |
| sys_clk | sys_clk | 7.28 | u_shell.u_regs.request_addr_TRELLIS_FF_Q_5 | u_shell.u_regs.resp_rdata_TRELLIS_FF_Q_2 |
```

The placement of seed 1 is in flow-shell-lock-1.4-a-seed1.png.

## The flash register stages and the tag engine region

The closure run places the 222 flip-flops of the flash register stages freely, and they spread
from x 29 to 88 and y 17 to 88 between the register block in the top right corner and the
controller in the bottom left. 103 of them fell inside the tag engine region as it was first
drawn (x 16 to 63, y 42 to 93), whose lower rows also overlapped the flash controller's own
region (x 9 to 30, y 84 to 94). The floorplan check of that branch refused any lock BEL inside a
core region, so every build against the new lock would have stopped before placement.

The region now ends at y 83, clear of the flash region, and starts at y 36 to keep its size
(48 by 48 tiles). The check now fails on a core region that overlaps a shell region, and on one
in which the lock holds more than 2 % of the logic sites (368 here, against 103 held). A
trial against the new lock at 584e0e4 placed and routed:

| Image | `sys_clk` | `sched_clk` | Hold violations | Router time (s) |
|---|---|---|---|---|
| A seed 1 | 137.42 | 111.47 | 0 | 399 |
| A seed 3 | 140.65 | 108.41 | 0 | 440 |
| B seed 1 | 136.33 | 100.60 | 0 | 197 |
| B seed 2 | 143.74 | 99.65 | 0 | 207 |

Variant A stays above the 99 MHz aim on both seeds. Variant B meets every clock but falls
below its release 1.3 figures of 107.12 and 103.76 MHz on these seeds. Its worst path is no
longer in the tag engine but in the egress unit, from the departure FIFO's valid
(`u_departures`, x 90, y 66) across the die to the flush and the pipe state memory at x 55, y 27,
7.91 ns of its 10.03 ns in routing. The release run places every image on all four seeds
(runs/release-1.4.md).

Not checked here: the golden image against the lock, crossings, I/O budgets and the other
seeds, all of which the release run covers.
