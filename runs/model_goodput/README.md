# Model goodput with 1% impairments

The standalone driver (`model/driver.cpp`) puts the reference model behind four gigabit ports and 64 peer endpoints of its own. Each port has one wire in each direction, timed at 0.75 core cycles a byte plus 20 bytes of preamble and gap for every frame. A network between the wires and the receivers loses, delays (by up to 2,000 cycles, so later frames overtake) and duplicates 1% of frames each, in both directions, from a seeded generator. The peers are written separately from the model. They follow the transport rules, hold and merge their control entries by the NIC's own `CTRL_HOLD` and `CTRL_AGE`, send their resends ahead of new data and serve their messages oldest first. The host keeps a fixed number of messages in flight per port and direction and replaces each one as it completes. Messages are started for 10 ms of model time after 0.5 ms of warm-up, and the run then drains until every message has completed.

The driver keeps its own record of every packet that reached each receiver. It checks every acknowledgment entry of the NIC against that record, copies each placed payload into a host buffer and compares the buffer with the sent bytes at `RX_DONE`, and requires every message to complete exactly once at both ends with no error completion. Goodput counts payload bytes that reach the receiver for the first time.

You repeat the run with `make cmodel-goodput`, which runs `build/cmodel/hv_driver --seed 1` and `--seed 2`. The full figures per port are in `goodput-seed1.txt` and `goodput-seed2.txt` beside this file.

## Results

The table gives seed 1 with 1% impairments. Goodput is the range over the four ports in Mb/s, for data that the NIC sends (tx) and receives (rx). The limit is the payload share of the wire when every frame carries data. Control is the mean share of the NIC's transmit wire taken by its control frames.

| messages | bytes | in flight per port | peers per port | NIC tx Mb/s | NIC rx Mb/s | limit Mb/s | control |
|---|---|---|---|---|---|---|---|
| 1 packet, 64-byte frame | 2 | 64 | 16 | 0.0 to 23.3 | 0.0 to 23.3 | 23.8 | 25.0% |
| 1 packet, 64-byte frame | 2 | 64 | 4 | 10.4 to 11.2 | 11.4 to 12.2 | 23.8 | 53.3% |
| 1 packet, 64-byte frame | 2 | 64 | 1 | 11.9 to 12.2 | 12.0 to 12.1 | 23.8 | 48.1% |
| 1 packet, 64-byte frame, `CTRL_AGE` 504 | 2 | 64 | 1 | 17.4 to 17.6 | 17.4 to 17.5 | 23.8 | 24.9% |
| 1 packet, 1,518-byte frame | 1,456 | 32 | 16 | 860 to 875 | 868 to 876 | 947 | 5.9% |
| 2 packets, last frame 64 bytes | 1,458 | 32 | 16 | 800 to 813 | 825 to 834 | 899 | 5.8% |
| 2 packets, 1,518-byte frames | 2,912 | 16 | 16 | 896 to 903 | 896 to 899 | 947 | 3.2% |
| 8 packets, last frame 64 bytes | 10,194 | 12 | 16 | 898 to 913 | 908 to 917 | 940 | 1.1% |
| 8 packets, 1,518-byte frames | 11,648 | 12 | 16 | 889 to 926 | 907 to 925 | 947 | 0.9% |
| 200 packets, last frame 64 bytes | 289,746 | 3 | 16 | 885 to 892 | 920 to 924 | 946 | 4.9% |
| 200 packets, 1,518-byte frames | 291,200 | 3 | 16 | 886 to 891 | 919 to 925 | 947 | 4.9% |

Every wire was busy for 99.5% to 100% of the window in every run, so the transport always had a frame ready. Without impairments the same runs give 889 Mb/s for one-packet 1,456-byte messages, 931 to 939 Mb/s for 8-packet messages and 895 (tx) and 931 (rx) Mb/s for 200-packet messages.

```
1-packet messages of 2 bytes (last frame 64 bytes), 64 at a time per port and direction, 16 peers per port, CTRL_AGE 48
port  NIC tx Mb/s  tx data %  tx ctrl %  entries  NIC rx Mb/s  rx data %  rx ctrl %  entries
   2          0.0        0.2       99.2      1.2         23.3       99.8        0.2      1.0
messages 30765 in, 30941 out; ... done-table early evictions 2092, ...; CHECKS FAILED
```

## Misses

With seed 2, the run of one-packet 64-byte messages with 16 peers per port failed its exactly-once check. Two messages were delivered twice to the host (`message from peer 54 completed twice`). Their done-table entries had been evicted early (2,092 early evictions in that run), so a late network duplicate opened a new slot. The done table of 512 × 4 entries is too small at this completion rate. The fill run gives the figures (`runs/model_fill/README.md`). The run stays in `make cmodel-goodput`, which fails until the done table is resized.

One-packet 64-byte messages miss line rate in both directions. With the default `CTRL_AGE` of 48 cycles a control frame carries only 1.0 to 1.3 entries, because a 64-byte data frame lasts 63 cycles and a held entry ages out before the next one arrives. Acknowledgments then take about half of each wire and each direction gets about 12 of 23.8 Mb/s. With 16 peers per port the two directions of a port do not share at all. Whichever side gets ahead fills the other side's wire with single-entry control frames, and that side's data stops (0.0 Mb/s on some ports). Raising `CTRL_AGE` to 504 cycles (8 data frames) merges 6.9 entries a frame and gives 17.5 Mb/s each way. The 20% acknowledgment share assumed in the architecture needs a hold time of that order, which is still within the 1 µs queueing limit because that limit applies to queueing, not sending.

The NIC's transmit wire carries 4.8% to 5.3% of control frames for 200-packet messages, against 1.7% for the peers. The grant scheduler raises the grant after every packet of a long message, and its control frames carry 1.0 entry each, so nearly every data packet received costs a 78-byte control frame. Raising the grant only when it can move by 8 or more packets would save most of that.

## What was not checked

The peers are written to the same rules as the NIC, so a fault in the rules themselves that both sides share would not show. Cycle timing of the RTL (pipeline latency, one event a cycle per engine, control queue backpressure) is not modelled. Each configuration ran with two seeds only.
