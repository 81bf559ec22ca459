# Host-link loopback bench

This bench runs the real host link (`rtl/hostlink/hostlink.v`) with the clock and reset controller (`rtl/top/hv_clocks.v`) and the I/O ring (`rtl/top/hv_io_ring.v`) against the host model of the top-level testbench. The pins are those of `havelock_top` (`clk25_pin`, `rst_n_pin`, `hl_txc`, `hl_txd`, `hl_rxc`, `hl_rxd`). On the core side a C++ fixture (`core_fixture.hpp`) stands in for the rest of the chip: a register block that stalls at random and answers reads after one to four cycles, a source of memory writes and memory reads, and a sink for read completions. The fixture changes its inputs on the falling edge of `core_clk`. It also drives a core reset of its own, because RESET.CORE lives in the register block of the top.

You run it with `make hostlink-loop-test`. Each test runs in its own process, as many side by side as the machine has cores (`HL_LOOP_JOBS`), and the whole set takes about 40 s on 12 cores. Every test brings the link up from a device reset.

## Host model settings

The host model follows the specification except where a setting says otherwise. The as-built settings let the tests reach the link's other rules although its training flit and its credit-only flits differ from the specification. Each of those differences has its own test that runs without the setting.

| Setting | Specification | As built (`as_built_config`) |
|---|---|---|
| training flit | marker word of 0xB nibbles, TRAIN-L or TRAIN-U in word 1, no CRC | TRAIN header with RETRAIN_REQ as the U/L flag, 0x5 marker in word 1, 0xC nibbles, CRC |
| credit-only flit | DATA flit with no payload words | IDLE flit with a sequence number, taken as a DATA flit |
| lane skew | | 0 to 6,980 ps (up to 4.2 bit times) per lane, ±200 ps jitter |

## Tests

| Test | What it checks |
|---|---|
| `train_lock_skew` | both receivers lock with lane skew, and every class gets credit |
| `train_spec_format` | the NIC locks on the specification's training flit |
| `credit_grant_spec` | after lock the NIC returns 32, 32 and 512 words of RW, RRQ and RC credit |
| `credit_only_flits` | credit returns come only in DATA flits |
| `register_access` | 400 register writes and reads, in order and exactly once on the register bus, each read answered once with its tag, address and data |
| `memory_write` | 300 memory writes of 1 to 32 words with byte lanes, in order and exactly once in host memory |
| `memory_read` | 300 memory reads with a 2 µs round trip and 64 tags, every word checked |
| `mixed_traffic` | all three at once |
| `credit_backpressure` | host buffers of 40, 2 and 2 words, so the NIC waits for credit, with no overrun |
| `crc_to_nic`, `crc_to_host` | ten single CRC errors each way, 12 µs apart, replayed without a loss of lock |
| `replay_timer` | a lost flit whose NAK is also lost, recovered by the NIC's replay timer |
| `replay_timer_interval` | that replay comes after 1,024 flit times |
| `retrain_crc_burst`, `retrain_clock_stop`, `retrain_host_side` | a retrain without reset in mid-traffic, after six bad flits, a 3 µs stop of the forwarded clock, and a loss of lock in the host |
| `retrain_quick_relock` | a retrain with unchanged lanes relocks within 20 µs |
| `retrain_keeps_other_direction` | the NIC keeps sending data while only its own receiver retrains |
| `core_reset` | a core reset in mid-traffic, with register writes that arrive during it executed afterwards in order, stale read completions dropped, and the memory writes accepted before it losing at most a tail |

Every traffic test also checks that each credit the NIC held before the traffic is free again after it, that the host model saw no protocol error, and that `hl_fault` stays low. The tests that fail against the present RTL are listed with their reasons in `known_misses.txt`.

Three single-line faults in a copy of `rtl/hostlink` were each caught: a receiver that accepts any sequence number (`crc_to_nic` stops), a register response without its address (`register_access`), and a read-request class without its credit check (`credit_backpressure`).
