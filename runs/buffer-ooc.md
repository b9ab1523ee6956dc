# Buffer manager, out-of-context timing

`tm_buffer` (engine, two ingress ports, merger and both SDRAM controllers) was synthesized and
placed alone against 165 MHz, which leaves about 30 % over the 125 MHz of `sys_clk`. The command
was

```
tests/unit/buffer/ooc.sh
```

which runs `synth_ecp5 -nowidelut` and `nextpnr-ecp5 --85k --package CABGA554 --speed 8
--placer static --out-of-context --freq 165 --seed 1`. The two ODDRX1F clock forwarders and the
DQ tristate buffers are deleted after synthesis and the `syn_useioff` flops stay in the fabric,
because all of them need a real pad. `sdram_capture_clk` then only clocks the 64 capture flops,
whose path to the retiming flops is a crossing between related clocks that nextpnr does not time
here. `sched_clk` runs at 90 MHz in the design.

## Runs and fixes

The first version reached 74 MHz on `sys_clk`.

```
ERROR: Max frequency for clock   'sys_clk': 73.70 MHz (FAIL at 165.00 MHz)
```

The queue table output (4.26 ns clock to output) went through the flow limit adder into the
admission grant and on into the port and its write lane. We registered all three table outputs
before any logic, which adds a wait step to every engine operation, and read the tables from a
registered address one step after the choice. The choice of the next step itself then set the
table address through the gray pointer arithmetic of the dispatch crossing and the fill levels of
the order queue, so those room flags are now registered and the queues keep one spare entry.
Table writes and events also leave through a register, and the event crossing keeps four spare
entries for that.

The admission limits and the other port's open frame are registered next to the grant. In the
SDRAM controllers the decision to keep a row open at the last beat is made from conditions
registered a cycle earlier, write beats no longer wait on a data check (a write command is
queued with or after its last word and reaches its first beat three cycles later), and the small
FIFOs compare pointers for empty and full instead of subtracting them. Last, each controller
decides its next access from registered queue heads (a head reads empty for one cycle after its
pop), and the engine sees the dispatch crossing through a register as well.

| Step | `sys_clk` | `sched_clk` |
|---|---|---|
| first version | 73.7 MHz | 155.6 MHz |
| table outputs registered, address from a register | 86.9 MHz | 147.2 MHz |
| room flags and limits registered | 95.7 MHz | 145.9 MHz |
| table writes and events registered | 99.4 MHz | 164.3 MHz |
| pointer compares in the small FIFOs | 109.2 MHz | 127.3 MHz |
| registered queue heads in the controllers | 111.3 MHz | 150.9 MHz |
| registered dispatch crossing | 125.7 MHz | 177.3 MHz |

```
ERROR: Max frequency for clock   'sys_clk': 125.66 MHz (FAIL at 165.00 MHz)
Info: Max frequency for clock 'sched_clk': 177.30 MHz (PASS at 165.00 MHz)
```

## Resources

| Resource | Used |
|---|---|
| LUT4 (TRELLIS_COMB) | 4,651 |
| flip-flops | 2,588 |
| distributed RAM (TRELLIS_RAMW) | 87 |
| DP16KD | 41 |

The descriptor table is two RAMs (16,384 x 14 next pointers and 16,384 x 11 lengths, 25 block
RAMs) instead of 32 blocks of 512 x 36, because a link or a free then writes one field without a
read first. The queue table takes 10 block RAMs, the four write lanes and two read queues one
each.

## Open

`sys_clk` now meets 125 MHz out of context but not the 165 MHz target, so the margin that the
full design needs is not there yet. The worst path runs from the word counter of an ingress port
through the end-of-frame checks to the write enable of a command queue:

```
Info:   clk-to-q  0.40  0.40 Source g_port[1].u_port.col_TRELLIS_FF_Q_1.Q
Info:      setup  0.27  7.96 Source u_sdram_b.g_lane[1].u_cmd.mem.0.0$DPRAM_COMB3.WRE
```

The next fix is to register the chunk-complete flag and the end checks in the port. Only seed 1
was run, and no hold report was checked.
