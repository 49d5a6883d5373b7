#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("runs", nargs="+", help="output folders of sign-off runs that include drc")
parser.add_argument("--target", type=float, required=True, help="share of the die's windows to cover, in percent")
arguments = parser.parse_args()

# the die boundary is kept whole in every window, and the other layers are clipped to it
BOUNDARY = (235, 0)


def fail(message):
    print(f"drc coverage: FAIL ({message})")
    sys.exit(1)


def window_shapes(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    top = tops[0]

    # a window is known by the extent of its clipped shapes on each layer, which is the same
    # in every draw of one GDS
    extents = []
    boundary = False
    for index in layout.layer_indexes():
        box = top.bbox_per_layer(index)
        if box.empty():
            continue
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY:
            boundary = True
        else:
            extents.append((info.layer, info.datatype, box.left, box.bottom, box.right, box.top))
    if not boundary:
        fail(f"{path} has no die boundary on layer {BOUNDARY[0]}/{BOUNDARY[1]}")
    if not extents:
        fail(f"{path} holds no shapes")
    return tuple(sorted(extents))


covered = set()
gds_hash = None
total_windows = None
markers = 0
for run in arguments.runs:
    report_path = os.path.join(run, "report.json")
    if not os.path.isfile(report_path):
        fail(f"no report {report_path}")
    with open(report_path) as report_file:
        report = json.load(report_file)
    drc = report.get("checks", {}).get("drc")
    if not drc:
        fail(f"{run} did not run drc")
    if drc.get("status") != "pass":
        fail(f"drc of {run} is {drc.get('status')}")
    markers += drc.get("figures", {}).get("drc_violations", {}).get("value", 0)
    gds_inputs = [value for key, value in report.get("inputs", {}).items() if key.endswith(f"/{report['top']}.gds")]
    if len(gds_inputs) != 1:
        fail(f"{run} names {len(gds_inputs)} GDS files of {report['top']}")
    if gds_hash is None:
        gds_hash = gds_inputs[0]
    elif gds_inputs[0] != gds_hash:
        fail(f"{run} checked another GDS ({gds_inputs[0][:12]}, not {gds_hash[:12]})")
    drawn = None
    for note in drc.get("notes", []):
        match = re.match(r"the deck ran on (\d+) of the die's (\d+) windows", note)
        if match:
            drawn, windows = int(match.group(1)), int(match.group(2))
    if drawn is None:
        fail(f"{run} gives no count of windows")
    if total_windows is None:
        total_windows = windows
    elif windows != total_windows:
        fail(f"{run} counts {windows} windows, not {total_windows}")

    files = glob.glob(os.path.join(run, "drc", "window*.gds"))
    if len(files) != drawn:
        fail(f"{run} holds {len(files)} window files, its report says {drawn}")
    found = set()
    for path in files:
        found.add(window_shapes(path))
    if len(found) != drawn:
        fail(f"{run} has {drawn} windows in {len(found)} places")
    new = len(found - covered)
    covered |= found
    print(f"drc coverage: {run}: {drawn} windows, {new} not in an earlier draw, {drc.get('figures', {}).get('drc_violations', {}).get('value', 0)} markers")

share = 100.0 * len(covered) / total_windows
verdict = "PASS" if share >= arguments.target and markers == 0 else "FAIL"
print(f"drc coverage: {len(covered)} of {total_windows} windows ({share:.1f}%) in {len(arguments.runs)} draws of GDS "
      f"{gds_hash[:12]}, {markers} markers, target {arguments.target:.0f}% {verdict}")
sys.exit(0 if verdict == "PASS" else 1)
