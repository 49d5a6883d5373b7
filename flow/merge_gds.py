import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layout.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology with the platform's layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF, then the cells' LEF, for vias, sizes and orientation")
    parser.add_argument("--gds", action="append", default=[], help="cell layouts")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # the technology names its LEF relative to the DEF, so give the absolute paths instead;
    # without the cells' LEF their sizes are unknown and flipped cells land off their sites
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"merge: no cell {arguments.top} in {arguments.def_file}")

    # the DEF gives each cell an outline only; its drawn layout comes from the cell libraries
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in arguments.gds:
        layout.read(path)

    # keep only the design's own tree, with every cell as an instance
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(arguments.top)
    merged_top.copy_tree(top)

    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty():
            print(f"merge: cell {cell.name} has no layout")
            errors += 1
        elif cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
            print(f"merge: cell {cell.name} is not placed in {arguments.top}")
            errors += 1
    if errors:
        sys.exit(f"merge: {errors} faults, {arguments.out} not written")

    # no time stamps, so that the same DEF always gives the same file
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    merged.write(arguments.out, save_options)
    print(f"merge: {arguments.out} with {merged.cells()} cells")


if __name__ == "__main__":
    main()
