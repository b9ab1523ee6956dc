Budgets
=======

The figures on this page are derived by arithmetic from the formats and the rules of the
specification unless a run is named. SDRAM timing comes from the part we model, a 256 Mbit
x32 SDR SDRAM with four banks of 4,096 rows of 512 columns at CAS latency 3 and 125 MHz.
Its figures are assumed until the board's part is confirmed.

.. list-table:: Assumed SDRAM timing, in 8 ns cycles
   :header-rows: 1

   * - tRCD
     - tRP
     - tRAS
     - tRC
     - tWR
     - tMRD
     - tRFC
     - Refresh
   * - 3
     - 3
     - 6
     - 9
     - 2
     - 2
     - 9
     - 4,096 rows per 64 ms, one command every 15.6 us

Arrivals and scheduler operations
---------------------------------

A 64-byte frame takes 84 bytes on the wire with preamble and gap, so two ports at 1 Gb/s
bring at most 2 x 10^9 / (84 x 8) = 2.98 M frames per second.

Channels are paced in ``L`` bytes, so all 32 channels at 60 Mb/s take at most 1.92 x 10^9 /
(8 x 60) = 4.0 M picks per second at ``L`` = 60 while the buffer drains. Each pick has one
reply. The tag engine takes one operation per cycle, so it needs 2.98 + 4.0 + 4.0 = 11.0 M
operations per second against 90 M offered, a margin of 8 times.

A group of four channels at 60 Mb/s needs a pick every 2 us at ``L`` = 60, which is 180
``sched_clk`` cycles. Because of the pick hold a group is busy from the start of a pick
until its reply has been taken and has cleared the hold, so one such cycle must stay below
180 cycles.

.. list-table:: Pick cycle of one group, estimated from the RTL pipelines
   :header-rows: 1

   * - Stage
     - Cycles
   * - pick through the engine to its result
     - 7 ``sched_clk``
   * - dispatch queue, boundary registers and dispatch FIFO into ``sys_clk``
     - 3 ``sched_clk`` and 4 ``sys_clk``
   * - unlink in the buffer manager and ``EV_REPLY``
     - 4 ``sys_clk``
   * - event FIFO into ``sched_clk``, boundary registers and event buffer
     - 6 ``sched_clk``
   * - hold after the reply is issued
     - 17 ``sched_clk`` in variant B
   * - total
     - 33 ``sched_clk`` and 8 ``sys_clk``, 431 ns

That is 39 cycles of ``sched_clk`` against 180, more than four times margin. The figures are
read from the pipeline depths and are not yet measured.

SDRAM load
----------

Packets alternate between the two chips, so each chip takes half of them. A packet is
written once and read once, each time ``2 + ceil(L / 4)`` words. The controller
(``tm_sdram_ctrl``) runs the SDRAM at burst length 1 and streams one column per cycle after
an ACTIVE, in pieces of at most 64 words. It closes the row after each piece unless the
next command continues on the same row in the same direction. We charge every piece as if
the row were opened and closed around it, with no overlap between banks. A write piece
then costs ``tRCD + n + tWR + tRP``, or ``n + 8`` cycles, and a read piece costs
``tRCD + CL + n + tRP``, or ``n + 9`` cycles. The controller refreshes every 1,850 cycles
(14.8 us), and we charge 12 cycles for each refresh, 0.65 %.

.. list-table:: SDRAM load per chip at full ingress (2 x 1 Gb/s), derived
   :header-rows: 1

   * - ``L``
     - Frame
     - Words
     - Write cycles
     - Read cycles
     - Packets per chip
     - Busy with refresh
   * - 60
     - 64
     - 17
     - 25
     - 26
     - 1.488 M/s
     - 61.4 %
   * - 61
     - 65
     - 18
     - 26
     - 27
     - 1.471 M/s
     - 63.0 %
   * - 64
     - 68
     - 18
     - 26
     - 27
     - 1.420 M/s
     - 60.9 %
   * - 65
     - 69
     - 19
     - 27
     - 28
     - 1.404 M/s
     - 62.4 %
   * - 1,518
     - 1,522
     - 382
     - 430
     - 436
     - 81.1 k/s
     - 56.8 %

The worst case is the 65-byte frame (``L`` = 61), whose last word holds a single byte. At
63 % busy each chip keeps 37 % of its cycles free. The requirements plan both banks at 70 %
of their raw 4.0 Gb/s, 5.6 Gb/s against 3.92 Gb/s of traffic. Our count charges the row
overhead explicitly and stays below 70 % busy in every case.

Buffer depth
------------

The 16,384 descriptors bound the buffer. At the full egress rate of 1.92 Gb/s they hold
16,384 x 1,518 x 8 / 1.92 x 10^9 = 104 ms of maximum-size packets and 16,384 x 60 x 8 /
1.92 x 10^9 = 4.1 ms of minimum-size ones. The requirements quote about 6 ms for minimum
size, which counts the 84 wire bytes of each frame (5.7 ms). We keep their figure as the
external one and record that in ``L`` bytes the depth is 4.1 ms.

Egress link
-----------

Six lanes at 500 Mb/s carry 3 bytes per ``egress_clk`` cycle, 375 MB/s. One word in 256 is
an ALIGN word, which leaves 373.5 MB/s (2.99 Gb/s) for the byte stream. A link packet is
``L + 12`` bytes.

.. list-table:: Egress link load with every channel at 60 Mb/s, derived
   :header-rows: 1

   * - ``L``
     - Packets
     - Link bytes per second
     - Load
   * - 60
     - 4.00 M/s
     - 288 M
     - 77.1 %
   * - 64
     - 3.75 M/s
     - 285 M
     - 76.3 %
   * - 1,518
     - 158 k/s
     - 242 M
     - 64.8 %

Arrival to eligible
-------------------

A packet that arrives at an idle flow must be eligible within 2 us of its last byte at the
pin. The path never waits for the SDRAM, because the frame is linked and announced as soon
as its ``END`` beat is accepted.

.. list-table:: Arrival to eligible, estimated per stage
   :header-rows: 1

   * - Stage
     - Estimate
   * - RGMII capture, FCS check and ``END`` beat
     - 4 ``rgmii*_rx_clk`` cycles, 32 ns
   * - receive FIFO into ``sys_clk``
     - 4 ``sys_clk`` cycles, 32 ns
   * - link to the flow queue and ``EV_ARRIVAL``
     - 6 ``sys_clk`` cycles, 48 ns
   * - event FIFO into ``sched_clk`` and boundary registers
     - 6 ``sched_clk`` cycles, 67 ns
   * - tag engine and tree update to the root, ``7 + MEMBER_BITS``
     - 17 ``sched_clk`` cycles in variant B, 189 ns
   * - total
     - 0.37 us

The estimate leaves room for about 140 events ahead of the arrival in the event FIFO
before the limit is reached. The testbench measures the worst case at every arrival.

Out of sequence
---------------

A pick commits the packet within the channel's window, so it leaves the RF at most
``window / R`` after its pick plus its transit through the read path and the link
multiplexer. A later packet of the same flow on another channel leaves no earlier than its
own pick plus the shortest transit. Two packets of one bonded flow therefore leave at most
``window / R`` plus the spread of the transit apart. We budget that spread at 250 us, which
covers one full round of the link multiplexer with every channel sending a maximum-size
packet (32 x 1,530 bytes at 373.5 MB/s, 131 us) and the read queue. With a 4,096-byte
window at 60 Mb/s, ``window / R`` is 546 us, and the worst case is 0.80 ms of the 1 ms
limit. The same bound gives the largest window at a rate ``R``, ``R x 750 us / 8``.

To keep a channel busy the window must also cover a maximum-size packet plus the bytes
sent during the credit loop. The loop is one round of credit messages (18.4 us), one
message time (0.6 us) and the transit to the modulator in steady load, for which we allow
50 us, about 70 us in all, or 525 bytes at 60 Mb/s.

Register read latency
---------------------

A core read costs 4 ``sys_clk`` cycles in the SPI port, the shell register block and the
boundary registers, 3 ``sched_clk`` cycles to synchronize and broadcast the request, at most
32 cycles until the acknowledge or the time-out, and 4 ``sys_clk`` cycles to bring the answer
back. That is 64 ns plus 389 ns, 453 ns, against the 680 ns between the last address bit and
the falling edge that ends the dummy byte at 12.5 MHz. The SPI synchronizers take up to
3 ``sys_clk`` cycles (24 ns) of the rest.

Pins and banks
--------------

On the CABGA554 package the top side has banks 0 and 1 (32 and 40 user pins), the right
side banks 2 and 3 (32 and 48), the left side banks 7 and 6 (32 and 48), and the bottom
side only bank 4 (14 user pins) beside bank 8 (13 configuration pins, wired to the shared
flash). The board puts the SDRAM at 3.3 V on the top and bottom, Ethernet at 2.5 V on the
right and LVDS at 2.5 V on the left. True LVDS outputs exist only on the left and right
sides, which suits the board's choice.

A 32-bit SDR SDRAM needs 56 pins (clock, CKE, CS, RAS, CAS, WE, two bank address pins, 12
address pins, 4 DQM pins and 32 DQ pins). SDRAM A and the 9 other 3.3 V pins fit the 72 pins
of banks 0 and 1 (65 used). The bottom bank holds only 14 of the 56 pins of SDRAM B, so the other 42
go to bank 3, the lower bank of the right side, which must then run at 3.3 V. Ethernet keeps
bank 2, whose 32 pins cover the 27 it needs.

.. list-table:: Bank plan, from the generated pin plan
   :header-rows: 1

   * - Bank
     - Side
     - User pins
     - VCCIO
     - Use
     - Pins used
   * - 0
     - top
     - 32
     - 3.3 V
     - SDRAM A, ``clk_125`` on ``PCLKT0_0`` (A12)
     - 32
   * - 1
     - top
     - 40
     - 3.3 V
     - rest of SDRAM A, SPI, ``irq_n``, ``rst_n``, ``led``
     - 33
   * - 2
     - right, upper
     - 32
     - 2.5 V
     - both RGMII ports with ``rgmii0_rxc`` on ``PCLKT2_1`` (K23) and ``rgmii1_rxc`` on
       ``PCLKT2_0`` (N21), ``mdc``, ``mdio``, ``phy_rst_n``
     - 27
   * - 3
     - right, lower
     - 48
     - 3.3 V
     - SDRAM B
     - 42
   * - 4
     - bottom
     - 14
     - 3.3 V
     - SDRAM B
     - 14
   * - 6
     - left, lower
     - 48
     - 2.5 V
     - egress link, six data pairs and the clock pair (W4, V6) on true LVDS pairs
     - 14
   * - 7
     - left, upper
     - 32
     - 2.5 V
     - credit link, ``credit_clk`` on ``PCLKT7_1`` (K4, L4) and two data pairs
     - 6
   * - 8
     - bottom
     - 13
     - flash
     - configuration only
     - 0

The pin plan is generated by ``tools/pinplan.py`` from the Trellis I/O database, which
writes both the LPF and the table of every ball that this plan summarizes. It places 158
ports on 168 balls of 259, ten of them differential pairs. The PHYs add the RGMII delays in
both directions, and the SDRAM read data is captured on ``sdram_capture_clk``, whose phase
comes from the SDRAM interface timing budget.

Logic and block RAM
-------------------

Variant A is capped at 52,900 LUTs as nextpnr reports them after routing. The requirements'
unit estimates for variant A add up to 52,940 LUTs, 40 over the cap, so the cap governs and
the core must come in below its estimate. The saving is planned in the channel selectors
and pacers, which are one time-shared pipeline instead of 32 copies, and in the sorters,
whose five trees per group share one update pipeline.

The synthesized figures below come from Yosys 0.69 run on each unit alone before
placement, with the RTL as it stands, by ``read_slang --allow-use-before-declare --top
UNIT`` on the RTL files (with ``-DTM_VARIANT_B`` for variant B), ``synth_ecp5 -top UNIT``
and ``stat``. We count LUTs as LUT4 cells plus two for each
carry cell (``CCU2C``) and four for each distributed RAM cell (``TRELLIS_DPR16X4``). The
credit receiver, the LVDS serializer, the clocking and the top level were not part of the
run, and no placement or routing of the whole design has been run yet, so the cap is not
yet checked.

.. list-table:: LUT budget per unit
   :header-rows: 1

   * - Unit
     - Estimate (A)
     - Synthesized (A)
     - Synthesized (B)
   * - ingress MAC, parser and classifier, two (``tm_ingress_port``)
     - 6,000
     - 2,774
     - 2,774
   * - buffer manager and SDRAM controllers (``tm_buffer``)
     - 7,000
     - 4,053
     - 4,053
   * - tag engine, tag stores and member sorters (``tm_sched``)
     - 20,000
     - 10,190
     - 8,704
   * - channel selector and pacer (``tm_channel_pipe``)
     - 9,600
     - 2,387
     - 1,505
   * - framers and link multiplexer (rest of ``tm_egress``)
     - 7,840
     - 10,371
     - 6,061
   * - statistics, core and shell registers, SPI port
     - 2,500
     - 2,141
     - 2,146
   * - credit receiver, LVDS serializer, clocking
     - in the above
     - not run
     - not run
   * - total
     - 52,940
     - 31,916
     - 25,243

The time-shared channel pipeline comes in at a quarter of the estimate for 32 copies,
while the framers and the link multiplexer, whose per-channel FIFO pointers and 32-way
selection are not shared, exceed theirs by 2,531. The synthesized total of variant A
leaves 20,984 LUTs (40 %) under the cap for the units not yet run, the later queue-delay
statistic and the growth that placement brings.

Block RAMs are DP16KD blocks of 18 Kbit. The count per unit is taken from the same runs,
and the table sizes below show where it comes from. A sorter node holds a valid bit, the
member number and the 32-bit tag of its winner, 41 bits in variant A and 43 in variant B.
The sorter keeps its leaves in eight RAMs of one leaf position each and levels 3 and up in
one RAM per level shared by the five trees of every group. Its level RAMs are addressed by
group, set and node, and the set takes three address bits for five sets.

.. list-table:: Block RAM count per unit
   :header-rows: 1
   :widths: 30 40 15 15

   * - Unit
     - Contents
     - A
     - B
   * - ingress
     - per port a 512 x 36 receive FIFO and a 4,096 x 16 flow table
     - 10
     - 10
   * - buffer manager and SDRAM controllers
     - 4,096 x 42 queue table (head, tail, count), 16,384 x 14 next pointers, 16,384 x 11
       lengths, per chip two 512 x 32 write lanes and one 512 x 32 read data FIFO
     - 41
     - 41
   * - tag engine and sorters
     - ``CORE_FLOWS`` x 85 queue state, ``CORE_FLOWS`` x 19 configuration, leaves, tree
       levels
     - 35
     - 57
   * - framers
     - one 512 x 36 FIFO per channel
     - 32
     - 16
   * - statistics
     - three ``CORE_FLOWS`` x 32 counters
     - 12
     - 24
   * - low-latency class and shaper
     - not built yet
     - 0
     - not built
   * - total built
     -
     - 130
     - 148

Variant A uses 130 of 208 block RAMs. Variant B as built uses 148 and fits with the
five-trees-per-group sorter, with 60 block RAMs left for the low-latency class and the
shaper that are not built yet. The plan gave them about 24, which would bring variant B to
about 172 of 208. The shell takes 51 block RAMs in every image.
