# I/O ring place and route

This run places the frozen pinout with every I/O cell, both PLLs, the edge
clocks and the reset controller, before any large unit exists. The test top
`flow/ioring/hv_ioring_top.v` instantiates `hv_clocks` and `hv_io_ring` on all
104 pins and closes each clock domain with an LFSR on the outputs and a
signature register on the inputs, so that nothing is swept away. `make
ioring-pnr` runs Yosys `synth_ecp5`, `scripts/pinplan.py check`, nextpnr-ecp5
0.11.1 (`--85k --package CABGA381 --speed 8 --lpf constraints/havelock.lpf
--ignore-rel-clk --placer static`) on seeds 1 to 4 side by side, and ecppack on
seed 1. Seed 1 is the committed seed. The bitstream stays in `build/ioring`.

## Edge clock bridge input

The first attempt stopped in the packer:

```
ERROR: Unable to route edge clock source '$PACKER_GND_NET' to pin 'clocks.hl_tx_bridge.CLK1' using dedicated routing.
```

The unused CLK1 input of ECLKBRIDGECS was tied low, and nextpnr treats every
bridge input as an edge clock that needs a dedicated route, which a constant
does not have. CLK1 is now left open, and SEL stays low.

## PLL sites

The next run routed and met timing, but nextpnr had put PLL_HOST in the upper
left corner. It places each PLL whose input comes from a pin next to that pin,
so the first PLL it met took the corner of A6. The bridge and its ECLKSYNCB
then went to the left edge, and the 300 MHz transmit edge clock crossed the
whole device to banks 2 and 3. nextpnr does not time edge clocks, so this
would never have shown as a failure. Both PLLs now carry a BEL attribute in
`hv_clocks.v`: PLL_CORE in the upper left, PLL_HOST in the upper right. The
bridge, the bridge ECLKSYNCB and the CLKDIVF are now all on the right edge.

| | First routed run | Committed |
|---|---|---|
| PLL_HOST | X1/Y4/EHXPLL_UL | X125/Y4/EHXPLL_UR |
| PLL_CORE | X2/Y94/EHXPLL_LL | X1/Y4/EHXPLL_UL |
| Bridge and its ECLKSYNCB | X0/Y46 (left edge) | X126/Y46 (right edge) |
| `hl_tx_eclk` in banks 2 and 3 | ECLK1, fed across the device | ECLK0, fed on the right edge |
| `hl_tx_clk`, seed 1 | 226.9 MHz | 346.0 MHz |

## Results

Lines from the seed 1 log:

```
Info: Promoted 'hl_tx_eclk' to bank 2 ECLK0.
Info: Promoted 'hl_tx_eclk' to bank 3 ECLK0.
Info: Promoted 'hl_rx_eclk' to bank 6 ECLK0.
Info: Max frequency for clock                  '$glbnet$hl_tx_clk': 346.02 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock                   '$glbnet$core_clk': 313.28 MHz (PASS at 93.76 MHz)
Info: Clock '$glbnet$gtx_clk90' has no interior paths
```

Every timed clock passes on all four seeds (`fmax.txt`).

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `clk25_pin` | 25.00 | 223.5 | 266.7 | 230.2 | 258.2 |
| `core_clk` | 93.75 | 313.3 | 314.2 | 326.1 | 335.8 |
| `gtx_clk` | 125.00 | 317.9 | 316.8 | 274.6 | 295.7 |
| `rgmii_rxc[0]` | 125.00 | 534.2 | 558.4 | 541.4 | 558.4 |
| `rgmii_rxc[1]` | 125.00 | 394.6 | 431.8 | 394.9 | 374.0 |
| `rgmii_rxc[2]` | 125.00 | 574.7 | 527.1 | 541.4 | 514.7 |
| `rgmii_rxc[3]` | 125.00 | 558.4 | 574.7 | 482.6 | 548.5 |
| `hl_tx_clk` | 150.00 | 346.0 | 297.0 | 322.4 | 319.0 |
| `hl_rx_clk` | 150.00 | 340.7 | 340.6 | 340.6 | 340.7 |

Utilisation of the clock and I/O resources on seed 1 (`utilisation.txt`,
sites in `clock_sites.txt`):

| Resource | Used | Available |
|---|---|---|
| PIO (TRELLIS_IO) | 82 ports on 104 pins | 365 |
| IOLOGIC (left and right) | 21 | 224 |
| SIOLOGIC (top and bottom) | 44 | 141 |
| DCCA | 10 | 56 |
| EHXPLLL | 2 | 4 |
| ECLKSYNCB | 2 | 10 |
| ECLKBRIDGECS | 1 | 2 |
| TRELLIS_ECLKBUF | 3 | 8 |
| CLKDIVF | 2 | 4 |

`placement.png` shows the placed cells of seed 1 (grey logic, orange pads, red
I/O logic, green clock cells). The routed netlist was also read back to
confirm that each receive lane's ALIGNWD reaches the IOLOGIC SLIP pin, that the
RGMII input cells carry DEL_VALUE 39, and that the forwarded clock output has
DELAY.OUTDEL enabled with DEL_VALUE 33.

## Checks seen to fail

- `scripts/pinplan.py check` on an LPF with an LVDS output on a C/D pair, the
  forwarded clock off its clock pin, a missing IO_TYPE and bank 1 at 3.3 V
  reports 6 problems and exits 1 (`pinplan_bad_lpf.txt`).
- `flow/ioring/run_pnr.sh` with `hl_tx_clk` constrained to 400 MHz stops with
  the nextpnr timing failure and exits 1 (`fast_constraint_run.txt`).
- `tests/prims/run_prims.py` against models with a swapped IDDRX2F bit order
  and an inverted DELAYF direction reports 26 passed, 5 failed
  (`prims_bad_models.txt`), and against an `hv_clocks.v` whose port reset
  ignores the RXC monitor it reports 30 passed, 1 failed
  (`clocks_bad_rtl.txt`). The committed files give 31 passed, 0 failed
  (`prims_test.txt`).

The same primitive models also ran under Verilator 5.046 with `--timing`:
`tb_gearing` and `tb_clocks` gave the same PASS lines as under Icarus. This
was run by hand and has no make target.

## Not checked

- nextpnr-ecp5 0.11.1 reports no hold analysis, so hold is unchecked.
- Edge clock nets are not timed by nextpnr. Their 300 MHz rests on the
  1.25 ns minimum ECLK pulse of the X2 registers in the Trellis timing data.
- `gtx_clk90` only clocks the TXC cells, whose inputs are constant, so it has
  no timed path.
- Primary clock nets have no delay in the nextpnr timing model, so the RXC
  insertion delay used for the DELAYG value is an assumed figure (see the
  RGMII receive budget in `doc/pinout.rst`).
- `clk25_pin` reaches both PLLs through the primary clock network, because it
  also clocks the reset controller. The dedicated A6 route is therefore not
  used, and the extra input jitter was not assessed.
- The run uses `--ignore-rel-clk`. The crossings of the test top are not
  bounded here, and the project's crossing report was not run on it.
- Nothing was tried on a board.
