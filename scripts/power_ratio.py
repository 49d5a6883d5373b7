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


try:
    full = standard_cell_power(arguments.full)
    partial = standard_cell_power(arguments.partial)
    idle = standard_cell_power(arguments.idle)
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
