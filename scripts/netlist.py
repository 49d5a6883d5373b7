import os
import re

STATEMENT_SKIP = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.DOTALL)
PIN = re.compile(r"\.([A-Za-z_]\w*)\s*\(((?:\\\S+\s*|[^()])*)\)")
ASAP7_LEF_FLAVOURS = ("R", "L", "SL")


class NetlistError(Exception):
    pass


def default_lefs():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    platform = os.environ.get("PLATFORM_DIR", os.path.join(flow_home, "platforms", "asap7"))
    return [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ASAP7_LEF_FLAVOURS]


def read_output_pins(lef_paths):
    outputs = {}
    for path in lef_paths:
        if not os.path.isfile(path):
            raise NetlistError(f"no LEF file {path}")
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1].upper() == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                    pin = None
    if not outputs:
        raise NetlistError("the LEF files hold no cells")
    return outputs


def net_name(text):
    return text.strip()


def read_instances(path):
    """Instances of a flat structural netlist as (master, name, {pin: net})."""
    if not os.path.isfile(path):
        raise NetlistError(f"no netlist {path}")
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", "", text)
    instances = []
    for statement in text.split(";"):
        words = statement.split(None, 1)
        if not words or words[0] in STATEMENT_SKIP or words[0].startswith("`"):
            continue
        if words[0] == "module" or words[0].startswith("("):
            continue
        match = INSTANCE.match(statement)
        if not match:
            continue
        master, name, body = match.groups()
        pins = {}
        for pin, net in PIN.findall(body):
            pins[pin] = net_name(net)
        instances.append((master, name.strip(), pins))
    if not instances:
        raise NetlistError(f"no cell instances in {path}")
    return instances
