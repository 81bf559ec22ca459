# Scheduler testbench

The bench drives `hv_sched` through its ports from a C++ harness built with
Verilator 5. One runner holds both instances, grant mode (`SERVE_REMOVES` = 1)
and transmit mode (`SERVE_REMOVES` = 0). It uses the test runner of the lookup
bench (`tb/lookup/runner.hpp`), so every test runs in its own process and the
tests run side by side.

The reference in `reference.cpp` is written from the Havelock NIC
specification (Scheduling). It uses neither the RTL nor the project's C++
model. It keeps per port a sorted set of at most 8 entries on (key, slot) and
16 FIFO lists by class, applies the six update steps in order, and runs the
refills, lowest port and lowest class first, after every operation.

## What is checked

Updates enter the reference in the cycle that `upd_ready` takes them, and the
bench holds an update until then. Every `srv_valid` is checked against the
next serve of the reference: the port must be the next one after the port
served last (port 0 first after reset) that has room and a non-empty set, and
the slot must be the head of its set. A grant-mode serve then removes the
entry in the reference too.

The specification fixes the order of operations but not their timing, so the
bench checks serves only where their order is fixed. Room is given while no
update is pending, or while updates go only to ports without room. Whenever
`busy` is low the bench also compares `set_nonempty` and `cnt_stale`. The
contents of a set show through serves: a grant-mode drain serves a port until
it is empty, and a transmit-mode drain serves the head and then makes it
ineligible.

In a phase of room in transmit mode, every cycle must serve a port when one
has a non-empty set. In grant mode the number of serves in a phase depends on
timing, and only their order is checked.

## Tests

Tests named `grant.` run in grant mode and `transmit.` in transmit mode. The
directed tests also compare the drained order with an order written out by
hand.

| Test | Modes | Checks |
|---|---|---|
| `sorted_set` | both | 8 keys with three ties drain in (key, slot) order, and 8 equal keys in slot order |
| `promotion` | both | refills take the head of the lowest class, a class list is a FIFO, so key 64 waits behind keys 120 to 112 of its class, and a full set moves its last entry to the tail of its class |
| `ineligible_leaves` | both | 8 RPCs made ineligible leave the set, and the long RPC behind them is served next. A blocked RPC comes back with its next eligible update |
| `stale_in_list` | both | a listed slot made ineligible stays linked and is dropped and counted at its refill, and a listed slot keeps its class when its key changes |
| `round_robin` | both | serves rotate from the port after the one served last over the ports with room and a non-empty set, for 11 room patterns |
| `serve_removes` | grant | a served entry is not served again until its next update |
| `serve_stays` | transmit | the head is served on 20 cycles in a row |
| `port_move` | both | an update for another port takes the slot out of its old set (which refills) or its old list (which keeps its order), a key of 0 leaves it linked, and a slot moves back and forth |
| `backpressure` | both | six bursts of 80 updates with no room hold updates on `upd_ready`, and none is lost |
| `reset_mid_traffic` | both | reset in mid-cycle with an update held and serves running, three times. `upd_ready` and `srv_valid` stay low, and an update in the first ready cycle is the only entry afterwards |
| `random_1`, `random_2` | both | 12,000 random operations with ties, all classes, ineligible updates and port moves over 16 to 2,048 slots, then a drain of every port |
| `serve_under_updates` | both | ports 0 and 1 are served while 400 updates stream into ports 2 and 3, every cycle in transmit mode and at least once in 16 cycles in grant mode |
| `latency` | grant | four updates on consecutive cycles, one per port, are each served within 16 cycles, the grant scheduler share of the response latency budget |

## Running

```
make sched-test
make sched-coverage
make sched-test-fault
```

`sched-test` builds the runner in `build/sched_test/run/` and runs every test.
Each test writes its log to `build/sched_test/run/logs/`, and the runner prints
it when the test ends, followed by PASS or FAIL. The runner ends with the line
"N passed, N failed", and the target passes only when exactly the tests in
`known_misses.txt` fail. You can run part of the set with
`build/sched_test/run/sched_tests --only grant`.

`sched-coverage` builds the runner with `--coverage-line` in
`build/sched_test/coverage/`, runs every test and prints the line coverage of
`rtl/sched/hv_sched.v`.

`sched-test-fault` copies `hv_sched.v` to `build/sched_test/fault/`, plants a
fault (a refill takes the highest non-empty class), builds the bench against
the copy and passes only when the bench fails.

## Results

The last run gave 24 passed and 1 failed, and the failure is the listed miss.
The build takes about 30 s and the tests about 5 s.

| Figure | Value |
|---|---|
| update to serve, four ports at once | 9, 14, 19 and 22 cycles |
| `upd_ready` after reset | 2,048 cycles |
| line coverage of `hv_sched.v` | 438 of 438 lines (100%) |

The planted fault failed 11 tests. An unchanged round-robin pointer in
transmit mode and a missing unlink from another port's list were also tried
once by hand, and each failed 8 or more tests.

## Known misses

| Test | Reason |
|---|---|
| `grant.latency` | Updates issue every second cycle and take turns with serves, so the fourth of four updates on consecutive cycles is served 22 cycles after it. Response latency (Latency budget) gives the grant scheduler 16 core cycles at worst. |

## Not checked

Serves in grant mode while updates reach a port with room are not compared,
because their order against the updates is free. The clearing time of 2,048
cycles after reset is reported but not checked, because the specification
gives none for the scheduler.
