# Shell placement lock

The shell is placed once, in the closure run of variant A, and every other image is placed with
the shell cells bound to the BELs of that run. `flow/shell_lock.py` runs inside nextpnr-ecp5.
Before placement it binds every shell cell of the lock file with `STRENGTH_LOCKED`, and after
routing it writes the BEL of every shell cell, which is both the form of the lock and what
`tools/check_shell_placement.py` compares. The closure run and every build against the lock use
the static placer (see *Static placer against the lock*).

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

## Static placer against the lock

Builds against the lock first used the heap placer, because the static placer of nextpnr-ecp5 0.11
aborted as soon as the lock was applied.

```
terminate called after throwing an instance of 'nextpnr_ecp5::assertion_failure'
  what():  Assertion failure: index < length (/.in/nextpnr/common/kernel/relptr.h:56)
```

### Cause

The static placer (`common/place/placer_static.cc` of nextpnr 0.11) takes a bound cell outside a
cluster as fixed, which is how pins and global buffers pass. It splits a cluster into parts by
offset and cell group, and `init_cells` marks a part fixed when the first cell of that part is
bound. `legalise_step` then skips every cluster whose root part is fixed, so its free cells are
never placed. A cluster whose root is free is placed whole from the root by `getClusterPlacement`,
which binds its bound cells a second time. Either way the annealing refinement that follows, or the
router, meets a cell without a BEL or a BEL with two cells. We take the `index < length` assertion
to be an empty BEL indexing the chip database.

We reproduced it on a small counter design (`make static-placer-case`, which runs
`tests/cases/static_lock/run.sh` in about six minutes, outside CI), binding one kind of cell at a
time to its BEL from a free run.

| Bound before placement | Result |
|---|---|
| one LUT outside any cluster | routed on its BEL |
| one flip-flop on M, outside any cluster | routed on its BEL |
| one block RAM | routed on its BEL |
| every sixth cluster, whole (22 clusters, 180 cells) | routed, all 180 on their BELs |
| one flip-flop paired with its LUT | `slot == nullptr` (ecp5/arch.h:585) |
| one LUT paired with a flip-flop | `bel != BelId()` (ecp5/arch.cc:282), in the router |
| one carry cell inside a chain | `slot == nullptr` |
| the same 22 clusters, each less one cell | `index < length` (relptr.h:56) |

So the abort comes from clusters bound in part, not from bound cells as such. The first lock left
the packer's feed-in and feed-out carry cells free (cause 1 above), which left every shell chain
bound in part. On the golden image the abort comes back when the 668 cells keyed by their place in
a chain are left free, which leaves 164 clusters bound in part.

### Fix

With every chain keyed and the constant drivers bound next to their flip-flops, the lock already
binds every cluster that holds a shell cell whole. In A, B and the golden image, the only clusters
that mix shell cells with other cells are a constant driver paired with a shell flip-flop (one or
two per image), and those drivers are bound too. `flow/pnr.sh` now runs the static placer for every
build.

Before placement `flow/shell_lock.py` now finds the clusters from the links that exist only inside
a slice or along a chain (F to DI, F to F1, FCO to FCI, OFX to FXA or FXB, and the LUT RAM write
ports). It stops if any cluster is bound in part, so a later change in the packer or in the keys
gives a message instead of the abort. With the chain cells left free on the golden image, against
the record of a golden image placed freely by the heap placer, it stops like this.

```
shell lock: bound 13309 of 14264 shell cells from build/an/g_heap/shell.placement and 6 LUTs paired with them, 0 without a key left free, 0 flip-flop inputs rewired
shell lock: cluster bound in part: $nextpnr_CCU2C_333$CCU2_COMB1 (free), $nextpnr_CCU2C_333$CCU2_COMB0 (free), u_shell.u_port0.u_fifo.rd_gray_next_TRELLIS_FF_Q_7_DI_CCU2C_S0$CCU2_COMB1 (X119/Y12/SLICEB.K1), ...
shell lock: 164 clusters bound in part, which the placer cannot complete
```

`tools/tests/test_shell_lock.py` covers the cluster finder and the check on hand-made netlists, and
it failed with the DI link left out and with the check disabled.

Note that the strict legaliser of the static placer can still rip up a bound cell outside a
cluster, whatever its strength, when it searches wider than its rip-up radius or on a 1 in 2,000
tie-break, and then place that cell elsewhere. The refinement leaves locked cells alone. No shell
cell moved in the runs below, and `make placement-check` fails if one does.

### Results

The closure run was variant A at 8867e0f (`make route-closure`, static placer, seed 1). A, B and
the golden image were then placed against its record at f8a0fe4 with `make
LOCK=build/flow/a/closure/shell.placement -j3 placement-check`, side by side on the shared machine.
The shell netlist was the same in all of them (digest `6050752fcb350908`), and every locked build
bound 13,977 shell cells and 2,409 or 2,410 whole clusters.

| Image | Placer | Shell cells off the lock | sched_clk (MHz) | sys_clk (MHz) | Wall time |
|---|---|---|---|---|---|
| A, closure run | static | reference | 97.04 | 116.25 | 41 min |
| A against the lock | static | 0 | 74.10 | 113.52 | 25 min |
| B against the lock | heap | 0 | 72.74 | 114.19 | 15 min |
| B against the lock | static | 0 | 75.97 | 112.55 | 11 min |
| Golden against the lock | static | 0 | 145.16 | 112.84 | 2 min |
| A against the lock, seed 2 | static | 0 | 92.65 | 115.11 | 21 min |
| B against the lock, seed 2 | static | 0 | 80.65 | 118.64 | 12 min |
| B against a record of the golden image placed by the heap placer | static | 0 | 89.13 | 126.95 | 16 min |

The seed 2 rows came from `make LOCK=build/flow/a/closure/shell.placement SEED=2 -j2 route-a
route-b` at f8a0fe4. The heap row was run by hand at f8a0fe4 with the options of `flow/pnr.sh` and
`--placer heap`. The last row was run by hand with the options of `flow/pnr.sh` at 8867e0f and
`--placer static`, against the record of a golden image placed freely by the heap placer, which we
made to reproduce the abort.

```
build/flow/a/seed1/shell.placement: 14264 shell cells on the same BELs as build/flow/a/closure/shell.placement
build/flow/b/seed1/shell.placement: 14264 shell cells on the same BELs as build/flow/a/closure/shell.placement
build/flow/golden/seed1/shell.placement: 14264 shell cells on the same BELs as build/flow/a/closure/shell.placement
build/flow/a/seed2/shell.placement: 14264 shell cells on the same BELs as build/flow/a/closure/shell.placement
build/flow/b/seed2/shell.placement: 14264 shell cells on the same BELs as build/flow/a/closure/shell.placement
```

So the lock now holds with the static placer, and B placed in 11 minutes against 15 with the heap
placer. The core does not reliably get the quality of a free static run, though. Variant A placed
against the record of its own closure run, with the same netlist and seed, reached 74.10 MHz on
`sched_clk` against 97.04 MHz in the closure run. Its wirelength after legalisation was 350,705
against 278,225, and its worst path is in the sorter, with 11.46 ns of routing in 13.50 ns. On seed
2 the same build reached 92.65 MHz (wirelength 329,636), so much of that loss is the spread between
seeds. The closure run is itself an image of A on the lock, so for A at the closure seed it can
stand as the locked build.

```
sched_clk  13.50 ns  u_core.u_sched.sorter.tree_level[7].last_write_hit_TRELLIS_FF_Q -> u_core.u_sched.sorter.roots_TRELLIS_FF_Q_1269
```

The static placer lifts `sched_clk` of B against the lock from 72.74 to 75.97 MHz on seed 1 and
80.65 MHz on seed 2, short of the 103.2 MHz that B reached placed freely on an earlier tree. Its
worst path is still the counter update of the statistics RAM, from one block RAM through the adder
chain into another (13.16 ns, of which 7.2 ns is routing to and from the block RAMs, and 12.40 ns
on seed 2). A on seed 2 ends on the same kind of path in `u_core.u_stats.u_bytes` (10.79 ns).

```
sched_clk  13.16 ns  u_core.u_stats.u_packets.mem.0.0 -> u_core.u_stats.u_packets.mem.0.2
```

The eight block RAMs of `u_core.u_stats.u_packets` ended up spread from X13 to X73, on rows 22 and
46, because the 51 shell block RAMs hold the sites the closure run gave them and the static placer
legalises block RAMs before logic. The path has no register between the read port and the adder, so
its length follows the block RAM spread. Against the record of a golden image placed by the heap
placer, where the shell block RAMs sat elsewhere, the same B netlist reached 89.13 MHz. The heap
placer against the closure record ended on the same kind of path in `u_core.u_stats.u_bytes` (13.75
ns). A register on that path, or a region for these block RAMs, is the next step for B, and is a
change to the core, not to the lock.

## Not checked

The shell does not meet 125 MHz on `sys_clk` yet, so no lock is committed and builds still place
the shell freely. `make shell-lock` will write `flow/tm_shell.lock` once the closure run meets
every target. The figures of the first runs come from one seed, and all figures from a machine
shared with other full-size runs. The record compares BELs, not the routing of shell nets, and the
choice of DI or M for a locked flip-flop is not part of it.

The static placer runs against the lock were made against a closure run that misses `sys_clk`
(116.25 MHz), on seeds 1 and 2 for A and B and seed 1 for the golden image, and B still misses
`sched_clk` against it. The cluster check finds clusters from the links listed under *Fix*, and a
cluster held together by anything else in a later nextpnr would pass it and abort the placer again.
The static placer case runs outside CI.
