#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--max-slvt", type=float, default=25.0, help="largest SLVT share in percent")
parser.add_argument("--strict", action="store_true", help="accepted for older callers; an SLVT share over the limit always fails")
arguments = parser.parse_args()

counts = {"R": 0, "L": 0, "SL": 0}
cell = re.compile(r"^\s*\\?[A-Za-z0-9_]+_ASAP7_75t_(R|L|SL)\s", re.MULTILINE)
try:
    with open(arguments.netlist) as netlist:
        text = netlist.read()
except OSError as error:
    print(f"{arguments.netlist}: cannot be read ({error.strerror})")
    sys.exit(1)
for match in cell.finditer(text):
    counts[match.group(1)] += 1

total = sum(counts.values())
if total == 0:
    print(f"{arguments.netlist}: no standard cells found")
    sys.exit(1)
share = 100.0 * counts["SL"] / total
print(f"{arguments.netlist}: {total} cells, RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']} ({share:.1f}%)")
if share > arguments.max_slvt:
    print(f"SLVT share {share:.1f}% is over {arguments.max_slvt:.0f}%")
    sys.exit(1)
