#!/usr/bin/env python3
import argparse
import os
import re
import sys

from base_digest import DigestError, read_def
from netlist import default_lefs

# the fixed mix of every group: kind, its instances and their cell
MIX = [
    ("gate", ("gate",), "ICGx1_ASAP7_75t_R"),
    ("dff", ("dff_0", "dff_1"), "SDFHx1_ASAP7_75t_R"),
    ("inv", ("inv_0", "inv_1"), "INVx1_ASAP7_75t_L"),
    ("buf", ("buf_0", "buf_1"), "BUFx2_ASAP7_75t_L"),
    ("nand2", ("nand2_0", "nand2_1"), "NAND2x1_ASAP7_75t_R"),
    ("nor2", ("nor2_0", "nor2_1"), "NOR2x1_ASAP7_75t_R"),
    ("aoi22", ("aoi22",), "AOI22x1_ASAP7_75t_R"),
    ("oai22", ("oai22",), "OAI22x1_ASAP7_75t_R"),
    ("xor2", ("xor2",), "XOR2x1_ASAP7_75t_R"),
    ("ao22", ("ao22",), "AO22x1_ASAP7_75t_R"),
    ("tielo", ("tielo",), "TIELOx1_ASAP7_75t_R"),
    ("tiehi", ("tiehi",), "TIEHIx1_ASAP7_75t_R"),
]
MEMBERS = {member: (kind, master) for kind, members, master in MIX for member in members}
KINDS = [kind for kind, _, _ in MIX]
CLOCKS = {"core": "core_clk", "cfg": "cfg_clk"}
DOMAINS = {"spmv_tile": ("core",), "spmv_cluster": ("core", "cfg")}
SPARE = re.compile(r"^spare_(core|cfg)_(\d\d)_(\w+)$")

parser = argparse.ArgumentParser()
parser.add_argument("--tile", required=True, help="final DEF of spmv_tile")
parser.add_argument("--top", required=True, help="final DEF of spmv_cluster")
parser.add_argument("--out", required=True, help="table to write")
parser.add_argument("--lef", action="append", default=[], help="standard-cell LEF files, the kit's by default")
arguments = parser.parse_args()

problems = []


def fail(message):
    problems.append(message)
    print(f"spare table: FAIL ({message})")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no LEF file {path}")
            continue
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def spare_groups(level, layout, sizes):
    """Groups of a level by name, each with its domain, the box around its cells and its members."""
    groups = {}
    units = layout["units"]
    seen = 0
    for name, (master, x, y, orient) in sorted(layout["components"].items()):
        if "spare" not in name.lower():
            continue
        seen += 1
        match = SPARE.match(name)
        if not match or match.group(3) not in MEMBERS:
            fail(f"{level}: unknown spare instance {name} ({master})")
            continue
        domain, index, member = match.groups()
        kind, expected = MEMBERS[member]
        if domain not in DOMAINS[level]:
            fail(f"{level}: spare instance {name} of the {domain} domain, which the level does not have")
            continue
        if master != expected:
            fail(f"{level}: spare instance {name} is a {master}, not the {expected} of its kind")
            continue
        if master not in sizes:
            fail(f"{level}: no size for {master} in the LEF files")
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        group = groups.setdefault(f"spare_{domain}_{index}", {"domain": domain, "index": int(index), "members": set(),
                                                               "box": [float("inf")] * 2 + [float("-inf")] * 2})
        group["members"].add(member)
        box = group["box"]
        box[:] = [min(box[0], x / units), min(box[1], y / units), max(box[2], x / units + width), max(box[3], y / units + height)]

    if not seen:
        fail(f"{level} holds no spare cells")
    for name, group in sorted(groups.items()):
        missing = [member for member in MEMBERS if member not in group["members"]]
        if missing:
            fail(f"{level}: group {name} lacks {', '.join(missing)}")
    for domain in DOMAINS[level]:
        indices = sorted(group["index"] for group in groups.values() if group["domain"] == domain)
        if indices != list(range(len(indices))):
            absent = sorted(set(range(max(indices) + 1)) - set(indices))
            fail(f"{level}: the {domain} groups are not numbered from 00 without a gap (no {', '.join(f'{n:02d}' for n in absent)})")
    return groups


def table(header, rows, align_right=()):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        return " ".join(str(cell).rjust(width) if index in align_right else str(cell).ljust(width)
                        for index, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


sizes = read_sizes(arguments.lef or default_lefs())
levels = {}
tiles = 0
for level, path in (("spmv_tile", arguments.tile), ("spmv_cluster", arguments.top)):
    try:
        layout = read_def(path)
    except DigestError as error:
        fail(f"{level}: {error}")
        continue
    if layout["design"] != level:
        fail(f"{path} holds {layout['design']}, not {level}")
        continue
    if level == "spmv_cluster":
        tiles = sum(1 for master, _, _, _ in layout["components"].values() if master == "spmv_tile")
    levels[level] = spare_groups(level, layout, sizes)

if problems:
    print(f"spare table: FAIL ({len(problems)} problem{'s' if len(problems) > 1 else ''}, {arguments.out} not written)")
    sys.exit(1)

per_group = {kind: len(members) for kind, members, _ in MIX}
text = [f".. generated by scripts/spare_table.py (make spare-table) from {arguments.tile} and {arguments.top}", "",
        "Spare cells", "~~~~~~~~~~~", "",
        f"Every group holds the same {sum(per_group.values())} cells. "
        f"The tile's groups appear once in each of the {tiles} tiles of the cluster. "
        "A group's centre is the middle of the box around its cells, in um from the die's lower left corner.", ""]


def kind_count(groups, kind):
    return sum(1 for group in groups.values() for member in group["members"] if MEMBERS[member][0] == kind)


rows = []
for kind, members, master in MIX:
    tile_count = kind_count(levels["spmv_tile"], kind)
    top_count = kind_count(levels["spmv_cluster"], kind)
    rows.append([kind, f"``{master}``", per_group[kind], tile_count, tile_count * tiles, top_count, tile_count * tiles + top_count])
totals = [sum(row[column] for row in rows) for column in range(2, 7)]
rows.append(["all", "", *totals])
text += table(["kind", "cell", "per group", "one tile", f"{tiles} tiles", "top", "cluster"], rows, align_right=range(2, 7))

for level, title in (("spmv_tile", "Groups of the tile"), ("spmv_cluster", "Groups of the top")):
    groups = levels[level]
    text += ["", title, "^" * len(title), ""]
    by_domain = ", ".join(f"{sum(1 for group in groups.values() if group['domain'] == domain)} on ``{CLOCKS[domain]}``"
                          for domain in DOMAINS[level])
    text += [f"{len(groups)} groups of {level}: {by_domain}.", ""]
    rows = []
    for name, group in sorted(groups.items(), key=lambda item: (item[1]["domain"] != "core", item[1]["index"])):
        box = group["box"]
        counts = [kind_count({name: group}, kind) for kind in KINDS]
        rows.append([f"``{name}``", f"``{CLOCKS[group['domain']]}``", f"{(box[0] + box[2]) / 2:.2f}", f"{(box[1] + box[3]) / 2:.2f}", *counts])
    text += table(["group", "clock", "x", "y", *KINDS], rows, align_right=range(2, 4 + len(KINDS)))

os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
with open(arguments.out, "w") as file:
    file.write("\n".join(text) + "\n")
count = {level: len(groups) for level, groups in levels.items()}
print(f"spare table: {count['spmv_tile']} groups in the tile, {count['spmv_cluster']} in the top, written to {arguments.out} PASS")
