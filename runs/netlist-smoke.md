# Smoke test on the synthesized netlist, first runs

The smoke scenario (`tests/cases/tb/smoke.toml`) was run on the joined netlist of variant A
(`build/flow/a/joined.json` from `make synth-a`) with the same testbench, scoreboard and traffic
model as the RTL run. The command is

```
make sim-netlist          # or: python3 tb/netlist/run_netlist.py
```

Yosys writes the netlist out with `write_verilog -noattr`, and Verilator compiles it with the
yosys ECP5 cell models (`cells_sim.v`, and `simcells.v` for the tristate buffers), the primitive
models in `sim/ecp5/` and two models of our own in `tb/netlist/ecp5/`. Every cell type of the
netlist must have a model, or the run fails with the name of the cell.

| Cell | Count | Model |
|---|---|---|
| LUT4, TRELLIS_FF, TRELLIS_DPR16X4, CCU2C | 29,800, 22,361, 265, 2,509 | yosys `cells_sim.v` |
| DP16KD | 131 | `tb/netlist/ecp5/DP16KD.v` |
| MULT18X18D | 1 | `tb/netlist/ecp5/MULT18X18D.v` |
| EHXPLLL, ECLKSYNCB, CLKDIVF, IDDRX1F, ODDRX1F, ODDRX2F | 2, 1, 1, 10, 4, 7 | `sim/ecp5/` |
| `$_TBUF_` | 65 | yosys `simcells.v` |

## Getting it to build

Without models of our own (`--leave-out DP16KD MULT18X18D`) the cell check stops:

```
DP16KD                 130  none, cells_sim.v has only a blackbox
MULT18X18D               1  none
FAIL cell models: no simulation model for DP16KD MULT18X18D
```

Yosys 0.69 ships DP16KD only as a blackbox and has no MULT18X18D model, so we wrote both. They
cover the modes that synthesis uses here (widths 1, 4, 9, 18, 36 and 9 written with 18 read, no
output register, asynchronous output reset, read before write, an unregistered multiply) and stop
on any other setting. `tb/netlist/models_test.sv` checks them on every run, and it failed as it
should when the two 9-bit halves of an 18-bit row were swapped in a copy of the model.

Two more fixes were needed before Verilator took the netlist. `write_verilog` leaves the
tristate buffers as `$_TBUF_` instances when it starts from JSON, so `simcells.v` is compiled in
too. Synthesis sets `GSR` on every ODDRX1F, which `sim/ecp5/ODDRX1F.v` does not declare, so the
runner unsets that parameter in its simulation copy of the netlist. The RGMII receive resets lose
their names in synthesis, so the testbench probes for them are found by structure (the one flop
set by the hard reset synchronizer of the domain). The other four resets keep their names.

## Results

The scheduler trace port is removed by synthesis, because the core only sinks it. The netlist run
therefore rebuilds the arrival, reply, announce and clear records from the event handshake at the
core boundary and does not compare them with the tag model. Arrival to eligible is measured to
that boundary, which is about 110 ns earlier than the engine input (230 ns against 341 ns).

A first run on an uncommitted working tree failed like the RTL of that tree. The runs below are
from clean copies of commit 2321199.

| Source | RTL smoke | Netlist smoke |
|---|---|---|
| commit 2321199 | fail, 10 corrupted packets | fail, the same first 5 errors at the same times, then stalls |
| commit 2321199, capture clock moved to 5.5 ns (scratch copy) | pass, 10 packets | fail, 5 packets, then stalls |

At commit 2321199 both simulations report the same corruption at the same time, for example

```
ERROR: modulator: 228044997: channel 2: frame c3a53c5a has 56 wrong bytes
```

This is the SDRAM capture phase (`CLKOS2` 0.75 ns after `sys_clk`), which samples between read
beats. With the capture clock at 5.5 ns the RTL passes. The netlist still fails. Its first five
packets leave on channels 2, 0, 7, 3 and 1 bit for bit as in the RTL, and then no channel asks for
another pick. The channel status registers (in flight words and bytes sent) explain why.

| Channel | RTL at 681 us | Netlist at 681 us |
|---|---|---|
| 0 | `0c00071a` (0 words) | `0683012c` (643 words) |
| 1 | `0c0005ee` (0 words) | `05e805ee` (488 words) |
| 2 | `0c0006a2` (0 words) | `068b003c` (651 words) |
| 3 | `0400071a` (0 words) | `06d6012c` (726 words) |
| 7 | `0c000577` (0 words) | `06610577` (609 words) |

In the netlist every channel that sent one packet holds between 488 and 726 words in flight,
which is more than a framer FIFO has, so the framer space test stops it for good. In flight is
the difference of the words picked (`state_mem.words`) and the words departed (`gone_mem`) in
`tm_channel_pipe`, and both memories are LUT RAM, simulated with the yosys model. The RTL passes
with every initial value at zero too (`+verilator+rand+reset+0`), so a random start value is not
the cause.

A monitor bound into a debug build narrowed it down. The link multiplexer writes the departure
of channel 2 into the departure FIFO correctly (channel 2, 18 words, entry 0), but when the
scheduler side takes it, the departed count of channel 2 (`gone_mem`) goes from 382 to 773, an
increase of 391 instead of 18. The fault therefore sits between the read port of that FIFO's LUT
RAM and the read-modify-write of `gone_mem`, which synthesis joins into one path through the
CCU2C adder. It is not found yet. A race between the LUT RAM write clock and the FIFO read
pointer in the zero-delay netlist is one suspect, a synthesis fault in that path the other.

| Step | Time |
|---|---|
| `write_verilog` | 7 s |
| Verilator build | 421 to 426 s |
| smoke run (1.5 ms simulated, 11 to 12 us/s) | 126 to 138 s |
| whole check | about 9.5 min |

That is well over three minutes, so the check stays out of CI and runs at a release.

## Not checked

- The operation trace against the tag model, because the trace port is gone.
- Timing. The netlist is simulated with zero delays and is the synthesized one, not the routed one.
- The DP16KD layout of the narrow widths against the device. Only one width at a time is used
  for 1 and 4 bits, so a different bit order inside a row would not show.
- Variant B and every scenario other than smoke.

## Rerun at commit 59fd5b7

The channel pipeline and the link path were rebuilt for timing after the first runs. The
channel state is now swept from reset, which also zeroes the departed-word counts, and the
departures come from a new whole-packet handshake of each framer FIFO. The smoke test was run
again on a clean clone of 59fd5b7 with `make sim-netlist`:

```
built build/netlist/verilator/obj/tb_top in 683 s
note: the scheduler trace port is not in the netlist, so the operation trace is not compared with the tag model (check-ops skipped)
PASS smoke netlist (74 s) frames_lost_in_resets 0, frames_missing 0, sequence_faults 0, order_rf_worst_ns 0, latency_worst_ns 230, order_worst_ns 0, packets_out 10
3 passed, 0 failed
```

| Source | RTL smoke | Netlist smoke |
|---|---|---|
| 2321199 with the capture clock moved (scratch copy) | pass | fail, stalls after 5 packets |
| 59fd5b7 | pass | pass, 10 packets, cell models and model checks pass |

We did not find whether the earlier stall was a synthesis fault or a race of the zero-delay
netlist simulation, because the code behind it was replaced before the cause was found. The
netlist run still skips the trace comparison, and only the smoke scenario of variant A was run.

## Both variants at commit e2583c6

`run_netlist.py` now takes the variant and `make sim-netlist` runs both, each from its own
joined netlist (`build/flow/a/joined.json` from `make synth-a`, `build/flow/b/joined.json` from
`make synth-b`) in its own work folder (`build/netlist/a`, `build/netlist/b`). Variant B is built
with `TM_VARIANT_B`, so the testbench reads back the variant B geometry (`0102` reads
`04000410`, 16 channels, 4 groups, 1,024 flows per group) and its scoreboard and modulator model
use the variant's groups.

| Cell | Variant A | Variant B | Model |
|---|---|---|---|
| LUT4 | 27,106 | 27,757 | yosys `cells_sim.v` |
| TRELLIS_FF | 27,154 | 25,485 | yosys `cells_sim.v` |
| CCU2C | 3,197 | 3,086 | yosys `cells_sim.v` |
| TRELLIS_DPR16X4 | 304 | 270 | yosys `cells_sim.v` |
| DP16KD | 138 | 192 | `tb/netlist/ecp5/DP16KD.v` |
| MULT18X18D | 1 | 3 | `tb/netlist/ecp5/MULT18X18D.v` |
| EHXPLLL, ECLKSYNCB, CLKDIVF, IDDRX1F, ODDRX1F, ODDRX2F | 2, 1, 1, 10, 4, 7 | the same | `sim/ecp5/` |
| `$_TBUF_` | 65 | 65 | yosys `simcells.v` |

Every cell type of both netlists has a model. Variant B brought one mode that our DP16KD model
refused. The four statistics counters of variant B are 4,096 deep, and synthesis maps each to
eight single-port blocks at 4 bits on port A, leaving port B idle (clock, enables and data tied
low) at its default width of 18. The model stopped on any mix of a narrow width with 9 or 18,
so it would have ended the run at time zero. `models_test` with such a block against the old
model:

```
[0] %Fatal: DP16KD.v:60: Assertion failed in models_test.u_single: models_test.u_single: DP16KD model cannot mix width 4 with 18
```

The model now accepts the mix and stops instead when both ports of such a block are enabled,
because we do not know how the device orders narrow words inside an 18-bit row. With port B of
that block enabled in a copy of `models_test` it stops as it should:

```
[5000] %Fatal: DP16KD.v:74: Assertion failed in models_test.u_single: models_test.u_single: DP16KD model cannot use both ports at widths 4 and 18
```

The runner's generated probe file also lacked the two variant B trace macros that the testbench
has needed since its variant B scenarios. Verilator stops on an undefined macro, so the netlist
build of either variant would have failed. They are written now.

Both runs were made from the working tree of e2583c6 with the changes above, with
`python3 tb/netlist/run_netlist.py --variant A B --jobs 3` on a machine shared with other jobs:

```
PASS smoke netlist (75 s) link_lost 0, frames_lost_in_resets 0, frames_missing 0, sequence_faults 0, order_rf_worst_ns 0, delay_mark_worst_us 196, delay_tolerance_below_us 169.0, delay_marks_bounded 3, latency_worst_ns 242, order_worst_ns 0, packets_out 10
variant A: 3 passed, 0 failed in 15.7 min
PASS smoke netlist (92 s) link_lost 0, frames_lost_in_resets 0, frames_missing 0, sequence_faults 0, order_rf_worst_ns 0, delay_mark_worst_us 196, delay_tolerance_below_us 169.0, delay_marks_bounded 3, latency_worst_ns 242, order_worst_ns 0, packets_out 10
variant B: 3 passed, 0 failed in 15.7 min
```

| Variant | Cell models | Model checks | Smoke on the netlist | Verilator build | Smoke run | Whole check |
|---|---|---|---|---|---|---|
| A | pass | pass | pass, 10 packets | 831 s | 75 s | 15.7 min |
| B | pass | pass | pass, 10 packets | 815 s | 92 s | 15.7 min |

The figures of the two runs agree because the same traffic meets the same link, but the packets
do not take the same channels. Flow 300 lies in group 1 in variant A and leaves on channel 6,
and in group 0 in variant B, where it leaves on channels 0 to 3.

The smoke scenario sets no low-latency class and no profile, so it leaves variant B's class and
shaper logic idle. We therefore also ran `low_latency` and `shaper_rates` on the same variant B
netlist (`--variant B --no-build --scenario tests/cases/tb/<name>.toml`). The runner now applies
the low-latency and shaper checks of a variant B scenario, because both need only the pins. The
fair pair check and the profile write check read picks and profile writes from the trace, so
they are not run on a netlist.

| Scenario on the variant B netlist | Result | Run | Figures, netlist | Figures, RTL at e2583c6 |
|---|---|---|---|---|
| `low_latency` | pass, 121 packets | 359 s | low-latency worst 196.4 us (bound 577.8 us), fair flows up to 2,330.9 us | the same |
| `shaper_rates` | pass, 147 packets | 548 s | flow 40 at most 124.3 us late, 23.81 Mb/s sustained; flow 1050 at most 65.5 us late, 33.43 Mb/s peak, 15.07 Mb/s sustained | the same |

Every figure of both runs equals that of the RTL run of the same scenario in the coverage run at
e2583c6, which is what a correct synthesis of a deterministic testbench should give.

With `low` cleared on both low-latency flows in a scratch copy of `low_latency`, the netlist run
fails as it should:

```
FAIL low_latency netlist (343 s) ...
    flow 30 is checked as low-latency but is configured fair
    low-latency flow 30: arrival to departure 991.8 us, bound 363.9 us with 0 low-latency packets ahead
```

`make release-sim TB_JOBS=3 NETLIST_JOBS=3` was then run on a clean clone of 1d729de, which
synthesized both variants itself. Its netlist part passed again:

```
built build/netlist/a/verilator/obj/tb_top in 651 s
variant A: 3 passed, 0 failed in 12.4 min
built build/netlist/b/verilator/obj/tb_top in 730 s
variant B: 3 passed, 0 failed in 14.0 min
release-sim exit 0 after 3365 s
```

Still not checked: the operation trace against the tag model (the trace port is gone in both
netlists), timing, the order of narrow words in a DP16KD row against the device, and the
remaining scenarios on either netlist.

## Release RTL (12fde7c)

The first run at the release RTL failed on both variants with `flow 7 reached the tag engine
with iw 0`. That check of the top-level testbench reads the scheduler trace, which the netlist
does not have. The netlist runner stands in for the trace with the events at the core boundary,
and events carry no inverse weight, so the check cannot run there. The runner now leaves it out
(9a61ba7), and both variants pass: cell models, model checks and `smoke`, 10 packets each, 16.9
min (A) and 17.1 min (B) with their builds.
