#!/usr/bin/env python3
# ============================================================================
# spef_corner.py : corner SPEF from the nominal extraction
# ============================================================================

import argparse
import sys


def scale(source, target, factor):
    section = None
    with open(source, errors="replace") as text, open(target, "w") as out:
        for line in text:
            words = line.split()
            if words and words[0].startswith("*"):
                section = words[0]
                if section == "*D_NET" and len(words) == 3:
                    line = f"*D_NET {words[1]} {float(words[2]) * factor:.6g}\n"
                elif section == "*C_UNIT" and words[1:] != ["1", "PF"]:
                    raise ValueError(f"{source}: capacitance unit {' '.join(words[1:])}, expected 1 PF")
            elif section == "*CAP" and len(words) in (3, 4):
                words[-1] = f"{float(words[-1]) * factor:.6g}"
                line = " ".join(words) + "\n"
            out.write(line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("--capacitance", type=float, required=True, help="factor on every capacitance")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    try:
        scale(args.spef, args.output, args.capacitance)
    except (OSError, ValueError) as error:
        print(f"spef_corner: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
