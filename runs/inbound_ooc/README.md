# Inbound engine, out-of-context timing

The inbound engine (`hv_inbound`) was placed and routed alone with `make inbound-ooc`. The flow runs `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static` on the Yosys netlist, with a 125 MHz clock on `core_clk`. That is a third above the 93.75 MHz at which the engine runs. The final RTL (run 13) meets it on the committed seed at 130.26 MHz, and on seeds 2 and 3 at 129.48 and 134.44 MHz. The figures are in `synth_stat.txt` and `fmax.txt`, and `placement.png` shows the seed 1 placement. Every run used the default `synth_ecp5` (ABC9 with wide LUTs). Only the RTL changed between runs, except for the `-nowidelut` comparison in runs 4 to 6.

## Runs

| Run | Change before the run | LUT4 | CCU2C | FF | DP16KD | Fmax seed 1 (MHz) | Worst path |
|---|---|---|---|---|---|---|---|
| 1 | first complete engine | 4,249 | 738 | 4,599 | 33 | 111.02 | EX: window test on a forwarded base (two carry chains), accept, arm, generation adder |
| 2 | one subtract for the window test, increments precomputed | 4,318 | 736 | 4,607 | 33 | 108.83 | EX: index compare, accept, new, sequence field |
| 3 | EX merges only the event one cycle ahead, the rest merged in PM, counters settled one stage late | 4,487 | 785 | 4,892 | 33 | 102.63 | PM: 4-way merge, then 128:1 ring-bit select |
| 4 | ring-bit lookups started in RD | 4,755 | 818 | 4,927 | 33 | 115.22 (113.25 with `-nowidelut`) | N1: accept bit fans out to 128 bits ahead of the hole encoder |
| 5 | events two and three ahead merged in PM, new bit ORed in EX | 4,668 | 818 | 4,667 | 33 | 109.33 (131.72 with `-nowidelut`) | PM: 6-way record merge ahead of a 16-bit compare |
| 6 | merge two cycles early in RD, every candidate tested in parallel | 4,612 | 842 | 4,821 | 33 | 127.26 (122.88 with `-nowidelut`) | EX: accept, new generation, next-event generation match |
| 7 | accept and ring bit of the next event precomputed in EX | 4,623 | 842 | 4,819 | 33 | 126.02 | EBR output (4.26 ns), Yosys collision bypass, 4:1 pick |
| 8 | `no_rw_check` on the slot RAM | 4,358 | 842 | 4,667 | 33 | 142.11 | EBR output, 4:1 pick |
| 9 | names and layout tidied, first run through `make` | 4,315 | 842 | 4,667 | 33 | 136.07 | N1: hole encoder |
| 10 | grant raise computed in the engine at DC, window grant from written records | 4,359 | 819 | 4,771 | 33 | 119.83 | DC: raise add and compare into the RAM write data |
| 11 | raise moved to N2, malformed-length check, rejected new RPCs | 4,445 | 835 | 5,077 | 33 | 112.65 | N2: hole pick, step subtract, gap add, compare |
| 12 | step subtracted before the pick, raise test against precomputed room | 4,536 | 839 | 5,094 | 33 | 130.75 | DC: grant history pick, subtract, eligible compare |
| 13 | decision flags reset, accept gated by the data kind | 4,519 | 839 | 5,094 | 33 | 130.26 | N2: hole position, step subtract, raise test |

Seeds 2 and 3 were also run for runs 7, 8, 12 and 13.

| Run | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| 7 | 126.02 | 131.70 | 128.55 |
| 8 | 142.11 | 135.54 | 136.54 |
| 12 | 130.75 | 129.75 | 134.66 |
| 13 | 130.26 | 129.48 | 134.44 |

## Cause and fix

The first runs failed inside the execute loop. The window test against a base forwarded from the DC stage needed two carry chains, and the accept flag then drove the counters, the generation and a 128-bit OR. The fix keeps only the event one cycle ahead in EX. Everything older is merged in PM from registers, and the tests that EX needs for the next event (accept, ring bit, generation match, last expiry, ack due) are computed one cycle early as single flags. Counters, generation and mover sequence of an event are settled one stage after EX.

The premerge then became the worst path, first as a 4-way merge ahead of a 128:1 bit select and then as a 6-way record merge ahead of 16-bit compares. Both were cut by starting the lookups two cycles early in RD, where the records bound for H1 and H2 are already registers, and by testing every candidate in parallel before the pick.

Yosys put a read-write collision bypass behind every slot RAM output, about 260 LUTs with one LUT on the slowest path. The engine forwards every write that can collide with a read, so the memory carries `no_rw_check`. The private comparison run (below) was then repeated with a RAM model that returns inverted data on a collision, and it still passed. With the forwarding of the record three writes back removed, it failed.

Runs 10 to 12 follow an interface change. The grant scheduler names only the slot, so the engine now sets the grant to min(message packets, base + GRANT_WINDOW) from the normalized base. At DC the add and compare reached the RAM write data (run 10). In N2 they sat behind the step subtract (run 11). The final form subtracts both hole positions from p before the pick and tests the step against msg_pkts − base − W, which N1 precomputes.

`-nowidelut` won one seed in run 5 but lost on the RAM output path in run 6, where the 4:1 pick needs two LUT levels without PFUMX. The default was kept.

Run 13 answers a four-state check in Icarus. With a one-cycle reset the valid outputs were unknown for six cycles, because the decision flags of the pipeline had no reset. They now have one, and the same check shows no unknown valid output after reset.

## Report lines, run 13, seed 1

```
Info: Max frequency for clock 'core_clk': 130.26 MHz (PASS at 125.00 MHz)
Info:           TRELLIS_FF:    5094/  83640     6%
Info:         TRELLIS_COMB:    6963/  83640     8%
Info:               DP16KD:      33/    208    15%
Info:           MULT18X18D:       0/    156     0%
```

## What failed or was not checked

Runs 1 to 6 and 9 to 11 were routed on seed 1 only, except where noted. Runs 10 and 11 failed the target. Out of context the ports carry no constraint, so the paths from the lookup into the engine and from the engine into its consumers are not timed here. The clock uses general routing instead of a global net. Hold was not examined. The whole design has not been placed with the engine in it.

The slot RAM maps to 33 DP16KD in 2048 × 9 mode, one column per 9 bits of the 294-bit record. The field table allows 36 (9 columns of 36 bits in 4 banks of 512). The synthesis rule fails above 36, and it was seen to fail with the limit set to 30.

The function of the RTL was checked only by a private comparison against a sequential model, with random events on one to four slots, back-to-back events of one slot, full output queues and random timer generations. That testbench is not part of the repository, and neither is the short Icarus reset check. A unit testbench is still to be written.
