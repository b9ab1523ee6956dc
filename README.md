# marostica-tm

A CMTS downstream traffic manager on one ECP5-85 (LFE5U-85F, speed grade 8, CABGA554). Two
RGMII ports bring Ethernet traffic in, every frame is classified into a service flow and
buffered in two 32-bit SDR SDRAM chips, and packets leave over an LVDS link to the modulator
on up to 32 downstream channels. The modulator returns per-channel credits on a second LVDS
link. A fair scheduler keeps start and finish tags per bonding group under one group clock,
so a flow bonded over four channels gets one share of its group and not four.

Both variants are built from one SystemVerilog source and share a shell (clocking, Ethernet
ports, SDRAM controllers, buffer manager, LVDS links and SPI register port) whose netlist is
the same file for every image.

| Variant | Channels | Groups | Flows per group | State |
|---|---|---|---|---|
| A | 32 | 8 of 4 channels | 256 | built at full size with the queue-delay statistic, passes CI, routed; `sys_clk` not met at the final commit |
| B | 16 | 4 of 4 channels | 1,024 | built with the low-latency class, the shaper and the queue-delay statistic; matches the model in the unit testbench; routed, `sys_clk` not met |

The design is described in doc/ (start with doc/specification.rst). The models are in model/,
the testbench in tb/, unit tests in tests/unit/, the build flow in the Makefile and flow/, and
run records in runs/.

## Test command

```
make ci
```

`bash .ci/run` installs what the checks need (Debian packages and pytest in a virtual
environment) and calls it. It runs the pin plan and constraint checks, lint of both variants and
the golden image, the flow tool tests, the clocking testbench, the model tests, the 22 scenarios
of the top-level testbench on variant A, the unit tests of ingress, buffer, egress, scheduler
(both variants) and statistics with their planted faults, the crossing tests and the crossing
check of the joined netlist, which must match the committed doc/clock_crossings.rst, the planted
faults of tests/mutation/faults.csv, and the synthesis of variant A with its pack for the device
and the shell identity self-test. A fresh clone took 9 min 13 s on a machine shared with
place-and-route runs (commit e1ff6b0).

Outside CI:

| Command | What it does |
|---|---|
| `make full` | every result from committed files: lint, shell identity, crossing checks, closure run and shell lock, place and route of variant A, variant B and the golden image, three more seeds, placement check |
| `make pnr-a`, `make pnr-b` | place and route of one variant at full size, with reports, hold count and a placement picture |
| `make model` | the three Murphi protocol models and their planted faults (needs Debian's `rumur`) |
| `make sim-long`, `make sim-x`, `make sim-cov`, `make sim-netlist` | long scenarios, the four-state run under Icarus, line coverage, the smoke test on the synthesized netlist |
| `python3 tb/run_tests.py --variant B` | the top-level scenarios on variant B |
| `make static-placer-case` | the small design that shows which bound cells the static placer accepts |
| `python3 -m model long --variant A` | long fairness runs of the tag model |

## Status

Figures name the run or commit that made them.

Met:

- The top-level testbench passes its 22 CI scenarios on variant A at full size, run by CI from
  a clean clone. Worst arrival to eligible 486 ns against 2 us and worst out-of-sequence time at
  the RF 486 us against 1 ms (9badac9). The scenarios include every domain reset alone, an
  access in the first cycle after each reset, credit-clock loss and return, modulator restart,
  packets lost on the egress link, clock drift and a board oscillator 20 ppm slow.
- Line coverage of the RTL by the CI set is 95.0 % (2,774 of 2,921 lines), and the four-state
  run under Icarus shows no unknown control output after reset (both at 9badac9). The smoke
  test passes on the synthesized netlist of variant A (59fd5b7, runs/netlist-smoke.md).
- The unit tests of five blocks pass in CI with every planted fault caught, including admission
  exactly at the queue limit and the reserve, and the scheduler traces of both variants match the
  tag model bit for bit, variant B with the low-latency class and the shaper.
- The three protocol models pass and catch each of their nine planted faults (runs/murphi-models.md).
- In the long model runs of both variants the same-set fairness bound holds (worst 0.500 of the
  bound) and the check across channel sets passes at 1.000 packet with the realign rule that
  the RTL implements (runs/model-fairness.md, 889dbe0).
- Variant B met every clock with no hold violation in two full-size runs before its new
  functions were added (479265e and 7158092), and variant A met every clock on seed 2 at 479265e
  (runs/flow-pnr-round3.md). Variant A uses 37,619 LUTs of the 52,900 cap, 138 block RAMs and
  one multiplier (9badac9); variant B synthesizes to 192 of 208 block RAMs with its new functions.
- The shell netlist is identical in variant A, variant B and the golden image. Against a shell
  record, variant A, variant B and the golden image are placed by the static placer with every
  shell cell on its recorded BEL (runs/flow-shell-lock.md).
- Every clock crossing is listed and synchronized (doc/clock_crossings.rst, generated and checked
  in CI), and the routed crossing delays were bounded on an early routed image (runs/cdc-first.md).

Open (see the known issues):

- No image of the final commit meets every clock. Variant A misses `sys_clk` on all four seeds
  (107 to 118 MHz against 125 at 9badac9, 113.38 MHz on seed 1 at 23cd288), and so does
  variant B (106.94 MHz at 23cd288, with its new functions, which fit in 37,452 LUTs and 192 of
  208 block RAMs and meet `sched_clk` at 98.85 MHz; runs/flow-pnr-round4.md).
- No shell lock is committed, because the closure run must meet every clock first, so the
  identical shell placement of the two variants is shown only against an unclosed record.
- No top-level scenario uses variant B's low-latency class or shaper.

## Known issues

| Item | Reason |
|---|---|
| `sys_clk` misses 125 MHz in variant A on every seed of the final commit (107.17 to 117.50 MHz at 9badac9; best 126.69 MHz, met, on seed 2 at 479265e) | each seed ends on a different path between shell units with 5 to 7.5 ns of routing; three rounds cut the reported paths (ingress output stages, register requests, buffer step and verdict, framer selects, slices at the buffer's edges) without moving the spread. The next steps are a buffer port that decides acceptance a cycle ahead and placement regions for the shell units (runs/flow-pnr-round4.md) |
| `sys_clk` in variant B fell to 115.14 MHz at 9badac9 and 106.94 MHz at 23cd288 (126.28 at 7158092) | an SDRAM controller output flop whose LUT is shared with a far consumer, then the buffer's registered idle flag, whose next step takes the queue count compares; same cause as above |
| `sched_clk` margin is thin: 87.31 to 108.21 MHz over the four seeds of A at 9badac9, one miss | issue-stage paths of the tag engine (`sweep_active` to `p1_op`); out of context the scheduler reaches 90.6 to 105.7 MHz in A after the realign rule (runs/sched-ooc.md) |
| Variant B scheduler out of context below the 120 MHz goal (105.67 and 109.34 MHz with the new functions, before the realign rule was merged with them) | worst paths in the issue control and a sorter root; the merged unit was not timed alone, and in the full chip it reaches 98.85 MHz on the shaper's calendar walk |
| Locked builds of variant B missed `sched_clk` (75.97 and 80.65 MHz against an earlier record) | the statistics read-modify-write, registered since (fcb9473); not run again |
| Hold is checked only by nextpnr's own analysis (0 violations in every routed image of rounds 3 and 4) | no separate fast-corner analysis exists in this flow |
| The top-level CI set fails 8 of 22 scenarios on variant B (`python3 tb/run_tests.py --variant B`, outside CI); `smoke` passes | four scenarios enable only channels that their flows' groups do not use in variant B; `reset_sched` loses the configuration writes in the longer sweep of variant B and schedules flow 1 with an inverse weight of 0; `latency_load`, `link_loss` and `modulator_restart` fail for causes not yet found (doc/verification.rst, Top-level tests) |
| Variant B low-latency class and shaper are not exercised by the top-level testbench | its scenario generator writes no class or profile, so they are covered by the `tm_sched` unit testbench and the model only |
| A shaped flow held long below its share can fall more than half the tag range behind its set clock, where the signed compare turns round | a release keeps the tag, and the lag limit D bounds set clocks only; starting a released flow at its set clock when its tag lies behind would remove it (doc/scheduler.rst, Shaper) |
| The check across channel sets passes at exactly 1.000 packet, with no margin; long runs used one seed | the bound of start-time fair queueing itself |
| The Murphi tag pipeline model predates the realign rule's wide-clock forwarding and lift | not updated yet; the rule is covered by the unit testbench's per-cycle clock check and the model comparison |
| Two ports starting frames of one flow within a few cycles are not tested for admission | the order between them is free (doc/interface.rst) |
| Framer FIFO overflow is checked only indirectly | the testbench does not read the overflow flag |
| SDRAM and board timing figures are assumed | no board data |
