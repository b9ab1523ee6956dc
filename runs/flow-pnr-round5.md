# Fifth round: flop-to-flop shell, scheduler timing, and the closure run

Four rounds of cutting the reported worst `sys_clk` path had moved it from one pair of shell
units to another without moving the spread (107 to 118 MHz on variant A at 9badac9). This round
changed the structure instead. Every interface between shell units that can be placed apart is
now flop to flop, with at most one LUT level at the receiver, and the buffer port decides
acceptance a cycle ahead from a head register (runs/buffer-ooc.md, doc/budgets.rst, Shell unit
interfaces). The register port registers every answer where it enters. The scheduler had two
timing rounds of its own (runs/sched-ooc.md). The shell units are placed in regions near their
pins (runs/flow-floorplan.md, doc/floorplan.rst).

Every run below is free placement with the static placer and the shell regions, built with

```
make -k -j5 BUILD=<build> route-a route-a-seed2 route-a-seed3 route-a-seed4 route-b
```

## Results

| `sys_clk` / `sched_clk` (MHz) | A seed 1 | A seed 2 | A seed 3 | A seed 4 | B seed 1 |
|---|---|---|---|---|---|
| 9badac9 (round 4) | 117.50 / 108.21 | 107.17 / 87.31 | 115.54 / 98.34 | 112.08 / 103.48 | 115.14 / 109.49 |
| a8faf62 (shell changed, scheduler not yet) | - | **122.13** / 99.14 | 140.96 / 101.95 | 137.46 / 96.10 | - |
| 43f369a (both, and the credit count decode) | 139.66 / 111.10 | 144.28 / 105.55 | 130.94 / 108.67 | 141.82 / 104.66 | 127.76 / 93.66 |

Every other clock met in every finished run, and no run had a hold violation. At 43f369a variant
A uses 36,830 LUTs of the 52,900 cap and 139 block RAMs, variant B 37,324 LUTs and 193 of 208
block RAMs.

A trial build that merged the shell and scheduler branches before their last commits met every
clock on all four seeds of variant A (`sys_clk` 125.34 to 136.59 MHz) and on variant B (136.41
and 92.47 MHz), which is why the round went ahead with them.

## Seed 2 at a8faf62

The one miss ended in the shell's top level, on the synchronized credit message counts:

```
u_shell.bad_sync[15] -> 10 LUTs of gray_to_binary -> u_shell.credit_error_count[1]   8.19 ns, 6.0 ns routing
```

The 16-bit gray decode of one cycle was a chain, not a tree. Commit 43f369a decodes each byte
on its own and folds the upper byte's parity into the lower one a cycle later. The counts are
read by software, so the cycle costs nothing. Seed 2 then reached 144.28 MHz.

## The closure run and the lock

Seed 1 at 43f369a is the closure run. It met every clock with no hold violation, so its shell
placement became the lock (`make shell-lock`, flow/tm_shell.lock, 16,137 shell cells, every one
with a key). Variant A, variant B and the golden image are then placed against it
(runs/flow-pnr-release.md).

![Variant A closure run, seed 1](flow-closure-a-seed1.png)

The shell (blue) sits at the top and right edges and the core (orange) fills the rest. The
buffer's tables use the block RAM rows at y 22 and 46 between x 62 and 109.

## What went wrong and went unchecked

At a8faf62 seed 1 of variant A and seed 1 of variant B did not finish. flow/pnr.sh was edited
while they ran, and the shell reading it found a broken line after nextpnr had finished, so
their last steps failed. The figures of seeds 2 to 4 come from nextpnr's own report, which was
complete. Variant B was routed on one seed only in this round. The routed figures at 43f369a
were 20 to 47 % above the placer's estimates, so those estimates decide nothing.
