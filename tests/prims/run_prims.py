#!/usr/bin/env python3
"""Primitive model tests"""
import argparse
import os
import subprocess
import sys

# Results each bench must print; a missing one counts as failed
BENCHES = {
    "tb_pll": ["pll_core_rates", "pll_core_phase90", "pll_host_rate", "pll_range_reject", "pll_relock"],
    "tb_clkdivf": ["clkdivf_reset_start", "clkdivf_rate", "clkdivf_edges_aligned", "clkdivf_alignwd_slip"],
    "tb_delayf": ["delayf_load_value", "delayf_step_up", "delayf_step_down", "delayf_cflag_limits",
                  "delayf_loadn_restore", "delayg_fixed"],
    "tb_gearing": ["x2_loopback_fixed_lag", "x2_alignwd_steps", "eclksync_stop_glitch_free",
                   "eclkbridge_select"],
    "tb_ddr_x1": ["x1_loopback"],
    "tb_clocks": ["clocks_reset_release", "clocks_ports_wait_clear", "clocks_ports_up", "clocks_hl_tx_start",
                  "clocks_hl_rx_start", "clocks_rxc_loss_one_port", "clocks_rxc_recovery", "clocks_link_loss",
                  "clocks_link_bounce", "clocks_link_recovery", "clocks_port_hold", "clocks_port_enable",
                  "clocks_hl_rx_loss_keeps_reset", "clocks_hl_rx_restart", "clocks_board_reset_asserts_all"],
}

# RTL that a bench needs besides the models
SOURCES = {
    "tb_clocks": ["rtl/top/hv_clocks.v"],
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--models", default="tb/prims", help="folder of primitive models")
    parser.add_argument("--build", default="build/ioring/prims", help="folder for compiled benches")
    parser.add_argument("--rtl-root", help="tree that holds rtl/, the repository by default")
    args = parser.parse_args()

    os.makedirs(args.build, exist_ok=True)
    models = sorted(os.path.join(args.models, f) for f in os.listdir(args.models) if f.endswith(".v"))
    here = os.path.dirname(os.path.abspath(__file__))
    root = args.rtl_root or os.path.dirname(os.path.dirname(here))
    passed = failed = 0
    for bench, names in BENCHES.items():
        print(f"prims: {bench}", flush=True)
        image = os.path.join(args.build, bench + ".vvp")
        build = subprocess.run(["iverilog", "-g2005", "-Wall", "-Wno-timescale", "-o", image,
                                "-s", bench, os.path.join(here, bench + ".v")] + models +
                               [os.path.join(root, f) for f in SOURCES.get(bench, [])],
                               capture_output=True, text=True)
        results = {}
        if build.returncode != 0:
            print(build.stderr.strip())
        else:
            try:
                run = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=300)
                output = run.stdout
            except subprocess.TimeoutExpired:
                output = ""
                print(f"prims: {bench} timed out")
            for line in output.splitlines():
                words = line.split()
                if len(words) >= 2 and words[0] in ("PASS", "FAIL"):
                    name = words[1].rstrip(":")
                    results[name] = (words[0] == "PASS", line)
                elif line.strip():
                    print("  " + line)
            for name in results:
                if name not in names:
                    print(f"  unexpected result {results[name][1]}")
                    failed += 1
        for name in names:
            ok, line = results.get(name, (False, f"FAIL {name}: no result"))
            print("  " + line)
            if ok:
                passed += 1
            else:
                failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
