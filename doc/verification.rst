Verification plan
=================

The reference for the scheduler is the bit-exact Python model of the tag arithmetic in
``model/``. The top-level testbench records the operation trace at the tag engine input and
the packets decoded by its modulator model, and the model checks both. Every check must be
seen to fail once on a bad input, and a check that cannot run counts as failed.

.. list-table::
   :header-rows: 1
   :widths: 26 54 20

   * - Check
     - What it covers
     - State
   * - tag model, ``model/tests/test_tags.py``
     - Replays the hand-written traces of ``tests/cases/model/`` for both variants with the
       expected result of each (``cases.txt``), compares generated traces with an unbounded
       reference across tag wraps, and shows that a corrupted trace is caught.
     - built
   * - long model runs, ``model/tests/test_longrun.py``
     - Long generated runs of both variants. Two backlogged flows of one group with the same
       channel set never differ in normalized service by more than one maximum-size packet
       per channel of the group, and a flow with less normalized service is never denied a
       channel of its set by a flow of another set. Each check is shown to fail with a
       deliberately unfair rule, and the second review's cases 1, 5 and 6 run past tag
       wraps.
     - built. The 20 s runs keep the same-set spread within 0.500 of its bound in both
       variants, and the check across sets fails (see Lag credit in *Scheduler*).
   * - traffic check, ``model/tests/test_traffic.py``
     - Reads a testbench folder and checks per-flow order, counted drops, sequence restarts
       after a reset, the latency and order limits, and malformed input.
     - built
   * - Murphi, ``model/murphi/descriptors.m``
     - One flow, one channel, one descriptor per chip, two words per slot, four frames, one
       reset each of ``sys_clk`` and ``sched_clk``. Checks slot ownership, write before
       read, the queue against the core's count, and the clear acknowledge.
     - built, 1,096,012 states, no error
   * - Murphi, ``model/murphi/credit.m``
     - One channel with counters modulo 16, a window of 4, two link losses, a modulator
       restart, a scheduler reset and a clock outage. Checks that the committed bytes never
       exceed the window and that the channel can always pick again.
     - built, 4,620,194 states, no error
   * - Murphi, tag engine pipeline
     - The engine cycle by cycle with its tables, forwarding and pick hold, against the
       sequential arithmetic.
     - not built yet
   * - unit test, ``tests/unit/ingress/``
     - Both receive ports, the SPI port and the shell registers in Verilator and Icarus,
       with nine planted faults that it must catch.
     - built
   * - unit tests, ``tests/unit/buffer/``, ``tests/unit/egress/``, ``tests/unit/sched/``
     - Buffer manager with the SDRAM model, link multiplexer with a link decoder, tag engine
       against the model.
     - written, not yet committed
   * - top-level tests, ``tests/cases/tb/``
     - RGMII frames with stalls, FCS errors and drifting clocks, the project's own SDRAM
       models, a modulator model that checks framing, CRCs and sequence numbers and returns
       credits, loss of the credit clock, each domain reset alone in mid-traffic with an
       access in the first cycle after it ends. Every test checks its trace against the
       model, the worst arrival to eligible against 2 us and the worst out-of-sequence time
       against 1 ms. Run by ``tb/run_tests.py``.
     - written, run only against the behavioural stand-in ``tb/selftest/stub_tm_top.sv``
   * - line coverage
     - The top-level tests must cover 90 % of the RTL lines, measured with Verilator.
     - not built yet
   * - netlist smoke test
     - The ``smoke`` test on the synthesized netlist.
     - not built yet
   * - four-state run
     - A short Icarus run showing no unknown value on any control output after reset.
     - not built yet
   * - mutation checks
     - CI plants bugs in copies of the design, one of them in the constraints or flow
       settings, from a committed table of lines and operators, and fails unless a check
       catches each.
     - not built yet

The requirements ask that any two backlogged flows of one group stay within one
maximum-size packet per channel of the group in normalized service. Two flows of different
sets cannot meet that in general. A single-channel flow beside a bonded flow of equal weight,
alone in a group of four channels at 60 Mb/s, gets 60 Mb/s against 180 Mb/s, because it can
use no other channel. The bound is therefore checked for flows of the same set, and for
flows of different sets the model checks that the less-served flow is never denied a channel
of its own set.

The Murphi models are run by ``model/murphi/run_models.py``, which also plants one fault
per check in a copy of each model and fails unless the model reports it. Both models finish
in under 20 s, well inside the five-minute limit. They leave out several flows and channels,
so interleaving between flows and the announce walk over many queues are covered only by the
rule that the walk sends no arrival for a flow it has not reached. In the descriptor model
every event passes one ordered FIFO, so the pending bit and the saved length are never
needed there. The credit model takes the resync wait as covering the wire delay and the age
of a message. The ``make model`` target that runs them is not in the Makefile yet.

The protocol models decided two rules of the specification: the clear acknowledge in the
dispatch stream (see Dispatch in *Formats*) and the restart count in the credit message
(see Credit accounting in *Scheduler*). The restart count is built. The clear acknowledge is
sent by the core, but the buffer manager does not act on it yet.
