Register port
=============

The board controller reaches every register through an SPI slave in the shell. The shell
answers its own addresses and forwards every other address to the core, where a bridge
carries the access into ``sched_clk`` and broadcasts it to the core units.

SPI protocol
------------

The port works in SPI mode 0 (clock idle low, data sampled on the rising edge of
``spi_sck``). ``spi_sck``, ``spi_cs_n`` and ``spi_mosi`` are synchronized into ``sys_clk``
and sampled there, so ``spi_sck`` must not exceed 12.5 MHz, a tenth of ``sys_clk``. Every
field is sent most significant bit first while ``spi_cs_n`` is low.

.. list-table:: SPI frames
   :header-rows: 1

   * - Access
     - MOSI
     - MISO
   * - write
     - command ``0x02``, 16-bit word address, 32 data bits
     - not driven with data
   * - read
     - command ``0x03``, 16-bit word address, 8 dummy bits, 32 bits ignored
     - 32 data bits after the dummy byte

Addresses are word addresses, so each address holds one 32-bit register. The read request
leaves the port when the last address bit has been sampled, and the data must be back before
the first data bit is shifted out, 8 SPI clocks later. At 12.5 MHz that leaves 640 ns, which
the core path meets with margin (see Register read latency in *Budgets*).

Core register bridge
--------------------

The bridge holds the address and data of an access steady in ``sys_clk``, flips a request
toggle, and the toggle is synchronized into ``sched_clk``. There the access is broadcast for
one cycle on ``sreg_req``, ``sreg_write``, ``sreg_addr`` and ``sreg_wdata``. The unit that
owns the address answers with ``sreg_ack`` and ``sreg_rdata`` within 16 cycles, writes
included, and every other unit stays silent. An answer toggle carries the result back into
``sys_clk``, where it becomes ``reg_resp_valid`` and ``reg_resp_rdata``. The bridge takes
one access at a time.

.. list-table:: Core answers that are not register contents
   :header-rows: 1

   * - Case
     - Answer
   * - no unit acknowledges within 32 ``sched_clk`` cycles
     - ``0xDEADBEEF``
   * - ``sched_clk`` logic is in reset
     - ``0xDEADBEEF`` in the cycle after the request, the access is not carried out

Register map
------------

.. list-table:: Address ranges
   :header-rows: 1

   * - Range
     - Owner
     - Contents
   * - ``0x0000`` to ``0x00FF``
     - shell
     - identification, domain resets, admission, shell counters
   * - ``0x0100`` to ``0x01FF``
     - core channel pipeline
     - channel enables, resync wait
   * - ``0x0200`` to ``0x02FF``
     - core statistics
     - variant, global drop counters
   * - ``0x1000`` to ``0x1FFF``
     - core channel pipeline
     - four registers per channel
   * - ``0x4000`` to ``0x5FFF``
     - shell
     - flow tables of port 0 and port 1
   * - ``0x8000`` to ``0x8FFF``
     - core tag engine
     - flow configuration
   * - ``0x9000`` to ``0xBFFF``
     - core statistics
     - per-flow counters

.. _shell-registers:

Shell registers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 8 14 66

   * - Address
     - Access
     - Reset
     - Contents
   * - ``0x0000``
     - R
     - ``0x544D0001``
     - identification, ``TM`` and version 1
   * - ``0x0008``
     - W
     - 0
     - domain reset. Writing 1 to bit ``k`` holds one domain in reset for 16 of its own
       cycles: bit 0 ``rgmii0_rx_clk``, 1 ``rgmii1_rx_clk``, 2 ``sys_clk``, 3
       ``sched_clk``, 4 ``egress_clk``, 5 ``credit_clk``.
   * - ``0x0010``
     - R/W
     -
     - admission reserve, in descriptors
   * - ``0x0011``
     - R/W
     -
     - flow queue limit, in packets
   * - ``0x4000 + 0x1000 p + v``
     - R/W
     - 0
     - flow table entry of port ``p`` for VLAN ID ``v`` (0 for untagged frames):
       ``valid`` bit 15, ``class`` bits 13 to 12, ``flow`` bits 11 to 0

Core registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 8 12 64

   * - Address
     - Access
     - Reset
     - Contents
   * - ``0x0100``
     - R/W
     - 0
     - channel enable, bit ``c`` for channel ``c``
   * - ``0x0101``
     - R/W
     - 3,400
     - ``resync_wait``, in ``sched_clk`` cycles
   * - ``0x0200``
     - R
     - 
     - variant: ``NUM_CHANNELS`` in bits 7 to 0, ``NUM_GROUPS`` in bits 15 to 8,
       ``FLOWS_PER_GROUP`` in bits 31 to 16 (``0x01000820`` in variant A, ``0x04000410``
       in variant B)
   * - ``0x0201``
     - R
     - 0
     - events the statistics unit could not queue
   * - ``0x0210 + r``
     - R, W clears
     - 0
     - frames dropped for reason ``r`` (0 to 7), over all flows
   * - ``0x1000 + 4c``
     - R/W
     - 0
     - ``rate`` of channel ``c``, bytes per visit, unsigned 16.16
   * - ``0x1000 + 4c + 1``
     - R/W
     -
     - bucket cap of channel ``c``, bytes
   * - ``0x1000 + 4c + 2``
     - R/W
     -
     - window of channel ``c``, bytes
   * - ``0x1000 + 4c + 3``
     - R
     -
     - status of channel ``c``
   * - ``0x8000 + f``
     - R/W
     - 0
     - configuration of flow ``f``: ``bonded`` bit 18, ``slot`` bits 17 to 16, ``iw`` bits
       15 to 0
   * - ``0x9000 + f``
     - R, W clears
     - 0
     - packets that arrived on flow ``f``
   * - ``0xA000 + f``
     - R, W clears
     - 0
     - bytes (``L``) that arrived on flow ``f``
   * - ``0xB000 + f``
     - R, W clears
     - 0
     - frames of flow ``f`` that were dropped

A write to a counter clears it whatever the data. Flow addresses at or above
``CORE_FLOWS`` read as 0 in the statistics range. The per-flow counters and the flow
configuration are cleared by a ``sched_clk`` reset, and the statistics unit needs
``CORE_FLOWS`` cycles after the reset to clear its counters, during which accesses wait.
