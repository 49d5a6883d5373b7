#!/usr/bin/env python3
"""Adds to the split of spare_clock_power.tcl the wire of each shared clock net that leads only
to the spare side's pins, from the typical parasitics of the net's level, and prints the
spare clock gates' whole figure."""
import argparse
import csv
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("split", help="spare_clock_power.tsv")
parser.add_argument("--top-spef", required=True)
parser.add_argument("--tile-spef", required=True)
parser.add_argument("--out", required=True, help="table of the shared nets, with their spare branches")
parser.add_argument("--wire-tolerance-pct", type=float, default=5.0,
                    help="largest gap between the parasitics' wire and the timer's")
arguments = parser.parse_args()


def fail(message):
    print(f"spare wire share: FAIL ({message})")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


path = pathlib.Path(arguments.split)
if not path.is_file():
    fail(f"no split {path}")
rows = list(csv.DictReader(path.open(), delimiter="\t"))
if not rows:
    fail(f"{path} holds no rows")

# shared nets by level, with the spare side's pins in the parasitics' form (instance:pin)
wanted = {"top": {}, "tile": {}}
for row in rows:
    if row["kind"] != "shared":
        continue
    match = re.match(r"^(u_tile_\d+)/(.*)$", row["net"])
    level, prefix, net = ("tile", match.group(1) + "/", match.group(2)) if match else ("top", "", row["net"])
    pins = set()
    for pin in row["spare_side"].split():
        if not pin.startswith(prefix):
            fail(f"spare pin {pin} is at another level than its net {row['net']}")
        instance, _, port = pin[len(prefix):].rpartition("/")
        pins.add(f"{plain(instance)}:{port}")
    wanted[level].setdefault(net, []).append((row, pins))
if not any(wanted.values()):
    fail("no shared nets in the split")


def read_nets(spef, names):
    """Caps and resistors of the named nets: {net: (caps by node, edges, driver, loads, unit_ff)}."""
    spef = pathlib.Path(spef)
    if not spef.is_file():
        fail(f"no parasitics {spef}")
    name_map = {}
    unit_ff = None
    found = {}
    current = None
    section = None
    with spef.open() as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            keyword = key.startswith("*") and not key[1:].isdigit()
            if key == "*C_UNIT":
                scale = {"PF": 1e3, "FF": 1.0}.get(words[2].upper())
                if scale is None:
                    fail(f"unknown capacitance unit {words[2]} in {spef}")
                unit_ff = float(words[1]) * scale
            elif key == "*NAME_MAP":
                section = "map"
            elif key == "*D_NET":
                name = name_map.get(words[1], plain(words[1]))
                current = None
                section = None
                if name in names:
                    current = {"caps": {}, "edges": [], "driver": None, "loads": set()}
                    found[name] = current
            elif key in ("*CONN", "*CAP", "*RES") and current is not None:
                section = key
            elif key == "*END":
                current = None
                section = None
            elif section == "*CONN" and key in ("*I", "*P"):
                node = resolve(words[1], name_map)
                if words[2] == "O":
                    current["driver"] = node
                else:
                    current["loads"].add(node)
            elif keyword:
                section = None
            elif section == "map" and len(words) == 2:
                name_map[key] = plain(words[1])
            elif current is None:
                continue
            elif section == "*CAP" and len(words) in (3, 4):
                node = resolve(words[1], name_map)
                current["caps"][node] = current["caps"].get(node, 0.0) + float(words[-1])
            elif section == "*RES" and len(words) == 4:
                current["edges"].append((resolve(words[1], name_map), resolve(words[2], name_map)))
    if unit_ff is None:
        fail(f"no *C_UNIT in {spef}")
    missing = sorted(set(names) - set(found))
    if missing:
        fail(f"{len(missing)} nets not in {spef}: {', '.join(missing[:3])}")
    return found, unit_ff


def resolve(node, name_map):
    # *12:Y or *12:3 with the first part from the name map
    head, colon, tail = node.partition(":")
    return name_map.get(head, plain(head)) + colon + tail


lines = []
table = ["level\tnet\tdriver_switching_uw\tload_pins\tspare_pins\twire_ff\tparasitics_wire_ff\tspare_branch_ff\tspare_wire_uw"]
wire_uw = 0.0
for level, spef in (("top", arguments.top_spef), ("tile", arguments.tile_spef)):
    if not wanted[level]:
        continue
    nets, unit_ff = read_nets(spef, wanted[level])
    for name, entries in sorted(wanted[level].items()):
        net = nets[name]
        if net["driver"] is None:
            fail(f"net {name} has no driver in {spef}")
        adjacent = {}
        for first, second in net["edges"]:
            adjacent.setdefault(first, []).append(second)
            adjacent.setdefault(second, []).append(first)
        # a spanning tree from the driver; a node counts for the spare side when the part of the
        # tree beyond it reaches spare pins and no other load
        parent = {net["driver"]: None}
        order = [net["driver"]]
        for node in order:
            for other in adjacent.get(node, []):
                if other not in parent:
                    parent[other] = node
                    order.append(other)
        unreached = net["loads"] - set(parent)
        if unreached:
            fail(f"net {name}: loads {', '.join(sorted(unreached)[:3])} not reached from the driver")
        for row, spare in entries:
            unknown = spare - net["loads"]
            if unknown:
                fail(f"net {name}: spare pins {', '.join(sorted(unknown))} are not loads in the parasitics")
            reaches_spare = {}
            reaches_other = {}
            for node in reversed(order):
                reaches_spare[node] = reaches_spare.get(node, False) or node in spare
                reaches_other[node] = reaches_other.get(node, False) or (node in net["loads"] and node not in spare)
                up = parent[node]
                if up is not None:
                    reaches_spare[up] = reaches_spare.get(up, False) or reaches_spare[node]
                    reaches_other[up] = reaches_other.get(up, False) or reaches_other[node]
            branch_ff = unit_ff * sum(cap for node, cap in net["caps"].items()
                                      if reaches_spare.get(node) and not reaches_other.get(node))
            parasitics_ff = unit_ff * sum(net["caps"].values())
            timer_ff = float(row["wire_ff"])
            if abs(parasitics_ff - timer_ff) > arguments.wire_tolerance_pct / 100.0 * max(timer_ff, 1e-9):
                fail(f"net {name}: {parasitics_ff:.3f} fF of wire in the parasitics against {timer_ff:.3f} fF in the timer")
            total_ff = float(row["pin_ff"]) + timer_ff
            share_uw = float(row["switching_uw"]) * branch_ff / total_ff
            wire_uw += share_uw
            table.append("\t".join([row["net"].split("/")[0] if level == "tile" else "top", row["net"], row["switching_uw"],
                                    row["load_pins"], row["spare_pins"], f"{timer_ff:.3f}", f"{parasitics_ff:.3f}",
                                    f"{branch_ff:.3f}", f"{share_uw:.4f}"]))

pathlib.Path(arguments.out).write_text("\n".join(table) + "\n")
figures = {kind: sum(float(row["spare_uw"]) for row in rows if row["kind"] == kind) / 1e3 for kind in ("gate", "tree", "shared")}
total = sum(figures.values()) + wire_uw / 1e3
lines.append(f"spare gates {figures['gate']:.4f} mW, tree cells that drive only them {figures['tree']:.4f} mW, "
             f"their pins on {len(table) - 1} shared nets {figures['shared']:.4f} mW, "
             f"the wire that leads only to them on those nets {wire_uw / 1e3:.4f} mW")
lines.append(f"total {total:.4f} mW")
for line in lines:
    print(f"spare wire share: {line}")
