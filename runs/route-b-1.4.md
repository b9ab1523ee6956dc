# Variant B route time

In the release 1.3 run, variant B took far longer in nextpnr's router than variant A: 2,690 s
on seed 2, against 443 to 548 s for every seed of A. We traced it to one net, `sched_rst`, and
to the shaper's profile table, which put 1,536 of its sinks into a dense block of the core far
from the net's driver. The table now clears a flag per field instead of every bit, and all
four seeds of B route in 170 to 657 s with every clock met.

## Cause

Router1 prints a line per 1,000 arcs. On B seed 2 the batches run at about a second each
until iteration 201,000. From there, for 29,000 iterations, half of the arcs are routed with a
rip-up, the queue stays at 40,000 to 42,000 arcs and single batches take over two minutes,
after which the route finishes normally (release 1.3 run at 851f358):

```
Info:    IterCnt |  w/ripup   wo/ripup |  w/r  wo/r |      arcs| batch(sec) total(sec)|
Info:     199000 |    35330     161229 |  166   810 |     39803|       0.88     508.31|
Info:     205000 |    37661     164859 |  532   468 |     39995|      23.73     590.13|
Info:     220000 |    45090     172430 |  490   510 |     41956|     166.50    1638.00|
Info:     228000 |    49241     176279 |  510   490 |     41808|     139.14    2527.85|
Info:     232000 |    50562     178958 |  183   817 |     39919|       1.58    2631.04|
Info:     288636 |    61190     222794 |   21   512 |         0|       0.70    2689.55|
```

Seeds 1 and 4 show the same pattern for 451 and 426 s, and seed 3 for 78 s. No seed of A has
it. `tools/router_churn.py` finds these stretches in any router1 log. Only seed 2 was traced
arc by arc below, so for the other seeds the net is inferred from the same pattern.

We then ran B seeds 1 and 2 again at 8c97c41, whose netlists are byte for byte those of the
release run, seed 2 with `--debug-router`. Both repeat the release run's placement and batch
table exactly (seed 1 to the last of its 283,606 iterations). The debug log shows which arcs
were routed and which wires were ripped in the slow stretch:

| Net | Arcs routed, iterations 200,000 to 217,000 | Rip-ups made | Most of its rerouted sinks |
|---|---|---|---|
| `sched_rst` | 15,394 | 8,121 | x 32 to 39, y 24 to 31 |
| `u_core.u_sched.candidate_slot[0]` | 97 | 46 | x 16 to 23, y 16 to 23 |
| `u_core.u_sched.profile_value[12]` | 68 | 17 | x 40 to 47, y 16 to 23 |

Of 17,000 arcs routed, 15,394 belonged to `sched_rst`, the synchronous reset of the
`sched_clk` domain. It has one driver, `u_shell.u_clocking.u_sched_rst.rst_TRELLIS_FF_Q`,
which the shell lock fixes at X97/Y11 in the top right corner. In variant B it had 2,327
sinks (787 in A), and 1,694 of them were in the shaper, mostly the 1,536 flip-flops of the 16
shaping profiles, each with its own reset. The placer puts the shaper left of the middle,
across the block RAM rows at y 22 and 46 (picture below), so the net had to reach about 1,300
slices between x 12 and 64, 40 to 120 tiles from its driver, where each slice of the table
also took the write enable of its own field. When router1 rips up a wire of `sched_rst`, every
arc behind that wire goes back into the queue, and each of them is routed again from the
far corner. The rip-ups were spread over x 24 to 47, y 16 to 39 (1,321 in the worst 8 by 8
tile region), mostly on `V02`, `H02` and `V06` wires and the slices' `LSR` inputs.

We looked at the other suspects, and none of them was the cause:

- Block RAM rows. B fills 200 of 208 block RAMs, so the legaliser scatters some core tables
  (the queue table's 26 block RAMs end up between x 17 and 111 in all four rows), and the
  placer's legalisation of the block RAMs and other hard cells adds 100,000 to 123,000 to the
  HPWL of B, against 84,000 to 97,000 for A. But the block RAM pin wires were never overused
  in a negotiated route (below), and the rip-ups of the slow stretch are not at the block RAM
  rows.
- The scheduler's buses to the sorters and the shell's buffer region edge carried a few dozen
  reroutes each in the slow stretch, not thousands.
- Global and clock resources. Six of the 16 globals are used, all by clocks, and the router
  never touches them.

A route of B seed 2 with `--router router2 --router2-heatmap` at 8c97c41 gave the overuse per
region and per wire type. It started with 50,427 overused wires and had 4,086 left after five
iterations, 42 after twenty and none after 46. From iteration 10 on, what was left sat in the
shell's credit unit (x 3 to 6, y 30 to 33), the register port's MDIO logic (x 90 to 93,
y 16) and the tag engine's `ex_keep` carry chain next to two framer FIFOs above the block RAM
row at y 46 (x 56 to 59). No block RAM (`EBR`) wire was overused in any iteration. Router2
took 129 s, but its timing fell short: `sched_clk` 73.42, `sys_clk` 119.09 and `rgmii0_rxc`
124.01 MHz, all failing. We did not change the router.

![Variant B seed 2, release 1.3 run (851f358): the shaper in green, the shell in blue, the rest of the core in orange](route-b-1.4-b-seed2.png)

The picture was drawn with `tools/placement_png.py --highlight u_core.u_sched.variant_b.shaper.`
from the routed image of the release run. The run at 8c97c41 placed every cell on the same
site (its placer figures agree to the last digit).

## Fix

The shaper now keeps the profile fields in arrays with no reset and a written flag per field
(64 flags). A `sched_clk` reset clears the flags, and a field with its flag clear reads as 0
at the register port and at the check, exactly as a cleared field did. With no reset on the
fields, yosys maps the table into LUT RAM.

| Variant B netlist | LUT4 | LUT RAM | Flip-flops | `sched_rst` sinks | Arcs to route |
|---|---|---|---|---|---|
| release 1.3 (851f358) | 27,379 | 324 | 27,002 | 2,327 (1,694 in the shaper) | 170,621 |
| with the written flags | 25,048 | 376 | 25,530 | 795 (167 in the shaper) | 160,327 |

nextpnr counts 36,617 LUTs for the new B image, 2,013 fewer than before. Variant A has no
shaper, and its joined netlist is byte for byte that of the release.

The change keeps every trace. The scheduler's unit test passes in both variants, every
planted fault is caught, and the 20 variant B runs of the unit bench (three seeds and
seventeen directed cases) write traces identical byte for byte to those of the old RTL. A new
unit case, `profile_reset`, resets `sched_clk` with a profile written and reads every field
back as 0, and its planted fault (the flags kept across the reset) fails it. `make sim-b`
passes 47 of 47 scenarios and `make sim` 39 of 39, every pick matching the model, both with
two jobs, and the four-state run of variant B (`make sim-x-b`) passes.

The new netlist was also simulated, since the table moved into LUT RAM cells. On the
synthesized netlist of B (`tb/netlist/run_netlist.py`), `smoke`, `reset_sys` and
`overtake_credit_loss` pass. We added `shaper_profile_write`, which writes profiles in
service, and it fails there with `shaped flow 70: 0 picks in the trace, 15 packets at the
modulator`. That is the check, not the netlist. A netlist run has no trace port, but it
still writes an `ops.log` of arrivals and replies, and the shaper check takes that file for a
trace and finds no picks in it. The run's frames at the modulator, its RF departures and its
register reads are byte for byte those of the RTL run of the same scenario, which passes.

## Result

The images after the fix were routed from the working tree that was then committed as
a7ca565, and `make join-b` at a7ca565 gives the same joined netlist byte for byte. They ran
against the current lock (`flow/tm_shell.lock`, shell digest ce46a7b4948f4a99), and the
placement check found every one of the 16,738 shell cells on its locked BEL in each of the
nine routes. The floorplan was not changed. Variant A's netlist did not change, so its two
images repeat the release run's to the last router iteration and clock. Route times depend on
the load of the shared machine, whose one-minute load average was 12 to 25 on 15 cores during
these runs. The router's own counts do not.

| Image | Router time, s | Iterations | Arcs routed with a rip-up | Slowest stretch |
|---|---|---|---|---|
| B seed 1, release 1.3 | 957 | 283,606 | 55,848 | 451 s at iterations 240,000 to 256,000 |
| B seed 1, 8c97c41 | 1,040 | 283,606 | 55,848 | 583 s at iterations 240,000 to 258,000 |
| B seed 1, a7ca565 | 642 and 533 | 227,861 | 36,450 | none |
| B seed 2, release 1.3 | 2,690 | 288,636 | 61,190 | 2,115 s at iterations 201,000 to 230,000 |
| B seed 2, 8c97c41 | 2,982 | 288,636 | 61,190 | 2,447 s at iterations 200,000 to 230,000 |
| B seed 2, a7ca565 | 657 and 584 | 232,828 | 39,935 | none |
| B seed 3, release 1.3 | 501 | 260,644 | 46,378 | 78 s at iterations 228,000 to 234,000 |
| B seed 3, a7ca565 | 356 | 218,862 | 32,121 | none |
| B seed 4, release 1.3 | 855 | 270,139 | 52,591 | 426 s at iterations 19,000 to 34,000 |
| B seed 4, a7ca565 | 170 | 217,629 | 30,769 | none |
| A seed 1, release 1.3 | 463 | 276,076 | 50,356 | none |
| A seed 1, a7ca565 | 232 | 276,076 | 50,356 | none |
| A seed 2, release 1.3 | 477 | 273,116 | 48,805 | none |
| A seed 2, a7ca565 | 271 | 273,116 | 48,805 | none |

B seeds 1 and 2 of a7ca565 were routed twice, the second time side by side with B seed 2 of
8c97c41, so 584 s against 2,982 s is a comparison on the same load. Both runs of each seed
took the same iterations and reached the same clocks, and B seed 2 of 8c97c41 repeated the
release run's figures and clocks. The first run of that image, with `--debug-router`, was
stopped at iteration 217,000 after 1,400 s, once it had logged the slow stretch.

"Slowest stretch" is the longest run of batches that each took over four times the median
batch, as `tools/router_churn.py` prints it. After the fix no batch of B took more than 12 s, and the
slowest batches fall at different iterations in the two runs of one seed, so they were load.

Router2 with its heatmaps gives a measure of overuse that does not depend on router1's order
of work. It shows hardly any change, because router2 shares out the wires among all nets in
every iteration and never sends thousands of arcs of one net back to the queue:

| B image, router2 | Overused wires after iteration 1 | 5 | 10 | 20 | Iterations | Overuse in the shaper's area (x 8 to 63, y 14 to 52) after iteration 1 |
|---|---|---|---|---|---|---|
| seed 1, 8c97c41 | 50,295 | 3,875 | 429 | 32 | 54 | 31,809 |
| seed 2, 8c97c41 | 50,427 | 4,086 | 404 | 42 | 46 | 35,653 |
| seed 1, a7ca565 | 47,869 | 4,247 | 614 | 56 | 59 | 28,497 |
| seed 2, a7ca565 | 47,164 | 3,820 | 445 | 32 | 53 | 29,037 |

The last column is the sum of the heatmap's overuse counts over those tiles. Router2 missed
`sched_clk` and `sys_clk` on all four of these images, after the fix too (`sched_clk` 82.68
and 73.21 MHz), so it stays a diagnostic.

Every clock is met with no hold violation on every image:

| Clock (MHz) | B 1 | B 2 | B 3 | B 4 | A 1 | A 2 |
|---|---|---|---|---|---|---|
| sys_clk (125), before | 132.45 | 134.75 | 139.08 | 141.72 | 136.65 | 139.12 |
| sys_clk, after | 134.61 | 135.74 | 137.59 | 137.70 | 136.65 | 139.12 |
| sched_clk (90), before | 107.12 | 103.76 | 108.72 | 105.67 | 96.52 | 105.43 |
| sched_clk, after | 102.10 | 97.58 | 104.32 | 106.64 | 96.52 | 105.43 |
| egress_clk (125), before | 164.07 | 165.73 | 158.68 | 166.20 | 166.61 | 140.27 |
| egress_clk, after | 175.22 | 177.46 | 169.98 | 172.18 | 166.61 | 140.27 |
| rgmii0_rxc (125), before | 159.11 | 156.40 | 152.79 | 156.03 | 159.92 | 159.92 |
| rgmii0_rxc, after | 155.88 | 155.88 | 156.40 | 159.92 | 159.92 | 159.92 |
| rgmii1_rxc (125), before | 148.52 | 152.28 | 150.94 | 152.28 | 156.94 | 154.82 |
| rgmii1_rxc, after | 152.86 | 154.34 | 147.36 | 153.28 | 156.94 | 154.82 |
| credit_clk (62.5), before | 121.51 | 118.81 | 122.67 | 120.32 | 120.24 | 124.12 |
| credit_clk, after | 120.21 | 119.53 | 119.62 | 120.21 | 120.24 | 124.12 |
| hold violations, after | 0 | 0 | 0 | 0 | 0 | 0 |

`clk_125` and `edge_clk` have no fabric path in any image. "Before" is the release 1.3 run.

`sched_clk` of B seed 2 fell from 103.76 to 97.58 MHz. Its worst path is now the tag engine's
stage 1 (`p1_op` into `p2_narrow_floor`, 10.25 ns), the same select that limits variant A
(*Scheduler, out-of-context timing*), and not in the shaper. It is met with 8 % slack, but it
is below release 1.1's worst seed (101.69 MHz). The other three seeds of B stay above it.

## Not checked

- The full release run (crossing bounds, gray proofs, I/O budgets, flash, coverage, rate runs,
  long sets, the Murphi models) was not run with the new B netlist. The placement check ran
  on the nine router1 images above, and the golden image, whose netlist did not change, was
  not routed again.
- B seeds 3 and 4 were routed once after the fix, and no seed other than 1 to 4 was tried.
- The shell that adds the flash controller, and its new lock, could not be tried. The core's
  reset fan-out is now about that of A, but `sched_rst` (795 sinks) and `sys_rst` (2,060) still
  have one driver each in the shell, and router1 would churn the same way on any net of that
  size whose sinks are packed far from the driver.
- Route times were taken on a shared machine with a load average of 12 to 25 on 15 cores, so
  they are upper bounds. No quiet machine was available.
- The shaper check of the netlist runs cannot pass on a scenario with shaped flows, for the
  reason given under Fix, and it was not changed here.
