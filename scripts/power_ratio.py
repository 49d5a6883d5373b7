#!/usr/bin/env python3
import argparse
import json
import os
import sys

parser = argparse.ArgumentParser(
    description="Idle and partial-load standard-cell power against full load. Each input is a sign-off "
                "run folder (its report.json figures power_mw, macro_power_mw and pad_power_mw) or a text "
                "file written by OpenSTA's report_power (its Total row less the Macro and Pad rows).")
parser.add_argument("--full", required=True)
parser.add_argument("--partial", required=True)
parser.add_argument("--idle", required=True)
parser.add_argument("--max-idle", type=float, default=12.0, help="largest idle share of full load in percent")
parser.add_argument("--max-partial", type=float, default=38.0, help="largest partial-load share of full load in percent")
parser.add_argument("--with-macros", action="store_true", help="count macro power as well, for a level whose blocks are macros")
parser.add_argument("--tile-full", help="the tile's own run at full load; with the next two, the tiles' cells join the figures")
parser.add_argument("--tile-partial", help="the tile's own run of an active tile at partial load")
parser.add_argument("--tile-idle", help="the tile's own run at idle, which also stands for the idle tiles at partial load")
parser.add_argument("--tiles", type=int, default=8, help="tiles in the cluster")
parser.add_argument("--active-partial", type=int, default=2, help="tiles that stream at partial load")
arguments = parser.parse_args()


class PowerError(Exception):
    pass


def from_report_json(path):
    try:
        with open(path) as report:
            figures = json.load(report).get("figures")
    except (OSError, ValueError) as error:
        raise PowerError(f"{path}: {error}")
    if not isinstance(figures, dict) or not isinstance(figures.get("power_mw"), (int, float)):
        raise PowerError(f"{path}: no power_mw figure")
    power = float(figures["power_mw"])
    if not arguments.with_macros:
        power -= float(figures.get("macro_power_mw") or 0.0)
    power -= float(figures.get("pad_power_mw") or 0.0)
    return power


def from_report_power(path):
    rows = {}
    with open(path) as report:
        for line in report:
            words = line.split()
            if len(words) >= 5 and words[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
                try:
                    rows[words[0]] = float(words[4]) * 1000.0
                except ValueError:
                    raise PowerError(f"{path}: the {words[0]} row has no total power")
    if "Total" not in rows:
        raise PowerError(f"{path}: no Total row of report_power")
    power = rows["Total"]
    if not arguments.with_macros:
        power -= rows.get("Macro", 0.0)
    power -= rows.get("Pad", 0.0)
    return power


def standard_cell_power(path):
    if os.path.isdir(path):
        path = os.path.join(path, "report.json")
    if not os.path.isfile(path):
        raise PowerError(f"no power report {path}")
    if path.endswith(".json"):
        return from_report_json(path)
    return from_report_power(path)


tile_runs = [arguments.tile_full, arguments.tile_partial, arguments.tile_idle]
if any(tile_runs) and not all(tile_runs):
    print("power ratio: FAIL (give all three tile runs or none)")
    sys.exit(1)
try:
    full = standard_cell_power(arguments.full)
    partial = standard_cell_power(arguments.partial)
    idle = standard_cell_power(arguments.idle)
    if all(tile_runs):
        tile_full, tile_partial, tile_idle = (standard_cell_power(run) for run in tile_runs)
        print(f"power ratio: top's own cells full {full:.3f} mW, partial {partial:.3f} mW, idle {idle:.3f} mW "
              f"(partial/full {100.0 * partial / full:.1f}%, idle/full {100.0 * idle / full:.1f}%)")
        print(f"power ratio: one tile full {tile_full:.3f} mW, active at partial load {tile_partial:.3f} mW, "
              f"idle {tile_idle:.3f} mW")
        idle_partial = arguments.tiles - arguments.active_partial
        full += arguments.tiles * tile_full
        partial += arguments.active_partial * tile_partial + idle_partial * tile_idle
        idle += arguments.tiles * tile_idle
except PowerError as error:
    print(f"power ratio: FAIL ({error})")
    sys.exit(1)
if full <= 0.0:
    print(f"power ratio: FAIL (full-load power {full:.3f} mW)")
    sys.exit(1)

idle_share = 100.0 * idle / full
partial_share = 100.0 * partial / full
failed = idle_share > arguments.max_idle or partial_share > arguments.max_partial
kind = "standard-cell and macro" if arguments.with_macros else "standard-cell"
print(f"power ratio: {kind} power full {full:.3f} mW, partial {partial:.3f} mW, idle {idle:.3f} mW")
print(f"power ratio: idle/full {idle_share:.1f}% (limit {arguments.max_idle:.0f}%), "
      f"partial/full {partial_share:.1f}% (limit {arguments.max_partial:.0f}%) {'FAIL' if failed else 'PASS'}")
sys.exit(1 if failed else 0)
