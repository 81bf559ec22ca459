# Host queues out of context

Three tops were synthesized with Yosys `synth_ecp5` and placed and routed
alone with `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context
--placer static --seed 1`, with `core_clk` set to 125 MHz from a pre-pack
script: one queue engine (`hv_host_queue`), the register block with the peer
table (`hv_regs`), and the eight engines with their arbiter and the shared
completion, submission and take logic (`hv_host`). You can repeat the run with
`make host-ooc`. It fails unless every top reports PASS, so it fails today.

The engine and the register block meet 125 MHz. The eight engines together
reach 106.5 MHz, which is above the 93.75 MHz working rate but short of
the target by 15%.

## Results

| Top | TRELLIS_COMB | FF | EBR | RAM slices | Fmax (MHz) |
|---|---|---|---|---|---|
| `hv_host_queue` | 2,567 | 2,247 | 5 | 32 | 126.7 (pass) |
| `hv_regs` | 2,592 | 1,575 | 2 | 0 | 143.3 (pass) |
| `hv_host` | 23,700 | 17,977 | 40 | 280 | 106.5 (fail) |

Counting a CCU2C as two LUTs and a DPR16X4 as six, one engine is 2,365
LUT-equivalents against its budget of 1,000, and the eight engines with the
arbiter are 22,038 against 8,000. The register block alone is 2,498, against
1,500 for the register block, reset controller and mover together. Every
engine holds 5 EBR instead of 2 (see below). The tool figures are in
`fmax.txt`, `utilisation.txt` and `synth_cells.txt`.

## Cause and fix

The first engine run gave 91.8 MHz. The worst path decoded the completion
ring size, subtracted the ring fill and took three minimums in one cycle to
size the next completion write. The sizes of the next descriptor reads and
completion write are now formed in two registered steps, and the fetch and
write-out decisions wait until both steps have seen the last change. That gave
114.3 MHz. The next path started at the completion RAM, whose output has no
register (4.26 ns clock to output), and compared the message length for the
inline test. The inline flag is now formed when the record arrives and is
stored in the RAM with it.

```
clk-to-q 4.26 4.26 completion_ram.mem.0.1.DOB3
setup    0.00 8.75 cand_inline_TRELLIS_FF_Q.M
```

The eight engines together first gave 82.5 MHz. The read grant ran from the
arbiter's pick through the 64-bit word multiplexer, the credit addition and
compare, and into the issue logic of an engine across the die (12.1 ns). The
arbiter now registers the candidate read before the credit test, and each
engine applies a grant one cycle later. Completion entries, read data and the
buffer address are registered at each engine. That gave 86.9 MHz. The next
path ran from an engine's submission count through the round-robin pick and
the pop back into that engine's counters (11.5 ns). The pick is now
registered, an engine pops one cycle after it is told, and a load is followed
by two idle cycles, which still serves one descriptor every three cycles.
The take request, the mover's sequence and the queue register writes are
registered at each engine, and the write-out applies the end of a batch one
cycle later. That gave 96.4 MHz, with the write grant then on the worst path:

```
clk-to-q 0.40  0.40 queue[4].engine.mw_req_TRELLIS_FF_Q.Q
setup    0.00 10.38 queue[4].engine.mw_data_TRELLIS_FF_Q_48.CE
```

The write arbiter now registers its pick as well, which gave 106.5 MHz.
About 300 endpoints still fail, by at most 0.95 ns. The worst path is the
doorbell range check, which subtracts the consumer index from the written
value and compares the result with the ring size before it enables the
producer register:

```
clk-to-q 0.40 0.40 queue[6].engine.reg_wdata_TRELLIS_FF_Q.Q
routing  2.93 3.32 queue[0].engine.reg_wdata[0]
setup    0.00 9.39 queue[7].engine.rb_prod_TRELLIS_FF_Q_7.CE
```

Yosys merged the eight engines' identical copies of the register-write
inputs into one, so a single copy drives all eight engines across the die.
The next step is to keep those copies apart (a `keep` attribute) and to split
the range check over two cycles. Neither was done or timed in this run.

| Top | Step | Fmax (MHz) |
|---|---|---|
| `hv_host_queue` | first run | 91.8 |
| `hv_host_queue` | write size in two steps | 114.3 |
| `hv_host_queue` | inline flag stored | 130.2 |
| `hv_host_queue` | inputs registered at the engine | 126.7 |
| `hv_regs` | first run | 143.3 |
| `hv_host` | first run | 82.5 |
| `hv_host` | read grant and engine inputs registered | 86.9 |
| `hv_host` | submission pick and pops registered | 96.4 |
| `hv_host` | write pick registered | 106.5 |

## Storage of waiting completions

A completion record cannot wait at its source, because the inbound and
outbound engines drop a record that meets a full input. Every RPC of a queue
can complete while its completion waits for the mover's sequence or for the
host link, so each engine keeps a completion RAM of 512 records in arrival
order (92 bits, 3 EBR) beside the buffer table (72 bits, 2 EBR). The positions
behind the write-out pointer hold the handles that written completions freed,
so the same RAM is the free list. The buffer table has one read port, which
the mover owns whenever it asks, because a true dual-port EBR is only 18 bits
wide and two read ports would have doubled it.

## Not checked

Only seed 1 was run, and hold timing was not examined. No testbench in the
repository covers these units yet. A sanity simulation outside the
repository (Icarus) drove the eight engines against a host-memory model: five
submissions with two reads in flight, four receive buffers, buffer-address
and take reads, TX and RX completions with a sequence wait, an inline payload,
an outbound and an inbound completion for one queue in the same cycle,
doorbells beyond the ring size, base writes while enabled, and sixteen
submissions through an 8-entry ring with a phase flip. A second one drove the
register block: reset values, clamps, STATUS, a counter clear in the same
cycle as an event, the staged peer-table write seen by a data-path client,
a port counter clear, the reserved counter, a queue register read and the tag
epoch across a core reset. Neither covered a core reset with reads in flight,
a full completion ring, the 512-entry limit or the read-space limit of the
arbiter. `placement.png` was drawn with `scripts/placement_png.py` from the
routed `hv_host`.
