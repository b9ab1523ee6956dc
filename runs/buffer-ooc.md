# Buffer manager, out-of-context timing

`tm_buffer` (engine, two ingress ports, merger and both SDRAM controllers) is synthesized and
placed alone against 165 MHz, which leaves about 30 % over the 125 MHz of `sys_clk` for what a
full device takes back. The command is

```
tests/unit/buffer/ooc.sh 1 2 3
```

which runs `synth_ecp5 -nowidelut` once and then `nextpnr-ecp5 --85k --package CABGA554 --speed 8
--placer static --out-of-context --freq 165` for each seed side by side. The two ODDRX1F clock
forwarders and the DQ tristate buffers are deleted after synthesis and the `syn_useioff` flops
stay in the fabric, because all of them need a real pad. `sdram_capture_clk` then only clocks the
64 capture flops, whose path to the retiming flops is a crossing between related clocks that
nextpnr does not time here. `sched_clk` runs at 90 MHz in the design.

## First version

The first version reached 74 MHz on `sys_clk`. The queue table output went through the flow
limit adder into the admission grant, so all three table outputs were registered before any
logic, and the room flags, admission limits, table writes, events and queue heads followed. The
FIFOs compared pointers instead of subtracting them. That brought seed 1 to 125.7 MHz.

| Step | `sys_clk` | `sched_clk` |
|---|---|---|
| first version | 73.7 MHz | 155.6 MHz |
| table outputs registered, address from a register | 86.9 MHz | 147.2 MHz |
| room flags and limits registered | 95.7 MHz | 145.9 MHz |
| table writes and events registered | 99.4 MHz | 164.3 MHz |
| pointer compares in the small FIFOs | 109.2 MHz | 127.3 MHz |
| registered queue heads in the controllers | 111.3 MHz | 150.9 MHz |
| registered dispatch crossing | 125.7 MHz | 177.3 MHz |

## Second round, for the full chip

In the routed variant A and B images `sys_clk` reached only 93 and 87 MHz. Both worst paths ran
from a read data FIFO pointer through the merger's chip choice and busy logic, across the die to
the read credit counter of the top SDRAM controller, whose adder carried it into the flop:

```
Info:   clk-to-q  0.40  0.40 Source u_shell.u_buffer.g_read_fifo[1].u_read_data.rd_ptr_TRELLIS_FF_Q.Q
Info:    routing  3.59  8.93 Net u_shell.u_buffer.merge_chip_LUT4_C_Z[1] (63,45) -> (114,18)
Info:      setup  0.00 10.76 Source u_shell.u_buffer.u_sdram_a.read_credit_TRELLIS_FF_Q_9.DI
Info: 2.71 ns logic, 8.05 ns routing
```

The controllers sit at the pads on opposite edges, so we treated every signal between a
controller and the rest of the buffer like the shell to core boundary. Each now leaves a flop
and meets at most a gate or two before the next flop. Read FIFO pops are counted a cycle late,
and a read is issued on a registered credit flag that keeps two words of margin. The port writes
pass a register at each lane, and the lane room flags are registered at both ends with room
for four entries. Read commands, releases, `ready` and `reads_busy` cross through registers as
well, with a register of its own for each release source.

Inside each part we then took the remaining deep decisions off the flops that feed them. The
read FIFO valid, the merger's last-word flag, the SDRAM beat and the activate and refresh
permissions are flops computed a cycle ahead. The admission verdict and the ports' done strobes
are registered. The engine registers its choice of a table operation and issues it in a step
that also reads the queue entry, so every operation keeps its latency. Clears, releases and
discards are decoded apart from the rest, the next release is chosen a cycle ahead, and the free
lists find an empty list from head and tail instead of a count. The block RAMs drop the
read-during-write bypass that synthesis adds by default, which removed about 500 flops from the
address paths. Every user ignores a read of the entry being written in that cycle.

| Step (commit subject, shortened) | seed 1 | seed 2 | seed 3 | LUT4 | FF |
|---|---|---|---|---|---|
| start of the round | 116.1 | 119.7 | 109.6 | 4,649 | 2,591 |
| read credit, FIFO valid, merger flag, lane input registers | 126.7 | 131.0 | 122.2 | 4,808 | 2,735 |
| no RAM bypass, verdict, release registers, boundary registers | 127.0 | 135.3 | 135.8 | 4,429 | 2,323 |
| beat flop, port requests, fresh flags | 144.3 | 144.5 | 145.6 | 4,447 | 2,332 |
| registered operation choice, one-hot decode | 149.5 | 151.2 | 151.5 | 4,459 | 2,345 |
| ready from flops, free list block | 154.5 | 148.9 | 150.6 | 4,579 | 2,345 |
| read FIFO output register, registered done strobes | 160.8 | 153.5 | 158.3 | 4,478 | 2,388 |

Figures are `sys_clk` in MHz. `sched_clk` stayed between 171 and 198 MHz from the second step
on, against 145 to 160 MHz at the start. DP16KD stays at 41 and distributed RAM went from 87 to
91 cells for the word count now carried in the order queue.

The full chip was routed for variant A alone, with the saved core netlist of the latest flow
build and without the shell lock.

| Shell | seed 1 | seed 2 | worst `sys_clk` path |
|---|---|---|---|
| before the round | 92.97 | | buffer, read FIFO to read credit |
| after the beat flop step | 110.30 | 100.74 | ingress, `u_port0.u_entry` to `u_port0.u_fifo` and back |
| after the free list step | 115.10 | | engine done strobe through the port ready into `u_port1.u_out` |

The capture to retiming hop stays at 1.24 ns of 7.25 ns, since the pin registers did not move.

## What failed on the way

An extra engine step between the choice and the table read cost one cycle per operation. It
passed the unit tests but moved the top-level `overtake_credit_loss` case out of its race
window, so that step was replaced by the registered choice that also reads. That case hits its
race once in ten tries and is sensitive to any cycle of shell latency. Two bugs were caught by
the unit bench before commit. The arrival stamp word was offered on every cycle of its wait once
the lane stopped checking ready, which filled a lane with orphan words (seen as a descriptor
still in use after the drain). The registered done strobe first named the port of the cycle
before the issue step, so a dropped frame was answered twice (seen as events out of order). An
output register on the write lanes as well cost 5 to 10 MHz and was left out.

## Open

The out-of-context target of 165 MHz is not met on any seed. The remaining paths are the block
RAM output of the write lanes into the SDRAM data register (4.26 ns clock to output), the queue
table's depth multiplexer after its block RAMs, and the free list head update after a release.
Out of context they take 6.2 to 6.5 ns against the 8 ns of the device clock. The full chip after
the last step was not routed before this record. Hold was not checked out of context, and only
seeds 1 to 3 were run.

## Third round: flop-to-flop unit interfaces

Four place-and-route rounds of the full chip moved the worst `sys_clk` path from one pair of
shell units to another, each with 5 to 7.5 ns of routing. The last ones ran from the buffer
port's acceptance (`pending`, chunk end, lane room) through its ready into the ingress slice,
from a controller's state through a LUT shared with a far consumer into its output enable
flop, and from the queue entry's count compare into the engine's idle flag. Out of context the
same structure showed up as the engine's `ready` reaching the port's chunk registers (seed 2 at
5dc63a2):

```
Info: clk-to-q  0.40  0.40 Source state_TRELLIS_FF_Q.Q
Info:  routing  1.03  3.22 Net ready (68,51) -> (78,52)
Info:    setup  0.00  6.95 Source g_port[0].u_port.chunk_start_TRELLIS_FF_Q_7.CE
Info: 1.65 ns logic, 5.29 ns routing
```

So we stopped cutting single paths and made every interface between units flop to flop, with
at most one LUT at the receiver. The ingress slices moved into the buffer manager and send
beats on a push link into a queue at each buffer port, on that queue's registered room flag.
The port decides acceptance from its head register, with the beat kind and the END length
checks decoded on the way in, and from a room flag set a cycle ahead. Its lane writes leave
from flops. Each controller keeps its read data FIFO by its pins and pushes the words into a
small FIFO at the merger, controllers push releases on a credit of one, and every flag that
crosses is registered at its receiver. The queue sizes are derived in Shell unit interfaces
in *Budgets*. Inside the units, the queue entries carry empty and multiple flags, the queue
table is built of 4,096 x 4 slices so its output needs no depth multiplexer, and the write data
path of each controller has beat copies of its own.

Synthesis had merged registers across units. The lane input registers of the two controllers
take the same port words and were one register feeding both sides of the die, and the 32
output enable flops of each controller, meant to keep the fanout to the pads low, were one
flop. Their processes now carry a `keep` attribute (on each bit for the enables), which holds
them apart; a `keep` on the variable alone did not.

`tests/unit/buffer/interface_check.py` now runs in `ooc.sh`. It counts LUT levels on every
`sys_clk` path between the units of the synthesized buffer (ingress slices, controllers, the
manager with its ports, and the module's ports) and fails on more than one level, on a LUT
that also feeds another unit, and on a register that serves two units. On the netlist of
5dc63a2 it reports 1,038 violations, with the controllers' read command ready made
combinational again it reports three, and on the final netlist none.

| Step | seed 1 | seed 2 | seed 3 | LUT4 | FF |
|---|---|---|---|---|---|
| 5dc63a2 | 159.39 | 143.95 | 151.42 | 4,640 | 2,526 |
| push links, port acceptance from flops, registered lane writes, read FIFO at the pins | 149.77 | 138.08 | 139.31 | 5,105 | 3,111 |
| head registers, queue entry flags, sliced queue table, registered grant and allocation | 128.88 | 157.48 | 164.88 | 5,030 | 3,270 |
| release credit, last beat flag, decoded port head, registered limit | 157.58 | 160.31 | 158.63 | 5,016 | 3,289 |
| kept registers per unit, registered room and busy flags, drops answered from the issue step (03966dd) | 165.10 | 164.64 | 151.19 | 4,967 | 3,480 |
| both release outcomes prepared, operands loaded in every idle cycle | 161.50 | 158.33 | 157.38 | 4,964 | 3,480 |
| chunk of a new read from flops | 161.73 | 159.80 | 149.30 | 4,980 | 3,502 |
| idle flag from the choice only while idle, drop word formed in every issue step (a509125) | **161.60** | **165.13** | 172.00 | 4,976 | 3,502 |

Figures are `sys_clk` in MHz from `tests/unit/buffer/ooc.sh 1 2 3`; the first four steps and the
sixth were not committed on their own. DP16KD went from 41 to 42 for the sliced queue table, and
distributed RAM from 91 to 143 cells for the four push link queues. `sched_clk` stayed between
167 and 194 MHz. The steps interact with the placer strongly, so one seed can lose 10 MHz while
the others gain, and only the spread over three seeds means much.

At a509125 no path crosses a unit interface with more than one LUT level, and every worst path
lies inside one SDRAM controller, in its idle decision: the registered lane heads choose a lane,
the activate permission and the release credit gate it, and the result pops the lane command
FIFO or sets the credit. Seed 1:

```
Info: clk-to-q  0.40  0.40 Source u_sdram_a.lane_ready_q_TRELLIS_FF_Q_1.Q
Info:    setup  0.00  6.19 Source u_sdram_a.g_lane[0].cmd_push_..._TRELLIS_FF_DI.DI
Info: 1.65 ns logic, 4.53 ns routing
```

That is seven LUT levels within about six tiles. Seed 2 ends the same way on `release_credit`
(6.06 ns) and seed 3 on a write data pop copy (5.81 ns).

The ingress port alone (`tests/unit/ingress/ooc.sh 165 1`, unchanged RTL) reaches 173.70 MHz on
`sys_clk` and 198.26 MHz on `rx_clk`. Its side of the link is a flop pair whose ready only
enables the output register, and its worst `sys_clk` path stays inside the port, from the
receive FIFO's block RAM into the entry stage (5.76 ns, 4.26 ns of it clock to output).

At a509125 the buffer, ingress and egress unit tests pass with every planted fault caught, the
CI set passes 22 of 22 on variant A and 14 of 22 on variant B (the eight known failures), the
planted faults of `make mutation` are all caught, `make lint` passes, `make identity` finds the
shell netlist (13,103 cells) unchanged in A, B and the golden image, and `make cdc-a` leaves the
crossing list as it was.

## Open

The target of 167 MHz out of context is met on seed 3 only (172.00 MHz); seeds 1 and 2 reach
161.60 and 165.13 MHz. The next step is the controller's idle decision, for example a lane pick
registered a cycle ahead with its pop applied a cycle late, which needs the head masking of the
lane queues extended by a cycle. The full chip was not placed and routed with this round, so
whether the flop-to-flop interfaces close `sys_clk` at 125 MHz in the routed images is not known.
Hold was not checked out of context, and the interface check covers the buffer manager alone,
not the ingress port's side of its link or the boundary registers in `tm_shell`.

## Bank and address loaded with their command

At 157cd75 the SDRAM controllers load bank and address only with the command that uses them
(ACTIVE, READ, WRITE, PRECHARGE, LOAD MODE), no longer in every idle cycle. The enable of the
14 bank and address flops is the ACTIVE decision itself, so we ran `ooc.sh` on seeds 1 to 3
against 00d7649 to see what it costs. The interface check finds no violation on either
netlist, and the cell count grows by 13 LUTs (4,975 to 4,988).

| `sys_clk`, MHz at 165 | seed 1 | seed 2 | seed 3 |
|---|---|---|---|
| 00d7649 | 174.58 | 166.81 | 156.18 |
| 157cd75 | 156.37 | 160.33 | 156.20 |

None of the three worst paths of 157cd75 runs through the bank or address flops. Seed 1 ends
on a write data pop through the beat decision (6.39 ns, 4.92 ns of it routing), and seeds 2
and 3 on the free list head after a release, which the change does not touch:

```
Info: clk-to-q  0.40  0.40 Source ev_room_q_TRELLIS_FF_Q.Q
Info:    setup  0.00  6.24 Source free_head_TRELLIS_FF_Q_3.DI
Info: 1.65 ns logic, 4.58 ns routing
```

The spread of the old netlist over three seeds (18 MHz) is larger than the change, but every
new seed lies below the old median, so the full-chip route is what decides. It was not run
with this change.
