#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

# The kit ships simulation models for the RVT cells only. The LVT and SLVT cells have the same
# functions, so their models are the RVT ones under the other suffix.
parser = argparse.ArgumentParser()
parser.add_argument("output")
parser.add_argument("--models", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                     "platforms", "asap7", "verilog", "stdcell"))
parser.add_argument("--flavour", action="append", default=None, help="suffixes to write (default: R, L and SL)")
arguments = parser.parse_args()
flavours = arguments.flavour or ["R", "L", "SL"]

files = sorted(glob.glob(os.path.join(arguments.models, "*.v")))
if not files:
    sys.exit(f"cell_models: no models in {arguments.models}")

block = re.compile(r"^(primitive|module)\s+(\w+).*?^end\1\b", re.MULTILINE | re.DOTALL)
primitives = {}
modules = {}
for path in files:
    with open(path) as models:
        text = models.read()
    for match in block.finditer(text):
        kind, name = match.group(1), match.group(2)
        (primitives if kind == "primitive" else modules).setdefault(name, match.group(0))

if not modules:
    sys.exit("cell_models: no cell modules found")

os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
with open(arguments.output, "w") as output:
    output.write("`timescale 1ns / 1ps\n\n")
    for text in primitives.values():
        output.write(text + "\n\n")
    for flavour in flavours:
        for name, text in modules.items():
            if not name.endswith("_ASAP7_75t_R"):
                if flavour == "R":
                    output.write(text + "\n\n")
                continue
            output.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text) + "\n\n")
print(f"cell_models: {len(modules)} cells in {len(flavours)} flavours, {len(primitives)} primitives, in {arguments.output}")
