#!/usr/bin/env python3
# ============================================================================
# check_route.py : router violations, unrouted nets and routed slack
# ============================================================================

import argparse
import re
import sys
from pathlib import Path


def pending_rows(path):
    rows = set()
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            rows.add(line.split()[0])
    return rows


def read_timing(path):
    """Rows of the flow's timing summary: clock, setup WNS, hold WNS."""
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split()[:2] != ["clock", "wns_ns"]:
        raise ValueError(f"{path}: not a timing summary")
    rows = []
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 6:
            raise ValueError(f"{path}: unparsed line '{line}'")
        rows.append((fields[0], float(fields[1]), float(fields[4])))
    if not rows:
        raise ValueError(f"{path}: no clock")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--reports", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--stage", default="11_eco", help="stage whose reports are read")
    args = parser.parse_args()
    reports = Path(args.reports)
    pending = pending_rows(args.pending)
    failed = 0

    def item(name, ok, text):
        nonlocal failed
        row = f"{args.level}:route:{name}"
        if ok:
            print(f"PASS  {row}: {text}")
        elif row in pending:
            print(f"OPEN  {row}: {text} (listed as pending)")
        else:
            print(f"FAIL  {row}: {text}")
            failed += 1

    drc = (reports / f"{args.stage}_drc.rpt").read_text()
    markers = len(re.findall(r"^\s*violation type", drc, re.MULTILINE))
    if drc.strip() and not markers:
        raise SystemExit(f"check_route: {reports / (args.stage + '_drc.rpt')} has text but no marker it can read")
    item("drc", markers == 0, f"{markers} router violations")

    unrouted = [n for n in (reports / f"{args.stage}.unrouted").read_text().splitlines() if n.strip()]
    item("unrouted", not unrouted, f"{len(unrouted)} unrouted nets {unrouted[:3]}")

    for clock, setup, hold in read_timing(reports / f"{args.stage}.timing"):
        item(f"setup:{clock}", setup >= 0.0, f"worst setup slack {setup:.3f} ns")
        item(f"hold:{clock}", hold >= 0.0, f"worst hold slack {hold:.3f} ns")

    print(f"{args.level}: {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
