#!/usr/bin/env python3
"""Draw planted faults into the committed table"""
import argparse
import hashlib
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import operators  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]
TABLE = ROOT / "tests" / "mutants.tsv"
HEADER = "id\tfile\tline\tline_sha1\toperator\tcheck\tnote\n"


def line_hash(text):
    return hashlib.sha1(text.strip().encode()).hexdigest()[:12]


def candidates(path, ops):
    lines = path.read_text().splitlines()
    found = []
    for number, text in enumerate(lines, start=1):
        stripped = text.strip()
        if not stripped or stripped.startswith(("//", "#", "`")):
            continue
        for op in ops:
            if op(text) is not None:
                found.append((number, text, op.__name__))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--file", required=True, help="file to plant in, relative to the repository")
    parser.add_argument("--check", required=True, help="make target that must catch the fault")
    parser.add_argument("--kind", choices=["rtl", "lpf", "flow"], required=True)
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--count", type=int, default=1)
    args = parser.parse_args()

    ops = {"rtl": operators.RTL_OPERATORS, "lpf": operators.LPF_OPERATORS,
           "flow": operators.FLOW_OPERATORS}[args.kind]
    path = ROOT / args.file
    pool = candidates(path, ops)
    if not pool:
        sys.exit(f"draw: no line of {args.file} takes a {args.kind} operator")

    if not TABLE.exists():
        TABLE.write_text(HEADER)
    rows = [r for r in TABLE.read_text().splitlines()[1:] if r.strip()]
    next_id = 1 + max([int(r.split("\t")[0][1:]) for r in rows] or [0])
    taken = {(r.split("\t")[1], r.split("\t")[3]) for r in rows}

    rng = random.Random(args.seed)
    added = 0
    for number, text, op_name in rng.sample(pool, len(pool)):
        if added == args.count:
            break
        key = (args.file, line_hash(text))
        if key in taken:
            continue
        taken.add(key)
        with TABLE.open("a") as table:
            table.write(f"M{next_id}\t{args.file}\t{number}\t{line_hash(text)}\t{op_name}\t{args.check}\t-\n")
        print(f"draw: M{next_id} {args.file}:{number} {op_name} -> {args.check}")
        next_id += 1
        added += 1
    if added < args.count:
        sys.exit("draw: pool exhausted")


if __name__ == "__main__":
    main()
