# Third round: variant A on four seeds and variant B, after the ingress output stages

Commit 479265e registered the ingress port's output handshake and FIFO fetch, the worst
`sys_clk` paths of the closure run at 939f3a4 (117.7 MHz). Variant A was then placed and routed
on seeds 1 to 4 and variant B on seed 1, side by side, with the committed flow:

```
make -k -j5 BUILD=<build> pnr-a seeds-a pnr-b
```

Every image used the static placer, no lock, and the LPF targets of the specification. The
report tool now also counts nextpnr's hold violations.

## Results

| Figure | A seed 1 | A seed 2 | A seed 3 | A seed 4 | B seed 1 |
|---|---|---|---|---|---|
| LUT | 35,856 | 35,856 | 35,856 | 35,856 | 28,405 |
| FF | 26,159 | 26,159 | 26,159 | 26,159 | 20,273 |
| Block RAM | 134 | 134 | 134 | 134 | 155 |
| Multiplier | 1 | 1 | 1 | 1 | 1 |
| sys_clk (125 MHz) | **116.25** | 126.69 | **123.08** | **112.97** | 130.77 |
| sched_clk (90 MHz) | 97.04 | 102.83 | 91.79 | 90.45 | 92.72 |
| egress_clk (125 MHz) | 169.61 | 155.93 | 149.32 | 154.11 | 167.39 |
| rgmii0_rxc (125 MHz) | 170.88 | 167.25 | 171.94 | 164.53 | 144.45 |
| rgmii1_rxc (125 MHz) | 152.77 | 164.18 | 137.67 | 155.13 | 146.18 |
| credit_clk (62.5 MHz) | 102.56 | 98.99 | 83.32 | 92.74 | 97.13 |
| hold violations | 0 | 0 | 0 | 0 | 0 |

Variant A on seed 2 and variant B on seed 1 meet every clock, the first images to do so. The
capture path into `sys_clk` takes at most 1.45 ns of its 7.25 ns. Both are placed freely, so
their shells differ and neither is a closure of the product yet. Three of the four seeds of
A still miss `sys_clk`, so the shell has too little margin to be locked from one of them.

![Variant A, seed 2](flow-pnr-round3-a-seed2.png)

## Worst sys_clk paths

Each failing seed ends on a different path, all in the shell, all with most of the delay in
routing between units that the placer spread over the top of the die.

```
seed 1  8.60 ns  u_buffer.linked_any -> (chip room, reserve compare, verdict) -> u_buffer.verdict_reason_q    6.1 ns routing
seed 3  8.12 ns  u_spi.req_addr -> (register decode, MDIO start) -> u_regs.u_mdio.frame                      5.3 ns routing
seed 4  8.85 ns  u_buffer.queue_q -> (count == 0, == 1, next step) -> u_buffer.ev_push                          7.6 ns routing
seed 2  7.89 ns  u_buffer.state -> (idle, pick priority, next step) -> u_buffer.state                         6.1 ns routing
```

In `sched_clk` the worst path of seed 4 and of variant B is the read-modify-write of the
statistics counters (`u_core.u_stats.u_packets`, 11.06 ns and 10.78 ns). The block RAM output
goes through the cascade multiplexer and the 32-bit adder into the write port in one cycle.

## Fixes that followed

Commit 39c2946 takes the logic off each of these paths without changing any latency seen at
a port.

| Path | Change |
|---|---|
| register request to MDIO | the request and its address decode are registered on the way in, one more `sys_clk` cycle of the 85 that a read may take |
| buffer step register | the idle flag is a flop written beside the step register from the next step |
| queue count | `count == 0` and `count == 1` are registered with the table output, next to the full entry |
| admission verdict | the flow-valid and room conditions are registered in the wait step before the start step, where no grant or release can change them; both queue-limit compares are registered with the table output |

The statistics unit is being extended with the queue-delay statistic, so its read-modify-write
is split after that change. Variant A was not routed again with these fixes in this record.

## Run at 39c2946, and what it took back

The same targets were run again at 39c2946. Variant B fell from 130.77 to 116.56 MHz on
`sys_clk` and variant A got worse on every seed that finished (seed 2 was stopped).

| `sys_clk` (MHz) | A seed 1 | A seed 3 | A seed 4 | B seed 1 |
|---|---|---|---|---|
| 479265e | 116.25 | 123.08 | 112.97 | 130.77 |
| 39c2946 | 117.34 | 99.30 | 94.97 | 116.56 |

In every image the new worst path was one of the count compares, now taken straight from the
queue table's block RAM output through its cascade multiplexer.

```
B seed 1  8.58 ns  u_shell.u_buffer.u_queue_ram.mem.0.5 -> u_shell.u_buffer.q_single
A seed 4 10.53 ns  u_shell.u_buffer.u_queue_ram.mem.0.1 -> u_shell.u_buffer.q_empty
```

The table output is registered before any logic for exactly this reason, and the change had
broken that rule. Commit 0872299 takes the compares back behind the register and keeps the
other fixes. The `sched_clk` paths of these runs were the statistics read-modify-write, now
registered (fcb9473), and the pick hold counters after the realign rule
(`u_core.u_sched.config_gap` to `hold`, 11.64 ns on seed 1).

## Run at 7158092, with the realign rule and the queue-delay statistic

This tree holds the realign rule in the scheduler, the queue-delay statistic, the registered
statistics RAM outputs and the shell fixes above without the count compares. Variant A has
37,376 LUTs and 138 block RAMs, variant B 29,610 LUTs and 163 block RAMs.

| Clock (MHz) | A seed 1 | A seed 2 | A seed 3 | A seed 4 | B seed 1 |
|---|---|---|---|---|---|
| sys_clk (125) | **115.07** | **113.11** | **120.25** | **113.11** | 126.28 |
| sched_clk (90) | 92.01 | 100.11 | 95.62 | 94.22 | 106.25 |
| egress_clk (125) | 169.95 | 162.95 | 159.24 | 160.36 | 151.40 |
| rgmii0_rxc (125) | 159.01 | 168.63 | 149.34 | 157.73 | 143.78 |
| rgmii1_rxc (125) | 169.72 | 153.89 | 155.42 | 174.37 | 157.70 |
| credit_clk (62.5) | 93.90 | 111.00 | 106.94 | 116.02 | 103.30 |
| hold violations | 0 | 0 | 0 | 0 | 0 |

Variant B meets every clock again. In variant A every seed misses `sys_clk` on a different
path between shell units, and most of each is routing.

```
seed 1  8.69 ns  u_shell.u_clocking.u_sys_rst.rst -> u_core.u_egress.g_framer[29] write select
seed 2  8.84 ns  u_buffer.g_port[1].u_port.pending -> (port ready) -> u_port1.out_spare_valid    7.0 ns routing
seed 3  8.32 ns  the same ready path as seed 2
seed 4  8.84 ns  u_buffer.merge_last -> (read FIFO pop) -> chip 0 read FIFO block RAM address   4.1 ns on one net
```

The `sched_clk` worst paths are the pick hold counters into the event buffer
(`config_gap` to `event_buffer`, 10.61 to 10.87 ns) and the issue stage (`p1_op` to
`candidate_slot`, 9.99 to 10.46 ns), with 2 to 11 % of margin.

The fixes went into three commits. A register slice between each ingress port and the
buffer manager gives the ports a ready from flops (24bda1b). The framer write selects no
longer take the reset term (99d8d01). A slice after each read data FIFO
takes the merger's pop off the block RAM address (9badac9).
