# First clock-crossing check of the whole chip

We ran the crossing check on the joined netlists of variant A, variant B and the golden image,
and the routed bounds on the first routed variant A (seed 2 of the first full run, which did not
meet timing but was routed completely). The commands were

```
python3 tools/cdc/cdc_check.py build/flow/a/joined.json --lpf constraints/tm_timing.lpf \
  --rst doc/clock_crossings.rst --label "of variant A after the join (``make synth-a``)"
python3 tools/cdc/cdc_check.py build/flow/a-run1/joined.json --lpf constraints/tm_timing.lpf \
  --json build/signoff/a-run1/inventory.json
python3 tools/cdc/route_bounds.py build/signoff/a-run1/inventory.json \
  --routed build/flow/a-run1/seed2/routed.json --work build/signoff/a-run1 \
  --lpf constraints/tm_pins.lpf --lpf constraints/tm_timing.lpf \
  --report build/flow/a-run1/seed2/report.json --out build/signoff/a-run1/bounds.md
```

The netlist check takes about 7 s on variant A. The bound check reloads the routed design in
nextpnr to have it write an SDF, which takes about 90 s, and then walks every crossing path.

We take the figures from the SDF because the other outputs of nextpnr-ecp5 0.11 fall short. The
`detailed_net_timings` section of `--report` (with `--detailed-timing-report`) gives the arrival
time at every sink, but one net carries a single launch clock label for all its sinks, so an
arrival cannot be tied to its source when a sink sees two domains. The Python API has
`getNetinfoRouteDelay` for nets but no cell delays. The SDF has the routed delay of every sink
pin and the arc of every cell, so the longest path from one source flop to one destination pin
can be summed exactly. The check compares the SDF with every segment of the critical paths in
the report.

## Crossings by domain pair

The counts are for variant A. Two-flop and reset columns count first stages and chain stages,
gray buses count buses, and the held column counts destination flops and RAMs that take
multi-bit data under a synchronized qualifier.

| From | To | Two-flop | Reset stages | Gray buses | Held and RAM reads | Unsynchronized |
|---|---|---|---|---|---|---|
| async | credit_clk | 0 | 3 | 0 | 0 | 0 |
| async | egress_clk | 0 | 3 | 0 | 0 | 0 |
| async | rgmii0_rx_clk | 0 | 3 | 0 | 0 | 0 |
| async | rgmii1_rx_clk | 0 | 3 | 0 | 0 | 0 |
| async | sched_clk | 0 | 3 | 0 | 0 | 0 |
| async | sys_clk | 6 | 6 | 0 | 0 | 0 |
| credit_clk | sched_clk | 1 | 2 | 1 | 0 | 40 |
| credit_clk | sys_clk | 0 | 0 | 2 | 0 | 0 |
| egress_clk | sched_clk | 2 | 2 | 1 | 1 | 0 |
| egress_clk | sys_clk | 1 | 2 | 32 | 0 | 0 |
| rgmii0_rx_clk | sys_clk | 0 | 3 | 1 | 1 | 0 |
| rgmii1_rx_clk | sys_clk | 0 | 3 | 1 | 1 | 0 |
| sched_clk | credit_clk | 0 | 2 | 1 | 0 | 0 |
| sched_clk | egress_clk | 1 | 2 | 1 | 0 | 0 |
| sched_clk | sys_clk | 3 | 8 | 2 | 65 | 0 |
| sys_clk | credit_clk | 1 | 0 | 0 | 0 | 0 |
| sys_clk | egress_clk | 2 | 3 | 32 | 32 | 0 |
| sys_clk | rgmii0_rx_clk | 1 | 3 | 1 | 0 | 0 |
| sys_clk | rgmii1_rx_clk | 1 | 3 | 1 | 0 | 0 |
| sys_clk | sched_clk | 6 | 8 | 2 | 89 | 0 |

The 78 gray buses hold 750 bits. Between related clocks the check found 64 paths from
`sdram_capture_clk` to `sys_clk`, which nextpnr times. The `CLKDIVF` reset and the
`ECLKSYNCB` stop input are driven from `sys_clk` and are listed as clock control inputs.
Variant B and the golden image give the same result apart from the counts.

## The unsynchronized capture

The check fails on one group of 40 flops in every image.

```
cdc_check: FAIL: unsynchronized crossing into u_shell.credit_rx_data[0] (DI) from u_shell.u_credit.u_cross.mem.0.0
cdc_check: FAIL: 40 problems
```

The credit receiver loads the read data of its crossing FIFO into `credit_data` on every
`sched_clk` edge, whether or not a message is waiting. The FIFO reads first word through, so
when it is empty the word on its output is the one that the `credit_clk` side writes next, and
the 40 flops can sample it while it changes. Only `credit_valid` makes the word count, so the
value is never used, but the flops can still go metastable and the capture is not gated by the
pointer synchronizer as every other FIFO read is. The fix is to load `credit_data` only while
the FIFO has a word (`msg_valid`). It has gone to the owner of the credit receiver and is not in
the RTL yet, so the check fails until then.

The first version of the check passed this capture, because it accepted a qualifier anywhere in
the input cone of the destination, and the read address of a LUT RAM comes from the read pointer,
which only moves under the synchronized write pointer. The check now looks for the qualifier in
the load enable and the data input of the destination (flip-flop `CE` and `DI`, block RAM read
enable, LUT RAM write enable) and leaves LUT RAM read addresses out of that cone. A first try
that looked at the load enable alone also failed the dispatch head in the buffer, where
`disp_ready_q` gates the FIFO word in the data path and not in the enable. A test design with the
credit receiver's fault (`fifo_to_bram_unqualified`) keeps the rule honest.

The first run on variant A reported 799 problems, all of them faults of the check. Yosys writes
a 512 x 36 block RAM with both data-in buses on the write clock and both data-out buses on the
read clock, and it duplicates the last stage of a reset synchronizer under a new net name
without `async_reg`. The check models both now.

| Check version | Variant A result |
|---|---|
| first run | 799 problems, block RAM x36 ports and renamed reset stages |
| any qualifier in the input cone | pass, credit capture accepted |
| qualifier on the load enable only | 112 problems, dispatch head of the buffer as well |
| qualifier on the load enable or data, no read addresses | 40 flops unsynchronized (`u_shell.credit_rx_data`) |

## Routed bounds

Every path from a source flop (or LUT RAM) of one domain to the first flop of the other was
measured in nextpnr's own delays, with the bound of one destination period for single bits,
resets and held data, and one period of the faster clock for the skew of a gray bus.

```
Of 286 segments of the nextpnr report, the SDF gives 8 a larger delay and 0 a smaller one.
route_bounds: 150 groups, 1171 paths measured, 1 groups failed
```

The failing group is the unsynchronized capture above. The eight larger segments are carry
arcs, where the SDF gives 56 ps for a carry that nextpnr's timing analysis counts as zero, so
the SDF figures are the more pessimistic ones.

| From | To | Paths | Worst delay (ns) | Bound (ns) | Worst skew (ns) | Skew bound (ns) |
|---|---|---|---|---|---|---|
| credit_clk | sched_clk | 7 | 0.918 | 11.111 | 0.283 | 11.111 |
| credit_clk | sys_clk | 32 | 1.467 | 8.000 | 0.699 | 8.000 |
| egress_clk | sched_clk | 213 | 5.770 | 11.111 | 0.478 | 8.000 |
| egress_clk | sys_clk | 323 | 3.109 | 8.000 | 0.961 | 8.000 |
| rgmii0_rx_clk | sys_clk | 13 | 1.111 | 8.000 | 0.478 | 8.000 |
| rgmii1_rx_clk | sys_clk | 13 | 1.345 | 8.000 | 0.550 | 8.000 |
| sched_clk | credit_clk | 6 | 0.941 | 11.111 | 0.161 | 11.111 |
| sched_clk | egress_clk | 8 | 1.124 | 8.000 | 0.491 | 8.000 |
| sched_clk | sys_clk | 86 | 3.399 | 8.000 | 0.372 | 8.000 |
| sys_clk | credit_clk | 1 | 0.764 | 16.000 | | |
| sys_clk | egress_clk | 328 | 2.182 | 8.000 | 0.941 | 8.000 |
| sys_clk | rgmii0_rx_clk | 14 | 2.532 | 8.000 | 0.388 | 8.000 |
| sys_clk | rgmii1_rx_clk | 14 | 3.180 | 8.000 | 0.513 | 8.000 |
| sys_clk | sched_clk | 113 | 1.650 | 11.111 | 0.460 | 8.000 |

The longest path is the departure FIFO read into the channel pipeline's LUT RAM
(`u_core.u_egress.u_pipe.gone_mem`, 5.77 ns), and the largest skew is on the read pointer of
framer FIFO 1 (0.961 ns against 8 ns).

## Gray coding

Each of the 78 gray buses was proved on the netlist to change at most one bit per clock of its
source domain, outside resets.

```
python3 tools/cdc/gray_proof.py build/flow/a-run1/joined.json build/signoff/a-run1/inventory.json \
  --work build/signoff/a-run1/gray --jobs 12
gray_proof: 78 of 78 buses proved
```

For each bus the proof keeps the source registers and the flops one stage behind them, and
leaves every clock enable, reset, other domain and deeper flop as a free input. All 78 passed
with that smallest model (k-induction or PDR, about two minutes with 12 jobs). A binary counter
declared gray in a test design is refuted.

## What was not checked

- nextpnr models the global clock network with zero delay, so the skew figures leave out the
  spread of the clock trees at the flops.
- nextpnr has no arc from the write clock of a LUT RAM to its read data. We take that arc
  (0.717 ns) from the Trellis timing database for speed 8, and every row that uses it says so.
- The synchronizers of pins, PLL lock and the board reset (13 groups) have no launch clock and
  get no bound. The block RAM crossings of the two receive FIFOs and the 32 framer FIFOs have no routed
  path, since the crossing is inside the array, and their order rests on the gray pointer bus of
  the same FIFO.
- The routed design is an early one that fails timing in every domain, and its netlist is a
  different snapshot from the one behind the generated crossing list, although both give the
  same counts. The bounds must be run again on the closed design.
- The netlist check takes a bus as gray from its register name. The proof above covers the
  buses of this netlist, and must be run again with each new one.
