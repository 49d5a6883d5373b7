import argparse
import fnmatch
import os
import sys

import klayout.db as db


def shapes_of(cell):
    layout = cell.layout()
    layers = {index: (layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}
    return sorted((layers[index], str(shape)) for index in layers for shape in cell.shapes(index).each())


def main():
    parser = argparse.ArgumentParser(description="Stream the routed top to GDS with the layouts of its cells and hardened blocks.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology with the platform's layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF, then the LEF of every cell and macro")
    parser.add_argument("--gds", action="append", default=[], help="layouts of cells and blocks; a block's GDS brings its own cells")
    parser.add_argument("--abstract", action="append", default=[], help="masters that stay empty cells, because no layout exists")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # the technology names its LEF relative to the DEF, so give the absolute paths instead
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"merge: no cell {arguments.top} in {arguments.def_file}")

    # masters come in empty and are filled by the first file that draws them; a block's GDS
    # holds kit cells too, and these must not be drawn twice
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
            cell.ghost_cell = True
    # a via of the same name in a block's GDS is skipped, so it must be the very same via
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in arguments.gds:
        alone = db.Layout()
        alone.read(path)
        for cell in alone.each_cell():
            kept = layout.cell(cell.name)
            if kept is not None and not kept.is_ghost_cell() and shapes_of(kept) != shapes_of(cell):
                sys.exit(f"merge: {cell.name} in {path} differs from the one of {arguments.def_file}")
        layout.read(path, gds_options)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(arguments.top)
    merged_top.copy_tree(top)

    errors = 0
    abstract = 0
    for cell in merged.each_cell():
        if cell.cell_index() == merged_top.cell_index():
            continue
        if any(fnmatch.fnmatch(cell.name, pattern) for pattern in arguments.abstract):
            cell.ghost_cell = False
            abstract += 1
        elif cell.is_empty() or cell.is_ghost_cell():
            print(f"merge: cell {cell.name} has no layout")
            errors += 1
        elif cell.parent_cells() == 0:
            print(f"merge: cell {cell.name} is not placed in {arguments.top}")
            errors += 1
    if errors:
        sys.exit(f"merge: {errors} faults, {arguments.out} not written")

    # no time stamps, so that the same DEF always gives the same file
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    merged.write(arguments.out, save_options)
    print(f"merge: {arguments.out} with {merged.cells()} cells, {abstract} of them empty abstracts")


if __name__ == "__main__":
    main()
