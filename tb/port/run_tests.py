#!/usr/bin/env python3
"""Port unit test runner"""
import argparse
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor, as_completed
from pathlib import Path


def read_misses(path):
    misses = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        name, _, reason = text.partition(" ")
        if not reason.strip():
            sys.exit(f"{path}:{number}: {name} has no reason")
        misses[name] = reason.strip()
    return misses


def run_one(binary, name, out, seed, timeout, coverage):
    log = out / f"{name}.log"
    command = [str(binary), f"+TEST={name}", f"+SEED={seed}"]
    if coverage:
        command.append(f"+verilator+coverage+file+{out / 'coverage' / (name + '.dat')}")
    start = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
        text = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired as error:
        text = (error.stdout or b"").decode(errors="replace") + f"\ntimed out after {timeout} s\n"
        code = -1
    log.write_text(text)
    passed = code == 0 and f"{name} PASS" in text.splitlines()
    return name, passed, time.time() - start


def line_coverage(out, files, prefix):
    info = out / "coverage.info"
    command = ["verilator_coverage", "--write-info", str(info)] + [str(f) for f in files]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not info.exists():
        sys.exit("port-test: verilator_coverage failed\n" + result.stdout + result.stderr)
    per_file = {}
    name = None
    for line in info.read_text().splitlines():
        if line.startswith("SF:"):
            name = line[3:]
        elif line.startswith("DA:") and name and f"{prefix.rstrip('/')}/" in name:
            number, hits = line[3:].split(",")[:2]
            lines = per_file.setdefault(Path(name).name, {})
            lines[number] = lines.get(number, 0) + int(hits)
    if not per_file:
        sys.exit(f"port-test: no coverage lines found under {prefix}")
    report = []
    total = hit = 0
    for name in sorted(per_file):
        count = len(per_file[name])
        covered = sum(1 for h in per_file[name].values() if h > 0)
        total += count
        hit += covered
        report.append(f"{name:24s} {covered:5d} of {count:5d} lines  {100.0 * covered / count:5.1f}%")
    report.append(f"{'total':24s} {hit:5d} of {total:5d} lines  {100.0 * hit / total:5.1f}%")
    (out / "line_coverage.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    print(f"port-test: line coverage of {prefix}: {100.0 * hit / total:.1f}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("binary")
    parser.add_argument("--out", required=True)
    parser.add_argument("--misses", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=120)
    parser.add_argument("--coverage", metavar="RTL_DIR",
                        help="collect line coverage and report it for RTL_DIR")
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    if args.coverage:
        (out / "coverage").mkdir(exist_ok=True)
        for old in (out / "coverage").glob("*.dat"):
            old.unlink()
    listing = subprocess.run([args.binary, "+LIST"], capture_output=True, text=True, check=True)
    names = [l.split()[1] for l in listing.stdout.splitlines() if l.startswith("test ")]
    if not names:
        sys.exit("port-test: the testbench lists no tests")
    misses = read_misses(args.misses)
    unknown = sorted(set(misses) - set(names))
    if unknown:
        sys.exit(f"port-test: known misses name no test: {' '.join(unknown)}")
    if args.only:
        names = [n for n in names if n in args.only]

    print(f"port-test: {len(names)} tests, seed {args.seed}, {args.jobs} at a time", flush=True)
    results = {}
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [pool.submit(run_one, args.binary, n, out, args.seed, args.timeout, args.coverage)
                for n in names]
        for job in as_completed(jobs):
            name, passed, seconds = job.result()
            results[name] = passed
            mark = "PASS" if passed else "FAIL"
            note = ""
            if not passed:
                note = " (known miss)" if name in misses else " (see " + str(out / name) + ".log)"
            print(f"{name} {mark} in {seconds:.1f} s{note}", flush=True)

    failed = sorted(n for n in names if not results[n])
    passed = len(names) - len(failed)
    new = [n for n in failed if n not in misses]
    fixed = [n for n in names if results[n] and n in misses]
    print(f"port-test: failing as listed in {args.misses}: {len(failed) - len(new)}")
    for name in new:
        print(f"port-test: {name} fails and is not a listed miss")
    for name in fixed:
        print(f"port-test: {name} passes but is listed as a miss; take it off the list")
    if args.coverage:
        line_coverage(out, sorted((out / "coverage").glob("*.dat")), args.coverage)
    print(f"{passed} passed, {len(failed)} failed")
    return 1 if new or fixed else 0


if __name__ == "__main__":
    sys.exit(main())
