# Inbound engine loop without the bitmap clear

The inbound engine (`hv_inbound`) met 125 MHz out of context on none of seeds
1 to 6 (`runs/inbound_timing`). After the change below it meets on seeds 1, 3,
4, 5 and 6 and misses on seed 2 by 1.5 MHz. The engine still takes one event a
cycle, has no stall and puts every output out 8 cycles after its event, so the
latency table of the specification and the 93-cycle bound of the top-level
scoreboard are unchanged.

Every figure comes from the command of `make inbound-synth` and the
place-and-route command of `make inbound-ooc` (nextpnr-ecp5 0.11.1, static
placer, 8.0 ns on `core_clk`), run for seeds 1 to 6 side by side into separate
folders with `--report` and `-l` per seed. `make inbound-ooc` itself gave
128.83 MHz on seed 1, the same figure as the seed 1 folder. Yosys was 0.69.

## Cause

For two events of one slot a cycle apart, the older one is in N2 while the
younger one is in EX. N2 decoded the new base into a 128-bit mark and cleared
the passed bits, and EX merged that bitmap, set the accepted bit and wrote it
to N1, all in one 8 ns cycle. N1 then held the 128-bit hole search. The three
pieces are short in logic, but each drives a 128-bit vector, and routing took
5.9 to 7.1 ns of every reported path. The eight local rewrites of
`runs/inbound_timing` each moved the worst path to another piece of this loop.

## Fix

The bitmap is now kept in a form that needs no clearing. Ring position *r*
holds the received flag XOR bit 7 of the packet index that it stands for, so
a position that base passes reads as free for the next ring turn without a
write. N2 only forms the new base from the hole that N1 registered, and EX
takes the bitmap of the record in N2 from a register. The acknowledgment
bitmap is formed from the stored bits in DC.

EX no longer writes the accepted bit into a 128-bit vector with one net. It
hands N1 the free positions at or above base and below it, with its own
packet already taken out through 16 group selects (kept through synthesis),
and the record takes the accepted bit in N1. N1 searches registers directly.
The loop from one event of a slot to the next thus holds EX and N1 only, with
registers between them both ways.

With the loop shorter, side paths set the limit, and five of them were moved:
the 16-bit grant compares against grants that are registers a stage early now
run in RD, the bit lookups of the records bound for DC, H1 and H2 are cut to
32 candidates a stage early, the window tests against the record in N2 are
formed per hole before the pick, the insert and plain terms of the accept
decision are registered in PM, and the bitmap and base take their own copy of
the insert flag.

## Results

| Seed | Before (MHz) | After (MHz) | Worst path after |
|---|---|---|---|
| 1 | 122.91 | 128.83 | `n1_kind` (insert one ahead) into `restart_map`, `base_in` and the free positions |
| 2 | 112.82 | 123.47 | `n1_regrant` into `accept`, `accept_group` and `n1_free_below` |
| 3 | 124.25 | 126.45 | `n1_free_above` through the hole search into `n2_hole_above` |
| 4 | 118.33 | 127.88 | `n1_free_above` through the hole search into `n2_hole_above` |
| 5 | 120.16 | 125.98 | `n1_kind` into `base_in` and `n1_free_above` |
| 6 | 123.55 | 129.87 | `n1_kind` into `base_in` and `n1_free_below` |
| Met | 0 of 6 | 5 of 6 | |

| Resource | Before | After |
|---|---|---|
| TRELLIS_COMB | 7,295 | 7,688 |
| TRELLIS_FF | 5,516 | 5,342 |
| DP16KD | 33 | 33 |

The worst paths before are those of `runs/inbound_timing` (N2 mark decode and
map clear on seeds 1 and 5, accept into the bitmap write on 3 and 6, the next
event tests behind accept on 2, the PM grant compare on 4). Seed 1 after:

```
Info:    routing  1.25  1.65 Net below_h2_LUT4_B_Z_PFUMX_BLUT_Z_LUT4_D_C_LUT4_A_Z_LUT4_Z_3_D[0] (67,49) -> (41,49)
Info:    routing  0.82  3.92 Net base_in[7] (41,49) -> (35,45)
Info:    routing  1.45  5.55 Net base_in_LUT4_D_Z[4] (35,45) -> (25,49)
Info:      setup  0.00  7.76 Source n1_free_above_TRELLIS_FF_Q_48.M
Info: 1.68 ns logic, 6.08 ns routing
Info: Max frequency for clock 'core_clk': 128.83 MHz (PASS at 125.00 MHz)
ERROR: Max frequency for clock 'core_clk': 123.47 MHz (FAIL at 125.00 MHz)   seed 2
```

The steps on the way, on the same seeds, show which part paid off.

| Step | Seeds 1 to 6 (MHz) |
|---|---|
| stored form only, accepted bit written in EX | 116.32, 120.47, 112.61, 116.74, 119.35, 110.62 |
| and one bitmap copy for record and search | 121.18, 119.62, 109.18, 121.65, 118.64, 121.89 |
| and the accepted bit written in N1 from group registers, applied at the search leaves | 115.06, 118.50, 113.47, 109.12, 114.55, 125.99 |
| and the grant compares in RD, accepted bit back in EX through 16 group selects | 117.23, 124.27, 119.65, 118.13, 132.14, 128.87 |
| and free positions handed to N1 ready for the search | 130.50, 118.86, 122.23, 121.68, 126.97, 122.29 |
| and the early bit lookups, accept terms in PM and the insert copy (committed) | 128.83, 123.47, 126.45, 127.88, 125.98, 129.87 |

Three more changes were tried on top and dropped. Moving the window picks
against the record in N1 from EX into PM gave 114.64, 125.66, 113.77 and
128.37 on seeds 1 to 4. Taking the value of the bit one ahead from the source
base gave 132.07, 123.75, 122.41 and 123.87. Registering in EX whether the
event one ahead is an insert or a raise of the same slot gave 125.90, 125.87,
128.12, 122.16, 128.67 and 129.00, which also meets on 5 of 6 seeds but with
0.9 MHz to spare on seed 1. The spread between seeds is still about 6 MHz for
one netlist.

`seeds.txt` holds the frequency lines, `report_seed1.json` the report of
`make inbound-ooc`, `synth_stat.txt` the cell counts and `placement.png` the
placement of seed 1.

## Function

`make inbound-test` passed 15 of 15, its four-state check included, and
`make inbound-lint` passed. The Icarus four-state build of the whole RTL
(`tb/fourstate/fourstate_tb.v`) compiled, and its run showed no unknown
output in 40,000 samples after reset. `make inbound-coverage` hit 467 of
467 line points. The toggle-coverage build that `tb/inbound/README.md`
describes, run once, toggled every one-bit signal of the engine, the
stale-slot path once. `make inbound-test-fault` caught both of its planted
faults. Three faults of the new form were planted into copies of the engine
and each was caught by the bench: the acknowledgment bitmap without the turn
correction failed 14 of 14 tests, the bitmap taken from N2 without the
inversion at a ring carry failed 7 of 14, and the free positions with the
accepted position left in failed 14 of 14. `Vhavelock_top`, rebuilt with
`make tb-top-build`, passed 15 of 15 of the cases that carry inbound traffic
(`smoke`, `short_frames`, `grant_wait_backlog`, `new_rpcs_one_queue` and the
eleven `scenario_*` cases), with the worst acknowledgment entry 54 core cycles
after its trigger against the scoreboard's 93. The unit bench measured 8
cycles from every event to its outputs.

## What failed or was not checked

Seed 2 misses 125 MHz at 123.47 MHz. Hold was not examined, the paths into
and out of the engine are not timed out of context, and the whole design was
not placed. The engine grew by 393 TRELLIS_COMB, which adds to the fill of a
design that has not routed. The Murphi pipeline model was neither changed nor
run, because it models the sequential clear in its own normalize stage and not
the hand-over between EX, N1 and N2. The bitmap form was checked by the unit
bench and the top-level cases only, not by a proof.
