# Inbound engine testbench

The bench drives `hv_inbound` (rtl/inbound) under Verilator from a C++ harness, one event a cycle at most, and checks every output against a sequential reference of the receiver rules. The reference is the bench's own (`reference.cpp`), written from the Receiver, Inbound pipeline, Core records, Timers and Completion sections of `doc/specification.rst` and from review findings R2, S1, S2 and S24 of `doc/design_review.rst`. The project's C++ model is not linked, because its inbound part sits inside `hv::Transport` behind the lookup, the done table and the timer wheel, and cannot be given a slot, a generation or a done-table result directly.

## How the bench works

Each test builds one or more benches. A bench holds the engine, the reference and a scoreboard. An event is applied to the reference when it enters the engine, and the outputs that the reference predicts wait in queues until the engine puts them out. The queues are kept per stream and compared in order:

| Stream | Kept per | Fields compared |
|---|---|---|
| placement commands | one queue for all | place or drop, port, FIFO handle, length, offset, and buffer and slot of a place |
| acknowledgment entries | RPC (peer, RPC id) | port, peer, flags, RPC id, base, grant, bitmap |
| completions | RPC | kind, queue, peer, RPC id, bytes, buffer, mover sequence |
| slot releases | slot | key, count, abort |
| timer arms | slot | deadline, and a new generation where earlier expiries must be ignored |
| grant-scheduler updates | slot | port, eligibility, key, grant, base |

The engine puts every output out 8 cycles after its event. An expected output that has not come 10 cycles after its event is reported as missing. An output with nothing expected is reported as unexpected. Reserved record bits must be zero. At the end of each bench the counters `cnt_beyond`, `cnt_malformed` and `cnt_stale` must equal the reference's counts, and each `cnt_*_lost` must equal the number of outputs that the bench saw while it held the matching `*_full` input high. A lost output is still compared, because it leaves the engine before the queue drops it.

The engine's event input is not a specification record. The bench encodes it as laid out in the port header of `hv_inbound.v`, with the seven kinds DATA, INSERT, INSERT+DATA, GRANT, TIMER, DONE_HIT and NO_SLOT.

Around the engine, `traffic.cpp` plays the peers, the grant scheduler and the timer wheel:

* A peer sends a new packet only below the grant it has learnt from entries that reached its queue. It repeats a packet when it has waited too long. It sends duplicates, ACK_REQ and RETX flags, packets beyond the newest grant and packets with a wrong message length.
* The grant scheduler answers an eligible update with a GRANT event 1 to 40 cycles later.
* The timer wheel sends TIMER events with the generation of an arm that the engine put out. It uses the newest arm of a slot or an older, superseded one.
* Packets that come after a completion go to the dead slot for 6 cycles and then arrive as DONE_HIT events. A slot is reused no sooner than 8 cycles after its RPC ended.

Generations are not predicted. The bench learns each from the timer arm that the engine puts out and uses it for later TIMER events of that arm.

The reference does not require an update to the grant scheduler after a GRANT event, except in `grant_raise_update`. The engine sends one after every raise, and requiring it everywhere would hide other faults. Updates that change neither the key nor the eligibility may be sent or left out. When sent, they must carry the current state.

## Tests

| Test | What it drives |
|---|---|
| `single_rpcs` | one RPC at a time, 1 to 300 packets, in order, out of order, and with duplicates, requests, packets beyond the grant and expiries. Then 2,000, 11,523 and 3,000 packets with U = W = 128, so the base goes round the ring up to 90 times |
| `same_slot_back_to_back` | one to three live RPCs with an event every cycle, mixing new packets, duplicates, grants, expiries and packets after completion, so every event meets older events of its slot in the pipeline |
| `window_edge_after_advance` | the packet that moves the base from 0 to 128 and from 128 to 256, a raise, four duplicates, then base + 127 (placed) and base + 128 (dropped) |
| `window_edge_consecutive` | the same on consecutive cycles with no duplicates between |
| `interleaved_2048` | 2,048 live RPCs at one event a cycle in random order for 350,000 cycles, then 6 live RPCs on 8 slots |
| `grants` | raises at U and W of 8/32, 1/1, 128/128, 4/100 and a message shorter than U, with an entry for every raise, packets at the grant dropped and counted, and a raise after completion. U = W = 255 with the window binding. Then 16 live RPCs with many packets beyond the grant |
| `grant_raise_update` | an update with key 0 after a raise that leaves the RPC ineligible |
| `grant_then_data` | a raise followed by the packet at the old grant after 0 to 7 idle cycles |
| `acks` | entries every 8 new packets and at done, HAS_BITMAP only with holes, ACK_REQ restarting the count, duplicates, three expiries with entries and a fourth without |
| `timers` | stale generations, three expiries cleared by a new packet, the fourth expiry with RX_ERR and an abort release, late packets answered with DONE and ABORT, an expiry right behind a new packet. Ticks of 3 and 2 cycles wrap the 16-bit tick count |
| `grant_wait_probes` | S24: an RPC held at its unscheduled grant whose sender probes with packet 7 (ACK_REQ, a duplicate) after every third expiry lives through 15 expiries, a probe right before an expiry of the arm it replaced and one right after an expiry, then four expiries with no probe end it with RX_ERR |
| `done_hit_no_slot` | DONE_HIT with ok and abort outcomes, a rejected RPC with its RX_ERR, NO_SLOT, a never allocated slot, duplicates on the cycles after completion |
| `outputs_full` | every `*_full` input high a quarter of the time and for 300 cycles in every 5,000, while 256 live RPCs send an event every cycle |
| `core_reset` | six core resets of 1 to 40 cycles in traffic, with junk events during reset and an event in the first cycle after it |
| `xcheck_after_reset` | under Icarus, no `*_valid` or counter is X after reset, and no valid record has X bits, while `ev_data` is X whenever `ev_valid` is low |

Each test prints its progress and a PASS or FAIL line, and the runner ends with `N passed, N failed`. Tests that fail against the current engine are listed with their reasons in `known_misses.txt`, and `inbound-test` passes only when exactly those tests fail.

## Running

| Command | What it does | Time |
|---|---|---|
| `make inbound-test` | builds the bench, runs the Icarus check and every test | about 20 s from a clean build |
| `make inbound-coverage` | builds with `--coverage-line`, runs every test and prints line coverage of rtl/inbound | about 20 s |
| `make inbound-test-fault` | runs the bench on a copy of rtl/inbound with a planted completion fault, and the Icarus check on a copy that takes event kinds without the valid bit. It passes when both are caught | about 20 s |

Outputs go to `build/inbound_test/`. You can run single tests with `build/inbound_test/inbound_tests NAME...`, change the seed with `--seed N`, and list the tests with `--list`.

## Coverage

Every one of the 467 line-coverage points of rtl/inbound is hit. Verilator places line points only on procedural blocks and their branches, and most of the engine is continuous assignments, so this figure says little about the forwarding paths. A toggle-coverage run of the same tests (the same build with `--coverage-toggle` instead of `--coverage-line`, run once, not part of a target) found every one-bit signal of the engine toggled, the stale-slot path only once. The toggle points never hit are the upper bits of the counters and of the 16-bit packet counts (a message has at most 11,523 packets), the settings, which stay fixed within a bench, the reserved flag bits, and bit 0 of the completion kind, which is 0 in every RX completion.

## What is not checked

* The buffer and slot fields of a drop, which carry no meaning.
* Settings changed while events are in flight. Each bench keeps its settings.
* Whether a timer expiry that re-arms keeps its generation. Either choice is accepted.
* A slot release for a rejected RPC. The engine sends none and the bench expects none, although nothing says which unit writes that done entry.
* TIMER events arrive when the bench chooses, not at their deadlines.
