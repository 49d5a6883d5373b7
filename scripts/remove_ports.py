#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--top", required=True)
parser.add_argument("--port", action="append", required=True, help="port to turn into a wire")
arguments = parser.parse_args()

try:
    with open(arguments.netlist) as netlist:
        text = netlist.read()
except OSError as error:
    sys.exit(f"remove_ports: {error}")

header = re.compile(r"module\s+" + re.escape(arguments.top) + r"\s*\((.*?)\);", re.DOTALL)
match = header.search(text)
if not match:
    sys.exit(f"remove_ports: no module {arguments.top} in {arguments.netlist}")

names = [name.strip() for name in match.group(1).split(",")]
for port in arguments.port:
    if port not in names:
        sys.exit(f"remove_ports: {port} is not a port of {arguments.top}")
kept = [name for name in names if name not in arguments.port]
text = text[:match.start(1)] + ",\n    ".join(kept) + text[match.end(1):]

# the declaration stays as a wire, so the port's net keeps its drivers
for port in arguments.port:
    declaration = re.compile(r"^(\s*)(output|input)(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.MULTILINE)
    text, count = declaration.subn(lambda found: f"{found.group(1)}wire{found.group(3)}{port};", text, count=1)
    if count != 1:
        sys.exit(f"remove_ports: no declaration of {port}")

with open(arguments.output, "w") as output:
    output.write(text)
print(f"remove_ports: {', '.join(arguments.port)} removed from {arguments.top}")
