#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

parser = argparse.ArgumentParser(
    description="Idle and partial-load standard-cell power of the whole cluster against full load, from the "
                "flat power reports (their split section), with the sum of the levels' own sign-off runs beside them.")
parser.add_argument("--full", required=True, help="flat power report at full load")
parser.add_argument("--partial", required=True, help="flat power report with two tiles streaming")
parser.add_argument("--idle", required=True, help="flat power report at idle")
parser.add_argument("--levels-full", required=True, help="the top's sign-off run at full load (report.json or its folder)")
parser.add_argument("--levels-partial", required=True, help="the top's sign-off run at partial load")
parser.add_argument("--levels-idle", required=True, help="the top's sign-off run at idle")
parser.add_argument("--tile-full", required=True, help="the tile's own sign-off run at full load")
parser.add_argument("--tile-partial", required=True, help="the tile's own run of an active tile at partial load")
parser.add_argument("--tile-idle", required=True, help="the tile's own run at idle, which also stands for the idle tiles at partial load")
parser.add_argument("--max-idle", type=float, default=12.0, help="largest idle share of full load in percent")
parser.add_argument("--max-partial", type=float, default=38.0, help="largest partial-load share of full load in percent")
parser.add_argument("--tiles", type=int, default=8, help="tiles in the cluster")
parser.add_argument("--active-partial", type=int, default=2, help="tiles that stream at partial load")
arguments = parser.parse_args()

SPLIT_KEYS = ("standard_cells_mw", "clock_tree_mw", "sram_mw", "pad_mw", "total_mw")


class PowerError(Exception):
    pass


def section(path, lines, name, allowed):
    figures = {}
    inside = False
    seen = False
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if line == name:
            inside = seen = True
            continue
        if line == f"end {name}":
            inside = False
            continue
        if not inside:
            continue
        words = line.split()
        if len(words) != 2 or not allowed(words[0]) or words[0] in figures:
            raise PowerError(f"{path}:{number}: unparsed line in the {name} section: {line}")
        try:
            figures[words[0]] = float(words[1])
        except ValueError:
            raise PowerError(f"{path}:{number}: unparsed figure: {line}")
    if not seen:
        raise PowerError(f"{path}: no {name} section")
    if inside:
        raise PowerError(f"{path}: the {name} section has no end")
    return figures


def flat_report(path):
    if os.path.isdir(path):
        path = os.path.join(path, "power.rpt")
    if not os.path.isfile(path):
        raise PowerError(f"no power report {path}")
    with open(path) as report:
        lines = report.readlines()
    figures = section(path, lines, "split", lambda key: key in SPLIT_KEYS)
    missing = [key for key in SPLIT_KEYS if key not in figures]
    if missing:
        raise PowerError(f"{path}: no {', '.join(missing)} in the split section")
    parts = figures["standard_cells_mw"] + figures["clock_tree_mw"] + figures["sram_mw"] + figures["pad_mw"]
    if abs(parts - figures["total_mw"]) > 0.001 * max(1.0, figures["total_mw"]):
        raise PowerError(f"{path}: the split adds to {parts:.4f} mW, not the total {figures['total_mw']:.4f} mW")
    levels = section(path, lines, "levels", lambda key: re.fullmatch(r"(top|u_tile_\d+)_mw", key))
    tiles = sorted(key for key in levels if key.startswith("u_tile_"))
    if "top_mw" not in levels or len(tiles) != arguments.tiles:
        raise PowerError(f"{path}: the levels section holds {len(tiles)} tiles and {'a' if 'top_mw' in levels else 'no'} top")
    cells = figures["standard_cells_mw"] + figures["clock_tree_mw"]
    if abs(sum(levels.values()) - cells) > 0.001 * max(1.0, cells):
        raise PowerError(f"{path}: the levels add to {sum(levels.values()):.4f} mW, not the cells' {cells:.4f} mW")
    figures["top_mw"] = levels["top_mw"]
    figures["tiles_mw"] = [levels[f"u_tile_{tile}_mw"] for tile in range(arguments.tiles)]
    return figures


def level_cells(path):
    if os.path.isdir(path):
        path = os.path.join(path, "report.json")
    if not os.path.isfile(path):
        raise PowerError(f"no power report {path}")
    try:
        with open(path) as report:
            figures = json.load(report).get("figures")
    except (OSError, ValueError) as error:
        raise PowerError(f"{path}: {error}")
    if not isinstance(figures, dict):
        raise PowerError(f"{path}: no figures")
    for key in ("power_mw", "macro_power_mw", "pad_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            raise PowerError(f"{path}: no {key} figure")
    return float(figures["power_mw"]) - float(figures["macro_power_mw"]) - float(figures["pad_power_mw"])


loads = ("full", "partial", "idle")
try:
    flat = {load: flat_report(getattr(arguments, load)) for load in loads}
    top = {load: level_cells(getattr(arguments, f"levels_{load}")) for load in loads}
    tile = {load: level_cells(getattr(arguments, f"tile_{load}")) for load in loads}
except PowerError as error:
    print(f"power ratio: FAIL ({error})")
    sys.exit(1)

# standard cells with the clock tree, which the limits judge, and without it
with_tree = {load: flat[load]["standard_cells_mw"] + flat[load]["clock_tree_mw"] for load in loads}
without_tree = {load: flat[load]["standard_cells_mw"] for load in loads}
idle_tiles = arguments.tiles - arguments.active_partial
levels = {
    "full": top["full"] + arguments.tiles * tile["full"],
    "partial": top["partial"] + arguments.active_partial * tile["partial"] + idle_tiles * tile["idle"],
    "idle": top["idle"] + arguments.tiles * tile["idle"],
}
for name, figures in (("flat", with_tree), ("flat without the clock tree", without_tree), ("sum of levels", levels)):
    if figures["full"] <= 0.0:
        print(f"power ratio: FAIL ({name} full-load power {figures['full']:.3f} mW)")
        sys.exit(1)


def share(figures, load):
    return 100.0 * figures[load] / figures["full"]


print(f"power ratio: {'load':<8} {'cells':>9} {'tree':>9} {'SRAMs':>9} {'total':>9} {'cells+tree':>11} {'levels':>9} {'flat-levels':>12}")
for load in loads:
    figures = flat[load]
    difference = with_tree[load] - levels[load]
    print(f"power ratio: {load:<8} {figures['standard_cells_mw']:9.3f} {figures['clock_tree_mw']:9.3f} "
          f"{figures['sram_mw']:9.3f} {figures['total_mw']:9.3f} {with_tree[load]:11.3f} {levels[load]:9.3f} "
          f"{difference:+8.3f} mW {100.0 * difference / levels[load]:+6.1f}%")
print("power ratio: figures in mW at the typical corner; cells+tree is the standard-cell power that the limits judge")
for load in loads:
    tiles = flat[load]["tiles_mw"]
    level_tiles = levels[load] - top[load]
    print(f"power ratio: {load:<8} top's own cells flat {flat[load]['top_mw']:.3f}, own run {top[load]:.3f}; "
          f"tiles flat {sum(tiles):.3f} ({' '.join(f'{tile:.3f}' for tile in tiles)}), own runs {level_tiles:.3f}")
for name, figures in (("flat, cells and tree", with_tree), ("flat, cells alone", without_tree), ("sum of levels", levels)):
    print(f"power ratio: {name:<22} idle/full {share(figures, 'idle'):5.1f}%   partial/full {share(figures, 'partial'):5.1f}%")
print(f"power ratio: flat against the sum of levels: idle/full {share(with_tree, 'idle') - share(levels, 'idle'):+.1f} points, "
      f"partial/full {share(with_tree, 'partial') - share(levels, 'partial'):+.1f} points")

failed = False
for load, limit in (("idle", arguments.max_idle), ("partial", arguments.max_partial)):
    value = share(with_tree, load)
    if value > limit:
        print(f"power ratio: FAIL ({load}/full {value:.1f}% over the limit of {limit:.0f}%)")
        failed = True
    else:
        print(f"power ratio: {load}/full {value:.1f}% (limit {limit:.0f}%) PASS")
sys.exit(1 if failed else 0)
