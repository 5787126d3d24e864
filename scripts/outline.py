#!/usr/bin/env python3
# ============================================================================
# outline.py : die, core and partition places of both levels
# ============================================================================

import math
import os
import sys

# ----------------------------------------------------------------------------
# Grids (um)
# ----------------------------------------------------------------------------
SITE = 0.48
ROW = 3.78
TRACK = 0.42

# ----------------------------------------------------------------------------
# Outlines (um)
# ----------------------------------------------------------------------------
# Release 1.0's outline: the partition holds its routed cells at 66% beside
# the two line-buffer banks in 123 rows, and the column takes the rest of a
# 1.6:1 die, which its wires needed (plan, section 7.1). The compact outline
# of release 2.0 stacks partitions of 112 rows in a die of at most 5.6 mm2
# (plan, section 7.9). FLK_OUTLINE selects one; make sets it from OUTLINE.
# A speed grade (FLK_GRADE, from GRADE) keeps its outline in folders of its
# own, as does a later release of it (FLK_REL, from REL).
OUTLINES = {
    "release": {"stream": (1813.44, 472.50), "column": 1380.00, "area_max_mm2": 7.0, "suffix": ""},
    "compact": {"stream": (1991.04, 430.92), "column": 936.48, "area_max_mm2": 5.6, "suffix": "_compact"},
}
NAME = os.environ.get("FLK_OUTLINE") or "release"
if NAME not in OUTLINES:
    raise SystemExit(f"outline.py: no outline {NAME}")
STREAM_SIZE = OUTLINES[NAME]["stream"]
COLUMN_WIDTH = OUTLINES[NAME]["column"]
AREA_MAX_MM2 = OUTLINES[NAME]["area_max_mm2"]
GRADE = os.environ.get("FLK_GRADE") or ""
REL = os.environ.get("FLK_REL") or ""
SUFFIX = f"_{REL}" if REL else f"_{GRADE}" if GRADE else OUTLINES[NAME]["suffix"]

# The east strip holds the top's pixel and Mvid port buffers, and the edge
# margins put the partitions on the track grid.
CHANNEL = 40.0
EAST_STRIP = 14.40
EDGE_MARGIN = 10.08

# Core insets west, south, east and north. The top's core reaches to 0.56 um
# of the east edge, so that its port buffers find rows beside the partitions.
CORE_INSET = {
    "flk_stream": (4.80, 3.78, 5.00, 3.78),
    "flk_top": (4.80, 3.78, 0.56, 3.78),
}


def down(value, grid):
    return round(math.floor(value / grid + 1e-6) * grid, 3)


def up(value, grid):
    return round(math.ceil(value / grid - 1e-6) * grid, 3)


# ----------------------------------------------------------------------------
# Partition stack of the top
# ----------------------------------------------------------------------------
# Origins lie on the top's tracks, so that the partitions' pins do too, and
# each channel is the widest that the track grid allows within 40 um.
def stream_x():
    return down(COLUMN_WIDTH + CHANNEL, SITE)


def stream_pitch():
    return down(STREAM_SIZE[1] + CHANNEL, TRACK)


def stream_y():
    """Origins of u_stream0 to u_stream3, north to south."""
    return [round(EDGE_MARGIN + (3 - index) * stream_pitch(), 3) for index in range(4)]


# ----------------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------------
def die(level):
    if level == "flk_stream":
        return STREAM_SIZE
    width = stream_x() + STREAM_SIZE[0] + EAST_STRIP
    height = 2 * EDGE_MARGIN + 3 * stream_pitch() + STREAM_SIZE[1]
    return round(width, 3), round(height, 3)


def core(level):
    width, height = die(level)
    west, south, east, north = CORE_INSET[level]
    x0 = up(west, SITE)
    y0 = up(south, ROW)
    x1 = x0 + down(width - east - x0, SITE)
    y1 = y0 + down(height - north - y0, ROW)
    return x0, y0, round(x1, 3), round(y1, 3)


def value(level, name):
    if name == "die":
        return [0, 0, *die(level)]
    if name == "core":
        return list(core(level))
    if name == "stream_x":
        return [stream_x()]
    if name == "stream_y":
        return stream_y()
    raise SystemExit(f"outline.py: no figure {name}")


def main(argv):
    if len(argv) != 2 or argv[0] not in CORE_INSET:
        raise SystemExit("usage: outline.py flk_stream|flk_top die|core|stream_x|stream_y")
    print(" ".join(f"{v:.2f}" for v in value(*argv)))


if __name__ == "__main__":
    main(sys.argv[1:])
