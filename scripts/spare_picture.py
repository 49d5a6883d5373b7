#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db
import klayout.lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=800)
arguments = parser.parse_args()

COMPONENT = re.compile(r"^\s*- (spare_(?:core|cfg)_\d\d)_\S+ \S+ .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)")


def fail(message):
    print(f"spare picture: FAIL ({message})")
    sys.exit(1)


# every spare group's box, from the DEF's components
units = None
groups = {}
try:
    with open(arguments.def_file) as lines:
        for line in lines:
            found = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = COMPONENT.match(line)
            if found:
                groups.setdefault(found.group(1), []).append((int(found.group(2)), int(found.group(3))))
            if line.startswith("END COMPONENTS"):
                break
except OSError as error:
    fail(str(error))
if not units:
    fail(f"no units in {arguments.def_file}")
if not groups:
    fail(f"no spare groups in {arguments.def_file}")

view = klayout.lay.LayoutView()
try:
    view.load_layout(arguments.gds, 0)
except RuntimeError as error:
    fail(str(error))
view.max_hier()
view.set_config("grid-visible", "false")
die = view.cellview(0).layout().top_cell().dbbox()
view.zoom_box(die)
height = round(arguments.width * die.height() / die.width())

# each group as a solid red box of at least 6 um, so that it shows at the top's scale
markers = []
for points in groups.values():
    xs = [x / units for x, _ in points]
    ys = [y / units for _, y in points]
    centre_x = (min(xs) + max(xs)) / 2
    centre_y = (min(ys) + max(ys)) / 2
    half = max(3.0, (max(xs) - min(xs)) / 2 + 1.0, (max(ys) - min(ys)) / 2 + 1.0)
    marker = klayout.lay.Marker(view)
    marker.set(klayout.db.DBox(centre_x - half, centre_y - half, centre_x + half, centre_y + half))
    marker.color = 0xFF0000
    marker.frame_color = 0xFFFFFF
    marker.line_width = 1
    marker.dither_pattern = 0
    markers.append(marker)

view.save_image(arguments.out, arguments.width, height)
print(f"spare picture: {len(groups)} groups marked in {arguments.out}")
