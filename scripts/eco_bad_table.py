#!/usr/bin/env python3
import argparse
import csv
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("case", choices=["missing", "used", "kind", "tap"])
parser.add_argument("cells")
parser.add_argument("nets")
parser.add_argument("out")
arguments = parser.parse_args()

with open(arguments.cells) as file:
    cells = list(csv.DictReader(file))
with open(arguments.nets) as file:
    nets = list(csv.DictReader(file))
if not cells or not nets:
    sys.exit("eco_bad_table: FAIL (empty table)")

# the message that the ECO stage must stop with
expect = {"missing": "no instance", "used": "the spare is in use", "kind": "is not a spare", "tap": "not found"}
if arguments.case == "missing":
    cells[0]["instance"] = "spare_cfg_99_" + cells[0]["instance"].split("_", 3)[-1]
elif arguments.case == "kind":
    # a NAND2 of the change on a NOR2 spare of the same group
    row = next(row for row in cells if row["kind"] == "NAND2")
    row["instance"] = row["instance"].replace("nand2", "nor2")
    taken = {other["instance"] for other in cells if other is not row}
    if row["instance"] in taken:
        row["instance"] = row["instance"][:-1] + ("1" if row["instance"].endswith("0") else "0")
elif arguments.case == "tap":
    row = next(row for row in nets if row["tap"])
    row["tap"] = row["tap"].rsplit("/", 1)[0] + "/NOPIN"

os.makedirs(arguments.out, exist_ok=True)
for name, rows, columns in (("cells.csv", cells, ["cell", "kind", "instance"]), ("nets.csv", nets, ["net", "tap", "pins"])):
    with open(os.path.join(arguments.out, name), "w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=columns, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
with open(os.path.join(arguments.out, "expect"), "w") as file:
    file.write(expect[arguments.case] + "\n")
