# Fourth round: register slices at the buffer manager's edges

Commit 9badac9 adds the three fixes that the run at 7158092 called for: a register slice
between each ingress port and the buffer manager (24bda1b), framer write selects without the
reset term (99d8d01), and a slice after each read data FIFO (9badac9). Variant A was placed and
routed on seeds 1 to 4 and variant B on seed 1, free placement, static placer:

```
make -k -j5 BUILD=<build> pnr-a seeds-a pnr-b
```

## Results

Variant A has 37,619 LUTs of the 52,900 cap and 138 block RAMs, variant B 163 block RAMs.

| Clock (MHz) | A seed 1 | A seed 2 | A seed 3 | A seed 4 | B seed 1 |
|---|---|---|---|---|---|
| sys_clk (125) | **117.50** | **107.17** | **115.54** | **112.08** | **115.14** |
| sched_clk (90) | 108.21 | **87.31** | 98.34 | 103.48 | 109.49 |
| egress_clk (125) | 169.26 | 168.75 | 179.31 | 162.84 | 163.83 |
| rgmii0_rxc (125) | 160.23 | 169.09 | 172.50 | 160.38 | **121.51** |
| rgmii1_rxc (125) | 157.11 | 152.88 | 163.61 | 164.61 | 160.85 |
| credit_clk (62.5) | 113.79 | 94.79 | 97.75 | 104.24 | 104.53 |
| hold violations | 0 | 0 | 0 | 0 | 0 |

| `sys_clk` (MHz) | A seed 1 | A seed 2 | A seed 3 | A seed 4 | B seed 1 |
|---|---|---|---|---|---|
| 479265e | 116.25 | 126.69 | 123.08 | 112.97 | 130.77 |
| 7158092 | 115.07 | 113.11 | 120.25 | 113.11 | 126.28 |
| 9badac9 | 117.50 | 107.17 | 115.54 | 112.08 | 115.14 |

![Variant A, seed 1](flow-pnr-round4-a-seed1.png)

## What the runs show

The slices did what they were for. None of the three paths they cut appears again. The new
worst paths on three seeds of A now end at the buffer side of the ingress slice, from the
buffer port's own acceptance logic (`pending`, chunk end, lane room) through its ready into
the slice's output register.

```
A seed 1  8.51 ns  u_shell.u_buffer.state -> u_shell.u_slice0.out_data
A seed 3  8.66 ns  u_shell.u_buffer.g_port[0].u_port.pending -> u_shell.u_slice0.out_data
A seed 4  8.92 ns  u_shell.u_buffer.g_port[0].u_port.pending -> u_shell.u_slice0.out_data
A seed 2  9.33 ns  u_shell.u_buffer.g_port[1].u_port.pending -> u_shell.u_buffer.g_port[1].u_port.beat_fcs_ok
B seed 1  8.69 ns  u_shell.u_buffer.u_sdram_b.state -> (a LUT shared with a far consumer) -> u_sdram_b.oe_q
```

Over the three rounds `sys_clk` in variant A has stayed between 107 and 127 MHz whatever
path was cut, and each seed ends on another path between shell units with 5 to 7.5 ns of
routing in it. The shell is spread over the top half of the die around a core of 29,000 cells,
and any path of three or more LUT levels between two units can become the worst one. The
next step is structural rather than another cut: the buffer port's acceptance must be decided
a cycle ahead from registered state, and the shell units should be held near their pins by
placement regions. Neither was tried here.

`sched_clk` missed on seed 2 in the issue stage (`sweep_active` to `p1_op`, 11.45 ns). The
realign rule's pick-hold counters are no longer on the worst paths.

## Not checked

No image of this round meets every clock, so no shell lock was written and the locked builds
were not run at this commit. Hold is nextpnr's own analysis with its speed-grade 8 figures.

## Final commit, with variant B's new functions

At 23cd288, after variant B's low-latency class and shaper were merged, variant A seed 1 and
variant B seed 1 were placed and routed once more (`make -k -j2 BUILD=<build> pnr-a pnr-b`).

| Figure | A seed 1 | B seed 1 |
|---|---|---|
| LUT | 37,645 | 37,452 |
| FF | 27,058 | 25,389 |
| Block RAM | 138 | 192 of 208 |
| Multiplier | 1 | 3 |
| sys_clk (125 MHz) | **113.38** | **106.94** |
| sched_clk (90 MHz) | 98.48 | 98.85 |
| egress_clk (125 MHz) | 163.43 | 153.52 |
| rgmii0_rxc / rgmii1_rxc (125 MHz) | 157.38 / 141.66 | 165.73 / 168.52 |
| credit_clk (62.5 MHz) | 105.17 | 109.82 |
| hold violations | 0 | 0 |

Variant B's new functions fit and meet `sched_clk` in the full chip, with the shaper's calendar
walk as its worst path (`variant_b.shaper.walk_slot`, 10.12 ns). `sys_clk` fails in both.

```
A seed 1  8.82 ns  u_shell.u_buffer.g_port[0].u_port.pending -> u_shell.u_slice0.out_data
B seed 1  9.35 ns  u_shell.u_buffer.queue_q -> (count == 0, next step) -> u_shell.u_buffer.idle
```

The second is the registered idle flag of 39c2946, whose next step now takes the count
compares that the step register took before, so the flag moved that path rather than cut it.
