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
| `hv_host` | before | 23,700 | 17,977 | 40 | 280 | 106.5 | not run |
| `hv_host` | after | 7,889 | 3,301 | 16 | 333 | 132.1 | 148.5 |
| `hv_regs` | before | 2,592 | 1,575 | 2 | 0 | 143.3 | not run |
| `hv_regs` | after | 2,753 | 1,580 | 2 | 0 | 142.2 | 142.7 |

The budget of the eight queues is 8,000 LUTs and 16 EBR, which `hv_host` now
meets. The register block does not meet the 1,500-LUT estimate that it
shares with the reset controller and the payload mover (see below). The tool
figures are in `fmax.txt`, `utilisation.txt` and `synth_cells.txt`, and
`placement.png` shows the routed `hv_host` of seed 1.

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

## Cause and fix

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

The worst path of the recorded run (seed 1):

```
Info:   clk-to-q  0.40  0.40 Source completions.p2_valid_TRELLIS_FF_Q.Q
Info:      setup  0.00  7.57 Source completions.linked[5]_TRELLIS_FF_Q_6.DI
Info: 2.09 ns logic, 5.48 ns routing
```

Seed 3 of the recorded netlist reaches 137.2 MHz. The LUT count moved between
7,632 and 7,889 over these steps, so the margin to the budget is about 110
LUTs.

The register block needs one change: after a queue register write it holds
`rb_req_ready` low for 20 cycles, because the engine applies a write as a job
and a read or write that followed at once could overtake it. Its size moved
from 2,592 to 2,753 LUTs. With the current tools the unchanged file also
synthesizes to about 40 LUT4 more than the first record, and the rest is
packing. Its 19 counters of 32 bits with their adders and read multiplexer
are the largest part, and they were not reworked in this run.

The static placer did not finish two of the netlists above, the first one
(seeds 1 and 2) and seed 1 of the sixth. It held the block RAM overlap at 50%
for several minutes and was stopped. The next netlist placed normally each
time, and a standalone 4,096 x 72 table placed without trouble, so the cause
was not found. `make host-ooc` has no time limit of its own, so a recurrence
would show as a run that does not end.

## Storage of waiting completions

A completion waits in the queues for two reasons only: the mover has not yet
reported the sequence of the message's last placement, or the host link has
not taken the write yet. It never waits for room in the completion ring,
because a descriptor is fetched only while the ring has room for the
completions of every RPC that the queue holds (`CQ_SIZE` entries minus the
unconsumed completions minus the table entries in use). Receive buffers may
only use the room beyond half the completion ring, so that prefetched buffers
cannot lock out submissions on a small ring. The one exception is a ring
that was made smaller while RPCs of its queue were in flight. Their records
then wait for room, and because pool slots are given back in arrival order,
they can hold up the completions of the other queues as well.

The pool holds 64 records. At the specification's peak of 11.9 million
completions a second (5.95 million message pairs, Havelock NIC
specification, Host-link load) that is 5.4 µs of arrivals. A record that is
ready waits for at most one mover write of 33 words on the host link (0.4 µs)
before its batch starts, and an inbound record waits for the placements still
queued ahead of it in the mover. While fewer than 24 slots are free,
`cm_tx_full` holds outbound records in the core. The 24 slots left cover the
inbound records that the DATA events already past the mover's hold point can
still complete (22 in the core's pipeline).

The pool can still fill when the NIC-to-host direction stalls for longer than
about 3 µs while records arrive, for example during a retrain with the full
scan (about 230 µs) while many inbound RPCs end by inactivity timeout. An
outbound record then waits in the core's merge queue and, once that is full,
is lost in the outbound engine, which counts it. An inbound record that meets
a full pool is dropped without a count. Keeping every record safe would need
a slot for each of the 4,096 RPCs in flight, about 390 kbit or 21 EBR beyond
the buffer tables.

## Not checked

A private Icarus bench (not committed) drove `hv_host` against a host-memory
model with three queues: submissions, receive buffers, buffer-address reads
checked four cycles later, TX and RX completions with sequence waits, inline
payloads from the mover, completions checked field by field in host memory,
register read-back, clamps, a size write while enabled and a doorbell beyond
the ring size. Three seeds of 1,200 RPCs a queue recycled every table entry
through the free stacks and passed. The bench did not cover a core reset with
reads in flight, a full completion ring, a shrunk completion ring, a full
pool, read completions out of order or `cfg_enable` low. The register block
was not simulated after its change. No committed testbench covers these
units yet, and hold timing was not examined. The pass test of `make
host-ooc` was not changed and was not made to fail again in this run.
