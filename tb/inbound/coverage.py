#!/usr/bin/env python3
"""Line coverage of rtl/inbound from an lcov file written by verilator_coverage."""

import sys
from collections import defaultdict


def ranges(numbers):
    spans = []
    for number in sorted(numbers):
        if spans and number == spans[-1][1] + 1:
            spans[-1][1] = number
        else:
            spans.append([number, number])
    return ", ".join(str(a) if a == b else f"{a}-{b}" for a, b in spans)


def main():
    if len(sys.argv) != 3:
        print("usage: coverage.py LCOV_FILE FOLDER")
        return 2
    path, folder = sys.argv[1], sys.argv[2].rstrip("/") + "/"

    # count each source line once, hit when any of its points was hit
    lines = defaultdict(dict)
    current = None
    with open(path) as info:
        for number, text in enumerate(info, 1):
            text = text.strip()
            if text.startswith("SF:"):
                current = text[3:]
            elif text.startswith("DA:"):
                fields = text[3:].split(",")
                if current is None or len(fields) < 2:
                    print(f"coverage: cannot read line {number} of {path}: {text}")
                    return 1
                line, hits = int(fields[0]), int(fields[1])
                lines[current][line] = lines[current].get(line, 0) + hits
            elif text == "end_of_record":
                current = None

    wanted = {name: hits for name, hits in lines.items() if folder in name}
    if not wanted:
        print(f"coverage: no line of {folder} in {path}")
        return 1

    total = covered = 0
    print(f"{'file':40} {'lines':>6} {'hit':>6} {'share':>7}")
    for name in sorted(wanted):
        hits = wanted[name]
        hit = sum(1 for count in hits.values() if count > 0)
        total += len(hits)
        covered += hit
        short = name[name.index(folder):]
        print(f"{short:40} {len(hits):6} {hit:6} {100.0 * hit / len(hits):6.1f}%")
        missed = [line for line, count in hits.items() if count == 0]
        if missed:
            print(f"  never run: lines {ranges(missed)}")
    print(f"{'total':40} {total:6} {covered:6} {100.0 * covered / total:6.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
