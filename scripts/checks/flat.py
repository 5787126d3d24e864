#!/usr/bin/env python3
# ============================================================================
# flat.py : runs one flat timing check per mode and corner
# ============================================================================

import argparse
import os
import shlex
import subprocess
import sys
from pathlib import Path

CHECKS = ("flat_timing", "clock_tree", "clock_offsets", "clock_slew", "schedule_margins")


def pairs(values, what):
    table = {}
    for value in values:
        key, sep, rest = value.partition("=")
        if not sep or not rest:
            sys.exit(f"{what} wants NAME=VALUE, not {value}")
        table[key] = rest
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=CHECKS)
    parser.add_argument("--top", default="flk_top")
    parser.add_argument("--instances", default="u_stream0 u_stream1 u_stream2 u_stream3")
    parser.add_argument("--netlist", action="append", required=True,
                        help="the top's netlist first, then the partition's")
    parser.add_argument("--top-spef", action="append", default=[], help="CORNER=FILE")
    parser.add_argument("--block-spef", action="append", default=[], help="CORNER=FILE")
    parser.add_argument("--libs", action="append", required=True, help="CORNER=FILES")
    parser.add_argument("--mode", action="append", required=True, help="MODE=SDC")
    parser.add_argument("--block-sdc", action="append", default=[])
    parser.add_argument("--tree-fanout", type=int, default=64)
    parser.add_argument("--work", required=True)
    parser.add_argument("--tool", default=os.environ.get("FLK_CHECK_PNR", ""))
    parser.add_argument("--set", action="append", default=[], help="NAME=VALUE for the script")
    args = parser.parse_args()

    if not args.tool:
        sys.exit(f"{args.check}: no timing tool command (--tool or FLK_CHECK_PNR)")
    script = Path(__file__).with_name(args.check + ".tcl")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    libs = pairs(args.libs, "--libs")
    modes = pairs(args.mode, "--mode")
    top_spef = pairs(args.top_spef, "--top-spef")
    block_spef = pairs(args.block_spef, "--block-spef")
    extra = pairs(args.set, "--set")

    inputs = list(args.netlist) + list(modes.values()) + list(args.block_sdc)
    for corner in libs:
        inputs += libs[corner].split()
        for spefs in (top_spef, block_spef):
            if corner not in spefs:
                sys.exit(f"{args.check}: no parasitics for corner {corner}")
            inputs.append(spefs[corner])

    failed = False
    missing = [name for name in inputs if not Path(name).is_file()]
    for name in missing:
        print(f"FAIL  {'input file':44s} {'missing':>12s}  {name}")
        failed = True
    if missing:
        print(f"{args.check}: FAIL")
        return 1

    # One session for each mode and corner, because one session with two
    # corners mixes their generated clocks' latencies
    for mode, sdc in modes.items():
        for corner, files in libs.items():
            env = dict(os.environ)
            env.update({f"CHECK_{key.upper()}": value for key, value in extra.items()})
            env.update({
                "FLAT_TOP": args.top,
                "FLAT_INSTANCES": args.instances,
                "FLAT_NETLISTS": " ".join(args.netlist),
                "FLAT_LIBS": files,
                "FLAT_SDC": sdc,
                "FLAT_BLOCK_SDC": " ".join(args.block_sdc),
                "FLAT_TOP_SPEF": top_spef[corner],
                "FLAT_BLOCK_SPEF": block_spef[corner],
                "FLAT_MODE": mode,
                "FLAT_CORNER": corner,
                "FLAT_TREE_FANOUT": str(args.tree_fanout),
            })
            log = work / f"{args.check}_{mode}_{corner}.log"
            command = shlex.split(args.tool) + [str(script)]
            with open(log, "w") as out:
                status = subprocess.run(command, env=env, stdout=out, stderr=subprocess.STDOUT).returncode
            items = [line.rstrip() for line in open(log, errors="replace")
                     if line.startswith(("PASS", "FAIL", "NOTE"))]
            for line in items:
                print(line)
            if status != 0 or not items or any(line.startswith("FAIL") for line in items):
                failed = True
            if status != 0 and not any(line.startswith("FAIL") for line in items):
                print(f"FAIL  {mode + ' ' + corner + ' session':44s} {'exit ' + str(status):>12s}  see {log}")

    print(f"{args.check}: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
