# Host link out of context

Each half of the host link was placed and routed alone with
`make hostlink-ooc-seeds` (`nextpnr-ecp5 --85k --package CABGA381 --speed 8
--out-of-context --ignore-rel-clk --placer static`, seeds 1 to 3, six runs
side by side). The link clocks were checked at 200 MHz and `core_clk` at
125 MHz, a third above their working rates of 150 MHz and 93.75 MHz. Both
halves meet `core_clk` on every seed and run every seed above 150 MHz, but
neither reaches 200 MHz, so the target is not met.

## Cause

In the first build the transmit half reached 114 MHz. Its worst path ran from
the head of the memory-write FIFO through the credit compare, the class pick
and two chained subtractions into the credit counters. Other long paths went
from the acknowledgment range check into `acked`, and from the sequence
arithmetic into the replay decision and the slot table. The receive half
reached 153 MHz. Its worst paths ran from the training FSM decode into every
lane register, and from the flit verdict into the lock FSM. The receive half
was also over its LUT budget (3,061 TRELLIS_COMB), mostly because of the
per-lane deskew multiplexer and a CRC fold that ABC mapped at 815 LUT4.

## Fix

The CRC step was rewritten as flat XORs over constant masks (443 LUT4 per
instance). The deskew multiplexer became three binary delay stages, and the
lane sweep registers lost their reset so that their clears fit in the
flip-flops. On the transmit side the next transaction, the replay base, the
build and close permissions, the in-flight count and the acknowledgment check
are each decided a cycle ahead from registers. The replay window gave up two
slots to make that safe. The FIFO full flag is registered, which costs two
entries, so the receive credits are 510 (RC) and 255 each (RW, RRQ). Gray
decodes run over two registered steps. The replay RAM carries `no_rw_check`
because Yosys otherwise placed a bypass select behind the EBR output, which
already takes 4.26 ns.

```
seed 2 hl_tx: Max frequency for clock 'hl_tx_clk': 185.63 MHz (FAIL at 200.00 MHz)
seed 3 hl_rx: Max frequency for clock 'hl_rx_clk': 184.47 MHz (FAIL at 200.00 MHz)
hl_rx: TRELLIS_COMB: 2889/83640, DP16KD: 4/208
hl_tx: TRELLIS_COMB: 2224/83640, DP16KD: 4/208
```

## Before and after

| Half | Build | TRELLIS_COMB | DP16KD | Link clock, seeds 1 / 2 / 3 | `core_clk`, seed 1 |
|---|---|---|---|---|---|
| receive | first | 3,061 | 4 | 152.65 / not run / not run | 175.90 MHz |
| receive | final | 2,889 | 4 | 175.65 / 176.30 / 184.47 MHz | 186.29 MHz |
| transmit | first | 2,463 | 4 | 113.86 / not run / not run | 147.69 MHz |
| transmit | final | 2,224 | 4 | 180.90 / 185.63 / 179.12 MHz | 209.82 MHz |

`fmax.txt` and `utilisation.txt` hold the figures of the final build.

## Still failing and not checked

The link clocks miss 200 MHz by 8 to 12% on every seed. The remaining paths
have four to six LUT levels with about 4 ns of routing. These are the
receive parser into the FIFO write pointers, the training FSM, and the
transmit close decision, whose fan-out reaches the slot table, the credit
counters and `next_seq`. Yosys maps the EBRs without their output register,
so every EBR read starts with 4.26 ns of clock to out. The next steps are an
EBR instance with `REGMODE_B = "OUTREG"` for the replay buffer, a one-hot
training FSM, and a close decision moved to word 10.

Hold timing and the routed delays of the clock crossings were not examined.
Function was checked only by a loopback simulation outside the repository:
two link instances back to back through a lane model with bit skew, ALIGNWD
slip, a DELAYF eye and injected bit errors. It covered training and lock,
register writes and reads with the address echo, read completions, replay
after CRC errors, a dropped completion with a stale epoch and a retrain under
traffic. It did not cover a core reset, the clock-loss monitor, FIFO overflow
or a peer that breaks the credit rules. `placement.png` shows the receive
half, seed 1, and was drawn with `scripts/placement_png.py`.
