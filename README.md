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
  (R1 to R14, S1 to S26).
- The pinout is frozen: 104 of 205 pins on the bank plan, checked against the
  Trellis database and a generated frozen list (`scripts/pinplan.py`). The I/O
  ring test top places and routes with every edge clock legal and every timed
  clock met on four seeds (`runs/ioring`).
- `make model` checks the transport messages, the inbound pipeline and the host
  link in about five minutes, and each of nine planted protocol faults gives
  its counterexample (`runs/model`, `runs/grant_wait`).
- The C++ reference model passes 46 unit tests and 11 directed scenarios. Its
  1% loss, reordering and duplicate runs complete every RPC exactly once on
  two seeds, with goodput in `runs/model_goodput`. The lookup fill run holds
  2,048 live keys with churn and drops no insert with the 16-entry stash
  (`runs/model_fill`).
- Unit benches written from the specification by an engineer who did not write
  the unit: port (49 of 50), inbound engine (15 of 15), outbound engine (22 of
  22), lookup (35 of 35), scheduler (25 of 25) and the host-link loopback
  bench (21 of 21).
- The top-level bench drives `havelock_top` through its pins and passes 34 of
  its 36 short cases (`runs/desc_order`), among them every reset alone in mid-traffic with a
  register access as it ends, drifting clocks, bad frames, both kinds of link
  loss and all eleven directed scenarios (`tb/top/known_misses.txt`).
- The top-level release checks: 95.7% of RTL lines covered by the short cases,
  the netlist smoke test passes 8 of 8 steps on the synthesized netlist, and
  the four-state run shows no unknown output in 40 µs after reset
  (`runs/verif_checks`).
- Out of context at the targets of the clock table: port (core 134.8 and
  135.8, rx 171.9 and 182.5, gtx 195.5 and 195.2 MHz on seeds 1 and 2,
  `runs/port_ooc`), lookups (138.3 and 138.4),
  schedulers (128.5 and 129.4), timer wheel (127.7 and 127.4 on seeds 1 and 2)
  and host link (`hl_rx_clk` 202.1, `hl_tx_clk` 219.3 MHz on seed 2), all in
  `runs/units_recheck`; outbound engine (126.18 and 127.93 on seeds 1 and 2,
  `runs/outbound_ooc`); host queues (140.04 and 135.32, `runs/desc_order`)
  and register block (145.2, seed 1, `runs/host_ooc`); movers
  (`runs/mover_ooc`).
- The crossing and hold checks judge every routed seed, and are proved on a
  small two-clock top with a planted unsynchronized path (`runs/flow_checks`,
  in CI).
- CI plants faults drawn by script into copies of the design (constraints and
  RTL) and fails unless each is caught (`tests/mutants.tsv`).

### Open

The whole design is assembled in `rtl/top/havelock_top.v` and `rtl/core/`. It
synthesizes and packs for the device at 74,432 of 83,640 TRELLIS_COMB and 205
of 208 EBR, but no seed has routed to completion, and every full-length
top-level run fails at least one of its claims. The list below is the
known-issues list.

| Issue | Figure | Cause or reason |
|---|---|---|
| whole-design place and route | no seed routes: router2's overuse falls to 23,563 to 50,718 wires and then climbs again, on three netlists and five seeds; placement estimates of the last netlist put `core_clk` at 37.4 to 43.1 MHz against 93.75 and `hl_rx_clk` at 82 against 150 (`runs/top_route`) | routing congestion at 89 to 96% LUT fill and 205 of 208 EBR; `core_clk` is limited by a path across units that no out-of-context run timed (port_up into the transmit take decision and the resend flag RAM), and each port's receive reset synchronizer drives 676 loads from mid-chip (`runs/floorplan`); the floorplan hook did not get through the static legaliser. No routed Fmax, crossing report, hold report or bitstream exists for the whole design |
| device fill | 74,432 of 83,640 TRELLIS_COMB (89%) and 205 of 208 EBR after packing, before the outbound engine's r5 (`runs/top_route`) | the units as built take 71,901 LUTs against the specification's budget of 56,400 (27% over): ports 4,344 over, register block and mover 4,571, outbound engine 4,083, lookups 1,583, schedulers 1,053, timer wheels 540, inbound engine 369; the core glue has no budget line |
| outbound engine timing | 126.18 and 127.93 MHz out of context on seeds 1 and 2, 122.99 on seed 3, against 125 (`runs/outbound_ooc`, r5) | seed 3 is limited by one long wire from the resend-pick encoder to its index register (6.45 of 8.13 ns routing); seed 1 passes by 0.9%, and the unit takes 10,583 TRELLIS_COMB against 6,500 |
| transmit wire at 1,518 bytes | 95.7 to 97.8% busy against the 99% bound (`runs/top_full`, `line_rate_1518`) | the mover's completion buffer (64 blocks of 8 words) holds two full-size payloads, so send requests wait for blocks and `port_room` is low for 98% of the time |
| long inbound RPCs aborted in the R3 runs | 65 and 56 aborts (`r3_short_backlog`, `r3_dead_port`, `runs/grant_wait`) | the one abort traced is a bench artifact: a peer sends a control frame at each of its turns while an entry waits, so its message's RTO probe waited 500 µs for the wire, and the NIC aborted the message as it would for a dead sender. The probe then arrived after the done entry had expired and opened a second slot, so the message completed twice. A waiting sender's expiries are not counted, so nothing bounds its life against LINGER (review S24) |
| inbound engine timing | 122.91 and 112.82 MHz out of context on seeds 1 and 2 against 125 (`runs/grant_wait`) | every failing path is in the EX, N1 and N2 loop, with 2.4 ns of routing on `accept` into the 128-bit bitmap write; rewrites of the previous engine with the same function reach 122.19 to 129.60, so the earlier 129.2 was not a stable margin |
| 64-byte full-length runs | transmit wires 75 to 77% busy, completions stop at 2.3 ms (`line_rate_64`, `r8_r11_small_rpcs`) | the host model writes a doorbell per submission and CQ_CONSUMER on every poll, while the NIC takes a queue-register write only every 22 cycles; the bench now polls every 4 µs, not rerun |
| scoreboard under a backlog | event-for-event match and the 93-cycle latency are not shown for any full-length run | the scoreboard holds a descriptor until the RTL's first send of it, for at most 100 cycles, and with a backlog the model then chooses other RPCs; a monitor point at the transmit scheduler's take is needed |
| `stalls` | RX_ERR for peer 0 RPC 3149833, 68 frames dropped by the NIC (`runs/desc_order`) | the host's write credit of 48 words holds the payload mover below the rate of four ports, so the receive FIFOs overflow, and an RPC whose resends all meet a full FIFO for 240 µs is ended by its receiver timer. Whether one RPC is hit depends on timing. The model also expires a timer at the start of its tick and the RTL's engine a few cycles later, which can make the scoreboard differ on a send (`tb/top/README.md`) |
| register bus after a queue-register write | 22 cycles to the next request (`doc/interface.rst`, Register bus) | the queue engine's job holds the bus |
| port miss | `rst_rx_link_loss` (`tb/port`) | the bench's expected payload position after a drain is in doubt |
| DATA events behind ACK records | review S19, derived from the RTL and not run | one event FIFO a port, read one record at a time |
| completion backpressure | no committed test fills the completion pool (review S23) | the bounds of 28 and 33 records after a hold are counted from the RTL |
| done-table early evictions | 0.011% of inserts at the sustained peak (`runs/model_fill`) | two 512 x 4 tables at 5.95 M completions a second |
| ack share at 64-byte frames | 47% of the wire with 16 peers a port, 22% with one (`runs/model_goodput`) | few entries a control frame when many peers interleave |
| scenario hazards at the pins | `same_bucket_inserts` and `same_slot_back_to_back` land their frames a frame time apart (review S26) | one wire a port; the hazards are covered by the unit benches and the Murphi pipeline model |
| thin margins out of context | schedulers 128.5 and 129.4, timer 127.7 MHz against 125; `hl_rx_clk` 202.1 against 200 (`runs/units_recheck`) | one seed each for most units in the latest run |
| crossing check limits | `runs/flow_checks` | gray pointers are recognised by name, held handshake data is not proven stable, RAM write-to-read time and the CLKDIVF ALIGNWD and RST inputs are not timed |
| smaller open points | | RESET.HOST_LINK cannot recover a link whose sequence state is wrong, only a device reset can; an outbound slot left unwritten for 32 core resets would read live again (5-bit reset count); a frame cut by a transmit reset still counts as sent; the Murphi transport model probes with base − 1 whenever nothing beyond the base was sent, unlike the specification's rule |
| duplicated code | | the netlist smoke driver repeats the top-level bench's bring-up, and the bench's scenario parser repeats the model's; one shared piece should serve each |

`make test` runs every unit bench with its listed misses, the top-level short
cases with theirs, and the whole-design synthesis and pack check. A bench
passes only while exactly its listed tests fail.
