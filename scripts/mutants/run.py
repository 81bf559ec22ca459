#!/usr/bin/env python3
"""Run every planted fault against its check"""
import argparse
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor, as_completed
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import operators  # noqa: E402
from draw import TABLE, ROOT, line_hash  # noqa: E402


def copy_tree(work):
    # take the committed design, so edits in progress in the work tree never leak in
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    archive = subprocess.run(["git", "archive", "HEAD"], cwd=ROOT, check=True, capture_output=True).stdout
    subprocess.run(["tar", "-x", "-C", str(work)], input=archive, check=True)
    return work


def builds(row, work):
    # parse the planted unit alone: a fault that does not parse leaves the table
    if not row["file"].startswith("rtl/"):
        return True
    unit = Path(row["file"]).parent
    sources = sorted(str(p.relative_to(work)) for p in (work / unit).glob("*.v"))
    try:
        result = subprocess.run(["yosys", "-q", "-p", "read_verilog -Irtl/include " + " ".join(sources)],
                                cwd=work, capture_output=True, text=True, timeout=120)
    except subprocess.TimeoutExpired:
        return False
    return result.returncode == 0


def plant(row, work):
    target = work / row["file"]
    lines = target.read_text().splitlines(keepends=True)
    matches = [i for i, t in enumerate(lines) if line_hash(t) == row["line_sha1"]]
    if not matches:
        return None
    index = min(matches, key=lambda i: abs(i + 1 - int(row["line"])))
    faulty = operators.BY_NAME[row["operator"]](lines[index].rstrip("\n"))
    if faulty is None:
        return None
    lines[index] = faulty + "\n"
    target.write_text("".join(lines))
    return index + 1


def run_check(work, check, timeout):
    try:
        result = subprocess.run(["make", "-C", str(work), check], capture_output=True, text=True,
                                timeout=timeout)
        return result.returncode != 0, (result.stdout + result.stderr).strip().splitlines()
    except subprocess.TimeoutExpired:
        return True, ["time-out"]


def baseline(base, check, timeout):
    work = copy_tree(base / f"clean-{check}")
    failed, lines = run_check(work, check, timeout)
    shutil.rmtree(work, ignore_errors=True)
    return check, failed, lines


def trial(base, row, timeout):
    work = copy_tree(base / row["id"])
    where = plant(row, work)
    if where is None:
        shutil.rmtree(work, ignore_errors=True)
        return row, "retired", f"line gone from {row['file']}"
    if not builds(row, work):
        shutil.rmtree(work, ignore_errors=True)
        return row, "retired", "does not build"
    start = time.time()
    failed, lines = run_check(work, row["check"], timeout)
    shutil.rmtree(work, ignore_errors=True)
    took = time.time() - start
    where_text = f"{row['operator']} at {row['file']}:{where}"
    if failed:
        return row, "caught", f"{where_text} caught by {row['check']} in {took:.0f} s: {' | '.join(lines[-2:])}"
    return row, "missed", f"{where_text} MISSED, {row['check']} passed in {took:.0f} s"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", nargs="*", help="row ids to run")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--jobs", type=int, default=6)
    args = parser.parse_args()

    header, *body = [l for l in TABLE.read_text().splitlines() if l.strip()]
    names = header.split("\t")
    rows = [dict(zip(names, r.split("\t"))) for r in body]
    if args.only:
        rows = [r for r in rows if r["id"] in args.only]
    if not rows:
        sys.exit("mutants: no rows to run")
    for row in rows:
        if row["note"].startswith(("equivalent", "does not build")):
            print(f"mutants: {row['id']} listed as {row['note']}, not run", flush=True)
    live_rows = [r for r in rows if not r["note"].startswith(("equivalent", "does not build"))]

    base = ROOT / "build" / "mutants"
    pool = ThreadPoolExecutor(max_workers=args.jobs)

    # run each check once on a clean copy, so that a broken check cannot pass as a catch
    checks = sorted({r["check"] for r in live_rows})
    print(f"mutants: baselines of {len(checks)} checks, {args.jobs} at a time", flush=True)
    for check, failed, lines in pool.map(lambda c: baseline(base, c, args.timeout), checks):
        if failed:
            print("\n".join(lines[-20:]))
            sys.exit(f"mutants: baseline {check} fails on the clean design")
        print(f"mutants: baseline {check} passes", flush=True)

    counts = {"caught": 0, "missed": 0, "retired": 0}
    caught_kinds = set()
    futures = [pool.submit(trial, base, row, args.timeout) for row in live_rows]
    for future in as_completed(futures):
        row, status, text = future.result()
        counts[status] += 1
        if status == "caught":
            caught_kinds.add("rtl" if row["file"].startswith("rtl/") else "constraints or flow")
        print(f"mutants: {row['id']} {text}", flush=True)

    print(f"mutants: {counts['caught']} caught, {counts['missed']} missed, {counts['retired']} retired")
    problems = []
    if counts["caught"] + counts["missed"] < 3:
        problems.append("fewer than three live faults")
    if "constraints or flow" not in caught_kinds:
        problems.append("no caught fault in constraints or flow settings")
    for problem in problems:
        print(f"mutants: FAIL {problem}")
    print(f"{counts['caught']} passed, {counts['missed']} failed")
    sys.exit(1 if counts["missed"] or problems else 0)


if __name__ == "__main__":
    main()
