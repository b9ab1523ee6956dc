# Placement regions and the two placers

The shell units should sit near their pins and the core should get one clear area. nextpnr's
Python API gives rectangular regions (`createRectangularRegion`, `addBelToRegion`) and a
per-cell constraint (`constrainCellToRegion`), which flow/floorplan.py applies from
constraints/tm_floorplan.txt before placement. We tried them on the joined netlist of variant A
at 23cd288, seed 1, against the free placement of the same netlist from the fourth round.

| Run | Placer | Regions | HPWL after legalisation | Wirelength after refinement | `sys_clk` | `sched_clk` | `egress_clk` |
|---|---|---|---|---|---|---|---|
| free (round 4) | static | none | 247,619 | 231,814 | 113.38 | 98.48 | 163.43 |
| shell regions | static | shell units only | 294,916 | 252,046 | 117.47 | 96.70 | 165.32 |
| shell and core | static | shell units, core in the rest | 494,214 | stopped in refinement after 40 min | - | - | - |
| core as a bel set | heap | shell units, core in the rest | - | failed to legalise | - | - | - |
| core as a rectangle | heap | shell units, core in x 9 to 103, y 24 to 95 | - | 385,922 | 76.78 (placer estimate) | 61.00 (estimate) | 93.39 (estimate) |

Clock figures are MHz after routing unless marked. No routed run had a hold violation.

## What the placers do with regions

The static placer does not honour regions in its analytic placement. Every cell is spread as if
it were free, and only the strict legaliser keeps a constrained cell inside its region, by
searching outward from the solver's position until it finds a legal BEL there. With the shell
units alone this costs little, because their pins already pull them near their regions
(HPWL 19 % higher after legalisation, 9 % after refinement). With the core held out of the
shell areas as well, the legaliser had to move 50,000 cells and the wirelength doubled.

The heap placer honours regions while it spreads. Its legaliser bounds its search by the
region's rectangle, and a region built BEL by BEL from an empty rectangle keeps an empty bound,
so no core cell could be placed. With the core given a plain rectangle the placement completed
but used 66 % more wire than the static placer's free placement, and the placer's own estimate
of `sys_clk` was 77 MHz. It was stopped before routing.

A cluster must sit in one region. The packer pairs a shell LUT with the core flip-flop it feeds
at the boundary, and the first region file gave the two different regions, which the heap
legaliser could not place. flow/floorplan.py now gives a cluster the region of its first
constrained member (clusters found as in the shell lock, flow/clusters.py).

## Result

The flow now places with the static placer and the shell regions, and leaves the core
unconstrained. The shell regions cost nothing measurable on this netlist (117.47 against
113.38 MHz on `sys_clk`, within the spread of seeds), and they hold every shell unit near its
pins, so the lock taken from a closure run keeps the shell at the die's edges. The core fills
the rest. A core region is not used, because neither placer gives a usable result with one.

![Variant A, shell regions, seed 1](flow-floorplan-a-seed1.png)

The worst `sys_clk` path is the same as in the fourth round, the buffer port's acceptance into
the ingress slice (`pending` through `cmd_room`, `slot_full` and `end_done` into
`u_port0.beat_valid`), so the regions do not touch the cause of the miss.

## Not checked

Only seed 1 of variant A was run with each setting. Variant B was not run with regions. The
block RAM fill of the core was not constrained, so the descriptor tables' nearness to the buffer
logic comes from the regions of the buffer alone.
