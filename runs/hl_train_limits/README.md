# Host-link training limits

The receiver's training had two waits on the lanes without a limit, both in
the marker timing of step 4 (`hl_rx_train`). `S_DQUIET` waited for a gap of
seven cycles without a marker on any lane, and `S_DMEAS` waited for the first
marker of a measurement. A scan that set its taps while the host was not yet
sending TRAIN flits could pass word alignment on the 0xC nibbles and then miss
every 0x5 nibble of the marker, so the receiver stayed in `S_DMEAS` until a
device reset. Every other step ends on a count (taps, dwells, ALIGNWD pulses,
the 64-cycle frame search and the 2,048-flit lock count), and `S_LOCKING`
counts flit ends that `hl_rx` makes from the word index whatever the lanes
carry.

## Fix

A 6-bit count runs while the receiver waits for the quiet gap and then for
the first marker. After 64 cycles the measurement fails. It counts in `tries`
like an incomplete or disagreeing measurement, so the eighth failure restarts
the scan. The end of the count is compared a cycle ahead, as the dwell and
budget ends are. The specification's Training and lock section now states the
end of every step and the lock bound of 525 µs after the first TRAIN flit.

## Tests

`train_after_zero_lanes` and `train_after_idle_flits` were added to the
host-link loopback bench (`make hostlink-loop-test`). They were run once
against the RTL before the fix and once after it.

```
[train_after_zero_lanes  200.09 us] lane filler ends, host flits from here
[train_after_zero_lanes  622.50 us] NIC locked 422.4 us after the first TRAIN flit
[train_after_idle_flits  505.40 us] NIC locked 305.3 us after the first TRAIN flit
23 passed, 0 failed
```

| Test | Before the fix | After the fix |
|---|---|---|
| `train_after_zero_lanes` | locked 422.4 µs after the first TRAIN flit | locked 422.4 µs after the first TRAIN flit |
| `train_after_idle_flits` | locked 305.3 µs after the first TRAIN flit | locked 305.3 µs after the first TRAIN flit |
| whole loopback bench | 21 of 21 | 23 of 23 |

Both tests passed before the fix as well, so neither shows the defect in this
bench. With a temporary trace of the training states the scan that was
running when the TRAIN flits began ended at ALIGNWD (lanes at 0) or at its eye
(IDLE flits), and the next scan locked. The marker timing was entered only
with taps that saw every marker. The same held for filler lengths of 100 to
290 µs in steps of 3 µs, for host jitter of 0, 50, 100 and 150 ps, for no
lane skew and for 3 ns on every lane, and for host seeds 1 to 6. The longest
lock in those runs was 626 µs after the first TRAIN flit (3 ns skew, IDLE
flits for 218 µs), past the bound. With host seed 2 and IDLE flits a scan that
saw only TRAIN flits failed its deskew eight times and a third scan locked at
553.9 µs. These variants were run from a temporary copy of the bench and are
not part of it.

To see the limit act, a temporary copy of the bench sent TRAIN flits whose
marker word was replaced by the 0xCC fill for 900 µs and then proper TRAIN
flits, with a trace of the training states. Before the fix the receiver
entered `S_DMEAS` at 145.8 µs and stayed there until the first marker at
900.6 µs. After the fix it failed eight measurements about 0.43 µs apart,
restarted the scan at 149.2 µs and did so again every 145 µs, and it framed
at 1,106.8 µs.

## Timing

`make hostlink-ooc` (nextpnr-ecp5 0.11.1, seed 2, `hl_rx_clk` at 200 MHz):

```
seed 2 hl_rx: Info: Max frequency for clock 'hl_rx_clk': 214.82 MHz (PASS at 200.00 MHz)
seed 2 hl_tx: Info: Max frequency for clock 'hl_tx_clk': 209.69 MHz (PASS at 200.00 MHz)
```

| Half | Build | TRELLIS_COMB | Link clock | `core_clk` |
|---|---|---|---|---|
| receive | before | 2,926 | 202.14 MHz | 193.61 MHz |
| receive | after | 3,147 | 214.82 MHz | 200.24 MHz |
| transmit | before | 2,240 | 219.30 MHz | 236.52 MHz |
| transmit | after | 2,287 | 209.69 MHz | 229.25 MHz |

Synthesized alone, `hl_rx_train` grows by 37 LUT4, 3 CCU2C and 7 flip-flops.
The flat receive half grows by 223 LUT4 (2,312 to 2,535), and the
transmit half, whose RTL did not change, also moved. The cause of that spread
was not examined.

## Not checked

No committed test shows the fix, because no bench input of the defect
report reached the marker timing with a tap that misses every marker. The
limit was seen to act only in the temporary run above. Only
seed 2 was placed and routed, and seeds 1 and 3 of `make hostlink-ooc-seeds`
were not run. The top-level bench, where the defect was reported, was not
run.
