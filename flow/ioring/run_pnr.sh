#!/bin/bash
# I/O ring place and route
set -euo pipefail

out=${OUT:-build/ioring}
seeds=${SEEDS:-1 2 3 4}
lpf=${LPF:-constraints/havelock.lpf}
mkdir -p "$out"

echo "ioring: synthesis"
yosys -q -l "$out/synth.log" -p "
    read_verilog -I rtl/include rtl/top/hv_clocks.v rtl/top/hv_io_ring.v flow/ioring/hv_ioring_top.v
    synth_ecp5 -top hv_ioring_top -json $out/ioring.json
    tee -q -o $out/synth_stat.txt stat"

echo "ioring: pin check"
python3 scripts/pinplan.py check --lpf "$lpf" --netlist "$out/ioring.json" \
    --top hv_ioring_top | tee "$out/pinplan.txt"

# One core each, so the seeds run side by side
for seed in $seeds; do
    echo "ioring: place and route, seed $seed"
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$out/ioring.json" \
        --lpf "$lpf" --ignore-rel-clk --placer static --seed "$seed" \
        --textcfg "$out/seed$seed.config" --write "$out/seed$seed.json" --report "$out/seed$seed.report.json" \
        -l "$out/seed$seed.log" -q > /dev/null 2>&1 &
done
status=0
for job in $(jobs -p); do
    wait "$job" || status=1
done
for seed in $seeds; do
    if grep -q "ERROR" "$out/seed$seed.log" || ! grep -q "Program finished normally" "$out/seed$seed.log"; then
        echo "ioring: seed $seed failed"
        grep -E "ERROR|FAIL" "$out/seed$seed.log" | head -5
        status=1
    fi
done

# Keep the figures of every seed, the committed seed first
: > "$out/figures.txt"
for seed in $seeds; do
    echo "seed $seed" >> "$out/figures.txt"
    grep -E "Max frequency for clock" "$out/seed$seed.log" | tail -9 >> "$out/figures.txt" || true
    grep -E "Clock .* has no interior paths" "$out/seed$seed.log" | tail -1 >> "$out/figures.txt" || true
done
first=${seeds%% *}
grep -E "(TRELLIS_IO|IOLOGIC|DCCA|EHXPLLL|CLKDIVF|ECLKSYNCB|ECLKBRIDGECS|TRELLIS_ECLKBUF|TRELLIS_FF|TRELLIS_COMB):" \
    "$out/seed$first.log" | head -11 > "$out/utilisation.txt"
grep -E "placed PLL|Promoted|dedicated routing" "$out/seed$first.log" > "$out/clock_placement.txt" || true
[ "$status" = 0 ] || { echo "ioring: place and route failed"; exit 1; }

# Every clock of the ring must be timed and pass on the committed seed
for clock in clk25_pin core_clk gtx_clk 'rgmii_rxc\[0\]' 'rgmii_rxc\[1\]' 'rgmii_rxc\[2\]' 'rgmii_rxc\[3\]' \
        hl_tx_clk hl_rx_clk; do
    if ! grep -E "Max frequency for clock .*$clock.*PASS" "$out/seed$first.log" | tail -1 | grep -q PASS; then
        echo "ioring: clock $clock not timed or failing on seed $first"
        exit 1
    fi
done
echo "ioring: every timed clock passes on seed $first"

echo "ioring: pack seed $first"
ecppack --compress "$out/seed$first.config" "$out/ioring.bit"
python3 scripts/placement_png.py "$out/seed$first.json" "$out/placement.png"
echo "ioring: done"
