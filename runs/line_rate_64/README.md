# Transmit gaps of the 64-byte full-length runs

The inputs are `line_rate_64` and `r8_r11_small_rpcs` of the top-level bench. Each port carries 2-byte messages both ways, with 256 inbound and 128 outbound messages kept in flight a port and topped up every microsecond. Before the change every receive wire was at 100%, but the transmit wires read 94.91 to 96.08% against the 99% bound, and IN_NO_BUFFER counted 441 and 489 refused RPCs.

## Measurement

A scratch copy of the bench ran the same load for 400 µs without impairments. It stamped every outbound message at its submission, at the host's first read of its descriptor slot, at `mon_sub`, at its first `mon_tx`, when its peer had the packet, when the peer sent DONE, at `mon_cm` and at the host poll that saw the completion. From these it took the mean number of messages in each step over the window. It also timed every queue-register write from its issue by the host software to its departure on the host link. A scratch build made `inc_no_buffer` of `hv_core_rx_events` and `read_held`, `sub_held` and `turn_on` of `hv_host_queue` readable. The lines are in `figures.txt`.

## Cause

The NIC ran short of descriptors because the host model's doorbells reached it late. The host wrote SQ_PRODUCER for every submission, and RB_PRODUCER and CQ_CONSUMER of every queue on each 4 µs poll, which at line rate would be about 8 million writes a second. The NIC takes a queue-register write every 22 cycles, 4.26 million a second, and that is the rate that went out (1,180 writes in the 277 µs window). The rest waited in the host, 110 to 116 µs on average, and the host's waiting transactions grew from 357 to 1,028 in 300 µs, and to 1,604 in the full-length run.

Of the 128 outbound messages of a port, 91 to 115 waited in the host ring for the NIC to read them, 226 µs on average. Each doorbell that arrived exposed one or two descriptors, so a submission read fetched 1.5 to 2.1 descriptors. For 50 to 76% of the window the port had no descriptor that the outbound engine had taken and not yet sent. The bench therefore did not offer the backlog it was meant to. The NIC's rate is the one that `doc/interface.rst` gives for queue-register writes, and the host-link budget of `doc/specification.rst` counts one such write per 8 entries.

The same queue held back the RB_PRODUCER writes. In the full-length runs the waiting transactions reached 1,604, about 375 µs of writes, and a queue returns about 0.6 buffers a microsecond, so the NIC's view of a ring of 192 buffers fell behind by more than the ring holds. This accounts for IN_NO_BUFFER, but the buffers that the NIC held were not probed in the full-length runs.

With the writes batched, a second shortage showed, and this one is in the RTL. At the start of a run the host submits 64 messages on each of the eight queues at once. The submission reads then kept the queue engine's 128-word read buffer over 95 words most of the time, and the room that each completed read freed went to the next submission read. Queue 7 got no receive-buffer read for 21.7 to 26.1 µs, used up its 16 fetched buffers and refused 7 RPCs between 327 and 337 µs.

```
trace writes SQ_PRODUCER: 513 sent in the window (1.85 a us), mean wait in the host 116.0 us   (before)
trace port 0:   host ring to read                mean  114.9 in flight,  226.33 us a message   (before)
trace port 0:   host ring to read                mean   19.9 in flight,   13.91 us a message   (writes batched)
probe: no buffer at 331.87 us on queue 7, last receive-ring read 26.06 us before, 0 reads in 20 us, read buffer full 1679 cycles of the last 20 us
```

## Fix

The full-length runs now write queue registers in batches, well under the NIC's rate. On each poll the host rings the SQ doorbell of every queue that has new submissions, and it gives receive buffers back 16 or more at a time. It writes CQ_CONSUMER once 16 more completions of a queue have been taken. The backlog sizes, the top-up, the poll period and every check are unchanged. In the scratch run the writes fell to 2.5 million a second and waited 0.1 to 0.2 µs. After the drain the bench now waits up to 200 µs for every peer to have its DONE. In a scratch run with impairments the DONE of the last messages reached peer 7 1.8 µs after the bench had already checked.

In `hv_host_queue` a submission read now waits for room for 50 words in the read buffer, its own 33 and the 17 of one receive-buffer read, while a receive-buffer read still needs only its 17. Three submission reads of 8 still fit together. With the change the scratch run refused no RPC.

The change also moves the timing of the descriptor fetches in `stalls`, whose RX_ERR depends on it, and that test now passes. It still drops 69 frames for want of host write credit, so it leaves `tb/top/known_misses.txt` with its cause not mended.

## Results

Each full-length run was made once with `Vhavelock_top --full --jobs 1 <test>` on one core. Before is the unchanged tree (4227cb1).

| Test | Port | Transmit before | Transmit after | Gaps over the minimum, before / after |
|---|---|---|---|---|
| `line_rate_64` | 0 | 95.26% | 100.00% | 160 / 0 |
| | 1 | 95.26% | 100.00% | 153 / 0 |
| | 2 | 95.71% | 100.00% | 137 / 0 |
| | 3 | 95.59% | 100.00% | 121 / 0 |
| `r8_r11_small_rpcs` | 0 | 94.91% | 100.00% | 161 / 0 |
| | 1 | 95.05% | 100.00% | 155 / 0 |
| | 2 | 96.05% | 99.97% | 132 / 1 |
| | 3 | 96.08% | 99.96% | 120 / 1 |

| Figure | `line_rate_64` before / after | `r8_r11_small_rpcs` before / after |
|---|---|---|
| IN_NO_BUFFER | 441 / 0 | 489 / 0 |
| transmit frames in the window | 1,086 to 1,090 in 873 µs / 1,300 to 1,302 in 969 µs | 1,090 to 1,102 in 877 µs / 1,299 to 1,302 in 969 µs |
| outbound messages started, a port | 524 to 626 / 1,040 to 1,064 | 523 to 627 / 1,060 to 1,074 |
| resends from the peers, a port | 124 to 144 / 17 to 24 | 117 to 130 / 0 |
| OUT_TIMEOUT | 50 / 84 | 0 / 0 |

Every receive wire stayed at 100%, and no port or core counter that must stay at zero moved. OUT_TIMEOUT of `line_rate_64` follows its 1% loss and rose with the number of messages sent. The single gaps on ports 2 and 3 of `r8_r11_small_rpcs` fall 2 to 4 µs after the window opened. Both runs still fail on the scoreboard alone. It admitted 3,305 and 3,398 descriptors at its 100-cycle limit, because the backlog now waits in the transmit scheduler (about 77 descriptors a port in the scratch run), and it then leaves RTL acknowledgment entries unmatched and gives TX_ERR where the RTL completes. This is the limit of the scoreboard under a backlog that `tb/top/README.md` describes.

```
port 0, 1063/1053 messages started in/out, window 969.0 us: receive 100.00% busy (1275 frames), transmit 100.00% busy (1302 frames, 0 gaps over the minimum, longest 0 byte times)
descriptors admitted to the model: 912 at the RTL's first send (worst 114 cycles), 3305 at the limit
```

The other three full-length runs use the same bench and were run once each after the change. `r3_dead_port` still passes. `line_rate_1518` and `r3_short_backlog` fail as before on their transmit wires and on the scoreboard, with figures close to those of `runs/top_full_2`, which were taken on older RTL. Their gaps were not traced.

| Test | Transmit wires in `runs/top_full_2` | Transmit wires after |
|---|---|---|
| `line_rate_1518` | 97.31 to 98.58% | 97.92 to 98.20%, 74 to 90 gaps a port, OUT_TIMEOUT 1,979 |
| `r3_short_backlog` | 98.63% on port 0, 99.81 to 99.97% on ports 1 to 3 | 98.55% on port 0, 99.89 to 99.93% on ports 1 to 3 |
| `r3_dead_port` | 99.92 to 100.00% on ports 1 to 3, passes | 99.78 to 99.95% on ports 1 to 3, passes, 2,560 submissions of the dead port end once with TX_ERR |

`make tb-top-short TB_TOP_JOBS=3` passes 37 of 40 with exactly the listed misses `short_rto_departure`, `slow_read_short_rto` and `short_rto_relock`. `stalls` passes, as above. `make fourstate` passes with 40,000 samples and no unknown output.

`hv_host` was placed and routed out of context at 125 MHz with `make host-ooc HOST_SEED=1` to `3` side by side (`nextpnr-ecp5 --out-of-context --placer static`), and the unchanged tree with `HOST_TOPS=hv_host`. `hv_regs` did not change and met 125 MHz at 145.20, 146.01 and 147.19 MHz in the same runs. `hv_host_seed1.png` is the placement of seed 1, and the tool figures are in `fmax.txt`.

| `hv_host` | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | TRELLIS_COMB | LUT4 after synthesis |
|---|---|---|---|---|---|
| before | 135.26 | 133.21 | 125.36 | 6,806 | 4,174 |
| after | 142.05 | 133.62 | 140.57 | 7,034 | 4,392 |
| the same test as `READ_SPACE - (job_ring ? 17 : 50)` | 135.10 | no result | no result | 6,820 | 4,178 |
| the same test as `read_held + (job_ring ? 17 : 50) <= READ_SPACE` | 137.82 | 123.78 (FAIL) | 126.25 | 6,950 | 4,284 |

The comparison is written as two constants chosen by the ring. The shorter forms map to fewer LUTs, but on seeds 2 and 3 of the first one the static placer still held a RAM overlap of 50% after 11,000 iterations and 25 minutes (about 520 iterations is usual) and was stopped, and the second missed 125 MHz on seed 2. A comparator with a constant cannot account for 218 more LUT4, so the difference is taken to be ABC's mapping of the whole module, which was not traced. The form in the tree and the first shorter form gave the same output line for line in `line_rate_64` and `r8_r11_small_rpcs`, and `r3_short_backlog` ran with the shorter form. The sum was not simulated.

## Not checked

The receive-buffer starvation was seen only at the start of a run, and its mend was checked in the scratch runs and the full-length runs only. The timeouts of `line_rate_64` under loss were not traced. The rate at which a real host driver writes queue registers at 64 bytes was not measured, and the NIC still takes a queue-register write only every 22 cycles. The scratch copy with its probes was not kept.
