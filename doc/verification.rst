Verification plan
=================

The reference for the scheduler is the bit-exact Python model of the tag arithmetic in
``model/``. The top-level testbench drives the pins of ``tm_top``, records the operation
trace at the tag engine input and the packets decoded by its modulator model, and the model
checks both. Every check must be seen to fail once on a bad input, and a check that cannot
run counts as failed.

``make ci`` runs the pin plan and constraint checks, lint of both variants and the golden
image, the flow tool tests, the clocking simulation, the model tests, the CI set of
top-level tests, the synthesis of variant A with its pack for the device, the self-test of
the shell identity check, the tests of the crossing tools, the crossing check of the joined
variant A netlist and the planted faults. Runs at full size (place and route, seeds, the
long scenarios, the netlist smoke test) and the protocol models (``make model``) are
separate targets outside CI.

In the tables below, *built* means the check exists and is committed, and *run* gives the
result and the commit it was run at. Where a check was run on an older commit, that commit
is named. The top-level, model and unit results at commit 3dc24ad come from one run of each
check on a clean copy of that commit.

Models and protocol models
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Check
     - What it covers
     - State
   * - tag model, ``model/tests/test_tags.py``
     - Replays the hand-written traces of ``tests/cases/model/`` for both variants with the
       expected result of each (``cases.txt``), compares generated traces with an unbounded
       reference across tag wraps, checks the lift of an idle set and the proposed realign
       rule, and shows that a corrupted trace is caught.
     - run at 3dc24ad, pass
   * - variant B functions, ``model/tests/test_variant_b.py``
     - The low-latency order (ahead of the trees, oldest entry first across the narrow
       and the wide list, no clock or tag moved), the shaper (sustained rate of a greedy
       flow within its bucket over every window, the peak spacing after a pause, a held
       flow keeping its tag, an early release held again, buckets across a time wrap) and
       the variant B trace lines. The low-latency check fails on the low-last rule and the
       bucket check on the unshaped rule.
     - run at a3bf6b4, pass (16 tests). The long fairness runs do not include either
       function.
   * - long model runs, ``model/tests/test_longrun.py``
     - Generated runs of both variants. Two backlogged flows of one group with the same
       channel set never differ in normalized service by more than one maximum-size packet
       per channel of the group, and a flow with less normalized service is never denied a
       channel of its set by a flow of another set. Each check is shown to fail with a
       deliberately unfair rule, and the second review's cases 1, 5 and 6 run past tag
       wraps.
     - run at 3dc24ad, pass (short runs). The 20 s runs (see *Fairness of the tag
       arithmetic over long model runs*) keep the same-set spread within 0.500 of its
       bound in both variants, and fail the check across sets in the mixed scenario with
       the RTL's rule (5.21 packets in variant A, 7.80 in variant B, against 1). With
       ``--lag-rule realign`` they pass at 1.00.
   * - traffic check, ``model/tests/test_traffic.py``
     - Reads a testbench folder and checks per-flow order, counted drops, sequence restarts
       after a reset, the latency and order limits, and malformed input.
     - run at 3dc24ad, pass
   * - Murphi, ``model/murphi/descriptors.m``
     - One flow, one descriptor per chip, two words per slot, four frames, one reset each
       of ``sys_clk`` and ``sched_clk``. Checks slot ownership, write before read, the queue
       against the core's count, and the clear acknowledge.
     - run at 3dc24ad, no error in 1,096,012 states. Three planted faults, each caught.
   * - Murphi, ``model/murphi/credit.m``
     - One channel with counters modulo 16, a window of 4, two link losses, a modulator
       restart, a scheduler reset and a clock outage. Checks that the committed bytes never
       exceed the window and that the channel can always pick again.
     - run at 3dc24ad, no error in 4,620,194 states. Three planted faults, each caught.
   * - Murphi, ``model/murphi/tag_pipeline.m``
     - One group, three flows (two on one channel, one bonded over two), tags modulo 32,
       three arrivals, the engine cycle by cycle with its read, compute and write-back
       stages and a tree stage, its forwarding and its pick hold, against the sequential
       arithmetic.
     - run at 3dc24ad, no error in 1,033,868 states. Three planted faults, each caught.

The Murphi models are run by ``model/murphi/run_models.py``, which also plants each fault in
a copy of its model and fails unless the model then reports an error. Every model finishes
in under a minute, well inside the five-minute limit. The models leave out several flows and
channels, so interleaving between flows and the announce walk over many queues are covered
only by the rule that the walk sends no arrival for a flow it has not reached. In the
descriptor model every event passes one ordered FIFO, so the pending bit and the saved
length are never needed there. The credit model takes the resync wait as covering the wire
delay and the age of a message. The pipeline model has one group, so the hold of one group
against the operations of another is not exercised, and its engine has the stage count of
the specification and not the deeper pipeline of the RTL.

The protocol models decided three rules of the specification: the clear acknowledge in the
dispatch stream (see Dispatch in *Formats*), the restart count in the credit message (see
Credit accounting in *Scheduler*) and the forwarding depth of the tag engine (see Tag engine
in *Scheduler*). All three are built.

Unit tests
----------

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Check
     - What it covers
     - State
   * - ``tests/unit/ingress/run.sh``
     - Both receive ports, the SPI port and the shell registers in Verilator and Icarus,
       with planted faults that it must catch.
     - run at 3dc24ad, pass under Verilator and Icarus, every planted fault caught (14
       faults, one of them an unknown control output seen only by the Icarus run)
   * - ``tests/unit/buffer/run.sh``
     - Buffer manager and both SDRAM controllers against SDRAM models of the bench's own:
       random traffic, resets of each side, rate runs at 64 and 1,518 bytes, eleven planted
       faults.
     - run at 3dc24ad, pass, every fault caught. 1.999 Gb/s on the wire and 1.999 Gb/s of
       reads at ``L`` = 60, 2.023 and 2.004 Gb/s at ``L`` = 1,518, arrival events at most
       0.22 us after their ``END`` beat.
   * - ``tests/unit/egress/run.sh``
     - Link multiplexer with a link decoder, pacer, window, credit resynchronization,
       restart count, credit-clock loss, credit receiver and serializer, in both variants,
       each with planted faults.
     - run at 3dc24ad, pass, every planted fault caught (18 faults), and every bench
       builds under Icarus too.
   * - ``tests/unit/sched/run.sh``
     - ``tm_sched`` in both variants with directed cases (activation then pick, overtake,
       set clock, weights, adjacent groups, clear with held requests, forwarding one, two
       and three operations apart) and random traffic, every trace checked by the model.
       In variant B the random flows include low-latency and shaped flows, the profiles
       are written and read back, and two directed cases check the low-latency order and
       the release of a shaped flow on time.
     - run at 3dc24ad, pass. Three seeds per variant, about 20,000 operations each in
       variant A and 12,000 in variant B, every trace matching the model. With the
       variant B functions (commit f4d27a0): pass, 15,700 to 19,350 operations per variant
       B trace with 407 to 611 low-latency picks, 178 to 221 picks of shaped flows and 90
       to 112 releases, the latest 422 cycles after its due time. A stamp order
       inverted in the low-latency order fails the directed case, and a low-latency pick
       that advances its tag, or a hold decision that ignores the peak bucket, fails the
       model comparison.

Top-level tests
---------------

The scenarios in ``tests/cases/tb/`` drive RGMII frames with stalls, FCS errors and drifting
clocks, the project's own SDRAM models behind an assumed board, a modulator model that checks
framing, CRCs and sequence numbers and returns credits, loss of the credit clock, and each
domain reset alone in mid-traffic with an access in the first cycle after it ends. Every
test checks its trace against the model, the worst arrival to eligible against 2 us, and the
worst out-of-sequence time against 1 ms. ``tb/run_tests.py`` runs them.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Check
     - What it covers
     - State
   * - CI set (``make sim``)
     - 17 scenarios: ``smoke``, ``mixed_bonded``, ``narrow_wide``, ``activation_pick``,
       ``overtake_plain``, ``overtake_credit_loss``, ``sequence_order``, ``latency_load``,
       ``order_bonded_short``, ``resume_lineup``, ``modulator_restart``, and the resets
       ``reset_rgmii0``, ``reset_rgmii1``, ``reset_sys``, ``reset_sched``, ``reset_egress``
       and ``reset_credit``.
     - run at 3dc24ad, 17 of 17 pass. Worst arrival to eligible 418 ns, worst out of
       sequence at the RF 486 us.
   * - ``stale_dispatch``, ``restart_in_window``
     - ``sys_clk`` resets while every group picks, and a modulator restart while a
       channel's count lies within one window of 0, the two counterexamples of the
       protocol models.
     - not written yet
   * - long set (``make sim-long``)
     - ``lineup_long`` (every channel busy over three credit-clock losses) and
       ``order_bonded_long`` (out of sequence over several milliseconds).
     - built, not run at 3dc24ad
   * - four-state run (``make sim-x``)
     - ``sim_x`` under Icarus. It fails on any control output that is unknown at two
       samples 0.5 ns apart after reset, and on unknown register read data.
     - run at 3dc24ad, pass (656 s under Icarus). The channel state sweep after reset
       made it pass (commit 8183d61). Before it, the channel status read unknown and no
       packet left.
   * - testbench self-test (``make sim-self``)
     - The testbench against a behavioural stand-in of ``tm_top`` with planted faults that
       it must catch.
     - built, not run at 3dc24ad
   * - line coverage (``make sim-cov``)
     - The CI set with line coverage of the RTL, measured by Verilator. The requirement is
       90 % of the lines.
     - run at 3dc24ad, 93.7 % (2,549 of 2,721 lines). The statistics unit (57.0 %), the
       MDIO master (51.6 %) and the shell registers (80.3 %) are the least covered.
   * - netlist smoke test (``make sim-netlist``)
     - The ``smoke`` scenario on the synthesized netlist of variant A, with the yosys cell
       models and models of our own for ``DP16KD`` and ``MULT18X18D``.
     - run at 2321199, fail (see *Smoke test on the synthesized netlist, first runs*).
       The netlist sends its first five packets bit for bit as the RTL, then the departed
       word count of a channel rises by 391 where the RTL adds 18, and no channel asks
       again. The cause is not found. The trace is not compared, because synthesis removes
       the trace port.

The frames that overlap a reset may be lost as the specification allows, and the traffic
check accepts exactly those. The testbench does not read the framer overflow flag, and no
test drops a packet on the link.

Implementation checks
---------------------

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Check
     - What it covers
     - State
   * - synthesis and pack (``make synth-a pack-a``)
     - Variant A synthesized as shell and core, joined without optimization across the
       boundary, and packed for the device.
     - run at 3dc24ad, pass. 26,023 LUT4, 2,899 carry cells, 273 LUT RAM cells, 24,532
       flip-flops, 134 block RAMs and 1 multiplier before placement.
   * - constraint check (``tools/check_constraints.py``)
     - Every clock target and every port's pin and I/O standard against the pin plan and
       the clocks of the specification.
     - run at 3dc24ad, pass (158 ports, 9 clocks)
   * - shell identity (``make identity``)
     - Every image holds the standalone shell netlist unchanged.
     - run in the second routed round, pass for A, B and the golden image
   * - shell placement (``make placement-check``)
     - Every shell cell on the same BEL in A, B and the golden image.
     - built. It failed in the second round, because the shell lock was not yet usable
       (see *Second round: variant A, variant B and the golden image*). The lock was
       reworked at commit 23b63c8, and variant B and the golden image have not been
       placed against the record of variant A since.
   * - place and route (``make pnr-a``, ``pnr-b``, ``golden``, ``seeds-a``)
     - Every clock met on the committed seed and on at least one of three others, with the
       LUT cap checked for variant A.
     - run in the second round, seed 1 only. No image meets every clock (see Clock targets
       in *Budgets*). No bitstream has been packed from a routed image.
   * - clock crossings (``tools/cdc/cdc_check.py``)
     - Every crossing of the joined netlist listed and synchronized, written to *Clock
       crossings as synthesized*.
     - run at 3dc24ad on variant A, fail with 66 problems. The buffer manager loads the
       head of the dispatch FIFO (``disp_head_q`` and ``disp_ack_q``, 34 flops) on every
       edge, whether or not the FIFO has a word, so the capture is not qualified. Each of
       the 32 framer FIFOs passes a 6-bit count of whole packets (``wr_packets_meta``)
       through per-bit synchronizers, and the check does not know it as a gray bus. The
       earlier failure on the credit receiver's capture is fixed. ``make ci`` fails on
       this check until both groups are fixed.
   * - routed crossing bounds (``tools/cdc/route_bounds.py``)
     - Every crossing path within one destination period, and the skew of every gray bus
       within one period of the faster clock, in the routed delays.
     - run on an early routed image of variant A that fails timing, 1,171 paths. Every
       bound held except the unsynchronized credit capture, which has been fixed since.
       Not run on a closed design.
   * - gray coding (``tools/cdc/gray_proof.py``)
     - Each gray bus changes at most one bit per clock of its source domain.
     - run on the same early netlist, 78 of 78 buses proved
   * - planted faults (``tools/mutate.py``)
     - The committed table ``tests/mutation/faults.csv`` plants one fault per row in a copy
       of the tree and runs the row's check, which must fail. Two rows are in the RTL (caught
       by the ``smoke`` and ``mixed_bonded`` scenarios), one in the timing constraints and
       one in the pin constraints (caught by the constraint check).
     - run at 3dc24ad, 4 of 4 caught

The requirements ask that any two backlogged flows of one group stay within one
maximum-size packet per channel of the group in normalized service. Two flows of different
sets cannot meet that in general. A single-channel flow beside a bonded flow of equal weight,
alone in a group of four channels at 60 Mb/s, gets 60 Mb/s against 180 Mb/s, because it can
use no other channel. The bound is therefore checked for flows of the same set, and for
flows of different sets the model checks that the less-served flow is never denied a channel
of its own set by more than one packet.
