#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

HEADER = re.compile(r"^=== (.+) ===$")
PORTS = re.compile(r"^\s+\d+\s+- port(s| bits)$")
CELLS = re.compile(r"^\s+(\d+)\s+([\d.]+) cells$")
CELL = re.compile(r"^\s+(\d+)\s+([\d.]+)\s+(\S+)$")
SUBMODULES = re.compile(r"^\s+(\d+)\s+- submodules$")
SUBMODULE = re.compile(r"^\s+(\d+)\s+-\s+(\S+)$")
AREA = re.compile(r"^\s*Chip area for (top )?module '\\(\S+)': [\d.]+$")
SEQUENTIAL = re.compile(r"^\s+of which used for sequential elements: [\d.]+ \([\d.]+%\)$")

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")

# modules that fold into the unit above them
WRAPPERS = {"clock_gate", "sync_2ff", "sram_256x64", "sram_256x128"}

LABELS = {
    "spmv_tile": "tile",
    "tile_accumulator": "accumulator",
    "fp32_fma": "FMA",
    "tile_fifo": "fifo",
    "tile_result": "result port",
    "tile_stream": "stream port",
    "tile_gather": "gather port",
    "spmv_cluster": "top",
    "feeder": "feeder",
    "feeder_read": "read master",
    "feeder_unpack": "unpacker",
    "feeder_slot": "unpacker slot",
    "feeder_dealer": "dealer",
    "gather": "gather",
    "gather_arbiter": "bank arbiter",
    "gather_queue": "replay queue",
    "gather_response": "response path",
    "collector": "collector",
    "collector_inputs": "inputs",
    "collector_join": "join buffer",
    "collector_pairs": "pending-pair buffer",
    "collector_ybanks": "y banks",
    "collector_write": "write master",
    "cfg_regs": "configuration",
    "job_control": "job control",
}
PARENT_LABELS = {("collector_join", "fp32_add"): "join adder", ("tile_accumulator", "fp32_add"): "merge adder"}

ORDER = ["tile_accumulator", "fp32_fma", "fp32_add", "tile_fifo", "tile_result", "tile_stream", "tile_gather",
         "feeder", "feeder_read", "feeder_unpack", "feeder_slot", "feeder_dealer",
         "gather", "gather_arbiter", "gather_queue", "gather_response",
         "collector", "collector_inputs", "collector_join", "collector_pairs", "collector_ybanks", "collector_write",
         "cfg_regs", "job_control"]


class ReportError(Exception):
    pass


def base_name(module):
    return re.sub(r"(__[0-9a-f]+|\$\d+)$", "", module)


def parse_report(path):
    """Sections of a cell report: own standard cells, flops, macros and submodules of each module."""
    modules = {}
    section = None
    in_submodules = False
    lines = Path(path).read_text().splitlines()
    if not lines:
        raise ReportError(f"{path}: empty report")
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        match = HEADER.match(line)
        if match:
            section = {"cells": 0, "flops": 0, "macros": {}, "children": [], "listed": None, "top": False}
            modules[match.group(1)] = section
            in_submodules = False
            continue
        if section is None:
            raise ReportError(f"{where}: line before the first module: {line!r}")
        if not line.strip() or PORTS.match(line) or SEQUENTIAL.match(line):
            continue
        match = AREA.match(line)
        if match:
            section["top"] = bool(match.group(1))
            in_submodules = False
            continue
        match = CELLS.match(line)
        if match and section["listed"] is None:
            section["listed"] = int(match.group(1))
            continue
        match = SUBMODULES.match(line)
        if match:
            in_submodules = True
            continue
        match = SUBMODULE.match(line)
        if match and in_submodules:
            section["children"].append((int(match.group(1)), match.group(2)))
            continue
        match = CELL.match(line)
        if match and not in_submodules:
            count = int(match.group(1))
            name = match.group(3)
            if STANDARD_CELL.search(name):
                section["cells"] += count
                if FLOP.match(name):
                    section["flops"] += count
            else:
                section["macros"][name] = section["macros"].get(name, 0) + count
            continue
        raise ReportError(f"{where}: unparsed line: {line!r}")

    for name, section in modules.items():
        if section["listed"] is None:
            raise ReportError(f"{path}: module {name} has no cell count")
        counted = section["cells"] + sum(section["macros"].values())
        if counted != section["listed"]:
            raise ReportError(f"{path}: module {name} lists {section['listed']} cells, its cell lines add to {counted}")
    return modules


def flat_totals(path, top):
    modules = parse_report(path)
    if top not in modules:
        raise ReportError(f"{path}: no section for {top}")
    return modules[top]["cells"], modules[top]["flops"]


def unit_rows(path, top):
    """Cells and flops of every unit of a kept hierarchy, keyed by the path of base module names."""
    modules = parse_report(path)
    if top not in modules:
        raise ReportError(f"{path}: no section for {top}")
    hierarchy = modules.get("design hierarchy")
    if hierarchy is None:
        raise ReportError(f"{path}: no design hierarchy section")
    rows = {}

    def walk(module, key, depth):
        if depth > 20:
            raise ReportError(f"{path}: hierarchy too deep at {module}")
        if module not in modules:
            raise ReportError(f"{path}: submodule {module} has no section")
        section = modules[module]
        own = [section["cells"], section["flops"]]
        total = list(own)
        for count, child in section["children"]:
            if base_name(child) in WRAPPERS:
                child_total = walk(child, key, depth + 1)
                own = [own[0] + count * child_total[0], own[1] + count * child_total[1]]
            else:
                child_total = walk(child, key + (base_name(child),), depth + 1)
            total = [total[0] + count * child_total[0], total[1] + count * child_total[1]]
        if base_name(module) not in WRAPPERS:
            row = rows.setdefault(key, {"cells": 0, "flops": 0, "own_cells": 0, "own_flops": 0, "instances": 0})
            row["cells"] += total[0]
            row["flops"] += total[1]
            row["own_cells"] += own[0]
            row["own_flops"] += own[1]
            row["instances"] += 1
        return total

    total = walk(top, (top,), 0)
    if total != [hierarchy["cells"], hierarchy["flops"]]:
        raise ReportError(f"{path}: units add to {total[0]} cells and {total[1]} flops, the design hierarchy "
                          f"lists {hierarchy['cells']} and {hierarchy['flops']}")
    return rows


def label(key):
    name = key[-1]
    if len(key) > 1 and (key[-2], name) in PARENT_LABELS:
        return PARENT_LABELS[(key[-2], name)]
    return LABELS.get(name, name)


def sort_key(key):
    return tuple((ORDER.index(name) if name in ORDER else len(ORDER), name) for name in key)


def number(value):
    return "" if value is None else f"{value:,}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def level_table(top, before, after):
    keys = sorted(set(before) | set(after), key=sort_key)
    rows = []
    for key in keys:
        indent = ". " * (len(key) - 1)
        module = "/".join(key[1:]) if len(key) > 1 else key[0]
        parts = []
        for side in (before, after):
            row = side.get(key)
            parts += [number(row["cells"]) if row else "", number(row["flops"]) if row else ""]
        instances = max(side[key]["instances"] for side in (before, after) if key in side)
        name = indent + label(key) + (f" (x{instances})" if instances > 1 else "")
        rows.append([name, f"``{module}``"] + parts)
        has_children = any(other[:len(key)] == key and len(other) > len(key) for other in keys)
        if has_children:
            parts = []
            for side in (before, after):
                row = side.get(key)
                parts += [number(row["own_cells"]) if row else "", number(row["own_flops"]) if row else ""]
            rows.append([". " * len(key) + "own logic", ""] + parts)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="folder of the earlier run")
    parser.add_argument("--before-name", required=True)
    parser.add_argument("--after", required=True, help="folder of the later run")
    parser.add_argument("--after-name", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    runs = {}
    try:
        for side, folder in (("before", args.before), ("after", args.after)):
            runs[side] = {}
            for top in ("spmv_tile", "spmv_cluster"):
                level = Path(folder) / top
                runs[side][top] = {
                    "units": unit_rows(level / "unit_cells.txt", top),
                    "flat": flat_totals(level / "synth_cells.txt", top),
                }
    except (ReportError, OSError) as error:
        print(f"unit cells: FAIL {error}", file=sys.stderr)
        return 1

    lines = [
        ".. generated by scripts/unit_cells.py (make unit-cells) from synthesis with every module kept",
        "",
        "Synthesized cells by unit",
        "~~~~~~~~~~~~~~~~~~~~~~~~~",
        "",
        f"Before is {args.before_name}, after is {args.after_name}.",
        "Both levels are synthesized a second time with every module kept, so that the units can",
        "be counted apart. Keeping the modules stops optimization across their borders, so the",
        "totals differ a little from the flow's flat synthesis, which the last table gives beside",
        "them. Cells are standard cells without the SRAMs and tiles, and the flops are among them.",
        "A unit's row counts everything below it, and the row of its own logic what remains",
        "without its parts. Clock gates, synchronizers and SRAM wrappers count with the unit that",
        "holds them, and a unit placed several times is summed over its places.",
        "",
    ]
    header = ["unit", "module", "before cells", "before flops", "after cells", "after flops"]
    for top in ("spmv_tile", "spmv_cluster"):
        before = runs["before"][top]
        after = runs["after"][top]
        lines += [f"``{top}``:", ""]
        lines += table(header, level_table(top, before["units"], after["units"]))
        lines.append("")
    lines += ["Totals of each level, with the hierarchy kept and as the flow synthesizes it (flat):", ""]
    rows = []
    for top in ("spmv_tile", "spmv_cluster"):
        for kind in ("kept", "flat"):
            parts = []
            for side in ("before", "after"):
                run = runs[side][top]
                cells, flops = run["flat"] if kind == "flat" else (run["units"][(top,)]["cells"], run["units"][(top,)]["flops"])
                parts += [number(cells), number(flops)]
            rows.append([f"``{top}``", "hierarchy kept" if kind == "kept" else "flat (the flow's)"] + parts)
    lines += table(["level", "synthesis"] + header[2:], rows)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    tile = runs["after"]["spmv_tile"]["units"][("spmv_tile",)]
    cluster = runs["after"]["spmv_cluster"]["units"][("spmv_cluster",)]
    print(f"unit cells: {args.out}, after: tile {tile['cells']} cells, top {cluster['cells']} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
