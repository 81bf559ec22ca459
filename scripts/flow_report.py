#!/usr/bin/env python3
"""Read nextpnr reports and judge them"""
import json
import re
import sys
from pathlib import Path

# cells reported after packing, with the reason each matters
WATCHED = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "TRELLIS_IO", "IOLOGIC",
           "SIOLOGIC", "EHXPLLL", "ECLKSYNCB", "ECLKBRIDGECS", "CLKDIVF", "DCCA",
           "MULT18X18D", "ALU54B"]
FORBIDDEN = ["MULT18X18D", "ALU54B"]


def load(path):
    path = Path(path)
    if not path.is_file():
        sys.exit(f"flow_report: {path} is missing")
    return json.loads(path.read_text())


def pack(report_path, log_path):
    report = load(report_path)
    if "utilization" not in report:
        sys.exit("flow_report: no utilization section in the report")
    use = report["utilization"]
    failures = []
    print(f"{'cell':<16}{'used':>8}{'available':>11}{'share':>8}")
    for cell in WATCHED:
        if cell not in use:
            failures.append(f"{cell} missing from the report")
            continue
        used, available = use[cell]["used"], use[cell]["available"]
        print(f"{cell:<16}{used:>8}{available:>11}{100.0 * used / available:>7.1f}%")
        if used > available:
            failures.append(f"{cell} over capacity")
        if cell in FORBIDDEN and used:
            failures.append(f"{cell} used: the function uses no multipliers")
    log = Path(log_path).read_text() if Path(log_path).is_file() else ""
    if "Program finished normally" not in log:
        failures.append("nextpnr log does not end normally")
    for failure in failures:
        print(f"flow_report: FAIL {failure}")
    sys.exit(1 if failures else 0)


def timing(report_path, targets_path):
    report = load(report_path)
    if "fmax" not in report or not report["fmax"]:
        sys.exit("flow_report: no fmax section in the report")
    targets = []
    for line in Path(targets_path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        pattern, mhz = line.split()
        targets.append((re.compile(pattern), float(mhz)))
    failures = []
    seen = set()
    print(f"{'clock':<40}{'achieved':>10}{'target':>9}")
    for clock, figures in sorted(report["fmax"].items()):
        achieved = figures["achieved"]
        matched = [mhz for regex, mhz in targets if regex.fullmatch(clock)]
        if not matched:
            failures.append(f"clock {clock} has no target")
            continue
        seen.update(regex.pattern for regex, mhz in targets if regex.fullmatch(clock))
        status = "met" if achieved >= matched[0] else "MISSED"
        print(f"{clock:<40}{achieved:>10.2f}{matched[0]:>9.2f}  {status}")
        if achieved < matched[0]:
            failures.append(f"{clock} at {achieved:.2f} MHz against {matched[0]:.2f}")
    for regex, mhz in targets:
        if regex.pattern not in seen:
            failures.append(f"target {regex.pattern} matched no clock in the report")
    for failure in failures:
        print(f"flow_report: FAIL {failure}")
    sys.exit(1 if failures else 0)


def pnr(report_path, log_path, status_path):
    """Judge one place-and-route run: exit status, log, hold and every clock against its constraint"""

    # Read the exit status and the log
    failures = []
    status_file = Path(status_path)
    if not status_file.is_file() or not status_file.read_text().strip().lstrip("-").isdigit():
        failures.append(f"no exit status in {status_path}")
    elif int(status_file.read_text()) != 0:
        failures.append(f"nextpnr exit status {int(status_file.read_text())}")
    log_file = Path(log_path)
    log = log_file.read_text(errors="replace") if log_file.is_file() else ""
    if "Program finished normally" not in log:
        failures.append("nextpnr log does not end normally")
    match = re.search(r"(\d+) Hold/min time violations", log)
    hold_count = int(match.group(1)) if match else 0
    if hold_count:
        failures.append(f"nextpnr reports {hold_count} hold violations")
    errors = [line for line in log.splitlines() if line.startswith("ERROR:")]

    # Compare every clock with its target
    report = load(report_path)
    if "fmax" not in report or not report["fmax"]:
        sys.exit("flow_report: no fmax section in the report")
    print(f"{'clock':<48}{'achieved':>10}{'target':>9}")
    for clock, figures in sorted(report["fmax"].items()):
        achieved, target = figures["achieved"], figures["constraint"]
        status = "met" if achieved >= target else "MISSED"
        print(f"{clock:<48}{achieved:>10.2f}{target:>9.2f}  {status}")
        if achieved < target:
            failures.append(f"{clock} at {achieved:.2f} MHz against {target:.2f}")
    print(f"nextpnr hold violations: {hold_count}, error lines: {len(errors)}")
    for line in errors[:5]:
        print(f"  {line}")
    for failure in failures:
        print(f"flow_report: FAIL {failure}")
    sys.exit(1 if failures else 0)


def read_verdict(path):
    verdict = {}
    if Path(path).is_file():
        for line in Path(path).read_text().splitlines():
            name, _, value = line.partition(" ")
            verdict[name] = value.strip()
    return verdict


def summary(flow_dir, committed, seeds):
    """Per-seed table of routed Fmax and checks, judged by the release rule"""
    flow_dir = Path(flow_dir)
    runs = {}
    for seed in seeds:
        folder = flow_dir / f"seed{seed}"
        report = folder / "report.json"
        fmax = json.loads(report.read_text()).get("fmax", {}) if report.is_file() else {}
        runs[seed] = {"fmax": fmax, "verdict": read_verdict(folder / "verdict.txt")}
    clocks = sorted({clock for run in runs.values() for clock in run["fmax"]})

    lines = ["| Clock | Target (MHz) | " + " | ".join(f"Seed {seed}" for seed in seeds) + " |",
             "|---|---|" + "---|" * len(seeds)]
    for clock in clocks:
        targets = {run["fmax"][clock]["constraint"] for run in runs.values() if clock in run["fmax"]}
        cells = []
        for seed in seeds:
            figures = runs[seed]["fmax"].get(clock)
            if figures is None:
                cells.append("missing")
            else:
                mark = "" if figures["achieved"] >= figures["constraint"] else " (missed)"
                cells.append(f"{figures['achieved']:.2f}{mark}")
        lines.append(f"| `{clock}` | {', '.join(f'{t:g}' for t in sorted(targets))} | " + " | ".join(cells) + " |")
    # Add one row per check and apply the release rule
    passing = []
    for check in ("timing", "crossings", "hold", "placement"):
        cells = []
        for seed in seeds:
            value = runs[seed]["verdict"].get(check)
            cells.append("pass" if value == "0" else ("not run" if value is None else "fail"))
        lines.append(f"| {check} | | " + " | ".join(cells) + " |")
    for seed in seeds:
        verdict = runs[seed]["verdict"]
        if all(verdict.get(check) == "0" for check in ("timing", "crossings", "hold")):
            passing.append(seed)
    others = [seed for seed in passing if seed != committed]
    released = committed in passing and bool(others)
    lines.append("")
    lines.append(f"Seeds passing every check: {', '.join(passing) or 'none'}. Committed seed {committed}: "
                 f"{'pass' if committed in passing else 'fail'}. Release rule: {'met' if released else 'not met'}.")
    text = "\n".join(lines) + "\n"
    (flow_dir / "summary.md").write_text(text)
    print(text, end="")
    print(f"flow_report: summary in {flow_dir / 'summary.md'}")
    sys.exit(0 if released else 1)


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "pack":
        pack(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 4 and sys.argv[1] == "timing":
        timing(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 5 and sys.argv[1] == "pnr":
        pnr(sys.argv[2], sys.argv[3], sys.argv[4])
    elif len(sys.argv) >= 5 and sys.argv[1] == "summary":
        summary(sys.argv[2], sys.argv[3], sys.argv[4:])
    else:
        sys.exit("usage: flow_report.py pack REPORT LOG | timing REPORT TARGETS | pnr REPORT LOG STATUS | "
                 "summary FLOW_DIR COMMITTED SEED...")
