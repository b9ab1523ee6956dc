# Ingress port, out-of-context timing

One `tm_ingress_port` (port 0) was synthesized and placed alone against 165 MHz on both of its
clocks, which leaves about 30 % over the 125 MHz at which `rx_clk` and `sys_clk` run. The five
IDDRX1F inputs are given their pads on the port 0 pins of the pin file, because nextpnr places DDR
input cells only behind a constrained pad. Both clocks stay plain ports, so they are taken as
global clocks as they are in the full design. The command was

```
tests/unit/ingress/ooc.sh 165 <seed>
```

which runs `synth_ecp5 -nowidelut` and `nextpnr-ecp5 --85k --package CABGA554 --speed 8
--placer static --out-of-context --freq 165`. Crossings between the two clocks are reported by
nextpnr but are not constrained, because both go through gray pointers and reset synchronizers.

## First run and fix

The first version reached 78 MHz on `sys_clk` and 95 MHz on `rx_clk`.

```
Info: Max frequency for clock    'sys_clk': 77.88 MHz (FAIL at 165.00 MHz)
Info: Max frequency for clock 'rx_clk_pad': 94.96 MHz (FAIL at 165.00 MHz)
```

On `sys_clk` the FIFO's block RAM output (4.26 ns clock to output) fed the frame classifier and
the counter adders in the same cycle. We put a register slice behind the FIFO, registered the
frame-close event before the counters, converted the gray pointers in a stage of their own, and
registered the flow table address and write port. The table then still lost about 1 ns to the
output mux and collision logic that yosys builds for a 4096 x 16 single-clock RAM, so it is now
four 4096 x 4 slices of the dual-clock RAM on one clock.

On `rx_clk` the FIFO room checks were carry chains in front of the write mux. The FIFO level is
now registered, and the room flags are registered one cycle ahead with each threshold lowered by
the writes that the level cannot see yet, so one entry stays free for the END of a frame whose
data was taken. The first run also routed the receive clock through a pad buffer off the global
network and showed five hold violations. Those went away with the clock as a plain port.

## Result

| | First run | Final, seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `sys_clk` Fmax (MHz) | 77.9 | 175.9 | 176.2 | 176.0 | 167.4 |
| `rx_clk` Fmax (MHz) | 95.0 | 189.3 | 202.0 | 192.9 | 185.3 |
| hold violations | 5 | 0 | 0 | 0 | 0 |

| Resource | Count |
|---|---|
| LUT4 (after routing, TRELLIS_COMB) | 1,407 |
| flip-flops | 986 |
| DP16KD | 5 (one FIFO, four flow table) |
| IOLOGIC | 5 |

Two ports therefore take about 2,800 LUTs and 10 block RAMs of the 6,000 and 12 that the unit
estimate allows. The worst path on `sys_clk` now runs from a flow table RAM output through one LUT into the
register that holds the looked-up entry (5.68 ns, of which 4.26 ns is the RAM's clock to output).
Seed 4 is the weakest at 167 MHz, so little margin is left on that path beyond the 30 %.

## Output stage and FIFO fetch

In the routed variant A chip, `sys_clk` reached 117.7 MHz against 125 MHz, and the worst paths
were in ingress although the port alone closes at 165 MHz. Placed among the other units, the
port's stages are spread out, so every LUT level that follows a long net counts. Two kinds of
path were reported by the chip runs.

```
u_shell.u_port0.u_entry.out_data -> u_port0.u_fifo.fetch (5 LUTs) -> u_entry.out_data   9.93 ns, 8.64 ns routing
u_shell.u_buffer in1_ready -> u_shell.u_port1.u_out.skid_valid (4 LUTs) -> skid_data.CE  9.07 ns
```

In the first, the kind of the held FIFO word decided the sequencer's ready, which went through
the slice's pop and data mux back into the same register, with the FIFO's 10-bit pointer compare
beside it. In the second, the buffer manager's ready arrived after two LUT levels of its own and
then met the sequencer's valid in the select of the output slice's data mux.

Both slices are now written out in the port with the same structure. The ready toward the
stage in front is a flop (`running` and the spare flag), the data input of the output register
is a mux selected only by the spare flag, and the ready from behind drives only the clock enable
of that register and the two valid flags. The FIFO no longer compares pointers in front of its
read enable. Two flags are registered each cycle from the synchronized write pointer, one against
the current read pointer and one against the next, and the fetch takes one of them by whether the
previous cycle fetched. Both are compared in gray code, so the write pointer is no longer
converted to binary on the read side. The flow table memory is now declared in the port with
`no_rw_check`, which removes the read-during-write bypass that yosys added because both sides of
the dual-clock RAM are on `sys_clk`. The stages behave cycle for cycle like the slices they
replace, so no latency is added (the unit test still shows a worst END latency of 176.3 ns).

| `tests/unit/ingress/ooc.sh 165 <seed>` | Before, seed 1 | Seed 2 | Seed 3 | After, seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|
| `sys_clk` Fmax (MHz) | 175.9 | 176.2 | 176.0 | 173.7 | 168.5 | 169.8 |
| `rx_clk` Fmax (MHz) | 189.3 | 202.0 | 192.9 | 198.3 | 198.9 | 219.6 |
| LUT4 (TRELLIS_COMB) | 1,407 | | | 1,341 | | |
| flip-flops | 986 | | | 944 | | |

The port alone does not gain on `sys_clk`, because its worst path before and after is a block
RAM output (4.26 ns clock to output) through at most one LUT into a flop, and the seeds only move
it around by placement.

```
Info:   clk-to-q  4.26  4.26 Source u_port.u_fifo.u_ram.mem.0.0.DOB11
Info:      logic  0.18  5.22 Source u_port.entry_spare_valid_LUT4_D_Z_LUT4_Z_9.F
Info:      setup  0.00  5.76 Source u_port.entry_TRELLIS_FF_Q_22.M
```

Raising it further would need the block RAM output register, which yosys does not infer for
the DP16KD, and one more cycle in the FIFO. The full chip was not routed again with this change,
so its effect on the 117.7 MHz figure is still to be measured. The crossing list generated from
the netlist still names the old `u_out.skid_*` registers and must be regenerated.

Not covered here are the register port, the MDIO master and the idle transmit side, which are
timed only as part of the shell. The SPI pin timing (MISO moves three to four `sys_clk` cycles
after the SCK rising edge at the pin, which leaves about 50 ns of setup at 12.5 MHz) was not
checked against a board budget.
