# Closure of the revised shell and the release 1.1 lock

The shell changed in four ways after release 1.0: every SDRAM pin's registers moved into its
IOLOGIC on `sys_clk` and the SDRAM capture clock went away, the RGMII receive pins got a fixed
input delay, the shared dual-clock FIFO decides its write room a cycle ahead, and the SDRAM
controllers load bank and address only with a command. Each change alters the shell netlist,
so the release 1.0 lock no longer applied and variant A was placed freely inside the
floorplan again, on all four seeds side by side, with the flow of `make route-closure`
(`flow/pnr.sh` with the floorplan and no lock).

The first round ran at b17fd12, with the first three changes but not the controller's, and
before the tag engine's forwarding fix. The second ran at fc992dd, which holds every RTL
change of the release. Both met every clock on every seed with no hold violation.

| Clock (MHz) | 1.0 closure (43f369a, seed 1) | b17fd12 seeds 1 / 2 / 3 / 4 | fc992dd seeds 1 / 2 / 3 / 4 |
|---|---|---|---|
| sys_clk (125) | 139.66 | 135.92 / 149.45 / 140.98 / 143.64 | 141.16 / 147.54 / 145.62 / 141.28 |
| sched_clk (90) | 111.10 | 111.52 / 110.61 / 106.11 / 108.07 | 107.65 / 108.68 / 97.57 / 97.72 |
| egress_clk (125) | | 169.98 / 168.44 / 163.96 / 166.25 | 163.37 / 162.95 / 155.13 / 156.49 |
| rgmii0_rxc (125) | | 162.68 / 160.15 / 162.68 / 165.59 | 164.10 / 157.65 / 175.62 / 165.10 |
| rgmii1_rxc (125) | | 156.76 / 157.85 / 162.68 / 170.50 | 159.31 / 167.48 / 162.23 / 151.68 |
| credit_clk (62.5) | | 126.28 / 122.38 / 123.61 / 126.31 | 118.76 / 121.29 / 117.84 / 123.72 |
| hold violations | 0 | 0 on every seed | 0 on every seed |
| LUT | | 36,849 | 36,972 |

The worst `sys_clk` paths of fc992dd are the SDRAM B controller's lane ready flag into the
command queue push (7.08 ns, seed 1), a buffer port's state into its queue valid (seed 2),
the controller's write timer into the address register (seed 3) and the register port's
answer (seed 4). None is the queue-delay FIFO's write side any more, which limited the two
seeds that missed `sys_clk` at release 1.0.

`sched_clk` lost 3 to 11 MHz against b17fd12. Seeds 3 and 4 end in the issue control's hold
flag into stage 1 (10.25 ns), a path that was there before, and seeds 1 and 2 in a sorter
level compare and the realign subtract (9.29 and 9.20 ns). The forwarding fix added a select
of the set's new clock in front of the write-back clock register, which is not on any of the
four worst paths. Every seed keeps at least 7.7 % of slack at 90 MHz, above the 5 % under
which the realign subtract would have got its own stage.

`make shell-lock` then ran the closure run again in the main build folder at ff4322d, whose
RTL is that of fc992dd. It reproduced seed 1 to the hundredth of a MHz and wrote the lock
from it: 16,009 shell cells (16,137 at release 1.0, because the data pins' output and enable flops now sit in
the IOLOGIC), shell netlist digest 5fb60b01c5fd3fb8. The placement file of that run is byte
for byte the one of the side-by-side run of fc992dd.

![Closure run of variant A, seed 1 (ff4322d)](flow-closure-1.1-a-seed1.png)

Not checked here: variant B and the golden image, the runs against the lock, the crossing
bounds and the I/O budgets. The release run does these (runs/release-1.1.md).
