#!/usr/bin/env python3
import argparse
import os
import re
import sys

from netlist import NetlistError, default_lefs, read_instances

# fill and decap cells take space but hold no logic
NOT_COUNTED = re.compile(r"^(FILLER|FILL|DECAP)")

parser = argparse.ArgumentParser()
parser.add_argument("def_file", help="placed or final DEF of the level")
parser.add_argument("--synth", required=True, help="synthesized netlist, for the starting figure")
parser.add_argument("--level", required=True)
parser.add_argument("--target", type=float, required=True, help="starting utilization at the RTL freeze, in percent")
parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"), help="die of the outline in um")
parser.add_argument("--core", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"), help="core of the outline in um")
parser.add_argument("--limit", type=float, required=True, help="highest starting utilization that the core may hold, in percent")
parser.add_argument("--tolerance", type=float, default=1.0, help="allowed shortfall of the starting figure below the target, in points")
parser.add_argument("--lef", action="append", default=[], help="LEF files of macros and blocks, besides the standard cells")
arguments = parser.parse_args()


def fail(message):
    print(f"utilization {arguments.level}: FAIL ({message})")
    sys.exit(1)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no LEF file {path}")
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def read_def(path):
    if not os.path.isfile(path):
        fail(f"no DEF file {path}")
    with open(path) as def_file:
        text = def_file.read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.MULTILINE)
    if not units:
        fail(f"no UNITS in {path}")
    dbu = float(units.group(1))

    # the core is the box around the rows
    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.MULTILINE)
    if not rows:
        fail(f"no ROW in {path}")
    site_height = None
    x_low = y_low = float("inf")
    x_high = y_high = float("-inf")
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        x, y, count_x, count_y, step_x, step_y = map(int, (x, y, count_x, count_y, step_x, step_y))
        if site not in site_sizes:
            fail(f"site {site} is not in the technology LEF")
        width, height = site_sizes[site]
        x_low = min(x_low, x)
        y_low = min(y_low, y)
        x_high = max(x_high, x + (count_x - 1) * step_x + width * dbu)
        y_high = max(y_high, y + (count_y - 1) * step_y + height * dbu)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section:
        fail(f"no COMPONENTS section in {path}")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", section.group(2), re.MULTILINE)
    if len(components) != int(section.group(1)) or not components:
        fail(f"COMPONENTS of {path} holds {len(components)} entries, its header says {section.group(1)}")

    # rows stop at macros and blocks at the core edge, so these widen the core box too
    for _, master, placement in components:
        if master not in block_masters:
            continue
        place = re.search(r"\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", placement)
        if not place:
            fail(f"{master} is not placed in {path}")
        width, height = sizes[master]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(place.group(1)), int(place.group(2))
        x_low = min(x_low, x)
        y_low = min(y_low, y)
        x_high = max(x_high, x + width * dbu)
        y_high = max(y_high, y + height * dbu)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.MULTILINE)
    if not die:
        fail(f"no DIEAREA in {path}")
    die_x0, die_y0, die_x1, die_y1 = map(int, die.groups())
    die_size = ((die_x1 - die_x0) / dbu, (die_y1 - die_y0) / dbu)
    rows_size = ((x_high - x_low) / dbu, (y_high - y_low) / dbu)
    return die_size, rows_size, [master for _, master, _ in components]


def read_sites(paths):
    sites = {}
    for path in paths:
        site = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                # a SITE statement inside a MACRO is indented and only names the site
                if len(words) == 2 and words[0] == "SITE" and not line[0].isspace():
                    site = words[1]
                elif site and len(words) >= 4 and words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3].rstrip(";")))
                elif site and len(words) >= 2 and words[0] == "END" and words[1] == site:
                    site = None
    return sites


def cell_area(masters, what):
    area = 0.0
    missing = set()
    for master in masters:
        if NOT_COUNTED.match(master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        area += sizes[master][0] * sizes[master][1]
    if missing:
        fail(f"{what} uses cells without a LEF size: {', '.join(sorted(missing)[:5])}")
    return area


cell_lefs = default_lefs()
tech_lef = os.path.join(os.path.dirname(cell_lefs[0]), "asap7_tech_1x_201209.lef")
if not os.path.isfile(tech_lef):
    fail(f"no technology LEF {tech_lef}")
site_sizes = read_sites([tech_lef] + cell_lefs)
sizes = read_sizes(cell_lefs + arguments.lef)
block_masters = set(read_sizes(arguments.lef))

die_size, rows_size, placed_masters = read_def(arguments.def_file)
core_area = arguments.core[0] * arguments.core[1]
try:
    synthesized_masters = [master for master, _, _ in read_instances(arguments.synth)]
except NetlistError as error:
    fail(str(error))

# the outline is fixed until it is derived again, so a change of the netlist moves the starting figure
starting = 100.0 * cell_area(synthesized_masters, arguments.synth) / core_area
current = 100.0 * cell_area(placed_masters, arguments.def_file) / core_area
problems = []
if abs(die_size[0] - arguments.die[0]) > 0.001 or abs(die_size[1] - arguments.die[1]) > 0.001:
    problems.append(f"die {die_size[0]:.3f} x {die_size[1]:.3f} um is not the outline's {arguments.die[0]:.3f} x {arguments.die[1]:.3f} um")
# rows stop short of the core edge where macros or channels leave them out, never beyond it
if rows_size[0] > arguments.core[0] + 0.001 or rows_size[1] > arguments.core[1] + 0.001:
    problems.append(f"rows span {rows_size[0]:.3f} x {rows_size[1]:.3f} um, more than the outline's core")
if starting < arguments.target - arguments.tolerance:
    problems.append(f"starting figure more than {arguments.tolerance:.0f} point below the target")
if starting > arguments.limit:
    problems.append(f"starting figure above {arguments.limit:.0f}%")
verdict = "FAIL (" + ", ".join(problems) + ")" if problems else "PASS"
print(f"utilization {arguments.level}: core {arguments.core[0]:.3f} x {arguments.core[1]:.3f} um, "
      f"starting {starting:.1f}% (target {arguments.target:.0f}%, {starting - arguments.target:+.1f} points), "
      f"current {current:.1f}% {verdict}")
sys.exit(0 if not problems else 1)
