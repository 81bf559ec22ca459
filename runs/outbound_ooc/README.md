# Outbound engine out of context

The outbound engine (`rtl/outbound/`) was synthesized with Yosys 0.69
`synth_ecp5` and placed and routed alone with nextpnr-ecp5 0.11.1
(`--85k --package CABGA381 --speed 8 --out-of-context --placer static`). The
target is 125 MHz on `core_clk`, a third above the 93.75 MHz it runs at in the
device. The clock is given as an SDC `create_clock` of 8.0 ns, because an LPF
out of context leaves every port an unconstrained IO. `make outbound-synth
outbound-ooc` repeats the final run on seed 1.

**125 MHz is not met.** The final netlist reaches 108.75 MHz on seed 1 and
108.11 MHz on seed 2, above the 93.75 MHz of `core_clk` but short of the
third of margin. It has 8,682 LUT4 against the unit's budget of 6,500.

## Cause

The earlier netlist closed the merge of an acknowledgment in one stage and
then carried the resend and requested regions as 128-bit vectors, with
forwarding corrections in every later stage. Its worst path (11.65 ns, 9.01
ns of it routing) ran from the forwarded base through the 16-bit serial
compare to the window thermometer, and about 1,100 endpoints failed. Most
stages had 9 to 11 LUT levels, and the 36 DP16KD in one row spread the logic
that reads them across the die.

## Fix

The pipeline was rebuilt around three rules.

* A send, an expiry or a submission waits while an older event of its slot
  has not been written. These events read final state from the RAM, so only
  acknowledgments are forwarded, and the resend pick is made from the RAM
  word in parallel with the merge.
* The one-cycle loop in stage X only selects. The event one ahead ends on
  zero, on its own base or on its source, and that choice is known a stage
  earlier, so the serial compares are made in stage S from registers. Stage F
  builds the keep masks of both sides from the registered result, and every
  group of 16 bitmap bits gets its own copy of the controls
  (`hv_outbound_copy`, kept apart from synthesis merging).
* Pending resends are no longer carried. They are the unacknowledged packets
  in [max(pointer, base), mark), found again from the written state after
  stage W. The RAM word is registered beside the RAM (stage P) and once more
  near the merge (stage S).

The fixed fields of an acknowledgment behind its own submission come from a
register that holds the last submission, so submissions are spaced 12 cycles
apart. This, and decoding the base thermometer after the stage S multiplexer
instead of carrying it through, removed 1,360 LUTs (r1 to r2).

## Results

Worst path of the final netlist, seed 1 (`make outbound-ooc`):

```
Info:   clk-to-q  0.40  0.40 Source x_hit1_TRELLIS_FF_Q.Q
Info:      setup  0.00  9.19 Source merge_group[5].controls.q_TRELLIS_FF_Q_2.M
Info: 2.53 ns logic, 6.66 ns routing
ERROR: Max frequency for clock 'core_clk': 108.75 MHz (FAIL at 125.00 MHz)
```

It runs from the output of the loop through the serial compare in stage S to
the copied controls. On seed 2 the worst path (9.25 ns) is the accept logic,
from the slot of a stage through the in-flight compares and `sub_ready` to
the submission spacing counter.

| Run | Change | Seed | Fmax MHz | LUT4 | CCU2C | FF | EBR |
|---|---|---|---|---|---|---|---|
| earlier final | carried resend vectors | 1, 2 | 85.8, 85.4 | 10,346 | 331 | 5,564 | 36 |
| r1 | new pipeline, merge compare in F | 1 | 86.2 | 10,137 | 318 | 9,222 | 36 |
| r2 | fixed fields from the last submission | 1 | 100.0 | 8,777 | 318 | 8,821 | 36 |
| r3 | merge compare in S, copied controls | 1 | 103.3 | 8,772 | 332 | 8,893 | 36 |
| r4 (final) | output path over two stages | 1, 2 | 108.8, 108.1 | 8,682 | 332 | 9,498 | 36 |

In r1 the worst path was the relation in stage F, whose controls fanned out
to 256 mask bits with two hops of about 2 ns. In r2 it was the output path
from the written pointer through the start compare to the empty test. The
placement of the final run is `placement.png` (grey logic, blue RAM). The
tool figures are in `fmax.txt` and `utilisation.txt`.

## Not met and not checked

* 125 MHz out of context is not met. The next steps are registering the
  send, expiry and submission offers before the in-flight compares, and
  moving the relation against the loop output into stage F for the one case
  that needs it.
* The LUT count is 1.34 times the budget. The largest parts are the
  merge-state multiplexer of stage S (eight sources), the three 256-bit
  encoders (about 1,500 LUTs) and the two pending-resend paths.
* Hold timing is not reported out of context. Only seeds 1 and 2 of the
  final netlist were routed.
* The functional check was a private random simulation against a sequential
  reference of the sender rules (2 to 16 slots, ports up or down, sends for
  the wrong port). It is not part of the repository, so the unit testbench
  remains to be written. It never ran with one slot, where the reference
  offers sends for a finished slot often enough to starve submissions.
