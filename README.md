# Havelock NIC

Havelock is a four-port gigabit RPC transport NIC on a Lattice LFE5U-85F-8BG381C.
It keeps per-RPC reliability state (a 128-packet bitmap, receiver grants and a
retransmit timer) for 2,048 inbound and 2,048 outbound RPCs in block RAM, runs
every RGMII port at line rate both ways, and talks to the host SoC over a geared
LVDS link that carries memory transactions and the register bus.

The design is described in these documents:

| Document | Contents |
|---|---|
| `doc/specification.rst` | transport rules, records, per-slot state, host link, clocks and resets, derived sizes |
| `doc/interface.rst` | top-level ports, register map, host-visible rings |
| `doc/pinout.rst` | pin and bank plan, I/O timing budgets |
| `doc/design_review.rst` | review findings with their fixes and covering tests |
| `formal/README.rst` | Murphi models of the transport, the inbound pipeline and the host link |
| `model/README.md` | C++ reference model, its driver and scenario runner |
| `runs/*/README.md` | records of the runs that decided something |

## Build and test

You need Yosys 0.69 or later (with `synth_ecp5`), nextpnr-ecp5 0.11, ecppack,
Verilator 5, Icarus Verilog, g++ and Python 3. `build/` may be a symbolic link to
a cache folder. Every stage rebuilds when the content of its inputs changes.

| Command | What it does |
|---|---|
| `make test` | the CI set: lint of every unit, reference-model tests and scenarios, primitive-model tests, unit benches, the top-level short cases, unit synthesis with cell checks, the crossing and hold checks on a small top, the four-state run, planted-fault checks, and whole-design synthesis and packing |
| `make full` | every full-size run outside CI: whole-design place and route on seeds 1 to 4 with the crossing and hold checks (`full-flow`), the full-length top-level runs, line coverage, the netlist smoke test, the four-state run and the model's goodput and fill runs |
| `make model` | the Murphi models (outside CI, needs `rumur`) |
| `make cmodel-goodput cmodel-fill` | the reference model's 1% loss runs and the lookup fill run |
| `make <unit>-ooc` | one unit placed and routed out of context (`port`, `inbound`, `outbound`, `hostlink`, `lookup`, `timer`, `sched`, `mover`, `host`) |
| `make pnr SEED=n` | the whole design placed and routed on one seed, judged for clocks, crossings and hold |
| `make tb-top-full`, `make tb-top-coverage`, `make netlist-smoke`, `make fourstate` | the top-level release checks one at a time |
| `make ioring-pnr` | the I/O ring test top on four seeds |

CI runs `.ci/run`, which installs its packages and calls `make test`.

## Status

The figures below come from the run records named in each row, made on the
commit that added them. This file was last brought up to date at the commit
that changed it last (`git log -1 README.md`).

### Met

- The specification, interface guide, pin plan and review table exist, and the
  review table names the test or run that covers each finding, with its status
  (R1 to R14, S1 to S35).
- The pinout is frozen: 104 of 205 pins on the bank plan, checked against the
  Trellis database and a generated frozen list (`scripts/pinplan.py`). The I/O
  ring test top places and routes with every edge clock legal and every timed
  clock met on four seeds (`runs/ioring`).
- `make model` checks the transport messages, the inbound pipeline and the host
  link in about five minutes, and each of nine planted protocol faults gives
  its counterexample (`runs/model`, `runs/grant_wait`).
- The C++ reference model passes 48 unit tests and 11 directed scenarios. Its
  1% loss, reordering and duplicate runs complete every RPC exactly once on
  two seeds, with goodput in `runs/model_goodput`. The lookup fill run holds
  2,048 live keys with churn and drops no insert with the 16-entry stash
  (`runs/model_fill`).
- Unit benches written from the specification by an engineer who did not write
  the unit: port (50 of 51), inbound engine (15 of 15), outbound engine (27 of
  27), lookup (35 of 35), scheduler (25 of 25) and the host-link loopback
  bench (26 of 26), in `make test` (`runs/top_full_3`, `runs/lost_frames`). The primitive models
  pass their 38 checks under Icarus and under Verilator alike.
- The top-level bench drives `havelock_top` through its pins and passes all 42
  of its short cases, among them every reset alone in mid-traffic with a
  register access as it ends, drifting clocks, bad frames, both kinds of link
  loss, all eleven directed scenarios, training after 200 µs of zeros, a read
  completion held across four core resets, four new RPCs into one queue at
  once, sends after the end of an RPC, probe timing against departures, no
  sender expiry while a packet is still inside the NIC at an RTO of 12 µs,
  with 20 µs host reads and across a host-link relock, and the transmit wires
  at a 2 µs host round trip, also under 400 one-packet messages a port, and
  timeout resends of the packets lost in RESET.GTX and across 16 link losses
  within one RTO (`runs/top_new_cases`, `runs/top_timer_cases`,
  `runs/expiry_in_nic`, `runs/wire_sustained`, `runs/lost_frames`).
- The full-length run `r3_dead_port` passes: line rate on ports 1 to 3 with
  port 0 dead, every submission for the dead port ends once with TX_ERR, and
  the scoreboard matches event for event (`runs/top_full_3`). The 64-byte runs
  `line_rate_64` and `r8_r11_small_rpcs` hold every wire at 99.96 to 100.00%
  with no counter moved that must stay at zero, and fail on the scoreboard
  only.
- The top-level release checks on the RTL of commit 4012449: 96.1% of RTL
  lines covered by the short cases, the netlist smoke test passes 8 of 8 steps
  on the synthesized netlist, and the four-state run shows no unknown output
  in 40 µs after reset (`runs/top_full_3`).
- Out of context at the targets of the clock table: host link (`hl_rx_clk`
  205.00, 202.68 and 204.42, `hl_tx_clk` 217.53, 207.81 and 217.86 MHz on seeds
  1 to 3, `runs/hostlink_merged`), host queues (142.05, 133.62 and 140.57 on
  seeds 1 to 3, `runs/line_rate_64`), register block (145.2, `runs/host_ooc`), mover
  (140.55, 141.56 and 136.57 on seeds 1 to 3, `runs/lost_frames`), port on seeds 1 to 6 (`rx_clk`
  192.12 and `core_clk` 140.63 on seed 1, `runs/port_timing`), inbound engine
  (128.83 on seed 1, and seeds 3 to 6, `runs/inbound_loop`), outbound engine
  (135.14 on seed 1, and seeds 2 to 7 and 9 to 12, `runs/lost_frames`), lookups (138.3
  and 138.4), schedulers (128.5 and 129.4)
  and timer wheel (127.7 and 127.4 on seeds 1 and 2, `runs/units_recheck`).
- The crossing and hold checks judge every routed seed, and are proved on a
  small two-clock top with a planted unsynchronized path (`runs/flow_checks`,
  in CI).
- CI plants faults drawn by script into copies of the design (constraints and
  RTL) and fails unless each is caught (`tests/mutants.tsv`).

### Open

The whole design is assembled in `rtl/top/havelock_top.v` and `rtl/core/`. It
synthesizes and packs for the device at 79,489 of 83,640 TRELLIS_COMB
(95.0%) and 207 of 208 EBR (`make test`, `runs/lost_frames`), but no seed
has routed to completion, and four of the five full-length top-level runs
fail at least one of their claims. The list below is the known-issues list.

| Issue | Figure | Cause or reason |
|---|---|---|
| whole-design place and route | no seed routes: router2's overuse falls to 23,563 to 50,718 wires and then climbs again, on three netlists and five seeds of an earlier design (`runs/top_route`). The netlist of commit c0874d5 was placed but not routed, and its estimates put `core_clk` at 43.00 and 41.69 MHz against 93.75 and `hl_rx_clk` at 84.31 and 81.08 against 150 on seeds 1 and 2 (`runs/top_place_3`) | routing congestion at 89 to 96% LUT fill and 205 to 207 of 208 EBR; `core_clk` is limited by paths across units that no out-of-context run times (port_up into the transmit take decision and the resend flag RAM), and each port's receive reset synchronizer drives 676 loads from mid-chip (`runs/floorplan`); the unit repairs did not move the whole-design estimates. No routed Fmax, crossing report, hold report or bitstream exists for the whole design |
| device fill | 79,489 of 83,640 TRELLIS_COMB (95.0%) and 207 of 208 EBR after packing (`runs/lost_frames`) | the units take about 28% more LUTs than the specification's budget of 56,400 (the specification's budget table gives each unit); the outbound engine (10,771 against 6,500), the ports and the mover are furthest over |
| inbound engine timing | 123.47 MHz on seed 2 against 125; seeds 1 and 3 to 6 meet at 125.98 to 129.87 (`runs/inbound_loop`) | the worst paths are spread over the accept decision and the insert restart into the free positions handed to N1, and the 128-bit hole search, with 5.8 to 6.6 ns of routing each. The engine grew by 393 TRELLIS_COMB |
| outbound engine timing | 119.46 MHz on seed 8 against 125; seeds 1 to 7 and 9 to 12 meet at 125.23 to 135.89, seed 6 by 0.2% (`runs/lost_frames`) | seed 8 ends on the resend pick's priority encoder from stage V into `u_pick_index`, with 6.74 of 8.37 ns in routing; the unit takes 10,771 TRELLIS_COMB against 6,500 |
| transmit wires in the full-length runs | 98.14 to 98.57% in `line_rate_1518` and 98.55% on port 0 of `r3_short_backlog`, against 99%; the 64-byte runs are at 99.96 to 100.00% (`runs/top_full_3`) | not traced. The 64-byte gaps came from the bench's host, which wrote a doorbell for every submission at a rate the NIC cannot take, and from receive-buffer reads held behind submission reads (`runs/line_rate_64`). The full-size gaps did not move with that fix |
| scoreboard in the full-length runs | only `r3_dead_port` matches event for event. `line_rate_64` and `r8_r11_small_rpcs` leave at least 100 RTL acknowledgment entries unmatched (the list stops at 100), and `r3_short_backlog` and `line_rate_1518` leave sends unmatched. Every timed entry met the 93-cycle bound, at worst 62 cycles (`runs/scoreboard_take`, `runs/top_full_3`) | descriptors reach the model at the transmit scheduler's take, which changed none of these records. The model's control queue of a port drains only when the RTL sends data there, so the model drops entries that the RTL sends (195 in `r8_r11_small_rpcs`). In the traced cases of unmatched sends the model picks another of several one-packet RPCs at the RTL's send, probably a different tie-break; the rest were not traced |
| frames dropped under a small write credit | `stalls` passes, but the NIC drops 69 frames of its input (`runs/line_rate_64`) | the host's write credit of 48 words holds the payload mover below the rate of four ports, so the receive FIFOs overflow. With the earlier fetch timing one RPC met a full FIFO with every resend for 240 µs and was ended by its receiver timer (`runs/desc_order`), so whether an RPC is hit depends on timing |
| queue-register writes | 22 cycles from a queue-register write to the next request (`doc/interface.rst`, Register bus), about 4.26 million writes a second | the queue engine's job holds the bus. A host that rings a doorbell for every 64-byte message and writes CQ_CONSUMER and RB_PRODUCER often would need about 8 million a second, so the full-length runs batch their writes (`runs/line_rate_64`). What a real driver writes was not measured |
| transmit scheduler load | busy in about 98% of its cycles while descriptors are fetched under 400 one-packet messages a port (`runs/wire_sustained`) | each one-packet message costs a refill of about 10 cycles besides its updates, so a load with more updates a message could slow the wires again |
| port miss | `rst_rx_link_loss` (`tb/port`) | the bench's expected payload position after a drain is in doubt |
| DATA events behind ACK records | review S19, derived from the RTL and not run | one event FIFO a port, read one record at a time |
| completion backpressure | no committed test fills the completion pool (review S23) | the bounds of 28 and 33 records after a hold are counted from the RTL |
| done-table early evictions | 0.011% of inserts at the sustained peak (`runs/model_fill`) | two 512 x 4 tables at 5.95 M completions a second |
| ack share at 64-byte frames | 47% of the wire with 16 peers a port, 22% with one (`runs/model_goodput`) | few entries a control frame when many peers interleave |
| scenario hazards at the pins | `same_bucket_inserts` and `same_slot_back_to_back` land their frames a frame time apart (review S26) | one wire a port; the hazards are covered by the unit benches and the Murphi pipeline model |
| thin margins out of context | schedulers 128.5 and 129.4, timer 127.7 MHz against 125, `hl_rx_clk` 202.68 against 200 on seed 2 | one or two seeds for most units |
| crossing check limits | `runs/flow_checks` | gray pointers are recognised by name, held handshake data is not proven stable, RAM write-to-read time and the CLKDIVF ALIGNWD and RST inputs are not timed. The port release count in `rx_clk` was not run through the check, and the gray count of sent control entries only on the port alone (`runs/port_timing`) |
| a waiting sender's life | review S24 | expiries are not counted while a probe waits for the wire or has not left it, so such a sender can outlive the receiver's done-table entry (LINGER) |
| descriptor fetch limits | `runs/desc_order` | submission reads are capped by the 128-word read buffer at three reads of 8 in flight, about 7 million descriptors a second at the measured 3.2 to 3.5 µs round trip; receive-buffer reads ignore the fetch turn, and how long other queues wait behind a turn with a small completion ring was not measured |
| smaller open points | | a frame whose payload read outlasts a link loss of its port still leaves after the link returns, and its RPC's expiries count meanwhile; the inbound bitmap's stored form (received XOR bit 7 of the packet index) is covered by the benches only, and the Murphi pipeline model still clears bits in its own normalize step (`runs/inbound_loop`); RESET.HOST_LINK cannot recover a link whose sequence state is wrong, only a device reset can; a read lost in a reset of the transmit half alone keeps its tag index owed until a device reset; an outbound slot left unwritten for 32 core resets would read live again (5-bit reset count); a frame cut by a transmit reset, or a control frame cut in its FCS, still counts as sent; the port release waits 2,048 `core_clk` cycles after a core reset, counted in `hv_clocks` rather than from the units' own clear; a core reset undoes earlier port-counter clears; LINK_UP is set at 10 and 100 Mb/s although the MAC runs at 1,000 Mb/s only; IN_DUPLICATE has no source; `hv_core_rx_buffers` and `hv_host_queue` must agree on 16 buffer places a queue; the Murphi transport model probes with base − 1 whenever nothing beyond the base was sent, unlike the specification's rule; no scenario file uses `linkdown`, so the scenario runner's loss report runs only in the model's unit tests; the scoreboard's model refuses a send for a port whose link went down after the serve, which the RTL still makes, and no case was seen to meet it (`runs/lost_frames`); the whole design grew by 580 TRELLIS_COMB with the loss reports, not traced to a unit |
| duplicated code | | the netlist smoke driver repeats the top-level bench's bring-up, and the bench's scenario parser repeats the model's; one shared piece should serve each |

`make test` runs every unit bench with its listed misses, the top-level short
cases with theirs, and the whole-design synthesis and pack check. A bench
passes only while exactly its listed tests fail.
