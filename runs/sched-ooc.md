# Scheduler, out-of-context timing

`tm_sched` (tag engine, group clocks, flow tables and member sorters) and its member sorter
`tm_sched_sorter` alone were synthesized and placed against 120 MHz, a third above the 90 MHz of
`sched_clk`. The command was

```
rtl/core/sched/ooc/run.sh A|B tm_sched|tm_sched_sorter "1 2 3"
```

which runs `synth_ecp5 -nowidelut` once and then `nextpnr-ecp5 --85k --package CABGA554 --speed 8
--out-of-context --placer static --freq 120 --seed N` for each seed side by side. Runs 1 to 10
are seed 1 and variant A unless they say otherwise, and from run 11 on seeds 1 to 3 were run.
LUTs are the TRELLIS_COMB count that nextpnr reports.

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
| 10 | A: forwarded pending and count bits into the busy count of the set. B: flow table output (4,096 entries over several block RAMs and an output mux) into the data stage register | decode the busy count step in the data stage (run 11), register the flow table output (runs 12 and 13) |

Storing `head * iw` added 27 bits to every flow entry, which is three block RAMs in variant A
and seven in variant B. The narrow and wide keys of a pick are also compared one stage before
the winner is taken (from run 7 of B and run 8 of A), because that compare was the worst path
of variant B in run 6.

## Runs 11 to 13

Run 11 took the busy count off the forwarded state. The execute stage used to build the whole
next queue state, test its pending and nonempty bits and only then add to the busy count, which
fans out to the busy registers of every set (run 10 of A, 2.4 ns logic and 7.2 ns routing).

```
Info:   clk-to-q  0.40  0.40 Source wb_state_TRELLIS_FF_Q_15.Q
Info:      logic  0.33  8.17 Source next_busy_CCU2C_S1$CCU2_COMB0.F
Info:    routing  1.40  9.57 Net next_busy[4] (23,37) -> (26,44)
```

The step of the count depends only on the kind of operation, its `aux` and the two state bits,
so the data stage now decodes an up and a down bit for each of the four values of the pending
and nonempty bits. The execute stage selects them with the forwarded bits and adds one, zero or
minus one. In variant B the worst path of seed 1 then went back to the flow table output, and
on seeds 2 and 3 it was the forwarding loop and a sorter root.

```
Info:   clk-to-q  4.26  4.26 Source queue_table.memory.mem.0.12.DOB2      (run 11, B, seed 1)
Info:                          Sink ex_state_TRELLIS_FF_Q_22.DI
Info: 4.98 ns logic, 4.22 ns routing
```

Run 12 registered the output of the flow tables (`OUTPUT_REG` of `tm_sched_ram`) and gave the
data one more stage. The operation three ahead then writes back after the read, so its state is
kept a cycle and the data stage takes it when no newer write matches (a second patch beside the
one from write-back). The pick hold and the gap after a configuration write grew by one cycle
each. Every unit trace matched the model, and removing the second patch made forwarding case 3
of the unit testbench fail (`flow 1596 picked with length 400, head is 300`). The CI set did
not pass, though. `overtake_credit_loss` saw no overtake (`overtakes 0`), because its frames
are timed so that a pick lands just before a credit loss, and one more cycle of pick latency
moves it out of that window. Run 12 was dropped and its place and route was stopped
before it finished.

Run 13 keeps the registered output and the second patch but addresses the tables a cycle
earlier, from the winner select of stage 4 instead of the read stage register. The address is
two LUT levels from flip-flops, the data reach the data stage in the same cycle as before, and
no latency at the ports changes. The second patch now compares the read stage with the
operation in write-back. The unit traces are cycle for cycle those of run 11, every trace
matched the model and the CI set passed (19 passed, 0 failed). Without the second patch,
forwarding case 3 fails here too.

In variant B the flow table output left the worst path on every seed, and the slowest seed
rose from 99.33 to 108.74 MHz. The worst paths of B are now the forwarding loop (from
`ex_flow_clock` and `ex_clock_forward` into `wb_state`, seeds 1 and 2) and the issue control
into the pick hold counters (seed 3). In variant A every seed now ends on the lag clamp of a
pick into the offset or effective registers of the sets (7 to 8.7 ns of routing), which was
also the worst path of seed 3 before run 11. The range of A moved from 93.11-104.45 to
88.20-105.69 MHz, so run 13 gained nothing measurable in A and the spread is placement.

```
Info:   clk-to-q  0.40  0.40 Source ex_flow_clock_TRELLIS_FF_Q_7.Q    (run 13, B, seed 1)
Info:                          Sink wb_state_TRELLIS_FF_Q_93.DI
Info: 2.72 ns logic, 6.21 ns routing
Info:   clk-to-q  0.40  0.40 Source ex_pick_onehot_TRELLIS_FF_Q_3.Q   (run 13, A, seed 3)
Info:                          Sink group_state[3].set_state[3].effective_TRELLIS_FF_Q_4.DI
Info: 2.60 ns logic, 8.73 ns routing
```

The maximum frequency in MHz for each seed is given below.

| Seed | A before | A after 11 | A after 13 | B before | B after 11 | B after 13 |
|---|---|---|---|---|---|---|
| 1 | 104.45 | 103.10 | 95.84 | 112.01 | 108.62 | 112.02 |
| 2 | 93.11 | 96.98 | 105.69 | 99.33 | 111.87 | 108.74 |
| 3 | 95.30 | 95.33 | 88.20 | 109.81 | 115.81 | 114.08 |

## Runs 14 and 15

Run 14 (commit 889dbe0) is the realign rule. Its lag clamp flags and the start tag window of
the stored tag are formed in the data stage and registered, so the pick's clamp in the
execute stage is a subtractor and a select, with no compare left in front of the group
registers, and the stored tag's window test left the forwarding loop. The activation lift
needs no compare. The window against a variable `head x iw` takes `T - C` and `C + inc - T`,
the second with one carry-save level in front of its carry chain. Before the change we ran
the unchanged sources of run 13 again for variant A, and the three seeds gave exactly the
run 13 figures, so the run 13 figures of variant B stand as its "before".

After run 14 no variant A seed ended on the lag clamp or the forwarding loop any more. Every
seed ended on the issue control instead: the zero test of a pick hold counter, the pick
issue and the issue of the operation, back into the resets and enables of the hold counters
(seeds 2 and 3) or the event buffer (seed 1), with 7.2 to 9.1 ns of routing. Seeds 1 and 2
were slower than before and seed 3 faster.

```
Info:   clk-to-q  0.40  0.40 Source hold_TRELLIS_FF_Q_12.Q                  (run 14, A, seed 1)
Info:                          Sink event_buffer[0]_TRELLIS_FF_Q_52.CE
Info: 2.19 ns logic, 9.12 ns routing
```

Run 15 (commit db6037e) loads the hold, drain and configuration gap counters from the
operation in stage 1, a cycle after issue, with one count less, and keeps a registered idle
flag per group. In the cycle in between, stage 1 itself holds off a pick of its group, a
clear and the operation after a configuration write. The unit traces of both variants are
byte for byte those of run 14. The worst seed of variant A rose from 88.20 to 90.57 MHz. Its
worst paths are still issue control, now from `drain` into the trace register resets
(seed 1) and from `p1_op` through the round robin into `candidate_slot` (seeds 2 and 3).

Variant B lost 2.4 to 4.0 MHz on every seed. Seed 1 ends on the issue of the operation into
`p1_op`, seed 3 on a sorter root, and seed 2 on the new window test of the data stage, where
the patched clock row and the set select sit in front of the carry-save level and the
chain.

```
Info:   clk-to-q  0.40  0.40 Source wb_pick_clocks_TRELLIS_FF_Q_143.Q       (run 15, B, seed 2)
Info:                          Sink ex_keep_TRELLIS_FF_Q.DI
Info: 2.64 ns logic, 6.89 ns routing
```

The maximum frequency in MHz for each seed, and the unit's size, are given below. Run 14 of
variant B was not placed.

| Seed | A run 13 | A run 14 | A run 15 | B run 13 | B run 15 |
|---|---|---|---|---|---|
| 1 | 95.84 | 88.38 | 90.57 | 112.02 | 108.00 |
| 2 | 105.69 | 98.62 | 99.83 | 108.74 | 104.99 |
| 3 | 88.20 | 101.07 | 105.66 | 114.08 | 111.71 |
| LUTs | 16,760 | 17,557 | 17,706 | 12,896 | 13,736 |
| FFs | 11,822 | 11,989 | 11,997 | 9,253 | 9,424 |

The realign rule costs about 800 LUTs in each variant, mostly the clock rows carried to
write-back for the lift, the five lift subtractors and the window tests.

## Runs 16 to 19: variant B with the low-latency class and the shaper

Runs 16 to 19 were made on a line of work that branched from the sources of run 13, so they
do not have the realign rule of runs 14 and 15. They are variant B only, on seeds 1 and 2,
with `tm_sched_low` and `tm_sched_shaper` in the unit (the script now reads both). Run 13 of B
was 112.02 and 108.74 MHz on these seeds. Each run moved the worst path into a part of the new
logic, and the next run took it out.

Run 16 is commit 327a378 with the list index of the low-latency order written as a shift and an
add, because the synthesis of the core had put its `group * 5` on a multiplier. It ended on both
seeds in the low-latency order. The list index of an update was formed from the shaper's output
registers, through a 20-way select of the list's tail, into the link RAM's address and the
bypass compare of `tm_sched_ram`. We registered the update and the index on entry and used a
plain RAM for the links, because a push and a pop never meet.

```
Info:   clk-to-q  0.40  0.40 Source variant_b.shaper.s5_TRELLIS_FF_Q_7.Q    (run 16, seed 1)
Info:                          Sink variant_b.order.filled_TRELLIS_FF_Q_14.DI
Info: 2.48 ns logic, 7.18 ns routing
```

Run 17 ended in the calendar. On seed 1 the later bucket time went through the slot rounding,
the distance to the walk and its compare into the entry slot, three carry chains in a row. On
seed 2 the slot link RAM drove the walk's next state under the engine's release handshake. The
due slot is now registered with the hold decision and clamped against walk+1 and walk+255 kept
in registers, and the walk reads the next link into a register before it offers the release.

```
Info:   clk-to-q  0.40  0.40 Source variant_b.shaper.s5_due_TRELLIS_FF_Q.Q  (run 17, seed 1)
Info:                          Sink variant_b.shaper.enter_slot_TRELLIS_FF_Q.DI
Info: 4.20 ns logic, 4.94 ns routing
Info:   clk-to-q  4.26  4.26 Source variant_b.shaper.slot_links.memory.mem.0.3.DOB0   (seed 2)
Info:                          Sink variant_b.shaper.walk_TRELLIS_FF_Q.DI
```

Run 18 ended on seed 2 on the low-latency link RAM output into the head registers, and the next
entry is now registered before the head moves. Its seed 1 was still placing after 22 minutes on
a netlist that run 19 replaced, and it was stopped. In run 19 the worst path of seed 2 is the
issue control of the engine (the hold counters through the pick issue into the enable of the
event buffer), and on seed 3 a sorter root taken from the last tree level. Both are among the
causes listed below and neither is part of the new logic. Seed 1 of run 19 was stopped after 40
minutes in the placer, like seed 1 of run 18, so the static placer struggles with this netlist
on that seed.

```
Info:   clk-to-q  0.40  0.40 Source hold_TRELLIS_FF_Q_6.Q                   (run 19, seed 2)
Info:                          Sink event_buffer[0]_TRELLIS_FF_Q_50.CE
Info: 2.19 ns logic, 6.95 ns routing
```

| Run | Commit | Seed 1 | Seed 2 | Seed 3 | LUTs | Block RAMs | Multipliers |
|---|---|---|---|---|---|---|---|
| 13 | 62422d3 | 112.02 | 108.74 | 114.08 | 12,896 | 64 | 1 |
| 16 | 327a378, index without multiplier | 103.51 | 95.62 | | 20,436 | 93 | 3 |
| 17 | f46b81d | 109.43 | 106.30 | | 20,403 | 93 | 3 |
| 18 | 4aba381 | stopped | 112.03 | | 20,343 | 93 | 3 |
| 19 | f4d27a0 | stopped | 109.34 | 105.67 | 20,288 | 93 | 3 |

The functions cost about 7,400 LUTs and 29 block RAMs of the unit. With them variant B reaches
105.67 and 109.34 MHz on seeds 3 and 2, against 108.74 to 114.08 MHz at run 13, so it stays
above the 90 MHz of `sched_clk` and below the 120 MHz goal, as it was before. Variant A was not
placed again, because its logic is unchanged (its unit traces are byte-identical to the
parent's on the parent's testbench and its core has the same flip-flops). The unit with both
the realign rule and the variant B functions has not been placed out of context.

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
| 11 | `tm_sched` A, seed 1 | 103.10 | 16,619 | 11,554 | 39 | 1 |
| 11 | `tm_sched` B, seed 1 | 108.62 | 12,718 | 8,984 | 64 | 1 |
| 13 | `tm_sched` A, seed 2 | 105.69 | 16,760 | 11,822 | 39 | 1 |
| 13 | `tm_sched` B, seed 1 | 112.02 | 12,896 | 9,253 | 64 | 1 |
| 14 | `tm_sched` A, seed 3 | 101.07 | 17,557 | 11,989 | 39 | 1 |
| 15 | `tm_sched` A, seed 3 | 105.66 | 17,706 | 11,997 | 39 | 1 |
| 15 | `tm_sched` B, seed 3 | 111.71 | 13,736 | 9,424 | 64 | 1 |
| 19 | `tm_sched` B, seed 3, without the realign rule | 105.67 | 20,288 | not recorded | 93 | 3 |

Runs 2 to 6 moved between 89 and 95 MHz because each fix exposed the next path of about the
same length. Run 1 of `tm_sched` still contained the first sorter. Variant B went from 118.65 to
112.01 MHz between runs 9 and 10 although run 10 only shortened the loop, because its worst path
moved to the flow table output, whose length depends on where the placer puts the block RAMs.

```
ERROR: Max frequency for clock 'clk': 104.45 MHz (FAIL at 120.00 MHz)   (run 10, A)
ERROR: Max frequency for clock 'clk': 112.01 MHz (FAIL at 120.00 MHz)   (run 10, B)
```

## Not met and not checked

The member sorter meets 120 MHz in both variants. The whole unit does not. At commit
db6037e variant B reaches 104.99 to 111.71 MHz over seeds 1 to 3 and variant A 90.57 to
105.66 MHz, so every seed is above the 90 MHz of `sched_clk` out of context, with little
margin on seed 1 of A. Variant B is 2.4 to 4.0 MHz slower than before the realign rule on
every seed, which is not fixed. Seeds 1 to 3 of one netlist spread by about 10 MHz (93 to 104
MHz in A and 99 to 112 MHz in B before run 11), so a single seed says little about a fix.

The worst paths now have these causes, each worth a few MHz:

* the issue control, from the hold and drain counters or stage 1 through the pick issue into
  `p1_op`, the trace register resets or the round robin choice (every seed of A and seed 1 of
  B after run 15), whose routing dominates,
* the window test of the stored tag in the data stage behind the patched clock row and the
  set select (B seed 2 after run 15). Testing the window against the unpatched clock there,
  and in the execute stage whenever a pick two ahead patches the clock, would take the row
  select out of that path,
* a sorter root taken from the last tree level (B seed 3 after run 15, and before run 11, up
  to 8.5 ns of routing).

A register stage on the roots between the sorter and stage 1 would take the sorter path, at
one more cycle of pick hold, which the CI timing case `overtake_credit_loss` does not
tolerate as it stands (run 12). The issue control would need the choice between a pick, an
event and a register access made a cycle ahead, as the pick candidate already is.

Run 13 was committed on the unit testbench and the CI set, before its place and route had
finished. The figures are for the unit alone, out
of context, with every port unplaced, so the paths into the channel pipeline and the shell
boundary are not timed here. The unit testbench has no case for the operation four ahead, which
the write-through of `tm_sched_ram` returns.

## Runs 20 to 24: the merged unit

Run 20 is the first placement of the unit with both the realign rule and the variant B
functions, at 5dc63a2, with the same command. Runs 21 to 24 followed the fixes below, each
read off the critical path report of the run before. Seeds 1 to 3 of variant A were run
every time, and variant B on seed 1, because only four cores were free. Seeds 2 and 3 of
variant B were placed at the last run only.

In run 20 no seed ended in the forwarding loop. Variant A ended twice in the round robin
behind stage 1's group, which fans out to the root and offset muxes (2.2 ns and 2.7 ns on
the first two nets), and once on the sorter root, where the last level's compare drove the
write of every root register. Variant B ended in the calendar walk, on the 256-way read of
`slot_filled` at the walk's slot and its time test.

```
Info:   clk-to-q  0.40  0.40 Source p1_op_TRELLIS_FF_Q_22.Q                   (run 20, A, seed 3)
Info:                          Sink candidate_slot_TRELLIS_FF_Q.DI
Info: 2.02 ns logic, 8.53 ns routing
Info:   clk-to-q  0.40  0.40 Source variant_b.shaper.walk_slot_TRELLIS_FF_Q.Q  (run 20, B, seed 1)
Info:                          Sink variant_b.shaper.slot_filled_TRELLIS_FF_Q_50.DI
Info: 2.02 ns logic, 7.39 ns routing
```

Run 21 registered the sorter's last level before the roots, which takes the cycle that the
pick hold had in hand, kept stage 1's group one-hot and in a second copy for the root read,
chose the group one-hot, moved busy, the configuration sweep and the gap into flops of
their own, registered the pick requests and the ready at the engine's end, and scanned a
calendar slot in two cycles with its flag and time test registered. Every seed then ended
on the window test of the data stage, behind the select of the set's clock, as the record
of run 15 had foreseen. Run 22 selected that clock in the read stage and formed the pick's
finish tag in the data stage. Its seeds ended on the patch mux of the flow state in front of
the window test, on the issue select into stage 1's one-hot group, and on the execute
stage's retest of the window behind the clock forward mux.

Run 23 tests the window and the release on the table output alone and retests in the
execute stage whenever anything ahead patched the flow or moved its clock, with the tests
against both clocks formed side by side. It also keeps a group out of the choice while a
register access, an event or a release of that group waits, so a pick issues on its
candidate with no further check. Variant A rose to 105.82 to 112.42 MHz. Two seeds ended in
the execute stage, from the registered clock through the retest into the tag register, and
one on the bypass mux in front of a sorter level compare. Variant B ended on `clear_start`
into the resets of the trace register.

Run 24 (c9cbdbc) makes the test the last select of the tag register, traces the clear a
cycle later and forms each sorter level's compare against the RAM sibling and the bypassed
write side by side. The execute stage and the trace left the worst paths, but the sorter
level compare stayed at 9.2 ns, so the side-by-side compare did not help there, and seed 1
of variant A lost 18 MHz to the issue control, with 8.8 ns of routing from `clear_start`
through `event_pop` into the enables of the event buffer.

```
Info:   clk-to-q  0.40  0.40 Source issue_hold_TRELLIS_FF_Q.Q                (run 24, A, seed 1)
Info:                          Sink event_buffer[0]_TRELLIS_FF_Q_56.CE
Info: 1.84 ns logic, 8.81 ns routing
Info:   clk-to-q  0.40  0.40 Source sorter.level_node[4]_TRELLIS_FF_Q_8.Q    (run 24, A, seed 2)
Info:                          Sink sorter.level_node[5]_TRELLIS_FF_Q_24.DI
Info: 2.57 ns logic, 6.64 ns routing
Info:   clk-to-q  0.40  0.40 Source ex_flow_clock_TRELLIS_FF_Q_4.Q           (run 24, B, seed 1)
Info:                          Sink wb_state_TRELLIS_FF_Q_96.CE
Info: 2.85 ns logic, 5.92 ns routing
Info:   clk-to-q  0.40  0.40 Source variant_b.shaper.current_TRELLIS_FF_Q_10.Q (run 24, B, seed 2)
Info:                          Sink candidate_slot_TRELLIS_FF_Q_1.DI
Info: 1.84 ns logic, 7.11 ns routing
Info:   clk-to-q  0.40  0.40 Source variant_b.order.list_TRELLIS_FF_Q_4.Q      (run 24, B, seed 3)
Info:                          Sink variant_b.order.filled_TRELLIS_FF_Q_18.DI
Info: 1.84 ns logic, 6.54 ns routing
```

Variant B's seeds 2 and 3 ended elsewhere. Seed 2 ended in the round robin, now from the
shaper's release flow through the new exclusion of its group, and seed 3, at 119.45 MHz,
in the low-latency order, from the list index through the head's member and the compare
with the tail into the list's filled flag.

| Run | Commit | A seed 1 | A seed 2 | A seed 3 | B seed 1 | B seed 2 | B seed 3 |
|---|---|---|---|---|---|---|---|
| 20 | 5dc63a2 | 105.46 | 105.12 | 94.80 | 106.27 | | |
| 21 | dc0ec12 without the data stage changes | 99.55 | 96.18 | 101.39 | 116.28 | | |
| 22 | dc0ec12 | 105.43 | 99.26 | 101.48 | 113.55 | | |
| 23 | c9cbdbc without the last three changes | 112.42 | 107.05 | 105.82 | 106.48 | | |
| 24 | c9cbdbc | 93.97 | 108.50 | 109.27 | 114.05 | 111.74 | 119.45 |

| Run | A LUTs | A FFs | B LUTs | B FFs | Block RAMs A / B | Multipliers A / B |
|---|---|---|---|---|---|---|
| 20 | 17,714 | 11,997 | 21,267 | 13,660 | 39 / 93 | 1 / 3 |
| 21 | 16,166 | 12,074 | 20,453 | 13,733 | 39 / 93 | 1 / 3 |
| 22 | 16,200 | 12,171 | 20,590 | 13,830 | 39 / 93 | 1 / 3 |
| 23 | 16,349 | 12,171 | 20,746 | 13,830 | 39 / 93 | 1 / 3 |
| 24 | 16,661 | 12,171 | 21,128 | 13,830 | 39 / 93 | 1 / 3 |

Run 21 has about 1,500 fewer LUTs than run 20 in variant A and 800 fewer in B. We did not
break that down. Runs 23 and 24 added about 460 LUTs in A and 540 in B, mostly the
side-by-side tests.

The 120 MHz goal is not met in either variant. At c9cbdbc variant A reaches 93.97 to
109.27 MHz and variant B 111.74 to 119.45 MHz, so every seed is above the 90 MHz of
`sched_clk` out of context, but the slowest seed of A has only 4 % in hand. Over runs 22 to
24 the slowest seed of A
moved between 94 and 106 MHz and the fastest between 105 and 112 MHz with the same kinds of
path, so a single run says little about a fix of a few hundred picoseconds. The causes left
are these:

* the issue control, from the idle and gap flags through `clear_start` or the pick issue
  into the event buffer enables and stage 1, mostly routing. Registering `event_pop` and
  the clear decision a cycle ahead, as the pick candidate already is, would take it.
* a sorter level compare, a signed 32-bit difference, a 32-bit equality and the member
  compare in front of the 41-bit select of the next level (9.2 ns). Folding the member into
  one subtraction of key and member, or a second register stage per level with one more
  cycle of hold, would take it.
* the execute stage, from the registered clock of the flow's set through the window retest
  into the tag register (B seed 1, 8.8 ns), which the forwarding loop proper no longer
  leads.
* the round robin, which now also leaves out the groups of a waiting register access,
  event or release (B seed 2, 8.9 ns). Those three group flags could be registered with
  their sources.
* the low-latency order's list update (B seed 3, 8.4 ns).

The unit traces of every commit matched the model in both variants (three seeds, the
forwarding cases and the wrap case), and the CI set passed on variant A at c9cbdbc (22 of
22, `overtake_credit_loss` with 7 overtakes, after one more cycle from a pick request to its
issue). Planted in copies of c9cbdbc, a pick hold one cycle short fails the activation-then-
pick case, a pick issue that ignores stage 1 fails the group clock check, a clear that does
not wait for a request being taken fails the new clear case, and a data stage without the
second patch fails forwarding case 3. A calendar scan without its guard against an entry in
flight to the scanned slot passed every unit run, because no trace had an entry land in the
slot under the scan, so that guard is not covered. The figures are for the unit alone with unplaced
ports, so the routes to the channel pipeline and the shell are not timed here, and the
member sorter was not placed alone again after its root register and compare changed.

## Round 3

Round 3 starts from b653f5f, the RTL of release 1.1, which has the corrected realign rule and
the clock forward of eb3c0c0. With the same command variant A reached 112.52, 113.53 and
110.39 MHz on seeds 1 to 3, and variant B 115.53, 112.79 and 109.84 MHz. We ran variant A
again at b653f5f before the first change and got exactly these figures. Variant B was not
placed again at b653f5f, so its "before" is the earlier run of that commit. Runs 25 to 27 each
placed both variants on seeds 1 to 3 after one change, one variant at a time.

### Causes

The four worst paths at b653f5f had these causes.

* Seeds 1 and 2 of A ended on `V - C` of the pick's narrow set in stage 1. Stage 1 selects
  the group's clock row with `p1_read_group` and the set with the channel, and the subtractor
  then sits behind that 8:1 and 4:1 select, six LUT levels in all.
* Seed 3 of A and seed 1 of B ended on a sorter level compare. After the carry chain of the
  signed key difference came the 32-bit key equality, the member compare, the choice between
  the two side-by-side compares and the 41-bit select, nine LUT levels in all.
* Seed 3 of B ended on the output of the level 3 node RAM into `sibling_q`. The write-through
  mux of `tm_sched_ram` sat behind the 4.26 ns clock-to-output of the DP16KD.
* Seed 2 of B ended on the issue control, from `event_count` through the head tests of the
  event buffer (valid, clear, flow range and kind) and the issue choice into `p1_op`.

The variant B paths are those of the earlier run of b653f5f, whose reports were not at hand,
so their causes above are read from the RTL.

```
Info:   clk-to-q  0.40  0.40 Source p1_read_group_TRELLIS_FF_Q.Q           (b653f5f, A, seed 1)
Info:                          Sink p2_narrow_lift_TRELLIS_FF_Q_31.DI
Info: 2.62 ns logic, 6.27 ns routing
Info:   clk-to-q  0.40  0.40 Source sorter.level_node[0]_TRELLIS_FF_Q_55.Q  (b653f5f, A, seed 3)
Info:                          Sink sorter.level_node[0]_TRELLIS_FF_Q_99.DI
Info: 2.63 ns logic, 6.43 ns routing
```

### Fixes

Run 25 (96e7755) changes three things and no latency. Stage 1 of a pick now only selects
`C`, `O` and `V`, and stage 2 forms `key + V - C` and `key + O - V` with one carry-save level
in front of each chain. Each sorter level takes its sibling from a plain `tm_sdpram`, whose
output goes straight into `sibling_q`. The write in the cycle of the read and the write in
the cycle after are merged into one registered forward beside it, the later write winning.
The node compare subtracts `{key, member}` as one 32 + `MEMBER_BITS` bit number, so equal keys
still go to the lower member and no key equality follows the chain. This differs from the
old compare only for keys exactly 2^31 apart, which the live tags of one group never are.
The stage 1 and sorter paths left the worst paths on every seed, and every seed of A then
ended in the issue control. Seed 2 fell to 85.67 MHz with 9.8 ns of routing from
`issue_hold` across the die and back into the enables of the event buffer. In variant B,
seeds 1 and 3 ended in the execute stage and seed 2 in the low-latency order, from a list
index into the head registers.

```
Info:   clk-to-q  0.40  0.40 Source issue_hold_TRELLIS_FF_Q.Q              (run 25, A, seed 2)
Info:                          Sink event_buffer[0]_TRELLIS_FF_Q_56.CE
Info: 1.84 ns logic, 9.84 ns routing
```

Run 26 (407f06a) keeps the two event buffer entries in place, with a read and a write
pointer, so a pop moves only the read pointer and no longer drives the enables of the
entries. Each entry carries its clear and issue tests from the push, and `head_valid` is a
flop. The pointer read put a LUT RAM read in front of the head's group compare, and seed 2 of
A ended there, in the round robin into `candidate_slot` (ten LUT levels). Seed 1 of A ended in
the execute stage, from the registered clock of the flow's set through the window retest into
the enable of `wb_state`. Seeds 2 and 3 of B ended in the execute stage as well.

Run 27 (6957eef) stores the one-hot group of each entry at the push, so the round robin reads
it with one LUT, and makes `normal` (`!issue_hold && !gap_closed`) a flop formed from the next
states of both, so the issue choice starts from one flop near its logic instead of the
`busy` port's driver. The issue control then left the worst paths of A. Seeds 2 and 3 ended in
the execute stage, on the forwarding loop and on the window retest, and seed 1 on the start of
a clear sweep, from `sweep_active` to the write data of every sorter level.

```
Info:   clk-to-q  0.40  0.40 Source wb_pick_clock_TRELLIS_FF_Q_3.Q         (run 27, A, seed 3)
Info:                          Sink wb_state_TRELLIS_FF_Q_105.DI
Info: 2.83 ns logic, 6.55 ns routing
Info:   clk-to-q  0.40  0.40 Source sweep_active_TRELLIS_FF_Q.Q            (run 27, A, seed 1)
Info:                          Sink sorter.tree_level[3].last_write_data_TRELLIS_FF_Q_3.DI
Info: 1.48 ns logic, 7.42 ns routing
```

### Results

The maximum frequency in MHz for each seed is given below.

| Run | Commit | A seed 1 | A seed 2 | A seed 3 | B seed 1 | B seed 2 | B seed 3 |
|---|---|---|---|---|---|---|---|
| before | b653f5f | 112.52 | 113.53 | 110.39 | 115.53 | 112.79 | 109.84 |
| 25 | 96e7755 | 113.33 | 85.67 | 115.33 | 111.87 | 116.97 | 112.74 |
| 26 | 407f06a | 99.22 | 109.31 | 112.98 | stopped | 111.45 | 119.90 |
| 27 | 6957eef | 112.40 | 112.85 | 106.67 | stopped | 113.43 | 121.71 |

| Run | A LUTs | B LUTs |
|---|---|---|
| before | 16,560 | not placed |
| 25 | 16,376 | 21,296 |
| 26 | 16,384 | 21,402 |
| 27 | 16,406 | 21,319 |

Seed 1 of variant B did not finish in runs 26 and 27. The static placer was still in its
spreading loop after 20 minutes in both runs, and both were stopped, as seed 1 of runs 18
and 19 was. The same seed finished at b653f5f and in run 25.

In variant B, run 27 ends on seed 3 at 121.71 MHz in the forwarding loop, from `wb_state`
through the forwarded tag into `wb_state`, and this is the first whole-unit seed above
120 MHz in this record. Seed 2 ends in the round robin, from the shaper's release flow
through the exclusion of its group into `candidate_slot`, which is the round robin cause of
run 24.

```
Info:   clk-to-q  0.40  0.40 Source variant_b.shaper.current_TRELLIS_FF_Q_10.Q  (run 27, B, seed 2)
Info:                          Sink candidate_slot_TRELLIS_FF_Q_1.DI
Info: 2.02 ns logic, 6.80 ns routing
```

### What did not work, and what is left

The round gains nothing measurable in variant A. Its slowest seed went from 110.39 to
106.67 MHz and its fastest from 113.53 to 112.85 MHz, which is within the spread of one
netlist over three seeds. Each of the four paths that we set out to fix left the worst paths
(the stage 1 subtract, the sorter compare, the node RAM output and the event buffer head
tests), but the next paths are within a few hundred picoseconds of them. Run 26 lost 14 MHz
on seed 1 of A in the execute stage, which its change does not touch, so that loss is
placement. Variant B did better, with seed 3 at 121.71 MHz and seed 2 at 113.43 MHz against
109.84 and 112.79 MHz before, but seed 1 has not been placed since the event buffer change.

The 120 MHz goal stays unmet in both variants. Every placed seed is above the 90 MHz of
`sched_clk`, with 18.5 % in hand on the slowest (A seed 3 of run 27). These causes are left.

* The execute stage, from the registered clock of the flow's set or the forwarded tag
  through the window retest or the start tag subtractor into `wb_state` (A seeds 2 and 3,
  B seed 3, 8.2 to 9.4 ns). This is the forwarding loop itself. Shortening it further would
  need the retest split over two stages, and the loop has no room for that without one more
  cycle between dependent operations.
* The start of a clear sweep, from `sweep_active` to the write data of every sorter level
  (A seed 1, 7.4 ns of routing). A registered copy of the sweep inside the sorter would take
  it, at one cycle more before the sweep reaches the RAMs.
* The round robin behind the release exclusion in variant B (B seed 2). The release flow's
  group could be decoded one-hot in the shaper, as the event's group now is.

No pipeline stage was added in this round. The latency of a pick, the pick hold of 16 cycles
in variant A and 23 in variant B, and the issue order are those of b653f5f, so the rules of
Pick hold and Tag engine in the scheduler chapter are unchanged.

### Checks

`bash tests/unit/sched/run.sh` passed at every commit of the round. Every unit trace of both
variants (three seeds, the forwarding, realign, wrap and calendar cases) matched the model,
and each planted fault was caught. The run now plants a third fault, an issue enable without
the sweep hold, which fails the new check of the enable against `issue_hold` and
`gap_closed` at cycle 6. That fault alone passed every unit trace of variant A unchanged,
because nothing issues during a sweep in those traces, so the check is needed to cover the
flop. Each sorter forward was also removed by hand in a copy of the sorter of 96e7755, and seed 1 of
variant A then failed the model (`line 5894: pick differs` without the write in the cycle of
the read, `line 189: pick differs` without the write in the cycle after). Both CI sets passed
at 6957eef, 27 of 27 in variant A (`overtake_credit_loss` with 9 overtakes) and 31 of 31 in
variant B.

The figures are for the unit alone with unplaced ports, as in the rounds before. The member
sorter was not placed alone, and variant B was not placed again at b653f5f.

### Not taken

The round's RTL (96e7755 to 6957eef) was not taken into main. It did not reach 120 MHz in
either variant, variant A's slowest seed fell from 110.39 to 106.67 MHz, and the static
placer no longer finished variant B seed 1 within 20 minutes, which a full-size build could
meet too. Main keeps the scheduler of b653f5f, the RTL of release 1.1, whose figures stay the
best of the three rounds for variant A (110.39 to 113.53 MHz) and variant B (109.84 to
115.53 MHz). The commits stay in the history on the side of a merge that kept main's files.

## Runs 28 to 31: configuration changes in service

The tag engine of 096aef4 keeps a restart bit in the flow table, writes the queue table at a
configuration write, selects the set clock at a restart, forms the substituted inverse weight
in the data stage, counts unconfigured heads for `0x0340`, reads the flow status through the
pipeline and, in variant B, passes profile writes through the engine. The busy counts are
gone. f6311e4 adds the rules for register accesses in the sweep after a clear. We placed each
on seeds 1 and 2 of both variants with the command above, and placed the release RTL
(f4634bc, run 28) again beside them, so that all figures come from the same machine and tool
versions.

In run 29 variant B did not move, and in variant A seed 2 stayed level while seed 1 fell from
112.52 to 95.79 MHz. Its worst path is the one that limits both seeds of the release RTL, from
the group number of stage 1 through the group and set select into the `V - O` subtractor,
which the change did not touch. The first net of that path was routed across the die.

```
Info:   clk-to-q  0.40  0.40 Source p1_read_group_TRELLIS_FF_Q.Q        (run 28, A, seed 1)
Info: 2.62 ns logic, 6.27 ns routing
Info:   clk-to-q  0.40  0.40 Source p1_read_group_TRELLIS_FF_Q.Q        (run 29, A, seed 1)
Info:    routing  3.64  4.04 Net p1_offsets_LUT4_Z_10_D_LUT4_Z_D[0] (87,19) -> (37,50)
Info: 2.73 ns logic, 7.71 ns routing
```

Run 30 (03797db) took the clock and offset of the candidate's narrow set and its group's `V`
in the cycle in which the candidate may issue. Only picks write these registers, and the
hold keeps a pick of the group from issuing until they are settled, so stage 1 kept only the
subtractors. That path left the report, but variant A ended lower on both seeds, seed 1 on
the issue hold into the event buffer and seed 2 on the forwarding loop into `wb_state`. We
reverted it in 7dfe2e1.

```
Info:   clk-to-q  0.40  0.40 Source issue_hold_TRELLIS_FF_Q.Q           (run 30, A, seed 1)
Info:                          Sink event_buffer[0]_TRELLIS_FF_Q_51.CE
Info: 1.84 ns logic, 9.00 ns routing
```

Run 31 is the RTL that is handed on. Its worst paths are the issue control into the stage 1
register (A seed 1 and B seed 1, 7.5 to 7.8 ns of routing), a compare of a sorter level (A
seed 2) and the low-latency lists (B seed 2), each of a family that limited earlier runs.
The change left the sorter and the lists alone. The issue path ends at the operation record
of stage 1, whose register access fields the change widened, and it is mostly routing.

```
Info:   clk-to-q  0.40  0.40 Source event_count_TRELLIS_FF_Q.Q          (run 31, A, seed 1)
Info:      setup  0.00  9.42 Source p1_op_TRELLIS_FF_Q_26.M
Info: 1.65 ns logic, 7.76 ns routing
```

The maximum frequency in MHz is given for each seed, with the unit's size after placement.
Block RAMs and multipliers did not change (39 and 1 in variant A, 93 and 3 in variant B).

| Run | Commit | A seed 1 | A seed 2 | B seed 1 | B seed 2 | A LUTs / FFs | B LUTs / FFs |
|---|---|---|---|---|---|---|---|
| 28 | f4634bc | 112.52 | 113.53 | 115.53 | 112.79 | 16,560 / 11,852 | 21,499 / 13,760 |
| 29 | 096aef4 | 95.79 | 111.78 | 114.77 | 117.25 | 16,682 / 11,931 | 21,697 / 13,866 |
| 30 | 03797db | 92.33 | 106.62 | stopped | 115.92 | 16,663 / 12,059 | 21,657 / 13,994 |
| 31 | f6311e4 | 106.16 | 105.01 | 111.53 | 111.63 | 16,670 / 11,939 | 21,752 / 13,874 |

Every figure is above the 90 MHz of `sched_clk`, and none reaches the 120 MHz target, as
before. At f6311e4 all four seeds are below those of the release RTL, by 6.4 and 8.5 MHz in
variant A and by 4.0 and 1.2 MHz in variant B, and this was not recovered. Seeds of one RTL
spread as widely in runs 25 to 27 (85.67 to 115.33 MHz in variant A), so two seeds do not
show how much of the loss the change causes. The static placer had not finished seed 1 of
variant B at 03797db after 32 minutes and was stopped, as it was for runs 26 and 27. Seed 3
was not placed in any of these runs.

## Runs 32 to 34: the routed images of release 1.2

Release 1.2 (c8f61aa, the scheduler of f6311e4) met `sched_clk` on every image, but its
slowest seeds kept 3.6 % in hand, against 11 % at release 1.1. This round worked from the
full routed images against the shell lock, with `make route-a-seedN` and `make route-b-seedN`,
because the out-of-context unit does not show where the core's scheduler lands. Both slowest
images, rebuilt from e9fe580 (the same RTL, constraints and flow as c8f61aa), gave the release
figures to the last digit.

### Causes

Variant A seed 3 (93.26 MHz) ended in the execute stage, on the `aux` field of the operation
through the next-status decode into the enable of `realign_pending`. The in-service change put
the restart there: `restarting = insert && status.restart` joined the realign mark and the
tag select, and the insert of a reply depends on the 14-bit zero test of its `aux`. At release
1.1 the mark and the tag select depended only on the kind and the pending and nonempty bits.
The decode shared a LUT with the new restart logic (its nets are named after `ex_moved`),
which the placer put at (90,59), far from both ends, so two 2.2 ns routes were added to seven
LUT levels.

```
Info:   clk-to-q  0.40  0.40 Source u_core.u_sched.ex_op_TRELLIS_FF_Q_15.Q       (e9fe580, A, seed 3)
Info:    routing  2.17  6.93 Net u_core.u_sched.ex_moved_LUT4_A_C[1] (64,41) -> (90,59)
Info:    routing  2.22  9.32 Net u_core.u_sched.ex_moved_LUT4_A_C_LUT4_C_Z[2] (90,59) -> (64,40)
Info:      setup  0.00 10.72 Source u_core.u_sched.realign_pending_TRELLIS_FF_Q.CE
Info: 2.02 ns logic, 8.71 ns routing
```

Variant B seed 4 (95.78 MHz) ended in the issue control, from `event_count` through the issue
choice into the group of the operation record in stage 1. This logic is that of release 1.1,
apart from the register access fields that the change added to the record. The last LUT,
which selects the group, sat at (73,69) with `p1_read_group`, the copy of the group that
selects the roots and group registers of every group, and its output went back 2.55 ns to
`p1_op`.

```
Info:   clk-to-q  0.40  0.40 Source u_core.u_sched.event_count_TRELLIS_FF_Q_1.Q  (e9fe580, B, seed 4)
Info:    routing  2.22  7.71 Net u_core.u_sched.issue_op_LUT4_Z_1_C[1] (62,43) -> (73,69)
Info:    routing  2.55 10.44 Net u_core.u_sched.issue_op[58] (73,69) -> (57,38)
Info: 1.65 ns logic, 8.79 ns routing
```

The other paths that the change added or lengthened, read from the RTL: the restart in the
32-bit tag select into `wb_state` (the same decode as the realign mark), the insert into
`wb_unconfigured`, and the settings that the data stage now patches and tests for
`ex_moved`, `ex_unconfigured` and `ex_inverse_weight`. Only the first two share the deep
decode. No report of this round ended on the data stage.

### Fixes

Run 32 (430d965) changes three things and no cycle.

* The data stage decodes the step of an operation (activation, insert, restart, the product
  of the increment and the realign mark) for each of the eight values of the flow's restart,
  pending and nonempty bits, and the execute stage only selects it with the forwarded bits.
  The zero test of `aux` is registered for the reply's count. This is the treatment that the
  busy count step got in run 11.
* `p1_read_group` is loaded from `candidate_group` whatever issues. Only picks use what stage
  1 reads with it, and a pick always carries the candidate's group, so the issue choice no
  longer reaches the roots and group register selects.
* The shaper's `profile_write` port is connected to a net, which Icarus drives.

Both slowest images rose above release 1.1's worst seed, A seed 3 to 104.95 MHz and B seed 4
to 103.81 MHz. Variant A now ends on the stage 1 path of release 1.1, from `p1_read_group`
through the group and set select into `V - O` (run 28). Variant B seeds 1 and 4 ended on the
calendar walk, from `walk_slot` through the 256-way select of `slot_filled` into
`scan_filled`, with 4.0 to 4.7 ns on the first net. Seed 1 fell to 97.67 MHz. Seeds 2 and 3
ended in the forwarding loop.

```
Info:   clk-to-q  0.40  0.40 Source u_core.u_sched.variant_b.shaper.walk_slot_TRELLIS_FF_Q.Q  (430d965, B, seed 1)
Info:    routing  4.73  5.13 Net u_core.u_sched.variant_b.shaper.enter_LUT4_C_Z_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D[1] (53,44) -> (105,90)
Info:      setup  0.00 10.24 Source u_core.u_sched.variant_b.shaper.scan_filled_TRELLIS_FF_Q.DI
Info: 1.65 ns logic, 8.58 ns routing
```

Run 33 (25ad7c8) reads the filled flags of the row of 16 slots that the walk will be at into
a register a cycle ahead, and the scan selects from those 16, with an entry that landed in
that cycle added. The walk then left the reports, and seeds 1, 2 and 4 of variant B ended in
the round robin, from the shaper's `current` (the released flow) through the decode of its
group into the exclusion of `group_ready` and `candidate_slot`. This is the round robin cause
of runs 24 and 27, with 3.2 to 4.3 ns on the first net.

```
Info:   clk-to-q  0.40  0.40 Source u_core.u_sched.variant_b.shaper.current_TRELLIS_FF_Q_10.Q  (25ad7c8, B, seed 2)
Info:    routing  3.22  3.62 Net u_core.u_sched.gap_closed_LUT4_B_Z[1] (26,53) -> (67,32)
Info:      setup  0.00 10.09 Source u_core.u_sched.candidate_slot_TRELLIS_FF_Q_1.DI
Info: 1.84 ns logic, 8.26 ns routing
```

Run 34 (de784ca) registers the released flow's group one-hot in the shaper, beside `current`,
and the round robin takes it as it is, as run 27 did for the events. Seed 1 of variant B then
rose to 106.28 MHz, and its worst `sched_clk` path left the scheduler (the scheduler's reset into the departure FIFO of
the egress). Seed 2 rose to 100.62 MHz and ended on stage 1, from the channel of `p1_op`
through the set select of the offsets into `p2_narrow_offset`, with 4.51 ns on the first net,
which is the path that limits variant A.

```
Info:   clk-to-q  0.40  0.40 Source u_core.u_sched.p1_op_TRELLIS_FF_Q_1.Q      (de784ca, B, seed 2)
Info:    routing  4.51  4.91 Net u_core.u_sched.p1_op[53] (48,37) -> (106,79)
Info: 1.88 ns logic, 8.06 ns routing
```

None of the three runs adds a cycle. The unit traces of 430d965 were byte for byte those of
25ad7c8 and de784ca in both variants, and every trace matched the model.

### Results

The maximum frequency of `sched_clk` in MHz in the routed images against the lock is given
below. The "release 1.2" column is the release run of c8f61aa. Variant A contains no shaper
and no release, so 25ad7c8 and de784ca do not change its logic, but the core of A at de784ca
maps to 57 fewer LUTs than at 430d965 (37,090). Every image of this round met
every clock with no hold violation.

| Image | release 1.1 (eeec08a) | release 1.2 | 430d965 | 25ad7c8 | de784ca |
|---|---|---|---|---|---|
| A seed 1 | 106.41 | 101.36 | 108.77 | | |
| A seed 2 | 104.73 | 104.07 | | | 108.99 |
| A seed 3 | 106.46 | 93.26 | 104.95 | | |
| A seed 4 | 107.10 | 103.86 | | | |
| B seed 1 | 104.49 | 100.15 | 97.67 | 100.20 | 106.28 |
| B seed 2 | 101.69 | 101.05 | 104.34 | 99.09 | 100.62 |
| B seed 3 | 108.12 | 101.81 | 106.88 | | |
| B seed 4 | 101.80 | 95.78 | 103.81 | 106.52 | 105.95 |

The core grew by 12 LUTs in variant A (37,135 to 37,147) and by 38 in variant B (38,204 to
38,242 at de784ca).

Out of context, with the command of the earlier runs, the unit at de784ca reaches 99.24 MHz in
variant A and 109.28 MHz in variant B on seed 1, against 106.16 and 111.53 MHz in run 31
(f6311e4, the scheduler of release 1.2). The 120 MHz goal stays missed. Both seeds end on
stage 1, from `p1_read_group` or the channel of `p1_op` through the group and set select into
`p2_narrow_clock`, the path of runs 28 and 29, with a first net of 2.7 to 3.5 ns.

```
Info:   clk-to-q  0.40  0.40 Source p1_read_group_TRELLIS_FF_Q.Q           (de784ca, A, seed 1)
Info:    routing  3.50  3.89 Net p1_offsets_LUT4_Z_10_D_LUT4_Z_D[0] (35,52) -> (69,23)
Info: 2.39 ns logic, 7.69 ns routing
```

### What is left, and what was not checked

In the full images the worst paths of variant A and of variant B seed 2 at de784ca are now
this stage 1 select, and those of variant B seeds 2 and 3 at 430d965 the forwarding loop.
Variant B seed 2 at de784ca (100.62 MHz) is the one image of this round below release 1.1's
worst seed (101.69 MHz), although above its release 1.2 figure. Run 30 read the candidate's
clock, offsets and `V` in the cycle of its choice, which took this path out, but the worst
path moved elsewhere and the change was reverted. A register stage in stage 1 would take it,
at one more cycle of pick hold.

Not every image was routed at the last RTL. Variant A seed 4 was not routed in this round,
variant A seeds 1 and 3 were routed at 430d965 only and variant B seed 3 at 430d965 only. At
de784ca variant A seed 2 ends on the stage 1 select and variant B seed 4 on a sorter level
compare. The fix of de784ca removed the path that limited B seeds 1, 2 and 4 at 25ad7c8 from
all three. The
figures of one netlist spread by several MHz over seeds, as the rounds before show.

`bash tests/unit/sched/run.sh` passed at 430d965, 25ad7c8 and de784ca, with every planted
fault caught. Two faults follow lines that this round rewrote (`release_restart` now plants
in the step decode and `profile_early` in the net's assignment), and both are still caught.
Under Icarus `shaped_set`, `profile_write` and `profile_zero` now pass at de784ca, each trace
byte for byte that of Verilator. The CI sets passed at 430d965, 35 of 35 in variant A
(`overtake_credit_loss` with 9 overtakes) and 42 of 42 in variant B, and the set of variant B
passed again at de784ca (42 of 42). Variant A's logic did not change after 430d965. The unit traces were not compared byte for byte with those of release
1.2, only with the model. The Murphi models were not changed in this round, and `make model` was not run, because it needs
three cores for about 16 minutes and they were taken by place and route.

### In the release 1.3 images

The release run of 851f358 routed this RTL against the new shell lock (runs/release-1.3.md).
`sched_clk` of variant B is 103.76 to 108.72 MHz on all four seeds, above release 1.1's worst
seed. Variant A reaches 105.43 and 101.82 MHz on seeds 2 and 4 but only 96.52 on seed 1 (the
execute stage's forwarding into the write-back state, 4.00 ns of logic and 6.36 ns of routing)
and 92.17 on seed 3 (the stage 1 select from `p1_read_group` into the narrow offset and floor,
with a first route of 3.69 ns across the die). These are the two paths named above as left, so
the aim of release 1.1's worst seed is met on variant B and not on variant A. The Murphi
models ran in the same release run with the state counts of release 1.2, every planted fault
caught, and every pick of both CI sets matched the model there.

## Run 35: the tag engine region and the copies of the select flops

The round after release 1.3 worked on the routed images again (runs/sched-placement-1.4.md). It
holds the tag engine's pipeline in a placement region (`sched_engine` in
constraints/tm_floorplan.txt), gives stage 1 six copies of the candidate's group and slot and the
execute stage three copies of its forward flag, and gives variant B's shaper and low-latency
order clear flops of their own. No cycle changes, and the unit traces are byte for byte those of
release 1.3. In the routed images `sched_clk` of variant A rose to 103.62 to 109.51 MHz on the
four seeds, from 92.17 to 105.43 MHz.

Out of context the region does not apply, because the script places the unit alone. With the
command above on seed 1, the unit reaches 106.81 MHz in variant A at 2607c20 (af46eca changes
only variant B) and 115.89 MHz in variant B at af46eca, against 99.24 and 109.28 MHz at
de784ca. The 120 MHz goal (a third above 90 MHz) stays missed. Both end in the execute stage.
In variant A the path runs from a copy of the forward flag through the length select of a reply
and the multiplier into `wb_state`, and the multiplier alone takes 3.07 ns. In variant B it runs
from the set clock through the activation's window test into the enable of `wb_state`.

```
Info:   clk-to-q  0.40  0.40 Source ex_forward_TRELLIS_FF_Q_2.Q              (2607c20, A, seed 1)
Info:    routing  1.93  4.99 Net insert_len[1] (68,73) -> (82,58)
Info: 4.00 ns logic, 5.36 ns routing
Info:   clk-to-q  0.40  0.40 Source ex_flow_clock_TRELLIS_FF_Q_14.Q           (af46eca, B, seed 1)
Info:      setup  0.00  8.63 Source wb_state_TRELLIS_FF_Q_13.CE
Info: 2.52 ns logic, 6.11 ns routing
```

| Run | Commit | A seed 1 | B seed 1 | A LUTs / FFs | B LUTs / FFs |
|---|---|---|---|---|---|
| 34 | de784ca | 99.24 | 109.28 | not recorded | not recorded |
| 35 | 2607c20 (A), af46eca (B) | 106.81 | 115.89 | 16,721 / 11,970 | 21,763 / 13,930 |

Seeds 2 and 3 were not placed out of context in this round.

## Release 1.4 images

In the release run of 1.4, against the new shell lock and with the tag engine region moved to
y 36 to 83 to clear the flash controller's region, `sched_clk` reached these figures
(runs/release-1.4.md):

| Image | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| variant A | 111.47 | 111.04 | 108.41 | 107.53 |
| variant B | 100.60 | 99.65 | 105.60 | 105.90 |
| variant B at release 1.3 | 107.12 | 103.76 | 108.72 | 105.67 |

Variant A is above the 99 MHz aim on every seed, limited by the stage 1 select of
`p1_read_group` into `p2_narrow_lift` on seed 1 (8.97 ns). Variant B meets 90 MHz on every seed
but is below its release 1.3 figure on seeds 1 to 3. On seeds 1 and 2 its worst path is not in
the tag engine: it runs from the egress unit's departure FIFO valid (x 90, y 66) through
`depart_valid` across the die into the flush and the pipe state memory (x 55, y 27), with 7.91
of 10.03 ns in routing on seed 2. The departure FIFO's read side is placed near the buffer
region, far from the pipe it feeds, and no region or register stage was tried for it in this
release.

## Release 1.5 images

The departures FIFO now reaches the channel pipe through a register (runs/release-1.5.md), and
stage 1 loads only the three slot copies that it reads. `sched_clk` of the release 1.5 images:

| Image | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| variant A | 109.79 | 100.65 | 109.05 | 104.77 |
| variant B | 112.71 | 110.01 | 109.48 | 105.88 |
| variant B at release 1.3 | 107.12 | 103.76 | 108.72 | 105.67 |

Variant B is at or above release 1.3 on every seed, and its worst paths are in the tag engine
(forwarding into the write-back state on seed 1, the sorter's level 0 into its root on seeds 2
and 4) and in the statistics unit (seed 3). Variant A stays above 99 MHz. Its seed 2 fell to
100.65 MHz, limited by the sorter's level 0 into its root with 7.92 ns of routing, and seeds 1
and 3 are limited by the stage 1 select of `p1_read_group` into `p2_narrow_lift`. The scheduler
was not run out of context again at this RTL, so the figures above (106.81 and 115.89 MHz at
2607c20 and af46eca) still stand against the 120 MHz rule.
