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

| Variant | Channels | Groups | Flows per group | State at release 1.2 |
|---|---|---|---|---|
| A | 32 | 8 of 4 channels | 256 | closed: every clock met with no hold violation on all four seeds, against the lock; 37,135 LUTs of the 52,900 cap, 139 block RAMs |
| B | 16 | 4 of 4 channels | 1,024 | closed: every clock met with no hold violation on all four seeds, against the lock; 38,204 LUTs, 193 of 208 block RAMs; low-latency class, shaper and queue-delay statistic |
| golden | - | - | - | the shell alone with a tie-off core; every clock met on all four seeds against the lock |

The design is described in doc/ (start with doc/specification.rst). The hand-off documents are
the pin and bank plan (doc/pinplan.csv, Pins and banks in doc/budgets.rst), the clock and reset
plan (Clocks and Resets in doc/specification.rst), the floorplan (doc/floorplan.rst) and the
behaviour at the ports and registers (doc/interface.rst, doc/registers.rst). The models are in
model/, the testbench in tb/, unit tests in tests/unit/, the build flow in the Makefile and
flow/, and run records in runs/.

## Release 1.2

Release 1.2 is c8f61aa. `make release` ran as one command in a fresh clone of it with an
empty build folder and passed in 39.1 minutes (runs/release-1.2.md), and every figure below
comes from that run unless it names another. The commits after c8f61aa change no RTL, test or
flow; they add the run record and this README.

Release 1.2 makes configuration changes in service defined operations, in the core, on the
unchanged shell lock (Configuration changes in service in doc/specification.rst):

- Every field of a flow's configuration (`iw`, `bonded`, `slot`, and in variant B `low` and
  `profile`) and every field of a shaping profile can be written at any time. A waiting flow
  is picked once more in the place where it waits, and restarts at its new set's clock when
  its set or class changed. Profile writes pass through the tag engine in order with its
  checks.
- The flow status (0xD000 + f) shows whether a flow has packets queued or a pick outstanding,
  so software can delete a flow, wait until it reads idle, and give its number to a new flow.
- A flow with a flow table entry and `iw` 0 is charged as `iw` 65,535 and no longer holds up
  its set; register 0x0340 reports the last such flow and how many of its
  heads were set with `iw` 0.
- The design review of the change found eleven faults (doc/design_review.rst), each fixed in
  the specification, model and RTL, or listed below with its reason.
- The testbench drives every input 1 ps after the clock edge, every error line of the
  testbench and its models fails a run under both simulators, and the netlist runs carry a
  lost credit clock and a `sys_clk` reset beside `smoke` (runs/tb-drive-timing.md).

The shell lock (flow/tm_shell.lock) is that of release 1.1: the closure run of variant A at
ff4322d, seed 1 (runs/flow-pnr-round6.md). Shell netlist digest 5fb60b01c5fd3fb8, 16,009
shell cells, unchanged. The release run's closure run at the release RTL met every clock
(`sys_clk` 146.93, `sched_clk` 106.06 MHz); the lock was not taken again.

| Target | Figure | Run |
|---|---|---|
| Every clock met, hold too, on the committed seed and one of three others, all four reported, no allow-fail option | every clock of variant A, variant B and the golden image met on all four seeds. `sys_clk` A 137.70 to 153.19, B 144.76 to 150.92 MHz; `sched_clk` A 93.26 to 104.07, B 95.78 to 101.81 MHz. No hold violation in any of the twelve images | runs/release-1.2.md |
| Up to 52,900 LUTs | A 37,135, B 38,204 | same |
| Shared shell placed identically | every one of the 16,009 shell cells of A, B and the golden image on the lock's BEL on all four seeds, and the shell netlist digest of each equal to the lock's | same |
| The RTL matches the bit-exact tag model on short traces of both variants | every pick of every top-level scenario (35 on A, 42 on B) and of the scheduler unit traces matches the model | same (coverage run), CI |
| Two backlogged flows of one group within one maximum-size packet per channel of normalized service | long model runs, 20 s on three seeds of both variants, with and without configuration writes in service, pass: same-set spread 0.500 of the bound, the check across sets at exactly 1.000 packet | same |
| Eligible within 2 us of the last byte at the pin | worst 503 ns in the CI sets, 635 ns in the rate runs | same |
| At most 1 ms out of sequence for a bonded flow | worst 382 us at the RF in the CI sets | same |
| `sched_clk` absorbs 3.0 Mpps of arrivals and as many departures | 2.978 M arrival events per second with 4.0 M departures per second, every pick matching the model; all ten rate runs pass, among them `a_config` and `b_config` with writes in service at line rate | same, runs/sim-rates.md |
| SDRAM 2.0 Gb/s of writes and 1.92 Gb/s of reads | 2.001 Gb/s written and 1.920 Gb/s read at full egress | same |
| Lost credit clock: tags freeze, buffering and admission go on, no burst on return | `overtake_credit_loss`, `reset_credit`, `resume_lineup` and `slow_oscillator` pass on both variants, and `overtake_credit_loss` on both netlists | same |
| Every port has its pin and I/O standard | 158 pins, checked by `make pins` and `make constraints` | same |
| Every clock crossing listed, synchronized and bounded in the routed delays | listed and checked in CI (doc/clock_crossings.rst); every crossing within its bound (variant A 160 groups, variant B 129), the gray coding proved on all 80 and 48 gray buses | same |
| Each external interface has a timing budget, assumed figures marked | budgets with routed pin delays, on all twelve images. Every SDRAM pin keeps at least 1.70 ns of setup and 2.99 ns of hold margin beyond the part's assumed figures and 0.1 ns of board skew, and the read capture 1.13 ns and 2.37 ns. RGMII receive closes for an assumed clock tree delay of 0.5 to 1.5 ns with at least 0.065 ns of margin | same, doc/budgets.rst |
| 90 % line coverage by the CI set | 96.3 % of the RTL (3,223 of 3,346 lines) by the CI sets of both variants, 95.3 % of variant A by its own set and 96.2 % of variant B | same |
| Smoke test on the synthesized netlist | `smoke`, `overtake_credit_loss` and `reset_sys` pass on the synthesized netlists of both variants, with the checks that need only the pins | same |
| Four-state run with no unknown control output after reset | no unknown control output after reset on either variant, with no simulation-only RAM initial values; an SDRAM bank or address pin may be unknown only while its chip is deselected | same |
| The bitstream packs | every routed image of the release packs with ecppack | same |
| Scheduler alone out of context at 120 MHz on three seeds (a third above 90) | **not met**: at the RTL of this release (f6311e4, same scheduler) variant A 105.01 to 106.16 MHz and variant B 111.53 to 111.63 MHz on seeds 1 and 2, below release 1.1's 110.39 to 115.53 | runs/sched-ooc.md |

## Test command

```
make ci
```

`bash .ci/run` installs what the checks need (Debian packages and pytest in a virtual
environment) and calls it. It runs the pin plan and constraint checks, lint of both variants and
the golden image, the flow tool tests, the clocking testbench, the model tests, the CI sets of
the top-level testbench on variant A (35 scenarios) and variant B (42 scenarios) side by side,
the unit tests of ingress, buffer, egress, scheduler, statistics and the core's register bridge
after a reset (the last four in both variants) with their planted faults, the crossing tests
with the dual-clock FIFO's own bench, and
the crossing check of the joined netlist, which must match the committed doc/clock_crossings.rst, the planted faults of tests/mutation/faults.csv,
and the synthesis of variant A with its pack for the device, the check that every SDRAM pin's
registers are packed into its IOLOGIC, and the shell identity self-test. A fresh clone of
c8f61aa passed `bash .ci/run` with an empty home directory in 13 min 27 s, at lower priority
while the release run shared the machine.

Outside CI:

| Command | What it does |
|---|---|
| `make release` | every part that the release's figures need, from committed files, side by side where independent: the checks of `make full`, the closure run, the three images on four seeds with the placement check, crossing bounds and gray proofs, the I/O budgets of every image and seed, the four-state runs, line coverage, the netlist smoke tests, the rate runs, the long sets, the Murphi models and the long model runs. It writes each part's result and wall time to build/release/summary.md and fails if any part fails or cannot run (about 40 minutes on 15 cores). It first installs the Debian packages it lacks (`rumur`) and a Python environment with pytest (`tools/setup.sh`) |
| `make full` | lint, shell identity and crossing checks, the closure run, place and route of variant A, variant B and the golden image against the lock on four seeds each with one table per image, the placement check, and the routed crossing bounds of both variants |
| `make shell-lock` | the closure run of variant A and, when it meets every target, a new flow/tm_shell.lock naming its commit and seed |
| `make pnr-a`, `make pnr-b`, `make pnr-golden` | one image on the committed seed, with reports, hold count, floorplan report and a placement picture |
| `make seeds-a`, `make seeds-b`, `make seeds-golden` | the four seeds of one image in one table, passing when the committed seed and one other meet every target |
| `make io-budget-a`, `make io-budget-b`, `make io-budget-golden`, `make io-budget-seeds` | routed delays of every pin of a routed image, per interface, with the SDRAM and RGMII receive checks |
| `make release-sim` | the four-state run under Icarus, line coverage of both CI sets and the smoke test on the synthesized netlists of both variants |
| `make sim-rates` | ten full-length rate runs of both variants at line rate (about 33 minutes with four jobs) |
| `make sim-long` | long scenarios |
| `make model` | the three Murphi protocol models and their planted faults (needs Debian's `rumur`) |
| `python3 -m model long --variant A --seconds 20 --seed 1` | long fairness runs of the tag model |
| `make static-placer-case` | the small design that shows which bound cells the static placer accepts |

`make release` ran as one command from a clean checkout of the release commit
(runs/release-1.2.md). `make full` is a part of it and was not run alone.

## Status

Figures name the run or commit that made them.

Met at release 1.2 (runs/release-1.2.md unless named):

- Every clock of variant A, variant B and the golden image is met with no hold violation on all
  four seeds, with the shell locked and every shell cell on the same BEL in all twelve images
  (the placement check now runs on every seed). The report of each image lists every clock,
  including `edge_clk` and `clk_125`, which have no fabric path, and fails if one appears.
- Every SDRAM pin of both chips closes against the part's assumed figures with at least 0.5 ns
  of margin on every side in all twelve images. The RGMII receive pins close for a clock tree
  delay of 0.5 to 1.5 ns with a fixed input delay (doc/budgets.rst).
- Configuration changes in service: every flow and profile field can be written at any time
  with the outcome the specification defines, the flow status shows when a deleted flow has
  drained, and a flow with `iw` 0 is charged as 65,535 and reported in 0x0340. The top-level
  scenarios `weight_change`, `set_change`, `delete_reuse`, `delete_behind_backlog` and
  `unconfigured_flow` (both variants) and `low_change`, `profile_rewrite` and
  `shaper_profile_wait` (variant B) pass, every pick matching the model and each failing if
  its case is not reached; `a_config` and `b_config` write in service at line rate. The
  scheduler unit test has in-service cases with planted faults, the Murphi tag pipeline model
  takes configuration writes with seven new planted faults, and the long model runs with
  writes pass on three seeds of each variant (doc/verification.rst).
- The top-level testbench passes 35 scenarios on variant A and 42 on variant B in the release
  run and in CI, every pick matching the model. Every bench drives its inputs 1 ps after the
  clock edge, every error line of the testbench and its models fails a run under both
  simulators, and a run without its closing summary fails (runs/tb-drive-timing.md).
  `reset_while_clearing` resets `sys_clk` while the core still clears its tables.
- The ten full-length rate runs pass (runs/sim-rates.md).
- The unit tests of six blocks and the dual-clock FIFO's bench pass in CI with every planted
  fault caught. The three Murphi models pass with every planted fault caught.
- Line coverage of the RTL by the CI sets of both variants is 96.3 %, the four-state run under
  Icarus shows no unknown control output after reset on both variants without any
  simulation-only RAM initial value, and `smoke`, `overtake_credit_loss` and `reset_sys` pass
  on the synthesized netlists of both variants.

Open:

- The scheduler alone does not reach 120 MHz out of context (a third above its 90 MHz), and
  the in-service change lowered it further. It meets 90 MHz in every routed image, with 93.26
  to 104.07 MHz, and 3.6 % of slack on the slowest seed.

## Known issues

| Item | Reason |
|---|---|
| The scheduler out of context misses 120 MHz after three well-founded timing rounds. At release 1.1's RTL (measured at b653f5f) variant A reached 110.39 to 113.53 MHz and variant B 109.84 to 115.53 MHz on seeds 1 to 3; at this release's scheduler (f6311e4) variant A 105.01 to 106.16 and variant B 111.53 to 111.63 MHz on seeds 1 and 2 (runs 28 to 31 of runs/sched-ooc.md) | the third round removed the four worst paths of b653f5f (the realign subtract, a sorter level compare, the issue control and a sorter block RAM output) but not the target, lowered variant A's slowest seed to 106.67 MHz and left variant B seed 1 unplaced in the static placer, so its RTL was not taken. The causes left are the tag engine's execute stage (the forwarding loop and window retest, up to 9.4 ns), the clear sweep's fan-out into the sorter levels and the round robin behind the shaper release's group exclusion in variant B (runs/sched-ooc.md). An attempt at this release (03797db, reverted) took the candidate's narrow clock, offsets and `V` in its issue cycle and lowered variant A further. Every routed image meets the 90 MHz of `sched_clk`, the slowest with 93.26 MHz (variant A seed 3) |
| RGMII receive timing rests on two assumed figures | each receive pin has a 46-tap input delay (about 1.15 ns). The capture holds for a clock tree delay of 0.5 to 1.5 ns with at least 0.065 ns of setup and 0.073 ns of hold margin for any tap from 20 to 30 ps. Neither the tree delay nor the tap size is in nextpnr or the Project Trellis timing database, so both are assumed. The scenarios `rgmii_setup` and `rgmii_hold` simulate the capture at both ends of that range with the PHY's data at both edges of its window, show the budget's least slack (0.295 ns of setup, 0.303 ns of hold), and fail with 0 or 80 taps. They check the arithmetic and the models, not the silicon. Under Icarus they get a limit of 1,500 s and pass on variant A (28dba6c); CI runs them under Verilator (doc/budgets.rst, doc/verification.rst) |
| The four-state run allows an SDRAM bank or address pin to be unknown while its chip is deselected | the controller loads them only with a command, so they are unknown only until the first command after configuration; the check fails on one unknown while the chip is selected |
| The dual-clock FIFO keeps its push written out in each place, and its comment still gives the old reason | the lost write under Verilator came from the bench driving `disp_valid` at the sampling edge, and with inputs driven 1 ps after the edge the net form passes the buffer bench and its 16 planted faults. The net form changes the shell netlist (digest a4b0817e3a386432 against the lock's 5fb60b01c5fd3fb8), so it waits for a change that may move the shell (runs/tb-drive-timing.md) |
| The SDRAM controller change lowered the buffer's out-of-context `sys_clk` to 156 to 160 MHz (156 to 175 MHz before), below its 165 MHz unit target on every seed | bank and address now load only with a command; the full-size images meet `sys_clk` with 135 to 151 MHz (runs/buffer-ooc.md) |
| The check across channel sets passes at exactly 1.000 packet, with no margin | the bound of start-time fair queueing itself |
| The Murphi tag pipeline model leaves out a second narrow set, low-latency picks, clears, announces and void replies, explores only a fresh and one warm start, and takes one configuration write of three kinds (a set change of flow 0 or 1, a weight change of flow 2), none in the warm start | cut down to run within five minutes; with writes it took 69 s in the release run (runs/murphi-models.md) |
| The calendar scan guard's unit case hits exactly one cycle in which the guard holds the scan, and `check-ops` does not catch a late release | the case fails, not passes, if a latency change moves the hit out of its sweep; the guard is judged by the bench's own deadline of 1,000 cycles |
| Two pick requests never reach the tag engine in the same cycle | the engine has one request port, so consecutive cycles is the closest case, which `adjacent_requests` reaches. Detuned, its two-channel case failed on variant A only, because variant B reaches it in its start-up burst |
| `adjacent_requests` uses a channel enable write in mid-traffic to line the channels up | lining them up by traffic and credit alone would need configuration to finish within about 204 us of reset |
| Rate runs: the buffer never fills with 1,518-byte frames; `b_classes` has no low-latency flow with a profile, no flow held at its limit from both ports and no frame that meets both the reserve and the queue limit; its low-latency and shaper bounds are loose (43 % and 57 % used) and 737 of its 20,770 admission verdicts cannot be decided from the trace | run lengths follow the arithmetic in runs/sim-rates.md; the bounds assume every channel window full ahead of the packet |
| Netlist simulations check the pins only | synthesis removes the trace port, so the trace is not compared with the model there, and the pick check of `overtake_credit_loss` is left out; `smoke`, `overtake_credit_loss` and `reset_sys` run on both netlists in the release run |
| A `sys_clk` reset after a `sched_clk` reset and before the start bit loses the frames that arrive until start once the receive FIFOs are full, and counts them in receive counter 5 | by design, arrivals wait for start with no walk; `reset_before_start` and `reset_while_clearing` (the reset while `clearing` is still set) test it on both variants, but not in the four-state or netlist runs |
| `reset_before_start` with seed 78 in place of its committed 77 failed once on one admissible frame that never left | found in a scratch run; the cause was not found (runs/tb-drive-timing.md) |
| The per-flow arrival and byte counters do not count frames that reach the engine in the shell's announce walk after the start bit | frames linked before the walk passes their queue are announced, not arrived; the register map says so, and the rate runs count them from the trace (runs/sim-rates.md) |
| A flow moved off a channel that no longer picks (its credit lost or the channel disabled) waits there, its status reading `restart` 1 with its packets held, until the channel picks again | a flow cannot be taken out of the middle of a low-latency list, which is linked one way, and a tree would need a second update per write; software brings the channel's credit back or enables it until the moved flows read `restart` 0 or idle (design review row 4, unit case `idle_channel`) |
| Under Icarus no variant B profile write reaches the shaper in the scheduler unit bench, so `shaped_set`, `profile_write` and `profile_zero` fail there; they pass under Verilator, which CI runs | the shaper's `profile_write` port is connected to an expression, which Icarus never drives high; assigning it to a net first makes all three pass under Icarus, but changes variant B's netlist, so it was left out of the images closed for this release (doc/verification.rst) |
| The tag model has no sweep after a clear, so a write in the sweep is marked in the unit trace and the checker keeps the flow's `restart` across it | the tag comes out the same either way, because the clear leaves every tag and clock at 0; only status reads depend on it (doc/verification.rst) |
| The in-service unit cases leave out a write in the first cycle after the reset sweep and a lost credit clock, a 0x0340 access during the sweep, writes to flows at or above the variant's flow count, and class or profile changes of a flow with a pick outstanding | neither of the first two reaches `tm_sched` alone; the top-level sets do not cover them either |
| Hold is checked only by nextpnr's own analysis | no separate fast-corner analysis exists in this flow |
| SDRAM, PHY, board, clock tree and modulator figures are assumed | no board data; each is marked in doc/budgets.rst |
| Release 1.0 could give a narrow flow that activates one cycle behind a realigning pick of the bonded flow a stale start tag | found by the Murphi model and fixed in 1.1 (eb3c0c0); images built from release 1.0 keep it |
