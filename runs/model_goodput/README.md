# Model goodput with 1% impairments

The standalone driver (`model/driver.cpp`) puts the reference model behind four gigabit ports and 64 peer endpoints of its own. Each port has one wire in each direction, timed at 0.75 core cycles a byte plus 20 bytes of preamble and gap for every frame. A network between the wires and the receivers loses, delays (by up to 2,000 cycles, so later frames overtake) and duplicates 1% of frames each, in both directions, from a seeded generator. The peers are written separately from the model. They follow the transport rules, hold and merge their control entries by the NIC's own rule and limits, send their resends ahead of new data and serve their messages oldest first. The host keeps a fixed number of messages in flight per port and direction and replaces each one as it completes. Messages are started for 10 ms of model time after 0.5 ms of warm-up, and the run then drains until every message has completed.

The driver keeps its own record of every packet that reached each receiver. It checks every acknowledgment entry of the NIC against that record, copies each placed payload into a host buffer (or, for messages of at most 16 bytes, into the completion's inline payload) and compares it with the sent bytes at `RX_DONE`, checks that each TX completion comes back on its submitting queue, and requires every message to complete exactly once at both ends with no error completion. Receive buffers are exactly as long as the message. Goodput counts payload bytes that reach the receiver for the first time.

You repeat the run with `make cmodel-goodput`, which runs `build/cmodel/hv_driver --seed 1` and `--seed 2`. The full figures per port are in `goodput-seed1.txt` and `goodput-seed2.txt` beside this file.

## What changed and why

This run follows the model's update to the specification's rules: the two-table done table, the 16-entry lookup stash, the new scheduler lists, the one-entry-per-slot timer wheel, the order of events within a cycle, and the control-frame hold with the specification's defaults of 16 entries and 8 µs (750 core cycles). The previous record used a hold of 8 entries and 48 cycles.

With the hold rule exactly as the specification wrote it, one-packet 64-byte messages with 16 peers a port still stopped one direction of every port. The frame took the run of same-peer entries at the head of the queue and was released at once when another peer's entry waited behind it. With 16 peers that is nearly always so, and each control frame carried 1.1 entries. A one-entry frame takes 98 byte times for the acknowledgment of one 84-byte data frame, and the MAC sends a ready control frame before data, so the direction that fell behind sent nothing but control frames. Its control queue filled (high-water 128) and the other side timed out and resent:

```
1-packet messages of 2 bytes (last frame 64 bytes), 64 at a time per port and direction, 16 peers per port, CTRL_HOLD 16 entries, 750 cycles
port  NIC tx Mb/s  tx data %  tx ctrl %  entries  NIC rx Mb/s  rx data %  rx ctrl %  entries
   2          0.0        0.0       99.3      1.1          7.8      100.0        0.0      0.0
messages 5831 in, 16434 out; NIC retransmits 30800, timeouts 30830, ... control queue high-water 128; CHECKS FAILED
```

The fix is the smallest change to the rule that removes the lock. The frame now takes every waiting entry of the head entry's peer, not only the run behind the head, and another peer's entry no longer releases it. While data waits, a frame leaves when its peer has 16 entries or the head entry is 8 µs old. Both parts are needed. Keeping the release with whole-peer merging still locked (0.2 to 23.2 Mb/s across ports and directions), and dropping the release with run-only merging locked as before, because aged one-entry frames are then released back to back. The rule is now in the specification (Control queue and the hold rule) and in the design review (S8).

## Results

Seed 1 with 1% impairments. Goodput is the range over the four ports in Mb/s. Control is the mean share of the NIC's own transmit wire taken by its control frames (the peers' share of the other wire is within 0.1 points of it, except for 200-packet messages, where it is about 1.7%).

| messages | peers a port | before: hold 8, 48 cycles | spec rule as written, 16, 8 µs | after: NIC tx Mb/s | after: NIC rx Mb/s | after: control |
|---|---|---|---|---|---|---|
| 1 packet, 64-byte frame | 16 | 0.0 to 23.3 | 0.0 to 7.8 (locked) | 12.2 to 12.5 | 12.2 to 12.4 | 46.8% |
| 1 packet, 64-byte frame | 4 | 10.4 to 12.2 | 11.3 to 12.8 | 15.2 to 15.3 | 15.3 to 15.4 | 34.3% |
| 1 packet, 64-byte frame | 1 | 11.9 to 12.2 | 18.1 to 18.2 | 18.1 to 18.2 | 18.1 to 18.2 | 22.3% |
| 1 packet, 1,518-byte frame | 16 | 860 to 876 | | 863 to 876 | 861 to 878 | 5.9% |
| 2 packets, last frame 64 bytes | 16 | 800 to 834 | | 803 to 817 | 820 to 833 | 5.7% |
| 2 packets, 1,518-byte frames | 16 | 896 to 903 | | 889 to 905 | 888 to 902 | 3.1% |
| 8 packets, last frame 64 bytes | 16 | 898 to 917 | | 898 to 916 | 904 to 923 | 1.0% |
| 8 packets, 1,518-byte frames | 16 | 889 to 926 | | 912 to 932 | 909 to 924 | 0.9% |
| 200 packets, last frame 64 bytes | 16 | 885 to 924 | | 890 to 905 | 914 to 923 | 3.4% |
| 200 packets, 1,518-byte frames | 16 | 886 to 925 | | 898 to 903 | 920 to 923 | 3.4% |

The "before" column gives both directions together. The payload limit when every frame carries data is 23.8 Mb/s at 64 bytes and 947 Mb/s at 1,518 bytes. Every wire was busy for at least 99.7% of the window in every run, so the transport always had a frame ready. Both seeds pass every check, and seed 2 lies within 0.3 Mb/s (64-byte messages) and 1.5% (the rest) of seed 1. Without impairments the runs give 12.4 to 12.7, 15.5 to 15.6 and 18.5 Mb/s for one-packet 64-byte messages, 889 Mb/s for one-packet 1,456-byte messages, 931 to 939 Mb/s for 8-packet messages, and 910 (tx) and 930 (rx) Mb/s for 200-packet messages.

The done table saw no early eviction in any run of either seed. The seed-2 run of the previous record had 2,092 with one table, two of which let a late duplicate deliver a message twice. That run now passes. The lookup stash was never used (high-water 0 at these live counts).

```
1-packet messages of 2 bytes (last frame 64 bytes), 64 at a time per port and direction, 16 peers per port, CTRL_HOLD 16 entries, 750 cycles
   0         12.2       52.4       47.3      1.4         12.4       53.2       46.5      1.4
messages 32603 in, 32686 out; NIC retransmits 636, timeouts 636, duplicates seen 0, done-table early evictions 0, stash high-water 0, control queue high-water 15; all completed exactly once
```

## Misses and open points

One-packet 64-byte messages with 16 peers a port reach 12.2 to 12.5 Mb/s in each direction, and acknowledgments take 47% of each wire, against about 20% in the architecture's estimate. A peer's entries arrive about 20 µs apart at this rate, so a frame held for 8 µs gathers only 1.4 entries. With 4 peers it gathers 2.9 (34%), and only with one peer a port does it reach 10 entries (22%, 18.2 Mb/s, the specification's arithmetic gives 18.4). A longer age limit would merge more but moves the acknowledgment closer to the sender's RTO.

The NIC's transmit wire carries 3.4% of control frames for 200-packet messages, against 1.7% for the peers, because the grant scheduler raises the grant after every packet of a long message. Raising it only when it can move by 8 or more packets would save most of that.

Without impairments the 200-packet runs still count about 520 sender timer expiries. These are the RTO resends of the two longer messages of each port, which wait behind the shortest one. They are what keeps the receivers from aborting those messages (design review S12), and they cost one packet every 40 µs for each waiting message.

## What was not checked

The peers are written to the same rules as the NIC, so a fault in the rules themselves that both sides share would not show. Cycle timing of the RTL (pipeline latency, one event a cycle per engine, control queue backpressure) is not modelled. Each configuration ran with two seeds only. The two hold-rule variants that still locked were run once each with seed 1, in a scratch copy of the model that is not kept.
