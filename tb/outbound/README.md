# Outbound engine testbench

The bench drives `hv_outbound` (rtl/outbound) under Verilator from a C++ harness and checks every output against a sequential reference of the sender rules. The reference (`reference.cpp`) is the bench's own. It is written from the Sender, Scheduling, Outbound engine, Sends, Timers and constants and Core records sections of `doc/specification.rst`, from the concurrent-request table of `doc/interface.rst`, and from review rows R1, S10, S11, S12, S14 and S24 of `doc/design_review.rst`. The RTL was read for its port list, its ready rules and the bit order of `inc_lost`, and its change for loss reports was read to set up the four-state check, and the project's C++ model was not used.

## How the bench works

Each test builds one or more benches. A bench holds the engine and the reference. In the directed tests every packet leaves the wire right after its send, unless the test holds it. The engine takes at most one event a cycle, ACK events always and sends, expiries and submissions when their ready is high. An event is applied to the reference in the cycle that the engine takes it, and the reference says which outputs the event must, may or must not give.

The bench expects every output of an event in one cycle, a fixed number of cycles after the engine took the event. It learns that number from the first output of a bench (14 cycles in the engine as built) and then compares each cycle's outputs with the expectations of the one event taken that many cycles earlier. An output in a cycle with no event due, or a missing one, is a failure. Because of this, the outputs are compared per slot and in order, and a wrong output can never be paired with another event's expectation.

| Output | Fields compared |
|---|---|
| data packet (`tx_*`) | port, slot, peer, RPC id, index, flags (ACK_REQ, RETX), offset = index × 1,456, length, message bytes and packets, buffer |
| send outcome (`sent_*`) | one per send taken, its port, and whether a packet came out |
| scheduler update (`ts_*`) | slot, port, eligible, and remaining packets when eligible |
| resend request (`rq_*`) | slot and port, after every event of a live RPC that leaves a resend pending, and never otherwise |
| timer arm (`tm_*`) | slot, deadline = tick + RTO, and a generation that differs from the arm before it |
| completion (`cm_record`) | kind, queue, peer, RPC id, bytes, buffer, and zero in bits 127:101 |
| release (`rel_*`) | slot and key, with every completion |
| counter strobes | OUT_ACK_UNKNOWN and OUT_ABORT exactly, OUT_RETRANSMIT and OUT_TIMEOUT where the count is certain |

An update to the transmit scheduler is owed when an event changes the RPC's key (remaining packets, or 0 when it is not eligible), and it may be sent otherwise. The sequence field of a TX completion is not compared, because the queue engine ignores it. A timer expiry names an arm by its number, and the bench fills in the generation that the engine put out with that arm. The reference takes the expiry as current only when no arm of the slot came after it.

A request that waits 64 cycles while the engine takes nothing fails the test, and so does one that waits 4,000 cycles in all. At the end of a bench, each `inc_lost` bit must have counted exactly the outputs that met their `*_full` input.

### Readings of the specification

The bench takes these readings where the specification leaves room:

* A resend is pending when the RTO resend is queued, or when a packet from max(resend pointer, base) up to the retransmit mark is not acknowledged. Acknowledged packets are skipped, so an RPC whose holes were all filled has no resend pending.
* The timeout resend is packet base, or base − 1 when base has reached the grant. A timeout resend of a packet that was never sent moves the next new packet on.
* OUT_TIMEOUT may count an expiry that only re-arms, and OUT_RETRANSMIT may count a first send that goes out as a resend.
* Every send that gives a packet holds it, whatever the state of its port, until a departure or a loss of its RPC takes it off. Reports are counted, not matched to packets. A loss gives no output at all, so the next expiry is that of the arm before it.
* The link state and the settings are kept steady around the events that read them. The traffic holds expiries back for 32 cycles on either side of a change of `port_up`, and sends go on.

The engine sends no scheduler update after an ack that empties the pending resends without moving the base or the grant. Only `ack_clears_resend_update` insists on that update, and the other tests accept either. The number of updates that were not insisted on is printed at the end of each bench.

### Traffic

The random tests use `traffic.cpp` to play everything around the engine:

* Each peer receives the engine's packets after a random delay once they leave the wire, with losses, and follows the receiver rules. It acknowledges every few new packets, on ACK_REQ, on a duplicate and on completion, and sometimes aborts. Any packet, a probe included, may bring a raise of the grant to min(message, base + W), as a grant scheduler serves a waiting RPC in time. Acknowledgments are lost, repeated and reordered.
* The timer wheel fires the newest arm of a slot at its deadline, and now and then an older arm of the slot as a stale expiry. An expiry that waits while a later arm of the same generation replaces its arm is dropped, because the wheel never fires it.
* Every packet for a port whose link is up leaves the wire 1 to 20 cycles after the engine puts it out, also one that met `tx_full`, and its departure takes the expiry input in turn with the expiries. A port takes no send while 16 of its frames wait for their report. When a port goes down, and when the transmit path of a port is reset at random (`random_loss`), every frame that has not left its wire is reported as lost at once, behind the departures already due. A packet put out for a port that is down is reported as lost after the same delay as a departure. Reports of ended RPCs are dropped, as the mover drops them.
* The scheduler sends for a slot with a pending resend first, then for a slot with new data, on a port chosen at random. A few requests go to ended RPCs, to slots never used, or name the wrong port.
* Slots are reused 1 to 200 cycles after their release, and late acknowledgments of the old RPC still arrive.

## Tests

| Test | What it drives |
|---|---|
| `new_data_grant` | U = 8: packets 0 to 7, nothing at the grant, raises by acks, an older grant that lowers nothing, short and 1-byte messages. U = 128: the window stops new data at base + 128. The largest message (11,523 packets) with its last offset and length |
| `ack_merge_stale_bits` | R1: packet 8 lost, ack(8, {9..16}) then ack(17, {}), then the loss of 140 is requested |
| `ack_merge_reordered` | ack(17) before the older ack(8, {10..16}), the OR-merge counterexample at base 129, and four acks of one state in reverse order |
| `missing_ranges` | three holes resent lowest first, packets acknowledged on the way skipped, the same holes not requested again, new holes above the mark, a timeout that starts a new episode |
| `done_abort` | DONE at base 0, DONE with ABORT, ABORT alone, late acks, sends and expiries for ended RPCs, a reused slot |
| `timeout_resend` | the timeout resend of a sent base, and of a base that the grant allows but that was never sent |
| `timeout_probe_at_grant` | S10: every granted packet acknowledged and the raise lost, so the probe is base − 1, also with U = 1 |
| `timeout_not_counted` | S11: expiries with nothing sent, with a hole resend waiting and with an RTO resend waiting, progress that clears the retry count, every expiry counted on a dead port |
| `departure_rearms` | packets held inside the NIC: a departure re-arms and makes the send's arm stale, expiries while three packets or a probe are still held only re-arm, the last departure's arm counts, a departure after the end changes nothing, and a fall of `port_up` keeps two packets held until their losses |
| `loss_keeps_timer` | a loss gives no arm, so the expiry at the deadline of the arm before it is the current one. It only re-arms while a packet is still held and counts when nothing is. Lost resends leave the retry count, and the third counted expiry gives TX_ERR at RETRY_LIMIT = 2 |
| `send_while_port_down` | expiries on a down port count with nothing sent and with four packets held, sends on the down port are held, and with the link back the expiries only re-arm until the fifth loss |
| `port_falls` | 16 and then 17 falls of `port_up` between the sends and the reports of four held packets: the expiries only re-arm while a packet is held, and with every resend lost the RPC ends with TX_ERR |
| `departures_losses_mixed` | 200 rounds on one slot with up to 16 packets held: sends, departures and losses in random order, on consecutive cycles or settled one at a time, an expiry of the latest arm right behind them, and acks |
| `retry_limit` | TX_ERR after RETRY_LIMIT + 1 counted expiries, for limits 0, 1, 5 and 6 |
| `timeout_answer_at_grant` | S24: an RPC held at its grant whose probes of packet 7 are answered at base 8 lives through ten expiries, entries at base 4 leave the retry count, an answer on the cycle after such an entry clears it, and the sixth unanswered expiry gives TX_ERR |
| `stale_generation` | expiries of superseded arms, an expiry on the cycle after an ack with and without progress, an expiry of the old RPC after reuse |
| `acks_back_to_back` | 1 to 3 RPCs with acks on consecutive cycles in random order, then a send or an expiry right behind them, one completion each |
| `ack_then_send` | a send behind an ack that raised the grant and opened a hole, in the same cycle and the next, and an ack on the cycle after a submission |
| `ack_clears_resend_update` | the update owed when an ack empties the pending resends |
| `interleaved_2048` | all 2,048 slots live, then 240,000 cycles of random traffic at 2% loss and a drain |
| `random_loss` | 24 RPCs of up to 400 packets at 15% loss, duplicated and reordered acks, early and stale expiries, aborts, and transmit resets that lose the frames of a port |
| `outputs_full` | each `*_full` input high a quarter of the time and all of them for 300 cycles in every 5,000, then a drain |
| `port_down` | port 2 loses its link and the frames it holds, its RPCs end with TX_ERR while the others complete, and it comes back |
| `core_reset` | six core resets of 16 to 240 cycles in traffic, with junk events during reset and an event in the first cycle after |
| `core_reset_short` | the same with resets of 1 to 9 cycles |
| `reset_frees_slots` | an ack in the first cycle after a reset, a send and an expiry for an RPC from before the reset |
| `xcheck_after_reset` | under Icarus, no `*_valid` output or counter strobe is unknown after reset, with unknown data on every idle input, and no valid record has unknown bits. Each of three slots takes a submission, sends, an ack, an expiry, a departure and a loss |

Each test prints its steps and a PASS or FAIL line, and the runner ends with `N passed, N failed`. The tests that fail against the current engine are listed with their reasons in `known_misses.txt`, and `outbound-test` passes only when exactly those tests fail.

## Running

| Command | What it does | Time |
|---|---|---|
| `make outbound-test` | builds the bench, runs the Icarus check and every test | 47 s from a clean build |
| `make outbound-coverage` | builds with `--coverage-line`, runs every test and prints the line coverage of rtl/outbound | 35 s |
| `make outbound-test-fault` | runs the bench on a copy of the engine whose timeout always resends base, and the Icarus check on a copy that takes sends without their valid. It passes when both are caught | 50 s |

Outputs go to `build/outbound_test/`. You can run single tests with `build/outbound_test/outbound_tests NAME...`, change the seed with `--seed N`, set the number of parallel tests with `--jobs N`, and list the tests with `--list`. Each test runs in its own process, so a crash or a time-out (170 s) fails only that test.

## Coverage

Every one of the 553 lines with coverage points in rtl/outbound is hit, and 244 of its 245 branch points. The branch point not hit is the replacement of RTO = 0 by 1, which the RTO register range (1 to 255) excludes. Verilator puts line points only on procedural blocks, and most of the engine is continuous assignments, so this figure says little about the forwarding paths.

A toggle-coverage build of the same tests (`--coverage-toggle` instead of `--coverage-line`, run once and not a target) hit 25,513 of 26,260 toggle points in rtl/outbound. Most of the points not hit are the settings, which stay fixed within a bench, the upper bits of packet indices, bases and counts (a message has at most 11,523 packets), the reserved flag bits, and the found flag of the first-zero finder, which always finds a zero. The others are the fall of `port_up` for port 0, which no test takes down, the upper bits of the core reset count, and a few flags of the window and first-zero logic (`f_full`, `n_full`, `z_zero_wrap`).

## What is not checked

* Settings changed while events are in flight. Each bench keeps its settings.
* Acknowledgments that claim packets that were never sent, or a grant beyond the message. No peer sends them, and the specification does not say what the sender does with them.
* Priority among sends, expiries and submissions. The bench checks only that one event is taken a cycle and that an ACK event is always taken.
* Expiries arrive when the traffic chooses, not from a timer wheel, and a deadline is checked only as tick + RTO.
* Departures and losses come from the traffic, not from a mover, and the frames of a port can leave its wire out of order. The count of held packets is seen only through the expiries that it holds back.
* A loss of an ended RPC is never driven, because the mover never reports one. Only `departure_rearms` drives such a departure.
* Under Icarus, `send_ready`, `tmo_ready` and `sub_ready` are not re-evaluated when the pipeline drains, because the function that finds a slot in flight reads the stage registers without taking them as arguments. The four-state check waits 16 cycles before each expiry, departure and loss so that they are taken, but it still takes only one of the two sends of each slot. Verilator and Yosys are not affected.
