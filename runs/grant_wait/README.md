# Grant wait: probes keep a waiting RPC alive

## Cause

An inbound RPC that waits for grants behind shorter RPCs of its port has every granted packet received. Its sender has nothing new to send, so each counted RTO expiry sends packet B − 1 with ACK_REQ, which the receiver already holds. The receiver timer was re-armed only by new packets, so the fourth expiry aborted the RPC 240 µs after its last new packet, and the answer to the probe moved neither the base nor the grant, so the sender's retry count kept climbing and it gave up after six probes. The full-length runs `r3_short_backlog` and `r3_dead_port` ended 70 and 65 such RPCs with RX_ERR (`runs/top_full`). The specification's Scheduling section claimed that the RTO resend keeps the receiver timer running, which the Receiver section's rule did not allow.

## Fix

Two rules, one at each end:

* The receiver re-arms its timer with a new generation and clears the expiry count on every packet with ACK_REQ of a live slot, a duplicate included.
* The sender clears its retry count on an entry whose base equals its own (Br = Bs), without re-arming the timer. An older entry, or one from a receiver that lost the RPC, has a base behind and clears nothing.

A dead peer is still found as before. With no probe arriving, the receiver aborts at the fourth expiry, 4 × RX_INACTIVITY after the last packet. With no answer arriving, the sender ends with TX_ERR at its RETRY_LIMIT + 1st counted expiry. On a 1% lossy link a waiting RPC is lost only when six probes or their answers in a row are lost. Leaving the expiries of a waiting RPC uncounted was not taken, because a dead peer's RPC would then live while its port stays busy.

In `hv_inbound` the probe is applied in N1, where the generation and the expiry count are settled. An expiry one cycle behind a probe is taken as stale, and the arm of a probe that trails the completing packet is dropped at DC. In `hv_outbound` stage V compares Br with the merged base (equal when Br is not behind Bs), and the registered result clears the retry count in stage Z. It adds 18 flip-flops and one 16-bit compare from registers. A first form carried Br on to stage Z and compared it there with both sources of the send state (48 flip-flops). It reached 128.07 MHz on seed 1 but 120.96 on seed 2, where stage S was the worst path, so it was replaced.

## Tests

| Check | Before the fix | After the fix |
|---|---|---|
| `make inbound-test` | 14 of 15, new `grant_wait_probes` fails ("9 entries for 15 expiries and 5 probes, expected 21") | 15 of 15, and 14 of 14 on seeds 2 to 6 |
| `make outbound-test` | 21 of 22, new `timeout_answer_at_grant` fails (TX_ERR and OUT_ABORT at cycle 414) | 22 of 22, and 21 of 21 on seeds 2 and 3 |
| `make cmodel-test` | 44 of 46, `inbound_probe_rearms` and `outbound_probe_answer_clears_retries` fail | 46 of 46 |
| `make cmodel-scenarios` | 11 of 11 | 11 of 11 |
| `make model-transport` | 2,468,685 states, 72 s on 15 threads (`runs/model`) | 2,916,771 states, 129 s on two cores, every cover reached |
| `make model-faults` | 7 caught | 9 caught |
| `make inbound-test-fault`, `make outbound-test-fault` | both faults caught | both faults caught |
| `make lint` | passes | passes |

The "before" column of the benches is the new bench against the RTL of the parent commit, for the outbound bench still with its earlier traffic (below). The reference of each bench took the new rule, so with the old RTL other tests fail as well (inbound 11 of 15 failed, outbound 6 of 22).

The random traffic of the outbound bench raised a grant only with a new packet. A sender held at its grant then never got one, and with the new rule 18 RPCs of `interleaved_2048` and 64 of `outputs_full` stayed live after the drain. The traffic now gives the raise with the same chance on any packet, a probe included, as a grant scheduler serves a waiting RPC in time.

The transport model lets a pending grant raise wait for any number of timer units once the sender has every granted packet acknowledged and the link is up. That needed 12 messages in flight each way instead of 8 (the data channel overflowed after a link loss). With the hold, `RTO_ALWAYS_BASE` is caught earlier, as a packet beyond the receiver's grant, so its expected message changed. The two new switches are caught as error completions on a healthy link:

```
model-transport: PASS, 2916771 states, 16470723 rules fired in 129s
model-faults: transport-rto-base: caught (data packet beyond the grant) after 15332 states, 28333 rules fired in 0s
model-faults: transport-probe-no-rearm: caught (no error completion while the link stays up) after 23406 states, 50093 rules fired in 0s
model-faults: transport-answer-no-clear: caught (no error completion while the link stays up) after 35550 states, 77251 rules fired in 1s
	cover "sender held at its grant for more timeouts than its retry limit" hit 18361 times
```

`make cmodel-goodput` completed every message exactly once on both seeds. Only the 2-packet row with 1% impairments moved (NIC tx 797.8 to 815.3 Mb/s before, 817.6 to 830.5 after on seed 1), against the same run on the parent commit.

## Top level

Both R3 runs were repeated on this change with `build/tb_top/Vhavelock_top --full`, one core each, about 12 minutes apiece. Both still fail, with fewer aborts:

| Run | Parent commit (`runs/top_full`) | This change |
|---|---|---|
| `r3_short_backlog` | IN_ABORT 70, IN_OUT_OF_WINDOW 96, first failure RX_ERR for peer 5 RPC 1048706 | IN_ABORT 65, IN_OUT_OF_WINDOW 206, the same first failure |
| `r3_dead_port` | IN_ABORT 65, first failure RX_ERR for peer 1 RPC 1048641 | IN_ABORT 56, the same first failure, all 2,574 dead-port submissions TX_ERR |

RPC 1048706 was traced with print lines in a scratch copy of `tb/top/peer.cpp`. It was not waiting for a grant: its grant was 35 and its base 3. Its peer had this one message live, but at each of its turns on the port it held control entries for the NIC's messages, and a control frame goes first once its 2 µs hold is over. The RTO probe queued at 499 µs therefore waited behind a control frame at every turn until 1000 µs, and the expiries in between were not counted because the probe waited for the wire:

```
TRACE 499 expiry retries 1 base 3 grant 35 next 3
TRACEP 499 pick entries 2 hold_over 1 msgs: 1048706(b3 n3 g35 rs1)
TRACEP 537 pick entries 2 hold_over 1 msgs: 1048706(b3 n3 g35 rs1)
...
TRACEP 974 pick entries 1 hold_over 1 msgs: 1048706(b3 n3 g35 rs1)
TRACEP 1000 pick entries 0 hold_over 1 msgs: 1048706(b3 n3 g35 rs1)
TRACE 1061 entry base 0 grant 8 flags 1 | base 3 grant 35 next 5 retries 0
```

The NIC saw nothing of the message for more than 240 µs and aborted it, as it must for a dead sender. The probe came after the abort's done entry had expired (LINGER, 300 µs) and opened a second slot at base 0, which is how a message completes twice. The other aborts were not traced.

All 25 short cases were run with the listed misses. 24 passed and `stalls` failed as listed. Its first mismatch (RPC 3149838 of peer 2, RTL packet 1 against the model's probe of packet 0) differs from the one in `known_misses.txt`, but the parent commit gives the same line, so it was left as it is.

## Out of context

| Unit | Seed | Parent commit (MHz) | This change (MHz) |
|---|---|---|---|
| outbound engine | 1 | 126.18 (`runs/outbound_ooc`) | 129.92 |
| outbound engine | 2 | 127.93 (`runs/outbound_ooc`) | 127.03 |
| outbound engine | 3 | 122.99 (`runs/outbound_ooc`) | 125.99 |
| inbound engine | 1 | 129.22 | 122.91, FAIL |
| inbound engine | 2 | 127.44 | 112.82, FAIL |

The outbound engine takes 10,744 TRELLIS_COMB and 9,635 TRELLIS_FF (10,583 and 9,617 before). Its worst path on seed 1 runs from `z_high` through the mark test to the settled send state, which this change does not touch:

```
Info:   clk-to-q  0.40  0.40 Source z_high_TRELLIS_FF_Q_15.Q
Info:      setup  0.00  7.70 Source w_sc_TRELLIS_FF_Q_35.M
Info: 2.18 ns logic, 5.52 ns routing
Info: Max frequency for clock 'core_clk': 129.92 MHz (PASS at 125.00 MHz)
```

The inbound engine misses 125 MHz. Every failing path lies in the loop of EX, N1 and N2 (hole position, normalized bitmap, accept, the 128-bit bitmap write), and the `accept` net alone crosses 2.4 ns of routing:

```
Info:   clk-to-q  0.40  0.40 Source n2_found_above_TRELLIS_FF_Q.Q
Info:      setup  0.00  8.14 Source n1_map_search_TRELLIS_FF_Q_10.M
Info: 1.79 ns logic, 6.34 ns routing
ERROR: Max frequency for clock 'core_clk': 122.91 MHz (FAIL at 125.00 MHz)
```

The margin of the parent commit does not survive a netlist change. Two rewrites of the parent's engine that leave its function unchanged (`~complete & ~void_event` as `~(complete | void_event)` in `tm_valid`, and the terms of `cm_valid` reordered) reached 123.09 and 122.19 MHz on seed 1, and the first 129.60 on seed 2. Fifteen forms of this change that also drop a trailing probe's arm (three of them run through the bench) were placed on seed 1 and reached 109.13 to 122.91 MHz. The form that applies the probe in EX through `new_gen` put its generation test behind `accept` and reached 118.04 and 114.43 MHz on seeds 1 and 2. The one form that passed seed 1 (126.61 MHz, 119.63 on seed 2) left out the drop of a trailing probe's arm and failed `same_slot_back_to_back`. The committed form keeps EX as it was apart from one term of the expiry test.

## Failed or not checked

* `make inbound-ooc` fails on seeds 1 and 2. The EX loop needs its own timing work, most likely a shorter route from `accept` to the bitmap write, before this change can be merged with the engine at 125 MHz.
* `r3_short_backlog` and `r3_dead_port` still fail. The traced abort comes from the bench's peer pacing, not from the grant wait, and the peers were left as they are. The specification lets a sender whose probe waits for the wire outlive the receiver's done entry, and nothing in the transport bounds that.
* `make model-inbound_pipe` and `make model-hostlink` were not run. Their models did not change, and the five-minute total of `make model` was not measured.
* The peers of `model/driver.cpp` still clear their retry count on progress only. No 1% run ended an RPC with an error.
* The inbound bench drives TIMER events when it chooses, not from a wheel, so the deadline of a probe's arm is checked only as tick + RX_INACTIVITY.
