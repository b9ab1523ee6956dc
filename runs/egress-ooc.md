# Egress channel pipeline, out-of-context timing

The channel pipeline (`tm_channel_pipe`) runs in `sched_clk` at 90 MHz, so we place and
route it alone against 120 MHz, about a third above its clock. The run is
`tests/unit/egress/ooc.sh` (yosys 0.69 `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11 with
`--85k --package CABGA554 --speed 8 --placer static --out-of-context --freq 120`).

## First run

The first run missed 120 MHz by a hair:

```
ERROR: Max frequency for clock 'clk': 119.96 MHz (FAIL at 120.00 MHz)
```

The critical path was not the pacer or credit arithmetic but a register read. A read of a
channel register takes the stage 0 read port for one cycle, and the path ran from the
request flop through the read address multiplexer, the LUT RAM, the subtraction that turns
dispatched and departed words into words in flight, and the field multiplexer into
`sreg_rdata` (2.2 ns logic, 6.2 ns routing).

## Fix

We register everything the stolen read returns and select the field one cycle later. The
acknowledge now comes three cycles after the request instead of two, well inside the
16 cycles the register bus allows. The unit tests were rerun and pass.

```
Info: Max frequency for clock 'clk': 145.71 MHz (PASS at 120.00 MHz)
```

The critical path is now the stage 0 read itself (read address multiplexer, LUT RAM, the
default-value select of the window margin), which leaves 1.5 ns of slack at 120 MHz.

| Run | Seed | Fmax (MHz) | LUT4 | of which RAM | FF | DP16KD |
|---|---|---|---|---|---|---|
| before | 1 | 119.96 | 2,291 | 840 | 991 | 0 |
| after | 1 | 145.71 | 2,291 | 840 | 1,003 | 0 |
| after | 2 | 140.23 | 2,291 | 840 | 1,003 | 0 |
| after | 3 | 152.67 | 2,291 | 840 | 1,003 | 0 |
| after | 4 | 139.55 | 2,291 | 840 | 1,003 | 0 |

The 2,291 LUT4 split into 1,095 logic, 356 carry and 840 LUTs of the 140 `TRELLIS_DPR16X4`
that hold the per-channel state, configuration, credit messages, pick results, departures
and the dispatch queue. That is about a quarter of the 9,600 LUTs the budget gives the
32 selectors and pacers.

## The rest of tm_egress

Placed and routed the same way against 125 MHz for all three clocks, the whole of
`tm_egress` (pipeline, flush, 32 framer FIFOs and the link multiplexer) takes 10,070 LUT4,
6,519 FF and 32 DP16KD. `sched_clk` reaches 137 MHz and `sys_clk` 166 MHz, but the
link multiplexer in `egress_clk` reaches only 119.0 MHz against its 125 MHz.

| Step in the link multiplexer | egress_clk Fmax (MHz) |
|---|---|
| first version | 37.8 |
| registered FIFO levels and a rotate and find-first channel choice | 76.0 |
| choice two cycles ahead, searched in groups of four | 90.2 |
| deficit of the served channel in one register | 90.4 |
| read word registered beside each block RAM | 102.4 |
| throttle flag registered, one CRC network per word length | 119.6 |
| head size computed in its own cycle, accepted packet refetched from its head | 110.8 |
| byte counts registered, fetch enables from a one-hot select | 119.0 |

The remaining path runs from the registered read word through the byte multiplexer into the
32-byte ring. It is still open and is listed as a known issue. The whole-module run is not
scripted yet, and hold time was not checked in either run.
