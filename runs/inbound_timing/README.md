# Inbound engine timing across seeds

The inbound engine (`hv_inbound`) misses 125 MHz out of context on every seed
from 1 to 6. This run looked for the structural cause in the nextpnr
critical-path reports and tried eight restructurings of the EX, N1 and N2 loop.
None met the target on four of the six seeds, and none was clearly better than
the committed RTL, so the RTL is left unchanged. The figures below let you
pick up the best candidate (variant 7) or rule out the others.

Every variant was synthesized with the command of `make inbound-synth` and
placed and routed with the command of `make inbound-ooc` (nextpnr-ecp5 0.11.1,
`--85k --package CABGA381 --speed 8 --out-of-context --placer static`, an
8.0 ns clock on `core_clk`) for seeds 1 to 6. The seeds ran side by side into
separate folders, outside make, with `--report` and `-l` per seed. Yosys was
0.69.

## Cause

The EX stage takes base and bitmap from the record in N2 as combinational
values (Havelock NIC specification, Inbound pipeline), so one 8 ns cycle holds
the N2 normalization and the EX merge in series, and N1 holds the 128-bit hole
search of the record that EX wrote in the cycle before. Each of the three
pieces is short in logic (1.5 to 2.6 ns on every reported path) but drives a
128-bit vector, and routing takes 5.9 to 7.1 ns of the 8 ns. The worst paths
of the committed RTL are these.

| Seed | Fmax (MHz) | From | To | Through |
|---|---|---|---|---|
| 1 | 122.91 | `n2_found_above` | `n1_map_search` | N2 mark decode, map clear |
| 2 | 112.82 | `ex_free_to_ring` | `ex_a1_gen_match` | accept, `is_new`, next-event tests |
| 3 | 124.25 | `n1_regrant` | `n1_map_search` | accept into the bitmap write |
| 4 | 118.33 | `pm_ev` | `ex_other_plain` | PM 16-bit grant compare |
| 5 | 120.16 | `n2_found_above` | `n1_map_search` | N2 mark decode, accept, bitmap write |
| 6 | 123.55 | `n1_regrant` | `n1_exec` | accept into the bitmap write |

Two mechanisms stand out in the reports. First, `accept` drives the 128 LUTs
of the bitmap write, which feed both `n1_exec` and `n1_map_search`, and the
last net of the path is 1.9 to 2.4 ns long. Second, ABC does not map
`at_or_above(n2_zero)` as a two-level decode. It builds each mark bit from
another one, so on seed 1 the path runs through `n2_above_hole` bits 63,
31, 15 and 10 in turn:

```
Info:      logic  0.18  2.32 Source n2_above_hole_LUT4_Z_65.F
Info:    routing  1.09  3.41 Net n2_above_hole[63] (38,49) -> (47,44)
Info:    routing  1.00  4.59 Net n2_above_hole[31] (47,44) -> (43,41)
Info:    routing  0.73  5.50 Net n2_above_hole[15] (43,41) -> (44,42)
Info:    routing  0.92  6.60 Net n2_above_hole[10] (44,42) -> (46,39)
Info: 1.79 ns logic, 6.34 ns routing
ERROR: Max frequency for clock 'core_clk': 122.91 MHz (FAIL at 125.00 MHz)
```

## Variants

| Variant | Change against the committed RTL |
|---|---|
| 1 | none |
| 2 | EX writes the bitmap without the accepted bit, and N1 adds it from `n1_accept` and `n1_ring_bit` |
| 3 | 2, and both normalized bitmaps prepared in N1 with a prefix OR of the free positions |
| 4 | 2, with `n1_accept` split into 16 registers of eight ring positions each, and a copy of the packet index for the PM grant compares |
| 5 | 4, with the N2 marks decoded from each hole register and picked on copies of the found flags, and the PM tests against the record in N2 compared per hole before the pick |
| 6 | 5, with a radix-4 hole search and the ring group of the packet registered in PM |
| 7 | the N2 and PM changes of 5 and the radix-4 search of 6, with the accepted bit left in the EX bitmap write |
| 8 | 6, with the hole search run with and without the accepted bit and picked on `n1_accept` |
| 9 | 7, with the RD lookup `pm_dc_bit` compared per hole before the pick |

## Results

| Variant | TRELLIS_COMB | FF | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 | Seed 6 | Met |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 7,295 | 5,516 | 122.91 | 112.82 | 124.25 | 118.33 | 120.16 | 123.55 | 0 |
| 2 | 7,506 | 5,523 | 115.25 | 119.13 | 112.57 | 115.50 | 112.98 | 116.77 | 0 |
| 3 | 8,181 | 6,035 | 70.65 | 68.63 | 73.00 | 73.67 | 76.15 | 76.53 | 0 |
| 4 | 7,617 | 5,555 | 124.13 | 120.44 | 116.97 | 119.52 | 110.91 | 127.98 | 1 |
| 5 | 7,853 | 5,557 | 110.90 | 109.85 | 120.08 | 116.54 | 110.85 | 115.05 | 0 |
| 6 | 7,783 | 5,573 | 109.25 | 117.07 | 111.48 | 116.65 | 112.51 | 114.19 | 0 |
| 7 | 7,619 | 5,518 | 120.03 | 126.36 | 123.96 | 127.63 | 124.05 | 118.02 | 2 |
| 8 | 8,430 | 5,573 | 108.58 | 111.68 | 109.88 | 112.46 | 115.39 | 111.83 | 0 |
| 9 | 7,596 | 5,518 | 126.10 | 111.27 | 112.27 | 111.48 | 115.14 | 117.51 | 1 |

Figures are Fmax in MHz after routing. Every variant kept 33 DP16KD.

Each change removed the path that it aimed at and moved the worst path to
another part of the loop. Moving the accepted bit to N1 (variant 2) took
`accept` off the bitmap write, but `n1_accept` then drove the hole search and
the free-position tests of PM and lay 2.0 ns from them. Splitting it into group
registers (variant 4) cured that fanout and left the N2 decode and the N1
search as the worst paths. Picking the marks and the normalized bitmap after
the decode (variant 5) took the N2 group off the list. The hole search in N1,
10 to 12 LUT levels deep, and `accept` into its group registers then set the
limit. The radix-4 search (variant 6) did not shorten it, and its paths run
through cells of both searches, so ABC appears to share logic between them.
Variant 3 failed outright because ABC mapped the prefix OR as a chain of more
than ten PFUMX and L6MUX cells.

Variant 7 is the best. It meets 125 MHz on seeds 2 and 4, raises the lowest
seed from 112.82 to 118.02 MHz and the mean from 120.3 to 123.3 MHz, but it
loses 2.9 MHz on seed 1, which `make inbound-ooc` uses, and 5.5 MHz on seed 6.
Its worst paths are again `accept` into the bitmap write (seeds 1, 4 and 5,
with a 2.4 to 3.0 ns net out of `accept`), the RD lookup `pm_dc_bit` through
the `cleared` test against `n2_zero` (seeds 2 and 3), and the N1 hole search
(seed 6).

Variant 9 removed the `pm_dc_bit` paths of variant 7 and met 125 MHz on seed
1 only. On seeds 2 to 4 it lost 12 to 16 MHz against variant 7, with the worst
paths back in the EX bitmap and record write.

```
Info: Max frequency for clock 'core_clk': 127.63 MHz (PASS at 125.00 MHz)    variant 7, seed 4
ERROR: Max frequency for clock 'core_clk': 118.02 MHz (FAIL at 125.00 MHz)   variant 7, seed 6
```

The spread between seeds (up to 15 MHz for one netlist) is larger than any
gain measured here, so a change to this loop must be judged on several seeds.
A fix that lasts probably needs the loop itself to be shorter. For example, N2
could hand EX the bitmap before the clear, with the clear applied in N1
together with the accepted bit from registered marks, but N1 has no slack for
that while the hole search takes the whole cycle.

## Function

`make inbound-test` passed 15 of 15, its four-state check included, on
variants 5, 6, 7 and 8 and on the committed RTL, and `make inbound-lint`
passed on the committed RTL. Variant 2 passed the 14 bench tests, and its
four-state check failed to build under Icarus because `n1_accept` was declared
after its first use. With the declaration moved it built, but it was not run.
Variants 3 and 4 were checked with `verilator --lint-only -Wall` and the Icarus
four-state check only, and variant 9 with the lint only. Every variant passed
the lint. A fault put into variant 5 (the map clear of the wrap case left out)
made `grants`, `interleaved_2048`, `same_slot_back_to_back` and `single_rpcs`
fail.

## What failed or was not checked

No variant met 125 MHz on four seeds. The committed RTL still fails the target
on all six. Hold was not examined. Seeds above 6, other placers and other
synthesis options were not tried, because the flow options are fixed. The
paths into and out of the engine are not timed out of context.
