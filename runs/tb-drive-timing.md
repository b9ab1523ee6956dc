# Testbench drive timing, error lines and netlist scenarios

## The lost push

The buffer bench lost a dispatch under Verilator when the push of `tm_async_fifo` was a net
(*Dual-clock FIFO with a registered write room*). We rebuilt that case at f4634bc, with the
net form in a scratch copy of the FIFO, and `limits` failed as before:

```
153168015 ERROR no reply to a dispatch of flow 3
FAIL limits with 43 errors
```

A display in the scratch FIFO at each write edge showed the push net low while both of its
inputs were high, at the edge where the bench had raised `disp_valid`:

```
103150795 dbg valid 0 ready 1 push 0 bin 1 rst 0
103161905 dbg valid 1 ready 1 push 0 bin 1 rst 0
103173015 dbg valid 0 ready 1 push 0 bin 1 rst 0
```

`dispatch_flow` raises `disp_valid` with a nonblocking write right after
`@(posedge sched_clk)`, from a task of the initial block. Verilator 5.046 runs a nonblocking
write in an initial block, or in a task called from one, as a blocking write. Its
`INITIALDLY` warning says so, but the benches build with `-Wno-lint`, which hides it. The
generated code writes `disp_valid` directly when the task resumes on the edge, so the input
changes at the sampling edge and the result depends on Verilator's evaluation order. The
bench's own always block saw the valid and the ready both high at that edge and dropped the
valid, and the FIFO's flops read the push net, which had been evaluated before the task
resumed. With the expression written out in each place the flops read `disp_valid` itself,
so the FIFO and the bench agreed on the early edge and nothing was lost. So the fault lay in
the bench's drive style, not in the RTL or in Verilator's handling of nets.

The minimal case is `tests/unit/cdc/tb_edge_drive.sv`, a task that pushes into the FIFO four
times with an always block that drops the valid when it sees the push taken, as the buffer
bench does. With `DRIVE_AT_EDGE` the task writes at the edge:

| Drive | Verilator 5.046 | Icarus 13.0 |
|---|---|---|
| nonblocking write at the edge (`DRIVE_AT_EDGE`) | push raised at edge 12, taken at edge 12 | raised at edge 12, taken at edge 13 |
| blocking write 1 ps after the edge | raised at edge 12, taken at edge 13 | raised at edge 12, taken at edge 13 |

The small case loses no push even with the net form, so the loss itself needs the larger
schedule of the buffer bench. The case shows the split between the simulators, and
`test_edge_drive.py` keeps it.

## Fix

Every task of the unit benches now writes DUT inputs 1 ps after the edge with blocking
writes. The nonblocking writes in initial blocks were in the buffer bench (resets and
dispatches), the FIFO bench (resets, clears and the ready of the `full` case), the egress
bench (register accesses, the start and the clear acknowledge) and the statistics bench
(register accesses, resets and the event stand-in), and one more in the stand-in of the
self-test set (the overflow pulse of fault 13), found when that set first ran under the new
rule. The scheduler, ingress and core register benches had none. Every Verilator build of a bench, the top-level and netlist builds among
them, passes `-Werror-INITIALDLY`, and `test_edge_drive.py` sees the `DRIVE_AT_EDGE` form
fail that build:

```
%Error-INITIALDLY: tests/unit/cdc/tb_edge_drive.sv:39:14: Non-blocking assignment '<=' in initial/final block
```

The yosys LUT RAM model fills its memory with such writes at time 0, so the netlist build
switches the rule off for that file alone (`tb/netlist/netlist.vlt`).

One check had been written against the early edge. The buffer bench failed `sysreset` with
`ingress ready during sys reset` once `sys_rst` rose 1 ps after the edge, because the ready
flop resets at the next edge. The check now starts at the first edge that sees the reset,
which is also what Icarus gave before.

The top-level testbench had no such write. Its tasks wait on delays, the RGMII sources drive
a quarter period away from their own clock edges, the credit link changes its data on the
falling edge, and the SDRAM read data comes back behind the board delays.

## The net form and the shell lock

With the drive fixed, the buffer bench passes with the push in a net (scratch copy):

| Buffer bench at 404f171 | Push written out (committed) | Push in a net (scratch) |
|---|---|---|
| before the fix, `random`, `limits`, `reserve`, `pool` | pass | fail |
| after the fix, all 8 scenarios | pass | pass |
| after the fix, planted faults | 16 of 16 | 16 of 16 |

The net form was synthesized with its lines kept on the same line numbers (`make
synth-shell` in a scratch copy of f4634bc). The netlist is not the same:

```
tools/check_shell_identity.py --digest   committed 5fb60b01c5fd3fb8 (the lock's), net form a4b0817e3a386432
bad_low_LUT4_C -> bad_low_LUT4_D, C and D inputs swapped, ... (75,011 lines differ)
```

So `rtl/common/tm_async_fifo.sv` keeps the push written out. Its comment still gives the old
reason and can be corrected with the next change that is allowed to move the shell.

## Error lines and summaries

Under Icarus the receive timing model's `$error` prints as
`ERROR: sim/ecp5/IDDRX1F.v:71: IDDRX1F ...: setup violation` and the run goes on to `TB PASS`.
The runner took only `ERROR:` lines that named a `.sv` file. It now fails a run on any line
that starts with `ERROR`, `FATAL`, `%Error` or `%Fatal` or holds `Assertion failed`, and on a
log without exactly one `TB PASS` or `TB FAIL` line. A run that timed out or lost its summary
never counts as an expected failure. `tools/tests/test_tb_runner.py` plants a setup
violation in the real model, a model's `ERROR` line, a `$fatal` and a missing summary under
both simulators. All 12 tests pass, and with the old pattern put back 4 fail (the Icarus
violation and the `ERROR` line under both simulators).

Under Icarus on variant A at 28dba6c:

```
PASS rgmii_hold (531 s) ... rgmii0_hold_ns 0.303, rgmii1_hold_ns 0.303
PASS rgmii_setup (634 s) ... rgmii0_setup_ns 0.295, rgmii1_setup_ns 0.295
```

Both scenarios now give Icarus 1,500 s (`icarus_time_limit_s`). Variant B was not run under
Icarus.

## A sys_clk reset while the tables are cleared

`reset_while_clearing` reads `0x0104` with `clearing` set and resets `sys_clk` at once. The
testbench logs the core's `clearing` flag at each `sys_clk` reset, and the check requires it
set.

| Scenario at bbb2918 | Variant A | Variant B |
|---|---|---|
| `reset_while_clearing` | pass, 170 packets, `sys_reset_while_clearing True` | pass, 164 packets |
| `reset_before_start` | pass, 185 packets | pass, 153 packets |
| reset after the poll, check kept (scratch) | fail: "the sys_clk reset began after the core had cleared its tables" | not run |

The scratch run also failed on one frame: `1 admissible frames sent after the last reset never
left (first: frames_in.log line 493, id 10100008)`. It is `reset_before_start` with seed 78
in place of 77. We did not find the cause in this run, so it is open.

## Placement check on every seed

`make placement-check-seeds` compares seeds 1 to 4 of A, B and the golden image with the lock,
and the release's place-and-route part runs it. It was checked on twelve copies of the lock,
where it passes, and with one cell moved in golden seed 3, where it fails:

```
check_shell_placement: build/scratch/place/golden/seed3/shell.placement against flow/tm_shell.lock: 0 missing, 0 extra, 1 moved
```

No routed image was made here, so it has not run on real placements.

## Netlist scenarios

`run_netlist.py` now runs `smoke`, `overtake_credit_loss` and `reset_sys` on each netlist,
the three at once after one build, and the release runs variants A and B as two parts side
by side. The `overtake` check of `overtake_credit_loss` reads picks from the trace and is
left out.

The new scenarios were not run on a netlist here. `make sim-netlist NETLIST_JOBS=2` at 31d930e
synthesized both variants, and both passed the cell and model checks. The first build then
stopped on the yosys LUT RAM model's time-0 writes under the new rule:

```
%Error-INITIALDLY: /usr/local/share/yosys/ecp5/common_sim.vh:145:11: Non-blocking assignment '<=' in initial/final block
```

With `tb/netlist/netlist.vlt` Verilator took both netlists, but the C++ builds had compiled 12
of 131 files after 25 minutes on the shared machine, and we stopped them to run `make ci`.
So the wall time of the release's netlist parts is not measured either.

## Results

| Check | Result |
|---|---|
| `make ci` on 31d930e with the documents and the netlist build fix | pass in 674 s. CI set 30 of 30 on A, 34 of 34 on B, `make cdc-test` 100, tools 127, model 96, mutation 4 of 4, every unit bench with its planted faults |
| unit benches at 404f171 | all six pass, every planted fault caught |
| `test_edge_drive.py` | 5 pass |
| `test_tb_runner.py` | 12 pass, 4 fail with the old pattern |
| `rgmii_setup`, `rgmii_hold` under Icarus, variant A | pass in 634 s and 531 s |
| `reset_while_clearing`, A and B | pass |
| netlist scenarios | not run (builds stopped) |
| `placement-check-seeds` on routed images | not run |
| self-test set (`make sim-self`) with the new runner | 14 of 14 after the stand-in fix |
| four-state run `sim_x` under Icarus, variant A, with the new runner | pass (277 s). Variant B not run |

## In the release 1.2 run

The release run of c8f61aa (runs/release-1.2.md) ran the placement check on all twelve routed
images, each with its 16,009 shell cells on the lock's BELs, and `smoke`,
`overtake_credit_loss` and `reset_sys` on the synthesized netlists of both variants, 5 of 5
checks passing on each.
