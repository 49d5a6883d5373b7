#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("spef")
parser.add_argument("--netlist-out", required=True)
parser.add_argument("--spef-out", required=True)
parser.add_argument("--module", required=True, help="module that holds the instances")
parser.add_argument("--rename-driver", metavar="NAME",
                    help="new name of the first inverter or buffer that drives only cell pins; its net leaves the copy")
parser.add_argument("--open-group", metavar="PREFIX", help="add a spare group whose outputs are open")
arguments = parser.parse_args()

# the group's gates, every input on the tie cell's net and every output open
GROUP = [
    ("inv_0", "INVx1_ASAP7_75t_L", ["A"]),
    ("inv_1", "INVx1_ASAP7_75t_L", ["A"]),
    ("buf_0", "BUFx2_ASAP7_75t_L", ["A"]),
    ("buf_1", "BUFx2_ASAP7_75t_L", ["A"]),
    ("nand2_0", "NAND2x1_ASAP7_75t_R", ["A", "B"]),
    ("nand2_1", "NAND2x1_ASAP7_75t_R", ["A", "B"]),
    ("nor2_0", "NOR2x1_ASAP7_75t_R", ["A", "B"]),
    ("nor2_1", "NOR2x1_ASAP7_75t_R", ["A", "B"]),
    ("aoi22", "AOI22x1_ASAP7_75t_R", ["A1", "A2", "B1", "B2"]),
    ("oai22", "OAI22x1_ASAP7_75t_R", ["A1", "A2", "B1", "B2"]),
    ("xor2", "XOR2x1_ASAP7_75t_R", ["A", "B"]),
    ("ao22", "AO22x1_ASAP7_75t_R", ["A1", "A2", "B1", "B2"]),
    ("tiehi", "TIEHIx1_ASAP7_75t_R", []),
]
PIN_CAP_PF = 1e-4
WIRE_OHM = 10

try:
    with open(arguments.netlist) as netlist:
        verilog = netlist.read()
    with open(arguments.spef) as spef:
        parasitics = spef.read()
except OSError as error:
    sys.exit(f"spare copy: {error}")

module = re.search(r"^module\s+" + re.escape(arguments.module) + r"\b.*?^endmodule", verilog, re.DOTALL | re.MULTILINE)
if not module:
    sys.exit(f"spare copy: no module {arguments.module} in {arguments.netlist}")
body = module.group(0)

map_start = parasitics.find("*NAME_MAP")
map_end = parasitics.find("\n*PORTS", map_start)
if map_start < 0 or map_end < 0:
    sys.exit(f"spare copy: no name map in {arguments.spef}")
names = dict(re.findall(r"^(\*\d+) (\S+)$", parasitics[map_start:map_end], re.MULTILINE))

if arguments.rename_driver:
    found = None
    for net in re.finditer(r"^\*D_NET .*?^\*END\n", parasitics, re.DOTALL | re.MULTILINE):
        connections = re.search(r"^\*CONN\n(.*?)^\*CAP", net.group(0), re.DOTALL | re.MULTILINE)
        if not connections or "*P " in connections.group(1):
            continue
        pins = re.findall(r"^\*I (\*\d+):(\S+) ([IO]) \*D (\S+)", connections.group(1), re.MULTILINE)
        drivers = [pin for pin in pins if pin[2] == "O"]
        if len(drivers) != 1 or len(pins) < 2 or not re.match(r"(INV|BUF)x", drivers[0][3]):
            continue
        name = names.get(drivers[0][0], "")
        if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
            found = (net, drivers[0], name)
            break
    if not found:
        sys.exit(f"spare copy: no inverter or buffer in {arguments.spef} drives only cell pins")
    net, driver, name = found
    instance = re.compile(r"^(\s*" + re.escape(driver[3]) + r"\s+)" + re.escape(name) + r"(\s*\()", re.MULTILINE)
    body, count = instance.subn(lambda match: match.group(1) + arguments.rename_driver + match.group(2), body)
    if count != 1:
        sys.exit(f"spare copy: {count} instances {name} of {driver[3]} in {arguments.module}, not one")
    entry = re.compile(r"^" + re.escape(driver[0]) + " " + re.escape(name) + "$", re.MULTILINE)
    names_text, count = entry.subn(f"{driver[0]} {arguments.rename_driver}", parasitics[map_start:map_end])
    if count != 1:
        sys.exit(f"spare copy: {count} name map entries {driver[0]} {name}, not one")
    parasitics = parasitics[:map_start] + names_text + parasitics[map_end:net.start()] + parasitics[net.end():]
    pins_left = len(re.findall(r"^\*I ", net.group(0), re.MULTILINE)) - 1
    print(f"spare copy: {name} ({driver[3]}) renamed {arguments.rename_driver}, "
          f"its net {net.group(0).split()[1]} to {pins_left} cell pins left without parasitics")

if arguments.open_group:
    prefix = arguments.open_group
    low = f"{prefix}_low"
    lines = [f"  wire {low};", f"  TIELOx1_ASAP7_75t_R {prefix}_tielo (.L({low}));"]
    loads = []
    for suffix, master, inputs in GROUP:
        connections = ", ".join(f".{pin}({low})" for pin in inputs)
        lines.append(f"  {master} {prefix}_{suffix} ({connections});")
        loads += [(f"{prefix}_{suffix}", pin, master) for pin in inputs]
    body = body[:-len("endmodule")] + "\n".join(lines) + "\nendmodule"
    nodes = [f"{prefix}_tielo:L"] + [f"{instance}:{pin}" for instance, pin, master in loads]
    block = [f"*D_NET {low} {PIN_CAP_PF * len(nodes):g}", "*CONN", f"*I {prefix}_tielo:L O *D TIELOx1_ASAP7_75t_R"]
    block += [f"*I {instance}:{pin} I *D {master}" for instance, pin, master in loads]
    block += ["*CAP"] + [f"{index} {node} {PIN_CAP_PF:g}" for index, node in enumerate(nodes, 1)]
    block += ["*RES"] + [f"{index} {nodes[0]} {node} {WIRE_OHM}" for index, node in enumerate(nodes[1:], 1)]
    parasitics = parasitics.rstrip("\n") + "\n\n" + "\n".join(block + ["*END"]) + "\n"
    print(f"spare copy: group {prefix} added to {arguments.module}, {len(GROUP) + 1} cells, "
          f"{len(GROUP)} outputs open, tie net {low} with {len(loads)} loads")

# the netlist first, so that the parasitics are not older than it
with open(arguments.netlist_out, "w") as output:
    output.write(verilog[:module.start()] + body + verilog[module.end():])
with open(arguments.spef_out, "w") as output:
    output.write(parasitics)
