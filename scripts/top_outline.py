#!/usr/bin/env python3
import argparse
import math
import os
import sys
import tomllib

from netlist import NetlistError, default_lefs, read_instances

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
MARGIN = 4 * ROW_HEIGHT
CHANNEL = 10.0
EDGE_GAP = 2.0
TARGET = 0.53
SRAM_BAND = 86.0
LOGIC_CHANNEL = 30.0
KEEPOUT_SIZE = 25.0

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="synthesized netlist of the top")
parser.add_argument("--lef", action="append", default=[], help="LEF of the tile and the SRAMs")
parser.add_argument("--limits", required=True, help="the top's limits, for its die-area goal")
parser.add_argument("--out", help="outline file that the floorplan reads")
arguments = parser.parse_args()


def fail(message):
    print(f"top outline: FAIL ({message})")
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


sizes = read_sizes(default_lefs() + arguments.lef)
if "spmv_tile" not in sizes:
    fail("no LEF gives the size of spmv_tile")
tile_width, tile_height = sizes["spmv_tile"]
try:
    masters = [master for master, _, _ in read_instances(arguments.netlist)]
except NetlistError as error:
    fail(str(error))

# area over standard cells, SRAMs and tiles
missing = sorted({master for master in masters if master not in sizes})
if missing:
    fail(f"{arguments.netlist} uses cells without a LEF size: {', '.join(missing[:5])}")
tiles = masters.count("spmv_tile")
srams = sum(1 for master in masters if master.startswith("fakeram_"))
if tiles != 8 or srams != 18:
    fail(f"{arguments.netlist} holds {tiles} tiles and {srams} SRAMs, not 8 and 18")
area = {"cells": 0.0, "srams": 0.0, "tiles": 0.0}
for master in masters:
    kind = "tiles" if master == "spmv_tile" else "srams" if master.startswith("fakeram_") else "cells"
    area[kind] += sizes[master][0] * sizes[master][1]
total_area = sum(area.values())

# width: four tiles with three channels and a gap at each end, on the site grid
tiles_width = 4 * tile_width + 3 * CHANNEL + 2 * EDGE_GAP
core_width = math.ceil(round(tiles_width / SITE_WIDTH, 6)) * SITE_WIDTH
if core_width < tiles_width or core_width - tiles_width >= SITE_WIDTH:
    fail(f"core width {core_width:.3f} um does not hold the row of four tiles ({tiles_width:.3f} um) to one site")

# height: the fewest rows that hold the area at the target
rows = math.ceil(round(total_area / (TARGET * core_width * ROW_HEIGHT), 6))
core_height = rows * ROW_HEIGHT
utilization = total_area / (core_width * core_height)
spine_height = core_height - 2 * tile_height
if spine_height < SRAM_BAND + 2 * LOGIC_CHANNEL:
    fail(f"a spine of {spine_height:.2f} um is less than the SRAM band and two logic channels "
         f"({SRAM_BAND + 2 * LOGIC_CHANNEL:.0f} um)")

# spine between the rows as the floorplan places them, the north row one row clear of the core edge
core_x0 = core_y0 = MARGIN
north_y = core_y0 + math.floor((core_height - tile_height) / ROW_HEIGHT - 1) * ROW_HEIGHT
spine_y0 = core_y0 + tile_height
spine_middle = (spine_y0 + north_y) / 2
keepout_x = core_x0 + 5.0 / 6.0 * core_width
keepout_y = spine_middle + spine_height / 4
keepout = (keepout_x - KEEPOUT_SIZE / 2, keepout_y - KEEPOUT_SIZE / 2,
           keepout_x + KEEPOUT_SIZE / 2, keepout_y + KEEPOUT_SIZE / 2)
die_width = core_width + 2 * MARGIN
die_height = core_height + 2 * MARGIN

print(f"top outline: {arguments.netlist}: {len(masters) - tiles - srams} cells of {area['cells']:.1f} um2, "
      f"18 SRAMs of {area['srams']:.1f} um2, 8 tiles of {area['tiles']:.1f} um2")
print(f"top outline: core {core_width:.3f} x {core_height:.3f} um ({core_width * core_height:.0f} um2), "
      f"die {die_width:.3f} x {die_height:.3f} um ({die_width * die_height:.0f} um2)")
print(f"top outline: spine {spine_height:.3f} um, starting utilization {100 * utilization:.2f}%")
try:
    with open(arguments.limits, "rb") as limits:
        goals = [goal for goal in tomllib.load(limits).get("goal", []) if goal.get("figure") == "die_area_um2"]
except (OSError, tomllib.TOMLDecodeError) as error:
    fail(f"cannot read {arguments.limits}: {error}")
if len(goals) != 1 or "max" not in goals[0]:
    fail(f"{arguments.limits} holds no single die-area goal")
die_goal = goals[0]["max"]
print(f"top outline: die area {die_width * die_height:.0f} um2 against the goal of at most {die_goal} um2"
      f"{'' if die_width * die_height <= die_goal else ', over it'}")
print("top outline: keep-out ({:.3f}, {:.3f}) to ({:.3f}, {:.3f}) um".format(*keepout))

if arguments.out:
    values = [
        ("die_width", die_width), ("die_height", die_height), ("core_margin", MARGIN),
        ("core_width", core_width), ("core_height", core_height), ("spine_height", spine_height),
        ("keepout_centre_x", keepout_x), ("keepout_centre_y", keepout_y), ("starting_utilization", 100 * utilization),
    ]
    lines = [f"# generated by scripts/top_outline.py (make top-outline) from a netlist of "
             f"{len(masters) - tiles - srams} cells, {area['cells']:.1f} um2"]
    lines += [f"set {name} {value:.3f}" for name, value in values]
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"top outline: wrote {arguments.out}")
