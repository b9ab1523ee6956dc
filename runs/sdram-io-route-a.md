# SDRAM pins in the IOLOGIC: pack and first route of variant A

Release 1.0 drove SDRAM write data, the data enables and chip select from fabric flops, because
the IOLOGIC of a data pin took the separate read capture clock. SDRAM A's data flops sat up to
3.9 ns of routing from their pads, and its latest write data bit reached the pad 0.10 to 0.68 ns
before the chip's clock edge against the 1.5 ns that the part needs (doc/budgets.rst, SDRAM
interface timing).

We moved every register of an SDRAM pin into its IOLOGIC on `sys_clk` rising (936b3e7): an
`OREG` for commands, chip select, bank, address and write data, a `TSREG` per data pin for its
enable, and an `IREG` for read data, which a fabric flop retimes on the next edge. One IOLOGIC
has a single clock input, so the read capture moved from the capture clock (32.75 ns) to the
`sys_clk` edge at 32.00 ns and the capture clock was removed. `READ_DELAY` stays 7.

## Pack

`make pack-a` at 6d859de, then `tools/io_registers.py` on the packed netlist:

```
Pins by registers: IREG+OREG+TSREG 64, ODDR 2, OREG 34, constant 12
io_registers: PASS
```

With `syn_useioff` taken off the enable flops in a scratch copy, the same check reported 64
pins with `IREG+OREG` only and failed. A LUT between an enable flop and its pad stops nextpnr
itself: `ERROR: Failed to pack flipflop '...dq_float_pin_TRELLIS_FF_Q_7' with 'syn_useioff' set
into IOLOGIC.`

## Route

`make route-a BUILD=build/flow LOCK=` at 936b3e7, seed 1, free in the floorplan, because the
shell lock does not apply to a changed shell. Every clock met and no hold path failed:

| Clock | Target (MHz) | Fmax (MHz) |
|---|---|---|
| `sys_clk` | 125.00 | 144.82 |
| `sched_clk` | 90.00 | 109.05 |
| `egress_clk` | 125.00 | 156.91 |
| `rgmii0_rxc` | 125.00 | 149.93 |
| `rgmii1_rxc` | 125.00 | 169.23 |
| `credit_clk` | 62.50 | 120.77 |

It uses 36,785 LUTs, 27,743 flip-flops and 139 block RAMs. `tools/io_registers.py` passes on
the routed netlist as well.

## I/O budget

`make io-budget-a BUILD=build/flow` passed on this image (`158 of 158 pins traced in 11
interfaces`). Both chips give the same figures to the picosecond, because the I/O register
arcs do not depend on the pin. Setup and hold at the chip include 0.1 ns of board skew.

| Pins, both chips | Release 1.0 pad time (ns) | Now (ns) | Setup now (ns) | Hold now (ns) |
|---|---|---|---|---|
| commands, bank, address | 3.087 to 3.461 | 3.087 to 3.461 | 3.25 | 3.80 |
| `sdram_a_cs_n` | 2.896 to 3.540 | 3.087 to 3.461 | 3.25 | 3.80 |
| `sdram_b_cs_n` | 3.618 to 4.482 | 3.087 to 3.461 | 3.25 | 3.80 |
| `sdram_a_dq` write data | 3.027 to 6.525 | 3.087 to 3.461 | 3.25 | 3.80 |
| `sdram_b_dq` write data | 2.932 to 4.689 | 3.087 to 3.461 | 3.25 | 3.80 |
| data enables (`TSREG`) | fabric, up to 6.09 | 3.076 to 3.505 | 3.20 | 3.79 |

The release 1.0 column is r10 A. The forwarded clock reaches its pad 2.808 to 3.186 ns after
the PLL output as before. Read data reaches its `IREG` 0.821 to 0.870 ns after its pad less the
clock's arrival, the same as on the capture clock, so the read capture keeps 1.127 ns before
the edge and 2.371 ns after it. The worst margins beyond the part's 1.5 and 0.8 ns are 1.703 ns
of setup (enables) and 2.990 ns of hold.

The check was seen to fail with `--sdram-margin 1.2` on the same SDF, on the read capture of
all 64 data pins (`sdram_a_dq[0] in: setup margin 1.127, hold margin 2.371, 1.200 ns needed`).

## Not checked

This is one seed of variant A without the shell lock. Variant B, the golden image, the other
seeds and the release images against a new lock have not been routed with this change. The
part's and the board's figures are assumed as in the budget.
