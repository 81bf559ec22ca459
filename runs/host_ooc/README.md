# Host queues out of context

The eight host queues are served by one time-shared engine. Two tops were
synthesized with Yosys `synth_ecp5` and placed and routed alone with
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer
static`, with `core_clk` set to 125 MHz from a pre-pack script: the register
block with the peer table (`hv_regs`) and the eight queues (`hv_host`). You
repeat the run with `make host-ooc` (seed 1) and `make host-ooc HOST_SEED=2`.
The target fails unless both tops report PASS.

## Results

| Top | Run | TRELLIS_COMB | FF | EBR | RAM slices | Fmax seed 1 (MHz) | Fmax seed 2 (MHz) |
|---|---|---|---|---|---|---|---|
| `hv_host` | eight engines | 23,700 | 17,977 | 40 | 280 | 106.5 | not run |
| `hv_host` | one engine | 7,889 | 3,301 | 16 | 333 | 132.1 | 148.5 |
| `hv_host` | completion backpressure | 7,727 | 3,205 | 16 | 333 | 139.6 | 143.6 |
| `hv_regs` | before its queue-write pause | 2,592 | 1,575 | 2 | 0 | 143.3 | not run |
| `hv_regs` | with the pause | 2,753 | 1,580 | 2 | 0 | 142.2 | 142.7 |
| `hv_regs` | counters in LUT RAM with one adder | 1,730 | 1,118 | 2 | not read | 145.2 | not run |

The budget of the eight queues is 8,000 LUTs and 16 EBR, which `hv_host`
meets with 273 LUTs to spare. The register block does not meet the 1,500-LUT
estimate that it shares with the reset controller and the payload mover. The
tool figures are in `fmax.txt`, `utilisation.txt` and `synth_cells.txt`, and
`placement.png` shows the routed `hv_host` of seed 1.

## Completion backpressure

The pool of 64 waiting completions could overflow. It always took an inbound
record and dropped one that met a full pool without counting it, and it
refused outbound records below 24 free slots, after which they were lost in
the outbound engine once the core's 16-entry merge queue was full. Both
happen when the host link takes no completion writes for a few microseconds
while completions keep arriving.

The pool now takes a record, inbound first, whenever it has a free slot, and
says so combinationally on `cm_rx_full` and `cm_tx_full`. Records that it
refuses wait in the core's completion queues, now 64 entries a direction
(`hv_core_completions`). At 8 waiting records a queue raises a hold that stops
the events which can produce more records of its direction: DATA events and
receiver timer expiries for inbound, ACK events and retransmit timer expiries
for outbound. At most 28 inbound and 33 outbound records can follow a hold
(Havelock NIC specification, Host queues, Completion backpressure), so a queue
never fills. The holding register for an outbound record that met an inbound
one is gone, which saved 96 flip-flops and 162 LUT4.

In `hv_core` the change only wires the two holds into the existing ready
signals (`ack_room`, `pl_hold` and the `exp_valid` and `exp_ready` pairs of
both timer wheels) and takes `mon_cm_valid` from the record actually taken.

The worst path of seed 1 is now in the receive-buffer take:

```
Info:   clk-to-q  0.40  0.40 Source take_queue_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  7.16 Source rxb_fill[7]_TRELLIS_FF_Q_4.DI
Info: 2.34 ns logic, 4.82 ns routing
```

## The stalls case

The top-level case `stalls` (host credits of 48, 4 and 4 words, 6 µs memory
round trip) ends with RX_ERR for peer 2 RPC 3149869, and the change above does
not alter its result. The RPC got packets 0 and 1 at 342 and 354 µs, and its
receiver timer then expired at 414, 474, 534 and 594 µs. Packet 2 and the
sender's probes of it never reached the event arbiter before 690 µs. Port 2
refused 20 frames with the parser's full-FIFO code in that window, as printed
by temporary instrumentation of the port, for example:

```
P2DROP t=410704000 code=5 plfull=0
P2DROP t=452761000 code=5 plfull=0
P2DROP t=477369000 code=5 plfull=0
```

The 48-word write credit holds the payload mover to about 25 million words a
second (13,143 words between 302 and 802 µs, with the host link refusing
writes in 71% of the cycles), which is less than half of what four ports
deliver. The receive FIFOs therefore overflow, and an RPC whose probes all
meet a full FIFO for 240 µs times out. The queue engines wrote 225 words in
the whole case and never held the write path idle (141 cycles in which the
mover waited behind a queue transaction). The same case built with the
eight-engine host queues ends with the same first failure and 19 such drops
on port 2. The cause is therefore outside the host queues and the completion
path, and `stalls` stays a listed miss.

| Case | Before | After |
|---|---|---|
| `smoke` | pass | pass |
| `link_loss_inband` | pass | pass |
| `stalls` | RX_ERR for peer 2 RPC 3149869 | the same failures, record for record |

## Structure

| Module | Contents |
|---|---|
| `hv_host_queue` | context of the eight queues in distributed RAM, one job at a time (register write, descriptor fetch, consumer update, batch start), register reads |
| `hv_host_table` | buffer table of 4,096 x 72 bits (16 EBR), a free stack per queue linked through free entries, one spare entry per queue |
| `hv_host_cpl` | pool of 64 waiting completions in arrival order, a ready list per queue, inline payloads, the completion write-out |
| `hv_host_arb` | read-completion buffer and the memory-write output stage |
| `hv_host` | record intake, descriptor intake, shared submission FIFO (32), receive-buffer FIFOs (16 a queue), take and buffer-address paths |

The submission and receive-buffer rings share one context layout at
{ring, queue}, so a single datapath computes positions, room and addresses
for both. A job loads its queue's context, computes in up to three
registered steps and writes the context back. The register read port of the
context RAM is free whenever no job loads, which is at least every other
cycle. `CQ_PRODUCER` advances when a batch starts, a few dozen cycles before
its entries reach the host link.

## Closing the one-engine netlist

The eight engines each held a full copy of the ring arithmetic, a 5-EBR
completion RAM and their own register file, so the LUTs grew eightfold for
work that runs at a few million descriptors a second. One engine now serves
every queue, and only state that must be written by several units at once
(read slots, prefetch counts, wake flags, list heads) stays in flip-flops.

The first netlist used 7,816 LUTs. The static placer did not finish it, and
the default placer reached 100.5 MHz. Each fix below moved a decision one
register earlier where a cycle of delay is harmless. The figures are after
routing, with the static placer and seed 1 unless stated.

| Step | Worst path that remained | Fmax (MHz) |
|---|---|---|
| first netlist (default placer) | write-out queue through the waiting flags into the job pick | 100.5 |
| waiting flags and count registered | supply pick of the table into the spare entries | 105.2 |
| supply pick registered, readiness judged at load | list head select into the next-pointer read | 111.0 |
| walk pointer and take address registered | read-completion buffer through the intake into the engine | 103.1 |
| read data reported to the engine a cycle late | last descriptor word into the table write and the free handshake | 115.6 |
| descriptor written a cycle later | promote loop of the completion pool (seed 2) | 117.3 |
| promotion at most every third cycle | three-operand ring-room subtraction | 122.2 |
| reservation summed at load | consumer-count select at load | 120.6 |
| count selected at the pick, takes reported a cycle late | fetch size into the read request word | 118.6 |
| fetch decided on a non-zero test, request built at write back | supply wants of the table (seed 3 124.5) | 130.7 |
| supply wants registered and checked again at the pick | pool list count | 132.1 |

Seed 3 of that netlist reached 137.2 MHz. The static placer did not finish
two of the netlists above, the first one (seeds 1 and 2) and seed 1 of the
sixth. It held the block RAM overlap at 50% for several minutes and was
stopped. The next netlist placed normally each time, and a standalone
4,096 x 72 table placed without trouble, so the cause was not found. `make
host-ooc` has no time limit of its own, so a recurrence would show as a run
that does not end.

The register block holds `rb_req_ready` low for 20 cycles after a queue
register write, because the engine applies a write as a job and a read or
write that followed at once could overtake it. The pause is specified in
`doc/interface.rst` (Register bus). Its size moved from 2,592 to 2,753 LUTs.
Its 19 counters of 32 bits with their adders and read multiplexer are the
largest part, and they were not reworked.

## Not checked

No committed testbench fills the pool. The top-level cases complete at most
48 RPCs, and in `stalls` no more than one record ever waited in a core queue,
also with the pool cut to 16 or 8 slots. The backpressure was therefore run
only in private variants that are not committed, with the pool refusing every
record for 175 µs in every 350 µs:

| Variant | Case | Hold cycles (in, out) | Most records queued | Result |
|---|---|---|---|---|
| pool of 8, hold at 8 | `short_frames` and `stalls` together | 2,037, 5,250 | 8 | `short_frames`: every message completed once, acknowledgments up to 8,178 cycles late. `stalls`: the listed failures, no message completed twice |
| pool of 64, hold at 2 | `stalls` | 28,459, 8,976 | 3 | 48 records offered, 48 taken, one RPC completed twice (below) |
| pool of 8, holds removed | `short_frames` | none | 64 | the simulation check stopped on a lost record |

The double completion came from the transport, not from the queues. RPC
3149849 ended with RX_ERR at 593 µs, its record waited 108 µs for the pool,
and a retransmission that reached the engine at 1,090 µs, after the done
entry had expired, opened it again. The specification now warns about holds
that outlast the margin between LINGER and the retry span.

The bounds of 28 and 33 records are counted from the RTL of the glue, the
lookup and the engines, not proved. An earlier private Icarus bench drove
`hv_host` against a host-memory model with three queues and 1,200 RPCs a queue
on three seeds. It did not cover a core reset with reads in flight, a full or
shrunk completion ring, read completions out of order or `cfg_enable` low, and
it was not rerun after this change. The register block was not simulated
after its change apart from the request spacing that `doc/interface.rst`
gives. Hold timing was not examined. The pass test of `make host-ooc` was not
made to fail again in this run.
