# RGMII receive input delay, pack, route and I/O budget of variant A

The receive data of both RGMII ports reached the `IDDRX1F` 0.15 to 0.25 ns ahead of `rxc` as
nextpnr sees it, and nextpnr charges nothing for the global clock tree between the buffer and
the IOLOGIC. The hold margin was therefore 0.653 ns less that tree delay, which no tool gives
and which the vendor's own input delay presets put near 1 ns. We put a `DELAYG` with
`DEL_VALUE` 46 (1.150 ns at an assumed 25 ps a tap) in front of every receive `IDDRX1F`, which
centres the capture over a tree delay of 0.5 to 1.5 ns. The derivation is in the budgets
document, section *RGMII timing*.

## Runs

All runs use the RTL of b8c3024. The route started from the working tree just before that
commit, so its `commit` file reads `00d7649-modified`.

```
make pack-a BUILD=build/flow
make route-a BUILD=build/flow LOCK=
make io-budget-a BUILD=build/flow
```

The pack places each delay in the IOLOGIC of its pin on the right edge:

```
Info: IOLOGIC component u_shell.u_port0.u_rx.g_iddr[0].u_delay connected to PIO Bel X126/Y11/PIOC
Info: IOLOGIC component u_shell.u_port1.u_rx.g_iddr[4].u_delay connected to PIO Bel X126/Y17/PIOD
```

The routed image (seed 1, shell free in the floorplan) holds the value in all ten receive
IOLOGICs, in mode `IDDRX1_ODDRX1`, and the bitstream configuration carries it in their tiles:

```
MIB_R13C126:PICR2 IOLOGICC.DELAY.DEL_VALUE 0101110
MIB_R17C126:PICR0_DQS2 IOLOGICB.DELAY.DEL_VALUE 0101110
```

Every clock met its target after routing, and `make pnr-a BUILD=build/flow LOCK=` reports
`Hold violations: 0`:

```
Info: Max frequency for clock '$glbnet$rgmii1_rxc$TRELLIS_IO_IN': 148.04 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock '$glbnet$rgmii0_rxc$TRELLIS_IO_IN': 155.62 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                  '$glbnet$sys_clk': 138.31 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                '$glbnet$sched_clk': 108.89 MHz (PASS at 90.00 MHz)
```

The I/O budget traced all 158 pins and passed. Its receive rows, with the delay in the data
path:

```
| rgmii0_rx_ctl | B26 | LVCMOS25 | in | IDDRX1F | rgmii0_rxc | 1.076 to 1.126 | 2.026 to 2.076 | 0.900 to 1.000 | 0.305, 0.197 |
| RGMII1 receive | 46 | 30 | 0.50 | 0.065 | rgmii1_rx_ctl | 1.533 | rgmii1_rx_ctl |
| RGMII1 receive | 46 | 20 | 1.50 | 1.525 | rgmii1_rx_ctl | 0.073 | rgmii1_rx_ctl |
```

To see the check fail, we set `DELAY.DEL_VALUE` to 0 in the ten IOLOGICs of a scratch copy of
the routed image and ran the budget on it. It failed on both ports:

```
io_budget: RGMII0 receive: with a clock tree delay of 1.50 ns and 20 ps a tap the setup margin is 2.445 ns and the hold margin -0.847 ns
io_budget: FAIL
```

| Receive margins in ns, both ports | Before (no delay) | After (46 taps) |
|---|---|---|
| setup at a tree of 0.5 ns, 25 ps tap | 1.445 | 0.295 |
| hold at a tree of 1.5 ns, 25 ps tap | -0.847 | 0.303 |
| least setup over the tap range, 20 to 30 ps | 1.445 | 0.065 |
| least hold over the tap range, 20 to 30 ps | -0.847 | 0.073 |

The out-of-context ingress run (`tests/unit/ingress/ooc.sh 165 1`) first stopped in
elaboration, because it read the library cells with `read_verilog -lib`, which drops the
`DELAYG` parameters. It now reads them through `read_slang` like the flow and closes at
197.6 MHz on `rx_clk` and 175.5 MHz on `sys_clk`, against 189.3 and 175.9 MHz on seed 1
before.

## Not checked

The tree delay and the tap size are assumptions, and no run here measures either. The route
was of variant A only, free in the floorplan, on one seed. Variant B, the golden image and the
run against a new shell lock are left to the next closure run, whose I/O budget will apply the
same check. No simulation covers the delay, because the `DELAYG` model has none.
