# Dual-clock FIFO with a registered write room

## Cause

In the release images `sys_clk` missed on variant A seed 3 (123.03 MHz) and variant B seed 4
(124.55 MHz), both on the write side of the queue-delay crossing (`u_stats_delay.u_delays`,
see runs/flow-pnr-release.md). `tm_async_fifo` decided `wr_ready` in the cycle of the write.
The synchronized read pointer was gray-decoded, subtracted from the write pointer and compared
with the depth, and the result gated the LUT RAM write enable and both write pointers.

## Fix

`wr_ready` is now a flop, cleared with the same asynchronous side reset as the pointers. It is
loaded with the room of the next cycle, from this cycle's push and the read pointer synchronized
now:

```
wr_ready <= !wr_level[ADDR_BITS] && !(wr_valid && wr_ready && &wr_level[ADDR_BITS-1:0]);
```

The first term is `wr_level < DEPTH` and the second refuses the next cycle when this push takes
the last entry. The read pointer can only move on by the next cycle, so the room is understated
for at most one write cycle and never overstated. `wr_level` is unchanged. It is still the write
pointer less the synchronized read pointer, without a register, and its only user, the buffer
manager's event crossing, registers it at once (`ev_room_q`, at most 12 entries).

## A push lost in Verilator

The first version kept the push in a net (`wr_push = wr_valid && wr_ready`) and used it for the
write enable, the pointers and the ready flop. The buffer unit test then failed `random`,
`limits`, `reserve` and `pool` under Verilator, all on a dispatch that got no reply:

```
153168015 ERROR no reply to a dispatch of flow 3
```

A trace of the dispatch FIFO showed the push at 103.16 us with `wr_valid` and `wr_ready` both
high and `wr_bin` not moving, so the next dispatch overwrote it. The bench raises `disp_valid`
with a nonblocking write from a task that waits on `sched_clk`. We did not find out why Verilator
then gave the net a different value from the expression it stands for. With the expression
written out in each place, as it was before the change, the same scenario passes. Yosys maps the harness below to the same cells and
LUT contents with either version, so the timing figures of 854043d hold for b020199.

## Out-of-context timing

Both runs use yosys 0.69 `synth_ecp5 -nowidelut` and nextpnr-ecp5 0.11.1 with `--85k --package
CABGA554 --speed 8 --placer static --out-of-context`, `sys_clk` at 165 MHz and `sched_clk` at
120 MHz. `ooc_delay_fifo` is the 16 x 44 crossing FIFO alone behind a registered valid and word,
which is how `tm_stats_delay` writes it. Before is the RTL of 00d7649, after that of 854043d.

```
SEED=<n> tests/unit/stats/ooc.sh ooc_delay_fifo
SEED=<n> tests/unit/stats/ooc.sh
```

The worst `sys_clk` path of the FIFO alone, seed 1:

```
before  u_delays.rd_gray_meta (sync flop) -> gray decode -> subtract -> full -> u_delays.mem WRE
        2.03 ns logic, 3.79 ns routing, 5.82 ns
after   u_delays.rd_gray_meta (sync flop) -> gray decode -> subtract -> u_delays.wr_ready DI
        1.76 ns logic, 2.73 ns routing, 4.49 ns
```

| Top | Run | Seed 1 | Seed 2 | Seed 3 | LUT4 | CCU2C | FF |
|---|---|---|---|---|---|---|---|
| `ooc_delay_fifo` | before | 171.82 | 190.29 | 179.76 | 27 | 12 | 89 |
| `ooc_delay_fifo` | after | 222.62 | 238.04 | 225.38 | 27 | 12 | 90 |
| `tm_stats_delay` | before | 168.18 | 164.28 | 173.85 | 164 | 48 | 231 |
| `tm_stats_delay` | after | 182.62 | 176.40 | 177.40 | 164 | 48 | 232 |

Figures are `sys_clk` Fmax in MHz. Seed 2 of `tm_stats_delay` before misses the 165 MHz target.
In the whole unit the worst path is the unit's own per-channel delay holder on every seed, before
and after (`word_channel` through `expect_flow` to the write enable of `held`, 5.75 to 6.09 ns
before and 5.47 to 5.67 ns after), so its figures say little about the FIFO. The write enable of
`held` is the next candidate for the full image once the FIFO is off the list. Neither run
reproduces the routing of the full device, so only a new place and route of both variants shows
whether `sys_clk` now closes on all four seeds.

## Throughput

The bench `tests/unit/cdc/tb_async_fifo.sv` streams with the writer and the reader active in
every cycle. At equal clocks a depth of 4 shows the round trip, from a push to the write side
seeing that entry read: the writer gets 800 per mille before the change (five write cycles) and
666 per mille after it (six write cycles). Every user has at least 8 entries, which covers the
round trip, so a writer at one word per cycle keeps its full rate whenever the reader is at least
as fast.

| Clocks (write, read) | Depth | Before | After |
|---|---|---|---|
| equal | 4 | 800 | 666 |
| equal | 8 | 1000 | 1000 |
| equal | 16 | 1000 | 1000 |
| 62.5 MHz, 90 MHz | 8 and 16 | 1000 | 1000 |
| 90 MHz, 125 MHz | 8 and 16 | 1000 | 1000 |
| 125 MHz, 90 MHz | 8 and 16 | 719 | 720 |

Figures are pushes per thousand write cycles over 5,000 cycles. The last row is bound by the
reader.

The users run far below one word per cycle, so the later room costs none of them anything:

| Crossing | Depth | Write clock | Rate at most | Uses `wr_ready` |
|---|---|---|---|---|
| credit (`tm_credit_rx`) | 8 | `credit_clk` | one message per 0.6 us | no |
| dispatch (`tm_buffer`) | 16 | `sched_clk` | 4.0 M/s, six cycles apart | through the dispatch slice |
| event (`tm_buffer`) | 16 | `sys_clk` | below 11 M/s | as `ev_room_q` with `wr_level` |
| queue delay (`tm_stats_delay`) | 16 | `sys_clk` | one per packet, 4.0 M/s | no |
| departures (`tm_egress`) | 16 | `egress_clk` | one per packet, 4.0 M/s | no |

The event writer pushes without looking at `wr_ready` in the push cycle. It decides from
`ev_room_q`, which it samples at least two cycles before the push, so the read pointer behind
the registered ready is never older than the one behind its sample. A push is then refused only
when more than the four spare entries were pushed since the sample, the same condition as
before. No FIFO was resized.

## Tests

`make cdc-test` runs the new bench under Icarus at depths 8 and 16 and four clock pairs:

- `full`: the reader stopped until the FIFO is exactly full, one entry freed, the writer pushing
  in the first cycle `wr_ready` allows. It checks exactly `DEPTH + 1` pushes, no push into a full
  FIFO, and every entry read back in order. The push comes 4 write cycles after the freeing
  read (3 before the change).
- `reset`: a reset of the write side alone or of the read side alone in mid-traffic, twice.
  No push is taken while the write side is in reset, both sides are empty after it, and the push
  in the first cycle `wr_ready` allows is read back.
- `stream` and `random` as above, the latter with resets and clears of both sides.

Two planted faults are caught. Room decided from the level without this cycle's push (the
ready expression reduced to `!wr_level[ADDR_BITS]`) fails `full`:

```
FAIL at 156001 ps: wr_ready with wr_level at the depth
FAIL at 156001 ps: overflow, push 8 into a full FIFO
```

The ready flop cleared on the next edge instead of with the reset fails `reset` on either side:

```
FAIL at 852001 ps: wr_ready while a side is in reset
FAIL at 852001 ps: push taken while the write side is in reset
```

## Gray proofs

On the netlist of 854043d the gray proof of variant A proved 79 of 80 buses. The read pointer
of the port 0 receive FIFO (`tm_ingress_fifo`, not changed here) was not proved at depth 1 or 2:

```
ERROR    sys_clk->rgmii0_rx_clk u_shell.u_port0.u_fifo.rd_gray_meta (... depth 2, enables cut,
         30 flops, 20 cells, 2 cut inputs, 1 resets: SBY [gray] DONE (ERROR, rc=16); ...)
gray_proof: 79 of 80 buses proved
```

The same bus proves at 00d7649 at depth 2 with one cut input. The new shell netlist maps that
FIFO's read side differently, so that a flop of its read pointer falls just outside the depth 2
cone and becomes a free input of its carry chain, and abc pdr and the trace replay of SBY then
disagree. Kept three register stages behind the bus, the cone has one cut input again and the
bus is proved. `gray_proof.py` now tries depths 1, 2 and 3. On b020199 both receive FIFOs need
depth 3 and all 80 buses are proved in 2 min 42 s with `--jobs 3` (the `cdc-gray-a` target
runs 8 jobs). The binary counter case of `make cdc-test` is still refuted.

## Not run

The new place and route of both variants on four seeds, which decides whether `sys_clk` now
closes on variant A seed 3 and variant B seed 4, was not run here. Neither were the gray proof of
variant B, the buffer unit test's interface check, nor `make ci` as a whole.

## Results

The RTL is that of b020199 unless a row says otherwise.

| Check | Result |
|---|---|
| `make cdc-test` | 95 passed in 57 s, 51 of them the FIFO bench, with the gray proof at depths 1 to 3 |
| `tests/unit/stats/run.sh` | pass in both variants, 5 of 5 planted faults caught, the bench builds under Icarus |
| `tests/unit/buffer/run.sh` | all 8 scenarios pass, 15 of 15 planted faults caught, rates as before (1.999 and 2.023 Gb/s on the wire) |
| `tests/unit/egress/run.sh` | pass, every planted fault caught, every bench builds under Icarus |
| `tb/run_tests.py --set ci`, variant A | 24 passed, 0 failed, 5 min 40 s with `--jobs 3` |
| `tb/run_tests.py --set ci --variant B` | 28 passed, 0 failed, 5 min 15 s with `--jobs 3` |
| `make cdc-a` | pass, only the source labels of eight LUT RAM read rows in *Clock crossings as synthesized* changed |
| gray proof of variant A | 80 of 80 buses proved with depths 1 to 3 |
| `make lint` | clean |

The regenerated crossing list names the source flop of eight LUT RAM read rows by the line of
the read pointer in `tm_async_fifo.sv`, which moved from 99 to 111. Nothing else in it changed.
