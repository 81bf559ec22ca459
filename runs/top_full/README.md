# Full-length top-level runs

These runs put `havelock_top` under Verilator behind four PHY models, four peers a port and the host model, as `tb/top/README.md` describes, and keep every port and direction loaded for 1 to 12 ms of simulated time. Each test now asserts its claim over a steady-state window: every loaded wire at least 99% busy counting the minimum gaps, no drop or error counter moved (read over the host link after the drain), every RPC completed exactly once with its payload in host memory, and the scoreboard's match and 93-cycle latency. The figures below come from one `make tb-top-full TB_TOP_JOBS=3` on three cores, whose log lines per test are in `figures.txt`. Every test failed.

You repeat the run with `taskset -c 0-2 make tb-top-full TB_TOP_JOBS=3`. It takes about an hour.

## Results

Wire figures are the busy share over the window, receive / transmit, for ports 0 to 3. The window opens when every loaded flow has completed a message and closes when the last messages start.

| Test | Window | Receive wires | Transmit wires | Host link to host / to NIC | Worst entry, cycles | Completions | Simulated | Wall |
|---|---|---|---|---|---|---|---|---|
| `line_rate_64` | 874 µs | 100% on all | 76.2, 76.9, 76.5, 76.9% | 29.6 / 22.8% | wrapped (see below) | 6,066 | 4.0 ms | 1,999 s |
| `line_rate_1518` | 11,776 µs | 100% on all | 96.6, 97.8, 97.0, 95.7% | 58.8 / 68.1% | 38 | 4,785 | 13.9 ms | 3,580 s |
| `r3_short_backlog` | 8,469 µs | 100% on all | 86.2, 90.1, 97.8, 97.4% | 62.2 / 64.0% | 62 | 1,173 | 13.7 ms | 1,199 s |
| `r3_dead_port` | 8,721 µs | 100% on ports 1 to 3 | port 0 dead, 99.4, 96.8, 96.6% | 49.1 / 52.2% | 60 | 2,735 | 13.3 ms | 1,180 s |
| `r8_r11_small_rpcs` | 874 µs | 100% on all | 75.1, 76.0, 76.3, 76.5% | 29.7 / 22.8% | 38 | 6,094 | 4.0 ms | 1,887 s |

Before this change the two full-length tests only printed the receive wire's occupancy, never reposted receive buffers and asserted nothing about line rate or counters. Both were stopped after 15 minutes without a verdict, so there is no earlier figure to compare.

| Claim | Before | After |
|---|---|---|
| receive wire at line rate | printed | asserted, 100% in every run |
| transmit wire at line rate | not measured | asserted, failed in every run |
| drop and error counters | not read | read and asserted |
| host-link occupancy and credits | not measured | reported, credits asserted in `r8_r11_small_rpcs` |
| R3, R8 and R11 runs | absent | `r3_short_backlog`, `r3_dead_port`, `r8_r11_small_rpcs` |

## Transmit wire at 1,518 bytes

The NIC's transmit wire falls short whenever its frames are full size. A scratch build that made the signals of `hv_mover_tx` readable sampled them through the window of a 1.5 ms copy of `line_rate_1518`. For 90% of the window the fetcher held a computed request that did not fit (`calc_state` C_READY, `c_fits_q` low), and `blocks_free` stayed at 16 to 23 of 64 blocks for 60% of it. A 1,456-byte payload needs 24 blocks with its header, so the completion buffer holds two payloads, and the third waits until the stream of an earlier frame frees blocks at one per 8 cycles. Meanwhile more than four requests wait in the request queue, so `port_room` is low for every port for 98% of the window and the scheduler cannot choose a send. The full `line_rate_1518` gave the same first gap at the same cycle, because its start is identical. In that run the first long gap of port 0 ended at core cycle 50725 after 641 idle byte times, with 60 packets submitted and unsent. Its send request (`mon_tx`) came at cycle 49637, in the short spell from cycle 49621 in which `port_room` was set. Before that the head request, for port 2, had waited for blocks until cycle 49617, with `port_room` low for every port.

```
cycle  blocks_free calc_state c_port c_fits_q req_count port_room
49501  8           6          2      0        5         0
49617  23          6          2      0        5         0
49618  23          6          2      1        5         0
49621  0           2          0      0        4         15
49644  3           6          0      0        5         0
```

The fix belongs to the mover. Its completion buffer must hold the payloads that four ports need in flight at 1,518 bytes with a 2 µs round trip, about 4 × 24 blocks, or a request must be taken by a port with room rather than in arrival order. The same shortfall also feeds the early RTO probes, because a send request can wait 8 µs before its frame starts. In `line_rate_1518` OUT_TIMEOUT read 2,734 and about 615 of each port's 2,030 transmitted frames were resends (TX_RETRANSMITS), so the wire share counts frames that carry no new data. Apart from the transmit wires and the scoreboard, `line_rate_1518` passed every check: each RPC completed once with its payload checked, every drop counter stayed at zero, and RX_FRAMES and TX_FRAMES matched the PHYs.

## Long inbound RPCs aborted

In `r3_short_backlog` and `r3_dead_port` the NIC aborted 70 and 65 of the 64-packet inbound RPCs of ports 1 to 3 (IN_ABORT), and IN_OUT_OF_WINDOW moved by 96 and 71. The first failure of both tests is an RX_ERR (peer 5 RPC 1048706, and peer 1 RPC 1048641). Four peers a port send their long messages at once, and the grant scheduler serves the one with the fewest packets left. The others stay at their grant of 8, so their peers' RTO probes repeat packet 7, a duplicate that does not re-arm the receiver timer, and the fourth expiry after 240 µs aborts the RPC. The aborted messages' peers then start again, which is why some RPCs complete twice and some not at all before the drain ends. This follows the specification's rules as written, so it is a design question, not an RTL bug that was traced.

## 64-byte runs limited by the host model

In `line_rate_64` and `r8_r11_small_rpcs` the completions stopped at 2.3 ms, IN_NO_BUFFER read 2,737 and 2,800, and the drain timed out. Without impairments the dropped RPCs alone made the peers resend (637 to 714 a port) and the NIC time out 85 times, so R8's "no timer fires" was not tested. The host model writes a doorbell for every submission, CQ_CONSUMER of every queue it served on every 1 µs poll and RB_PRODUCER for every batch of buffers, and the NIC takes a queue-register write every 22 cycles (4.26 million a second). A later 300 µs copy showed the host's waiting transactions rising from 680 to 2,187 in 400 µs. The doorbells and buffer postings therefore reach the NIC ever later, so the 64-byte transmit shortfall cannot be charged to the RTL. Polling every 4 µs and posting buffers in the same rhythm kept the queue near 800 in a second copy. The tests now do that, but this was not rerun. The host queue software must also write one doorbell for a batch of submissions.

## Scoreboard

The scoreboard admitted 354 to 2,643 descriptors a run at its 100-cycle limit, because with a backlog every descriptor waits in the RTL's scheduler. The model then chooses other RPCs for some sends, and the runs end with sends that were never matched and TX_DONE against the model's TX_ERR. The worst entry delay of `line_rate_64` wrapped around, because after that divergence an entry was matched against a later trigger. Event-for-event match and the 93-cycle latency are therefore not shown for any full-length run.

## What failed or went unchecked

The RX_FRAMES differences of 1 or 2 in the R3 runs came from reading the PHY's count after the register read while peers still sent. The check now brackets the read with the PHY's counts before and after it, and this was not rerun. The first three long gaps of each port were meant to be listed, but every gap was listed, and this is also fixed without a rerun. The control queue stayed within 21 entries not yet on the wire in every run, and CTRL_DROP stayed 0. No read completion waited for credits, and the NIC's memory-write credit never fell under 433 words, so R11's credit claim held in the run that was made, but at 30% host-link load rather than at line rate. `make tb-top-full` also reported `stalls` as a listed miss that is not a test, because the runner checks the list against one suite only.
