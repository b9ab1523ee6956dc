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
       expected result of each (``cases.txt``), compares long generated traces with an
       unbounded reference across tag wraps, and shows that a corrupted trace is caught.
     - built
   * - traffic check, ``model/tests/test_traffic.py``
     - Reads a testbench folder (frames in, frames out, configuration, summary) and checks
       per-flow order, counted drops, sequence restarts after a reset and malformed input.
     - built
   * - fairness runs of the model
     - On long generated traces, two backlogged flows of one group with the same channel
       set never differ in normalized service by more than one maximum-size packet per
       channel of the group, and a flow with less normalized service is never denied a
       channel of its set by a flow of another set.
     - not built yet
   * - Murphi, descriptor and event protocol (``model/murphi/descriptors.m``)
     - One flow, one channel, two descriptors, four frames, one reset each of ``sys_clk``
       and ``sched_clk``. Checks slot ownership, write before read, the queue against the
       core's count, and deadlock.
     - built
   * - Murphi, credit accounting
     - ``RESYNC``, idle reload and jump rejection against a modulator that restarts.
     - not built yet
   * - Murphi, tag engine pipeline
     - The engine cycle by cycle with its tables, forwarding and pick hold, against the
       sequential arithmetic.
     - not built yet
   * - unit tests, ``tests/unit/``
     - Ingress, buffer manager and egress units alone with their own testbenches.
     - not built yet
   * - top-level tests, ``tests/cases/tb/``
     - RGMII frames with stalls, FCS errors and drifting clocks, the project's own SDRAM
       models, a modulator model that checks framing, CRCs and sequence numbers and returns
       credits, loss of the credit clock, each domain reset alone in mid-traffic with an
       access in the first cycle after it ends. Every test checks its trace against the
       model.
     - not built yet
   * - line coverage
     - The top-level tests must cover 90 % of the RTL lines, measured with Verilator.
     - not built yet
   * - netlist smoke test
     - One short top-level test on the synthesized netlist.
     - not built yet
   * - four-state run
     - A short Icarus run showing no unknown value on any control output after reset.
     - not built yet
   * - mutation checks
     - CI plants bugs in copies of the design, one of them in the constraints or flow
       settings, from a committed table of lines and operators, and fails unless a check
       catches each.
     - not built yet

``make model`` runs the Murphi models outside CI. A model that runs for more than five
minutes is cut down, and this page then says what it leaves out. The descriptor model
leaves out multiple flows and channels, slot sizes above two words and more than one reset
of each domain.
