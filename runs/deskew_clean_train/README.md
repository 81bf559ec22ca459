# Deskew on clean TRAIN flits

In the host-link loopback bench, a scan whose taps and word alignment had been
set on clean TRAIN flits failed step 4 of the training (marker timing) eight
times and restarted. The two inputs from `runs/hl_train_limits` are now the
bench tests `train_clean_after_idle_seed2` and `train_skewed_after_long_idle`.

## Cause

With host seed 2 and 200 µs of IDLE flits, the first TRAIN flit came at 200.09
µs. The scan that was then running failed at its eye check, and the next scan
started at 255.60 µs, so it saw only TRAIN flits. Its sweep put lane 9 on a
passing run from tap 99 to 119 and centred it at tap 109 (2.73 ns). From
497.02 to 498.61 µs the marker timing failed eight measurements, all on the
same check. Lanes 0, 1, 2, 4, 6 and 8 showed the marker at stamp 0, lanes 3, 5
and 7 at stamp 1, and lane 9 never showed it within 7 words. Around the
marker, lane 9 read the nibbles 0xC, 0x0, 0x3, 0xC where the host sent 0xC,
0x8, 0x5, 0xC. The third scan locked 553.9 µs after the first TRAIN flit. With
3 ns of skew and 218 µs of IDLE flits the same thing happened twice. Lane 1 in
the second scan and lane 7 in the third were each centred at tap 104 (2.60 ns)
on a run from tap 88 to 119, and each missed every marker. The fourth scan
locked 626.3 µs after the first TRAIN flit.

The lanes lost the marker in the DELAYF simulation model, not in
`hl_rx_train`. The model delayed its input with `always @(A) z_q <= #(taps *
TAP_NS) A`. Verilator 5.046 does not delay each edge on its own. It loses some
edges, and a delayed assignment takes the value that the input has when the
delay ends. Once the delay is longer than one bit (66 taps, 1.67 ns at 600
Mb/s), a pulse of one bit vanishes or merges with the next, and the marker
nibble 0x5 is made of such pulses. Icarus delays every edge, and `make
prims-test` runs the models under Icarus only, so the model tests passed. The
tap sweep compares each nibble with the one a flit earlier. Every TRAIN flit
was damaged the same way, so the sweep could not see the damage, and step 4
was right to fail the lane.

With a delay of 2.5 ns and an input of seven edges 1.67 to 5 ns apart, the old
model under Verilator gave three output edges. Icarus gave all seven, each 2.5
ns late. In the sweep below, every lane that missed its marker in a scan on
clean TRAIN flits sat at tap 103 to 110.

## Fix

`tb/prims/DELAYF.v` now queues every input edge with its due time (the tap
count at the edge times 25 ps), and a second process applies the edges in
order. Verilator and Icarus give the same output on the pulse test. No RTL
changed, and the training procedure is the same, so the Training and lock
section of the specification is unchanged.

`tb/prims/DELAYG.v` had the same form of delay. Its delays (33 taps on
`hl_txc`, at most 59 on the RGMII pins) are shorter than any pulse it carries,
so it lost no edge in the present benches, but it is now a DELAYF that is
never loaded or moved, so both models delay every edge the same way. The
loopback bench and `make prims-test` were run again with it.

## Results

```
hostlink-loop: train_clean_after_idle_seed2 FAIL NIC locked 553.9 us after the first TRAIN flit, beyond the bound of 525 us (3 s)
hostlink-loop: train_skewed_after_long_idle FAIL NIC locked 626.3 us after the first TRAIN flit, beyond the bound of 525 us (4 s)
24 passed, 2 failed
```

```
[train_clean_after_idle_seed2  504.50 us] NIC locked 304.4 us after the first TRAIN flit
[train_skewed_after_long_idle  249.30 us] NIC locked 31.3 us after the first TRAIN flit
hostlink-loop: failures match the listed misses
26 passed, 0 failed
```

| Run | Old DELAYF model | New DELAYF model |
|---|---|---|
| `train_clean_after_idle_seed2` | locked 553.9 µs after the first TRAIN flit, FAIL | 304.4 µs, PASS |
| `train_skewed_after_long_idle` | 626.3 µs, FAIL | 31.3 µs, PASS |
| `train_after_zero_lanes`, `train_after_idle_flits` (loopback) | 422.4 µs, 305.3 µs | 170.9 µs, 305.3 µs |
| `make hostlink-loop-test` | 24 of 26 | 26 of 26 |
| top-level `train_after_zero_lanes`, `train_after_idle_flits` | 245.8 µs, 184.6 µs | 100.4 µs, 41.0 µs |
| top-level `reset_host_link` | PASS | PASS |
| `make tb-top-short` | not run | 35 of 36, only the listed `stalls` fails |
| sweep, runs locked later than 525 µs after the first TRAIN flit | 62, and 3 not locked within 1,050 µs | 2 |
| sweep, runs in which a scan on clean TRAIN flits failed step 4 and restarted | 103 (167 scans) | 0 |
| sweep, longest lock after the first TRAIN flit | 1,018.1 µs | 641.1 µs |

The old column of the loopback and top-level rows comes from the cached builds
of the unchanged tree, whose content stamps match it. The bench with the two
new tests was built once against the old model for the first block above.

The sweep ran the late-training test from a temporary copy of the bench with a
trace of the training states in a copy of `hl_rx_train`, and neither copy is
kept. It covered IDLE flits for 100 to 289 µs in steps of 3 µs with host seeds
1 and 2, lanes at 0 for 100 to 289 µs in steps of 9 µs with host seeds 1 to 6,
and IDLE flits for 200 and 218 µs with host seeds 1 to 6 and jitter of 0, 50,
100, 150 and 200 ps. Each of these ran with the bench's lane skew, with no
skew and with 3 ns on every lane, 960 runs in all (`sweep_before.csv`,
`sweep_after.csv`). Each row gives the lock time, the failed measurements in
all scans and in scans that began on clean TRAIN flits, the clean scans that
restarted, whether the scan in progress or a clean scan locked, and the lanes
and taps that missed their markers in clean scans. With the old model, 61 of
the 65 late runs had restarted a scan on clean TRAIN flits. With the new model
every scan that began on clean TRAIN flits locked. In 524 runs the scan in
progress locked, and in the other 436 the first clean scan did. No measurement
timed out and no two complete measurements disagreed. The two late locks
(lanes at 0 for 199 and 217 µs, host seed 3, the bench's skew) came from a
scan in progress that had set its first taps on the zeros, passed step 4 and
ran out its 2,048 flits in step 5 (364.72 to 583.52 µs in the first run). The
next scan locked 641.1 and 609.5 µs after the first TRAIN flit, within the 743
µs that Training and lock allows for that case.

`make hostlink-ooc-seeds` (nextpnr-ecp5 0.11.1) gives the same link-clock
figures as `runs/hostlink_merged`, as it should with unchanged RTL
(`fmax.txt`).

| Seed | `hl_rx_clk` | `core_clk` in `hl_rx` | `hl_tx_clk` | `core_clk` in `hl_tx` |
|---|---|---|---|---|
| 1 | 205.00 MHz | 218.72 MHz | 217.53 MHz | 235.52 MHz |
| 2 | 202.68 MHz | 196.73 MHz | 207.81 MHz | 225.94 MHz |
| 3 | 204.42 MHz | 200.32 MHz | 217.86 MHz | 238.89 MHz |

`make prims-test` passes 35 of 35, and `make fourstate` passes with 40,000
samples and no unknown output.

## Not checked

The model tests in `tests/prims` still run under Icarus only, so they would
not catch this kind of fault again. `tb/prims/DELAYG.v` keeps the old form of
delay. Its delays (33 taps on `hl_txc`, at most 59 on the RGMII pins) are
shorter than any pulse it carries, so it is not affected at present, but it
was not changed. The thirteen faults planted in the loopback bench and the
full-length top-level cases were not run again with the new model, and neither
was the netlist smoke test.
