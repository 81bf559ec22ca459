# Top-level testbench

The testbench drives `havelock_top` through its pins only. Verilator builds the RTL with the project's own models of the ECP5 primitives (`tb/prims/`), and a C++ harness plays every party outside the chip: four RGMII PHYs with their own drifting clocks, a lossy network and peer endpoints behind each port, and the host with its memory, its host-link transmitter and receiver and its queue software. The C++ reference model of the transport (`model/`) runs beside the RTL as the scoreboard, and the harness keeps its own record of what each peer and the host memory really received, so a fault that the model shares with the RTL still fails a test.

The host-link part of the harness also runs now, before the whole top exists, in the loopback bench of `tb/hostlink_loop/` against the real `rtl/hostlink` and the I/O ring.

## Building and running

| Target | What it does |
|---|---|
| `make tb-top-build` | verilates `havelock_top` with the harness into `build/tb_top/`, and fails with a message while `rtl/top/havelock_top.v` does not exist |
| `make tb-top-short` | the CI cases below, each in its own process, several side by side (`TB_TOP_JOBS`) |
| `make tb-top-full` | the full-length cases, outside CI |
| `make tb-top-selftest` | the harness parts that need no RTL: CRCs, frames, a PHY wired into another PHY, two peers through a lossy network |
| `make hostlink-loop-test` | the host-link loopback bench, described in `tb/hostlink_loop/README.md` |

Verilator is run with `--timing`, because the PLL, DELAYF and DELAYG models use delays, and with `--vpi` for the monitor. The harness is compiled with `-O2` and never with `-march=native`. It links `build/cmodel/libhvmodel.a`, which `make cmodel-build` makes.

Every runner prints a line per test as it starts and ends, and ends with `N passed, N failed`. You can name tests on the command line (`build/tb_top/Vhavelock_top smoke errors`), list them with `--list`, and silence the per-test notes with `--quiet`. A test that fails stays in. It is listed in `tb/top/known_misses.txt` with its reason, and the make targets pass only when exactly the listed tests fail.

## How time advances

The harness owns every clock that enters the chip, and the models own the clocks made inside it. Each step sets the time to the earliest of these and evaluates the model once:

* the next edge of `clk25_pin` (20 ns half period),
* the next pin event of the host model (forwarded clock and lane edges),
* the next event of each PHY (RXC edges and the data a quarter period before them),
* the next frame due out of each network,
* `nextTimeSlot()` of the Verilated model, while it has events pending.

Time is counted in picoseconds. After each evaluation the host model samples `hl_txd` on every edge of `hl_txc`, each PHY samples its transmit pins on every edge of its `rgmii_txc`, and the scoreboard reads the monitor on every falling edge of the core clock. Frames that the networks deliver go to the PHYs or the peers.

| Part | Clock | Notes |
|---|---|---|
| PHY *p* receive | 125 MHz, own offset (default +60, -85, +25, -40 ppm) | optional random walk of the offset, kept within 100 ppm |
| host transmit | 299.9 MHz forwarded clock, 600 Mb/s a lane | per-lane skew up to 4.2 bit times and ±200 ps jitter on every edge |
| host receive | NIC's `hl_txc` | all lanes aligned together on the training marker |
| host memory | 2 µs read round trip | set by `HostLinkConfig::read_latency_ps` |

## Peers

Each peer is a remote endpoint of the same transport, with its own gigabit wire. A peer puts a frame into the network only when its previous frame has left its wire, counting 8 bytes of preamble and 12 bytes of gap, so a 1,518-byte frame occupies it for 12.3 µs. Control frames go ahead of data once their hold of 2 µs or 16 entries is over, but never twice in a row while data waits. A test can change the hold with `BenchConfig::peer_hold_ps`, and with a hold of 0 a peer answers every packet at once. The switch in front of a NIC port queues at most four frames for it (the PHY's queue and the frames in the network that arrive within the normal 500 ns delay), and the peers of a port wait and take turns while that queue is full.

As a sender, a peer follows the NIC's own rules from the Sender section of `doc/specification.rst`:

* Resends go ahead of new data, one packet per message in turn, and new data is sent shortest remaining message first.
* The retransmit timer (40 µs) is armed when the message starts, on every send, and on an acknowledgment that advances the base or raises the grant. That progress also clears the retry count, and so does an entry whose base equals the message's base, without arming the timer.
* An expiry is not counted while the message has sent nothing or while a resend still waits for the wire.
* A counted expiry drops the pending resends and sends one packet with ACK_REQ and RETX, which is the base, or the base − 1 once the base has reached the grant. A resend of a packet that was never sent counts as its first send.
* After 5 counted expiries in a row the message is given up.

A message that waits behind shorter ones therefore still sends one packet with ACK_REQ every RTO, also while it waits at its grant, which keeps the NIC's receiver timer (4 × 60 µs) from running out. A peer as a receiver acknowledges every 8 new packets, every duplicate or ACK_REQ packet, its completion and every grant raise, and it has no receiver timer of its own.

Note that the NIC's RTO of 40 µs runs from the moment a packet has left its wire. With full-size frames both ways the acknowledgment then still waits for the peer's hold, a frame ahead of the control frame on the peer's wire and one in the switch, about 27 µs, and an RTO probe that comes before it is answered as a duplicate.

## Monitor path

The scoreboard needs the records that enter and leave the transport core. The integrated top must carry the wires below in the scope of module `havelock_top`, and `tb/top/monitor.vlt` makes every `mon_*` signal readable. `Monitor::open` looks each name up with `vpi_handle_by_name("TOP.havelock_top.<name>")`, and a missing name fails the test at once. A valid means that its record is taken at the next rising edge of the core clock, so the integrator drives it as valid and ready of that interface. The harness reads the bundle on the falling edge.

| Signal | Width | Content |
|---|---|---|
| `mon_core_clk` | 1 | `core_clk` |
| `mon_core_rst` | 1 | `core_rst` |
| `mon_ev_valid`, `mon_ev` | 1, 216 | event record after the port arbiter, as it enters the engines |
| `mon_sub_valid`, `mon_sub` | 1, 107 | descriptor offered to the outbound engine: buffer handle [106:91], bytes [90:67], RPC id [66:35], packets [34:19], flags [18:11], peer [10:3], queue [2:0] |
| `mon_buf_valid`, `mon_buf` | 1, 43 | receive buffer made available to the inbound engine: size [42:19], buffer handle [18:3], queue [2:0] |
| `mon_cq_valid`, `mon_cq_port`, `mon_cq` | 1, 2, 208 | control-queue write |
| `mon_tx_valid`, `mon_tx_port`, `mon_tx`, `mon_tx_slot` | 1, 2, 64, 11 | data-frame send request of a port: flags [63:56], peer [55:48], RPC id [47:16], packet index [15:0], and its outbound slot |
| `mon_dep_valid`, `mon_dep`, `mon_dep_lost` | 1, 11, 1 | departure or loss of a data frame, with its slot, in the cycle the outbound engine takes it. `mon_dep_lost` is asserted for a frame that its port lost in a transmit reset |
| `mon_slot_valid`, `mon_slot` | 1, 51 | descriptor taken by the outbound engine: RPC id [50:19], peer [18:11], slot [10:0] |
| `mon_rej_valid` | 1 | descriptor ended with TX_ERR before it was given a slot |
| `mon_ts_valid`, `mon_ts` | 1, 30 | update taken by the transmit scheduler from its queue (`transmit_updates`): eligible [29], remaining packets [28:13], port [12:11], slot [10:0] |
| `mon_cm_valid`, `mon_cm` | 1, 128 | completion record |
| `mon_port_up` | 4 | ports out of reset with link up |

The bench counts core cycles on `mon_core_clk` and notes the end of each core reset on `mon_core_rst`, with or without the scoreboard. The scoreboard feeds `hv::Transport` the events, descriptors, buffers, link states and register writes, and it calls `pull` for the port of each send request. Acknowledgment entries, sends and completions are matched per RPC and in order. A core reset starts the model again.

The model has no pipeline, so each input is given to it at the cycle the RTL's engine takes it, and the model runs 14 cycles behind the monitor to allow that. The figures below were measured in a scratch build that made the internal signals of `hv_outbound` readable, in `drift`, `reset_port0` and `short_frames`. The descriptor's figures come from the monitor records themselves.

| Input | Taken by the model | Measured in the RTL |
|---|---|---|
| DATA event, buffer, link state | at its monitor cycle | |
| ACK event | 9 cycles after `mon_ev` | engine take 9 cycles after `mon_ev` in every case |
| send request | 14 cycles before `mon_tx` | engine take of a send that yields a packet 14 cycles before `mon_tx` |
| departure or loss | at its monitor cycle, for the RPC that the slot's latest `mon_tx` named, as `depart` or with `mon_dep_lost` as `lose` | `mon_dep_valid` is the engine's take |
| descriptor | at the `mon_ts` of its slot's first update, or at its `mon_rej` | `mon_ts` 15 cycles after `mon_slot` in every case, and 25 to 28 cycles after `mon_sub` in the short cases and at most 39 in the full-length runs (`runs/scoreboard_take`) |

The descriptor's path to the transmit scheduler is not fixed, because its lookup insert waits behind acknowledgment lookups, the engine spaces submissions 12 cycles apart and the update can queue behind others. The scoreboard therefore follows each descriptor through the RTL with these rules, and a descriptor that breaks one fails the test:

* The engine checks one descriptor at a time, so every `mon_sub` is followed by exactly one `mon_slot` or `mon_rej` before the next. A `mon_slot` must name the peer and RPC of that descriptor.
* The engine's update of a new slot can be taken 15 cycles after `mon_slot` at the earliest, and the scheduler's queue keeps its order. The slot's first `mon_ts` after its `mon_slot` must be that update: at least 15 cycles later, with the peer's port, the message's packet count as remaining, and eligible unless UNSCHEDULED is 0. The last update of the slot's previous RPC is ineligible, so an update left over from it fails these checks. A slot must not be handed out again before this update is taken.
* The model takes the descriptor in the cycle of that `mon_ts`, or of its `mon_rej`. A descriptor that is not taken within 100 cycles of its `mon_sub` fails the test.

An entry that the model queues while it takes a DATA event, or within 24 core cycles after one for a grant raise, must appear at the RTL's control queue within 93 core cycles of that packet's last byte at the pins, which the PHY model time-stamps. The events of a port keep the order of its frames, so the scoreboard times an entry from the frame that became its event. A frame ahead of that one, or a copy more than 200 cycles older than the event, was dropped by the NIC (in a reset, or for a bad FCS or checksum) and is discarded. The measured delay from the last byte to the event is 18 to 20 cycles. The end of each test notes the worst delay, the number of frames that the NIC dropped and how the descriptors were admitted.

## Tests

| Test | What it checks |
|---|---|
| `smoke` | one 2,000-byte message each way on every port |
| `short_frames` | 32 two-byte messages each way on every port |
| `stalls` | host credits of 48, 4 and 4 words and a 6 µs memory round trip |
| `errors` | bad FCS, bad IPv4 and UDP checksums, a runt, a zero UDP checksum and non-zero padding, with the port counters read back |
| `reset_core`, `reset_gtx`, `reset_port0` to `reset_port3`, `reset_host_link` | each reset alone through RESET in mid-traffic, with register reads queued to run the moment it ends |
| `drift` | PHY clocks at +100, -100, +73 and -64 ppm, wandering |
| `link_loss_rxc`, `link_loss_inband` | one PHY stops its clock or reports link down, its RPCs end in error and the others complete |
| `grant_wait_backlog` | four peers on port 1, each with a 40-packet message each way, so each sender shares its switch turns with three others and with its own acknowledgments: no RPC of a live sender ends with RX_ERR, and each completes once. The test stops at the first RX_ERR and notes its sender's base, grant, next packet and last send |
| `sends_after_done` | two messages of 1 to 8 packets a port to peers that answer only with DONE at completion: no payload read of an RPC's buffer and no frame of it at the pins after its TX_DONE reached host memory, apart from a frame that the transmit data ring already held |
| `sends_after_abort` | one message of 12 to 30 packets a port, which its peer aborts 5 packets in (port 0), behind a shorter message (port 1), 25 µs into its wait for grants (port 2) and after its first packet (port 3): the same check after TX_ERR |
| `probe_after_departure` | a 40-packet message a port keeps every transmit wire busy at 1,518 bytes while one message a port goes to a peer that never answers (400 ns host round trip): every probe is fetched, and TX_ERR written, at least RTO − 1 tick after the RPC's last frame started at the pins |
| `wire_at_round_trip` | two 15-packet messages, then 150 one-packet messages of 1 to 16 bytes a port, one SQ doorbell a queue for each batch, CQ_CONSUMER every 32 completions, peers that grant 128 packets at once: every transmit wire at line rate over 210 µs and 85 µs windows |
| `short_rto_departure` | RTO of 12 ticks and 30 one-packet messages of 1,449 to 1,456 bytes for each of the four peers, all on queue 0 with one doorbell, to peers that answer at once: every RPC ends once with TX_DONE, OUT_TIMEOUT and OUT_RETRANSMIT read 0, and no DATA frame with RETX or ACK_REQ leaves the NIC. A failure names the first RPC whose resend was read from host memory before its own frame had left the pins, with the times |
| `slow_read_short_rto` | the same checks for three one-packet messages a port at an RTO of 12 ticks with a 20 µs memory round trip |
| `short_rto_relock` | the same checks at the default RTO for 12 full-size one-packet messages a port, with the host's forwarded clock stopped for 3 µs, starting 30 µs after every port has sent. HL_RETRAINS must show that the NIC's receiver trained again |
| `wire_sustained_small` | 400 one-packet messages of 1 to 16 bytes a port, one SQ doorbell a queue, submission rings of 512 and completion rings of 1,024 entries, CQ_CONSUMER every 32 completions, peers that grant 128 packets and answer after a hold of 1 µs: every transmit wire at line rate over 250 µs that start 20 µs after every port has sent. The share of each wire is noted for every 20 µs |
| `gtx_reset_lost_frames` | three one-packet messages of 1,449 to 1,456 bytes for each of the four peers, all on queue 0 with one doorbell, and RESET.GTX while a frame is more than 200 bytes into every transmit wire: STATUS still shows every port up and LINK_LOSS does not move, at least one frame reaches a PHY cut, every RPC ends once with TX_DONE within 300 µs of the reset, and OUT_TIMEOUT moves by exactly the number of RPCs whose first good frame at the pins is a timeout resend, which must be at least the number of cut frames |
| `link_losses_16` | RTO of 250 ticks, RETRY_LIMIT 2 and one 1,456-byte message for port 0's peer. Port 0's link goes down for 0.5 µs while the frame is more than 200 bytes into the wire, and again each time STATUS shows the port back, 16 times in all, so a count of losses kept in 4 bits would wrap: LINK_LOSS moves by 16, the frame reaches the PHY cut, OUT_TIMEOUT moves by 1, and the RPC's first good frame is its timeout resend, which completes it within RTO + 1 tick + 50 µs of the cut frame's start |
| `train_after_zero_lanes` | after reset the host holds all ten lanes at 0 for 200 µs with its forwarded clock running, then sends TRAIN flits: the NIC receiver must lock within 111,616 receive-clock cycles (744 µs) of the first TRAIN flit, two training attempts at their longest. The lanes have no jitter |
| `train_after_idle_flits` | the same with random unsequenced IDLE flits for the 200 µs |
| `stale_completion_four_resets` | the host holds the completion of queue 0's first descriptor read (3,000 bytes to peer 1) across four core resets, each confirmed by an ID read, and answers it ahead of the read of a new descriptor (2,000 bytes to peer 2) in a submission ring 4 KiB further on, as soon as that read is seen or 20 µs after its doorbell: HL_STALE_COMPLETIONS must read 1, no peer may receive a frame of the old message, its buffer must not be read after the resets, and the new message must reach peer 2 |
| `new_rpcs_one_queue` | peers 0 to 3, one a port, all in queue 0, which has fetched at least 16 receive buffers: three rounds, 5 µs apart, of four one-packet RPCs whose frames end within a few ns of each other. All 12 must complete with IN_NO_BUFFER 0 within 38 µs of the first round, before a refused RPC could come back at the peers' 40 µs timeout |
| `control_entries_link_loss` | ten one-packet messages from port 0's scripted peer, each a DATA packet with ACK_REQ, and the port's link lost 0.1 to 8 µs after each last byte until the LED goes dark: TX_CONTROL_ENTRIES and TX_CONTROL_FRAMES must equal the entries and the good control frames that the PHY received. The scoreboard is off, because the model keeps the entries that the RTL drops in transmit reset |
| `link_bounce_release` | port 1's link down until its LED goes dark, 3 µs later up for 3 µs, down for 5 µs, then up: from the first link-up until 8.192 µs after the last, the LED must stay dark and every STATUS read must show LINK_UP clear, and the port must be back within 100 µs. Port 1's PHY runs 85 ppm slow, so 1,024 of its RXC cycles take longer than 8.192 µs |
| `scenario_*` | every `tests/cases/*.scn`, with scripted peers |
| `line_rate_64`, `line_rate_1518` (full) | one-packet messages of 2 or 1,456 bytes both ways on four ports with 1% loss, reordering and duplicates and four peers a port: line rate on every wire, no drops, the scoreboard's match and latency, every RPC exactly once with its payload checked in host memory |
| `r3_short_backlog` (full) | a backlog of one-packet 1,456-byte messages both ways on port 0 and 64-packet messages both ways on ports 1 to 3, without impairments: line rate on every wire |
| `r3_dead_port` (full) | the same with port 0's link down for the whole run: line rate on ports 1 to 3, and every submission for port 0 ends once with TX_ERR |
| `r8_r11_small_rpcs` (full) | 2-byte messages both ways on four ports without impairments: line rate, no timer fires on either side, no control entry dropped, host-link occupancy, and no read completion or memory write short of credits |

Every traffic test ends with the bench's own checks: each message completes exactly once at the host and at its peer, every RX_DONE payload is in host memory (or inline) with the right bytes before its completion is seen, and every peer saw each packet of its messages.

The send and timer tests (`sends_after_*`, `probe_after_departure`, `wire_at_round_trip`) run without the scoreboard and judge from the PHYs' frames, the host's memory reads and the completion entries as they reach host memory. A frame leaves the NIC when its preamble starts at the pins, which the bench dates from the frame's last byte at 8 ns a byte. The data ring of a port's transmit memory is a FIFO of 376 words (Havelock NIC specification, FIFO depths), so a frame that the ring held when a completion was written left behind data frames that were all in the ring at that moment. A frame of an ended RPC fails when its own words and those of the data frames that started on its port between the completion and its start exceed 376. Control frames have a ring of their own and are not counted. An expiry must come at least RTO − 1 tick after the last frame of its RPC started, one tick being the rounding of the arm, and the probe's payload read and the TX_ERR entry both come after the expiry, so each is held to that bound. A peer that never answers is made by keeping the NIC's data frames for it from the network.

## Full-length runs

`make tb-top-full` runs the full-length tests, each in its own process, three side by side with `TB_TOP_JOBS=3`. They are too slow for CI. Each run keeps a backlog of messages in flight for every port and direction and tops it up every microsecond, so the peers and the host always have frames for the NIC. New messages start for a fixed time, and the rest must then complete within the drain time.

| Test | Port 0 | Ports 1 to 3 | In flight a port, in / out | Traffic | Drain |
|---|---|---|---|---|---|
| `line_rate_64` | 2 bytes | 2 bytes | 256 / 128 | 1 ms | 3 ms |
| `line_rate_1518` | 1,456 bytes | 1,456 bytes | 64 / 64 | 12 ms | 4 ms |
| `r3_short_backlog` | 1,456 bytes | 93,184 bytes (64 packets) | 64 / 64 on port 0, 4 / 4 on the others | 10 ms | 6 ms |
| `r3_dead_port` | none in, 1,456 bytes out | 93,184 bytes | as above | 10 ms | 6 ms |
| `r8_r11_small_rpcs` | 2 bytes | 2 bytes | 256 / 128 | 1 ms | 3 ms |

The host rings have 1,024 entries in these runs, and every queue holds 192 receive buffers, which are given back as their completions are seen. The NIC takes a queue-register write only every 22 cycles (4.26 million a second), so the host writes its queue registers in batches. It polls its completion rings every 4 µs and writes CQ_CONSUMER of a queue once 16 more of its completions have been taken. On each poll it rings the SQ doorbell of every queue that has new submissions and posts the returned buffers of every queue that has 16 or more. A doorbell for every submission and both writes for every queue on each poll would need about 8 million writes a second at 64 bytes (`runs/line_rate_64`). Once every message has completed at the host, the bench waits up to 200 µs for the peers to receive the DONE of their last messages. Every 100 µs a run notes the completions of each port and the host transactions still waiting. With rings of 256 the NIC stops fetching receive buffers while half of the completion ring is reserved for submissions in flight, so inbound RPCs find no buffer and are dropped (Havelock NIC specification, Completion ring room). R8 and R11 ask for the same traffic, so `r8_r11_small_rpcs` checks both.

### Steady state and the line-rate bound

The steady-state window opens when every loaded port and direction has completed its first message, and it closes when the last messages start. Inside it every backlog is full. The PHY model counts byte times on both wires of its port. A byte time counts as busy when it carries a preamble, SFD or frame byte, or one of the 12 bytes of minimum gap after a frame, so a wire that carries frames back to back reads 100% whatever the frame sizes. Each loaded wire must read at least 99% over the window. One idle byte more than the minimum after every 64-byte frame gives 98.8% and fails. At 1,518 bytes the bound allows 15 idle bytes a frame, so the end of each run also reports the number of gaps over the minimum and the longest one. When a transmit wire fails, the test lists the first long gaps in the window with the packets that the port had been given and not yet sent (descriptors submitted minus first sends on `mon_tx`) and the cycle of its last send request.

### Checks at the end of a run

Besides the checks of every traffic test, a full-length run fails on any of these:

* a loaded wire under 99% in the window,
* a port counter RX_BAD_FCS, RX_BAD_CHECKSUM, RX_FILTERED, RX_MALFORMED, RX_FIFO_FULL, CTRL_DROP, TX_DISCARD or LINK_LOSS that is not zero,
* a core counter IN_NO_SLOT, IN_NO_BUFFER, IN_NO_LOOKUP, IN_OUT_OF_WINDOW, IN_ABORT, OUT_ABORT, OUT_REJECT, IN_MALFORMED, IN_BAD_PEER or one of the host-link error counters that moved during the run (bring-up already moves HL_REPLAYS, so each is compared with its value before the traffic),
* RX_FRAMES of a port that differs from the frames its PHY sent, or TX_FRAMES that differs from the good frames its PHY received,
* a DATA frame at the pins that never became an event, or a scoreboard that timed no entry.

Every counter is read through the register map over the host link after the drain. IN_DUPLICATE, IN_DONE_HIT, DONE_EVICT, OUT_ACK_UNKNOWN, OUT_RETRANSMIT and OUT_TIMEOUT follow the injected impairments and are only reported. The dead port is exempt from the port counters and OUT_ABORT.

`r8_r11_small_rpcs` also fails when OUT_TIMEOUT or a port's TX_RETRANSMITS is not zero, when a peer sent a frame with RETX, or when the model saw a receiver expiry. The RTL counts only the receiver expiries that abort, so the model's count stands in for the others. The model's control-queue drops are reported but not held against the RTL, because the scoreboard drains the model's control queue of a port only when the RTL sends a data packet there. It reports the payload words of each host-link direction as a share of the flits' nine payload words over the window, and it fails when a read completion of the host waited for the NIC's credits, or when the memory-write credit left to the NIC, as the host sees it after each write, fell under one write of 32 words. The control queue is held to its size by CTRL_DROP. The bench also reports, for each port, the most entries that were written to the control queue and not yet seen on the wire, which bounds the queue from above.

## Adding a test

A test is a name, a `BenchConfig` and a body that runs against a `TopBench` that is already up and configured. Add it to `short_tests()` or `full_tests()` in `tb_top.cpp` with `make(name, config, body)`. With `make(name, config, body, false)` the body runs from reset and calls `bring_up()` itself. Groups of cases can live in their own file (`cases_link.cpp`, `cases_queue.cpp`), declared in `case_groups.hpp` and added by one call each in `short_tests()`.

| Call | Use |
|---|---|
| `message_in(peer, rpc, bytes)` | the peer sends a message to the NIC |
| `message_out(peer, rpc, bytes)`, `message_out_on(queue, peer, rpc, bytes)` | the host submits a message for the peer, on queue *peer* mod 8 or on the given queue |
| `config.ring_log2`, `config.submission_log2` | entries of every host ring, and of the submission rings where they differ |
| `run_for(ps)`, `run_until(done, timeout)`, `run_cycles(n)` | advance time |
| `read_register(address)`, `write_register(address, value)` | register access over the host link |
| `phys[p]->set_link(up)`, `phys[p]->stop_clock(stopped)` | link loss |
| `phys[p]->transmit_progress()` | bytes of the frame now at a port's transmit pins, preamble included, for a fault in mid-frame |
| `host->corrupt_outgoing(n)`, `host->stop_clock(now, ps)`, `host->retrain_host()` | host-link faults |
| `config.link.lead_in`, `config.link.lead_in_end_ps` | lanes held at 0 or random unsequenced IDLE flits before the host's first TRAIN flit |
| `host->hold_read`, `host->release_reads(now)` | keep the completions of chosen memory reads, then answer them ahead of every read still due |
| `queues->submission_shift` | move every submission ring by this many bytes at the next `queues->setup()` |
| `step_until(bench, done, timeout)` | advance one event at a time, for checks finer than `run_until`'s 200 ns |
| `peers.at(i)->next_faults` | damage the next frame of a peer |
| `all_done()`, `check_exactly_once()` | end of traffic and the bench's own record |
| `queues->hold_doorbells`, `queues->ring_doorbell(queue)`, `queues->consumer_batch` | one SQ doorbell for a batch of submissions, and CQ_CONSUMER once that many completions are taken |
| `host->reads`, `host->writes`, `queues->payloads` | the NIC's memory reads and writes with their host times, and the payload address of every submission |
| `fail(text)`, `note(text)` | report |

A directed scenario needs no code. Put it in `tests/cases/` and it runs as `scenario_<name>`, as described below.

## Directed scenarios

The scenario front end (`scenario.cpp`) reads the whole file before any traffic, in the format of `model/README.md`, so a malformed line fails the test at once and names the line. Each peer that an `rpc` line names becomes a scripted peer of the bench. Peer *P* has the IPv4 address SUBNET + *P* and the MAC address 02:C0:FF:EE:00:*P*, and its peer table entry (0x1000 + 8*P*) is written with VALID, port *P* mod 4 and queue *P* mod 8, which is the model's default table. The bench's own peers 0 to 3 are reused. A scripted peer sends only what the scenario gives it and never acknowledges on its own.

| Line | Through the pins |
|---|---|
| `config` | register write over the host link, taken before scenario cycle 0 |
| `data` | DATA frame from the message's peer |
| `ackin` | control frame with one entry from the message's peer |
| `submit` | submission descriptor on queue *P* mod 8 and its doorbell |
| `linkdown`, `linkup` | the port's PHY reports link down or up in band |
| `expect ack` | entries of the control frames that the peer receives |
| `expect data` | index and flags of the DATA packets that the peer receives |
| `expect completion` | entries in the host's completion rings |

### Timing

Scenario cycles are core cycles, counted on `mon_core_clk`. Cycle 0 is placed at least 1,300 cycles after the last configuration write, so that the longest frame can be released ahead of it. You can rely on these rules:

* A frame is released so that its event reaches the core in the cycle that the scenario gives, taking the last byte at the pins plus 20 cycles as the event.
* While the tick phase is known, a frame lands in the middle of the tick that holds its cycle (47 cycles in at TICK_DIV 94), after the expiries at the start of that tick. Ticks are counted from the first core cycle after the core reset, which the bench sees on `mon_core_rst`. A TICK_DIV write takes effect in a cycle that the bench cannot see, so after one the phase is unknown and frames land in their own cycle.
* Frames of one port follow each other at wire speed. A 1,518-byte frame takes 1,154 cycles with preamble and gap. A frame that lands later than planned moves every later line by its delay, in whole ticks while the phase is known, so the spacing that the scenario gives is kept after it.
* An `ackin` line is held until the peer has received every packet that the entry acknowledges (below the base and in the bitmap), for 3,000 cycles at most. A real peer cannot acknowledge a packet that is still inside the NIC. The NIC's packets leave later than in the model because of the descriptor and payload reads, and the present cases hold an `ackin` for 200 to 610 cycles. The hold moves later lines as well.
* A frame for a port whose link is down is lost, as in the model. No present scenario uses `linkdown` or `linkup`, so this path has not run yet.

Every hold and move is noted in the test's output, and the end of the test notes how far the frames landed from their plan (within 1 cycle in the present cases).

### Checks

Outputs are matched per message and kind in order, as in the model, and a mismatch fails at once, naming the expectation's line. A `run N` line requires every expectation above it to be met 3,000 cycles after its own scenario cycle. That allowance covers the slowest path, an acknowledgment entry on a port that also sends data.

| Step | Core cycles |
|---|---|
| CTRL_HOLD age of a held control frame | 750 |
| a 1,518-byte data frame ahead of it on the wire | 1,154 |
| the control frame itself, 1,022 bytes at most | 782 |
| network delay of 500 ns | 47 |
| receive path of the PHY model | 20 |
| total | 2,753 |

A data packet needs a 2 µs payload read and its own wire time, and a completion needs a host-link write and the host's 1 µs poll, so both stay well inside the allowance. At the end of the file the bench runs 3,000 cycles more and checks every expectation. A message with an `expect none` line must then have no output beyond its expectations. The model counts such outputs only from the `expect none` line on, while the bench also fails one that came before it.

A `config` line ahead of scenario cycle 0 is read back, which shows that the RTL has taken it, and the scoreboard then passes the value to its model with `set_register`. A read-back that differs from the model's clamped value fails the test. The scoreboard is switched off for the rest of the test, with a note, by a TICK_DIV write that changes the value, because the tick phase after it is unknown, and by any write after scenario cycle 0, because it lands at an unknown cycle.

## Limits

Two scenario lines at the same cycle or one cycle apart on one port land a frame time apart. In `same_bucket_inserts` the two inserts into one table-0 bucket are about 1,150 cycles apart, and in `same_slot_back_to_back` the late copy of packet 0 follows packet 2 by about 1,150 cycles, so neither test exercises the one-cycle hazard that it was written for. In `done_table_reack` the second retransmission waits 470 cycles behind the first, so the two land in ticks 299 and 304 of the linger. The test shows that the done entry still answers in tick 299 and has expired by tick 304, but not that it expires in exactly tick 300. In `done_table_abort` the late packet lands 47 cycles into tick 240, where the model has it one cycle after the abort.

Two gaps remain between the model's order and the RTL's. No short case meets either of them with the present send timing, but a case that does fails:

* The model expires an outbound RPC at the start of its tick, and its resend is ready for the next send at once. The RTL's engine takes the expiry a few cycles into the tick, behind the wheel walk and any send or acknowledgment, and needs its 14-cycle pipeline before the resend queue has the probe. A send request that the engine takes in that window differs between the two (`stalls`, expiry taken at cycle 32888 after a send taken at 32885). The scoreboard cannot shift the model's expiries alone, because the arm of each timer must stay in the tick that the RTL uses. A model option that delays outbound expiries by a given number of cycles would close this gap.
* A packet that the engine sends for a port whose link went down after the serve is fetched and handed to the port, which drops it, and `mon_tx` shows it like any other. The scoreboard gives the model its send at the engine's take, where the model's `pull` refuses a port whose link is already down, so such an RTL send would stay unmatched. No case was seen to hit this.

The timer cases see an expiry only through OUT_TIMEOUT and the payload read of its resend. A counted expiry whose resend is dropped before it is read, as in `short_rto_relock`, shows in the counters only, so the bench cannot name its RPC or time it.

The 100-cycle bound on a descriptor's path is the bench's, not a figure of the specification. In every short and full-length case the scheduler took the update of a new slot exactly 15 cycles after `mon_slot`, so no update has yet waited in the scheduler's queue, and no descriptor has been rejected, so the `mon_rej` path has not run.

Only `r3_dead_port` of the full-length runs passes the scoreboard. Every timed entry of the five runs met the 93-cycle bound, at worst 62 cycles, but the others leave records unmatched (`runs/scoreboard_take`):

* In `line_rate_64` and `r8_r11_small_rpcs` the RTL writes 14 and 12 acknowledgment entries of port 3 at the end of the traffic that the model never queued. In `r8_r11_small_rpcs` the model reports exactly 12 entries dropped for a full control queue. The scoreboard drains the model's control queue of a port only when the RTL sends a data packet there, and port 3 has the fewest outbound messages. `line_rate_64` also has one RTL send (peer 4, RPC 1048906) that the model never made. The model held that descriptor from cycle 30933 but picked another RPC at the RTL's send at 34705, and it completed the RPC on the acknowledgment without sending it.
* In `r3_short_backlog` 15 RPCs have 1 or 2 RTL sends and 19 RPCs have 1 model send that the other side never made, all on port 0, which counted 466 sender timeouts. In the four RPCs that were traced, the model sent nothing or sent packet 0 at the RTL's send of another RPC, and the RTL's RTO probe then has no partner. `line_rate_1518` (1% loss, 1,971 sender timeouts) has at least 35 such RPCs on the RTL's side and 65 on the model's, where the list of failures stops, and was not traced.
* In the traced cases every message has one packet, so the pick is a tie among equal remaining counts. The RTL's scheduler orders ties by slot within a set of 8 and by arrival in its lists beyond that, and the model numbers its slots on its own, so the two probably break such ties differently. This was not confirmed.

The scoreboard also walks every RPC that it has seen on every core cycle, so a run slows as it goes. A 64-byte run falls to about 2 µs of simulated time a second after 4,000 RPCs, which is what keeps those runs to 1 ms of traffic. Erasing the records of an RPC once both of its queues are empty would keep the walk to the RPCs in flight.

The training cases run the host lanes without jitter. The scan that straddles the first TRAIN flit then centres on a tap at which every lane reads the 0xC words, and after lanes held at 0 no lane shows the marker there, so the marker timing waits for a marker that never comes. After IDLE flits the same scan leaves lanes 0 and 1 seeing the marker, so `train_after_idle_flits` never reaches that wait. It locks after one restart, 184.6 µs after the first TRAIN flit, and no IDLE lead-in from 60 to 200 µs, with or without lane skew and jitter, was seen to reach the wait (`runs/top_new_cases`).

The harness does not model MDIO, so `phy_mdio` and `phy_mdc` are left alone. The host receiver expects all ten NIC lanes with the same delay, which holds in simulation because every ODDRX2F model shares one clock. The grant-raise window of 24 cycles is the harness's rule for tying a grant entry to its packet, not a figure of the specification.
