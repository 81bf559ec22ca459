# Transmit wires under a sustained load of one-packet messages

The input is `wire_sustained_small` of the top-level bench. Each of the four queues gets 400 one-packet messages of 1 to 16 bytes with one doorbell, the host memory answers reads after 2 µs, and each peer grants 128 packets and answers about 1 µs after a message. Every transmit wire must be at least 99% busy over 250 µs that start 20 µs after the last port begins to send. Before the change the wires were at line rate for about 80 µs, then at 84 to 89% until the last descriptors were fetched, and then at line rate again.

## Cause

The send chain was measured in a scratch build of the bench that made signals of `hv_core_tx_send`, `hv_core`, `hv_sched` and `hv_outbound` readable and counted them every core cycle, in steps of 1,875 cycles (20 µs) from the doorbells. The input was the one-packet batch of `wire_at_round_trip` at 400 messages with rings of 1,024 entries, which gave the same slow part (92.85 to 92.97% busy over 240 µs). All lines are in `figures.txt`.

Neither the engine nor the fetcher held the sends back. In every step, fast or slow, a send took 21 cycles from the transmit scheduler's serve to the payload fetcher (1 in the choice queue, 14 in the outbound engine and 6 for the buffer lookup). The engine refused a waiting send in at most 14 cycles of a step, and the fetcher and its data ring never held a port in the slow part (steps 4 to 10). The ports instead waited for the transmit scheduler. A transmit serve leaves its entry in the set, so after each send the head of the port's set stayed the slot just sent until the engine's update removed it. The stale-serve filter of `hv_core_tx_send` dropped 385 to 419 such serves a port in each step, and each port got a payload read every 75 to 82 cycles against the 67 to 69 that its frames take.

The scheduler was busy in every cycle. Once the backlog overflowed the sets of 8 entries into the lists, every one-packet message cost a removal, a refill of about 10 cycles (during which no update issues) and an update of its own submission. A step held 92 to 96 refills with a refill pending for 920 to 963 cycles, 360 to 386 updates at one every two cycles and 184 to 193 cycles held by removals, so the update queue held 9.8 to 11.3 entries on average. Of these updates, 93 to 111 in each step were completions of RPCs whose last send had already reported them ineligible. They changed nothing in the scheduler, and each one also moved the stale-serve filter of its port off the slot just sent, which let 6 to 10 serves a port and step reach the engine and come back without a packet.

## Fix

The outbound engine no longer sends a transmit-scheduler update when an acknowledgment ends an RPC that had sent every packet and owed no resend (no timeout resend, and the resend mark not above the resend pointer). Its last send has already reported it ineligible, so its key in the scheduler is 0 before and after. The test is made in stage W on the written send state, which for such an event equals the state before it apart from the base, so stage Z is unchanged. Every other update is kept, and the outbound bench counts this one as optional because the key does not change.

With the change the update queue holds 2.3 to 2.6 entries on average, a step has 255 to 262 updates, no serve is dropped as stale and no send comes back without a packet. Every port gets a read every 67 to 69 cycles and otherwise waits for room in its data ring.

## Results

| Port | Before | After |
|---|---|---|
| 0 | 92.97% | 100.00% |
| 1 | 92.88% | 100.00% |
| 2 | 92.82% | 100.00% |
| 3 | 92.91% | 100.00% |

```
one-packet: 80.0 us to 100.0 us: 85.5% 86.5% 86.5% 86.4%       (before)
one-packet: 80.0 us to 100.0 us: 100.0% 100.0% 100.0% 100.0%   (after)
one-packet: port 0 transmit wire 100.00% busy over 250.0 us (346 frames)
```

The outbound engine was placed and routed out of context at 125 MHz on seeds 1 to 3 (`nextpnr-ecp5 --out-of-context --placer static`, as `make outbound-ooc`). Seed 1 of the engine before the change gave 121.01 MHz again with the same tools. The engine takes 10,596 TRELLIS_COMB and 36 DP16KD. `outbound_seed2.png` is the placement of seed 2.

| Build | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| before (`runs/merged_ooc`) | 121.01 (FAIL) | 132.00 | 127.63 |
| after | 132.70 | 128.72 | 133.96 |

`make outbound-test` passes 23 of 23, `make tb-top-short` passes 35 of 36 with `stalls` as listed, and `wire_sustained_small` fails on the engine before the change and passes after it.

## Not checked

The transmit scheduler stays close to its limit on this input. While the descriptor fetches run it is busy in about 98% of the cycles (2 × 258 update cycles, 220 removal holds and 1,100 refill cycles in 1,875), and 82% after them, so a load with more updates a message can slow the wires again. The refill of about 10 cycles for every one-packet message was not shortened.

The full-length runs `line_rate_64` and `r8_r11_small_rpcs` were run again with the change. Their transmit wires gave 95.26 to 95.71% and 94.91 to 96.08% (95.10 to 96.09% and 95.01 to 96.04% before, `runs/top_full_2`), so their gaps have another cause. No other full-length run and no whole-design place and route was made, and the scratch build with the probe was not kept.
