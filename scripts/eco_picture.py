#!/usr/bin/env python3
import argparse
import csv
import re
import sys

import klayout.db
import klayout.lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--cells", required=True, help="the ECO's cell table")
parser.add_argument("--nets", required=True, help="names of the changed nets, one a line")
parser.add_argument("--base", required=True, help="the base's DEF, whose wires are drawn dim")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=800)
parser.add_argument("--margin", type=float, default=8.0, help="um around the change")
arguments = parser.parse_args()


def fail(message):
    print(f"eco picture: FAIL ({message})")
    sys.exit(1)


with open(arguments.cells) as file:
    instances = {row["instance"] for row in csv.DictReader(file)}
with open(arguments.nets) as file:
    nets = {line.strip() for line in file if line.strip()}
if not instances or not nets:
    fail("empty table or net list")

# the used spares' places and the changed nets' routing statements, from a DEF
def read_def(path):
    units = None
    cells = []
    statements = {}
    section = None
    current = None
    with open(path) as lines:
        for line in lines:
            found = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            words = line.split()
            if re.match(r"^(COMPONENTS|NETS) ", line):
                section = words[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS" and line.lstrip().startswith("- ") and words[1] in instances:
                found = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
                if not found:
                    fail(f"no place for {words[1]}")
                cells.append((int(found.group(1)), int(found.group(2))))
            if section == "NETS":
                if line.lstrip().startswith("- "):
                    current = words[1].replace("\\", "") if words[1].replace("\\", "") in nets else None
                if current:
                    # one routing statement a line; '*' repeats the coordinate before it
                    statement = []
                    for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)", re.sub(r"RECT \([^)]*\)", "", line)):
                        x = statement[-1][0] if x == "*" else int(x)
                        y = statement[-1][1] if y == "*" else int(y)
                        statement.append((x, y))
                    statements.setdefault(current, set())
                    if statement:
                        statements[current].add(tuple(statement))
    return units, cells, statements


units, cells, statements = read_def(arguments.def_file)
_, _, base_statements = read_def(arguments.base)
if not units:
    fail("no units in the DEF")
if len(cells) != len(instances):
    fail(f"{len(instances) - len(cells)} cells of the table are not in the DEF")
if set(statements) != nets:
    fail(f"no wires for {sorted(nets - set(statements))}")

view = klayout.lay.LayoutView()
view.load_layout(arguments.gds, 0)
view.max_hier()
view.set_config("grid-visible", "false")

# the layout dimmed to its cell outlines; the ECO's new wires in yellow, the kept wires of
# the changed nets in blue, the used spares as red boxes
for layer in view.each_layer():
    layer.visible = layer.source_layer in (100, 235)
new = [statement for net, found in statements.items() for statement in found - base_statements.get(net, set())]
kept = [statement for net, found in statements.items() for statement in found & base_statements.get(net, set())]
all_points = [point for statement in new for point in statement] + cells
xs = [x / units for x, _ in all_points]
ys = [y / units for _, y in all_points]
window = klayout.db.DBox(min(xs) - arguments.margin, min(ys) - arguments.margin,
                         max(xs) + arguments.margin, max(ys) + arguments.margin)
view.zoom_box(window)
height = round(arguments.width * window.height() / window.width())
markers = []
for group, color in ((kept, 0x4060FF), (new, 0xFFFF00)):
    for statement in group:
        for (x0, y0), (x1, y1) in zip(statement, statement[1:]):
            marker = klayout.lay.Marker(view)
            marker.set(klayout.db.DPath([klayout.db.DPoint(x0 / units, y0 / units), klayout.db.DPoint(x1 / units, y1 / units)], 0.05))
            marker.color = color
            marker.line_width = 2
            markers.append(marker)
for x, y in cells:
    marker = klayout.lay.Marker(view)
    marker.set(klayout.db.DBox(x / units, y / units, x / units + 0.6, y / units + 0.27))
    marker.color = 0xFF0000
    marker.frame_color = 0xFFFFFF
    marker.line_width = 2
    marker.dither_pattern = 0
    markers.append(marker)
view.save_image(arguments.out, arguments.width, height)
print(f"eco picture: {len(cells)} cells, {len(new)} new and {len(kept)} kept wire statements of {len(statements)} nets in {arguments.out}")
