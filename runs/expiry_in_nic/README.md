# Expiries while a packet is inside the NIC

These runs decided how the outbound engine keeps a retransmit expiry from
counting while a packet that its RPC has sent is still inside the NIC. They
used the top-level bench of `tb/top/`, the outbound engine's unit bench, the
reference model's tests and the engine's out-of-context flow.

## Cause

The engine arms the retransmit timer when it decides a send, and the mover
re-arms it when the frame has left the wire. An expiry of the arm made at the
send was counted unless the RPC had sent nothing or had a resend waiting for
the wire. A first send that still waited behind the frames of its port, or for
its payload read, was not covered, so the expiry counted, a probe was queued,
and the packet itself left the wire later. RTO had a documented minimum of
36 ticks for this, which assumed that the host answers every payload read at
once.

## Fix

The engine keeps a count of held packets for each slot in a second RAM of
2,048 × 9 beside the record (one DP16KD): 5 bits of count and the 4-bit count
of link losses of the RPC's port at the last write. A send that gives a packet
on a port whose link is up adds one, a departure takes one off, and a
submission starts at 0. A count whose link-loss value differs from the port's
present one is void, because the port dropped the frames it held. On a live
port an expiry is not counted while the count is not 0, and the timer is only
re-armed.

Only sends, expiries, departures and submissions write the RAM. These events
wait until no older event of their slot is in stages A to Z, so the only write
that their read can miss is the one in stage W as they are taken, which stage
S takes from stage H3. The count is settled in stage F, whether a send adds
one is registered in stage U, and stage Z only picks between two registered
values. The 36 µs minimum is gone from the RTO row and the Sender section.

The reference model holds a count per slot in the same way (`emit_data` adds,
`depart` takes off, a link loss clears the port's counts), and so does the
unit bench's reference. In the unit bench's directed tests every packet now
leaves the wire right after its send unless the test holds it, and its traffic
makes a departure for every packet, lets a port take no send while 16 of its
frames wait for their departure, and holds sends as well as expiries around a
change of the link. Without the departures, every test that expects a counted
expiry after a send would have had its expectation turned around by the new
rule.

## Figures

The top-level cases ran on this change and, for the before column, on the RTL
of commit dc4036d with the same bench.

```
before  [short_rto_departure  1106.00 us] OUT_TIMEOUT 156, OUT_RETRANSMIT 154
before  [short_rto_departure  1106.00 us] FAIL: 75 DATA frames with RETX or ACK_REQ left for the peers
before  [short_rto_departure  1106.00 us] FAIL: 82 RPCs had a resend read before their packet left the NIC, first RPC 61443 of peer 2 was read at 297.8 us and its resend at 309.9 us, while its frame left port 2 from 304.9 us to 317.1 us
after   [short_rto_departure   831.20 us] OUT_TIMEOUT 0, OUT_RETRANSMIT 0
after   [short_rto_relock   636.20 us] OUT_TIMEOUT 0, OUT_RETRANSMIT 0
after   [short_rto_relock   637.40 us] HL_RETRAINS 1
```

| Case | OUT_TIMEOUT | OUT_RETRANSMIT | RETX or ACK_REQ frames at the peers | resends read before their frame left |
|---|---|---|---|---|
| `short_rto_departure`, RTO 12, 120 one-packet RPCs | 156 → 0 | 154 → 0 | 75 → 0 | 82 → 0 |
| `slow_read_short_rto`, RTO 12, reads answered after 20 µs | 12 → 0 | 6 → 0 | 0 → 0 | 2 → 0 |
| `short_rto_relock`, RTO 40, 3 µs stop of the host's clock | 4 → 0 | 4 → 0 | 0 → 0 | 0 → 0 |

| Check | Result |
|---|---|
| `make tb-top-short` | 38 passed, 2 failed: `stalls` as listed, and `wire_sustained_small`, not listed, at 92.82 to 92.97% busy, the same figures as before this change |
| `make outbound-test` | 23 passed. The bench with its new rule failed 7 of 22 tests against the engine of commit dc4036d, `departure_rearms` among them |
| `make cmodel-test` | 48 passed. `expiry_waits_for_departure` failed 4 checks on the model of commit dc4036d, and its link-loss check failed with the clearing in `set_link` removed |
| `make cmodel-scenarios` | 11 passed |

| Outbound engine out of context, MHz | Before (`runs/merged_ooc`) | After |
|---|---|---|
| seed 1 (`make outbound-ooc`) | 121.01, misses 125 | 126.36 |
| seed 2 | 132.00 | 122.77, misses 125 |
| seed 3 | 127.63 | 124.78, misses 125 |
| TRELLIS_COMB | 10,618 | 10,739 |
| DP16KD | 36 | 37 |

Seeds 2 and 3 end on the acknowledgment's path in stage Z, from `z_new_base`
through the end test into the generation and next-packet fields of `w_sc`,
with 6.13 and 5.99 ns of routing. That path did not change, and seed 1 ends
on `h3_rec` into `f_ms`. Three earlier builds forwarded the count with the
send state of every event, acknowledgments included. The last of them took
287 more LUT4 than the engine before (this one takes 101 more), and each of
them missed 125 MHz on at least two of the seeds run, seed 2 at 120.12, 124.69
and 113.11 MHz, so they were not kept.

`make synth pack-check` packs the whole design at 78,440 of 83,640
TRELLIS_COMB (93.8%) and 207 of 208 DP16KD (`utilisation.txt`). The figure
before it, 78,047 and 206, is from commit 8fdd6cc, so the two are not a before
and after of this change alone.

## Not checked

* A frame whose payload read outlasts a link loss of its port still leaves the
  wire after the link returns, and its RPC's expiries count meanwhile. No run
  made here has such a frame.
* The link-loss count has 4 bits. Sixteen link losses of one port between two
  writes of a slot's count would make a void count look valid again, and a
  count of packets that were dropped would then hold the RPC's expiries until
  the port loses its link once more. Every expiry writes the count, so this
  needs 16 losses within one RTO. Not run.
* The count was not checked against the frames that the mover and the port
  hold, because the engine's unit bench has no mover. The bound of 16 frames a
  port between a send and its departure is taken from the mover's room rule.
* The Murphi transport model was read, not run. It sends a packet in the rule
  that decides it, and time advances only while nothing is to be sent, so no
  expiry can fall between a send and its departure there.

## On top of the scheduler-update change

The change was built again on top of the outbound engine that skips the
transmit-scheduler update of an acknowledgment that ends an idle RPC
(`runs/wire_sustained`), which is the RTL of this commit. The three cases
above and `wire_sustained_small` pass in that build, and the engine was placed
and routed out of context on seeds 1 to 6 side by side with the command of
`make outbound-ooc`.

| Seed | 1 | 2 | 3 | 4 | 5 | 6 |
|---|---|---|---|---|---|---|
| Fmax, MHz | 127.05 | 130.43 | 138.50 | 125.28 | 132.40 | 119.72, misses 125 |

The engine takes 10,867 TRELLIS_COMB and 37 DP16KD in this build. Seed 6
ends on the acknowledgment's path in stage Z again, from `z_new_base` through
the carry chain of the end test, with 6.31 of 8.35 ns in routing.

```
Info: Max frequency for clock 'core_clk': 127.05 MHz (PASS at 125.00 MHz)    seed 1
ERROR: Max frequency for clock 'core_clk': 119.72 MHz (FAIL at 125.00 MHz)   seed 6
```
