# Outbound engine out of context

The outbound engine (`rtl/outbound/`) was synthesized with Yosys 0.69
`synth_ecp5` and placed and routed alone with nextpnr-ecp5 0.11.1
(`--85k --package CABGA381 --speed 8 --out-of-context --placer static`). The
target is 125 MHz on `core_clk`, a third above the 93.75 MHz it runs at in the
device. `make outbound-synth outbound-ooc` repeats the final run on seed 1.
The clock is given as an SDC `create_clock` of 8.0 ns. An LPF `FREQUENCY`
constraint makes nextpnr stop out of context, because every port of the unit
then counts as an unconstrained IO, and allowing unconstrained IO is not an
option for this project.

**125 MHz is not met.** The final netlist reaches 85.8 MHz on seed 1 and
85.4 MHz on seed 2, and its LUT count is over the unit's budget of 6,500 (see
Results).

## Thermometers built from carry chains

The first netlist had 2,800 CCU2C. Every ring mask is made of thermometer codes
(bits below a 7-bit position), and writing them as `i < p` gave one carry
chain per bit. The thermometer is now a constant shifted by the position,
which reduces to plain gates. A first attempt that compared bit by bit inside
a function kept the Verilog frontend busy for more than seven minutes and was
dropped. In this Yosys `synth_ecp5` always maps with ABC9, so `-abc9` and
`-noabc9` gave identical netlists.

## Resend pick inside the one-cycle loop

At 73 MHz the worst path ran from the forwarded send state of the event one
ahead, through the check that the timeout resend was acknowledged and the
128-bit prefix OR that picks the lowest pending hole, back into the resend
vector. It had 12 logic levels and 11.3 ns of routing. Three changes removed
the encoders from the loop:

* A SEND is held for one cycle when the event accepted just before it is for
  the same slot (`send_ready` low). ACK events are never held. The pick then
  always starts from registered state.
* The requested region [base, mark) travels as a 128-bit vector beside the
  pending resends, so an acknowledgment adds new holes with a mask instead of
  decoding the mark inside the loop.
* The stored resend pointer is a lower bound, one past the last hole resent.
  The write-back stage no longer needs encoders to find the first pending
  packet.

## Paths fed from the write-back stage

The next limits were paths that started in the write-back stage. Examples are
the new pointer (one-hot encode, +1) forwarded into the merge stage at 67 MHz,
and the branch structure of the encoder stage, which made the resend vector
wait for the new-data compare at 81 MHz. The outputs of the encoder stage are
now written field by field. Forwarding takes only raw registers, and the write
back picks the final pointer from the two records it wrote before. The tests
"did the base move" and "was the timeout packet acknowledged" are done one
stage early for each possible source.

## Subtracts from the merged base

At 84 to 88 MHz the worst paths were 16-bit subtracts from the merged base in
the merge stage, which built masks for the resend candidates. The requested
region of older states is now measured in the merge stage from the registered
source base, and cut with the merge's own keep mask. The positions passed
since a forwarded vector was made are the complement of that keep mask. The
events two and three ahead hand over their resend and requested vectors
directly.

## Results

Lines from the final seed 1 log (`make outbound-ooc`):

```
Info: 	        TRELLIS_COMB:   11194/  83640    13%
Info: 	          TRELLIS_FF:    5564/  83640     6%
Info: 	              DP16KD:      36/    208    17%
Info:   clk-to-q  0.40  0.40 Source x_hit_TRELLIS_FF_Q.Q
Info:      logic  0.33  3.34 Source x_base_out_..._CCU2C_S1$CCU2_COMB0.FCO
Info:      logic  0.18  6.79 Source x_ack_LUT4_A.F
Info:      logic  0.18  8.34 Source x_base_out_LUT4_Z_1.F
Info:      logic  0.18 10.93 Source m_upper_TRELLIS_FF_Q_42_DI_LUT4_D_Z_LUT4_Z_35.F
Info:      setup  0.00 11.65 Source m_upper_TRELLIS_FF_Q_108.M
Info: 2.64 ns logic, 9.01 ns routing
ERROR: Max frequency for clock 'core_clk': 85.80 MHz (FAIL at 125.00 MHz)
```

The worst path of the final run is the merge loop. It runs from the
forwarded base through the 16-bit compare with their base and the new base to
the window thermometer that the next stage takes.

| Run | Change | Seed | Fmax MHz | LUT4 | CCU2C | FF | EBR |
|---|---|---|---|---|---|---|---|
| first netlist | thermometers as compares | 1 | not placed | 10,603 | 2,800 | 4,726 | 36 |
| try4 | thermometers as gates | 1 | 73.4 | 10,694 | 301 | 4,712 | 36 |
| try5 | the same, `-nowidelut` | 1 | 66.7 | 10,049 | 301 | 4,712 | 36 |
| try10 | SEND hold, requested vector | 1 | 67.4 | 11,688 | 321 | 5,095 | 36 |
| try12 | write-back pointer not forwarded | 1 | 81.3 | 12,079 | 343 | 5,082 | 36 |
| try14 | encoder stage by field | 1 | 89.9 | 11,023 | 343 | 5,193 | 36 |
| try15 | the same, heap placer | 1 | 71.3 | 11,023 | 343 | 5,193 | 36 |
| try16 | the same, `-nowidelut` | 1 | 75.6 | 10,800 | 343 | 5,193 | 36 |
| try20 to try22 | early tests, pick position | 1, 2, 3 | 84.3, 84.7, 87.2 | 11,040 | 367 | 5,052 | 36 |
| try25 | keep mask for passed positions | 1 | 88.4 | 10,703 | 342 | 5,308 | 36 |
| final | vectors from two and three ahead | 1, 2 | 85.8, 85.4 | 10,346 | 331 | 5,564 | 36 |

Seeds of the same netlist differ by up to 4 MHz, so a single step of a few MHz
is within that noise. With `-nowidelut` ABC built the prefix OR as a chain of
17 levels, and the heap placer gave longer routes. `-dff` gave 84.3 MHz on the
try17 netlist (85.7 MHz without it) and doubled the synthesis time. None of
these options was kept. The placement of the final run is `placement.png`
(grey logic, blue RAM). The tool figures are in `fmax.txt` and
`utilisation.txt`.

## Not met and not checked

* 125 MHz out of context is not met, and the best figure is also below the
  93.75 MHz of `core_clk`. In every run since try12 the worst path has 7 to 10
  LUT levels with 8.8 to 9.6 ns of routing. The 36 DP16KD take one EBR row
  across most of the die width, the logic that reads and writes them is
  stretched along that row (`placement.png`), and hops average about 1 ns.
  The next steps would be fewer 128-bit vectors per stage, duplicated
  registers for the base and the thermometers with the highest fanout, and a
  placement region for the unit.
* The LUT count is about 1.6 times the unit's budget of 6,500 LUTs.
* Hold timing is not reported out of context, and only seeds 1 and 2 of the
  final netlist were routed.
* The functional check was a private random simulation against a sequential
  reference of the sender rules, with up to 16 slots and the same slot on
  consecutive cycles. It is not part of the repository, so the unit
  testbench remains to be written.
