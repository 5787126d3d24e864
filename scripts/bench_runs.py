#!/usr/bin/env python3
# ============================================================================
# bench_runs.py : testbench runs outside the sign-off set
# ============================================================================

import argparse
import json
import os
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path


def run_one(simulator, files, top, plusargs, log):
    log.parent.mkdir(parents=True, exist_ok=True)
    listing = log.with_suffix(".f")
    listing.write_text("\n".join(files) + "\n")
    command = [word.format(files=listing, top=top) for word in shlex.split(simulator)] + plusargs
    with open(log, "w") as out:
        out.write("# " + " ".join(command) + "\n")
        out.flush()
        try:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=1800).returncode
        except subprocess.TimeoutExpired:
            return "timed out"
    lines = [line.strip() for line in open(log, errors="replace") if line.strip()]
    if status != 0:
        return f"exit {status}"
    if any(line.startswith("BENCH FAIL") for line in lines):
        return "BENCH FAIL"
    if "BENCH PASS" not in lines:
        return "no BENCH PASS"
    return ""


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", action="append", required=True, help="design file of a grade")
    parser.add_argument("--models", nargs="*", default=[], help="cell and macro models")
    parser.add_argument("--run", action="append", default=[], help="+test name of the port-level bench")
    parser.add_argument("--unit", action="append", default=[],
                        help="TOP=FILE: a unit bench of its own, with the design's RTL and bench files")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--simulator", default=os.environ.get("FLK_CHECK_SIM", ""))
    args = parser.parse_args(argv)

    if not args.simulator:
        print("FAIL  bench runs: no simulator command (--simulator or FLK_CHECK_SIM)")
        return 1
    if not args.run and not args.unit:
        print("FAIL  bench runs: no run given")
        return 1

    jobs = []
    for design_file in args.design:
        design = json.loads(Path(design_file).read_text())
        grade = Path(design_file).stem
        period = design["clocks"][0]["period_ns"]
        rtl = list(design["files"])
        bench = list(design["bench"]["files"])
        for name in args.run:
            jobs.append((f"{grade} {name}", args.models + rtl + bench, design["bench"]["top"],
                         [f"+test={name}", f"+period_ns={period}"], Path(args.work) / grade / f"{name}.log"))
        for entry in args.unit:
            top, _, path = entry.partition("=")
            if not path:
                print(f"FAIL  bench runs: --unit {entry} is not TOP=FILE")
                return 1
            # The unit bench takes the port-level bench's package and AXI master
            jobs.append((f"{grade} {top}", args.models + rtl + bench + [path], top,
                         [f"+period_ns={period}"], Path(args.work) / grade / f"{top}.log"))

    missing = sorted({f for _, files, _, _, _ in jobs for f in files if not Path(f).is_file()})
    if missing:
        for path in missing:
            print(f"FAIL  bench runs: no file {path}")
        return 1

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: run_one(args.simulator, job[1], job[2], job[3], job[4]), jobs))

    failed = 0
    for (name, _, _, _, log), problem in zip(jobs, results):
        if problem:
            failed += 1
            print(f"FAIL  {name:40s} {problem}, see {log}")
        else:
            print(f"PASS  {name}")
    print(f"{len(jobs) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
