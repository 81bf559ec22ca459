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
| `make test` | the CI set: lint of every unit, reference-model tests and scenarios, primitive-model tests, unit synthesis with cell checks, planted-fault checks |
| `make model` | the Murphi models (outside CI, needs `rumur`) |
| `make cmodel-goodput cmodel-fill` | the reference model's 1% loss runs and the lookup fill run |
| `make <unit>-ooc` | one unit placed and routed out of context (`port`, `inbound`, `outbound`, `hostlink`, `lookup`, `timer`, `sched`) |
| `make ioring-pnr` | the I/O ring test top on four seeds |

CI runs `.ci/run`, which installs its packages and calls `make test`.

## Status

The figures below come from the run records named in each row, made on the
commit that added them. This file was last brought up to date at the commit
that changed it last (`git log -1 README.md`).

### Met

- The specification, interface guide, pin plan and review table exist, and the
  review table names the test or run that covers each finding, with its status.
- The pinout is frozen: 104 of 205 pins on the bank plan, checked against the
  Trellis database and a generated frozen list (`scripts/pinplan.py`). The I/O
  ring test top places and routes with every edge clock legal and every timed
  clock met on four seeds (`runs/ioring`).
- `make model` checks the transport messages, the inbound pipeline and the host
  link in about five minutes, and each of seven planted protocol faults gives
  its counterexample (`runs/model`).
- The C++ reference model passes 44 unit tests and 11 directed scenarios. Its
  1% loss, reordering and duplicate runs complete every RPC exactly once on
  two seeds, with goodput in `runs/model_goodput`. The lookup fill run holds
  2,048 live keys with churn and drops no insert with the 16-entry stash
  (`runs/model_fill`).
- Unit benches written from the specification by an engineer who did not write
  the unit: port (49 of 50), inbound engine (11 of 14), outbound engine (18 of
  21), lookup (34 of 35), scheduler (24 of 25) and the host-link loopback bench
  (21 of 21). Each failing test is a listed miss below.
- Out of context at the targets of the clock table, on the committed seed and
  at least one other: port (core 134-136, rx 181-184, gtx 187-192 MHz,
  `runs/port_ooc`), inbound engine (129-134 MHz, `runs/inbound_ooc`), lookup
  (129-147 MHz, `runs/core_units_ooc`), timer wheel (134 MHz), scheduler
  (131-132 MHz on seed 1), host link (both link clocks over 200 MHz on seeds 2
  and 3, `runs/hostlink_ooc`), movers (147-150 MHz, `runs/mover_ooc`).
- CI plants faults drawn by script into copies of the design (constraints and
  RTL) and fails unless each is caught (`tests/mutants.tsv`).

### Open

The whole design is assembled in `rtl/top/havelock_top.v` and `rtl/core/`. It
synthesizes and packs for the device (`runs/top_first`), but it has not been
routed whole, and the top-level bench passes only 4 of its 25 short cases. The
list below is the known-issues list.

| Issue | Figure | Cause or reason |
|---|---|---|
| whole-design timing | placement estimate: core_clk 39.9 MHz against 93.75, hl_rx_clk 87.7 against 150, gtx_clk 106.7 against 125 (`runs/top_first`) | no floorplan yet and a nearly full device; routing was stopped unfinished |
| device fill | 80,103 of 83,640 LUTs (95.8%) and 207 of 208 EBR after packing (`runs/top_first`) | 35% over the LUT budget: ports, schedulers, outbound engine, timer wheels and the core glue are each over their budgets; per-port control queues take 8 EBR each where one shared RAM was planned |
| outbound engine timing | 108.8 MHz out of context against 125 (two attempts, `runs/outbound_ooc`) | merge loop and accept logic span the 36 RAMs |
| host queue engines timing | 106.5 MHz against 125 for the first eight-engine version (`runs/host_ooc`); the committed shared-store version has no recorded run | shared register-write fan-out in the first version |
| host link receive half | 192.75 MHz on seed 1 against 200, passes seeds 2 and 3 (`runs/hostlink_ooc`) | thin margin on the receive training paths; the unit rule's committed seed is 2 |
| scheduler, grant mode | 122.3 MHz on seed 3 (`runs/core_units_ooc`) | list-flag next-state path |
| top-level bench | 4 of 25 short cases pass (`tb/top/known_misses.txt`) | early timeout resends that end RPCs with TX_ERR, register reads unanswered after core and host-link resets, acknowledgments lost while a port's control queue clears, and a scenario front end that cannot yet map scenario peers |
| inbound engine misses | `grant_raise_update`, `grant_then_data`, `window_edge_consecutive` (`tb/inbound`) | a GRANT event sends no scheduler update; DATA events within four cycles after a raise are checked against the old grant |
| outbound engine misses | `ack_clears_resend_update`, `reset_frees_slots`, `core_reset_short` (`tb/outbound`) | a missing scheduler update; slot state and in-flight outputs survive a core reset |
| lookup miss | `in.clear_time` (`tb/lookup`) | tables clear in 513 cycles under fast ticks, against 512 |
| scheduler miss | `grant.latency` (`tb/sched`) | four updates at once are served after up to 22 cycles, against 16 |
| port miss | `rst_rx_link_loss` (`tb/port`) | the bench's expected payload position after a drain is in doubt |
| done-table early evictions | 0.011% of inserts at the sustained peak (`runs/model_fill`) | two 512 x 4 tables at 5.95 M completions a second |
| ack share at 64-byte frames | 47% of the wire with 16 peers a port, 22% with one (`runs/model_goodput`) | few entries a control frame when many peers interleave |
| not yet done | | full-length Verilator runs, 90% top-level line coverage, netlist smoke test, four-state top-level run, crossing report with routed delays, whole-design place and route on four seeds, hold analysis (nextpnr 0.11 reports none) |

`make test` runs every unit bench with its listed misses, the top-level short
cases with theirs, and the whole-design synthesis and pack check. A bench
passes only while exactly its listed tests fail.
