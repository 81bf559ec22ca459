# Top-level cases for the send path and the receiver timer

Five short cases of the top-level testbench check the send path and the receiver timer on the RTL as it stands (`tb/top/cases_send.cpp`, described in the Tests table of `tb/top/README.md`). Each was run on its own with `build/tb_top/Vhavelock_top <name>` under `taskset -c 11,12`, and then the five with `smoke` and `--known tb/top/known_misses.txt`, which reported that the failures match the listed misses (1 passed, 5 failed). Every case fails, with the same first failure in both runs.

## Results

| Test | Result | First failure | Wall |
|---|---|---|---|
| `grant_wait_backlog` | fail | RX_ERR for peer 13 RPC 36871 at 1,896 µs | 59 s |
| `sends_after_done` | fail | payload read of peer 2 RPC 40966, 9.2 µs after its TX_DONE | 19 s |
| `sends_after_abort` | fail | payload read of peer 0 RPC 45057, 0.6 µs after its TX_ERR | 21 s |
| `probe_after_departure` | fail | probe fetch 10.7 µs after the last frame of peer 4 RPC 49157 left | 38 s |
| `wire_at_round_trip` | fail | transmit wires 86.53 to 100% (full size) and 71.66 to 79.65% (one packet) | 33 s |

Before these cases the bench had no check of any of the claims, so there is no earlier figure.

## Sends after the end of an RPC

With peers that answer only at completion, two RPCs were read after their TX_DONE and one sent a probe frame after it:

```
FAIL: payload read of RPC 40966 of peer 2 at offset 0, 9.2 us after its TX_DONE was written
FAIL: payload read of RPC 40967 of peer 3 at offset 0, 16.7 us after its TX_DONE was written
FAIL: packet 0 of RPC 40967 of peer 3 left port 3 23.9 us after its TX_DONE was written, behind 190 words of data frames that started after it, so it was not in the transmit memory
```

With aborting peers every aborted RPC, and also the shorter message of port 1 that ended with TX_DONE, was read after its completion (0.6 to 10.8 µs) and had a packet on the wire after it (21.9 to 34.3 µs, behind 190 to 380 words of later data frames). The RPC of port 2, aborted 25 µs into its wait for grants, was not read or sent after its TX_ERR in this run.

## Probe timing

While every port sent a 40-packet message at 1,518 bytes, the four RPCs to peers that never answer fetched their first probe 10.7, 22.9, 24.4 and 33.7 µs after their last frame had started at the pins. The bound is RTO − 1 tick, 39.1 µs at the defaults. The check stops at the first short expiry of each RPC, so the later probes and the TX_ERR times were not judged.

## Wire occupancy at a 2 µs round trip

| Window | Port 0 | Port 1 | Port 2 | Port 3 |
|---|---|---|---|---|
| 210 µs of 15-packet messages | 100.00% | 94.14% | 86.53% | 88.56% |
| 85 µs of one-packet messages | 78.86% | 79.65% | 73.45% | 71.66% |

Every message completed once. The one-packet figures are higher than the 54 to 58% that the defect report gives for the same input. The reason was not traced.

## Receiver aborts of live senders

Four peers on one port, with messages of 12 to 64 packets toward the NIC and in some runs also from it, were tried before the case was fixed at 40 packets each way. With messages toward the NIC only, or with a smaller grant window (2 and 4), no RPC was aborted, and the peers' grants rose with their base in every sample (for example 7/39 and 8/40 as base/grant). The NIC's grant scheduler removes an RPC from its set when it raises the grant, so every other eligible RPC of the port is raised within the next few serves, and no waiting RPC was seen at its grant of 8.

The aborts come instead when a peer also receives a long message from the NIC. Its switch turn then carries its own acknowledgment frames, and with four peers a turn comes about every 49 µs, longer than the peers' RTO, so a message gets mostly probes of a packet that the NIC already has. A short copy of `r3_short_backlog` (1.5 ms of starts, made with a local change that was not kept) gave its first RX_ERR, peer 5 RPC 1048706, at 668 µs. A port-1 copy with top-ups aborted peer 1 RPC 36865 at 590 µs, whose sender had been granted 34 packets, had sent 2, and had sent nothing for 292 µs. In `grant_wait_backlog` the aborted sender was alive and probing:

```
FAIL: RX_ERR for RPC 36871 of peer 13, whose sender is at base 29, grant 40, next 30, last send 2.6 us before
```

The case therefore fails on the specification's receiver rule (only a new packet re-arms the timer), with senders that wait for their turn at the switch rather than for grants.

## What was not checked

No case was run against mended RTL, so no case has been seen to pass. `grant_wait_backlog` stops at its first RX_ERR, and its time to complete without aborts is unknown. With four peers a port the bench's peers spend many turns on probes, and 4 × 24-packet messages toward the NIC alone took more than 3 ms of simulated time, so the passing run may need several minutes. The time limit is 8 ms. If the receiver rule is mended but a sender never gets a probe onto the wire, the case will still fail, and that would be a limit of the peers' switch turns. The full `make tb-top-short` was not run with these cases.
