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
     - x 64 to 125, y 12 to 47
     - The buffer manager sits between the ports and both SDRAMs. Its descriptor, length and
       queue tables and its read FIFOs (36 block RAMs in the release images) take the rows at y 22 and 46 from
       x 64 to 120, 50 sites shared with the ingress ports, so the descriptor pool stays in
       one block next to the logic that reads it.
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

The clocking unit, the shell's boundary registers toward the core and a few hundred loose
cells are not held in a region. The core is not held either. A core region was tried with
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

The shell placement below is the lock's, taken from the closure run of variant A at 43f369a,
seed 1, so it is the same in variant A, variant B and the golden image of release 1.0
(runs/flow-pnr-release.md). No shell cell of the release images lies outside every region.
A few cells sit in a neighbouring region with a cluster partner, which the table counts as
outside their own region.

.. list-table:: Shell units in the release images
   :header-rows: 1
   :widths: 12 10 16 10 52

   * - Region
     - Cells
     - Placed within (x, y)
     - Outside own region
     - Block RAM sites (row y: columns x)
   * - ``sdram_a``
     - 1,827
     - 40,2 to 104,27
     - 23
     - y 22: 58, 64, 87
   * - ``sdram_b``
     - 1,828
     - 98,43 to 124,86
     - 1
     - y 70: 107, 111, 114
   * - ``ingress``
     - 4,292
     - 102,8 to 124,46
     - 2
     - y 22: 107, 109, 111, 114, 118, 120; y 46: 107, 109, 111, 120
   * - ``buffer``
     - 4,595
     - 64,17 to 118,47
     - 0
     - y 22: 71 to 105 (15 sites) and 116; y 46: 64 to 105 (17 sites), 114, 116, 118
   * - ``registers``
     - 1,199
     - 87,4 to 112,21
     - 3
     - none
   * - ``credit``
     - 550
     - 2,28 to 8,37
     - 0
     - none
   * - ``egress_link``
     - 24
     - 2,64 to 8,87
     - 0
     - none

The buffer's 36 block RAMs hold the descriptor, length and queue tables and the read FIFOs in
the two rows at y 22 and 46 between x 64 and 118, next to its logic. The core's block RAMs
(87 in variant A, 141 in variant B) fill the rest of the four rows.

.. figure:: ../runs/flow-release-a-seed1.png

   Variant A, seed 1, release 1.0. Shell blue, core orange.

.. figure:: ../runs/flow-release-b-seed1.png

   Variant B, seed 1, release 1.0.
