#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--into", required=True, help="the patched DEF, with every other net's wiring")
parser.add_argument("--routed", required=True, help="the DEF in which the changed nets were routed")
parser.add_argument("--nets", required=True, help="names of the changed nets, one a line")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


def fail(message):
    print(f"splice: FAIL ({message})")
    sys.exit(1)


def sections(lines):
    found = {}
    for name in ("VIAS", "NETS"):
        starts = [i for i, line in enumerate(lines) if re.match(rf"^{name} \d+ ;", line)]
        ends = [i for i, line in enumerate(lines) if line.strip() == f"END {name}"]
        if len(starts) != 1 or len(ends) != 1:
            fail(f"no single {name} section")
        found[name] = (starts[0], ends[0])
    return found


def entries(lines, start, end):
    # each entry runs from its '- NAME' line to the line that ends in ';'
    result = {}
    order = []
    i = start + 1
    while i < end:
        if not lines[i].lstrip().startswith("- "):
            fail(f"cannot read line {i + 1}: {lines[i][:60]}")
        name = lines[i].split()[1]
        j = i
        while not lines[j].rstrip().endswith(";"):
            j += 1
        result[name] = lines[i:j + 1]
        order.append(name)
        i = j + 1
    return result, order


with open(arguments.into) as file:
    into = file.read().split("\n")
with open(arguments.routed) as file:
    routed = file.read().split("\n")
with open(arguments.nets) as file:
    changed = [line.strip() for line in file if line.strip()]

into_sections = sections(into)
routed_sections = sections(routed)
into_nets, net_order = entries(into, *into_sections["NETS"])
routed_nets, _ = entries(routed, *routed_sections["NETS"])
into_vias, via_order = entries(into, *into_sections["VIAS"])
routed_vias, _ = entries(routed, *routed_sections["VIAS"])

# the changed nets take the router's entries; vias that it made are added
used_vias = set()
for name in changed:
    escaped = name.replace("[", "\\[").replace("]", "\\]")
    key = name if name in into_nets else escaped
    if key not in into_nets or key not in routed_nets:
        fail(f"net {name} is missing from a DEF")
    entry = routed_nets[key]
    if not any("ROUTED" in line for line in entry):
        fail(f"net {name} has no routing")
    into_nets[key] = entry
    for line in entry:
        used_vias.update(re.findall(r"\)\s+(\S+)", line))
new_vias = [name for name in routed_vias if name not in into_vias and name in used_vias]
for name in new_vias:
    into_vias[name] = routed_vias[name]
    via_order.append(name)

start, end = into_sections["NETS"]
nets_block = [into[start]] + [line for name in net_order for line in into_nets[name]] + [into[end]]
via_start, via_end = into_sections["VIAS"]
vias_block = [f"VIAS {len(via_order)} ;"] + [line for name in via_order for line in into_vias[name]] + [into[via_end]]
result = into[:via_start] + vias_block + into[via_end + 1:start] + nets_block + into[end + 1:]
with open(arguments.out, "w") as file:
    file.write("\n".join(result))
print(f"splice: {len(changed)} nets from {arguments.routed}, {len(new_vias)} new vias")
