# Egress out-of-context timing

The channel pipeline (`tm_channel_pipe`) runs in `sched_clk` at 90 MHz, so we place and
route it alone against 120 MHz, about a third above its clock. The run is
`tests/unit/egress/ooc.sh` (yosys 0.69 `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11 with
`--85k --package CABGA554 --speed 8 --placer static --out-of-context` and the clock targets
set in a pre-pack script). `ooc.sh tm_egress` runs the whole unit the same way, with
`sched_clk` at 120 MHz and `sys_clk` and `egress_clk` at 165 MHz. Seeds are chosen with
`SEED` and run side by side, because nextpnr uses one core.

## Channel pipeline

### First run

The first run missed 120 MHz by a hair:

```
ERROR: Max frequency for clock 'clk': 119.96 MHz (FAIL at 120.00 MHz)
```

The critical path was not the pacer or credit arithmetic but a register read. A read of a
channel register takes the stage 0 read port for one cycle, and the path ran from the
request flop through the read address multiplexer, the LUT RAM, the subtraction that turns
dispatched and departed words into words in flight, and the field multiplexer into
`sreg_rdata` (2.2 ns logic, 6.2 ns routing).

### Fix

We register everything the stolen read returns and select the field one cycle later. The
acknowledge now comes three cycles after the request instead of two, well inside the
16 cycles the register bus allows. The unit tests were rerun and pass.

```
Info: Max frequency for clock 'clk': 145.71 MHz (PASS at 120.00 MHz)
```

The critical path is now the stage 0 read itself (read address multiplexer, LUT RAM, the
default-value select of the window margin), which leaves 1.5 ns of slack at 120 MHz.

| Run | Seed | Fmax (MHz) | LUT4 | of which RAM | FF | DP16KD |
|---|---|---|---|---|---|---|
| before | 1 | 119.96 | 2,291 | 840 | 991 | 0 |
| after | 1 | 145.71 | 2,291 | 840 | 1,003 | 0 |
| after | 2 | 140.23 | 2,291 | 840 | 1,003 | 0 |
| after | 3 | 152.67 | 2,291 | 840 | 1,003 | 0 |
| after | 4 | 139.55 | 2,291 | 840 | 1,003 | 0 |

The 2,291 LUT4 split into 1,095 logic, 356 carry and 840 LUTs of the 140 `TRELLIS_DPR16X4`
that hold the per-channel state, configuration, credit messages, pick results, departures
and the dispatch queue. That is about a quarter of the 9,600 LUTs the budget gives the
32 selectors and pacers.

### Reset sweep

The four-state run of the top-level testbench read the channel status registers as unknown
and sent no packet, because the flush sweep left `gone_mem` and the restart count unwritten
and the state RAM has no reset. The pipeline now sweeps every channel from reset as well and
clears both fields in it. That adds a write port address to `gone_mem` and 28 LUT4.

```
Info: Max frequency for clock 'clk': 148.32 MHz (PASS at 120.00 MHz)
```

| Run | Seed 1 | Seed 2 | Seed 3 | LUT4 | FF |
|---|---|---|---|---|---|
| before the sweep | 145.71 | 140.23 | 152.67 | 2,291 | 1,003 |
| with the sweep | 148.32 | 145.69 | 150.85 | 2,319 | 1,003 |

LUT4 here counts logic, carry and RAM LUTs together, as above.

## Whole tm_egress

Before this round the link multiplexer in `egress_clk` reached 106 to 122 MHz on seeds 1 to
3, against a target of 165 MHz (about a third above its 125 MHz, which a full device takes
back). In the full chip it reached only 34 to 36 MHz. Each seed failed on a different path,
all with more than 6 ns of routing. On seed 1 the path ran from the registered read word
through nine LUTs into a byte of the ring, on seed 2 from the push count through the ring
occupancy adder into the throttle flag, and on seed 3 from the fetched channel number
through the 32-way word select into the push count.

```
Info:   clk-to-q  0.40  0.40 Source u_mux.arrive_data_TRELLIS_FF_Q_15.Q
Info: 2.02 ns logic, 6.39 ns routing
ERROR: Max frequency for clock 'egress_clk': 119.01 MHz (FAIL at 165.02 MHz)
```

The framed byte stream went into a 32-byte ring at a variable byte offset, up to four bytes a
cycle, so every ring byte had a four-way source select and a priority chain over four write
ports. The read word was chosen by a binary 32-way multiplexer of the 32 framer FIFOs, which
sit in block RAM all over the die, and the multiplexer also read each FIFO's level, which
came through the write pointer synchronizer and a subtraction.

### Fixes

Packets are now padded with IDLE bytes after their CRC to a whole number of 32-bit words.
IDLE bytes are legal between packets, and at most three are added, so a 61-byte frame takes
76 link bytes instead of 73 (2.4 of 3.0 Gb/s at the full 1.92 Gb/s of 61-byte frames). The
framer then pushes whole words into a 16-word ring in LUT RAM, and a gearbox with a two-word
window and a byte offset sends three bytes a cycle. A fetch counts against the ring until
the gearbox takes its word, and fetching stops at 15, so the ring cannot overflow. Its two
simulation checks were seen to fire on the link mux bench with the fetch limit set to 2
(ring ran dry in a packet) and to 28 (ring overflow). The last payload word waits a cycle
while the CRC for each of its four possible byte counts is registered, and then goes out
merged with the CRC.

Each framer FIFO now counts the packets its write side has completed and passes the count
to its read side in gray code, instead of the word pointer. The read side keeps two
registered flags, a whole packet at the head and a second one behind it, and the
multiplexer sees nothing else of the FIFO's state. The FIFO registers the multiplexer's
fetch, advance and done next to its block RAM, and its read word is zero except in the cycle
a fetched word shows, so the 32 words are gathered by an OR tree in two registered stages.
The round-robin choice takes five register stages (channels after the current one and all
channels, any and lowest index per group of four, first group, one-hot result, then the
channel number and its deficit), which PICK can afford because it comes at least nine
cycles after the current channel changed. Both CRCs are written as parity taps computed at
elaboration, because the bytewise loop gave eight-level chains, and the data half of the
CRC-32 step is registered a cycle ahead so the loop through `payload_crc` only folds its
own 32 bits. The write side of each FIFO registers its full flag, which errs on the full
side by one cycle.

| Step | `egress_clk` seeds 1, 2, 3 (MHz) | `sys_clk` | `sched_clk` | LUT4 | FF |
|---|---|---|---|---|---|
| before | 119.0, 105.9, 122.4 | 165.8, 157.8, 155.2 | 137.3, 139.5, 130.1 | 7,382 | 6,519 |
| packet flags, OR gathering, word ring and gearbox, registered full | 132.3, 132.8, 131.3 | 190.7, 189.1, 182.3 | 139.1, 139.2, 127.0 | 4,290 | 6,803 |
| CRC-32 as parity taps, ALIGN and take registered | 136.0, 143.9, 147.4 | 196.4, 190.7, 188.6 | 147.4, 138.0, 141.9 | 4,631 | 6,805 |
| header CRC-16 as parity taps | 162.4, 151.1, 162.0 | 189.1, 180.5, 183.8 | 134.7, 129.6, 142.9 | 4,671 | 6,805 |
| FIFO controls registered at the block RAM, CRC data half a cycle ahead | 170.8, 171.5, 159.9 | 194.6, 190.7, 187.4 | 137.6, 131.0, 139.3 | 4,686 | 7,067 |
| ring head word in a register | 177.9, 176.7, 174.3 (seed 4 162.6) | 174.5, 171.8, 197.6 (178.9) | 121.6, 130.6, 127.6 (136.2) | 4,689 | 7,100 |
| second register beside each block RAM | 175.7, 166.7, 180.3 (176.4) | 181.8, 193.3, 191.8 (176.0) | 134.8, 141.7, 142.9 (136.7) | 4,701 | 8,257 |

Seed 4 was run for the last two steps only and is shown in parentheses. Every run has
32 DP16KD. The LUT4 column excludes the carry cells (912 before, 1,264 after)
and the LUT RAM (144 and 152 `TRELLIS_DPR16X4`).

### Where it stands

After the head register every seed's `egress_clk` path was the same one, from a framer block
RAM to the register beside it. The DP16KD is used without its output register, and its clock
to output alone takes 4.1 to 4.3 ns. On seeds 1 to 3 the path was 5.6 ns, and on seed 4 the
placer put the register 35 columns away from its RAM, because the register also fed the
gathering tree:

```
Info:   clk-to-q  4.26  4.26 Source g_framer[9].u_fifo.u_ram.mem.0.0.DOB5
Info:    routing  1.89  6.15 Net g_framer[9].u_fifo.ram_word[23] (105,46) -> (70,44)
ERROR: Max frequency for clock 'egress_clk': 162.60 MHz (FAIL at 165.02 MHz)
```

The block RAM word now goes into a register with no other load, which stays within 1.5 ns of
the RAM, and the gated register behind it feeds the tree. The head word takes six cycles
and the multiplexer nine per packet on choice and head check. All four seeds meet 165 MHz.
Seed 2 is now limited by the CHECK decision (credit compare into the state and the frame
registers, 16 cells, 1.90 ns logic, 4.10 ns routing), seeds 1 and 3 by the block RAM to its
register (5.5 to 5.7 ns), and seed 4 by the write side of the departures FIFO, the common
`tm_async_fifo`, from its read pointer synchronizer into its LUT RAM write enable (2.03 ns
logic, 3.64 ns routing). The next step on the RAM path would be the DP16KD output register,
which the common dual-clock RAM does not infer.

The static placer is not repeatable here. The same netlist on seed 3 gave 159.9 MHz in one
run and 153.9 MHz in another, which differed from the first iterations of the placer on, so
a single figure per seed is only a sample.

`sys_clk` stays above 175 MHz and `sched_clk` above 134 MHz on all four seeds. The
`sched_clk` paths are in the channel pipeline (the dispatch queue count into its room flag,
and the stage 0 read of the toggle bits), which alone reaches above 145 MHz. Across the
last two steps `sched_clk` moved between 121.6 and 142.9 MHz with no change to its logic.

With nine cycles per packet on choice and head check, a 60-byte frame takes 27 cycles in
and 24 out, while the full egress rate of 1.92 Gb/s in 60-byte frames leaves 31 cycles per
packet. The unit tests, the top-level CI set and the four-state run pass on the new link
path. We have not checked hold time or run the full chip with the new multiplexer, and the
generated crossing list still shows the framer write pointer, which the packet count has
replaced.
