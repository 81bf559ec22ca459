# Send lead

These runs decided how far ahead of its wire a port's sends are decided, how
the sends of an ended RPC are dropped, and how the retransmit timer follows a
packet out of the NIC. They used the top-level bench of `tb/top/` under
Verilator, the outbound engine's unit bench, the reference model's tests and
the out-of-context flow of the mover and the outbound engine.

## Cause

The transmit scheduler served a port while the mover's `port_room` was set,
and the mover kept that bit high while fewer than 4 frames of the port lay
between the fetch request and the start of their stream, and while its shared
request queue held 4 requests or fewer. With the two full frames of the
transmit memory, a port's sends were decided about six frames (74 µs at
1,518 bytes) ahead of its wire. The outbound engine armed the retransmit timer
at its decision, so at 1,518 bytes most of the timeout ran while the packet was
still inside the NIC. A request decided while its RPC was live was still read
from host memory and sent after the RPC had completed or aborted.

The same room rule held the transmit wires below line rate at a 2 µs round
trip. A port had about four frames a round trip, and at 1,518 bytes frames of
a port whose transmit memory was full sat in the completion buffer and held
the blocks that the requests of the other ports waited for.

## Fix

The port reports the free words of its data ring less the frame that it is
writing, and the number of data frames that its MAC has sent. The mover holds
back the words of each frame from the fetch request to the hand-over, and a
port has room while the rest can take a 1,518-byte frame and fewer than 16 of
its frames wait for their departure. A frame in the completion buffer then
always fits its port.

Every send carries its slot and the count of ended RPCs of that slot, read
from a new table (`rtl/core/hv_core_tx_live.v`, 2,048 × 9 in one EBR). The
mover checks the count before it reserves the reads of a request, with all of
its tags, and while it loads the header of a frame for its port, and it drops
a request or discards a frame whose RPC has ended.

The transmit scheduler keeps serving a one-packet RPC after its send until the
engine's update reaches it, and each such serve held its port for the engine's
round trip of about 15 cycles. In a debug build of the probe below, 1,232 of
1,952 serves in the one-packet window gave no packet. The send path now drops
a serve of the slot that the engine has just reported with nothing to send,
until an update makes that slot eligible again.

The mover keeps the slot of every frame handed to a port until the port
reports it sent, and passes the departure to the outbound engine on its expiry
input with `tmo_dep` set. The engine re-arms the timer of a live RPC and
changes nothing else. The reference model has `Transport::depart`, and the
scoreboard gives it each departure in the cycle the engine takes it
(`mon_dep_valid`, `mon_dep`, and `mon_tx_slot` to name the RPC).

## Figures

The wire figures come from a probe of the input of the line-rate report,
built from the top-level bench outside the repository: four peers, one a
port, that grant at once with a window of 128, one queue a port, host reads
answered after 2 µs, one SQ doorbell for all the submissions of a queue and
CQ_CONSUMER every 32 completions. First two messages of 15 full packets a port
(and in a second run 20), then 150 one-packet messages of 1 to 16 bytes a
port. A wire counts as busy for each frame with its preamble and a 12-byte
gap, over 210 µs (260 µs) of full-size frames and 85 µs of one-packet
messages, each window opening once every port has sent. The probe runs the
scoreboard only in the second run. The test that goes into `tb/top/` for this
input is written separately.

```
baseline  full-size busy: 100.0% 96.0% 90.3% 82.0%
baseline  one-packet busy: 71.3% 72.9% 67.7% 60.4%
after     full-size busy: 100.0% 100.0% 100.0% 100.0%
after     one-packet busy: 100.0% 100.0% 89.1% 89.4%
after     window opens: descriptors / sends a port 38/55 25/51 10/34 5/32, departures 141
after     window closes: descriptors / sends a port 152/167 152/165 152/146 152/144, departures 586
```

| Transmit wire busy, ports 0 to 3 | Before | Room by words | After |
|---|---|---|---|
| full size, 2 × 15 packets | 100.0, 96.0, 90.3, 82.0% | 100.0% on all | 100.0% on all |
| full size, 2 × 20 packets | 100.0, 96.8, 92.1, 80.4% | 100.0% on all | 100.0% on all |
| one-packet, after 2 × 15 | 71.3, 72.9, 67.7, 60.4% | 99.9, 100.0, 96.4, 70.1% | 100.0, 100.0, 89.1, 89.4% |
| one-packet, after 2 × 20 | 77.8, 77.7, 71.8, 79.5% | 98.6, 98.5, 89.5, 69.9% | 100.0, 100.0, 90.7, 72.2% |

The middle column is the room rule alone. With the checks and departures
added and before stale serves were dropped, the one-packet rows fell to
88.8, 89.0, 80.5, 59.6% and 88.5, 88.4, 70.0, 58.1%.

The one-packet shortfall of ports 2 and 3 follows the descriptors. Counted
every 5 µs, every port sends 6 or 7 packets in 5 µs, its line rate, while it
has descriptors, and stops when it has none. Ports 2 and 3 have 10 and 5
descriptors when the window opens against 38 for port 0, and the queue
engines pass descriptors in an order that lets queues 2 and 3 run dry several
times in the first 60 µs. The order in which the queue engines fetch and pass
descriptors is outside these changes, so line rate with one-packet messages
is not reached on ports 2 and 3.

| Check | Result |
|---|---|
| `make cmodel-test` | 45 passed, including `departure_rearms_the_timer`, which failed with the model's re-arm removed |
| `make cmodel-scenarios` | 11 passed |
| `make outbound-test` | 22 passed, including `departure_rearms`, which failed with the engine's re-arm removed |
| `make port-test` | 49 passed, the listed `rst_rx_link_loss` failed; `tx_data_frames` counts 32 departures for 32 frames and 376 free words once idle, and failed with the departure pulse tied low |
| `make tb-top-short` | 25 passed |

| Out of context, MHz | Before | After |
|---|---|---|
| outbound engine, seed 1 | 126.18 | 134.03 |
| outbound engine, seed 2 | 127.93 | 124.91, misses 125 |
| outbound engine, seed 3 | 122.99 | 134.46 |
| mover, seed 1 | 147.19 | 132.35 |
| mover, seed 2 | 149.66 | 128.01 |
| mover, seed 3 | 148.57 | 145.14 |

The outbound engine's seed 2 misses by 0.09 MHz on the resend span of stages S
and F (`s_ram` to `f_start_gt`), which the change does not touch. The engine
takes 10,679 TRELLIS_COMB against 10,583. The mover's first netlist reached
69.6 MHz on seed 1, through the check of a request and the room adders, and
then 111.7 and 113.5 MHz through the departure pick and the discard pick.
Room now takes leaving frames off a cycle late, and both picks are registered.
The mover grew from 2,381 to 3,466 LUT4, 135 to 192 DPR16X4 and 288 to 419
CCU2C after synthesis, for the room counts, the checks, the departure queues
and the wider request queue.

`make synth pack-check` on the design before and after:

| Whole design after packing | Before | After |
|---|---|---|
| TRELLIS_COMB | 75,267 (90.0%) | 77,224 (92.3%) |
| TRELLIS_FF | 50,922 | 51,487 |
| TRELLIS_RAMW | 1,326 | 1,391 |
| DP16KD | 205 of 208 | 206 of 208 |

The top-level short cases pass 25 of 25 on the final design, `stalls`
included, which failed before on a send that the model took in another order.
A build between the room rule and the final design failed `stalls` with an
RX_ERR of an inbound RPC of port 2, with 70 frames dropped by the NIC under
the test's host credits of 4 words, and passed again after the stale serves
were dropped. In the probe, no payload read touched the buffer of an RPC after
its TX completion had been seen (0 of 1,473 reads), but no RPC of that run
ended with sends still decided.

## Not checked

* No full-length run was made, so the figures of `runs/top_full` are not
  repeated for this design, and the whole design was not placed or routed.
* The reads of a request leave within the cycles of its block chain after the
  check, but a host link that holds `mr_ready` low can delay them further.
  No run made here ended an RPC while a send of it waited, so nothing shows
  yet that such a read or frame is stopped. The top-level tests for that are
  written separately.
* The mover has no unit bench. Its room, check and departure logic was run
  only inside the top-level bench.
* The lead of 27 µs is derived, not measured.
* One run of the room rule alone, with the scoreboard, left a one-packet
  message of port 2 never sent while its port had room and the mover was
  idle. It did not come back in the later builds, and its cause was not found.
* In a debug build the counters of dropped requests and discarded frames
  stayed at 0 in the probe, `link_loss_inband` and `reset_core`, so neither
  path has run.
