#!/usr/bin/env python3
"""Primitive model tests under Icarus and Verilator"""
import argparse
import os
import subprocess
import sys

# Results each bench must print; a missing one counts as failed
BENCHES = {
    "tb_pll": ["pll_core_rates", "pll_core_phase90", "pll_host_rate", "pll_range_reject", "pll_relock"],
    "tb_clkdivf": ["clkdivf_reset_start", "clkdivf_rate", "clkdivf_edges_aligned", "clkdivf_alignwd_slip"],
    "tb_delayf": ["delayf_load_value", "delayf_step_up", "delayf_step_down", "delayf_cflag_limits",
                  "delayf_loadn_restore", "delayg_fixed", "delayf_short_pulses_100", "delayg_short_pulses_120",
                  "delayf_short_pulses_127"],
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


def icarus(bench, sources, folder):
    # Compile to a vvp image
    image = os.path.join(folder, bench + ".vvp")
    build = ["iverilog", "-g2005", "-Wall", "-Wno-timescale", "-o", image, "-s", bench] + sources
    return build, ["vvp", "-n", image]


def verilator(bench, sources, folder):
    # Build a timed binary on the cores this process may use
    objects = os.path.join(folder, bench)
    jobs = str(len(os.sched_getaffinity(0)))
    build = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-j", jobs, "--top-module", bench, "-Mdir", objects, "-o", bench] + sources
    return build, [os.path.join(objects, bench), "+verilator+quiet"]


SIMULATORS = {"icarus": icarus, "verilator": verilator}


def run_bench(simulator, bench, sources, folder):
    """Build and run one bench, return its result lines by name and any other fault"""
    build_command, run_command = SIMULATORS[simulator](bench, sources, folder)
    try:
        build = subprocess.run(build_command, capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        return {}, f"build failed: {error}"
    if build.returncode != 0:
        print("\n".join("  " + line for line in build.stderr.strip().splitlines()[-20:]))
        return {}, f"build exited with {build.returncode}"

    # Show the first line of every Verilator warning
    for line in build.stderr.splitlines():
        if line.startswith("%Warning"):
            print("  " + line)

    try:
        run = subprocess.run(run_command, capture_output=True, text=True, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        return {}, f"run failed: {error}"
    results = {}
    for line in run.stdout.splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] in ("PASS", "FAIL"):
            results[words[1].rstrip(":")] = (words[0] == "PASS", line)
        elif line.strip():
            print("  " + line)
    if run.returncode != 0:
        print("\n".join("  " + line for line in run.stderr.strip().splitlines()[-20:]))
        return results, f"run exited with {run.returncode}"
    return results, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--models", default="tb/prims", help="folder of primitive models")
    parser.add_argument("--build", default="build/ioring/prims", help="folder for compiled benches")
    parser.add_argument("--rtl-root", help="tree that holds rtl/, the repository by default")
    args = parser.parse_args()

    models = sorted(os.path.join(args.models, f) for f in os.listdir(args.models) if f.endswith(".v"))
    here = os.path.dirname(os.path.abspath(__file__))
    root = args.rtl_root or os.path.dirname(os.path.dirname(here))
    totals = {}
    for simulator in SIMULATORS:
        folder = os.path.join(args.build, simulator)
        os.makedirs(folder, exist_ok=True)
        passed = failed = 0
        for bench, names in BENCHES.items():
            print(f"prims: {bench} under {simulator}", flush=True)
            sources = [os.path.join(here, bench + ".v")] + models
            sources += [os.path.join(root, f) for f in SOURCES.get(bench, [])]
            results, fault = run_bench(simulator, bench, sources, folder)
            if fault:
                print(f"  FAIL {bench}: {fault}")
                failed += 1
            for name in results:
                if name not in names:
                    print(f"  unexpected result {results[name][1]}")
                    failed += 1
            for name in names:
                ok, line = results.get(name, (False, f"FAIL {name}: no result"))
                print("  " + line, flush=True)
                if ok:
                    passed += 1
                else:
                    failed += 1
        totals[simulator] = (passed, failed)

    for simulator, (passed, failed) in totals.items():
        print(f"{simulator}: {passed} passed, {failed} failed")
    failed = sum(count for _, count in totals.values())
    print(f"{sum(count for count, _ in totals.values())} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
