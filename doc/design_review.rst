Design review
=============

The plan was reviewed against the requirements by working concrete cases through it. The
first table holds the faults found in the plan, the second those found when the fixes were
worked through, and the third those that the protocol models found before the RTL was
written.

Each row names the tests that cover it. Top-level tests are the scenarios of
``tests/cases/tb/``, and every one of them also checks its scheduler trace against the tag
model, the worst arrival to eligible against 2 us, and the worst out-of-sequence time at the
modulator's link input and at its RF against 1 ms. Model cases are the trace files of
``tests/cases/model/``, and long model runs are the tests of ``model/tests/test_longrun.py``.
At commit 3dc24ad every top-level test of the CI set passed, and so did every model test
(82 of 82). The Murphi models passed and caught each of their planted faults. Where a row
says otherwise, it says so.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 28 32

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A modem hears only channel 6 of group 1. Its flow is either picked on channels 4, 5
       and 7 as well, or channel 6 must leave the group.
     - high
     - Every flow has a channel set, either one slot or the whole group, and each set has
       its own tree. A pick for channel ``c`` compares the roots of its slot's tree and of
       the group's tree.
     - top-level tests ``mixed_bonded`` and ``narrow_wide``, model case ``offset``, long
       model runs ``test_same_set_pairs_stay_within_the_bound`` and
       ``test_wide_first_rule_breaks_the_other_set_check``. The check across sets of the
       mixed long run passes with the RTL's rule, which realigns a lagging set when the
       competition changes (see Lag credit in *Scheduler*), and
       ``test_check_across_sets_passes_and_fails_with_the_fixed_rule`` shows it failing
       with the earlier rule.
   * - 2
     - After a resume, 31 channels hold the link multiplexer for 126 us while channel 31
       with 800 bytes queued picks 1,518 bytes, which needs 2,318 bytes of a 2,048-byte
       framer FIFO. The stalled read blocks every channel and ingress.
     - high
     - A channel asks only while its words in flight plus 383 fit in 512. The multiplexer
       uses deficit round robin by bytes.
     - top-level test ``resume_lineup``. No check reads the framer overflow flag yet.
   * - 3
     - An activation enters the engine in cycle 100 and a pick of the same group in cycle
       101. The root does not yet show the flow, so the RTL picks another flow than the
       model.
     - high
     - A pick waits until no earlier operation on its group is in the engine or the trees.
     - top-level test ``activation_pick`` (an activation followed by a pick of its group 18
       cycles later), model cases ``hold`` and
       ``hold_other_group``, the activation case of the ``tm_sched`` unit test, the Murphi
       model ``tag_pipeline.m`` with its planted early pick, and the trace comparison of
       every top-level test
   * - 4
     - A 1,518-byte packet on chip 0 is picked on channel 0 before a 64-byte packet of the
       same flow on chip 1 on channel 1. The short read ends first, so the multiplexer
       numbered it first.
     - high
     - The core assigns the sequence number at the pick. It goes out with the dispatch and
       comes back as word 0 of the read stream.
     - top-level test ``sequence_order``, and the sequence check of the modulator model on
       every test
   * - 5
     - A flow's last packet is picked just before the credit clock stops and the next one
       arrives. The reply is held by the frozen engine, or the arrival comes while the flow
       is still picked and the empty reply strands it.
     - high
     - The core counts packets from the events, activates on a count from 0 to 1, and uses
       the reply's head length only while the count is above 0. During a loss only picks
       stop.
     - top-level tests ``overtake_plain`` (30 overtakes) and ``overtake_credit_loss``,
       model case ``overtake``, the overtake case of the ``tm_sched`` unit test, and the
       Murphi model ``descriptors.m``
   * - 6
     - ``sched_clk`` resets alone while the modulator's count for channel 7 is 45,000. The
       available credit wraps negative and the channel never asks again, or at 20,000 it
       sends 13 maximum-size packets into a few KB.
     - high
     - The modulator reports cumulative ``A`` and queued ``Q``. After every reset on the
       credit path and on clock return the channel waits in ``RESYNC`` and reloads ``T``
       from ``A``. A jump beyond the window is rejected.
     - top-level tests ``reset_sched``, ``reset_sys``, ``reset_egress``, ``reset_credit``
       and ``modulator_restart``, the credit cases of the egress unit test, and the Murphi
       model ``credit.m``
   * - 7
     - ``sched_clk`` resets while flow 300 is at its queue limit. The core forgets the flow,
       the shell keeps 64 descriptors, and every new frame of the flow is dropped. A
       crossing FIFO whose writer resets alone replays 27 stale events.
     - high
     - After a core reset the shell announces every non-empty queue. A ``sys_clk`` reset
       drops the buffer and sends ``EV_CLEAR``. A crossing FIFO resets on both sides when
       either side resets.
     - top-level tests ``reset_sched``, ``reset_sys``, ``reset_rgmii0`` and
       ``reset_rgmii1``, the ``sysreset`` and ``schedreset`` cases of the buffer unit test
       (all 16,384 descriptors free after the drain), the Murphi model ``descriptors.m``
       and model case ``clear``
   * - 8
     - An 11-bit arrival stamp in 64 us units wraps at 131 ms. A packet held 200 ms during
       a loss of the credit clock reads 69 ms.
     - medium
     - Word 0 of every slot holds a 32-bit arrival time in microseconds.
     - the buffer unit test checks the stamp of every packet it reads. A packet held
       longer than 131 ms is not tested, and waits for the delay statistic, which is not
       built.
   * - 9
     - The unit estimates of variant A sum to 52,940 LUTs against the cap of 52,900.
     - high
     - One time-shared channel pipeline and one update pipeline per sorter group. The
       budget per unit is in *Budgets*.
     - the second routed round of variant A, 37,120 LUTs after routing (see Logic, block
       RAM and multipliers in *Budgets*). That run did not meet every clock.
   * - 10
     - A 64-byte frame's write waits 390 cycles behind a 1,518-byte read and is eligible
       after 3.4 us. After a credit-clock return 32 picks queue 50 us of reads and a
       receive FIFO overflows in 33 us.
     - high
     - Separate write and read queues per chip with writes first, reads in bursts of at
       most 64 words, reads in flight capped, and enqueue never waits for the SDRAM.
     - top-level tests ``latency_load`` (worst arrival to eligible 418 ns) and
       ``resume_lineup``, whose receive counters must show no FIFO overflow, and the
       ``rate64`` and ``rate1518`` cases of the buffer unit test (every arrival event within
       2 us of its ``END`` beat at full line rate with full read load)
   * - 11
     - With a 16 KB modulator window at 60 Mb/s, packets of one flow leave 2.2 ms apart,
       and the pacer lost tokens while a pick was pending.
     - high
     - A window register per channel bounds the committed bytes, about 4 KB at 60 Mb/s.
       The bucket cap includes the worst pick delay.
     - top-level test ``order_bonded_short`` (worst 452 us at the RF), the pacer and
       window cases of the egress unit test. The long scenario ``order_bonded_long`` is
       outside CI and was not run at commit 3dc24ad.
   * - 12
     - A single-channel flow beside a bonded flow of equal weight lags the group clock by
       about 2.5e11 tag units a second, so its signed comparison wraps within 10 ms.
     - high
     - Tags are kept within ``D`` of the group clock, now by per-set offsets (second
       review, case 1).
     - top-level test ``narrow_wide``, ``test_wrapping_tags_match_unbounded_reference``,
       model case ``offset``, and the long model runs, whose group clocks wrap hundreds of
       times
   * - 13
     - Per-channel trees over 1,024 flows, the shell sized for 4,096 flows, the shaper and
       the statistics bring variant B to about 202 of 208 block RAMs.
     - medium
     - An exact count is kept in *Budgets*. The sorter uses five trees per group, one for
       bonded flows and one per channel for single-channel flows.
     - the second routed round of variant B, 149 of 208 block RAMs without the low-latency
       class and the shaper. With them, the synthesis of variant B at commit f46b81d counts
       184 of 208. CI synthesizes variant A only.

Review of the fixes
-------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Two single-channel flows of different weights share a channel beside a bonded
       flow. Both fall behind ``V - D`` and are clamped to the same tag, so their weights
       no longer count.
     - high
     - Each set has its own clock and offset. The clamp moves the offset of the whole set
       and leaves the differences inside it.
     - long model run ``case1`` of ``test_second_review_cases`` (4:1 kept), model case
       ``offset``, the weights case of the ``tm_sched`` unit test
   * - 2
     - Packets lost on the link were counted in ``T`` and never in ``A``, so the channel's
       window shrank for good.
     - high
     - Idle reload sets ``T`` to ``A`` while the channel has had nothing in flight for
       ``resync_wait`` cycles.
     - Murphi model ``credit.m`` (two link losses, and its planted fault without the idle
       reload), the idle reload case of the egress unit test, top-level test ``link_loss``
       (three maximum-size packets of one channel and one of a bonded flow lost at the
       4,096-byte window, passed at 664edb6, and fails with the idle reload of a ``READY``
       channel removed)
   * - 3
     - After a ``sched_clk`` reset the header FIFO of a channel was empty while reads of
       earlier dispatches were still arriving, so headers were paired with the wrong
       packets.
     - high
     - The sequence number goes out with the dispatch and comes back as word 0 of the read
       stream, and the flush waits for ``reads_idle`` before it clears the framer FIFOs.
     - top-level test ``reset_sched`` and ``test_reset_allows_a_sequence_restart`` of the
       traffic check
   * - 4
     - ``T`` was reloaded from ``A`` while packets of the channel were still in flight, and
       the channel blocked.
     - high
     - ``RESYNC`` waits until the words in flight are 0 and then for a message received
       ``resync_wait`` cycles later.
     - Murphi model ``credit.m``, whose planted reload with packets in flight breaks the
       window invariant, and top-level test ``reset_credit``
   * - 5
     - Two channels of a group picked close together. The second pick ran while the first
       winner was out of its tree and skipped a flow that was due.
     - high
     - The group's next pick waits until the reply of its previous pick has returned.
     - model case ``hold``, long model run ``case5``, top-level test ``activation_pick``,
       and the Murphi model ``tag_pipeline.m`` with its planted pick while a reply is owed
   * - 6
     - An arrival overtook an empty reply of the same flow, and the packet was never
       scheduled.
     - high
     - The pending bit keeps the flow out of its tree until the reply, and the saved length
       gives the reply a head length.
     - model case ``overtake``, long model run ``case6``, top-level test
       ``overtake_plain``

Found by the protocol models
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A frame is linked and announced, ``sys_clk`` resets, and the core picks the flow
       before it has seen ``EV_CLEAR``. The shell serves the stale dispatch from its empty
       queue and the core receives a reply it never asked for, or, with a new frame linked
       in between, the dispatch unlinks a packet the core does not know about.
     - high
     - After a ``sys_clk`` reset or a core reset the shell drops every dispatch until the
       core's clear acknowledge, a dispatch of flow ``0xFFF`` that the core queues behind
       every earlier dispatch.
     - Murphi model ``descriptors.m`` and its planted fault without the clear
       acknowledge, top-level test ``reset_sys``. The top-level test ``stale_dispatch``,
       which resets ``sys_clk`` while every group picks, is not written yet.
   * - 2
     - The modulator restarts while our count ``T`` lies within one window of 0, so the
       new ``A`` of 0 passes the jump check and the channel picks with packets still in
       flight, beyond its window. With a 4 KB window that happens one time in 16.
     - high
     - The credit message carries a 3-bit restart count, and a change of it puts the
       channel into ``RESYNC``.
     - Murphi model ``credit.m`` and its planted fault without the restart count, the
       restart count case of the egress unit test, top-level test ``modulator_restart``.
       The top-level test ``restart_in_window``, which places the restart inside the
       window, is not written yet.
   * - 3
     - With registered table reads, an operation presents its address one edge before its
       data and writes back two edges after that, so the three operations ahead of it can
       still change the flow it reads. Forwarding from the adjacent operation only, as the
       plan had it, misses two of them. The model fails on two arrivals of one flow three
       cycles apart.
     - high
     - The table RAM returns a write to the address it reads in the same cycle, and the
       data and execute stages take the flow from write-back when the operation one or two
       ahead has the same flow.
     - Murphi model ``tag_pipeline.m`` and its planted fault with forwarding from two
       operations only, and the forwarding case of the ``tm_sched`` unit test (two
       arrivals of one flow one, two and three operations apart)
