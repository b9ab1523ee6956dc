# Scheduler, out-of-context timing

`tm_sched` (tag engine, group clocks, flow tables and member sorters) and its member sorter
`tm_sched_sorter` alone were synthesized and placed against 120 MHz, a third above the 90 MHz of
`sched_clk`. The command was

```
rtl/core/sched/ooc/run.sh A|B tm_sched|tm_sched_sorter
```

which runs `synth_ecp5 -nowidelut` and `nextpnr-ecp5 --85k --package CABGA554 --speed 8
--out-of-context --placer static --freq 120 --seed 1`. Every run below is seed 1 and variant A
unless it says otherwise. LUTs are the TRELLIS_COMB count that nextpnr reports.

## Runs and fixes

The member sorter came first. Each tree level compared its node with a sibling read from block
RAM in the cycle before, so the 4.26 ns clock-to-output of the DP16KD sat in front of the 32-bit
compare.

```
Info:   clk-to-q  4.26  4.26 Source tree_level[7].nodes.memory.mem.0.0.DOB15
ERROR: Max frequency for clock 'clk': 81.09 MHz (FAIL at 120.00 MHz)
```

We now read each sibling two stages ahead, since its address is known from the leaf, and
register the RAM output. The update one cycle ahead writes that node after the read, so a
registered address match takes its node from the write. The octet of leaves is registered the
same way. The latency of an update did not change, and the sorter reached 122.87 MHz (122.01 MHz
in variant B).

The first whole unit ran at 71 MHz. Its worst path was the forwarding loop itself: the execute
stage took the forwarded flow state, picked the flow's channel set out of the forwarded
configuration, and then selected the set's clock, offset and busy count from whole forwarded
group rows before the adders.

```
Info:   clk-to-q  0.40  0.40 Source wb_state_TRELLIS_FF_Q_10.Q
ERROR: Max frequency for clock 'clk': 71.21 MHz (FAIL at 120.00 MHz)
```

We took the configuration out of the loop. Nothing issues for six cycles after a configuration
write, so settings never need forwarding, and a three-bit copy of every flow's set is read at
issue. The set's clock, effective clock (clock plus offset) and busy count are then selected
before the execute stage, and a single entry is forwarded. A `nonempty` bit beside the packet
count removes the zero test from the loop. The loop was then not the worst path again until
run 8, and runs 2 to 7 each found another path.

| Run | Worst path | Fix for the next run |
|---|---|---|
| 2 | round robin over the pick requests into the request clear | choose a candidate a cycle ahead and check it at issue |
| 3 | set decode in front of the lag limit clamp of a pick | decode the pick's set and form `V - D` in the data stage |
| 4 | 8:1 group mux and set select in front of the pick's `max(C, S)` | read the group registers in the read stage, patch them from write-back |
| 5 | multiplier in front of the finish tag adder | store `head * iw` with the flow when the head is set, so a pick only adds |
| 6 | start of a clear into the reset of every group register | clear the group registers from a flop a cycle later |
| 7 | A: lift of an idle set into the enables of the offset registers. B: choice of the saved length in front of the multiplier | register the lift a stage before it writes, choose the saved length in the data stage |
| 8 | A: the forwarding loop, from the forwarded tag through the start tag subtractor. B: flow table output into the test for the last packet | B: make that test in the execute stage (run 9). A and B: form the start tag from the stored and from the forwarded tag, and select after the subtractor (run 10) |
| 9 | B: the forwarding loop, as in run 8 of A | see run 8 |
| 10 | A: forwarded pending and count bits into the busy count of the set. B: flow table output (4,096 entries over several block RAMs and an output mux) into the data stage register | not done |

Storing `head * iw` added 27 bits to every flow entry, which is three block RAMs in variant A
and seven in variant B. The narrow and wide keys of a pick are also compared one stage before
the winner is taken (from run 7 of B and run 8 of A), because that compare was the worst path
of variant B in run 6.

## Results

| Run | Unit | Fmax (MHz) | LUTs | FFs | Block RAMs | Multipliers |
|---|---|---|---|---|---|---|
| sorter 1 | `tm_sched_sorter` A | 81.09 | 3,941 | 2,997 | 22 | 0 |
| sorter 2 | `tm_sched_sorter` A | 122.87 | 4,185 | 3,221 | 22 | 0 |
| sorter 2 | `tm_sched_sorter` B | 122.01 | 4,548 | 2,868 | 32 | 0 |
| 1 | `tm_sched` A | 71.21 | 13,213 | 8,927 | 35 | 1 |
| 2 | `tm_sched` A | 95.02 | 16,050 | 10,604 | 36 | 1 |
| 3 | `tm_sched` A | 94.70 | 16,193 | 10,610 | 36 | 1 |
| 4 | `tm_sched` A | 90.90 | 16,251 | 10,618 | 36 | 1 |
| 5 | `tm_sched` A | 93.16 | 16,323 | 11,178 | 36 | 1 |
| 6 | `tm_sched` A | 88.61 | 16,454 | 11,259 | 39 | 1 |
| 6 | `tm_sched` B | 98.33 | 12,598 | 8,695 | 64 | 1 |
| 7 | `tm_sched` A | 99.37 | 16,421 | 11,259 | 39 | 1 |
| 7 | `tm_sched` B | 101.76 | 12,603 | 8,916 | 64 | 1 |
| 8 | `tm_sched` A | 98.96 | 16,550 | 11,552 | 39 | 1 |
| 8 | `tm_sched` B | 107.79 | 12,597 | 8,982 | 64 | 1 |
| 9 | `tm_sched` B | 118.65 | 12,583 | 8,981 | 64 | 1 |
| 10 | `tm_sched` A | 104.45 | 16,579 | 11,551 | 39 | 1 |
| 10 | `tm_sched` B | 112.01 | 12,713 | 8,981 | 64 | 1 |

Runs 2 to 6 moved between 89 and 95 MHz because each fix exposed the next path of about the
same length. Run 1 of `tm_sched` still contained the first sorter. Variant B went from 118.65 to
112.01 MHz between runs 9 and 10 although run 10 only shortened the loop, because its worst path
moved to the flow table output, whose length depends on where the placer puts the block RAMs.

```
ERROR: Max frequency for clock 'clk': 104.45 MHz (FAIL at 120.00 MHz)   (run 10, A)
ERROR: Max frequency for clock 'clk': 112.01 MHz (FAIL at 120.00 MHz)   (run 10, B)
```

## Not met and not checked

The member sorter meets 120 MHz in both variants. The whole unit does not. At the last commit
it reaches 104.45 MHz in variant A and 112.01 MHz in variant B, above the 90 MHz of `sched_clk`
but short of the 120 MHz target. The forwarding loop was the worst path in runs 1, 8 and 9 and
was shortened each time (configuration out of the loop with single-entry forwarding, then the
start tag formed for both tags). Two fixes are open. The busy count update can take a delta per
operation kind that is decoded in the data stage, and the flow table output can be registered in
the block RAM, which adds a stage and a second patch from write-back.

Only seed 1 was run. The figures are for the unit alone, out of context, with every port
unplaced, so the paths into the channel pipeline and the shell boundary are not timed here.
