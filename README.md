# marostica-tm

A CMTS downstream traffic manager on one ECP5-85 (LFE5U-85F, speed grade 8, CABGA554). Two
RGMII ports bring Ethernet traffic in, every frame is classified into a service flow and
buffered in two 32-bit SDR SDRAM chips, and packets leave over an LVDS link to the modulator
on up to 32 downstream channels. The modulator returns per-channel credits on a second LVDS
link. A fair scheduler keeps start and finish tags per bonding group under one group clock,
so a flow bonded over four channels gets one share of its group and not four.

Both variants are built from one SystemVerilog source and share a shell (clocking, Ethernet
ports, SDRAM controllers, buffer manager, LVDS links and SPI register port) whose netlist is
the same for every image.

| Variant | Channels | Groups | Flows per group | State |
|---|---|---|---|---|
| A | 32 | 8 of 4 channels | 256 | main path built at full size |
| B | 16 | 4 of 4 channels | 1,024 | fair queuer, low-latency class and shaper built; unit tests and core synthesis only |

The design is described in doc/ (start with doc/specification.rst). The models are in model/,
the testbench in tb/, the build flow in the Makefile and flow/, and run records in runs/.

## Test command

```
make ci
```

`bash .ci/run` installs what the checks need and calls it. It lints the RTL of both variants,
runs the model tests, the flow tool tests, the top-level testbench scenarios of the CI set,
synthesizes variant A and packs it for the device.

Full-size runs are outside CI:

| Command | What it does |
|---|---|
| `make full` | every result from committed files: lint, shell identity check, place and route of variant A, variant B and the golden image, seed runs, placement check |
| `make pnr-a` | place and route of variant A at full size, with reports and a placement picture |
| `make model` | the Murphi protocol models and their planted faults (needs `rumur`) |
| `make sim-long` | the long testbench scenarios |
| `python3 -m model long --variant A` | long fairness runs of the tag model |

## Status

The figures below name the run that made them. The known issues list is at the end.

Met:

- The protocol models pass and catch each of their planted faults (runs/murphi-models.md).
- The same-set fairness bound holds in the long model runs of both variants (runs/model-fairness.md).

Open:

- Timing closure of variant A at full size has not been shown yet.
- Variant B's low-latency class and per-flow shaper are built with the realign rule and match
  the model in the unit testbench, but no top-level scenario uses them and variant B has not
  been placed and routed with them.
- The per-flow queue-delay high-water mark (registers `0xC000 + f`) is built in the core of both
  variants and passes its unit test and the CI scenarios, but neither variant has been placed and
  routed with it, so its timing is not known.

## Known issues

| Item | Reason |
|---|---|
| The check across channel sets fails in the mixed long model scenario (5.2 packets in variant A, 7.8 in variant B, against a tolerance of 1) | a set held back on a shared channel carries up to the fixed lag limit D into a change of competition; a per-group limit is proposed and not built |
| The `slow_oscillator` scenario fails: with the board oscillator 20 ppm slow, every packet leaves with wrong bytes from about 600 us on (also at commit 479265e) | cause not found; the scenario is in the set `open` (`python3 tb/run_tests.py --set open`), outside CI |
| Variant B low-latency class and shaper are not exercised by the top-level testbench | its scenario generator writes no class or profile, so they are covered by the `tm_sched` unit testbench and the model only |
| Variant B scheduler out of context below the 120 MHz goal (105.67 and 109.34 MHz on seeds 3 and 2 with the new functions, before the realign rule was merged with them) | the worst paths are back in the engine's issue control and a sorter root; seed 1 did not finish placing; the unit with both has not been placed (runs/sched-ooc.md, runs 16 to 19) |
| The top-level CI set fails 8 of 22 scenarios on variant B (`python3 tb/run_tests.py --variant B`, outside CI); `smoke` passes | four scenarios enable only channels that their flows' groups do not use in variant B; `reset_sched` loses the configuration writes in the longer sweep of variant B and schedules flow 1 with an inverse weight of 0; `latency_load`, `link_loss` and `modulator_restart` fail for causes not yet found (doc/verification.rst, Top-level tests) |
| A shaped flow held long below its share can fall more than half the tag range behind its set clock, where the signed compare turns round | a release keeps the tag, and the lag limit D bounds set clocks only; starting a released flow at its set clock when its tag lies behind would remove it (doc/scheduler.rst, Shaper) |
