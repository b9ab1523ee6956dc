# Routed crossing bounds of the release images

Every clock crossing of the joined netlists (`make cdc-a`, `make cdc-b`, the list of variant A
being doc/clock_crossings.rst) was bounded in the routed delays of the release images, variant
A and variant B on seed 1 at 87924e4 (RTL of 4cb332b, shell locked; runs/flow-pnr-release.md),
with

```
make BUILD=<build> cdc-bounds-a cdc-bounds-b
```

`tools/cdc/route_bounds.py` reloads each routed image into nextpnr, has it write an SDF and
sums every path from the launching register to the first synchronizer flop. Each path must
stay within one period of its destination clock, and the bits of a gray-pointer bus within one
period of the faster clock of each other (Clock crossings in doc/specification.rst).

| Image | Groups | Paths | Passed | Listed only | Failed |
|---|---|---|---|---|---|
| variant A, seed 1 | 160 | 1,172 | 144 | 16 | 0 |
| variant B, seed 1 | 128 | 809 | 112 | 16 | 0 |

The 16 listed groups start at pins with no launching clock (the board reset, PLL lock, SPI and
MDIO inputs), which their synchronizers handle without a bound. The closest groups to their
bounds:

| Image | From | To | Kind | Register | Latest (ns) | Bound (ns) |
|---|---|---|---|---|---|---|
| A | egress_clk | sched_clk | LUT RAM read | u_core.u_egress.u_pipe.gone_mem | 6.969 | 11.111 |
| A | sys_clk | egress_clk | two-flop synchronizer | u_core.u_egress.u_sys_at_egress | 3.034 | 8.000 |
| B | sys_clk | egress_clk | two-flop synchronizer | u_core.u_egress.u_sys_at_egress | 4.384 | 8.000 |
| B | egress_clk | sched_clk | LUT RAM read | u_core.u_egress.u_pipe.gone_mem | 5.734 | 11.111 |

The gray coding of every gray-pointer bus was proved on the joined netlists of the same commit
(`make cdc-gray-a cdc-gray-b`): 80 of 80 buses in variant A and 48 of 48 in variant B.

The LUT RAM write arcs are not in nextpnr's SDF, so the tool takes them from the Project Trellis
timing database of speed grade 8, and says so on each such row. The golden image was not
bounded, because its core holds no crossing and its shell is the same placement as in both
variants. The crossing list of variant B is written only to the build folder and is not
committed.
