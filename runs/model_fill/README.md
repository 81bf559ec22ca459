# Lookup and done-table fill

The fill run (`model/fill.cpp`) drives the model's `Lookup` and `DoneTable` classes with the device's CRC-32 hashes, bucket fields and insert policies. For the RPC lookup it fills two 512-bucket 4-way tables and a stash to 2,048 live keys, inserting each key into the bucket that holds fewer keys (table 0 on a tie). Every operation then retires a random live key, as a completed RPC would, and inserts a new key from a random peer (0 to 255). The new RPC id is either random or the next id of that peer, the second being what a host that counts its ids produces. A key whose insert is dropped is not retried. The lookup is run with a stash of 8 and of 16 entries. For the done table it inserts 5.95 completions a tick, the peak rate of four ports of one-packet 64-byte messages, into two 512-bucket 4-way tables (buckets c[17:9] and c[31:23]), each entry lingering 300 ticks, and counts the entries that are replaced before their linger ends.

You repeat the run with `make cmodel-fill`, which runs `build/cmodel/hv_fill --seed 1 --operations 10000000`. The figures are in `fill.txt` beside this file. The make target fails while a lookup row with the device's stash size shows a drop or a lost key, or a done-table row shows an early eviction.

## Cause and fix

The previous record found two faults. With table 0 always tried first, 0.5% of lookup inserts were dropped under churn, and the single 512 × 4 done table replaced 46% of its entries early, which let a late duplicate deliver a message twice in the goodput run. Both tables now insert into the less-loaded of two buckets, and the done table has a second table of 512 × 4 on CRC bits 31:23.

With the less-loaded insert an 8-entry stash still filled up and dropped a few dozen inserts in 10 million. A 16-entry stash dropped none, so the device's stash has 16 entries.

```
stash size  keys                                 operations  stash high-water  insert drops  lost keys
         8  random peer, random id                 10000000                 8            37          0
        16  random peer, next id of that peer      10000000                14             0          0
random peer, random id                 10000000             1075  0.0107%                        1785
done table, random peer, random id: FAIL
```

## Results

| lookup | RPC ids | before: table 0 first, stash 8 | after: less-loaded, stash 8 | after: less-loaded, stash 16 | stash high-water (16) |
|---|---|---|---|---|---|
| insert drops in 10,000,000 | random | 57,428 | 37 | 0 | 11 |
| insert drops in 10,000,000 | next id of the peer | 45,623 | 64 | 0 | 14 |

No live key was lost in any row. Seeds 2 and 3, run once by hand and not kept, gave 54 and 66, and 54 and 20 drops with 8 entries, and none with 16 (high-water 11 to 12).

| done table | RPC ids | before: one table 512 × 4 | after: two tables 512 × 4 | share after |
|---|---|---|---|---|
| early evictions in 10,000,000 inserts | random | 4,590,063 | 1,075 | 0.011% |
| early evictions in 10,000,000 inserts | next id of the peer | 4,564,145 | 956 | 0.010% |

At this rate about 1,785 entries are live in 4,096 ways.

## Misses

The done table still misses its target of no early eviction at the sustained peak. About one insert in 10,000 finds all eight ways of its two buckets live, and the oldest of them is then replaced before its linger ends. A late duplicate of that RPC can then open a new slot and deliver the message twice, so the exactly-once rule holds at a sustained peak with this probability. The goodput run, whose completion rate is lower, saw no early eviction. The make target stays failing on these two rows until the done table or its policy changes again.

## Rerun after the scheduler and wheel change

The run was repeated after the transmit scheduler of the model was reduced to one instance with a resend queue and the timer wheel's expiry order was changed. The fill run uses only `Lookup` and `DoneTable`, which did not change, and `fill.txt` came out the same in every figure, with the same two failing done-table rows (`2 passed, 2 failed`).

## What was not checked

The run uses the model's tables, not the RTL. The figures in the files are from seed 1 only. A new key that is already live is drawn again, so the lookup never sees a duplicate insert. The done-table run inserts at a steady peak rate and does not model bursts.
