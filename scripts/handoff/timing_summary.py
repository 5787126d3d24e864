#!/usr/bin/env python3
# ============================================================================
# timing_summary.py : slack table of every level, mode and corner
# ============================================================================

import argparse
import sys
from pathlib import Path

FIGURES = ("setup_slack_ns", "setup_tns_ns", "setup_failing",
           "hold_slack_ns", "hold_tns_ns", "hold_failing")
TITLES = ("setup_ns", "setup_tns", "failing", "hold_ns", "hold_tns", "failing")
RC = {"slow": "maximum", "fast": "minimum", "typ": "nominal"}


def read_session(path):
    """({figure: value}, [(side, slack, start, end)]) of one session file"""
    figures = {}
    paths = []
    if not Path(path).is_file():
        return figures, paths
    for line in open(path, errors="replace"):
        words = line.split()
        if len(words) == 3 and words[0] == "figure":
            try:
                value = float(words[2])
            except ValueError:
                continue
            # The timer gives an infinite slack where no path is timed
            if abs(value) < 1e6:
                figures[words[1]] = value
        elif len(words) == 5 and words[0] == "path":
            paths.append((words[1], float(words[2]), words[3], words[4]))
    return figures, paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--session", action="append", required=True, help="SCOPE,MODE,CORNER=FILE")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    sessions = []
    for value in args.session:
        key, sep, path = value.partition("=")
        names = key.split(",")
        if not sep or len(names) != 3:
            sys.exit(f"timing_summary: --session wants SCOPE,MODE,CORNER=FILE, not {value}")
        sessions.append((*names, path))

    corners = sorted({corner for _, _, corner, _ in sessions}, key=lambda name: list(RC).index(name))
    lines = [
        "Routed timing of each level and of the flat hierarchy",
        "",
        "Slack and total negative slack in ns. " + ", ".join(
            f"{corner} with {RC[corner]} RC" for corner in corners) + ".",
        "Setup covers every late check and hold every early one, and failing",
        "counts the endpoints with negative slack.",
        "",
        f"{'scope':<12} {'mode':<6} {'corner':<6} " + " ".join(f"{title:>9}" for title in TITLES),
    ]
    missing = []
    worst = []
    for scope, mode, corner, path in sessions:
        figures, paths = read_session(path)
        cells = []
        for figure in FIGURES:
            if figure not in figures:
                cells.append(f"{'missing':>9}")
                missing.append(f"{scope} {mode} {corner} {figure}")
            elif figure.endswith("failing"):
                cells.append(f"{int(figures[figure]):>9d}")
            else:
                cells.append(f"{figures[figure]:>9.3f}")
        lines.append(f"{scope:<12} {mode:<6} {corner:<6} " + " ".join(cells))
        for side in ("setup", "hold"):
            found = [path for path in paths if path[0] == side]
            if not found:
                missing.append(f"{scope} {mode} {corner} worst {side} paths")
            worst += [(scope, mode, corner, *path) for path in found]

    lines += [
        "",
        "Worst paths, one for each endpoint",
        "",
        f"{'scope':<12} {'mode':<6} {'corner':<6} {'side':<6} {'slack':>8}  start -> end",
    ]
    for scope, mode, corner, side, slack, start, end in worst:
        lines.append(f"{scope:<12} {mode:<6} {corner:<6} {side:<6} {slack:>8.3f}  {start} -> {end}")

    # An incomplete table is printed but never left behind as the summary
    text = "\n".join(lines) + "\n"
    output = Path(args.output)
    if missing:
        output.unlink(missing_ok=True)
        print(text)
        for item in missing:
            print(f"missing: {item}")
        print(f"timing_summary: {len(missing)} figures missing, {args.output} not written")
        return 1
    output.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
