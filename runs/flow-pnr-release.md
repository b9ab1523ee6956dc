# Release images: variant A, variant B and the golden image against the lock

The lock is the shell placement of the closure run (variant A at 43f369a, seed 1, placed freely
in the floorplan; runs/flow-pnr-round5.md). Every image here binds the 16,137 shell cells of
flow/tm_shell.lock to their BELs and places the core around them with the static placer, on
the committed seed (1) and three more:

```
make -k -j12 BUILD=<build> pnr-a pnr-b pnr-golden placement-check seeds-a seeds-b seeds-golden
```

Variant A and variant B were built at 87924e4, whose RTL is that of 4cb332b, and the golden
image at 8585891 (its core and shell are the same at both). The shell netlist digest of every
image is the lock's (c6f46ac9a3ce5393), which the build checks before it binds a cell.

## Variant A

| Clock (MHz) | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| sys_clk (125) | 128.22 | 132.01 | 123.03 **missed** | 132.24 |
| sched_clk (90) | 99.27 | 101.50 | 102.49 | 100.85 |
| egress_clk (125) | 156.54 | 156.81 | 164.66 | 155.13 |
| rgmii0_rxc (125) | 161.26 | 157.75 | 156.89 | 160.00 |
| rgmii1_rxc (125) | 152.25 | 151.84 | 148.35 | 152.07 |
| credit_clk (62.5) | 123.12 | 125.31 | 122.47 | 122.68 |
| clk_125 (125) | no fabric path | no fabric path | no fabric path | no fabric path |
| edge_clk (250) | no fabric path | no fabric path | no fabric path | no fabric path |
| sdram_capture_clk (125) | no fabric path | no fabric path | no fabric path | no fabric path |
| hold violations | 0 | 0 | 0 | 0 |
| LUT | 36848 | 36848 | 36848 | 36848 |
| block RAM | 139 | 139 | 139 | 139 |
| result | every target met | every target met | `sys_clk` missed | every target met |

## Variant B

| Clock (MHz) | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| sys_clk (125) | 138.60 | 134.44 | 147.54 | 124.55 **missed** |
| sched_clk (90) | 106.84 | 105.88 | 102.74 | 105.84 |
| egress_clk (125) | 138.70 | 161.92 | 161.92 | 154.20 |
| rgmii0_rxc (125) | 160.00 | 162.79 | 158.65 | 161.94 |
| rgmii1_rxc (125) | 152.84 | 152.56 | 151.75 | 150.65 |
| credit_clk (62.5) | 125.17 | 122.00 | 123.26 | 121.88 |
| clk_125 (125) | no fabric path | no fabric path | no fabric path | no fabric path |
| edge_clk (250) | no fabric path | no fabric path | no fabric path | no fabric path |
| sdram_capture_clk (125) | no fabric path | no fabric path | no fabric path | no fabric path |
| hold violations | 0 | 0 | 0 | 0 |
| LUT | 37938 | 37938 | 37938 | 37938 |
| block RAM | 193 | 193 | 193 | 193 |
| result | every target met | every target met | every target met | `sys_clk` missed |

## Golden image

| Clock (MHz) | seed 1 (committed) | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| sys_clk (125) | 144.32 | 145.01 | 145.62 | 144.26 |
| sched_clk (90) | 144.57 | 144.57 | 147.95 | 147.95 |
| egress_clk (125) | 184.77 | 184.81 | 178.99 | 184.77 |
| rgmii0_rxc (125) | 159.95 | 158.38 | 156.64 | 161.08 |
| rgmii1_rxc (125) | 151.75 | 152.79 | 150.97 | 148.57 |
| credit_clk (62.5) | 121.91 | 121.40 | 122.82 | 122.74 |
| clk_125 (125) | no fabric path | no fabric path | no fabric path | no fabric path |
| edge_clk (250) | no fabric path | no fabric path | no fabric path | no fabric path |
| sdram_capture_clk (125) | no fabric path | no fabric path | no fabric path | no fabric path |
| hold violations | 0 | 0 | 0 | 0 |
| LUT | 8890 | 8890 | 8890 | 8890 |
| block RAM | 52 | 52 | 52 | 52 |
| result | every target met | every target met | every target met | every target met |

Each table passes: the committed seed meets every target, and so do two other seeds of variant
A, two of variant B and all three of the golden image. No image has a hold violation. The
placement check finds all 16,137 shell cells of variant A, variant B and the golden image on
the BELs of the lock.

![Variant A, seed 1](flow-release-a-seed1.png)
![Variant B, seed 1](flow-release-b-seed1.png)
![Golden image, seed 1](flow-release-golden-seed1.png)

## What limits each image

Both misses end on the same path, in the core's queue-delay unit, on `sys_clk`:

```
A seed 3  8.17 ns (6.15 ns routing)  u_stats_delay sample -> u_delays full compare -> write pointer enable
B seed 4  8.03 ns                    the same path
```

The write side of the queue-delay FIFO decides room from a subtraction of its pointers and a
compare in the same cycle as the write, and 4.4 to 6.2 ns of each path is routing. The fix is to register the FIFO's room a cycle ahead, which is a change to the shared
FIFO (rtl/common/tm_async_fifo.sv) and therefore to the shell netlist, so it waits for the next
lock. On the committed seeds the worst paths are the scheduler's stage 1 realign arithmetic
(`p1_read_group` to `p2_narrow_floor`, 10.07 ns in A) on `sched_clk` and the same queue-delay
FIFO (7.80 ns) on `sys_clk`.

Locked, variant B reaches 102.74 to 106.84 MHz on `sched_clk`, more than the 93.66 MHz of its
free placement at 43f369a; the statistics reason counters, registered since (aa706b6), were its
worst path there.

## Not checked

Hold is only nextpnr's own analysis at the one corner it has. The routed crossing bounds and
the pin delays of these images are in runs/flow-release-crossings.md and doc/budgets.rst.
