#!/usr/bin/env python3
# ============================================================================
# run_record.py : one row of runs/runs.csv from a stage's reports
# ============================================================================

import argparse
import csv
import re
import subprocess
from pathlib import Path

COLUMNS = ["run", "commit", "stage", "wns_ns", "tns_ns", "hold_ns", "overflow",
           "drc", "area_um2", "cells"]


def commit():
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    # A + marks sources of the flow that differ from the commit
    dirty = subprocess.run(["git", "status", "--porcelain", "--", "rtl", "constraints", "flow",
                            "tools", "scripts", "Makefile"], capture_output=True, text=True)
    return head.stdout.strip() + ("+" if dirty.stdout.strip() else "")


def figure(path, pattern):
    if not path.is_file():
        return None
    match = re.search(pattern, path.read_text(), re.M)
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", required=True, choices=["synth", "place"])
    parser.add_argument("--append", action="store_true")
    args = parser.parse_args()

    reports = Path("build") / args.level / "reports"
    row = dict.fromkeys(COLUMNS, "-")
    row.update(run=args.run, commit=commit(), stage=f"{args.level} {args.stage}")
    row["cells"] = figure(reports / "1_synth_count.txt", r"logic cells\s+(\d+)") or "-"

    if args.stage == "place":
        timing = reports / "7_place.timing"
        if timing.is_file():
            lines = [line.split() for line in timing.read_text().splitlines()[1:] if line.strip()]
            row["wns_ns"] = f"{min(float(line[1]) for line in lines):.3f}"
            row["tns_ns"] = f"{sum(float(line[2]) for line in lines):.3f}"
        row["area_um2"] = figure(reports / "7_place.util", r"cell_area_um2\s+([\d.]+)") or "-"
    else:
        usage = reports / "1_synth_cells.txt"
        if usage.is_file():
            cells = re.findall(r"^\s*\d+\s+([\d.]+)\s+(sg13g2_\w+)", usage.read_text(), re.M)
            row["area_um2"] = f"{sum(float(area) for area, _ in cells):.1f}"

    table = Path("runs/runs.csv")
    if args.append:
        new = not table.is_file()
        with table.open("a", newline="") as out:
            writer = csv.DictWriter(out, fieldnames=COLUMNS)
            if new:
                writer.writeheader()
            writer.writerow(row)
    print(",".join(row[c] for c in COLUMNS))


if __name__ == "__main__":
    main()
