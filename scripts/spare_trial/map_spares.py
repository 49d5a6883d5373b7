#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from netlist import NetlistError, default_lefs, read_instances  # noqa: E402

# the fixed mix of a spare group: instance suffix, master, cells a group
KINDS = {
    "INV": ("inv", "INVx1_ASAP7_75t_L", 2),
    "BUF": ("buf", "BUFx2_ASAP7_75t_L", 2),
    "NAND2": ("nand2", "NAND2x1_ASAP7_75t_R", 2),
    "NOR2": ("nor2", "NOR2x1_ASAP7_75t_R", 2),
    "AOI22": ("aoi22", "AOI22x1_ASAP7_75t_R", 1),
    "OAI22": ("oai22", "OAI22x1_ASAP7_75t_R", 1),
    "XOR2": ("xor2", "XOR2x1_ASAP7_75t_R", 1),
    "AO22": ("ao22", "AO22x1_ASAP7_75t_R", 1),
    "SDFH": ("dff", "SDFHx1_ASAP7_75t_R", 2),
    "ICG": ("gate", "ICGx1_ASAP7_75t_R", 1),
    "TIELO": ("tielo", "TIELOx1_ASAP7_75t_R", 1),
    "TIEHI": ("tiehi", "TIEHIx1_ASAP7_75t_R", 1),
}
KIND_OF_SUFFIX = {suffix: kind for kind, (suffix, master, count) in KINDS.items()}
KIND_OF_MASTER = {master: kind for kind, (suffix, master, count) in KINDS.items()}
SPARE_NAME = re.compile(r"^spare_cfg_(\d+)_([a-z0-9]+?)(?:_(\d+))?$")

# ports of the mapping that the group itself serves
GROUP_PORTS = {"clk", "scan_en", "test_mode"}

# how each tapped net of the configuration block is found: ("D" or "QN", register) names a pin of
# a flop, anything else is the function that the net computes from register values
CONFIG = "u_cfg_regs."
RESET_REGISTER = "cfg_rst_n_spine"


TAPS = {
    "rst_n": lambda v: v.q(RESET_REGISTER, top=True),
    "rst": lambda v: v.inverse(v.q(RESET_REGISTER, top=True)),
    "enable_load": lambda v: (v.write_fire() & v.equal("write_word", 0, 9, 2)) | v.inverse(v.q(RESET_REGISTER, top=True)),
    "write_strobe_0": lambda v: v.q("write_strobe[0]"),
    "write_bits_1": lambda v: v.q("write_strobe[0]") & v.q("write_data[1]"),
    "write_fire": lambda v: v.write_fire(),
    "word_7_4_zero": lambda v: v.equal("write_word", 4, 7, 0),
    "word_3_2_zero": lambda v: v.equal("write_word", 2, 3, 0),
    "word_low_three": lambda v: v.equal("write_word", 8, 9, 0) & v.equal("write_word", 0, 1, 3),
    "column_error_next": ("D", "status_column_error"),
    "column_error_n": ("QN", "status_column_error"),
    "response_error_next": ("D", "status_response_error"),
    "response_error_n": ("QN", "status_response_error"),
    "irq_status_0": lambda v: v.q("irq_status"),
    "irq_enable_0": lambda v: v.q("irq_enable"),
    "read_high_zero": lambda v: v.equal("araddr_edge", 6, 11, 0),
    "read_enable_word": lambda v: v.equal("araddr_edge", 2, 5, 2),
    "read_status_word": lambda v: v.equal("araddr_edge", 2, 5, 3),
    "read_data_1_old": ("D", "cfg_axi_rdata[1]"),
}
SINKS = {
    "cfg_irq_next": ("D", "cfg_irq"),
    "read_data_1_next": ("D", "cfg_axi_rdata[1]"),
}
# values given to the decoded registers, so that the decodes are seen both ways
DECODED = {"write_word": (0, 9), "araddr_edge": (2, 11)}
PATTERNS = 1024


class MappingError(Exception):
    pass


def read_def(path):
    """Components as {name: (master, x, y)} in DEF units, nets as {net: [(component, pin)]}."""
    if not os.path.isfile(path):
        raise MappingError(f"no DEF {path}")
    components = {}
    nets = {}
    units = None
    section = None
    statement = []
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement).replace("\\", "")
            statement = []
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if match:
                    components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
            else:
                head = text.split(" + ")[0]
                match = re.match(r"\s*-\s+(\S+)(.*)", head, re.DOTALL)
                if match:
                    nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
    if units is None or not components or not nets:
        raise MappingError(f"{path} has no UNITS, COMPONENTS or NETS")
    return units, components, nets


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_functions(platform):
    paths = sorted(glob.glob(os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_*_*VT_SS_nldm_*.lib.gz")))
    if not paths:
        raise MappingError(f"no Liberty files under {platform}")
    functions = {}
    for path in paths:
        with gzip.open(path, "rt") as library:
            text = library.read()
        for cell in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)(.*?)(?=\n\s*cell\s*\(|\Z)', text, re.DOTALL):
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?\bfunction\s*:\s*"([^"]+)"', cell.group(2), re.DOTALL):
                expression = pin.group(2).replace("!", "~").replace("*", "&").replace("+", "|")
                expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", expression)
                functions.setdefault(cell.group(1), {})[pin.group(1)] = compile(expression, cell.group(1), "eval")
    return functions


class Values:
    """Random register values, with the decoded registers drawn near the decoded words."""

    def __init__(self, components, nets, functions, seed):
        self.mask = (1 << PATTERNS) - 1
        self.random = random.Random(seed)
        self.flops = {}
        pin_net = {}
        for net, pins in nets.items():
            for component, pin in pins:
                pin_net[(component, pin)] = net
        self.pin_net = pin_net
        for name, (master, x, y) in components.items():
            if (name, "QN") in pin_net and master not in functions:
                self.flops[name.split("$")[0]] = name
        self.register_values = {}
        for register, (low, high) in DECODED.items():
            words = []
            for pattern in range(PATTERNS):
                value = self.random.choice([0, 1, 2, 3, 3, 2, 4, 7, 8, 12, 16, 64, 256, self.random.getrandbits(high - low + 1)])
                if self.random.random() < 0.3:
                    value ^= 1 << self.random.randrange(high - low + 1)
                words.append(value)
            for bit in range(low, high + 1):
                self.register_values[f"{register}[{bit}]"] = sum(((value >> (bit - low)) & 1) << p for p, value in enumerate(words))

        # sources: every net that no combinational cell drives
        self.value = {}
        driven = set()
        cells = []
        for name, (master, x, y) in components.items():
            if master in functions:
                outputs = functions[master]
                cells.append((name, master))
                for pin in outputs:
                    if (name, pin) in pin_net:
                        driven.add(pin_net[(name, pin)])
        for net in nets:
            if net not in driven:
                self.value[net] = self.random.getrandbits(PATTERNS)
        for register, bits in self.register_values.items():
            flop = self.flop(register)
            self.value[pin_net[(flop, "QN")]] = ~bits & self.mask
        for name, (master, x, y) in components.items():
            if master.startswith("TIEHI") and (name, "H") in pin_net:
                self.value[pin_net[(name, "H")]] = self.mask
            if master.startswith("TIELO") and (name, "L") in pin_net:
                self.value[pin_net[(name, "L")]] = 0

        # combinational cells in order of their inputs
        inputs = {}
        for (component, pin), net in pin_net.items():
            inputs.setdefault(component, []).append((pin, net))
        pending = cells
        while pending:
            waiting = []
            for name, master in pending:
                outputs = functions[master]
                pins = {}
                ready = True
                for pin, net in inputs.get(name, []):
                    if pin in outputs:
                        continue
                    if net not in self.value:
                        ready = False
                        break
                    pins[pin] = self.value[net]
                if not ready:
                    waiting.append((name, master))
                    continue
                for pin, code in outputs.items():
                    if (name, pin) in pin_net:
                        try:
                            self.value[pin_net[(name, pin)]] = eval(code) & self.mask
                        except KeyError:
                            self.value[pin_net[(name, pin)]] = self.random.getrandbits(PATTERNS)
            if len(waiting) == len(pending):
                # a loop: its cells start from random outputs and are then evaluated once
                for name, master in waiting:
                    for pin in functions[master]:
                        if (name, pin) in pin_net:
                            self.value.setdefault(pin_net[(name, pin)], self.random.getrandbits(PATTERNS))
            pending = waiting

    def flop(self, register, top=False):
        name = register if top else CONFIG + register
        if name not in self.flops:
            raise MappingError(f"no flop {name} in the DEF")
        return self.flops[name]

    def q(self, register, top=False):
        return ~self.value[self.pin_net[(self.flop(register, top), "QN")]] & self.mask

    def inverse(self, bits):
        return ~bits & self.mask

    def equal(self, register, low, high, value):
        result = self.mask
        for bit in range(low, high + 1):
            bits = self.q(f"{register}[{bit}]")
            result &= bits if (value >> (bit - low)) & 1 else self.inverse(bits)
        return result

    def write_fire(self):
        return self.q("address_held") & self.q("data_held") & self.inverse(self.q("cfg_axi_bvalid"))


def read_mapping(path):
    """Cells of the hand mapping as [(instance, kind, {pin: net})], and its ports by direction."""
    try:
        instances = read_instances(path)
    except NetlistError as error:
        raise MappingError(str(error))
    with open(path) as source:
        text = source.read()
    ports = {direction: set(re.findall(rf"\b{direction}\s+wire\s+(\w+)", text)) for direction in ("input", "output")}
    cells = []
    for master, name, pins in instances:
        if master not in KIND_OF_MASTER:
            raise MappingError(f"{name} of the mapping is a {master}, which no spare group holds")
        cells.append((name, KIND_OF_MASTER[master], pins))
    if not cells or not ports["input"]:
        raise MappingError(f"{path} holds no cells or no ports")
    return cells, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="placed or final DEF of the top")
    parser.add_argument("--mapping", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "error_irq_spares.v"))
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")))
    parser.add_argument("--report", help="file for the report as well as standard output")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--within", type=float, help="count only cfg groups within this distance (um) of the configuration block")
    arguments = parser.parse_args()

    lines = []

    def say(text=""):
        print(text)
        lines.append(text)

    try:
        cells, ports = read_mapping(arguments.mapping)
        units, components, nets = read_def(arguments.def_file)
        sizes = read_sizes(default_lefs())
        functions = read_functions(arguments.platform)
    except (MappingError, OSError) as error:
        sys.exit(f"map_spares: FAIL ({error})")

    def centre(name):
        master, x, y = components[name]
        width, height = sizes.get(master, (0.0, 0.0))
        return (x / units + width / 2, y / units + height / 2)

    # spare cells of the cfg groups
    spares = {}
    groups = {}
    for name, (master, x, y) in components.items():
        match = SPARE_NAME.match(name)
        if not match:
            continue
        kind = KIND_OF_SUFFIX.get(match.group(2))
        if kind is None or KINDS[kind][1] != master:
            sys.exit(f"map_spares: FAIL (spare {name} is a {master}, not a cell of the group's mix)")
        group = f"spare_cfg_{match.group(1)}"
        groups.setdefault(group, {}).setdefault(kind, []).append(name)
    if not groups:
        sys.exit(f"map_spares: FAIL (no spare_cfg groups in {arguments.def_file})")

    def distance(point, other):
        return abs(point[0] - other[0]) + abs(point[1] - other[1])

    def middle(points):
        return (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))

    block = [centre(name) for name in components if name.startswith(CONFIG)]
    if not block:
        sys.exit(f"map_spares: FAIL (no cell of {CONFIG.rstrip('.')} in {arguments.def_file})")
    block_point = middle(block)
    group_point = {group: middle([centre(spare) for kind in members for spare in members[kind]]) for group, members in groups.items()}
    far = sorted(group for group in groups if arguments.within is not None and distance(group_point[group], block_point) > arguments.within)
    for group in far:
        del groups[group]
    for members in groups.values():
        for kind, names in members.items():
            spares.setdefault(kind, []).extend(names)

    # tapped nets: flop pins by name, the rest by the function they compute
    pin_net = {}
    driver = {}
    for net, pins in nets.items():
        for component, pin in pins:
            pin_net[(component, pin)] = net
    try:
        values = Values(components, nets, functions, arguments.seed)
    except MappingError as error:
        sys.exit(f"map_spares: FAIL ({error})")
    output_pins = {master: set(outputs) for master, outputs in functions.items()}
    for net, pins in nets.items():
        for component, pin in pins:
            master = components.get(component, ("",))[0]
            if pin in output_pins.get(master, ()) or pin in ("QN", "GCLK", "H", "L"):
                driver[net] = component

    places = {}
    for port in sorted(ports["input"] - GROUP_PORTS):
        if port not in TAPS:
            sys.exit(f"map_spares: FAIL (the mapping's input {port} has no tap)")
        spec = TAPS[port]
        try:
            if isinstance(spec, tuple):
                flop = values.flop(spec[1])
                found = [pin_net[(flop, spec[0])]]
            else:
                target = spec(values)
                if target in (0, values.mask):
                    raise MappingError(f"the patterns never set {port} both ways")
                found = [net for net, bits in values.value.items() if bits == target and net in driver]
        except (MappingError, KeyError) as error:
            sys.exit(f"map_spares: FAIL (tap {port}: {error})")
        if not found:
            sys.exit(f"map_spares: FAIL (no net of the DEF computes {port})")
        places[port] = [(centre(driver[net]), driver[net]) for net in found if driver.get(net) in components]
        if not places[port]:
            sys.exit(f"map_spares: FAIL (no placed driver of {port})")
    for port in sorted(ports["output"]):
        if port in SINKS:
            try:
                flop = values.flop(SINKS[port][1])
            except MappingError as error:
                sys.exit(f"map_spares: FAIL (sink {port}: {error})")
            places[port] = [(centre(flop), flop)]

    # each cell's connections: taps and sinks by place, other cells of the mapping by their nets
    driving = {}
    for name, kind, pins in cells:
        for pin, net in pins.items():
            if pin in ("Y", "QN", "H", "L", "GCLK"):
                driving[net] = name
    connections = {}
    for name, kind, pins in cells:
        links = []
        for pin, net in pins.items():
            if net in places:
                links.append(("net", net))
            elif driving.get(net) == name:
                links.extend(("cell", other) for other, _, other_pins in cells if other != name and net in other_pins.values())
            elif net in driving:
                links.append(("cell", driving[net]))
        connections[name] = sorted(set(links))

    flops = [name for name, kind, pins in cells if kind == "SDFH"]
    gates = [name for name, kind, pins in cells if kind not in ("SDFH", "ICG", "TIEHI", "TIELO")]
    group_cells = [name for name, kind, pins in cells if kind in ("ICG", "TIEHI", "TIELO")]
    kind_of = {name: kind for name, kind, pins in cells}
    assigned = {}

    def reach(name, point):
        """The nearest place of each connection from point, as [(um, what)]."""
        result = []
        for link, target in connections[name]:
            if link == "net":
                best = min(places[target], key=lambda place: distance(point, place[0]))
                result.append((distance(point, best[0]), best[1]))
            elif target in assigned and target not in group_cells:
                result.append((distance(point, centre(assigned[target])), assigned[target]))
        return result

    def cost(name, point):
        return sum(um for um, what in reach(name, point))

    def free(kind):
        used = set(assigned.values())
        return [spare for spare in spares.get(kind, []) if spare not in used]

    def place_gate(name):
        assigned.pop(name, None)
        candidates = free(kind_of[name])
        if not candidates:
            raise MappingError(f"no unused {kind_of[name]} left in the cfg groups for {name}")
        assigned[name] = min(candidates, key=lambda spare: (cost(name, centre(spare)), spare))

    def place_flops():
        # the flops share their group's gate, which the group's tie-high opens
        for name in flops + group_cells:
            assigned.pop(name, None)
        best = None
        for group, members in sorted(groups.items()):
            dffs = sorted(members.get("SDFH", []))
            needed = {kind_of[name] for name in group_cells}
            if len(dffs) < len(flops) or any(not members.get(kind) for kind in needed):
                continue
            for order in ([dffs[:len(flops)]] if len(flops) < 2 else [dffs[:2], dffs[1::-1]]):
                total = sum(cost(name, centre(spare)) for name, spare in zip(flops, order))
                if best is None or total < best[0]:
                    best = (total, group, order)
        if best is None:
            raise MappingError(f"no cfg group holds {len(flops)} unused flops with its gate and tie-high")
        total, group, order = best
        for name, spare in zip(flops, order):
            assigned[name] = spare
        for name in group_cells:
            assigned[name] = groups[group][kind_of[name]][0]

    # gates with taps first, then the flops, then repeated passes until nothing moves
    try:
        order = sorted(gates, key=lambda name: -sum(1 for link, target in connections[name] if link == "net"))
        for name in order:
            place_gate(name)
        if flops:
            place_flops()
        for sweep in range(10):
            before = dict(assigned)
            for name in order:
                place_gate(name)
            if flops:
                place_flops()

            # two cells of one kind trade spares where that shortens their connections
            for first in order:
                for second in order:
                    if first >= second or kind_of[first] != kind_of[second]:
                        continue
                    now = cost(first, centre(assigned[first])) + cost(second, centre(assigned[second]))
                    assigned[first], assigned[second] = assigned[second], assigned[first]
                    if cost(first, centre(assigned[first])) + cost(second, centre(assigned[second])) >= now - 1e-9:
                        assigned[first], assigned[second] = assigned[second], assigned[first]
            if assigned == before:
                break
    except MappingError as error:
        sys.exit(f"map_spares: FAIL ({error})")

    # report
    say(f"spare mapping of {os.path.basename(arguments.mapping)} on {arguments.def_file}")
    say(f"cfg groups: {len(groups)} ({', '.join(sorted(groups))})")
    if far:
        say(f"left out, farther than {arguments.within:g} um from the configuration block: {', '.join(far)}")
    say("")
    say(f"configuration block: {len(block)} named cells around ({block_point[0]:.1f}, {block_point[1]:.1f}) um")
    say(f"{'group':14} {'x um':>6} {'y um':>6} {'from block':>10}  cells drawn")
    for group in sorted(group_point):
        point = group_point[group]
        drawn = sum(1 for spare in assigned.values() if spare.startswith(group + "_")) if group in groups else "left out"
        say(f"{group:14} {point[0]:6.1f} {point[1]:6.1f} {distance(point, block_point):10.1f}  {drawn}")
    say("")
    say(f"{'tap or sink':20} {'nets':>4}  nearest driver or sink to the flops' group")
    flop_point = centre(assigned[flops[0]]) if flops else centre(next(iter(assigned.values())))
    for port in sorted(places):
        nearest = min(places[port], key=lambda place: distance(flop_point, place[0]))
        say(f"{port:20} {len(places[port]):4d}  {nearest[1]}")
    say("")
    say(f"{'cell':18} {'kind':6} {'spare':24} {'um':>6}  farthest connection")
    per_kind = {}
    for name, kind, pins in cells:
        spare = assigned[name]
        if name in group_cells:
            say(f"{name:18} {kind:6} {spare:24} {'-':>6}  in the flops' group")
            per_kind.setdefault(kind, []).append(None)
            continue
        links = reach(name, centre(spare))
        farthest = max(links) if links else (0.0, "-")
        per_kind.setdefault(kind, []).append(farthest[0])
        say(f"{name:18} {kind:6} {spare:24} {farthest[0]:6.1f}  {farthest[1]}")
    say("")
    say(f"{'kind':6} {'used':>4} {'in cfg groups':>13} {'needed (2x)':>11} {'mean um':>8} {'max um':>7}  holds twice")
    sizing_ok = len(groups) >= 3
    for kind in KINDS:
        used = len(per_kind.get(kind, []))
        available = len(spares.get(kind, []))
        if not used:
            continue
        measured = [um for um in per_kind[kind] if um is not None]
        mean = f"{sum(measured) / len(measured):8.1f}" if measured else f"{'-':>8}"
        largest = f"{max(measured):7.1f}" if measured else f"{'-':>7}"
        enough = available >= 2 * used
        sizing_ok = sizing_ok and enough
        say(f"{kind:6} {used:4d} {available:13d} {2 * used:11d} {mean} {largest}  {'yes' if enough else 'NO'}")
    measured = [um for kind in per_kind for um in per_kind[kind] if um is not None]
    say("")
    say(f"cells: {sum(len(v) for v in per_kind.values())}; farthest connection: mean {sum(measured) / len(measured):.1f} um, max {max(measured):.1f} um")
    used_groups = sorted({SPARE_NAME.match(spare).group(1) for spare in assigned.values()})
    mix_groups = max([3] + [-(-2 * len(per_kind[kind]) // KINDS[kind][2]) for kind in per_kind])
    say(f"groups of the fixed mix that hold twice every kind used: {mix_groups}")
    say(f"groups drawn on: {len(used_groups)} ({', '.join('spare_cfg_' + group for group in used_groups)})")
    if len(groups) < 3:
        say(f"sizing: FAIL, {len(groups)} cfg groups, at least 3 are asked for")
    elif not sizing_ok:
        say("sizing: FAIL, the cfg groups hold less than twice some kind that the mapping uses")
    else:
        say("sizing: PASS, the cfg groups hold at least twice every kind used, in at least three groups")
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    sys.exit(0 if sizing_ok else 1)


if __name__ == "__main__":
    main()
