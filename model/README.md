# Havelock transport reference model

The model is a C++17 library that behaves like the transport core seen from its event interface. You feed it the events that enter the core (data packets and acknowledgment entries from the parsers, host descriptors and receive buffers) each with its core cycle, and it produces the records that leave the core: acknowledgment entries queued at a port, data packets handed to a port, completions and placement commands. Time is counted in core cycles (93.75 MHz) and timers in ticks of `TICK_DIV` cycles, so its outputs can be compared with the RTL event for event per RPC. The wire formats, registers and transport rules are those of the Havelock NIC specification (Transport, Core records and the engine sections). This guide gives the programming interface and the few rules that the specification leaves to the implementation, as the model decides them.

The library is `hv_model.hpp` with `hv_bits.cpp`, `hv_tables.cpp`, `hv_inbound.cpp`, `hv_outbound.cpp` and `hv_transport.cpp`. It uses only the standard library and is built without `-march=native`.

## Make targets

| target | what it does | time |
|---|---|---|
| `cmodel-build` | builds `build/cmodel/libhvmodel.a` and the four programs | under a minute |
| `cmodel-test` | unit tests (`hv_unit_tests`) | about a second |
| `cmodel-scenarios` | runs every `tests/cases/*.scn` through `hv_scenario` | a few seconds |
| `cmodel-goodput` | standalone driver with 1% loss, reordering and duplicates, seeds 1 and 2 | about 20 s |
| `cmodel-fill` | lookup and done-table fill with the device's hashes, 10 million operations a row | about 20 s |
| `cmodel-rtl-check` | `SrfScheduler` and `TimerWheel` against `hv_sched` and `hv_timer_wheel` under Verilator | about 2 min |

Rules depend on content stamps, so a fresh checkout rebuilds nothing whose content is unchanged. Every runner prints its progress and ends with a line `N passed, N failed`, and its exit status is non-zero on any failure. The goodput and fill results are written to `build/cmodel/` and their records are kept in `runs/model_goodput/` and `runs/model_fill/`. `hv_driver --max-packets N --last-frame BYTES` runs a subset of the goodput shapes.

## Programming interface

Everything is in namespace `hv`. A testbench links `libhvmodel.a` and includes `model/hv_model.hpp`.

| call | meaning |
|---|---|
| `Transport(const Config&)` | core after reset, registers and peer table from `Config` |
| `void data(cycle, const DataEvent&)` | one good DATA frame from a parser |
| `void ack(cycle, const AckEvent&)` | one acknowledgment entry of a good CONTROL frame |
| `void submit(cycle, const Descriptor&)` | a descriptor that a queue engine offers, with its submitting queue |
| `void post_buffer(cycle, queue, buffer, size)` | host receive buffer handle and size in bytes for queue 0..7 |
| `bool pull(cycle, port, Frame&)` | the port's transmit path takes its next frame, false when it has none |
| `void depart(cycle, peer, rpc)` | a data frame of the RPC has left its port's wire, which takes it off the RPC's held packets and re-arms the retransmit timer of the RPC while it is live |
| `void lose(cycle, peer, rpc)` | a data frame of the RPC was lost in a transmit reset of its port, which takes it off the RPC's held packets and changes nothing else |
| `void set_link(cycle, port, up)` | PHY link of a port. Its loss clears the port's control queue and leaves the held packets alone, so the caller must report every data frame that the port loses with `lose` |
| `bool set_register(cycle, name, value)` | register write by name, clamped to the register's range, false for an unknown name |
| `void advance(cycle)` | run timers and grants up to a cycle with no event |
| `Records& records()`, `Records take()` | outputs since the last `take` or `clear` |
| `counters()`, `inbound_lookup()`, `outbound_lookup()`, `done_table()`, `control_queue(port)`, `grant_scheduler()`, `transmit_scheduler()`, `resend_queue(port)`, `descriptors_waiting()`, `held_packets(peer, rpc)` | inspection |

The register names are `UNSCHEDULED`, `GRANT_WINDOW`, `RTO`, `RETRY_LIMIT`, `RX_INACTIVITY`, `LINGER`, `TICK_DIV`, `CTRL_HOLD` (entries) and `CTRL_AGE`. `CTRL_AGE` is in core cycles, and its default of 750 is the register's 8 µs. Note that the port builders count the age in their own 94-cycle units, so an RTL frame can close up to one such unit away from the model's.

`Records` holds four vectors: `acks` (`AckRecord`: cycle, port, peer and the `AckEntry` fields flags, base, rpc, grant, bitmap), `sends` (`SendRecord`: cycle, port, peer, flags, rpc, idx, offset, length, message bytes and packets, slot), `completions` (`CompletionRecord`: cycle, kind, queue, peer, rpc, bytes, buffer, inline bytes) and `placements` (`PlacementRecord`: cycle, place, port, FIFO handle, length, offset, buffer, slot). `PlacementRecord::inline_payload()` is true for the placement of a message of at most 16 bytes, which the mover hands to the queue engine, and the RX_DONE of such a message carries its length in `inline_bytes`. `Frame` is either a data frame (its `SendRecord`) or a control frame (peer and entries), with its length in bytes. The building blocks `Lookup`, `DoneTable`, `TimerWheel`, `SrfScheduler` and `ControlQueue` are public so that unit testbenches can use them alone.

Cycles passed to the calls must never decrease. Several calls may carry the same cycle.

## Time

Cycle 0 is the first cycle after reset and starts tick 0. A divider counts core cycles and starts a new tick every `TICK_DIV` cycles, so with a constant `TICK_DIV` the tick of cycle c is c / `TICK_DIV`. Within one cycle the model works in this order:

1. The events of the cycle (`data`, `ack`, `pull`) are applied in the order of the calls.
2. The grant scheduler serves at most one RPC.
3. In the first cycle of a tick, the inbound wheel and then the outbound wheel are walked and their expiries applied.
4. Descriptors offered in this cycle or earlier enter while a free outbound slot exists, in the order of the `submit` calls.

This is the specification's order: DATA events, then grant raises, then timer expiries for the inbound engine, and ACK events, sent packets, expiries and submissions for the outbound engine. You must therefore make the `ack` calls of a cycle before its `pull` calls. An expiry of tick T is seen only after cycle T × `TICK_DIV` has ended, so `advance(c)` leaves cycle c open for further events.

The RTL has pipeline latency that the model does not have, so you must compare outputs per RPC in order, not by cycle. Where two events fall within the RTL's latency of each other, their order can differ from the model's, and so can what follows from it. Note these cases in particular:

- An expiry and a data event of the same RPC.
- A data event that arrives between the grant serve and the GRANT event in the inbound engine. The model raises the grant from the base at the serve, and the RTL from the base that the GRANT event meets, so the raise in that acknowledgment entry differs.
- An arm in tick T of a slot whose entry sits in bucket T mod 256. The model walks the bucket at the end of the first cycle of the tick, and the RTL some cycles later, so the arm can be applied in place in the RTL where the model pushes a fresh entry. The expiry order of a later tick then differs.
- The order in which the scheduler takes updates and serves. The model applies the updates of a cycle and then serves, and the RTL takes them through its queue.

## Rules decided by the model

The specification fixes every transport rule. The rules below are those it leaves to the implementation, and the RTL must match them.

| item | rule |
|---|---|
| slot free lists | FIFO per direction, filled with slots 0 to 2047 at reset, a freed slot goes to the tail |
| receive buffers | FIFO per queue, the peer table gives the queue, the buffer returns to the host in the completion |
| peer table default | port = peer mod 4, queue = peer mod 8, every peer valid |
| data checks | message bytes 1 to 16,777,215, packets = ceil(bytes / 1456), idx below packets, offset = idx × 1456, length as for that packet. A live slot must have the same message bytes. Otherwise the payload is dropped and counted. |
| ack entry | one at most per event, and every entry for the RPC restarts the count of 8 new packets |
| grant raise | a separate entry after the event that made the RPC a candidate |
| ack merge | a bitmap is used only with `HAS_BITMAP`, `ABORT` wins over `DONE` |
| waiting descriptors | in the order of the `submit` calls. A testbench must call `submit` in the order in which the queue engines offer descriptors. |
| control frame bytes | 63 entries with bitmaps would not fit a 1,518-byte frame, so the byte limit ends such a frame at 45 entries |

## Scenario files

`hv_scenario` runs the directed scenario format of the specification. It posts 256 receive buffers of 16,777,215 bytes to every queue at cycle 0 and reposts each one when its receive completion is seen, and it submits each out-message on its peer's queue. A `config` value outside the register's range is clamped as the register block does. A `data` line builds the DATA event from the message's `rpc` line, and each port's transmit path takes a frame whenever its wire is free, at 0.75 cycles a byte plus 20 bytes of preamble and gap. Each data frame departs when its last byte has left the wire, and the goodput driver does the same. A `linkdown` line reports the data frame still on the port's wire as lost. The goodput driver never takes a link down. Data and acknowledgment lines for a port whose link is down are lost.

Expectations are matched per message and kind (ack, data, completion) in order. The n-th `expect` line of a kind must match the n-th output of that kind for that message, whether the output came before or after the line, so nothing can be skipped. Fields left out of an `expect` line must be zero or absent in the output. `run N` checks that every expectation so far has been met. From an `expect none NAME` line on, every output for that message must be matched by an expectation. An unmet expectation at the end of the file, a malformed line or a file with no `expect` line is a failure.

## Agreement with the RTL

`make cmodel-rtl-check` builds `hv_sched` in both modes and `hv_timer_wheel` with Verilator and drives each with random operations, one at a time, against `SrfScheduler` and `TimerWheel`. The scheduler check compares the set of every port and the stale count after each operation. It serves under random room masks and also sends bursts of up to 25 updates into the 16-entry queue. The wheel check arms, re-arms and cancels after the walk of each tick, with timeouts from 1 to 700 ticks, and compares every expiry in order with its slot, generation and deadline. The load rows keep many slots live at `TICK_DIV` 94 and require the walk lag to stay within 2 ticks. Each program prints its progress and a line `N passed, N failed`, and the figures are written to `build/cmodel/rtl-*.txt`.

| check | stimulus, seed 1 | result |
|---|---|---|
| scheduler, transmit mode | 200,000 operations: 544,603 updates, 30,035 bursts, 30,115 serves | 230,121 comparisons, none differ |
| scheduler, grant mode | the same operations, 30,107 serves | 230,121 comparisons, none differ |
| wheel, expiry order | 9 timeouts × 600 ticks, 68,739 arms, 20,413 expiries | 5,400 ticks, none differ |
| wheel load, 900 live, timeout 40 | 3,000 ticks | highest lag 38 ticks, fails |
| wheel load, 2,048 live, timeout 40 | 3,000 ticks | highest lag 87 ticks, fails |
| wheel load, 2,048 live, timeout 60 | 3,000 ticks | highest lag 86 ticks, fails |

The three load rows stay failing until the wheel's walk is faster (design review S13). Each comparison was seen to fail once on a planted fault in the model: with expiries in arm order, the previous rule of this model, 313 of 900 ticks differed, and with ineligible list entries removed at once, 15,618 of 22,949 scheduler comparisons differed.

The check does not cover the RTL's timing. Arms are only issued once the walk of the tick has ended, updates and serves never meet in the grant scheduler's queue, and the port room is held for one cycle. The outbound engine has no resend queue yet (`rtl/outbound/`), so the transmit rule of the specification's Scheduling subsection is checked in the model only.

## Differences from the specification

The specification gives the done table as two tables whose ways are chosen by insertion rank. The model takes the lowest empty or expired way of the less loaded bucket and has not been compared with the rank rule. The interface guide's row for a done entry whose bucket is full still describes one bucket.

## What the model leaves out

The model does not produce the payload mover's sequence number, `rxf_release` pulses or frame-level checks (FCS, IP and UDP checksums, padding), and it does not model the receive FIFO drain after link loss. Its control queue has no backpressure into the inbound engine. The results of the goodput and fill runs, which include missed targets, are in `runs/model_goodput/README.md` and `runs/model_fill/README.md`.
