# Closure runs of variant A with the flash controller

The flash controller of release 1.4 changes the shell netlist, so the release 1.3 lock no longer
applies. We ran `make pnr-closure` (variant A, seed 1, the seed the lock names, shell placed
freely in the floorplan with the new `flash` region) twice, to show that the shell with the
controller meets `sys_clk` and the flash budget. No lock was written from either run.

## d2b0694: the shell reset across the die

Every clock was met, but `sys_clk` fell to 126.42 MHz against 140.21 MHz for the release 1.3
closure run. The worst path was the shell's reset, which starts at the reset synchronizer and
reached the controller's synchronous reset logic in the lower left corner through 4.55 ns of
routing and three LUTs:

```
| sys_clk | sys_clk | 7.91 | u_shell.sys_board_rst_TRELLIS_FF_Q | u_shell.u_flash.word_ready_TRELLIS_FF_Q |
```

The controller now takes a registered copy of that reset for its logic (36cc972), so the long
route ends in one flop. The chip select and flash clock flops still take the shell's reset
itself, asynchronously, as the specification requires.

## 36cc972

| Clock (MHz) | Target | d2b0694 | 36cc972 |
|---|---|---|---|
| `sys_clk` | 125.00 | 126.42 | 132.14 |
| `sched_clk` | 90.00 | 102.02 | 105.74 |
| `egress_clk` | 125.00 | 134.72 | 170.47 |
| `rgmii0_rxc` | 125.00 | 140.19 | 163.37 |
| `rgmii1_rxc` | 125.00 | 142.03 | 145.12 |
| `credit_clk` | 62.50 | 118.46 | 119.47 |
| Hold violations | | 0 | 0 |
| LUTs | 52,900 | 38,676 | 38,688 |
| Block RAMs | | 146 | 146 |

The worst `sys_clk` path of 36cc972 is the shell register block's read multiplexer, which
the controller does not touch:

```
| sys_clk | sys_clk | 7.57 | u_shell.u_regs.request_addr_TRELLIS_FF_Q_6 | u_shell.u_regs.resp_rdata_TRELLIS_FF_Q_7 |
```

The controller's 1,646 cells landed within x 12 to 30, y 84 to 93 of its region, none
outside, and `USRMCLK` sits at x 0, y 95. The three register stages each way between the
register block and the controller spread from x 28 to 91 and y 19 to 89, as intended
(placement in flash-closure-a-seed1.png, shell blue).

`tools/io_budget.py` passed on the routed image of each run, every one of the 163 pins traced.
The flash figures of 36cc972, in ns:

| Pin | Register | Pad time | Setup margin | Hold margin |
|---|---|---|---|---|
| flash clock | fabric flop, `USRMCLK` | 1.746 to 5.418 (0.5 to 4.0 of it assumed) | | |
| `flash_cs_n` | OREG | 3.087 to 3.461 | 9.185 | 16.569 |
| `flash_mosi` | OREG | 3.087 to 3.461 | 11.185 | 10.569 |
| `flash_miso` | IREG | 0.821 to 0.870 after the pad | 8.395 | 11.309 |

d2b0694 gave the same pad times and margins within 0.14 ns. The SDRAM pins kept the release
1.3 figures to the picosecond.

Not run: other seeds, variant B and the golden image against a lock taken from this shell,
the crossing bounds and gray proofs on the routed image, and a flash file from these images.
