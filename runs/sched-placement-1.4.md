# Scheduler placement: the tag engine region

In the release 1.3 images `sched_clk` of variant A ran at 96.52 MHz on seed 1 and 92.17 MHz on
seed 3, below release 1.1's worst seed (101.69 MHz). We aimed at 99 MHz, 10 % above the 90 MHz
of `sched_clk`, on all four seeds of A, with variant B kept at its release 1.3 figures (103.76
to 108.72 MHz). Every image below was routed against the committed lock (flow/tm_shell.lock,
shell netlist ce46a7b4948f4a99) with `make route-a`, `make route-a-seedN`, `make route-b` and
`make route-b-seedN`.

## Cause

We first routed seeds 1 and 3 of variant A again at 8c97c41, whose RTL, constraints and flow
are those of release 1.3 (851f358). Both gave the release figures to the last digit.

```
Info:   clk-to-q  0.40  0.40 Source u_core.u_sched.ex_forward_TRELLIS_FF_Q.Q          (8c97c41, A, seed 1)
Info:    routing  1.54  1.94 Net u_core.u_sched.ex_behind_LUT4_B_Z_LUT4_D_Z[0] (62,36) -> (47,24)
Info:    routing  3.37  6.00 Net u_core.u_sched.insert_len[6] (47,24) -> (74,58)
Info:      logic  3.07  9.07 Source u_core.u_sched.product_MULT18X18D_P9.P21
Info:      setup  0.00 10.36 Source u_core.u_sched.wb_state_TRELLIS_FF_Q_97.DI
Info: 4.00 ns logic, 6.36 ns routing
Info:   clk-to-q  0.40  0.40 Source u_core.u_sched.p1_read_group_TRELLIS_FF_Q.Q       (8c97c41, A, seed 3)
Info:    routing  3.69  4.09 Net u_core.u_sched.p1_offsets_LUT4_Z_10_D_LUT4_Z_D[0] (64,41) -> (20,78)
Info:    routing  1.03  8.01 Net u_core.u_sched.p2_narrow_offset_TRELLIS_FF_Q_DI_LUT4_Z_30_D[3] (26,83) -> (36,84)
Info:    routing  1.11  9.30 Net u_core.u_sched.p2_narrow_offset_TRELLIS_FF_Q_DI[3] (36,84) -> (41,85)
Info:      setup  0.00 10.85 Source u_core.u_sched.p2_narrow_floor_TRELLIS_FF_Q_31.DI
Info: 2.73 ns logic, 8.12 ns routing
```

On seed 1 the forwarded `saved` length of a reply goes through the length select into the
multiplier, which the placer put at (74,58), 61 tiles from the execute stage's logic at (47,24).
The multiplier's own 3.07 ns leaves no room for that route. On seed 3 the one flop of
`p1_read_group` sat next to the issue control at (64,41) and drove the 32-way select of every
group's offsets, clocks, roots and group clock, whose first LUTs sat at (20,78) beside the group
registers.

The placement pictures show why. We drew the cells of the tag engine's pipeline in a colour of
their own (`tools/placement_png.py --mark`). On both seeds most of the engine lay in the lower
half of the die, but part of it (the execute stage's tag and length logic and the flow tables in
the block RAM rows at y 22 and 46) lay in the upper middle, next to the issue control and the
shell's event and register ports. So the paths between the two parts crossed the middle of the die, and a
single flop that fans out to both parts was bound to be far from one of them.

## Fix

We made these changes, none of which moves a cycle.

* Region `sched_engine` (x 16 to 63, y 42 to 93) holds the tag engine from stage 1 to
  write-back, its flow tables, its multiplier and the sorter roots, 17,820 cells of variant A.
  It lies in the lower left, where the placer already put most of the engine, overlaps no shell
  region and holds no BEL of the lock. The group registers are not named, because everything
  that reads or writes them is held, and 94 to 97 % of their cells land inside it. Its size is
  derived in Tag engine region of *Floorplan*. `flow/floorplan.py` now stops before placement
  when a core region holds a BEL of the lock, and `tools/tests/test_floorplan.py` shows it failing on a
  planted BEL (and the test failing with the check taken out).
* Stage 1 takes the candidate's group and slot from six copies, one for each field that it
  selects (narrow root, wide root, narrow offset, wide offset, narrow clock, group clock and
  realign flag). The execute stage's forward flag has three copies, for the count and flag bits,
  for the tag and increment, and for the lengths and sequence number. Each copy is in a kept
  process of its own. Synthesis merges copies written in one kept process (the first attempt
  kept the six group copies but folded the three forward flags into one), and it folds an unkept
  flop into a kept one with the same input, which we checked in the netlist.
* Variant B's shaper and low-latency order take their clear from kept flops of their own. With
  the region in place, the LUT that forms `rst || clear_groups` sat among the group registers,
  and its route back to the shaper and then to the order limited `sched_clk` of B (see below).

The static placer honours a region only when it legalises, so the engine's cells were moved
into the region after the analytic placement. That cost little, because the solver had put
most of them there already. The wirelength after legalisation rose from 311,363 to 327,177 on
seed 1 and from 311,130 to 326,243 on seed 3, and after refinement it was 280,389 against
285,928 and 284,517 against 284,659.

## Results

The maximum frequency of `sched_clk` in MHz. "Before" is release 1.3 (851f358), whose seeds 1
and 3 we reproduced at 8c97c41. Every image met every clock with no hold violation, and every
shell cell was on the lock's BEL (`tools/check_shell_placement.py`).

| Image | Before | After | Worst path after | Logic, routing |
|---|---|---|---|---|
| A seed 1 | 96.52 | 103.62 | execute stage, `ex_forward` through the length select and the multiplier into `wb_state` | 4.00, 5.65 ns |
| A seed 2 | 105.43 | 104.21 | sorter level compare into `level_node` (outside the region) | 2.63, 6.97 ns |
| A seed 3 | 92.17 | 109.51 | stage 1, copy of `p1_read_group` for the narrow clock through the select into the `V - C` subtractor | 1.94, 7.19 ns |
| A seed 4 | 101.82 | 104.16 | sorter level compare into `level_node` (outside the region) | 2.63, 6.97 ns |
| B seed 1 | 107.12 | 106.73 | execute stage, `ex_clock_forward` through the tag select into the enable of `wb_state` | 2.68, 6.69 ns |
| B seed 2 | 103.76 | 109.16 | `sched_rst` through the clear LUT among the group registers into the reset of `outstanding` | 0.86, 8.30 ns |

```
Info:   clk-to-q  0.40  0.40 Source u_core.u_sched.ex_forward_TRELLIS_FF_Q_2.Q        (2607c20, A, seed 1)
Info:    routing  1.52  1.92 Net u_core.u_sched.ex_forward[2] (54,47) -> (33,47)
Info:    routing  1.38  4.85 Net u_core.u_sched.insert_len[10] (52,47) -> (54,58)
Info:      logic  3.07  7.91 Source u_core.u_sched.product_MULT18X18D_P9.P6
Info:      setup  0.00  9.65 Source u_core.u_sched.wb_state_TRELLIS_FF_Q_82.DI
Info: 4.00 ns logic, 5.65 ns routing
Info:   clk-to-q  0.40  0.40 Source u_core.u_sched.p1_read_group_TRELLIS_FF_Q_3.Q     (2607c20, A, seed 3)
Info:    routing  2.49  2.89 Net u_core.u_sched.p1_read_group[12] (30,75) -> (59,85)
Info:    routing  2.49  8.37 Net u_core.u_sched.p1_narrow_clock[30] (55,83) -> (41,60)
Info:      setup  0.00  9.13 Source u_core.u_sched.p2_narrow_lift_TRELLIS_FF_Q_31.DI
Info: 1.94 ns logic, 7.19 ns routing
```

The figures of variant A are from 2607c20 and those of variant B from af46eca, which changes only
variant B. Variant A now ends on the execute stage's multiplier path (seed 1), on stage 1 (seed
3) and on a sorter level compare outside the region (seeds 2 and 4). Every seed of A keeps at least
15 % in hand against 90 MHz, and the spread over the four seeds is 5.9 MHz, against 13.3 MHz
before. Variant B reaches 106.73 and 109.16 MHz on seeds 1 and 2, against 107.12 and 103.76 MHz
at release 1.3, so seed 1 lost 0.39 MHz and seed 2 gained 5.40 MHz.

Two runs came before these, each read off the reports before the next.

| Run | A seed 1 | A seed 2 | A seed 3 | A seed 4 | B seed 1 | B seed 2 |
|---|---|---|---|---|---|---|
| region and the six group copies, the forward flags merged by synthesis (uncommitted) | 106.61 | 106.67 | 107.18 | 107.83 | 102.53 | 96.88 |
| 2607c20, the forward flags kept apart and the shaper's own clear (the final RTL of A) | 103.62 | 104.21 | 109.51 | 104.16 | 103.46 | 103.47 |

In the first run the three forward flags came out of synthesis as one flop, because we had
written them in one kept process, so variant A ran without that copy. It met the aim on every
seed, but variant B fell on both seeds to the path from `sched_rst` through `rst || clear_groups`
into the shaper (5.3 ns from the shell's reset flop at (97,11) to the LUT at (48,76), then 2.5 to
3.2 ns back up to the shaper at y 42). At 2607c20 the shaper had its own clear, and B ended on
the same path into the tail registers of the low-latency order, which sit at the right of the die
(103.46 and 103.47 MHz, below release 1.3). af46eca gives the order a clear flop of its own too.

```
Info:   clk-to-q  0.40  0.40 Source u_shell.u_clocking.u_sched_rst.rst_TRELLIS_FF_Q.Q (2607c20, B, seed 2)
Info:    routing  4.90  5.29 Net sched_rst (97,11) -> (43,69)
Info:    routing  3.42  8.89 Net u_core.u_sched.clear_groups_LUT4_D_Z[1] (43,69) -> (96,86)
Info:      setup  0.00  9.66 Source u_core.u_sched.variant_b.order.tail_TRELLIS_FF_Q_143.CE
Info: 0.75 ns logic, 8.91 ns routing
```

At af46eca variant B seed 2 still ends on `sched_rst`, now into the reset of the `outstanding`
flags, which are not held and sat at (64,50). The shell's reset flop is locked at the top right,
so every reset of the engine crosses the die, and its LUT with `clear_groups` sits in the region.

Variant A maps to 37,604 LUTs and 28,169 flip-flops, against 37,567 and 28,146 at release 1.3.
The copies add 23 flip-flops, and the selects that each copy drives are no longer shared.
Variant B maps to 38,706 LUTs, against 38,630.

![Variant A, seed 3, at 2607c20. Shell blue, core orange, cells held in sched_engine red](sched-placement-1.4-a-seed3.png)

## Checks

The unit traces of `bash tests/unit/sched/run.sh` are byte for byte those of 8c97c41 at
2607c20 and at af46eca, all 34 of both variants (three seeds and every directed case). Every
trace matched the model and all 21 planted faults were caught. The CI sets passed with two jobs
each, 39 of 39 on variant A at 2607c20 (`overtake_credit_loss` with 9 overtakes, and af46eca does
not change A) and 47 of 47 on variant B at af46eca. The model tests (`pytest model`, 168), the
flow tool tests (117, among them the new floorplan and placement picture tests), lint of both
variants, `make pins` and `make constraints` passed, and `make cdc-a` left
doc/clock_crossings.rst unchanged.

## Out of context

The region does not apply out of context. On seed 1 the unit reaches 106.81 MHz in variant A
(2607c20) and 115.89 MHz in variant B (af46eca), against 99.24 and 109.28 MHz at de784ca, so the
rule of 120 MHz, a third above 90 MHz, is still not met (Run 35 in runs/sched-ooc.md).

## Not checked

* Variant B seeds 3 and 4 were not routed at af46eca. Seed 1 ends 0.39 MHz below its release 1.3
  figure, on the forwarding loop inside the region (`ex_clock_forward` has no copies), although
  the slowest of the two seeds (106.73 MHz) is above release 1.3's slowest (103.76 MHz).
* The golden image was not routed. No cell of it matches the region's prefixes.
* The closure run and `make shell-lock` were not run with the region. The next lock must hold no
  BEL in x 16 to 63, y 42 to 93, or every image stops in `flow/floorplan.py`. The closure run
  places the clocking unit and the boundary registers freely, so this is not assured.
* The region names cells by the names that synthesis gives the LUTs and flip-flops. A renamed
  signal can drop cells from it without any error. The floorplan report counts the cells held
  (17,820 in variant A, 13,931 in B), but nothing fails when that count falls.
* The reset of the engine comes from the shell's `sched_rst` flop, locked at (97,11), and crosses
  the die to the region (5.3 to 5.5 ns). It limits variant B seed 2 at 109.16 MHz. A local copy
  of the reset would hold the engine one cycle longer in reset than the shell, which the reset
  rules of the specification do not allow for as they stand.
* The routed crossing bounds, gray proofs, I/O budgets, four-state and netlist runs, coverage,
  rate runs, the Murphi models and the configuration flash were not run in this round. No cycle
  changed, and the new flops are all in `sched_clk`.
* Out of context only seed 1 was placed.
