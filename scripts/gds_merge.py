#!/usr/bin/env python3
# ============================================================================
# gds_merge.py : routed DEF to GDS with cell layouts merged
# ============================================================================

import argparse
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # DEF with the technology's layer map, LEF paths given in full
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.map_file = str(Path(args.lyt).parent / lefdef.map_file)
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)

    # Cell layouts in place of the LEF abstracts
    abstracts = {cell.name for cell in layout.each_cell() if cell.name != args.top}
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for gds in args.gds:
        layout.read(gds, merge)

    # Every instantiated cell needs a layout of its own
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: no cell {args.top} in {args.def_file}")
    missing = []
    for index in top.each_child_cell():
        child = layout.cell(index)
        if child.name in abstracts and child.is_empty():
            missing.append(child.name)
    if missing:
        sys.exit("gds_merge: no layout for " + " ".join(sorted(missing)))

    # Only the design's own tree
    for cell in list(layout.top_cells()):
        if cell.name != args.top:
            cell.prune_cell()
    layout.write(args.output)
    print(f"gds_merge: {args.output}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
