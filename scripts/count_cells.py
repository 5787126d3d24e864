#!/usr/bin/env python3
# ============================================================================
# count_cells.py : logic cells of a netlist by unit
# ============================================================================

import collections
import re
import sys
from pathlib import Path

# Buffers and ties are not logic, as in the sign-off's logic_cells
NOT_LOGIC = re.compile(r"sg13g2_(buf|tiehi|tielo|fill|decap|antennanp)")
FLOP = re.compile(r"sg13g2_s?df")
INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|[\w$]+)[ \t]*\(", re.M)


def main(path):
    text = Path(path).read_text()
    modules = re.findall(r"^module\s+(\w+)", text, re.M)
    counts = collections.Counter()
    units = collections.Counter()
    for master, name in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        if not master.startswith("sg13g2_"):
            counts["macros and blocks"] += 1
            continue
        if NOT_LOGIC.match(master):
            counts["buffers and ties"] += 1
            continue
        counts["logic cells"] += 1
        if FLOP.match(master):
            counts["registers"] += 1
            unit = name.lstrip("\\").split(".")[0] if "." in name else "(own)"
            units[unit] += 1

    print(f"netlist {path}, module {modules[0] if modules else '?'}")
    for key in ("logic cells", "registers", "buffers and ties", "macros and blocks"):
        print(f"  {key:<20} {counts[key]:>8}")
    # Gates lose their module's name in a flat netlist, registers keep it
    print("registers by unit")
    for unit, count in units.most_common():
        print(f"  {unit:<32} {count:>8}")


if __name__ == "__main__":
    main(sys.argv[1])
