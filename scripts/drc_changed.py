#!/usr/bin/env python3
import argparse
import glob
import hashlib
import json
import math
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layer_digest import DigestError, each_cell, layer_label, layer_names, platform_folder, read_layout  # noqa: E402

# the sign-off command cuts the die into the fewest 10 um windows, stretched to fit it exactly,
# and each window file holds every shape that touches its window grown by about 0.6 um; whole
# cells come along, so their V0 cuts reach further and are not used to place a window
WINDOW = 10.0
HALO = 0.65
DIE_AREA = (235, 0)
CUTS = [(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0)]
CUT_SIZE = 0.1


class Grid:
    def __init__(self, die, dbu):
        self.die = die
        self.dbu = dbu
        self.columns = math.ceil(round(die.width() * dbu / WINDOW, 6))
        self.rows = math.ceil(round(die.height() * dbu / WINDOW, 6))
        self.pitch_x = die.width() / self.columns
        self.pitch_y = die.height() / self.rows

    def __len__(self):
        return self.columns * self.rows

    def box(self, column, row):
        return db.Box(round(self.die.left + column * self.pitch_x), round(self.die.bottom + row * self.pitch_y),
                      round(self.die.left + (column + 1) * self.pitch_x), round(self.die.bottom + (row + 1) * self.pitch_y))

    def span(self, low, high, origin, pitch, count, grow=0.0):
        first = max(0, math.floor((low - grow - origin) / pitch))
        last = min(count - 1, math.floor((high + grow - origin) / pitch))
        # an edge on a grid line touches the window on either side of it
        if first > 0 and (low - grow - origin) / pitch == first:
            first -= 1
        return range(first, last + 1)

    def touched(self, box, grow=0.0):
        """Windows whose box touches the given one, grown by grow dbu."""
        return [(column, row)
                for column in self.span(box.left, box.right, self.die.left, self.pitch_x, self.columns, grow)
                for row in self.span(box.bottom, box.top, self.die.bottom, self.pitch_y, self.rows, grow)]

    def label(self, window):
        box = self.box(*window)
        return (f"window column {window[0]} row {window[1]} ({box.left * self.dbu:.2f} {box.bottom * self.dbu:.2f} "
                f"{box.right * self.dbu:.2f} {box.top * self.dbu:.2f} um)")


class CheckError(Exception):
    pass


def text_box(text):
    kind, _, body = text.partition(" ")
    if kind == "box":
        return db.Box.from_s(body)
    if kind == "polygon":
        return db.Polygon.from_s(body).bbox()
    if kind == "text":
        return db.Text.from_s(body).bbox()
    if kind == "path":
        width, begin, end, rounded, points = body.split(" ", 4)
        path = db.Path([db.Point.from_s(point) for point in points.split(";")], int(width), int(begin), int(end), rounded == "1")
        return path.bbox()
    raise CheckError(f"unparsed shape text {text}")


def instance_box(layout, text):
    name, _, rest = text.partition(" ")
    cell = layout.cell(name)
    if cell is None:
        raise CheckError(f"instance of an unknown cell {name}")
    array = None
    if " array " in rest:
        rest, _, array = rest.partition(" array ")
    transformation = db.ICplxTrans.from_s(rest)
    box = cell.bbox().transformed(transformation)
    if array:
        a, b, count_a, count_b = array.split()
        last = db.Vector.from_s(a) * (int(count_a) - 1) + db.Vector.from_s(b) * (int(count_b) - 1)
        box += box.moved(last)
    return box


def difference(old, new):
    """Texts in one sorted list and not the other, counted as often as they differ."""
    gone, added = [], []
    i = j = 0
    while i < len(old) and j < len(new):
        if old[i] == new[j]:
            i += 1
            j += 1
        elif old[i] < new[j]:
            gone.append(old[i])
            i += 1
        else:
            added.append(new[j])
            j += 1
    gone += old[i:]
    added += new[j:]
    return gone, added


def placements(layout, top, cell, known):
    """Every transformation of a cell into the top cell."""
    if cell.cell_index() in known:
        return known[cell.cell_index()]
    if cell.cell_index() == top.cell_index():
        result = [db.ICplxTrans()]
    else:
        result = []
        for parent in cell.each_parent_inst():
            above = placements(layout, top, layout.cell(parent.parent_cell_index()), known)
            for transformation in parent.child_inst().cell_inst.each_cplx_trans():
                result += [outer * transformation for outer in above]
    known[cell.cell_index()] = result
    return result


def changed_shapes(base_path, changed_path, names):
    """Boxes in the changed top's coordinates of every shape and placement that differs, with its layer name."""
    base = {}
    base_layout = read_layout(base_path)
    for cell, layers, instances in each_cell(base_layout):
        base[(cell.name, "instances")] = instances
        for key, texts in layers.items():
            base[(cell.name, key)] = texts
    layout = read_layout(changed_path)
    top = layout.top_cell()
    if top.name != base_layout.top_cell().name:
        raise CheckError(f"the base's top is {base_layout.top_cell().name}, the changed one's {top.name}")
    del base_layout

    found = []
    known = {}
    seen = set()
    for cell, layers, instances in each_cell(layout):
        entries = dict(layers)
        entries["instances"] = instances
        for key in entries:
            seen.add((cell.name, key))
        for key in set(entries) | {part for name, part in base if name == cell.name}:
            old, new = base.get((cell.name, key), []), entries.get(key, [])
            if old == new:
                continue
            gone, added = difference(old, new)
            label = "placements" if key == "instances" else layer_label(key, names)
            boxes = []
            for text in gone + added:
                boxes.append(instance_box(layout, text) if key == "instances" else text_box(text))
            for transformation in placements(layout, top, cell, known):
                found += [(label, cell.name, box.transformed(transformation)) for box in boxes]
    missing = sorted({name for name, _ in base} - {name for name, _ in seen})
    if missing:
        raise CheckError(f"cells of the base missing from the changed layout: {' '.join(missing[:5])}")
    return layout, found


def die_box(layout):
    index = layout.find_layer(*DIE_AREA)
    if index is None:
        raise CheckError("the layout has no die area layer")
    box = db.Box()
    for shape in layout.top_cell().shapes(index).each():
        box += shape.bbox()
    if box.empty():
        raise CheckError("the top cell has no die area shape")
    return box


def window_of(path, grid, dbu):
    """The grid window that a window file was cut from, or None where its shapes leave two."""
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {error}")
    top = layout.top_cell()
    grow = HALO / dbu
    candidates = None
    cuts = db.Box()
    for key in CUTS:
        index = layout.find_layer(*key)
        if index is not None:
            cuts += top.bbox_per_layer(index)
    if not cuts.empty():
        # small cuts that touch the grown window lie within it and a cut's size
        reach = grow + CUT_SIZE / dbu
        columns = set(range(math.ceil((cuts.right - reach - grid.die.left) / grid.pitch_x - 1),
                            math.floor((cuts.left + reach - grid.die.left) / grid.pitch_x) + 1))
        rows = set(range(math.ceil((cuts.top - reach - grid.die.bottom) / grid.pitch_y - 1),
                         math.floor((cuts.bottom + reach - grid.die.bottom) / grid.pitch_y) + 1))
        candidates = {(column, row) for column in columns for row in rows
                      if 0 <= column < grid.columns and 0 <= row < grid.rows}
    if candidates is None or len(candidates) > 1:
        # every shape must touch the grown window
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if (info.layer, info.datatype) == DIE_AREA:
                continue
            for shape in top.shapes(index).each():
                touched = set(grid.touched(shape.bbox(), grow))
                candidates = touched if candidates is None else candidates & touched
                if len(candidates) <= 1:
                    break
            if candidates is not None and len(candidates) <= 1:
                break
    if not candidates:
        raise CheckError(f"{path} fits no window of the grid")
    return next(iter(candidates)) if len(candidates) == 1 else None


def drawn_windows(run, grid, dbu, gds_hash, top):
    report_path = os.path.join(run, "report.json")
    if not os.path.isfile(report_path):
        raise CheckError(f"no report {report_path}")
    with open(report_path) as file:
        report = json.load(file)
    drc = report.get("checks", {}).get("drc")
    if not drc:
        raise CheckError(f"{run} did not run drc")
    # the changed top's configuration may name the base's GDS beside its own
    inputs = [value for key, value in report.get("inputs", {}).items() if key.endswith(f"/{top}.gds")]
    if not inputs:
        raise CheckError(f"{run} names no GDS file of {top}")
    if gds_hash not in inputs:
        raise CheckError(f"{run} checked another GDS ({', '.join(value[:12] for value in inputs)}, not {gds_hash[:12]})")
    markers = drc.get("figures", {}).get("drc_violations", {}).get("value")
    if markers is None:
        raise CheckError(f"{run} gives no marker count")
    counted = None
    for note in drc.get("notes", []):
        match = re.match(r"the deck ran on (\d+) of the die's (\d+) windows", note)
        if match:
            counted = int(match.group(1)), int(match.group(2))
    if counted is None:
        raise CheckError(f"{run} gives no count of windows")
    if counted[1] != len(grid):
        raise CheckError(f"{run} counts {counted[1]} windows on the die, the grid here {len(grid)}")
    files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
    if len(files) != counted[0]:
        raise CheckError(f"{run} holds {len(files)} window files, its report says {counted[0]}")
    windows = {}
    unplaced = 0
    for path in files:
        window = window_of(path, grid, dbu)
        if window is None:
            unplaced += 1
        elif window in windows:
            raise CheckError(f"{run}: {os.path.basename(path)} and {windows[window]} are both {grid.label(window)}")
        else:
            windows[window] = os.path.basename(path)
    return {"status": drc.get("status"), "markers": markers, "windows": windows, "unplaced": unplaced}


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def file_hash(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 22), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="GDS of the base (pick: any GDS of the die)")
    parser.add_argument("changed", help="GDS of the change, the one the runs checked")
    parser.add_argument("runs", nargs="+", help="output folders of sign-off runs that include drc")
    parser.add_argument("--grow", type=float, default=0.0, help="um by which a changed shape is grown before windows are found")
    parser.add_argument("--pick", choices=("drawn", "undrawn"), help="print the centre of a window that the runs drew or did not, and stop")
    parser.add_argument("--shown", type=int, default=40, help="windows listed at most")
    parser.add_argument("--preview", nargs="+", default=[],
                        help="output folders of draws stopped once their window files were written, to name the ones "
                             "that would draw a window left out")
    arguments = parser.parse_args()
    label = "drc of changed windows"

    try:
        names = layer_names(platform_folder())
        if arguments.pick:
            layout = read_layout(arguments.changed)
        else:
            layout, found = changed_shapes(arguments.base, arguments.changed, names)
        dbu = layout.dbu
        grid = Grid(die_box(layout), dbu)
        top = layout.top_cell().name
        gds_hash = file_hash(arguments.changed)
        runs = {run: drawn_windows(run, grid, dbu, gds_hash, top) for run in arguments.runs}
    except (CheckError, DigestError) as error:
        print(f"{label}: FAIL ({error})")
        return 1

    previews = {}
    try:
        for folder in arguments.preview:
            files = glob.glob(os.path.join(folder, "drc", "window*.gds"))
            if not files:
                raise CheckError(f"{folder} holds no window files")
            for path in files:
                window = window_of(path, grid, dbu)
                if window is not None:
                    previews.setdefault(window, []).append(folder)
    except CheckError as error:
        print(f"{label}: FAIL ({error})")
        return 1

    drawn = {}
    for run, result in runs.items():
        for window in result["windows"]:
            drawn.setdefault(window, []).append(run)
        print(f"{label}: {run}: drc {result['status']}, {result['markers']} markers, {len(result['windows'])} windows placed on "
              f"the grid of {grid.columns} by {grid.rows}" + (f", {result['unplaced']} not placed" if result["unplaced"] else ""))

    if arguments.pick:
        pool = sorted(drawn) if arguments.pick == "drawn" else \
            sorted(set((column, row) for column in range(grid.columns) for row in range(grid.rows)) - set(drawn))
        # a window off the die's edge rows and columns, in the middle of the list
        inner = [window for window in pool if 0 < window[0] < grid.columns - 1 and 0 < window[1] < grid.rows - 1]
        window = inner[len(inner) // 2]
        centre = grid.box(*window).center()
        print(f"{label}: {arguments.pick} {grid.label(window)} centre {centre.x * dbu:.3f},{centre.y * dbu:.3f}")
        return 0

    windows = {}
    for layer, cell, box in found:
        for window in grid.touched(box, arguments.grow / dbu):
            entry = windows.setdefault(window, {"shapes": 0, "layers": set()})
            entry["shapes"] += 1
            entry["layers"].add(layer)
    layers = sorted({layer for layer, _, _ in found})
    print(f"{label}: {len(found)} shapes and placements differ on {', '.join(layers) if layers else 'no layer'}, "
          f"in {len(windows)} of the {len(grid)} windows")

    failures = []
    for run, result in runs.items():
        if result["status"] != "pass" or result["markers"]:
            failures.append(f"drc of {run} is {result['status']} with {result['markers']} markers")
    undrawn = 0
    for count, window in enumerate(sorted(windows)):
        entry = windows[window]
        by = drawn.get(window)
        text = f"{grid.label(window)}: {entry['shapes']} changed on {', '.join(sorted(entry['layers']))}, "
        if by:
            text += "drawn by " + ", ".join(by)
        else:
            undrawn += 1
            text += "not drawn FAIL"
            if window in previews:
                text += " (the draw of " + ", ".join(previews[window]) + " holds it)"
        if count < arguments.shown or not by:
            print(f"{label}: {text}")
    if undrawn:
        failures.append(f"{undrawn} of {plural(len(windows), 'window')} with changed shapes not drawn")
    if not windows:
        failures.append("no shape differs between the base and the change")
    if failures:
        print(f"{label}: FAIL ({'; '.join(failures)})")
        return 1
    print(f"{label}: PASS ({plural(len(windows), 'window')} with changed shapes, every one drawn by "
          f"{plural(len(runs), 'run')} with no marker)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
