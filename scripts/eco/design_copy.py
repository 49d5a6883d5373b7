#!/usr/bin/env python3
import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design", help="the released design.json")
parser.add_argument("copy", help="folder that holds the patched rtl/, tb/ and constraints/")
parser.add_argument("-o", "--output", required=True)
arguments = parser.parse_args()

try:
    with open(arguments.design) as source:
        design = json.load(source)
except (OSError, ValueError) as error:
    sys.exit(f"design_copy: {error}")

folders = ("rtl/", "tb/", "constraints/")


def moved(path):
    if not path.startswith(folders):
        return path
    copied = os.path.join(arguments.copy, path)
    if not os.path.isfile(copied):
        sys.exit(f"design_copy: {copied} is missing from the copy")
    return copied


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design.get("inc", [])]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"].get("inc", [])]
design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]

with open(arguments.output, "w") as result:
    json.dump(design, result, indent=2)
    result.write("\n")
print(f"design_copy: {arguments.output} written")
