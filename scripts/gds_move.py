#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layer_digest import DigestError, layer_names, platform_folder, resolve  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("gds", help="GDS to copy")
parser.add_argument("out", help="copy with one shape or one placement moved")
group = parser.add_mutually_exclusive_group(required=True)
group.add_argument("--wire", metavar="LAYER", help="move the top cell's wire on this layer nearest to --near")
group.add_argument("--instance", action="store_true", help="move the top cell's logic cell nearest to --near")
parser.add_argument("--near", default="", help="point in um, as X,Y; the die's centre if not given")
parser.add_argument("--by", default="0,0.144", help="offset in um, as X,Y")
arguments = parser.parse_args()


def fail(message):
    print(f"gds move: FAIL ({message})")
    sys.exit(1)


layout = db.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    fail(f"cannot read {arguments.gds}: {error}")
top = layout.top_cell()
dbu = layout.dbu
offset = db.Vector(*(round(float(value) / dbu) for value in arguments.by.split(",")))
near = top.bbox().center() if not arguments.near else db.Point(*(round(float(value) / dbu) for value in arguments.near.split(",")))


def distance(box):
    return box.center().distance(near)


if arguments.wire:
    try:
        keys = resolve([arguments.wire], layer_names(platform_folder()), {"names": {}})
    except DigestError as error:
        fail(str(error))
    (layer, datatype), = keys
    index = layout.find_layer(layer, datatype)
    if index is None:
        fail(f"{arguments.gds} has no layer {arguments.wire}")
    wires = [shape for shape in top.shapes(index).each() if shape.is_path() or shape.is_box()]
    if not wires:
        fail(f"the top cell has no wire on {arguments.wire}")

    # a short wire keeps the change inside one window
    short = [shape for shape in wires if max(shape.bbox().width(), shape.bbox().height()) * dbu <= 2.0]
    wires = short or wires
    wire = min(wires, key=lambda shape: (distance(shape.bbox()), str(shape)))
    before = wire.bbox()
    wire.transform(db.Trans(offset))
    moved = f"wire {before} on {arguments.wire}"
else:
    placements = [instance for instance in top.each_inst()
                  if not instance.cell.name.startswith(("VIA_", "FILLER", "DECAP", "TAPCELL"))
                  and instance.cell.child_instances() == 0
                  and instance.bbox().width() < 10 / dbu]
    if not placements:
        fail("the top cell places no logic cell")
    instance = min(placements, key=lambda instance: (distance(instance.bbox()), instance.cell.name))
    before = instance.bbox()
    instance.transform(db.Trans(offset))
    moved = f"{instance.cell.name} at {before}"

layout.write(arguments.out)
print(f"gds move: {moved} moved by {arguments.by} um (at {before.center().x * dbu:.3f},{before.center().y * dbu:.3f} um) "
      f"into {arguments.out}")
