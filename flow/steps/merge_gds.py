"""Streams a routed DEF to GDS with the layouts of its cells merged in."""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and blocks")
    parser.add_argument("--allow-empty", default="", help="names of cells that may have no layout")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # DEF
    # LEF paths are made whole, because the reader takes them from the DEF's folder, and a LEF
    # that it does not find costs the vias or the blocks with a warning only.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"the DEF has no cell {arguments.top}")

    # CELL LAYOUTS
    # The cells that the DEF reader built from LEF views are emptied and filled from the GDS files.
    # Vias, which the DEF defines, keep their shapes.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for gds in arguments.gds:
        layout.read(gds, merge)

    # BLACK BOXES
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not cell.name.startswith("VIA"):
            if allowed and allowed.fullmatch(cell.name):
                print(f"merge: {cell.name} has no layout and stays a black box")
            else:
                missing.append(cell.name)
    if missing:
        sys.exit(f"merge: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")

    # OUTPUT
    # Only the design's own tree is written, without the kit's unused cells.
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(arguments.top).copy_tree(top)
    result.write(arguments.out)
    print(f"merge: wrote {arguments.out} with {result.cells()} cells")


if __name__ == "__main__":
    main()
