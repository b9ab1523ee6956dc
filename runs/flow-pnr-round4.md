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
