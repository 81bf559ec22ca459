# Host-link loopback bench

This bench runs the real host link (`rtl/hostlink/hostlink.v`) with the clock and reset controller (`rtl/top/hv_clocks.v`) and the I/O ring (`rtl/top/hv_io_ring.v`) against the host model of the top-level testbench. The pins are those of `havelock_top` (`clk25_pin`, `rst_n_pin`, `hl_txc`, `hl_txd`, `hl_rxc`, `hl_rxd`). On the core side a C++ fixture (`core_fixture.hpp`) stands in for the rest of the chip. It contains a register block that stalls at random and answers reads after one to four cycles, a source of memory writes and memory reads, and a sink for read completions. The fixture changes its inputs on the falling edge of `core_clk`. It also drives a core reset of its own, because RESET.CORE lives in the register block of the top. Like the core, the fixture starts its read tags again from index 0 after a core reset and holds a read while `rc_owed` shows its index as owed.

You run it with `make hostlink-loop-test`. Each test runs in its own process, as many side by side as the machine has cores (`HL_LOOP_JOBS`), and the whole set takes about 35 s on 15 cores, build included. Every test brings the link up from a device reset.

## Host model

The host model (`tb/top/host_link.cpp`) follows the Host link section of the Havelock NIC specification, and the bench uses it with no protocol setting of its own. Its transmitter sends TRAIN-U or TRAIN-L while it takes the NIC's receiver to be unlocked, and DATA or IDLE flits with RETRAIN_REQ from its own lock state otherwise. It takes the NIC's lock state from RETRAIN_REQ in every header with a good CRC, TRAIN headers included, also while its own receiver is framing. A credit return without payload goes out as an IDLE flit with the next sequence number. At most 30 flits are unacknowledged, the replay timer runs out after 1,024 flit times and is held while no ack can arrive, and a NAK is repeated on the first error after 32 flit times.

The receiver frames on link words 0 to 2 of a TRAIN flit and locks after 64 good TRAIN flits. Because its sampling is ideal, a relock of the host always goes straight to framing. Every flit from the NIC with a good CRC is checked, and any of these is a host error that fails the test:

* a TRAIN flit that differs in any bit from the pattern for its RETRAIN_REQ value,
* a DATA flit with no payload words, or an IDLE flit with payload words,
* an IDLE flit without credits that carries a sequence number,
* credits of class 3,
* a sequenced flit more than 30 ahead of the host's own ack,
* a transaction of unknown type, a memory write whose first byte lane disagrees with its address, or a class used beyond the credit that the host granted.

The bench sets only the environment. Lane skew is 0 to 6,980 ps (up to 4.2 bit times) per lane with ±200 ps of jitter on every edge, and the host's receive buffers are 512, 64 and 64 words of MW, MR and RR.

| Fault | Effect |
|---|---|
| `corrupt_outgoing(n)` | one bit flipped in each of the next n DATA or IDLE flits that the host sends |
| `corrupt_outgoing_naks(n)` | the same for the next n flits that carry a NAK |
| `corrupt_incoming(n)` | the next n good DATA or IDLE flits from the NIC are taken as CRC errors |
| `corrupt_incoming_sequenced(n)` | the same for the next n sequenced flits only |
| `lose_incoming(n)` | the next n sequenced flits vanish and every NAK for them is lost, so only the NIC's replay timer can recover them |
| `ignore_naks(n)` | the host does not replay on the next n NAKs from the NIC |
| `stop_clock(now, ps)`, `retrain_host()` | the forwarded clock stops, or the host receiver drops its lock |

## Tests

| Test | What it checks |
|---|---|
| `train_lock_skew` | both receivers lock with lane skew, and every class gets credit |
| `train_after_zero_lanes`, `train_after_idle_flits` | the lanes carry zeros, or random IDLE flits without credits, for 200 µs after reset with the forwarded clock running, then TRAIN flits, and the NIC locks within 525 µs of the first TRAIN flit (Havelock NIC specification, Training and lock) |
| `train_clean_after_idle_seed2` | the same with IDLE flits and the host model's random seed at 2 |
| `train_skewed_after_long_idle` | the same with IDLE flits for 218 µs and 3 ns of skew on every lane of the host |
| `train_spec_format` | the NIC sends TRAIN-U until its receiver locks and answers a retrain of the host alone with TRAIN-L only, with every TRAIN flit exact |
| `credit_grant_spec` | after lock the NIC returns exactly 256, 256 and 512 words of RW, RRQ and RC credit |
| `credit_only_flits` | the NIC returns credits in sequenced IDLE flits, and two of them lost to CRC errors are replayed and counted once |
| `register_access` | 400 register writes and reads, in order and exactly once on the register bus, each read answered once with its tag, address and data |
| `memory_write` | 300 memory writes of 1 to 32 words with byte lanes, in order and exactly once in host memory |
| `memory_read` | 300 memory reads with a 2 µs round trip and 64 tags, every word checked |
| `mixed_traffic` | all three at once |
| `credit_backpressure` | host buffers of 40, 2 and 2 words, so the NIC waits for credit, with no overrun |
| `crc_to_nic` | ten single bad flits to the NIC, 12 µs apart, each answered with a NAK and replayed without a loss of lock |
| `crc_to_host` | ten sequenced flits from the NIC lost to CRC errors, 12 µs apart, each replayed on the host's NAK within 64 flit times, well before the NIC's replay timer |
| `nak_repeat` | the host ignores the NIC's NAK, the NIC leaves a second error within 25 flit times unanswered and answers one 40 flit times later, and the loss is recovered without the host's replay timer |
| `nak_lost_to_nic` | the host's NAK is lost, the host repeats it after 32 flit times, and the NIC replays on it |
| `replay_timer` | three sequenced flits lost 8 µs apart together with every NAK for them, recovered by the NIC's replay timer |
| `replay_timer_interval` | that replay comes 1,000 to 1,056 flit times after the loss (1,024 and the round trip) |
| `retrain_crc_burst`, `retrain_clock_stop`, `retrain_host_side` | a retrain without reset in mid-traffic, after six bad flits, a 3 µs stop of the forwarded clock, and a loss of lock in the host |
| `retrain_quick_relock` | after six bad flits the NIC relocks between 64 and 128 flit times after its loss of lock |
| `retrain_keeps_other_direction` | while only the NIC's receiver retrains, memory writes still reach the host, the NIC sends flits with RETRAIN_REQ and no TRAIN flit, the host stays locked, and the relock takes 64 to 128 flit times |
| `core_reset` | a core reset in mid-traffic, with register writes that arrive during it executed afterwards in order, stale read completions dropped, and the memory writes accepted before it losing at most a tail |
| `core_reset_held_reads` | eight reads held by the host for 60 µs across four core resets, so the epoch comes round again: each held completion is dropped and counted once, and the eight reads issued after the resets on the same indices complete with their own data |

Every traffic test also checks that each credit the NIC held before the traffic is free again after it, that the host model saw no protocol error, and that `hl_fault` stays low. Lock times are taken from `hl_locked`, which crosses into `core_clk`, so both edges carry the same two-flop delay. A late-training test waits up to 1,050 µs after the first TRAIN flit, so that a lock beyond the bound still gives its time. A flit time is 16 `hl_tx_clk` cycles (106.7 ns).

## Results

Against the present `rtl/hostlink` all 26 tests pass, so `known_misses.txt` lists none. The measured figures are these.

| Figure | Measured | Specified |
|---|---|---|
| host lock, NIC lock after device reset | 11.7 µs, 260.4 µs | about 250 µs for the NIC |
| NIC lock after the first TRAIN flit, lanes at 0 or IDLE flits before it | 170.9 µs, 305.3 µs (`runs/deskew_clean_train`) | at most 525 µs |
| the same after IDLE flits with host seed 2, and with 3 ns of skew after 218 µs of IDLE flits | 304.4 µs, 31.3 µs (`runs/deskew_clean_train`) | at most 525 µs |
| quick relock of the NIC | 72 flit times (7.68 µs) | about 8 µs, at most 128 flit times |
| NIC replay after a lost flit and lost NAKs | 1,032 flit times | 1,024 flit times |
| NIC traffic while its receiver relocked | 8 memory writes and 71 flits with RETRAIN_REQ, no TRAIN flit | data continues, no TRAIN |
| credits after lock | 256, 256, 512 | 256, 256, 512 |

Thirteen single-line faults were planted one at a time in a private copy of `rtl/hostlink`, and the whole bench was run on each copy. Every fault was caught. The table names the tests that failed.

| Fault | Caught by |
|---|---|
| TRAIN flits while the NIC's own receiver is unlocked (`train_mode` also set by `!rx_ok`) | `retrain_keeps_other_direction` |
| RETRAIN_REQ always set in TRAIN flits | `train_spec_format` |
| RETRAIN_REQ always clear in TRAIN flits | every test, because the NIC never locks |
| RW credit of 255 | `credit_grant_spec`, `credit_only_flits` |
| credit-only flits sent as DATA flits with no payload words | every test (host protocol error), and `credit_only_flits` on its own count |
| plain IDLE flits numbered 1 | every test (host protocol error) |
| up to 40 unacknowledged flits | `replay_timer_interval` (host check of the limit), and `replay_timer`, `retrain_clock_stop`, `retrain_host_side` and `nak_lost_to_nic` that no longer drain |
| NAK re-armed after 16 flit times | `nak_repeat` |
| NAKs from the host ignored | `crc_to_host`, `nak_lost_to_nic` |
| replay timer of 14,335 cycles (896 flit times) | `replay_timer_interval` |
| replay timer that starts a replay only when an ack update coincides | `replay_timer_interval` |
| lock after 32 TRAIN flits | `retrain_quick_relock`, `retrain_keeps_other_direction` |
| full scan instead of the quick relock | `retrain_quick_relock`, `retrain_keeps_other_direction` |

## Limits

The lane filler of the four late-training tests replaces the host's bits in the bench, on the edges of the forwarded clock and without lane skew or jitter, while the host model keeps sending TRAIN flits underneath. The scan that runs when the TRAIN flits begin locks in `train_after_zero_lanes` and `train_skewed_after_long_idle`, and it fails at its eye in the other two. No late-training test waits on the marker limit of step 4. The bench cannot count the scans or the failed deskew measurements before a lock, because neither `hl_locked` nor any other output of `hl_loop_top` shows the training steps. A lock between 525 µs and 743 µs after the first TRAIN flit can therefore not be told apart from the case that the specification allows, in which the scan in progress reaches step 5 and runs out its 2,048 flits. Whether a fault in training shows depends on where the first TRAIN flit falls in the running scan, and each test holds one lead-in, so the marker timing on clean TRAIN flits was also checked over 960 lead-ins, skews, jitters and host seeds from a temporary copy of the bench (`runs/deskew_clean_train`). The 16,384-flit fallback, in which both receivers are unlocked at once, is not exercised. Neither is the path to steps 3 to 5 of the training when a quick relock fails. A loss of lock on a wrong marker word is not caused in the NIC, because the host never shifts its words. The exact comparison of TRAIN flits was not seen to fail on its own, because a TRAIN flit that differs also keeps the host from locking, which fails the test first. `replay_timer` still passed with the replay timer that fires only on a coinciding ack update, because such coincidences recover its losses within its time-out, so only `replay_timer_interval` times the replay.
