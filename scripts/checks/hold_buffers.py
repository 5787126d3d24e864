#!/usr/bin/env python3
# ============================================================================
# hold_buffers.py : hold-repair cell area against a level's budget
# ============================================================================

import argparse
import re
import sys

import liberty
from layout import Layout, read_masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--level", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--prefix", default="hold")
    parser.add_argument("--spare-prefix", default="spare_g")
    parser.add_argument("--max", type=float, required=True, help="percent of the standard-cell area")
    parser.add_argument("--tree-fanout", type=int, default=64)
    args = parser.parse_args()
    name = f"{args.level} hold buffers pct"

    try:
        masters = read_masters(args.lef)
        cells = liberty.read_pins(args.lib)
        layout = Layout(args.def_file, with_nets=True)
        standard, _ = layout.areas(masters)
        spares, spare_area = layout.spare_area(masters, args.spare_prefix)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL  {name:44s} {'none':>12s}  {error}")
        return 1

    # Hold repair follows the clock tree, so a layout without one has no
    # figure yet
    clocks = {cell: liberty.clock_pins(pins) for cell, pins in cells.items()}
    net, count = layout.widest_clock_net(clocks)
    if count == 0 or count > args.tree_fanout:
        print(f"FAIL  {name:44s} {'none':>12s}  need a built clock tree: net {net} "
              f"drives {count} register clock pins")
        return 1

    # Hold cells are named by the repair, whatever the hierarchy above them
    pattern = re.compile(r"(^|[./])" + re.escape(args.prefix) + r"[0-9_]")
    hold = 0.0
    found = 0
    for instance, master in layout.components.items():
        if pattern.search(instance.replace("\\", "")):
            width, height, _ = masters[master]
            hold += width * height
            found += 1

    # Spare cells are no logic until an ECO uses them, so they stay out of
    # the area that the hold buffers are measured against
    standard -= spare_area
    if standard <= 0:
        print(f"FAIL  {name:44s} {'none':>12s}  no standard cells")
        return 1
    percent = 100.0 * hold / standard
    verdict = "PASS" if percent <= args.max else "FAIL"
    detail = f"limit {args.max:.1f}, {found} cells of {hold:.0f} um2 in {standard:.0f} um2 of standard cells"
    if spares:
        detail += f", spares {spares} cells of {spare_area:.0f} um2 not counted"
    print(f"{verdict:4s}  {name:44s} {percent:12.2f}  {detail}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
