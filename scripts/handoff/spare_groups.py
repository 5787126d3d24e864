#!/usr/bin/env python3
# ============================================================================
# spare_groups.py : spare cell groups of the handed-off levels
# ============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def groups_of(path, prefix):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS", start)
    name = re.compile(re.escape(prefix) + r"(\d+)_")
    groups = defaultdict(list)
    for line in text[start:end].splitlines():
        match = COMPONENT.match(line)
        if not match:
            continue
        group = name.match(match.group(1))
        if group:
            groups[int(group.group(1))].append(
                (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units))
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", action="append", required=True, help="LEVEL=DEF")
    parser.add_argument("--prefix", default="spare_g")
    parser.add_argument("--flop", default="sg13g2_sdfrbpq_1")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    lines = ["Spare cell groups of the routed levels, centres in um from the level's origin",
             "",
             f"{'level':12s} {'group':>5s} {'x_um':>9s} {'y_um':>9s} {'cells':>6s} {'flops':>6s} {'ties':>5s}"]
    for design in args.design:
        level, path = design.split("=", 1)
        groups = groups_of(path, args.prefix)
        if not groups:
            print(f"spare_groups.py: no spare group in {path}", file=sys.stderr)
            return 1
        for index in sorted(groups):
            cells = groups[index]
            masters = Counter(master for master, _, _ in cells)
            x = sum(cell[1] for cell in cells) / len(cells)
            y = sum(cell[2] for cell in cells) / len(cells)
            ties = sum(count for master, count in masters.items() if "tie" in master)
            lines.append(f"{level:12s} {index:5d} {x:9.1f} {y:9.1f} {len(cells):6d} "
                         f"{masters[args.flop]:6d} {ties:5d}")
    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
