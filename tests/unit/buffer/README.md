# Buffer unit test

`tb_buffer` drives `tm_buffer` with two ingress streams, a core model in `sched_clk` and two
SDRAM models of its own (`sdram_model.sv`). `run.sh` lints the RTL, elaborates the bench under
Icarus, builds it with Verilator and runs every scenario and every planted fault. Logs go to
`build/buffer/unit/`, or to `$BUFFER_UNIT_DIR` when it is set.

The SDRAM model assumes the figures of a 256 Mbit x32 part at 125 MHz with CAS latency 3
(tRCD 3, tRP 3, tRAS 6, tRC 9, tWR 2, tMRD 2 and tRFC 9 cycles). It checks every one of them,
a gap of at most 15.625 us between refreshes, and that every word read has been written since
its last read. It also checks the controller's own initialization, which the bench rearms at
every sys reset: nothing but NOP or INHIBIT until PRECHARGE ALL, at least 100 us after the
reset, then exactly eight AUTO REFRESH commands and LOAD MODE. The models see the forwarded
SDRAM clock 3.5 ns late, which stands for the clock and data flight times of the board
together, so read data is captured on the same `sys_clk` edge as on the board and the bench
runs the default read delay of seven cycles. With a read delay of six cycles every scenario
failed on corrupted read data (a scratch run at 6d859de), so the bench does tell the two apart.

## Scenarios

| Test | What it does |
|---|---|
| random | an empty-flow dispatch, a phase with the pool reserve set, a phase with a flow limit of 5, then random frames (good, bad FCS, runt, oversize, overflow, unknown flow) on both ports with random dispatches on random channels, and a drain |
| sysreset | random traffic with two sys resets, the first while chip a is in a write burst and chip b in a read burst, the second the other way round. Every command queue of both controllers must hold stale words at each reset. EV_CLEAR checked first, a frame offered in the first cycle after each reset, then a drain, and each chip must have been initialized three times |
| schedreset | a sched reset with the traffic stopped, announces checked exactly against the model, then one in mid-traffic, each followed by a dispatch in the first cycle after the reset |
| limits | directed frames at flow queue limits of 5, 1 and 0 with dispatches held back: from one port, with the other port holding a frame of the same flow open after its START beat, with a frame of another flow open, and with the limit lowered to 0 while a frame is open, each followed by one dispatch where the limit allows |
| reserve | a reserve of 16,378, so six frames are admitted and the rest dropped, then single releases followed by good and bad frames |
| pool | 16,380 frames on both ports over 16 flows with reserve 0, the last four descriptors, the empty pool, and eight single releases, each followed by one admitted and one dropped frame |
| rate64 | both ports at line rate with 64-byte frames after a backlog of about 2,000 packets, dispatches for 2.0 Gb/s of reads, 400 us measured |
| rate1518 | the same with 1,518-byte frames, 1 ms measured |

Every read packet is checked word by word against the frame it names (the frame id sits in its
first four bytes), together with its tag, channel order, arrival stamp, slot header and zero
padding. Events are checked in the order in which the buffer ports took the END beats, replies
against a model of every queue, and after every drain all 16,384 descriptors must be free. The
beats wait in the ingress slice and the port's queue after the handshake, so each driver keeps
the frames it has handed over and takes the END order and the arrival stamp from the engine's
done strobes for its port.

In the directed scenarios every frame has a fixed length and is sent without gaps, right after
the END beat of the frame before it on its port. Its event must be exactly the one expected, an
arrival, `DROP_QUEUE_LIMIT`, `DROP_RESERVE` or `DROP_BAD_FCS`, and after each step the free
descriptor count must match too. A frame is held open by stopping its port after the START beat
has been taken. The descriptor of a frame dropped at its END beat comes back only once the
writes of its slot have been issued, which can be after the next frame's START, so the reserve
scenario waits for it before sending on.

The rate tests pass when the wire rate of the accepted frames is at least 1.98 Gb/s, the read
rate of frame bytes at least 1.92 Gb/s, no port falls more than 16 us behind line rate, and every
arrival event reaches the core within 2 us of its END beat.

## Planted faults

| Fault | Test | Caught by |
|---|---|---|
| data | random | a flipped bit in one word read from an SDRAM |
| rbw | random | a lost slot header write, seen as a read before write |
| timing | random | tRCD taken as 4 cycles in the model |
| refresh | random | a refresh limit of 10 us |
| order | random | one arrival event with the wrong flow |
| empty | random | a packet in the flow that the bench takes as empty |
| free | random | one flow never drained |
| clear | sysreset | the EV_CLEAR after the reset hidden from the checker |
| init | sysreset | chip b expecting nine refreshes in its initialization after the first reset |
| announce | schedreset | one queue count off by one in the model |
| limit | limits | the queue limit given to the buffer one above the one checked, as a `>` in place of `>=` would act |
| open | limits | the same while a frame is held open, as if the open frame were not counted |
| reserve | reserve | the reserve given to the buffer one below the one checked |
| pool | pool | one packet released before the last four frames, so a fifth is admitted |
| latency | rate64 | event intake held for 3 us |
| rate | rate64 | line rate and dispatch rate lowered |

## Out of context

`ooc.sh [seed ...]` synthesizes `tm_buffer` alone, runs `interface_check.py` on the netlist and
then places and routes it for each seed at 165 MHz. The check follows every `sys_clk` path
from a register or memory of one unit (the two ingress slices, the two SDRAM controllers and
the manager with its ports) to one of another unit, and to and from the module's ports. It
fails when such a path has more than one LUT level, when a LUT on it also feeds another unit,
or when a register serves two units, and prints the deepest path of every pair of units. A
carry chain counts as one level. It reported 1,038 violations on the netlist of 5dc63a2 and
three with the read command ready of the controllers made combinational again.
