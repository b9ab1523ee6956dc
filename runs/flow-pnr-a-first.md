# First full-size place and route of variant A

This is the first run of the whole chip at full size. All units were real RTL, taken from the
working tree at about 07:45 on top of commit d8d1d5f: clocking, both ingress ports, the SPI port
and register block, the buffer manager with both SDRAM controllers, the credit receiver and the
LVDS serializer in the shell, and the scheduler, the channel pipeline with framers and link
multiplexer, the core register bridge and the statistics in the core. Several of those units
were being edited at the time, so the figures describe the flow and the floorplan more than
any one unit.

The netlists came from `make synth-a` (shell and core synthesized apart, then joined). Four
seeds were placed and routed side by side with `flow/pnr.sh` (`nextpnr-ecp5 --85k --package
CABGA554 --speed 8 --placer static`, both LPF files, no lock). Seed 1 is the committed seed.

One change was made to the joined netlist by hand. The two chips' `cs_n` flops have the same
logic, so yosys merges them into one flop that drives both pins, and nextpnr then stops with

```
ERROR: Failed to pack flipflop 'u_shell.sdram_a_cs_n_TRELLIS_FF_Q' with 'syn_useioff' set into IOLOGIC.
```

For this run we removed `syn_useioff` from that one flop, so `cs_n` leaves through the fabric.
The fix belongs in the buffer RTL (one flop per pin).

## Results

| Resource | Used | Available |
|---|---|---|
| LUT (TRELLIS_COMB) | 35,672 | 83,640 |
| FF | 19,864 | 83,640 |
| Block RAM | 130 | 208 |
| Multiplier | 1 | 156 |
| I/O sites | 158 | 365 |

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| sys_clk | 125 | 84.0 | 86.5 | 81.9 | 81.6 |
| sched_clk | 90 | 56.5 | 59.6 | 58.5 | 50.2 |
| egress_clk | 125 | 36.0 | 34.2 | 33.9 | 34.4 |
| rgmii0_rxc | 125 | 154.6 | 161.9 | 170.1 | 160.5 |
| rgmii1_rxc | 125 | 159.9 | 159.6 | 159.1 | 165.9 |
| credit_clk | 62.5 | 87.7 | 92.7 | 80.2 | 82.0 |

The LUT count is well under the 52,900 cap, but the core is not complete yet (it uses one
multiplier where the plan expects 80). `edge_clk` clocks only the ODDRX2F gearing and has no
register paths of its own. The `sdram_capture_clk` to `sys_clk` hop took 1.51 ns of its
7.25 ns on seed 1.

## Worst paths

The egress clock fails worst. On seed 1 its path runs 27.8 ns through 73 cells, from the write
pointer synchronizer of framer 8 through the hold level arithmetic of the link multiplexer to
the RAM of framer 6, with 21.1 ns of routing:

```
posedge core_egress_clk 27.79 ns  logic 6.02  routing 21.12
  start u_core.u_egress.g_framer[8].u_fifo.wr_gray_sync ...   (16, 78)
  end   u_core.u_egress.g_framer[6].u_fifo.u_ram.mem.0.0     (69, 70)
```

`sched_clk` fails in the scheduler write-back (17.7 ns, `u_core.u_sched.wb_state` through
`next_group`), and `sys_clk` in the buffer manager, where a room flag reaches the next-pointer
RAM across 61 columns (11.9 ns, 9.0 ns of it routing). These go to the egress, scheduler and
buffer units. The shell sits in the upper right of the die, where the SDRAM A and Ethernet
banks are, and the core fills the rest (blue shell, orange core, purple both).

![Placement, seed 1](flow-pnr-a-first.png)

## Not checked

No bitstream was packed, because nextpnr stops on the failing clocks. nextpnr-ecp5 times setup
only, so hold was not analysed. The shell lock was not applied, and variant B and the golden
image were not routed in this round.
