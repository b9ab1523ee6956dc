# marostica-tm

A CMTS downstream traffic manager on one ECP5-85 (LFE5U-85F, speed grade 8, CABGA554). Two
RGMII ports bring Ethernet traffic in, every frame is classified into a service flow and
buffered in two 32-bit SDR SDRAM chips, and packets leave over an LVDS link to the modulator
on up to 32 downstream channels. The modulator returns per-channel credits on a second LVDS
link. A fair scheduler keeps start and finish tags per bonding group under one group clock,
so a flow bonded over four channels gets one share of its group and not four.

Both variants are built from one SystemVerilog source and share a shell (clocking, Ethernet
ports, SDRAM controllers, buffer manager, LVDS links and SPI register port) whose netlist is
the same file for every image and whose placement is locked.

| Variant | Channels | Groups | Flows per group | State at release 1.0 |
|---|---|---|---|---|
| A | 32 | 8 of 4 channels | 256 | closed: every clock met with no hold violation on the committed seed and two of three others, against the lock; 36,848 LUTs of the 52,900 cap, 139 block RAMs |
| B | 16 | 4 of 4 channels | 1,024 | closed: every clock met with no hold violation on the committed seed and two of three others, against the lock; 37,938 LUTs, 193 of 208 block RAMs; low-latency class, shaper and queue-delay statistic |
| golden | - | - | - | the shell alone with a tie-off core; every clock met on all four seeds against the lock |

The design is described in doc/ (start with doc/specification.rst). The hand-off documents are
the pin and bank plan (doc/pinplan.csv, Pins and banks in doc/budgets.rst), the clock and reset
plan (Clocks and Resets in doc/specification.rst), the floorplan (doc/floorplan.rst) and the
behaviour at the ports and registers (doc/interface.rst, doc/registers.rst). The models are in
model/, the testbench in tb/, unit tests in tests/unit/, the build flow in the Makefile and
flow/, and run records in runs/.

## Release 1.0

Release 1.0 is the commit that adds this section. Its RTL is that of 12fde7c, which differs
from 4cb332b only by simulation-only initial values of the RAMs, so the synthesized netlists of
both are byte for byte the same, and the release images built at 87924e4 (RTL of 4cb332b) are
those of the release. The commits between 12fde7c and the release change only documents, run
records and the testbench.

The shell lock (flow/tm_shell.lock) comes from the closure run of variant A at 43f369a, seed 1,
placed freely inside the floorplan, which met every clock with no hold violation (`sys_clk`
139.66, `sched_clk` 111.10 MHz; runs/flow-pnr-round5.md). The shell netlist digest at the
release is still the lock's (c6f46ac9a3ce5393), so the core changes made after the lock (the
corrected realign rule and the statistics reason counters) needed no shell change. The
queue-delay statistic was added to the core before the lock, also without a shell change
(runs/queue-delay.md).

| Target | Figure | Run |
|---|---|---|
| Every clock met, hold too, on the committed seed and one of three others, all four reported, no allow-fail option | variant A: seeds 1, 2 and 4 meet every clock (`sys_clk` 128.22, 132.01, 132.24; `sched_clk` 99.27, 101.50, 100.85 MHz), seed 3 misses `sys_clk` at 123.03 MHz. Variant B: seeds 1, 2 and 3 (`sys_clk` 138.60, 134.44, 147.54; `sched_clk` 106.84, 105.88, 102.74 MHz), seed 4 misses `sys_clk` at 124.55 MHz. Golden image: all four. No hold violation in any image | runs/flow-pnr-release.md (A and B built at 87924e4, RTL of 4cb332b) |
| Up to 52,900 LUTs | A 36,848, B 37,938 | same |
| Shared shell placed identically | every one of the 16,137 shell cells of A, B and the golden image on the lock's BEL, and the shell netlist digest of each equal to the lock's | same |
| The RTL matches the bit-exact tag model on short traces of both variants | every pick of every top-level scenario (24 on A, 28 on B) and of the scheduler unit traces matches the model | doc/verification.rst, 4cb332b |
| Two backlogged flows of one group within one maximum-size packet per channel of normalized service | long model runs on three seeds of both variants: same-set spread 0.500 of the bound, equal flows of different sets 0.500, the check across sets at exactly 1.000 packet | runs/model-fairness.md |
| Eligible within 2 us of the last byte at the pin | worst 503 ns in the CI sets (4cb332b), 635 ns in the rate runs (12fde7c) | doc/verification.rst, runs/sim-rates.md |
| At most 1 ms out of sequence for a bonded flow | worst 521 us at the RF in the CI sets | doc/verification.rst (4cb332b) |
| `sched_clk` absorbs 3.0 Mpps of arrivals and as many departures | 2.978 M arrival events per second with 4.0 M departures per second, every pick matching the model (5dc63a2); all seven rate runs pass again at 12fde7c | runs/sim-rates.md |
| SDRAM 2.0 Gb/s of writes and 1.92 Gb/s of reads | 2.001 Gb/s written and 1.920 Gb/s read at full egress | runs/sim-rates.md (5dc63a2) |
| Lost credit clock: tags freeze, buffering and admission go on, no burst on return | `overtake_credit_loss`, `reset_credit`, `resume_lineup` and `slow_oscillator` pass on both variants | doc/verification.rst (4cb332b) |
| Every port has its pin and I/O standard | 158 pins, checked by `make pins` and `make constraints` in CI | doc/pinplan.csv |
| Every clock crossing listed, synchronized and bounded in the routed delays | listed and checked in CI (doc/clock_crossings.rst); every crossing within its bound in the routed release images (variant A 160 groups, variant B 128), and the gray coding proved on all 80 and 48 gray buses | runs/flow-release-crossings.md (87924e4) |
| Each external interface has a timing budget, assumed figures marked | budgets with routed pin delays for RGMII, both SDRAMs, the egress and credit links, SPI and MDIO; SDRAM A write data misses the part's assumed setup time (see known issues) | doc/budgets.rst |
| 90 % line coverage by the CI set | 96.0 % of the RTL (3,197 of 3,330 lines) by the CI sets of both variants, 95.2 % of variant A by its own set and 95.9 % of variant B | `make sim-cov`, RTL of 12fde7c |
| Smoke test on the synthesized netlist | passes on the synthesized netlists of both variants (10 packets each), with the checks that need only the pins | `make sim-netlist`, RTL of 12fde7c, runs/netlist-smoke.md |
| Four-state run with no unknown control output after reset | no unknown control output after reset on either variant, with every RAM starting at 0 as the bitstream leaves it (see known issues) | `make sim-x`, 12fde7c |
| The bitstream packs | every routed image of the release packs with ecppack | runs/flow-pnr-release.md |
| Scheduler alone out of context at 120 MHz on three seeds (a third above 90) | **not met**: variant A 93.97 to 109.27 MHz, variant B 111.74 to 119.45 MHz | runs/sched-ooc.md (c9cbdbc) |

## Test command

```
make ci
```

`bash .ci/run` installs what the checks need (Debian packages and pytest in a virtual
environment) and calls it. It runs the pin plan and constraint checks, lint of both variants and
the golden image, the flow tool tests, the clocking testbench, the model tests, the CI sets of
the top-level testbench on variant A (24 scenarios) and variant B (28 scenarios) side by side,
the unit tests of ingress, buffer, egress, scheduler, statistics and the core's register bridge
after a reset (the last four in both variants) with their planted faults, the crossing tests and
the crossing check of the joined netlist, which must match the committed doc/clock_crossings.rst, the planted faults of tests/mutation/faults.csv,
and the synthesis of variant A with its pack for the device and the shell identity self-test.
A fresh clone of 4b83238 passed `bash .ci/run` in 11 min 36 s with an empty home directory, on
a machine shared with other runs.

Outside CI:

| Command | What it does |
|---|---|
| `make full` | lint, shell identity and crossing checks, the closure run, place and route of variant A, variant B and the golden image against the lock on four seeds each with one table per image, the placement check, and the routed crossing bounds of both variants |
| `make shell-lock` | the closure run of variant A and, when it meets every target, a new flow/tm_shell.lock naming its commit and seed |
| `make pnr-a`, `make pnr-b`, `make pnr-golden` | one image on the committed seed, with reports, hold count, floorplan report and a placement picture |
| `make seeds-a`, `make seeds-b`, `make seeds-golden` | the four seeds of one image in one table, passing when the committed seed and one other meet every target |
| `make io-budget-a`, `make io-budget-b` | routed delays of every pin of a routed image, per interface |
| `make release-sim` | the four-state run under Icarus, line coverage of both CI sets and the smoke test on the synthesized netlists of both variants |
| `make sim-rates` | full-length rate runs of both variants at line rate (about 30 minutes with four jobs) |
| `make sim-long` | long scenarios |
| `make model` | the three Murphi protocol models and their planted faults (needs Debian's `rumur`) |
| `python3 -m model long --variant A` | long fairness runs of the tag model |
| `make static-placer-case` | the small design that shows which bound cells the static placer accepts |

`make full` was not run as one command from a clean checkout for this release. Its parts were
run one by one at the commits named above and in runs/.

## Status

Figures name the run or commit that made them.

Met at release 1.0:

- Every clock of variant A, variant B and the golden image is met with no hold violation on the
  committed seed and on at least one other, with the shell locked and every shell cell on the
  same BEL in all three (runs/flow-pnr-release.md). The closure run and the lock are in
  runs/flow-pnr-round5.md. The report of each image lists every clock, including `edge_clk`,
  `clk_125` and `sdram_capture_clk`, which have no fabric path, and fails if one appears.
- The shell units are held near their pins by placement regions, and the core fills the rest
  (doc/floorplan.rst, runs/flow-floorplan.md).
- The top-level testbench passes 24 scenarios on variant A and 28 on variant B in CI, every
  pick matching the model. Variant B's scenarios include the low-latency class, per-flow peak
  and sustained rates under competition and alone, a profile written in mid-traffic and a
  shaped flow held long enough for its tag to wrap. Both sets read the framer overflow flag at
  the end of every scenario, and `stamp_wrap` and `two_port_limit` cover the arrival stamp's
  wrap and two ports at one flow's queue limit.
- After a `sched_clk` reset the core refuses configuration and statistics accesses while its
  tables are cleared and schedules nothing until software sets the start bit (0x0104), so no
  flow is scheduled with an inverse weight of 0 (doc/registers.rst, doc/interface.rst).
- The full-length rate runs show the specification's rates on both variants, and all seven pass
  at the release RTL (runs/sim-rates.md). A single-channel flow starved by its group's bonded
  flow (`b_1518`) was a fault of the realign rule, fixed in the model and the RTL (c65295d).
- The unit tests of six blocks pass in CI with every planted fault caught, among them a
  configuration write in exactly the first cycle after the reset sweep, in both variants. The
  three Murphi models pass with every planted fault caught (runs/murphi-models.md).
- Line coverage of the RTL by the CI sets of both variants is 96.0 % (3,197 of 3,330 lines),
  the four-state run under Icarus shows no unknown control output after reset on both variants,
  and the smoke test passes on the synthesized netlists of both variants (RTL of 12fde7c;
  Release simulations in doc/verification.rst).

Open:

- The scheduler alone does not reach 120 MHz out of context (a third above its 90 MHz), though
  it meets 90 MHz in every routed image with 99 to 107 MHz.
- `sys_clk` misses on one seed of each variant, and SDRAM A's write data misses the part's
  assumed setup time. Both fixes change the shell and wait for the next lock.

## Known issues

| Item | Reason |
|---|---|
| The scheduler out of context misses 120 MHz: A 93.97 to 109.27 MHz, B 111.74 to 119.45 MHz on seeds 1 to 3 (c9cbdbc); not timed alone since the corrected realign rule | the remaining paths are the issue control's clear start into the event buffer enables, a sorter level compare, the execute-stage retest into the tag register, the round robin behind the exclusion of waiting groups and the low-latency order's list update, each with a fix noted in runs/sched-ooc.md; the realign rule adds a subtract in stage 1 (the worst `sched_clk` path of the locked variant A, 10.07 ns). Two timing rounds (runs 20 to 24) raised B's worst seed from 106.27 to 111.74 MHz, while A's worst seed stayed near 94 MHz |
| `sys_clk` misses on variant A seed 3 (123.03 MHz) and variant B seed 4 (124.55 MHz) of the release | both on the queue-delay FIFO's write side, whose room is decided in the cycle of the write; registering it a cycle ahead changes the shared FIFO and so the shell (runs/flow-pnr-release.md) |
| SDRAM A write data reaches the chip with 0.10 to 0.68 ns of setup against the part's assumed 1.5 ns in every routed image (0.18 ns in the release images) | its flip-flops sit in the fabric up to 3.9 ns of routing from the data pads, which span 72 columns of the top edge; they need I/O registers or placement beside their pads, a shell change (Routed pin delays and SDRAM interface timing in doc/budgets.rst) |
| RGMII receive hold is not closed | data reaches the input register 0.15 to 0.25 ns ahead of the clock, and nextpnr models the clock tree's delay as zero, so the real margin is unknown (doc/budgets.rst) |
| The four-state run starts every RAM at 0, as the bitstream does, by simulation-only initial blocks (12fde7c) | without them it fails on both variants since a509125: the SDRAM controllers load the next access's operands from the unwritten heads of their queues in every idle cycle, and the unknown reaches the address pins, and on variant B the command pins. After a domain reset the RAMs hold old data, not unknowns, and no test shows that path with stale data |
| The check across channel sets passes at exactly 1.000 packet, with no margin | the bound of start-time fair queueing itself |
| The Murphi tag pipeline model follows the realign rule of 1610e93, not the corrected rule of c65295d | not updated; the corrected rule is covered by the model, its directed test, the long runs and the unit traces |
| The unit tests do not catch the calendar scan without its guard against an entry landing in the slot being scanned | no unit trace exercises it |
| `activation_pick` no longer reaches an activation and a pick in adjacent cycles at the top level (131 cycles apart on A, 25 on B) | added pipeline stages; the `tm_sched` unit case still tests the adjacent cycle |
| Rate runs: the buffer never fills with 1,518-byte frames; no flow reaches the queue limit; no low-latency or shaped traffic; the rate figures of the table above are those of 5dc63a2, and the release run checked pass or fail | run lengths follow the arithmetic in runs/sim-rates.md |
| Netlist simulations check the pins only | synthesis removes the trace port, so the trace is not compared with the model there; only `smoke` ran on both netlists at 12fde7c, and `low_latency` and `shaper_rates` on variant B's at e2583c6 |
| A `sys_clk` reset after a `sched_clk` reset and before the start bit is set can lose frames to full receive FIFOs | the shell's arrivals wait for the start bit with no announce walk; not tested |
| The per-flow arrival and byte counters do not count frames that reach the engine in the shell's announce walk after the start bit | frames linked before the walk passes their queue are announced, not arrived; the register map says so, and the rate runs `b_64` and `b_imix` at 12fde7c count them from the trace (runs/sim-rates.md) |
| A flow with a flow table entry and no configuration keeps the other flows of its set waiting | a software error; the testbench fails any run in which an inverse weight of 0 reaches the engine |
| Hold is checked only by nextpnr's own analysis | no separate fast-corner analysis exists in this flow |
| SDRAM, PHY, board and modulator figures are assumed | no board data; each is marked in doc/budgets.rst |
| `make full` was not run as one command from a clean checkout | its parts were run one by one at the commits named here; its closure run at the release commit would place a different core than the lock's run at 43f369a, which does not change the lock |
