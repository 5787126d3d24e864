#!/usr/bin/env python3
# ============================================================================
# sdc_inline.py : a grade's constraints with the file it reads inlined
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

# A grade's constraint file sets its variables and then reads release 2.0's
# file beside it. The hand-off holds one file a mode, so that read is
# replaced by the file's text. Reads inside that text stay as they are,
# since their files are handed off beside it.
SOURCE = re.compile(r"^source \[file join \[file dirname \[info script\]\] (\S+)\]\s*$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    source = Path(args.sdc)
    lines = []
    inlined = 0
    for line in source.read_text().splitlines(keepends=True):
        match = SOURCE.match(line)
        if match:
            included = source.parent / match.group(1)
            if not included.is_file():
                sys.exit(f"sdc_inline.py: {source} reads {included}, which is missing")
            lines.append(f"# {match.group(1)}\n")
            lines.append(included.read_text())
            inlined += 1
        else:
            lines.append(line)
    if inlined != 1:
        sys.exit(f"sdc_inline.py: {source} reads {inlined} files beside it, expected 1")
    Path(args.output).write_text("".join(lines))


if __name__ == "__main__":
    main()
