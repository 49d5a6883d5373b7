#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from netlist import NetlistError, default_lefs, read_instances, read_output_pins  # noqa: E402

# kinds of a spare group: master, inputs that the table must list, inputs that keep their base
# net, outputs
KINDS = {
    "INV": ("INVx1_ASAP7_75t_L", ["A"], [], ["Y"]),
    "BUF": ("BUFx2_ASAP7_75t_L", ["A"], [], ["Y"]),
    "NAND2": ("NAND2x1_ASAP7_75t_R", ["A", "B"], [], ["Y"]),
    "NOR2": ("NOR2x1_ASAP7_75t_R", ["A", "B"], [], ["Y"]),
    "AOI22": ("AOI22x1_ASAP7_75t_R", ["A1", "A2", "B1", "B2"], [], ["Y"]),
    "OAI22": ("OAI22x1_ASAP7_75t_R", ["A1", "A2", "B1", "B2"], [], ["Y"]),
    "AO22": ("AO22x1_ASAP7_75t_R", ["A1", "A2", "B1", "B2"], [], ["Y"]),
    "XOR2": ("XOR2x1_ASAP7_75t_R", ["A", "B"], [], ["Y"]),
    "SDFH": ("SDFHx1_ASAP7_75t_R", ["D"], ["CLK", "SE", "SI"], ["QN"]),
    "ICG": ("ICGx1_ASAP7_75t_R", ["ENA"], ["CLK", "SE", "GCLK"], []),
    "TIEHI": ("TIEHIx1_ASAP7_75t_R", [], [], ["H"]),
    "TIELO": ("TIELOx1_ASAP7_75t_R", [], [], ["L"]),
}
SPARE_NAME = re.compile(r"^spare_(cfg|core)_(\d+)_[a-z0-9_]+$")
CELL_COLUMNS = ["cell", "kind", "instance"]
NET_COLUMNS = ["net", "tap", "pins"]


class TableError(Exception):
    pass


def group_of(instance):
    match = SPARE_NAME.match(instance)
    return f"spare_{match.group(1)}_{match.group(2)}" if match else None


def read_csv(path, columns):
    if not os.path.isfile(path):
        raise TableError(f"no table {path}")
    with open(path, newline="") as table:
        rows = list(csv.reader(table))
    if not rows or rows[0] != columns:
        raise TableError(f"{path}: the first line must be {','.join(columns)}")
    body = []
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(columns):
            raise TableError(f"{path} line {number}: {len(row)} columns, not {len(columns)}")
        body.append((number, dict(zip(columns, (value.strip() for value in row)))))
    return body


def split_pin(text, where):
    if text.count("/") < 1 or text.endswith("/") or text.startswith("/"):
        raise TableError(f"{where}: '{text}' is not instance/pin")
    instance, pin = text.rsplit("/", 1)
    return instance, pin


class Base:
    """The base netlist as instances with their pins, and nets with their pins."""

    def __init__(self, path):
        try:
            instances = read_instances(path)
        except NetlistError as error:
            raise TableError(str(error))
        self.path = path
        self.cells = {}
        self.nets = {}
        for master, name, pins in instances:
            name = name.lstrip("\\").strip()
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                self.nets.setdefault(net, []).append((name, pin))

    def net_of(self, instance, pin):
        return self.cells.get(instance, (None, {}))[1].get(pin)


class Table:
    def __init__(self, folder, base):
        self.folder = folder
        self.base = base
        self.cells = {}
        self.instance_of = {}
        self.rows = []
        self._read_cells(os.path.join(folder, "cells.csv"))
        self._read_nets(os.path.join(folder, "nets.csv"))
        self._check_pins()

    # cells: kind, spare instance of the base, unused there
    def _read_cells(self, path):
        used = {}
        for number, row in read_csv(path, CELL_COLUMNS):
            where = f"cells.csv line {number}"
            cell, kind, instance = row["cell"], row["kind"], row["instance"]
            if not re.match(r"^[A-Za-z_]\w*$", cell) or cell in self.cells:
                raise TableError(f"{where}: cell name '{cell}' is not a new identifier")
            if kind not in KINDS:
                raise TableError(f"{where}: unknown kind {kind}")
            if instance in used:
                raise TableError(f"{where}: spare {instance} is taken twice ({used[instance]} and {cell})")
            if group_of(instance) is None:
                raise TableError(f"{where}: {instance} is not a spare instance")
            if instance not in self.base.cells:
                raise TableError(f"{where}: no instance {instance} in {self.base.path}")
            master, pins = self.base.cells[instance]
            if master != KINDS[kind][0]:
                raise TableError(f"{where}: {instance} is a {master}, not of kind {kind} ({KINDS[kind][0]})")
            self._check_unused(where, instance, kind, pins)
            used[instance] = cell
            self.cells[cell] = (kind, instance)
            self.instance_of[cell] = instance
        if not self.cells:
            raise TableError("cells.csv holds no cells")

    def _check_unused(self, where, instance, kind, pins):
        master, listed, kept, outputs = KINDS[kind]
        for pin in listed:
            net = pins.get(pin)
            if net is None or not self._is_tie_low(net):
                raise TableError(f"{where}: spare {instance} is in use, its {pin} is on {net}, not a tie-low")
        for pin in outputs:
            net = pins.get(pin)
            if net is None:
                continue
            loads = [(name, other) for name, other in self.base.nets[net] if (name, other) != (instance, pin)]
            # a spare flop's output carries only the scan chain
            if kind == "SDFH" and all(other == "A" and name.startswith("hold") or other == "SI" for name, other in loads):
                continue
            raise TableError(f"{where}: spare {instance} is in use, its {pin} drives {net}")

    def _is_tie_low(self, net):
        return any(self.base.cells[name][0] == KINDS["TIELO"][0] and pin == "L" for name, pin in self.base.nets.get(net, []))

    # nets: taps found, pins of change cells or base pins, each pin once
    def _read_nets(self, path):
        names = set()
        self.moved = {}
        for number, row in read_csv(path, NET_COLUMNS):
            where = f"nets.csv line {number}"
            name = row["net"]
            if not re.match(r"^[A-Za-z_]\w*$", name) or name in names:
                raise TableError(f"{where}: net name '{name}' is not a new identifier")
            names.add(name)
            tap = None
            base_net = None
            if row["tap"]:
                tap = split_pin(row["tap"], where)
                instance = self.instance_of.get(tap[0], tap[0])
                if instance not in self.base.cells:
                    raise TableError(f"{where}: tap {row['tap']}: no instance {instance} in {self.base.path}")
                base_net = self.base.net_of(instance, tap[1])
                if base_net is None:
                    raise TableError(f"{where}: tap {row['tap']} not found: {instance} has no net on {tap[1]}")
            pins = []
            for text in row["pins"].split():
                instance, pin = split_pin(text, where)
                if instance in self.cells:
                    kind = self.cells[instance][0]
                    master, listed, kept, outputs = KINDS[kind]
                    if pin not in listed + outputs:
                        raise TableError(f"{where}: {text}: {kind} has no pin {pin} that the table may move")
                    pins.append(("cell", instance, pin))
                else:
                    if instance not in self.base.cells:
                        raise TableError(f"{where}: {text}: no cell {instance} in the table or the base")
                    if self.base.net_of(instance, pin) is None:
                        raise TableError(f"{where}: {text}: the base has no such connected pin")
                    if group_of(instance):
                        raise TableError(f"{where}: {text}: a spare that is not a cell of the table")
                    pins.append(("base", instance, pin))
                if (instance, pin) in self.moved:
                    raise TableError(f"{where}: {text} is moved twice (also line {self.moved[(instance, pin)]})")
                self.moved[(instance, pin)] = number
            if tap is None and not pins:
                raise TableError(f"{where}: a new net with no pins")
            if tap is not None and not pins:
                master = self.base.cells[self.instance_of.get(tap[0], tap[0])][0]
                if master != KINDS["TIELO"][0] or tap[1] != "L":
                    raise TableError(f"{where}: only a tie-low row may have no pins")
            self.rows.append({"line": number, "net": name, "tap": tap, "base_net": base_net, "pins": pins})

    def _check_pins(self):
        for row in self.rows:
            if row["tap"] and (self.instance_of.get(row["tap"][0], row["tap"][0]), row["tap"][1]) in {
                    (self.instance_of.get(instance, instance), pin) for instance, pin in self.moved}:
                raise TableError(f"nets.csv line {row['line']}: tap {'/'.join(row['tap'])} is itself moved")
            drivers = [(instance, pin) for side, instance, pin in row["pins"]
                       if side == "cell" and pin in KINDS[self.cells[instance][0]][3]]
            if row["tap"] is None and len(drivers) != 1:
                raise TableError(f"nets.csv line {row['line']}: new net {row['net']} has {len(drivers)} drivers, not one")
            if row["tap"] is not None and drivers:
                raise TableError(f"nets.csv line {row['line']}: {row['net']} has a driver at its tap and {drivers[0][0]}/{drivers[0][1]}")
        for cell, (kind, instance) in self.cells.items():
            master, listed, kept, outputs = KINDS[kind]
            for pin in listed:
                if (cell, pin) not in self.moved:
                    raise TableError(f"{cell} ({kind}): input {pin} is not on any net of the table")
            for pin in outputs:
                tapped = any(row["tap"] == (cell, pin) for row in self.rows)
                if (cell, pin) not in self.moved and not tapped:
                    raise TableError(f"{cell} ({kind}): output {pin} is not on any net of the table")
        # the flops clock from their group's gate, which the table must take
        gates = {group_of(instance): cell for cell, (kind, instance) in self.cells.items() if kind == "ICG"}
        for cell, (kind, instance) in self.cells.items():
            if kind != "SDFH":
                continue
            clock = self.base.net_of(instance, "CLK")
            gate = gates.get(group_of(instance))
            if gate is None or self.base.net_of(self.instance_of[gate], "GCLK") != clock:
                raise TableError(f"{cell}: its clock {clock} does not come from a gate of the table in {group_of(instance)}")
        # every tie net that loses pins has its row
        tie_rows = {row["base_net"] for row in self.rows if row["tap"] and not row["pins"]}
        for (instance, pin) in self.moved:
            net = self.base.net_of(self.instance_of.get(instance, instance), pin)
            if net is not None and self._is_tie_low(net) and net not in tie_rows:
                raise TableError(f"{instance}/{pin} leaves the tie net {net}, which has no row")

    def pin_name(self, instance, pin):
        return f"{self.instance_of.get(instance, instance)}/{pin}"


def apply(table, source, output, prefix):
    """Writes the base netlist with the table's connections made; new nets get the prefix."""
    base = table.base
    new_names = {}
    for row in table.rows:
        if row["tap"] is None:
            name = prefix + row["net"]
            if name in base.nets:
                raise TableError(f"new net {name} exists in the base")
            new_names[row["net"]] = name
    connection = {}
    for row in table.rows:
        net = row["base_net"] if row["tap"] else new_names[row["net"]]
        for side, instance, pin in row["pins"]:
            connection.setdefault(table.instance_of.get(instance, instance), {})[pin] = net

    with open(source) as netlist:
        text = netlist.read()
    for instance, changes in connection.items():
        escaped = "\\" + instance + " " if re.search(r"[^\w]", instance) else instance
        pattern = re.compile(r"(^\s*\w+\s+" + re.escape(escaped) + r"\s*\()(.*?)(\)\s*;)", re.MULTILINE | re.DOTALL)
        found = pattern.findall(text)
        if len(found) != 1:
            raise TableError(f"{len(found)} instance statements of {instance} in {source}")
        pins = dict(base.cells[instance][1])
        pins.update(changes)
        body = ",\n    ".join(f".{pin}({net} )" if net.startswith("\\") else f".{pin}({net})" for pin, net in pins.items())
        text = pattern.sub(lambda match: match.group(1) + body + match.group(3), text, count=1)
    declarations = "".join(f" wire {name};\n" for name in new_names.values())
    text, count = re.subn(r"(\);\n)(\s*(?:input|output|wire)\b)", lambda match: match.group(1) + declarations + match.group(2), text, count=1)
    if count != 1:
        raise TableError(f"no place for the new wires after the port list of {source}")
    with open(output, "w") as result:
        result.write(text)
    return new_names


def check_loads(table, after):
    """Base nets that lose pins to the change and are left with a driver and no load."""
    outputs = read_output_pins(default_lefs())
    losing = set()
    for (instance, pin) in table.moved:
        net = table.base.net_of(table.instance_of.get(instance, instance), pin)
        if net is not None:
            losing.add(net)
    lost = []
    for net in sorted(losing):
        pins = after.nets.get(net, [])
        loads = [(name, pin) for name, pin in pins if pin not in outputs.get(after.cells[name][0], ())]
        drivers = [f"{name}/{pin}" for name, pin in pins if (name, pin) not in loads]
        if drivers and not loads:
            lost.append(f"{drivers[0]} on {net}")
    return lost


def spares_module(table, module):
    """The table's cells as a module: taps of base pins as inputs, nets that reach base pins and
    the spare flops' outputs as outputs."""
    inputs = []
    outputs = []
    wires = []
    net_of_pin = {}
    for row in table.rows:
        if row["tap"] and not row["pins"]:
            continue
        for side, instance, pin in row["pins"]:
            if side == "cell":
                net_of_pin[(instance, pin)] = row["net"]
        if row["tap"] and row["tap"][0] in table.cells:
            net_of_pin[row["tap"]] = row["net"]
        reaches_base = any(side == "base" for side, instance, pin in row["pins"])
        flop_output = row["tap"] and row["tap"][0] in table.cells and table.cells[row["tap"][0]][0] == "SDFH"
        if row["tap"] and row["tap"][0] not in table.cells:
            inputs.append(row["net"])
        elif reaches_base or flop_output:
            outputs.append(row["net"])
        else:
            wires.append(row["net"])
    gate_clock = {}
    for cell, (kind, instance) in table.cells.items():
        if kind == "ICG":
            net_of_pin[(cell, "CLK")] = "clk"
            net_of_pin[(cell, "SE")] = "test_mode"
            gate_clock[group_of(instance)] = f"{cell}_clock"
            net_of_pin[(cell, "GCLK")] = f"{cell}_clock"
            wires.append(f"{cell}_clock")
    for cell, (kind, instance) in table.cells.items():
        if kind == "SDFH":
            net_of_pin[(cell, "CLK")] = gate_clock[group_of(instance)]
            net_of_pin[(cell, "SE")] = "scan_en"
            net_of_pin[(cell, "SI")] = "scan_in"
    lines = [f"module {module} ("]
    lines.append(",\n".join([f"  input  wire {name}" for name in ["clk", "scan_en", "test_mode", "scan_in"] + inputs]
                            + [f"  output wire {name}" for name in outputs]))
    lines.append(");")
    lines.append("")
    lines.extend(f"  wire {name};" for name in wires)
    lines.append("")
    for cell, (kind, instance) in table.cells.items():
        master, listed, kept, outs = KINDS[kind]
        pins = ", ".join(f".{pin}({net_of_pin[(cell, pin)]})" for pin in kept + listed + outs if (cell, pin) in net_of_pin)
        lines.append(f"  {master} {cell} ({pins});  // {instance}")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def reach(table, def_path):
    """Each cell's longest connection, Manhattan between centres, to a tap's cell, a base pin's
    cell or another cell of the change, as in the trial's report."""
    sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "spare_trial"))
    from map_spares import MappingError, read_def, read_sizes  # noqa: E402
    try:
        units, components, nets = read_def(def_path)
    except MappingError as error:
        raise TableError(str(error))
    sizes = read_sizes(default_lefs())

    def centre(name):
        if name not in components:
            raise TableError(f"no component {name} in {def_path}")
        master, x, y = components[name]
        width, height = sizes.get(master, (0.0, 0.0))
        return (x / units + width / 2, y / units + height / 2)

    # a driver reaches every pin of its net, a load only the driver
    places = {}
    for row in table.rows:
        if not row["pins"]:
            continue
        ends = [(table.instance_of.get(instance, instance), side == "cell" and pin in KINDS[table.cells[instance][0]][3])
                for side, instance, pin in row["pins"]]
        if row["tap"]:
            ends.append((table.instance_of.get(row["tap"][0], row["tap"][0]), True))
        driver = next(name for name, drives in ends if drives)
        for name, drives in ends:
            if drives:
                places.setdefault(name, set()).update(other for other, _ in ends if other != name)
            else:
                places.setdefault(name, set()).add(driver)
    lines = []
    lengths = []
    for cell, (kind, instance) in table.cells.items():
        if kind in ("TIEHI", "ICG"):
            lines.append(f"{cell:16} {kind:6} {instance:22} {'-':>6}  in the flops' group")
            continue
        point = centre(instance)
        farthest = max((abs(point[0] - centre(other)[0]) + abs(point[1] - centre(other)[1]), other) for other in places[instance])
        lengths.append(farthest[0])
        lines.append(f"{cell:16} {kind:6} {instance:22} {farthest[0]:6.1f}  {farthest[1]}")
    lines.append(f"longest connection over {len(lengths)} placed cells: mean {sum(lengths) / len(lengths):.1f} um, max {max(lengths):.1f} um")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["check", "spares", "apply", "reach"])
    parser.add_argument("table", help="folder with cells.csv and nets.csv")
    parser.add_argument("--netlist", required=True, help="the base top's final netlist")
    parser.add_argument("-o", "--output")
    parser.add_argument("--def", dest="def_file", help="the base top's final DEF, for reach")
    parser.add_argument("--module", default="error_irq_spares")
    parser.add_argument("--prefix", default="eco_", help="start of the new nets' names in an applied netlist")
    arguments = parser.parse_args()

    try:
        base = Base(arguments.netlist)
        table = Table(arguments.table, base)
        if arguments.action == "spares":
            if not arguments.output:
                raise TableError("spares needs -o")
            text = spares_module(table, arguments.module)
            with open(arguments.output, "w") as result:
                result.write(text)
        elif arguments.action == "reach":
            if not arguments.def_file:
                raise TableError("reach needs --def")
            print("\n".join(reach(table, arguments.def_file)))
        elif arguments.action == "apply":
            if not arguments.output:
                raise TableError("apply needs -o")
            new_names = apply(table, arguments.netlist, arguments.output, arguments.prefix)
            after = Base(arguments.output)
            lost = check_loads(table, after)
            if lost:
                raise TableError(f"base cells left without a load: {', '.join(lost[:8])}")
            for row in table.rows:
                net = row["base_net"] if row["tap"] else new_names[row["net"]]
                for side, instance, pin in row["pins"]:
                    if after.net_of(table.instance_of.get(instance, instance), pin) != net:
                        raise TableError(f"{table.pin_name(instance, pin)} is not on {net} in {arguments.output}")
    except TableError as error:
        sys.exit(f"eco_table: FAIL ({error})")

    kinds = {}
    for kind, instance in table.cells.values():
        kinds[kind] = kinds.get(kind, 0) + 1
    groups = sorted({group_of(instance) for kind, instance in table.cells.values()})
    new = sum(1 for row in table.rows if row["tap"] is None)
    print(f"eco_table: PASS, {len(table.cells)} cells ({', '.join(f'{count} {kind}' for kind, count in kinds.items())}) "
          f"from {', '.join(groups)}; {len(table.rows)} nets, {new} new, {len(table.rows) - new} tapped")


if __name__ == "__main__":
    main()
