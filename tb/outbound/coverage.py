#!/usr/bin/env python3
"""Line coverage of one RTL folder from a verilator_coverage lcov file"""

import sys
from pathlib import Path


def spans(numbers):
    text, start, last = [], None, None
    for number in sorted(numbers):
        if start is not None and number == last + 1:
            last = number
            continue
        if start is not None:
            text.append(str(start) if start == last else f"{start}-{last}")
        start = last = number
    if start is not None:
        text.append(str(start) if start == last else f"{start}-{last}")
    return ", ".join(text)


def main():
    if len(sys.argv) != 3:
        print("usage: coverage.py LCOV_FILE RTL_FOLDER")
        return 2
    info, folder = Path(sys.argv[1]), sys.argv[2].rstrip("/") + "/"

    # a line counts as hit when any of its points was hit, branch points are kept apart
    files, branches, current, path = {}, {}, None, None
    for number, line in enumerate(info.read_text().splitlines(), 1):
        line = line.strip()
        if line.startswith("SF:"):
            path = line[3:]
            current = files.setdefault(path, {}) if folder in path else None
            if current is not None:
                branches.setdefault(path, [])
        elif line.startswith("DA:"):
            fields = line[3:].split(",")
            if len(fields) < 2 or not fields[0].isdigit() or not fields[1].isdigit():
                print(f"coverage: cannot read line {number} of {info}: {line}")
                return 1
            if current is not None:
                source_line, count = int(fields[0]), int(fields[1])
                current[source_line] = current.get(source_line, 0) + count
        elif line.startswith("BRDA:"):
            fields = line[5:].split(",")
            if len(fields) != 4 or not fields[0].isdigit():
                print(f"coverage: cannot read line {number} of {info}: {line}")
                return 1
            if current is not None:
                branches[path].append((int(fields[0]), fields[3] not in ("0", "-")))
        elif line == "end_of_record":
            current = None

    if not files:
        print(f"coverage: no file of {folder} in {info}")
        return 1

    total = hit = 0
    print(f"{'file':<40} {'lines':>6} {'hit':>6} {'share':>7}")
    for path in sorted(files):
        lines = files[path]
        covered = sum(1 for count in lines.values() if count)
        total += len(lines)
        hit += covered
        print(f"{Path(path).name:<40} {len(lines):>6} {covered:>6} {100.0 * covered / len(lines):>6.1f}%")
    print(f"{'all of ' + folder:<40} {total:>6} {hit:>6} {100.0 * hit / total:>6.1f}%")
    for path in sorted(files):
        missed = [line for line, count in files[path].items() if not count]
        if missed:
            print(f"not hit in {Path(path).name}: lines {spans(missed)}")
    points = [point for path in branches for point in branches[path]]
    taken = sum(1 for point in points if point[1])
    print(f"branch points: {taken} of {len(points)} hit")
    for path in sorted(branches):
        missed = sorted({line for line, was_hit in branches[path] if not was_hit})
        if missed:
            print(f"branch point not hit in {Path(path).name}: lines {spans(missed)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
