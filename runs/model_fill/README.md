# Lookup and done-table fill

The fill run (`model/fill.cpp`) drives the model's `Lookup` and `DoneTable` classes with the device's CRC-32 hashes and bucket fields. For the RPC lookup it fills two 512-bucket 4-way tables and the 8-entry stash to 2,048 live keys. Every operation then retires a random live key, as a completed RPC would, and inserts a new key from a random peer (0 to 255). The new RPC id is either random or the next id of that peer, the second being what a host that counts its ids produces. A key whose insert is dropped is not retried. For the done table it inserts 5.95 completions a tick, the peak rate of four ports of one-packet 64-byte messages, each lingering 300 ticks, and counts the entries that are evicted before their linger ends.

You repeat the run with `make cmodel-fill`, which runs `build/cmodel/hv_fill --seed 1 --operations 10000000`. The figures are in `fill.txt` beside this file. The make target fails while any row of the device's configuration shows a drop, a lost key or an early eviction.

## Results

| lookup insert policy | RPC ids | operations | stash high-water | stash size | insert drops |
|---|---|---|---|---|---|
| table 0 first (device) | random | 10,000,000 | 8 | 8 | 57,428 |
| table 0 first (device) | next id of the peer | 10,000,000 | 8 | 8 | 45,623 |
| less-loaded bucket | random | 10,000,000 | 8 | 8 | 37 |
| less-loaded bucket | next id of the peer | 10,000,000 | 8 | 8 | 64 |

No live key was ever lost in any row.

| done table | RPC ids | inserts | early evictions | share |
|---|---|---|---|---|
| 512 × 4 (device) | random | 10,000,000 | 4,590,063 | 45.9% |
| 512 × 4 (device) | next id of the peer | 10,000,000 | 4,564,145 | 45.6% |
| 1024 × 4 | random | 10,000,000 | 991,969 | 9.9% |
| 512 × 8 | random | 10,000,000 | 258,186 | 2.6% |
| 1024 × 8 | random | 10,000,000 | 4,492 | 0.04% |

## Misses

The device's lookup misses its target. The stash reaches its size of 8 and about 0.5% of inserts are dropped at 2,048 live keys with churn. With table 0 always tried first, a key goes to table 1 only when its table-0 bucket is full, and it stays there after the other keys of that bucket have ended. Under churn the keys do not spread over both tables as they would at 50% load, so the two buckets of a new key are both full far more often. Placing a key in table 0 unless its table-1 bucket holds fewer keys cuts the drops by three orders of magnitude, but still leaves 37 and 64 drops in 10 million, so the stash would also need to drain back into the tables (or grow) for zero drops.

The device's done table also misses. At 5.95 M completions a second about 1,785 entries are live in 2,048 ways, and with 4-way buckets 46% of entries are evicted before their linger ends. An evicted entry lets a late duplicate open a new slot, which delivers the message twice. The goodput run shows this happening (seed 2, `runs/model_goodput/README.md`). Only the 1024 × 8 table (8,192 entries) brings early evictions near zero. Note that the done-table rows for other sizes take the bucket from CRC bits above bit 9, which is only a sizing estimate for a hash that is not yet specified.

## What was not checked

The run uses the model's tables, not the RTL. Only one seed was run. A new key that is already live is drawn again, so the lookup never sees a duplicate insert.
