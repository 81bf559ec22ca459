#!/usr/bin/env python3
"""Run every planted fault against its check"""
import argparse
import shutil
import subprocess
import sys
import time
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
    result = subprocess.run(["yosys", "-q", "-p", "read_verilog -Irtl/include " + " ".join(sources)],
                            cwd=work, capture_output=True, text=True)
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", nargs="*", help="row ids to run")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    header, *body = [l for l in TABLE.read_text().splitlines() if l.strip()]
    names = header.split("\t")
    rows = [dict(zip(names, r.split("\t"))) for r in body]
    if args.only:
        rows = [r for r in rows if r["id"] in args.only]
    if not rows:
        sys.exit("mutants: no rows to run")

    base = ROOT / "build" / "mutants"

    # run each check once on a clean copy, so that a broken check cannot pass as a catch
    for check in sorted({r["check"] for r in rows if not r["note"].startswith("equivalent")}):
        work = copy_tree(base / f"clean-{check}")
        print(f"mutants: baseline make {check}", flush=True)
        result = subprocess.run(["make", "-C", str(work), check], capture_output=True, text=True,
                                timeout=args.timeout)
        if result.returncode != 0:
            print("\n".join((result.stdout + result.stderr).splitlines()[-20:]))
            sys.exit(f"mutants: baseline {check} fails on the clean design")
        shutil.rmtree(work, ignore_errors=True)

    caught = missed = gone = 0
    for row in rows:
        if row["note"].startswith("equivalent"):
            print(f"mutants: {row['id']} listed as {row['note']}, not run", flush=True)
            continue
        work = copy_tree(base / row["id"])
        where = plant(row, work)
        if where is None:
            print(f"mutants: {row['id']} line gone from {row['file']}, row retired", flush=True)
            gone += 1
            continue
        if not builds(row, work):
            print(f"mutants: {row['id']} does not build, row retired", flush=True)
            gone += 1
            continue
        print(f"mutants: {row['id']} {row['operator']} at {row['file']}:{where}, running make {row['check']}", flush=True)
        start = time.time()
        try:
            result = subprocess.run(["make", "-C", str(work), row["check"]], capture_output=True,
                                    text=True, timeout=args.timeout)
            failed = result.returncode != 0
            tail = (result.stdout + result.stderr).strip().splitlines()[-3:]
        except subprocess.TimeoutExpired:
            failed, tail = True, ["time-out"]
        took = time.time() - start
        if failed:
            caught += 1
            print(f"mutants: {row['id']} caught in {took:.0f} s: {' | '.join(tail)}", flush=True)
        else:
            missed += 1
            print(f"mutants: {row['id']} MISSED ({row['check']} passed in {took:.0f} s)", flush=True)
        shutil.rmtree(work, ignore_errors=True)

    print(f"mutants: {caught} caught, {missed} missed, {gone} retired")
    print(f"{caught} passed, {missed} failed")
    live = caught + missed
    sys.exit(1 if missed or live < 3 else 0)


if __name__ == "__main__":
    main()
