# RPC lookup testbench

The bench drives `hv_lookup` through its ports from a C++ harness built with
Verilator 5. One runner holds three models: the inbound instance
(`DONE_TABLE` = 1), the outbound instance (`DONE_TABLE` = 0) and
`hv_lookup_hash` on its own. Every test runs in its own process, so a crash or
a hang fails that test alone, and the tests run side by side.

Every result is checked against a reference in `reference.cpp`, written from
the Havelock NIC specification (Per-slot state and lookup tables, Hash
functions, Completion and the done table, Done table, Lookup stash). It uses
neither the RTL nor the project's C++ model. The reference takes each request
in the cycle that it is accepted, with the tick count of that cycle, so the
forwarding of the four operations in flight has to give the same answers as
one request after the other.

## What is checked

For every accepted request the bench expects exactly one result, in order,
6 cycles after the accept cycle (the lookup share of the response latency
budget). It compares the kind, the reason of a drop, the slot of NEW, HIT and
FREED, the count and outcome of DONE_HIT, and the echoed peer, RPC id and tag.
Whenever the bench lets the unit go quiet it also compares `cnt_drop_full`,
`cnt_drop_noslot`, `cnt_delete_miss`, `cnt_early_evict`, `stash_used`,
`stash_peak` and `free_slots`. A request is held until `req_ready` takes it.

`hv_lookup.v` has no comment that states its port rules, so the bench reads
them as follows.

| Port | Reading |
|---|---|
| `req_op` | 0 find, 1 insert, 2 delete, 3 as find |
| `req_record` | a delete that frees a live key writes (key, `req_count`, `req_abort`, tick count) to the done table |
| `res_kind` | 0 HIT, 1 NEW, 2 DONE_HIT, 3 DROP, 4 FREED |
| `res_reason` | 0 MISS, 1 NO_SLOT, 2 FULL, for a DROP |
| `tick` | one pulse a tick, counted at the clock edge |
| `linger` | LINGER in ticks, sampled every cycle |

A few rules come from the specification only indirectly, and the reference
fixes them like this:

- New slots come from a counter (0 to 2,047) first, then from a FIFO of freed
  slots in the order of their deletes. A freed slot can be handed out to a
  request accepted 4 or more cycles after its delete ("from the fourth
  operation after the delete").
- An insert that finds neither a slot nor a place may report NO_SLOT or FULL.
  Both are accepted, and the counters are checked to match the reason given.
- The tables must be clear and `req_ready` high within 512 cycles after reset.

## Tests

Tests named `in.` run on the inbound instance and `out.` on the outbound one.
Where a test runs on both, the table lists it once.

| Test | Instances | Checks |
|---|---|---|
| `hash.known_answers` | hash | the bench CRC against the CRC-32/MPEG-2 catalogue value 0x0376E6E7, then the RTL hash for five printed keys, 40 one-bit keys and 100,000 random keys |
| `shared_buckets` | in, out | 25 keys on one pair of live buckets fill 8 ways and 16 stash entries, and the last drops FULL. Keys on those buckets that were never inserted, or of another peer, miss |
| `bucket_choice` | in, out | 400 random requests on four live buckets, in a sequence whose results and stash counts differ under a tie to table 1 and under first fit |
| `back_to_back` | in, out | 40,000 random requests, one a cycle, with ticks and releases that record |
| `same_bucket_consecutive` | in, out | 12 new keys of one bucket pair on consecutive cycles take different ways, a freed way is taken right behind its delete, then keys sharing one table only |
| `same_key_twice` | in, out | one key inserted twice or three times in a row gets one slot, also with another key of its buckets between |
| `delete_then_lookup` | in, out | a find or insert 1 to 4 cycles behind a delete misses, or finds the new done entry when the delete recorded one |
| `slot_exhaustion` | in, out | 2,048 inserts take slots 0 to 2,047, the next is NO_SLOT, and a freed slot returns to the fourth request after its delete |
| `fill_churn_random`, `fill_churn_counted` | in, out | 2,048 live keys kept live through 200,000 replacements, with random ids and with ids counted up per peer, and no drop |
| `done_outcomes` | in | releases with OK and ABORT outcomes and a count of 0 read back as DONE_HIT, and an insert of a done key takes no slot |
| `done_linger` | in | a done entry answers 299 ticks after its release and misses at 300, then LINGER 1 to 9 with a tick every cycle and lookups 1 to 6 cycles behind |
| `done_choice` | in | 600 requests on four done buckets, in a sequence that tells the policy from a tie to table 1, first fit and always replacing in table 0 |
| `done_eviction_oldest`, `done_eviction_equal_stamps` | in | 12 releases on one done bucket pair replace the oldest entry 4 times, table 0 first on equal stamps, and expired entries make room without an early eviction |
| `done_consecutive` | in | 10 releases into one done bucket pair on consecutive cycles, then lookups on consecutive cycles |
| `done_random_short_linger`, `done_random_long_linger`, `done_random_sparse` | in | 60,000 random requests on crowded done and live buckets, LINGER 6, 300 and 12, the last with half the cycles idle so that the sweep meets the requests |
| `aging_sweep` | in | at a tick a cycle and a request every cycle, `req_ready` drops for single cycles at most 9 cycles apart, and an entry 32,768 ticks old misses |
| `linger_lowered` | in | 400 entries of ages up to 14,399 ticks under LINGER 8,191, looked up after LINGER is lowered to 8,000, 5,000, 1,000, 100 and 1 |
| `no_done_table` | out | a recorded release leaves nothing behind, and `req_ready` never drops after the clearing |
| `reset_mid_traffic` | in, out | reset in mid-cycle with requests in flight, twice, once during the clearing. No result survives, and in the first ready cycle a new key takes slot 0 while 1,600 old keys and 600 done entries miss |
| `clear_time` | in, out | `req_ready` high within 512 cycles after reset, with no tick and with a tick every 94, 8, 3 and 1 cycles |

## Running

```
make lookup-test
make lookup-coverage
make lookup-test-fault
```

`lookup-test` builds the runner in `build/lookup_test/run/` and runs every
test. Each test writes its log to `build/lookup_test/run/logs/`, and the runner
prints it when the test ends, followed by PASS or FAIL. The runner ends with
the line "N passed, N failed", and the target passes only when exactly the
tests in `known_misses.txt` fail. You can run part of the set with
`build/lookup_test/run/lookup_tests --only in.done_linger` (or `--only in`).

`lookup-coverage` builds the same runner with `--coverage-line` in
`build/lookup_test/coverage/`, runs every test and prints the line coverage of
each file of `rtl/lookup`. The annotated sources are left in
`build/lookup_test/coverage/annotated/`.

`lookup-test-fault` copies `rtl/lookup` to `build/lookup_test/fault/`, plants a
fault (an insert on a tie goes to table 1), builds the bench against the copy
and passes only when the bench fails.

## Results

The last run gave 34 passed and 1 failed, and the failure is the listed miss.
The build takes about 45 s and the tests about 10 s.

| Figure | Value |
|---|---|
| drops at 2,048 live keys, 200,000 replacements, random ids | 0 |
| stash peak, random ids | 8 |
| drops at 2,048 live keys, 200,000 replacements, counted ids | 0 |
| stash peak, counted ids | 9 |
| `req_ready` after reset | 512 cycles, 513 with 8 or more ticks during the clearing |

| File | Lines covered |
|---|---|
| `hv_lookup.v` | 467 of 467 (100%) |
| `hv_lookup_hash.v` | 10 of 32 (31%) |

The lines of `hv_lookup_hash.v` that are never counted belong to the constant
functions that build the XOR masks. They run during elaboration only, and the
hash itself is compared on 100,040 keys.

The planted fault failed 16 tests. Five other faults were tried once by hand
(an inverted eviction choice, a youth test one tick long, freed slots lost on
a recorded delete, and two in the scheduler), and each made several tests
fail.

## Known misses

| Test | Reason |
|---|---|
| `in.clear_time` | With 8 or more ticks during the clearing, a forced sweep takes the first cycle after it, so `req_ready` rises after 513 cycles. Clocks and resets (Resets table, `core_rst`) allows 512. |

## Not checked

The bench does not raise LINGER, because whether an expired entry comes back
then depends on whether the sweep has visited it. Counters and stash figures
are compared at quiet points, not in every cycle, and the bench makes no
four-state run. `TAG_W` is tested at 16 only.
