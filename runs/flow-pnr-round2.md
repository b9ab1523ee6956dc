# Second round: variant A, variant B and the golden image

After the first run the buffer gave each SDRAM chip its own `cs_n` flop, so the joined netlists
pack without any hand change. All three images were built from the committed flow with
`make -j4 -k pnr-a pnr-b pnr-golden` (commit b7cf768 and the units' working trees of about
08:30), seed 1, static placer, no lock. The shell netlist was one file for all three, and
`make identity` showed every image holds it unchanged:

```
c39308a887fe4b30  same  build/flow/a/joined.json
c39308a887fe4b30  same  build/flow/b/joined.json
c39308a887fe4b30  same, 88 input bits tied by the core (disp_data disp_valid link_word reg_resp_rdata)  build/flow/golden/joined.json
```

The golden core drives some shell inputs with constants (it never dispatches) or with one net
for two bits, which flattening writes into the shell's connections. The identity check allows
exactly that at shell input ports and lists it.

## Results

| Figure | A, first run | A | B | Golden |
|---|---|---|---|---|
| LUT | 35,672 | 37,120 | 29,301 | 8,750 |
| FF | 19,864 | 23,474 | 18,354 | 5,715 |
| Block RAM | 130 | 131 | 149 | 51 |
| Multiplier | 1 | 1 | 1 | 0 |
| sys_clk (125 MHz) | 84.0 | 93.0 | 87.3 | 97.0 |
| sched_clk (90 MHz) | 56.5 | 94.9 | 103.2 | 138.5 |
| egress_clk (125 MHz) | 36.0 | 122.6 | 126.1 | 267.6 |
| rgmii0_rxc (125 MHz) | 154.6 | 153.3 | 165.9 | 152.0 |
| rgmii1_rxc (125 MHz) | 159.9 | 160.4 | 165.4 | 169.3 |
| credit_clk (62.5 MHz) | 87.7 | 103.7 | 98.1 | 108.1 |

The scheduler and the link multiplexer closed most of their gap, and `sched_clk` now meets
its target in all three images. `sys_clk` fails everywhere, in the buffer manager:

```
sys_clk  10.76 ns  u_shell.u_buffer.g_read_fifo[1].u_read_data.rd_ptr ... -> u_shell.u_buffer.u_sdram_a.read_credit
```

Because that path is in the shell, no core can fix it, and the shell cannot be locked until
it meets 125 MHz. `egress_clk` in variant A misses by 2 % in the link multiplexer
(`u_mux.arrive_data` to `u_mux.ring[17]`, 8.16 ns).

![Variant A placement](flow-pnr-round2-a.png)

## Shell placement

Placed freely, variant B and the golden image put 14,254 of the 14,567 shell cells on other
BELs than variant A, and `make placement-check` fails as it should. We then placed B and the
golden image against the record of variant A (`LOCK=`, heap placer, chain cells held in their
tiles):

| Image | Result |
|---|---|
| Golden | placed, 14,563 of 14,565 shell cells on the BELs of A, then the router failed on `u_shell.u_buffer.grant_admitted` |
| B | the placer found no legal site for a core carry cell (`$nextpnr_CCU2C_397$CCU2_COMB0`) |

Two flip-flops packed with carry chains moved, and we think the router failure follows from
them landing in slices whose control sets the lock does not check. Holding every locked cell
in its tile as well made the golden image unplaceable (its constant driver found no site), so
that change was taken back. The lock is therefore not yet usable for the release flow.

## Not checked

No image met every clock, so no bitstream was packed. nextpnr-ecp5 does not analyse hold. The
three other seeds were not run in this round.
