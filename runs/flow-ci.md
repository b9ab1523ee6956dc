# CI run time

`make ci` now also runs the constraint check, the planted faults of the mutation table, the
crossing tests and the crossing check of the joined variant A netlist. We ran it as CI does,
from a fresh clone of commit 9ba72db with `env -i PATH=/usr/local/bin:/usr/bin:/bin HOME=$(mktemp -d) CI=true bash .ci/run`.
It passed in 9 min 44 s of wall time. The machine was shared with several full-size nextpnr runs
at the time (load average about 50 on 15 cores), so the figures below are upper bounds.

```
4 caught, 0 missed
44 passed in 505.26s (0:08:25)
17 passed, 0 failed
cdc_check: PASS
real	9m43.988s
```

The slow parts run side by side: the top-level testbench, synthesis with the pack and the
identity self-test, the crossing tests and the planted faults. The crossing tests were the
longest part of this run. The checks before them (pins, constraints, lint, flow tool tests, the
clocking simulation and the model tests) take under a minute.

## Why the pack takes four minutes

The pack itself is short. `make pack-a` waits for the joined netlist, and most of its time is
the synthesis of the variant A core. On a quiet machine we measured:

| Step | Wall time |
|---|---|
| shell synthesis | 56 s |
| variant A core synthesis | 145 s |
| join | 8 s |
| `nextpnr-ecp5 --pack-only` | 16 s |

The shell and the core are synthesized side by side, so the pack ends about 170 s after the
start on a quiet machine (448 s for the core alone in the loaded run above). Within the core run,
abc9 takes about a fifth and the repeated `opt_clean` passes about an eighth. CI has to
synthesize the whole design and pack it for the device, so none of this can be left out. The
pack step already stops before placement.

## Not checked

The crossing check first failed on the committed tree, once on the dispatch head register of the
buffer manager (loaded from the crossing FIFO while it was empty) and once on the framer packet
count, whose synchronizers did not carry the gray name. Both were fixed in their units before
this run. The CI time was not measured on an idle machine.
