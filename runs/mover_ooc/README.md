# Mover out of context

The receive payload mover and the transmit payload fetcher were synthesized
together as `hv_mover` with `synth_ecp5` and placed and routed alone with
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer
static`, seeds 1 to 3. The target is 125 MHz on `core_clk`, a third above its
working rate of 93.75 MHz. The clock is set in a pre-pack script because an LPF
makes nextpnr treat every top-level port as a package pin. You can repeat the
run with `make mover-ooc-seeds`, which fails unless seed 1 and one other seed
meet the clock. It passes today on all three seeds.

## Cause and fix

The first version met 125 MHz on seed 1 with 0.3 ns to spare. Its worst path
ran from the size of the next send request, through the free-block and ring
room checks, into the write enable of the pending-read table. The room check is
now registered a cycle ahead. Free blocks and ring room only grow between two
reservations, so the registered answer is never optimistic, and it is
recomputed after each reservation and after each frame becomes visible.

With that path gone, seed 1 failed on the receive side. The command FIFO is
distributed RAM, and its asynchronous read fed the place, inline and drop
decode and then the buffer-table request. The head command is now staged in
flip-flops before it is decoded.

The next failures were in the header loader of the fetcher. The round-robin
pick of a port selected that port's ring head, which addressed the ring table
in distributed RAM, all in one cycle. The pick and the table read now take a
cycle each. A header load then takes one more cycle, which is hidden behind
the stream of the frame before.

Last, the ports were matched to the queue engines in `rtl/host`. Their buffer
table answers three cycles after the request, they own the read tags whose
index has bit 5 set, and they clear inline bytes past the length themselves.
The mover now waits three cycles, the fetcher uses tag indices 0 to 31, and
its own inline byte masks were removed.

```
seed 1: Max frequency for clock 'core_clk': 147.19 MHz (PASS at 125.00 MHz)
seed 2: Max frequency for clock 'core_clk': 149.66 MHz (PASS at 125.00 MHz)
seed 3: Max frequency for clock 'core_clk': 148.57 MHz (PASS at 125.00 MHz)
TRELLIS_COMB:    4219/  83640     5%
TRELLIS_RAMW:     167/  10455     1%
```

## Before and after

| Version | Seed 1 | Seed 2 | Seed 3 | Worst path |
|---|---|---|---|---|
| first | 129.85 | not run | not run | room check to pending-table write enable, 7.70 ns |
| room check registered | 123.11 | 129.18 | 134.72 | command FIFO read to buffer-table request, 8.12 ns |
| command staged | 129.32 | 117.04 | 119.50 | port pick to ring-table read, 8.54 ns |
| loader split | 145.82 | 145.60 | 147.10 | |
| queue-engine ports matched | 147.19 | 149.66 | 148.57 | |

Frequencies are in MHz. The LUT-equivalents count a CCU2C as two LUTs and a
DPR16X4 as six (`synth_modules.txt` has the split by module).

| Part | LUT-equivalents | FF | EBR |
|---|---|---|---|
| receive mover with its two FIFOs | 1,442 | 866 | 0 |
| transmit fetcher with its FIFOs and pools | 2,602 | 2,068 | 2 |
| total | 4,044 | 2,934 | 2 |

The specification gives 1,500 LUTs to the register block, the reset
controller and the mover together, as an estimate. The mover alone needs
about 2.7 times that. Before the inline masks were removed it needed 4,328. The largest parts are the distributed-RAM queues and
tables (167 DPR16X4, about 1,000 LUT-equivalents), the two byte realigners
(four ranks of 64 two-input multiplexers each) and the receive FIFO port
select. The two EBR are the completion buffer, which the specification
counts with the host link. None of these has been reduced yet.

## Not checked

Hold timing was not examined, and the mover has not been placed with the rest
of the core, where its ports reach the four receive FIFOs, the host link and
the queue engines. Function was checked only by two private simulations
outside the repository, one for each side. The receive one ran 600 random
placement, inline and drop commands on four ports with unaligned buffer
addresses and a stalling host link, and checked every host byte, each release
count and the order of sequence reports. The transmit one ran 300 send
requests with unaligned buffers, reordered completions, one slow port and one
port that accepts at once, and checked every header field and payload byte and
that beats go back to back. Each caught a fault planted in a copy of the RTL.
Neither covered resets, a full request or command queue, or running out of
blocks or tags. `placement.png` was drawn with `scripts/placement_png.py` from
the seed 1 routing.
