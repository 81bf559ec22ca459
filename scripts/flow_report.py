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


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "pack":
        pack(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 4 and sys.argv[1] == "timing":
        timing(sys.argv[2], sys.argv[3])
    else:
        sys.exit("usage: flow_report.py pack REPORT LOG | timing REPORT TARGETS")
