# Shell placement lock

The shell is placed once, in the closure run of variant A, and every other image is placed with
the shell cells bound to the BELs of that run. `flow/shell_lock.py` runs inside nextpnr-ecp5.
Before placement it binds every shell cell of the lock file with `STRENGTH_LOCKED`, and after
routing it writes the BEL of every shell cell, which is both the form of the lock and what
`tools/check_shell_placement.py` compares. The closure run uses the static placer, and a build
against the lock uses the heap placer, because the static placer of nextpnr-ecp5 0.11 aborts
(`Assertion failure: index < length`, relptr.h:56) as soon as any cell is bound before it runs.

## First attempts

The first attempts bound the cells of one golden image onto a second golden image. With the
heap placer, 963 of 13,728 shell cells moved, all of them carry-chain cells or their slice mates.
Holding chain cells in one-tile regions instead left 2 of 14,565 cells off their BELs in the golden
image and then failed in the router, and variant B found no legal site for a core carry cell.

## Causes

We found three causes, all in what the packer does before the lock is applied.

1. The packer adds feed-in and feed-out carry cells with counter names (`$nextpnr_CCU2C_51`) at
   the ends of a chain, and the feed-in cell is the root of the chain. Such cells had no key,
   so they were left free. The heap legaliser unbinds every member of a cluster whose root it
   places, which moved the bound chain cells along with their free root.
2. The packer pairs a LUT with one of the flip-flops on its output, and that flip-flop takes
   the LUT through DI. Which flip-flop gets the pairing depends on the order of cells in the
   whole design, so it differs between images. DI can only be reached from the LUT of the same
   slot, so a locked flip-flop that kept DI with its LUT elsewhere could not be routed.
   ```
   ERROR: Failed to route arc 0.0 of net 'u_shell.u_port1.table_rd_data[10]', from X47/Y20/F0_SLICE to X73/Y23/DI0_SLICE.
   ```
3. The constant drivers `$PACKER_VCC` and `$PACKER_GND` are LUTs that belong to no side, and each
   is paired with one flip-flop whose D input is constant. When that flip-flop is a shell cell,
   the placer moves it with the free constant driver. In the golden image this moved
   `u_shell.u_port0.read_waiting_TRELLIS_FF_Q` and `u_shell.u_port0.u_fifo.u_rd_reset.chain_TRELLIS_FF_Q`.

## Fix

Every carry cell is now known by its place in its chain, counted from the first member with a
shell or core name, so all 14,413 shell cells have a key and every chain is bound from its root
on. After binding, each locked flip-flop is given DI exactly when its driver sits in its slot and
M otherwise (30 flip-flops in the golden image, 51 in variant B). A LUT outside the lock that the
packer paired with a locked flip-flop is bound as well, into the flip-flop's slot when that is
free and next to it otherwise. The record is taken after routing, with the inputs of a LUT as a
set, because the router permutes LUT inputs.

A lock is written by `make shell-lock` only when the closure run meets every target, and its
header names the digest of the shell netlist. `lock-current` refuses a lock whose digest differs
from the shell being built.

## Results

The closure run was variant A at commit 5cd54b0 with the static placer on seed 1. The other
images were placed against its record with the heap placer on seed 1. The shell netlist was the
same in all of them (digest `f22aeba90e92fdfa`).

| Image | Bound before placement | Flip-flop inputs rewired | Shell cells off the lock after routing | sys_clk (MHz) |
|---|---|---|---|---|
| A, closure run | none | none | reference | 101.66 |
| Golden, chains keyed only | 14,126 | none | route failed | |
| Golden, inputs rewired | 14,126 | 32 | 2 | 101.68 |
| Golden | 14,126 and 2 LUTs | 30 | 0 | 101.44 |
| B, paired LUT bound only into a free slot | 14,126 and 1 LUT | 51 | 1 | 101.33 |
| B | 14,126 and 2 LUTs | 51 | 0 | 101.12 |
| A, constant drivers left free | 14,126 | 0 | 1 | 101.12 |

The other 287 shell cells are pins and global buffers, which the constraints place, and they are
compared like the rest. `make placement-check` failed as it should on freely placed images.

```
check_shell_placement: g_static1/shell.placement against a_static1/shell.placement: 0 missing, 0 extra, 14105 moved
```

Freely placed with the heap placer, variant A reached 105.7 MHz on `sys_clk` but only 72.0 MHz on
`sched_clk`, against 101.7 and 87.7 MHz with the static placer, and took 77 minutes against 35.
The closure run therefore stays on the static placer. The heap placer is weak on the core of a
locked build as well. Variant B reached only 64.9 MHz on `sched_clk` against the lock, with its
worst path in the statistics RAM (`u_core.u_stats.u_packets`, 14.8 ns), where the same variant
placed freely with the static placer reached 103.2 MHz in the second round, on an earlier tree.

We then ran `make shell-lock` from a clean clone of 59fd5b7, which holds the later buffer
changes. Its closure run met every clock but one, and the target refused to write the lock.

```
pnr_report: sys_clk reaches 113.95 MHz of 125.00 MHz
sys_clk  8.78 ns  u_shell.u_buffer.state_TRELLIS_FF_Q_2 -> u_shell.u_port1.u_out.out_data_TRELLIS_FF_Q_20
```

## Not checked

The shell does not meet 125 MHz on `sys_clk` yet, so no lock is committed and builds still place
the shell freely. `make shell-lock` will write `flow/tm_shell.lock` once the closure run meets
every target. The figures above come from one seed, on a machine shared with other full-size
runs. The record compares BELs, not the routing of shell nets, and the choice of DI or M for a
locked flip-flop is not part of it.
