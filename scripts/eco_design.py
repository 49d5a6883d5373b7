#!/usr/bin/env python3
import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("copy", help="folder that holds the patched copies")
parser.add_argument("--output", required=True)
parser.add_argument("--folders", nargs="+", default=["rtl", "tb", "constraints"])
arguments = parser.parse_args()

design = json.load(open(arguments.design))
moved = 0


def copied(path):
    global moved
    if path.split("/")[0] not in arguments.folders:
        return path
    new = os.path.join(arguments.copy, path)
    if not os.path.isfile(new):
        sys.exit(f"eco design: FAIL (no copy of {path} in {arguments.copy})")
    moved += 1
    return new


design["files"] = [copied(path) for path in design["files"]]
design["bench"]["files"] = [copied(path) for path in design["bench"]["files"]]
design["flow"]["sdc"] = [copied(path) for path in design["flow"]["sdc"]]

with open(arguments.output, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
print(f"eco design: {moved} paths moved to {arguments.copy} in {arguments.output}")
