# Host link out of context

Each half of the host link is placed and routed alone with
`make hostlink-ooc-seeds` (`nextpnr-ecp5 --85k --package CABGA381 --speed 8
--out-of-context --ignore-rel-clk --placer static`, seeds 1 to 3, six runs
side by side). The link clocks are checked at 200 MHz and `core_clk` at
125 MHz, a third above their working rates of 150 MHz and 93.75 MHz. The
committed seed is now 2. Seeds 2 and 3 meet every clock in both halves, and
seed 1 misses `hl_rx_clk` by 3.6%.

## Cause

Before this run the link clocks reached 175.7 to 185.6 MHz. Every EBR was
mapped by Yosys without its output register, so each read began with 4.26 ns
of clock to out, and a register placed right behind an EBR still saw 5.2 to
5.4 ns. The other long paths had four to seven LUT levels. In the transmit
half they ran from the FIFO heads through the credit compare and the class
pick into the transaction registers, from the transaction mux through
`rd_ready` into the FIFO read enables, from the word counter through the
close decision into the credit counters, and from the owed counts through
the credit class rotation into `can_close`. In the receive half they ran
through the wide counter compares of the training FSM into its registers.

```
seed 2 hl_tx: Max frequency for clock 'hl_tx_clk': 185.63 MHz (FAIL at 200.00 MHz)
Info:   clk-to-q  4.26  4.26 Source rc_fifo.mem.0.0.DOB12
Info:    routing  1.11  5.37 Net rc_fifo.ram_q[30] (60,46) -> (60,51)
```

## Fix

The FIFOs of 512 words and the replay buffer now use `hl_ram`, which places
DP16KD cells by hand with `REGMODE_A` and `REGMODE_B` set to `OUTREG`
(0.72 ns clock to out). The read enable and the output enable of a FIFO map
onto the cell's two read registers, so the FIFO logic kept its cycle
behaviour. The emptiness test of each FIFO is registered, and a transaction
pops its FIFO through a one-hot class, so `rd_ready` reaches the read enable
through two LUTs. The credit fit of each class is judged a cycle ahead and
masked for a class that was just popped. The owed credit counts gain a stage
with a non-zero flag and the 63-word cap, the credit of a closed flit is
booked a cycle later, and `close_age` waits four cycles instead of two. The
close decision, the resend start and its `behind` flag come from registers.
In the training FSM the end of a dwell and the end of the quick-relock budget
are compared a cycle ahead.

```
seed 2 hl_rx: Info: Max frequency for clock 'hl_rx_clk': 207.64 MHz (PASS at 200.00 MHz)
seed 2 hl_tx: Info: Max frequency for clock 'hl_tx_clk': 219.30 MHz (PASS at 200.00 MHz)
seed 3 hl_rx: Info: Max frequency for clock 'hl_rx_clk': 202.63 MHz (PASS at 200.00 MHz)
hostlink-ooc-seeds: 2 of 3 seeds meet every clock
```

The same RTL also carries the functional changes of this round (quick
relock, data in the retraining direction, a replay timer of 1,024 flit times,
credits of 256, 256 and 512 words, and the counter events), so the LUT counts
below include them.

## Before and after

| Half | Build | TRELLIS_COMB | DP16KD | Link clock, seeds 1 / 2 / 3 | `core_clk`, seeds 1 / 2 / 3 |
|---|---|---|---|---|---|
| receive | before | 2,889 | 4 | 175.65 / 176.30 / 184.47 MHz | 186.29 / 188.39 / 190.84 MHz |
| receive | after | 2,991 | 4 | 192.75 / 207.64 / 202.63 MHz | 196.77 / 199.36 / 195.08 MHz |
| transmit | before | 2,224 | 4 | 180.90 / 185.63 / 179.12 MHz | 209.82 / 221.93 / 217.16 MHz |
| transmit | after | 2,240 | 4 | 217.39 / 219.30 / 214.00 MHz | 226.45 / 236.52 / 226.71 MHz |

`fmax.txt` and `utilisation.txt` hold the figures of the final build
(utilisation from seed 2). `placement.png` shows the receive half, seed 2,
drawn with `scripts/placement_png.py`.

## Still failing and not checked

Seed 1 of the receive half reaches 192.75 MHz. Its worst path runs from the
training FSM's registers through five LUTs into the clock enable of a lane
register. The receive half has little margin on the other seeds too (202.63
MHz on seed 3), and one intermediate build that moved the budget counter out
of the FSM passed seed 1 instead and failed seeds 2 and 3. Two runs of seed 3
on the same netlist gave 203.58 and 202.63 MHz. The next step is to replace
the FSM's wide `timer` compares with registered flags guarded by a
state-unchanged bit.

The DP16KD instances are used only by Yosys (`SYNTHESIS` defined), and every
simulation runs the behavioural model in `hl_ram.v`, because no simulation
model of the cell is available. The wiring was checked once against the cell
that Yosys infers for a 512 × 36 memory: every address, data-in and data-out
bit matches, and the only differences are the write gating (`CEA` instead of
byte enables), the output registers and `OCEA`. Whether the DOA half of the
read port in 36-bit mode takes `REGMODE_A` or `REGMODE_B` is not documented
in the tools, so both are set. This was not checked on a board.

Hold timing and the routed delays of the clock crossings were not examined.
The loopback bench (`make hostlink-loop-test`) was run on the final RTL with
15 tests passing and 4 failing, which is described with the host link's known
misses.
