# Model goodput with 1% impairments

The standalone driver (`model/driver.cpp`) puts the reference model behind four gigabit ports and 64 peer endpoints of its own. Each port has one wire in each direction, timed at 0.75 core cycles a byte plus 20 bytes of preamble and gap for every frame. A network between the wires and the receivers loses, delays (by up to 2,000 cycles, so later frames overtake) and duplicates 1% of frames each, in both directions, from a seeded generator. The peers are written separately from the model. They follow the transport rules, hold and merge their control entries by the NIC's own rule and limits, send their resends ahead of new data and serve their messages oldest first. The host keeps a fixed number of messages in flight per port and direction and replaces each one as it completes. Messages are started for 10 ms of model time after 0.5 ms of warm-up, and the run then drains until every message has completed.

The driver keeps its own record of every packet that reached each receiver. It checks every acknowledgment entry of the NIC against that record, copies each placed payload into a host buffer (or, for messages of at most 16 bytes, into the completion's inline payload) and compares it with the sent bytes at `RX_DONE`, checks that each TX completion comes back on its submitting queue, and requires every message to complete exactly once at both ends with no error completion. Receive buffers are exactly as long as the message. Goodput counts payload bytes that reach the receiver for the first time.

You repeat the run with `make cmodel-goodput`, which runs `build/cmodel/hv_driver --seed 1` and `--seed 2`. The full figures per port are in `goodput-seed1.txt` and `goodput-seed2.txt` beside this file.

## What changed and why

The RTL has one transmit scheduler instance for the four ports, while the model kept two, one for RPCs with a resend pending and one for new data, so that resends of any RPC of a port went ahead of new data. With one scheduler the outbound engine can only choose a resend over new data for the RPC that the scheduler serves. The model was first reduced to that rule alone. Its 200-packet runs of seed 1 then failed with and without impairments, because a started message whose RTO resend waited behind shorter RPCs got no packet for 240 µs and its receiver gave up (design review S14):

```
200-packet messages of 289746 bytes (last frame 64 bytes), 3 at a time per port and direction, 16 peers per port, CTRL_HOLD 16 entries, 750 cycles
impairments 0.0% each: lost 0, reordered 0, duplicated 0
messages 28 in, 44 out; NIC retransmits 20, timeouts 20, duplicates seen 0, done-table early evictions 0, stash high-water 0, control queue high-water 2; CHECKS FAILED
```

The fix keeps one scheduler and puts a resend queue per port in front of it, as the specification's Scheduling subsection now gives. A slot with a resend pending is queued once, the queue is served ahead of the scheduler's set, and each turn sends one packet of one RPC. The scheduler's update steps, refill order and lazy removal were compared with `hv_sched` and already agreed. The timer wheel now gives the expiries of a tick newest push first, as the RTL's wheel does, where the model used to give them in arm order. Both changes reorder packets and acknowledgments between RPCs of a port, so the impaired runs move by a few Mb/s in either direction, and the runs without impairments give the same figures as before.

## Results

Goodput is the range over the four ports in Mb/s with 1% impairments. Before is the previous record (two transmit schedulers, expiries in arm order), and after is this run. Control is the mean share of the NIC's own transmit wire taken by its control frames in this run.

| messages | peers a port | seed | NIC tx before | NIC tx after | NIC rx before | NIC rx after | control after |
|---|---|---|---|---|---|---|---|
| 1 packet, 64-byte frame | 16 | 1 | 12.2 to 12.5 | 12.2 to 12.3 | 12.2 to 12.4 | 12.4 to 12.5 | 47.1% |
| 1 packet, 64-byte frame | 16 | 2 | 12.3 to 12.4 | 12.4 to 12.5 | 12.3 to 12.4 | 12.2 to 12.4 | 46.3% |
| 1 packet, 64-byte frame | 4 | 1 | 15.2 to 15.3 | 15.2 to 15.3 | 15.3 to 15.4 | 15.2 to 15.3 | 34.3% |
| 1 packet, 64-byte frame | 1 | 1 | 18.1 to 18.2 | 18.1 to 18.2 | 18.1 to 18.2 | 18.1 to 18.2 | 22.3% |
| 1 packet, 1,518-byte frame | 16 | 1 | 863 to 876 | 868 to 874 | 861 to 878 | 854 to 876 | 5.9% |
| 2 packets, last frame 64 bytes | 16 | 1 | 803 to 817 | 798 to 815 | 820 to 833 | 818 to 831 | 5.7% |
| 2 packets, last frame 64 bytes | 16 | 2 | 810 to 815 | 803 to 811 | 813 to 834 | 815 to 826 | 5.6% |
| 2 packets, 1,518-byte frames | 16 | 1 | 889 to 905 | 889 to 905 | 888 to 902 | 888 to 902 | 3.1% |
| 8 packets, last frame 64 bytes | 16 | 1 | 898 to 916 | 898 to 916 | 904 to 923 | 904 to 923 | 1.0% |
| 8 packets, 1,518-byte frames | 16 | 1 | 912 to 932 | 912 to 932 | 909 to 924 | 909 to 924 | 0.9% |
| 200 packets, last frame 64 bytes | 16 | 1 | 890 to 905 | 897 to 904 | 914 to 923 | 920 to 921 | 3.4% |
| 200 packets, 1,518-byte frames | 16 | 1 | 898 to 903 | 898 to 903 | 920 to 923 | 920 to 923 | 3.4% |

The rows of seed 2 not shown lie within 0.3 Mb/s of seed 1 for one-packet 64-byte messages and within 1.8% for the rest. Both seeds pass every check in all 20 runs, with every message completed exactly once and no done-table early eviction. The payload limit when every frame carries data is 23.8 Mb/s at 64 bytes and 947 Mb/s at 1,518 bytes. Every wire was busy for at least 99.6% of the window in every run (99.7% before). Without impairments both seeds give the same figures as before: 12.4 to 12.7, 15.5 to 15.6 and 18.5 Mb/s for one-packet 64-byte messages, 889 Mb/s for one-packet 1,456-byte messages, 931 to 939 Mb/s for 8-packet messages, and 910 (tx) and 930 (rx) Mb/s for 200-packet messages.

```
1-packet messages of 2 bytes (last frame 64 bytes), 64 at a time per port and direction, 16 peers per port, CTRL_HOLD 16 entries, 750 cycles
messages 32873 in, 32458 out; NIC retransmits 655, timeouts 655, duplicates seen 0, done-table early evictions 0, stash high-water 0, control queue high-water 15; all completed exactly once
200-packet messages of 289746 bytes (last frame 64 bytes), 3 at a time per port and direction, 16 peers per port, CTRL_HOLD 16 entries, 750 cycles
messages 28 in, 27 out; NIC retransmits 530, timeouts 477, duplicates seen 57, done-table early evictions 0, stash high-water 0, control queue high-water 4; all completed exactly once
```

NIC retransmits of seed 1 went from 636 to 655 for one-packet 64-byte messages with 16 peers and from 557 to 530 for 200-packet messages with 64-byte last frames.

## Misses and open points

One-packet 64-byte messages with 16 peers a port reach 12.2 to 12.5 Mb/s in each direction, and acknowledgments take 47% of each wire, against about 20% in the architecture's estimate. A peer's entries arrive about 20 µs apart at this rate, so a frame held for 8 µs gathers only 1.4 entries. With 4 peers it gathers 2.9 (34%), and only with one peer a port does it reach 10 entries (22%, 18.2 Mb/s, the specification's arithmetic gives 18.4). A longer age limit would merge more but moves the acknowledgment closer to the sender's RTO.

The NIC's transmit wire carries 3.4% of control frames for 200-packet messages, against 1.7% for the peers, because the grant scheduler raises the grant after every packet of a long message. Raising it only when it can move by 8 or more packets would save most of that.

Without impairments the 200-packet runs still count 520 (seed 1) sender timer expiries. These are the RTO resends of the two longer messages of each port, which wait behind the shortest one. They are what keeps the receivers from aborting those messages (design review S12), and they cost one packet every 40 µs for each waiting message.

## What was not checked

The resend queue is modelled only. The outbound RTL has none yet, and the reduced model that showed the S14 failure ran once with seed 1 and is not kept. The peers are written to the same rules as the NIC, so a fault in the rules themselves that both sides share would not show. Cycle timing of the RTL (pipeline latency, one event a cycle per engine, control queue backpressure) is not modelled. Each configuration ran with two seeds only. The two hold-rule variants that still locked were run once each with seed 1, in a scratch copy of the model that is not kept.
