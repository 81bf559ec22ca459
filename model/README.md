# Havelock transport reference model

The model is a C++17 library that behaves like the transport core seen from its event interface. You feed it the events that enter the core (data packets and acknowledgment entries from the parsers, host descriptors and receive buffers) each with its core cycle, and it produces the records that leave the core: acknowledgment entries queued at a port, data packets handed to a port, completions and placement commands. Time is counted in core cycles (93.75 MHz) and timers in ticks of `TICK_DIV` cycles, so its outputs can be compared with the RTL event for event per RPC. The wire formats, registers and transport rules are those of the Havelock NIC specification (Transport and Core-internal records). This guide gives the programming interface and every rule that the specification leaves open, as the model decides it.

The library is `hv_model.hpp` with `hv_bits.cpp`, `hv_tables.cpp`, `hv_inbound.cpp`, `hv_outbound.cpp` and `hv_transport.cpp`. It uses only the standard library and is built without `-march=native`.

## Make targets

| target | what it does | time |
|---|---|---|
| `cmodel-build` | builds `build/cmodel/libhvmodel.a` and the four programs | under a minute |
| `cmodel-test` | unit tests (`hv_unit_tests`) | about a second |
| `cmodel-scenarios` | runs every `tests/cases/*.scn` through `hv_scenario` | a few seconds |
| `cmodel-goodput` | standalone driver with 1% loss, reordering and duplicates, seeds 1 and 2 | about 20 s |
| `cmodel-fill` | lookup and done-table fill with the device's hashes, 10 million operations a row | about 30 s |

Rules depend on content stamps, so a fresh checkout rebuilds nothing whose content is unchanged. Every runner prints its progress and ends with a line `N passed, N failed`, and its exit status is non-zero on any failure. The goodput and fill results are written to `build/cmodel/` and their records are kept in `runs/model_goodput/` and `runs/model_fill/`.

## Programming interface

Everything is in namespace `hv`. A testbench links `libhvmodel.a` and includes `model/hv_model.hpp`.

| call | meaning |
|---|---|
| `Transport(const Config&)` | core after reset, registers and peer table from `Config` |
| `void data(cycle, const DataEvent&)` | one good DATA frame from a parser |
| `void ack(cycle, const AckEvent&)` | one acknowledgment entry of a good CONTROL frame |
| `bool submit(cycle, const Descriptor&)` | host submission descriptor, false when rejected |
| `void post_buffer(cycle, queue, buffer)` | host receive buffer handle for queue 0..7 |
| `bool pull(cycle, port, Frame&)` | the port's transmit path takes its next frame, false when it has none |
| `void set_link(cycle, port, up)` | PHY link of a port |
| `bool set_register(cycle, name, value)` | register write by name (`UNSCHEDULED`, `GRANT_WINDOW`, `RTO`, `RETRY_LIMIT`, `RX_INACTIVITY`, `LINGER`, `TICK_DIV`, `CTRL_HOLD`, `CTRL_AGE`) |
| `void advance(cycle)` | run timers and grants up to a cycle with no event |
| `Records& records()`, `Records take()` | outputs since the last `take` or `clear` |
| `counters()`, `inbound_lookup()`, `outbound_lookup()`, `done_table()`, `control_queue(port)` | inspection |

`Records` holds four vectors: `acks` (`AckRecord`: cycle, port, peer and the `AckEntry` fields flags, base, rpc, grant, bitmap), `sends` (`SendRecord`: cycle, port, peer, flags, rpc, idx, offset, length, message bytes and packets, slot), `completions` (`CompletionRecord`: cycle, kind, queue, peer, rpc, bytes, buffer) and `placements` (`PlacementRecord`: cycle, place, port, FIFO handle, length, offset, buffer, slot). `Frame` is either a data frame (its `SendRecord`) or a control frame (peer and entries), with its length in bytes. The building blocks `Lookup`, `DoneTable`, `TimerWheel`, `SrfScheduler` and `ControlQueue` are public so that unit testbenches can use them alone.

Cycles passed to the calls must never decrease. Several calls may carry the same cycle.

## Time

Cycle 0 is the first cycle after reset and starts tick 0. A divider counts core cycles and starts a new tick every `TICK_DIV` cycles, so with a constant `TICK_DIV` the tick of cycle c is c / `TICK_DIV`. Within one cycle the model works in this order:

1. At the start of a tick, the inbound wheel and then the outbound wheel walk their bucket for that tick.
2. The events of the cycle are applied in the order of the calls.
3. At the end of the cycle the grant scheduler serves at most one RPC.

The RTL has pipeline latency that the model does not have, so you must compare outputs per RPC in order, not by cycle. Where an expiry and a data event of the same RPC fall within the RTL's latency of each other, their order can differ from the model's.

## Rules decided by the model

These are the rules that the RTL must match beyond the specification's text.

### Tables

| item | rule |
|---|---|
| lookup insert | lowest free way of the table-0 bucket, else lowest free way of the table-1 bucket, else lowest free stash entry, else drop and count. Stash entries stay until their RPC ends. |
| done-table hit | an entry is live while (tick − stamp) < `LINGER`; a hit answers with an entry of base = grant = stored count, `DONE`, plus `ABORT` for an aborted RPC |
| done-table insert | lowest empty or expired way, else the way with the oldest stamp (lowest way on a tie), counted as an early eviction |
| slot free lists | FIFO per direction, filled with slots 0 to 2047 at reset, a freed slot goes to the tail |
| receive buffers | FIFO per queue; the peer table gives the queue; the buffer returns to the host in the completion |
| peer table default | port = peer mod 4, queue = peer mod 8, every peer valid |

### Timer wheels

An arm writes (slot, generation, deadline tick) into bucket (deadline mod 256) and increments the slot's 8-bit generation, which cancels every older entry of that slot. When a tick T starts, bucket (T mod 256) is walked in insertion order. An entry whose generation differs from the slot's is discarded, an entry whose stored deadline equals T fires, and any other entry stays for a later lap. A deadline is the current tick plus the timeout.

### Inbound engine

| item | rule |
|---|---|
| data checks | message bytes 1 to 16,777,215, packets = ceil(bytes / 1456), idx below packets, offset = idx × 1456, length as for that packet; a live slot must have the same message bytes. Otherwise the payload is dropped and counted. |
| receiver timer | armed at allocation and on every new packet; a new packet clears the expiry count; an expiry that does not abort re-arms it |
| ack entry | one at most per event, on done, on the 8th new packet since the last entry, on `ACK_REQ` (also outside the window), on a duplicate, on a non-aborting expiry; every entry for the RPC restarts the count of 8 |
| grant raise | a separate entry after the event that made the RPC a candidate, from the grant scheduler |
| abort | the 4th consecutive expiry gives `RX_ERR` and a done entry with the current base and `ABORT`; no entry is queued for the peer |

### Outbound engine

| item | rule |
|---|---|
| submit | rejected with a `TX_ERR` completion when the descriptor is inconsistent, the key is already live, or no slot or lookup entry is free |
| ack merge | as specified; a bitmap is used only with `HAS_BITMAP`; `ABORT` wins over `DONE` |
| holes | every hole below the highest acknowledged packet is requested in one ack, lowest first, each moving `retx_mark` |
| retransmit send | packets already acknowledged are skipped; a resend of packet `next_new` that is inside the grant counts as its first send |
| RTO arming | at submit, on every packet sent, and on every ack that advances the base or raises the grant (which also clears the retry count) |
| RTO expiry | on a live port, an RPC that has sent nothing yet or still has a resend waiting is only re-armed. Otherwise the retry count grows, over `RETRY_LIMIT` gives `TX_ERR`, and else the pending resends are replaced by one packet with `RETX` and `ACK_REQ`, `retx_mark` = base, and the timer is re-armed. That packet is base, or base − 1 when base is at the grant, because an ack that raised the grant may have been lost. It is sent even though it is acknowledged. On a port whose link is down every expiry counts. |

A message that the transmit scheduler starves after it has started would otherwise hit the receiver's inactivity abort after 240 µs. The expiry rule above sends one packet of it every `RTO` ticks ahead of new data, which keeps the receiver's timer from running out.

### Schedulers and control queue

| item | rule |
|---|---|
| sorted set | per port, up to 8 members sorted on (remaining packets, slot) |
| waiting RPCs | FIFO lists by size class (bit length of the remaining count when the RPC joined). A newcomer that beats the worst member of a full set takes its place and the worst moves to its class list. When a member leaves, the head of the lowest non-empty class joins. A waiting RPC keeps its class when its count drops. |
| transmit | per port a retransmit scheduler (RPCs with a resend pending) is served before the new-data scheduler (RPCs with `next_new` below grant and below the message length) |
| grant | one RPC per cycle, ports in turn starting after the last one served, among ports whose link is up and whose control queue is not full |
| control queue | 512 entries per port; when full, or when the link is down, a new entry is dropped and counted; link loss empties it |
| control frame | the oldest entry whose peer is ready picks the peer; a peer is ready when no data frame waits, or it has `CTRL_HOLD` entries, or its oldest entry is `CTRL_AGE` cycles old; entries of that peer are taken in order up to 63 entries and 1,456 bytes of entries |

Note that 63 entries with bitmaps would not fit a 1,518-byte frame, so the byte limit ends such a frame at 45 entries.

## Scenario files

`hv_scenario` runs the directed scenario format of the specification. It posts 256 receive buffers to every queue at cycle 0 and reposts each one when its receive completion is seen. A `data` line builds the DATA event from the message's `rpc` line, and each port's transmit path takes a frame whenever its wire is free, at 0.75 cycles a byte plus 20 bytes of preamble and gap. Data and acknowledgment lines for a port whose link is down are lost.

Expectations are matched per message and kind (ack, data, completion) in order. The n-th `expect` line of a kind must match the n-th output of that kind for that message, whether the output came before or after the line, so nothing can be skipped. Fields left out of an `expect` line must be zero or absent in the output. `run N` checks that every expectation so far has been met. From an `expect none NAME` line on, every output for that message must be matched by an expectation. An unmet expectation at the end of the file, a malformed line or a file with no `expect` line is a failure.

## Differences from the specification

The Havelock NIC specification and the model were written side by side, and they still differ in the points below. Until they are settled, a testbench that compares the RTL with the model will see these differences.

| topic | model | Havelock NIC specification |
|---|---|---|
| lookup insert (Hash functions) | table 0 first, as the lookup RTL does | the bucket with fewer valid ways, table 0 on a tie. The fill run measures both (`runs/model_fill/README.md`). |
| order within a cycle (Inbound pipeline) | expiries at the start of a tick, then the events, then one grant | DATA events, then grant raises, then timer expiries |
| control frame (Control queue and the hold rule) | all waiting entries of the oldest ready peer; defaults 8 entries and 48 cycles | the run of same-peer entries at the head of the queue, also released when another peer's entry waits behind it; defaults 16 entries and 8 µs |
| transmit order (Scheduling) | resends of any RPC of the port before new data of any RPC | the RPC is chosen shortest first, then its RTO resend, hole resend, new packet |
| RTO expiry (Sender) | not counted on a live port while nothing has been sent or a resend still waits | every expiry counts |
| transmit eligibility (Scheduling) | `next_new` below grant and message packets | also below base + 128 |
| receive buffer size and inline delivery (Receiver) | not modelled | a message longer than its buffer is aborted at once |

The model's RTO rule was chosen because, with every expiry counted, the goodput driver ended queued one-packet RPCs with `TX_ERR` after 240 µs of waiting for the wire. Its transmit order was chosen because a started message that gets no packet for 240 µs is aborted by its receiver. The driver showed this with 200-packet messages when its peers still picked the message before the resend, as the specification's order does.

## What the model leaves out

The model does not produce the payload mover's sequence number, `rxf_release` pulses or frame-level checks (FCS, IP and UDP checksums, padding), and it does not model the receive FIFO drain after link loss. Its control queue has no backpressure into the inbound engine. The results of the goodput and fill runs, which include missed targets, are in `runs/model_goodput/README.md` and `runs/model_fill/README.md`.
