#!/usr/bin/env python3
# ============================================================================
# utilization.py : standard-cell utilization of a partition's layout
# ============================================================================

import argparse
import sys
from pathlib import Path

from layout import Layout, read_masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--level", default="flk_stream")
    parser.add_argument("--max", type=float, required=True, help="percent")
    parser.add_argument("--min", type=float, required=True, help="percent")
    parser.add_argument("--spare-prefix", default="spare_g")
    parser.add_argument("--pending", default=None, help="pending list, whose row NAME:utilization stays open")
    parser.add_argument("--name", default=None, help="configuration name of the pending row")
    args = parser.parse_args()

    try:
        masters = read_masters(args.lef)
        layout = Layout(args.def_file)
        core = layout.core_area()
        cells, macros = layout.areas(masters)
        spares, spare_area = layout.spare_area(masters, args.spare_prefix)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL  {args.level + ' utilization pct':44s} {'none':>12s}  {error}")
        return 1

    percent = 100.0 * cells / (core - macros)
    state = "routed" if layout.routed else "not routed, so the figure is not final"
    # Spare cells take rows like any other cell, so they count
    spared = f", spares {spares} cells of {spare_area:.0f} um2 counted" if spares else ""
    detail = (f"band {args.min:.1f} to {args.max:.1f}, {cells:.0f} um2 of cells in "
              f"{core - macros:.0f} um2{spared}, {state}")
    verdict = "PASS" if args.min <= percent <= args.max and layout.routed else "FAIL"

    # An out-of-band figure that the pending list names stays open
    if verdict == "FAIL" and args.pending and layout.routed:
        row = f"{args.name or args.level}:utilization"
        rows = {line.split()[0] for line in Path(args.pending).read_text().splitlines()
                if line.strip() and not line.startswith("#")}
        if row in rows:
            verdict = "OPEN"
            detail += f", listed as pending ({row})"
    print(f"{verdict:4s}  {args.level + ' utilization pct':44s} {percent:12.2f}  {detail}")
    return 0 if verdict in ("PASS", "OPEN") else 1


if __name__ == "__main__":
    sys.exit(main())
