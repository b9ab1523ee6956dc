Floorplan
=========

The shell sits at the edges of the die, next to its pins, and the core fills the middle. Each
shell unit is held in a rectangular placement region while the closure run places it, and the
lock taken from that run then fixes every shell cell, so variant A, variant B and the golden
image all see the same shell at the same sites and the core gets the rest of the die.

The regions are in ``constraints/tm_floorplan.txt`` and are applied by ``flow/floorplan.py``
before placement. Coordinates are device tiles of the LFE5U-85F, x from 0 at the left edge to
126 at the right and y from 0 at the top to 95 at the bottom, both corners included. Block
RAMs lie in four rows, at y 22, 46, 70 and 82, each with 52 sites in columns between x 4 and
x 120.

Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Region
     - Tiles
     - Why it is there
   * - ``sdram_a``
     - x 40 to 112, y 1 to 23
     - SDRAM A has its 32 data pins along the top edge from x 4 to 76 (bank 0) and its
       address and command pins from x 76 to 112 (bank 1). The data registers are in the
       I/O cells, so the controller sits between the two groups, and the region reaches down
       to the block RAM row at y 22 for its FIFOs.
   * - ``sdram_b``
     - x 104 to 125, y 48 to 94
     - SDRAM B has its data and control pins on the right edge from y 47 to 92 (bank 3) and
       its address pins on the bottom edge from x 107 to 121 (bank 4).
   * - ``ingress``
     - x 104 to 125, y 8 to 47
     - Both RGMII ports and MDIO are on the right edge from y 11 to 44 (bank 2). The flow
       tables use the block RAM rows at y 22 and 46 at the right end.
   * - ``buffer``
     - x 64 to 125, y 12 to 71
     - The buffer manager sits between the ports and both SDRAMs. Its descriptor, length and
       queue tables and its read FIFOs take the rows at y 22, 46 and 70 from x 64 to 120, 64
       sites shared with the ingress ports and the SDRAM B controller, so the descriptor pool
       stays in one block next to the logic that reads it. The queue table's byte totals of
       release 1.3 brought the shell to 59 block RAMs, more than the 50 sites of the rows at
       y 22 and 46, so the region reaches down to the row at y 70.
   * - ``registers``
     - x 88 to 125, y 1 to 20
     - The SPI pins are on the top edge at x 112 to 116. The register block reaches the
       ingress ports, the buffer and the core bridge from there.
   * - ``credit``
     - x 1 to 8, y 28 to 52
     - The credit clock and pairs are on the left edge at y 35 to 44 (bank 7).
   * - ``egress_link``
     - x 1 to 8, y 64 to 94
     - The six egress pairs and their clock are on the left edge from y 71 to 89 (bank 6).
       The serializers are in the I/O cells. Only the last register stage is in the fabric.
   * - ``flash``
     - x 9 to 30, y 84 to 94
     - The flash pins are on the bottom edge from x 9 to 15 (bank 8) and ``USRMCLK`` sits in
       the corner at x 0, y 95. The flash controller fills the corner beside the egress link,
       below the block RAM row at y 82, which it does not use.

In the closure run of variant A at 36cc972 (runs/flash-closure.md) the controller's 1,646 cells
landed within x 12 to 30 and y 84 to 93, none outside the region, and the register stages
spread from x 28 to 91 and y 19 to 89. That run was not used for a lock, so the release
table below still shows release 1.1.

The clocking unit, the shell's boundary registers toward the core, the three register stages
each way between the register block and the flash controller, and a few hundred loose cells
are not held in a region. The flash stages are left free on purpose. The register block and
the flash controller sit in opposite corners, about 170 tiles apart, and the placer spreads
the stages along the way so that no hop between two of them is longer than a ``sys_clk``
cycle allows. The core is not held either. A core region was tried with
both placers and gave far longer wires (see runs/flow-floorplan.md), so the core simply fills
whatever the shell leaves, which the lock keeps the same for every image.

A cluster that the packer builds across two units, such as a shell LUT paired with the core
flip-flop it feeds at the boundary, is placed as one, so it takes the region of its first
constrained member.

Placement and checks
--------------------

The static placer honours the regions only in its legaliser. Its analytic placement spreads
every cell as if it were free, and the legaliser then searches outward from that position for
a legal site inside the cell's region. Because the pins already pull each shell unit to its
edge, this costs little wire (runs/flow-floorplan.md). The report of each routed image
(``tools/floorplan_report.py``) lists every region's cells, where they landed and the block RAM
sites each unit uses, and it names every shell cell that lies outside every region. It does not
fail on one, because the placer's refinement can still move a constrained cell a tile or two
out of its region. In a trial build before the shell changes were merged, one flip-flop did so,
a constant register on the ``sched_clk`` side of the dispatch FIFO, one tile left of the buffer
region. The lock, not the regions, is what every image must match.

Release images
--------------

The shell placement below is the lock's, taken from the closure run of variant A at ff4322d,
seed 1, so it is the same in variant A, variant B and the golden image of release 1.1
(runs/release-1.1.md). Since the SDRAM data pins got their own pads in the RTL, the report
counts each data pin's pad and IOLOGIC as cells of ``sdram_a`` or ``sdram_b``. These 128
cells sit on their pins at the die edge, outside every region, and they are the only shell
cells of the release images that do. That is why the ``sdram_a`` extent reaches x 4 and y 0.
A few other cells sit in a neighbouring region with a cluster partner, which the table
counts as outside their own region.

.. list-table:: Shell units in the release images (release 1.1)
   :header-rows: 1
   :widths: 12 10 16 10 52

   * - Region
     - Cells
     - Placed within (x, y)
     - Outside own region
     - Block RAM sites (row y: columns x)
   * - ``sdram_a``
     - 1,843
     - 4,0 to 103,27
     - 70 (64 of them the data pins' pads and IOLOGIC)
     - y 22: 75, 89, 91
   * - ``sdram_b``
     - 1,839
     - 99,40 to 126,86
     - 65 (64 of them the data pins' pads and IOLOGIC)
     - y 70: 107, 109, 118
   * - ``ingress``
     - 4,296
     - 102,8 to 124,46
     - 4
     - y 22: 107, 109, 111, 114, 116, 118, 120; y 46: 111, 118, 120
   * - ``buffer``
     - 4,656
     - 64,13 to 116,47
     - 0
     - y 22: 64 to 105 (15 sites); y 46: 64 to 116 (21 sites)
   * - ``registers``
     - 1,201
     - 83,3 to 111,21
     - 14
     - none
   * - ``credit``
     - 568
     - 2,28 to 8,37
     - 0
     - none
   * - ``egress_link``
     - 24
     - 2,69 to 8,85
     - 0
     - none

The buffer's 36 block RAMs hold the descriptor, length and queue tables and the read FIFOs in
the two rows at y 22 and 46 between x 64 and 116, next to its logic. The core's block RAMs
(87 in variant A, 141 in variant B) fill the rest of the four rows. Release 1.0's table, from
the lock of 43f369a, had the same units within a few tiles (runs/flow-pnr-release.md).

.. figure:: ../runs/release-1.1-a-seed1.png

   Variant A, seed 1, release 1.1. Shell blue, core orange.

.. figure:: ../runs/release-1.1-b-seed1.png

   Variant B, seed 1, release 1.1.

.. figure:: ../runs/release-1.1-golden-seed1.png

   Golden image, seed 1, release 1.1.
