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
       reference across tag wraps under both lag rules, checks the lift of an idle set, the
       realign rule and its window, and shows that a corrupted trace is caught.
     - run at 889dbe0, pass (84 tests with the long model runs)
   * - variant B functions, ``model/tests/test_variant_b.py``
     - The low-latency order (ahead of the trees, oldest entry first across the narrow
       and the wide list, no clock or tag moved), the shaper (sustained rate of a greedy
       flow within its bucket over every window, the peak spacing after a pause, a held
       flow keeping its tag, an early release held again, buckets across a time wrap) and
       the variant B trace lines. The low-latency check fails on the low-last rule and the
       bucket check on the unshaped rule.
     - run at a3bf6b4, pass (16 tests), and at 30cc6ba with the realign rule, pass (107
       tests of the whole model, with the cases ``low_latency_lift`` and
       ``low_latency_lift_missing``). The long fairness runs do not include either
       function.
   * - long model runs, ``model/tests/test_longrun.py``
     - Generated runs of both variants. Two backlogged flows of one group with the same
       channel set never differ in normalized service by more than one maximum-size packet
       per channel of the group, and a flow with less normalized service is never denied a
       channel of its set by a flow of another set. Each check is shown to fail with a
       deliberately unfair rule, and the second review's cases 1, 5 and 6 run past tag
       wraps.
     - run at 889dbe0, pass (short runs). The 20 s runs with the RTL's rule, realign
       (see *Fairness of the tag arithmetic over long model runs*), keep the same-set
       spread within 0.500 of its bound and the check across sets within 1.00 packet in
       both variants. With ``--lag-rule fixed`` the check across sets fails in the mixed
       scenario (5.21 packets in variant A, 7.80 in variant B, against 1), which a short
       run also shows in the tests.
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
       random traffic, resets of each side, admission at the queue limit and the reserve
       frame by frame (``limits``, ``reserve``, ``pool``), rate runs at 64 and 1,518 bytes,
       fifteen planted faults.
     - run at a509125, pass, every fault caught. 1.999 Gb/s on the wire and 1.999 Gb/s of
       reads at ``L`` = 60, 2.023 and 2.004 Gb/s at ``L`` = 1,518, arrival events at most
       0.268 us after their ``END`` beat (0.22 us at 0fe77ac, before the push links).
   * - ``tests/unit/buffer/interface_check.py``, run by ``tests/unit/buffer/ooc.sh``
     - LUT levels on every ``sys_clk`` path between the units of the synthesized buffer
       manager (ingress slices, SDRAM controllers, the manager with its ports), at most one,
       at the receiver, and no register shared by two units.
     - run at a509125, no violation. 1,038 violations on the netlist of 5dc63a2 and three
       with the controllers' read command ready made combinational again. Not in CI, since
       it runs with the out-of-context build.
   * - ``tests/unit/egress/run.sh``
     - Link multiplexer with a link decoder, pacer, window, credit resynchronization,
       restart count, credit-clock loss, credit receiver and serializer, in both variants,
       each with planted faults.
     - run at 3dc24ad, pass, every planted fault caught (18 faults), and every bench
       builds under Icarus too.
   * - ``tests/unit/sched/run.sh``
     - ``tm_sched`` in both variants with directed cases (activation then pick, overtake,
       set clock, wide clock raised by a pick one and two cycles ahead, weights, adjacent
       groups, clear with held requests, forwarding one, two and three operations apart)
       and random traffic, every trace checked by the model. Every cycle it checks that
       each set's effective clock is ``C + O`` and at most ``D`` behind ``V``. In variant B
       the random flows include low-latency and shaped flows, the profiles are written and
       read back, and two directed cases check the low-latency order and the release of a
       shaped flow on time.
     - run at 889dbe0, pass. Three seeds per variant, about 20,000 operations each in
       variant A and 12,000 in variant B, every trace matching the model. The traces fail
       ``check-ops --lag-rule fixed``, and the planted faults of that commit are caught.
       With the variant B functions and without the realign rule (commit f4d27a0): pass,
       15,700 to 19,350 operations per variant B trace with 407 to 611 low-latency picks,
       178 to 221 picks of shaped flows and 90 to 112 releases, the latest 422 cycles after
       its due time. A stamp order inverted in the low-latency order fails the directed
       case, and a low-latency pick that advances its tag, or a hold decision that ignores
       the peak bucket, fails the model comparison.
       With both at 30cc6ba: pass, three seeds per variant. Variant A gives 20,744 to 22,154
       operations per trace, and on the testbench of 9badac9 its traces are byte for byte
       those of the RTL of 9badac9. Variant B gives 13,322 to 16,274 operations with 69 to
       141 releases, the latest 7,952 time units after its due time. With the lift of a
       low-latency pick of a flow's last packet taken out of the RTL, seed 1 of variant B
       fails the model comparison.
   * - ``tests/unit/stats/run.sh``
     - ``tm_stats_delay`` and ``tm_stats`` in both variants. Packets of four channels
       interleaved word by word on the read stream, delays up to the full 32 bits and
       across the wrap, flows over the whole range and above ``CORE_FLOWS``, arrival
       events and register reads alongside, clear on write, an access and a delay waiting
       together at 16 offsets, a ``sys_clk`` reset that cuts a packet, and a ``sched_clk``
       reset with delays in its sweep. Every mark is compared exactly with a reference
       that counts time like the buffer manager. Five planted faults, each in a copy of
       the RTL: the last delay kept instead of the largest, one delay holder for all
       channels, no clear on write, a prescaler one cycle short, and a delay taken from the
       FIFO while an access waits.
     - run at c7ac0ac, pass in both variants, every planted fault caught, and the bench
       builds under Icarus.

Admission at the reserve and queue limit
----------------------------------------

The buffer manager decides on admission when it takes a frame's ``START`` beat (see
Admission in *Scheduler*). A frame is dropped with ``DROP_RESERVE`` when the free pool is at
or below the admission reserve or the chip the allocation must use has no free descriptor,
and with ``DROP_QUEUE_LIMIT`` when its flow already holds the queue limit of packets. While
the other port holds an admitted frame of the same flow between its ``START`` and ``END``
beats, the limit counts one less, because that frame will join the queue too. Neither
Admission in *Scheduler* nor Where requests meet in *Interface* states this last rule yet.

The three directed scenarios of the buffer unit test check these rules exactly. Dispatches
are held back, every frame is sent right after the one before it on its port, and every
frame's event must be the one expected. For example, at a limit of 5 one port sends eight
frames of flow 3 and must see five arrivals and then three drops. A frame is held open by
stopping its port after the ``START`` beat has been taken, and the other port starts only
32 cycles later.

.. list-table:: Directed admission scenarios, run at 0fe77ac
   :header-rows: 1
   :widths: 16 60 24

   * - Scenario
     - Cases, with the outcome of each frame in turn (A arrival, Q and R dropped at the
       limit and the reserve, F bad FCS)
     - Result
   * - ``limits``
     - Limit 5 from one port AAAAAQQQ, then Q from the other port, one dispatch, AQ.
       A frame open on either port in turn with AAAAQQ from the other, the open frame A,
       then Q, one dispatch, AQ. Four queued, a frame opened (A) and Q beside it, Q after
       it ended. A frame of another flow open beside AAAAAQ. Limit 1 with AQQ, a dispatch,
       AQ, and QQ beside an open frame. The limit lowered from 5 to 0 while a frame is open
       (QQ). Limit 0 with QQQ, a dropped frame held open (Q) beside QQ.
     - pass, 64 frames, 33 arrivals
   * - ``reserve``
     - Reserve 16,378: AAAAAARRR and 16,378 free, R from the other port, a release and
       AR, a second release, F, and AR once the bad frame's descriptor is back
     - pass
   * - ``pool``
     - Reserve 0: 16,380 frames over 16 flows on both ports, all A, then AAAARR and R from
       the other port with no descriptor free, then eight rounds of one release and AR
     - pass, every release on the chip of the release before, so the allocation had to
       use the chip whose turn it was not

We also planted each fault below in a scratch copy of ``tm_buffer`` at 0fe77ac and ran the
three scenarios on it. The unit test's own planted faults (``limit``, ``open``, ``reserve``
and ``pool`` in its README) act through the configuration the bench gives the buffer and are
run by ``run.sh`` every time. The scratch faults are not committed and no later run repeats
them, and none of them is a row of ``tests/mutation/faults.csv``.

.. list-table:: Faults planted in a scratch copy of ``tm_buffer``, at 0fe77ac
   :header-rows: 1
   :widths: 40 18 42

   * - Fault
     - Caught by
     - First failure
   * - limit compare ``>=`` made ``>``
     - ``limits``
     - limit 5, frame 6 of AAAAAQQQ arrived
   * - one-less limit compare ``>=`` made ``>``
     - ``limits``
     - frame 5 of AAAAQQ beside an open frame arrived
   * - open frame of the other port ignored
     - ``limits``
     - the same frame
   * - open frame of any flow counted
     - ``limits``
     - frame 5 of AAAAAQ beside another flow's open frame dropped
   * - one-less limit wrapping to 16,383 at limit 0
     - ``limits``
     - limit lowered to 0, frame 1 of QQ arrived
   * - reserve compare ``>`` made ``>=``
     - ``reserve``
     - frame 7 of AAAAAARRR arrived, free count below the reserve
   * - reserve compare one higher
     - ``reserve``, ``pool``
     - frame 6 of AAAAAARRR dropped
   * - allocation fixed to the chip whose turn it is
     - ``pool``
     - after release 2, frame 1 of AR dropped
   * - chip check removed from the room condition
     - none
     - equivalent

The last fault cannot be caught, because the allocation falls back to the other chip, so the
chosen chip is empty only when both are, and the free pool is then at or below any reserve.

Some cases are left open. The descriptor of a frame dropped at its ``END`` beat comes back
only once the writes of its slot have been issued. In our first version of ``reserve`` a
good frame sent right after a bad one at the reserve was dropped with ``DROP_RESERVE`` and
the frame after it was admitted. The specification does not say when that descriptor
returns, so the scenario now waits for it. Two ports starting frames of one flow within a
few cycles of each other are not tested, because which start the engine takes first is
free. Whether a frame dropped at its ``START`` beat and held open shortens the limit is
checked only at limit 0, where it cannot matter. ``run.sh`` uses seed 1, and the three
scenarios also passed with seeds 2 and 3 at 0fe77ac.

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
     - 22 scenarios: ``smoke``, ``mixed_bonded``, ``narrow_wide``, ``activation_pick``,
       ``overtake_plain``, ``overtake_credit_loss``, ``sequence_order``, ``latency_load``,
       ``order_bonded_short``, ``resume_lineup``, ``modulator_restart``, ``stale_dispatch``,
       ``restart_in_window``, ``link_loss``, ``queue_delay``, ``slow_oscillator``, and the
       resets ``reset_rgmii0``, ``reset_rgmii1``, ``reset_sys``, ``reset_sched``,
       ``reset_egress`` and ``reset_credit``.
     - run at d51f57f in a clean clone as CI runs it, 22 of 22 pass with every trace
       matching the model under the realign rule. Worst arrival to eligible 437 ns, worst
       out of sequence at the RF 486 us. Earlier runs: 17 of 17 at 3dc24ad, 20 of 20 with
       the RTL of c7ac0ac, 19 of 19 at db6037e.
       At 30cc6ba, 22 of 22 pass, and the traces of ``smoke``, ``mixed_bonded``,
       ``narrow_wide`` and ``reset_sched`` are byte for byte those of 9badac9.
       At a509125, with the push links in the shell, 22 of 22 pass, worst arrival to
       eligible 505 ns (``stale_dispatch``).
   * - CI set on variant B (``python3 tb/run_tests.py --variant B``)
     - The same 22 scenarios built with ``TM_VARIANT_B``, outside CI. No scenario sets a
       class or a profile.
     - run at 237bd43, 14 of 22 pass, ``smoke`` among them with every pick matching the
       model. ``mixed_bonded``, ``narrow_wide``, ``order_bonded_short`` and
       ``sequence_order`` send every packet to flows whose group in variant B (1,024 flows
       per group) lies on channels that the scenario does not enable, so nothing leaves.
       These scenarios are written for variant A. ``reset_sched`` fails its model check
       because the flow configuration written after the reset is lost in the longer sweep
       of variant B (4,096 cycles) and flow 1 is announced with an inverse weight of 0 (the
       open item under Tag engine in *Scheduler*). ``latency_load``, ``link_loss`` and
       ``modulator_restart`` fail (time limit, 0 Mb/s on channel 0 after its last link
       loss, 7 frames of flow 1 never leave), and their cause has not been found.
       At a509125 the same eight fail and the other 14 pass.
   * - ``stale_dispatch``, ``restart_in_window``, in the CI set
     - ``sys_clk`` resets while every group picks, and a modulator restart while a
       channel's count lies within one window of 0, the two counterexamples of the
       protocol models.
     - run at d51f57f, pass. Each failed on the design without its fix (commit 086d53c).
   * - ``link_loss``, in the CI set
     - Three 1,518-byte packets of channel 0 (one, and later two in a row) and one of
       channel 1 are corrupted on the egress link at the 4,096-byte window, while bonded
       and single-channel flows keep every channel of the group backlogged. The modulator
       model rejects them by CRC-32 and leaves them out of ``A``. The checks accept exactly
       those packets as lost. Each channel must send its next packet within 300 us of a
       loss and carry its flows afterwards, and channel 0 must keep at least 45 Mb/s of
       its 60 Mb/s from its last loss until the sources stop.
     - run at 664edb6, pass (59 s in a CI set run of 20 of 20 passing). The next packet
       came at most 196 us after a loss on channel 0 and 199 us on channel 1, which is the
       pacer's refill of a maximum-size packet at 60 Mb/s. Channel 0 carried 55.5 Mb/s and
       22 packets after its last loss. The lost packets were three of the single-channel
       flow and one of the bonded flow. With the reload visit of a ``READY`` channel
       removed, channel 0 stopped after its second loss and 39 frames never left. With
       only the reload of ``T`` removed, the channel still picked once per reload visit,
       one 60-byte packet every 58 us. Its third loss then came only after the sources
       had stopped, and it failed the packet and flow checks, and the rate check for want
       of a measurement. Neither fault is a row of ``tests/mutation/faults.csv``, because
       none of its operators produces them.
   * - queue-delay marks (every scenario, ``queue_delay`` in the CI set)
     - At the end of every scenario the testbench reads the mark of every configured flow
       (``0xC000 + f``). In a run without a reset of ``sys_clk``, ``sched_clk`` or
       ``egress_clk`` each mark is bounded by the delays of the flow's packets from the end
       of the frame at the RGMII pins to the end of the packet at the modulator model (see
       the rule below). ``queue_delay`` builds a backlog of five 1,518-byte frames on one
       channel that drains for about 0.8 ms, then sends a frame that waits little.
     - run with the RTL of c7ac0ac, pass. With the last delay kept instead
       of the largest (planted in the RTL for one run), ``queue_delay`` fails on every flow
       (flow 1 reads 2 us against a lower bound of 691.8 us). Self-test fault 12 (marks
       500 us high in the stand-in) is caught by the upper bound.
   * - ``slow_oscillator``, in the CI set
     - ``queue_delay`` with the board oscillator 20 ppm slow.
     - run at d51f57f, pass. It failed at 479265e and c7ac0ac, where every packet reached
       the modulator model with wrong bytes from about 600 us on. The cause was the PLL
       model, whose outputs each took the period of the last reference edge pair, rounded to
       1 ps, at their own times, so the SDRAM capture clock walked off ``sys_clk``. The model
       now averages the period since lock and places every edge from an accumulated time
       (commit f3eb074).
   * - long set (``make sim-long``)
     - ``lineup_long`` (every channel busy over three credit-clock losses) and
       ``order_bonded_long`` (out of sequence over several milliseconds).
     - built, not run at 3dc24ad
   * - four-state run (``make sim-x``)
     - ``sim_x`` under Icarus. It fails on any control output that is unknown at two
       samples 0.5 ns apart after reset, and on unknown register read data.
     - run at 3dc24ad, pass (656 s under Icarus). The channel state sweep after reset
       made it pass (commit 8183d61). Before it, the channel status read unknown and no
       packet left. Run again with the RTL of c7ac0ac and the queue-delay reads, pass.
   * - testbench self-test (``make sim-self``)
     - The testbench against a behavioural stand-in of ``tm_top`` with planted faults that
       it must catch.
     - built, not run at 3dc24ad. Run with the queue-delay check, 12 of 12 as expected
       (the clean run passes, every fault is caught).
   * - line coverage (``make sim-cov``)
     - The CI set with line coverage of the RTL, measured by Verilator. The requirement is
       90 % of the lines.
     - run at 3dc24ad, 93.7 % (2,549 of 2,721 lines). The statistics unit (57.0 %), the
       MDIO master (51.6 %) and the shell registers (80.3 %) are the least covered.
   * - netlist smoke test (``make sim-netlist``)
     - The ``smoke`` scenario on the synthesized netlist of variant A, with the yosys cell
       models and models of our own for ``DP16KD`` and ``MULT18X18D``.
     - run at 59fd5b7 from a clean clone, pass, 10 packets, with the cell models and their
       checks passing (see *Smoke test on the synthesized netlist, first runs*). It failed at
       2321199 by stalling after five packets, and the cause was not found before that code
       was replaced. The trace is not compared, because synthesis removes the trace port. It
       was not run again after 59fd5b7.

The bounds of a queue-delay mark follow from where the delay is measured (see Queue delay
in *Specification*). The stamp is taken after the first bytes of the frame at the pins and
the read comes before the end of the packet on the link, so a mark may exceed a packet's
delay at the pins by the frame's wire time, ``(L + 12) x 8`` ns, plus 1 us of rounding. It
may fall short by 20 us for the stamp to lag the end of the frame (a 2 KB receive FIFO at
1 Gb/s and the engine), 10 us for the rest of the read, 1 us of rounding, and the link time
of ``1.2 x window + 1,530`` bytes for every enabled channel at 373.5 MB/s, which bounds what
the link multiplexer can send ahead of the packet. Both bounds also allow 100 ppm of the
delay for the oscillator. With four channels at a window of 4,096 bytes the lower tolerance
is 100 us, and with all 32 channels 583 us.

The frames that overlap a reset may be lost as the specification allows, and the traffic
check accepts exactly those. Packets lost on the link are accepted only where a scenario
asks for the loss, and their number must match. The testbench does not read the framer
overflow flag.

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
   * - synthesis of variant B (``make synth-b``)
     - Variant B synthesized as shell and core and joined, with its block RAM count.
     - run at 30cc6ba, pass. 27,757 LUT4, 3,086 carry cells, 270 LUT RAM cells, 25,485
       flip-flops, 192 of 208 block RAMs and 3 multipliers before placement. Variant A at
       the same commit has 27,106 LUT4, 3,197 carry cells, 304 LUT RAM cells, 27,154
       flip-flops, 138 block RAMs and 1 multiplier. Its core has the flip-flops, block RAMs
       and multiplier of the core of 9badac9 (21,277, 87 and 1), and 21,786 LUT4 and 2,256
       carry cells against 21,826 and 2,242, because the mapping of the changed source of
       ``tm_sched`` differs while its logic in variant A does not.
   * - constraint check (``tools/check_constraints.py``)
     - Every clock target and every port's pin and I/O standard against the pin plan and
       the clocks of the specification.
     - run at 3dc24ad, pass (158 ports, 9 clocks)
   * - shell identity (``make identity``)
     - Every image holds the standalone shell netlist unchanged.
     - run in the second routed round, pass for A, B and the golden image
   * - shell placement (``make placement-check``)
     - Every shell cell on the same BEL in A, B and the golden image.
     - run at f8a0fe4 against the record of a variant A closure run at 8867e0f, pass with
       the static placer on seed 1, and for A and B also on seed 2. A, B and the golden image
       held all 14,264 shell cells on the BELs of that run (see *Shell placement lock*). The closure run misses
       ``sys_clk``, so no lock is committed and ``make full`` still places the shell freely.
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
