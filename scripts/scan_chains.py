#!/usr/bin/env python3
import argparse
import collections
import re
import sys

from netlist import NetlistError, default_lefs, read_instances, read_output_pins

SCAN_FLOP = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--chains", type=int, required=True, help="number of chains, scan_in[k] to scan_out[k]")
parser.add_argument("--first", type=int, default=0, help="index of the first chain")
parser.add_argument("--plusargs", help="file for the simulator's plusargs: each chain's length and inversion")
parser.add_argument("--listing", help="file for every chain's flops in shift order, one a line after its chain's name")
parser.add_argument("--test-mode", default="test_mode", help="port that must reach every clock gate's test enable")
parser.add_argument("--scan-enable", default="scan_en", help="port that must reach every scan flop's scan enable")
parser.add_argument("--lef", action="append")
arguments = parser.parse_args()


def fail(message):
    print(f"scan chains: FAIL ({message})")
    sys.exit(1)


try:
    outputs = read_output_pins(arguments.lef or default_lefs())
    instances = read_instances(arguments.netlist)
except NetlistError as error:
    fail(str(error))

loads = collections.defaultdict(list)
for master, name, pins in instances:
    for pin, net in pins.items():
        if pin not in outputs.get(master, ()) and net:
            loads[net].append((master, name, pin, pins))


def next_stage(net, port):
    """The scan input or the port that a chain net reaches through buffers and inverters."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == port:
            found.append(("port", port, inversions, None))
        for master, name, pin, pins in loads.get(net, ()):
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", name, inversions, pins))
            elif BUFFER.match(master) or INVERTER.match(master):
                flip = 1 if INVERTER.match(master) else 0
                for out_pin in outputs.get(master, ()):
                    if out_pin in pins:
                        pending.append((pins[out_pin], inversions + flip))
    return found


scan_flops = {name for master, name, _ in instances if SCAN_FLOP.match(master)}
if not scan_flops:
    fail(f"no scan flops in {arguments.netlist}")

on_chains = set()
lines = []
listing = []
for chain in range(arguments.first, arguments.first + arguments.chains):
    scan_in = f"scan_in[{chain}]"
    scan_out = f"scan_out[{chain}]"
    listing.append(f"chain {chain}")
    net = scan_in
    length = 0
    inversions = 0
    while True:
        stages = next_stage(net, scan_out)
        if len(stages) != 1:
            where = f"after {length} flops" if length else f"at {scan_in}"
            fail(f"chain {chain} reaches {len(stages)} scan inputs or ports {where}")
        kind, name, stage_inversions, pins = stages[0]
        inversions += stage_inversions
        if kind == "port":
            break
        if name in on_chains:
            fail(f"chain {chain} passes {name} twice or shares it")
        on_chains.add(name)
        listing.append(f"  {name}")
        length += 1
        # SDFH drives the chain from QN, so each flop inverts
        inversions += 1
        if "QN" not in pins:
            fail(f"{name} has no QN connection")
        net = pins["QN"]
    print(f"scan chains: chain {chain} {scan_in} to {scan_out}: {length} flops, {inversions} inversions")
    lines.append(f"+length{chain}={length} +invert{chain}={inversions % 2}")

missing = scan_flops - on_chains
if missing:
    fail(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
print(f"scan chains: all {len(scan_flops)} scan flops on {arguments.chains} chains PASS")
if arguments.plusargs:
    with open(arguments.plusargs, "w") as plusargs:
        plusargs.write(" ".join(lines) + "\n")
if arguments.listing:
    with open(arguments.listing, "w") as listing_file:
        listing_file.write("\n".join(listing) + "\n")

# a clock gate whose test enable is not test_mode stops its flops in shift mode
driver = {}
for master, name, pins in instances:
    for pin in outputs.get(master, ()):
        if pin in pins:
            driver[pins[pin]] = (master, pins)


def reaches_port(net, port):
    """True where the net is the port itself, through buffers and an even number of inverters."""
    seen = set()
    inversions = 0
    while net not in seen:
        seen.add(net)
        if net == port:
            return inversions % 2 == 0
        if net not in driver:
            return False
        master, pins = driver[net]
        if INVERTER.match(master):
            inversions += 1
        elif not BUFFER.match(master):
            return False
        inputs = [pins[pin] for pin in pins if pin not in outputs.get(master, ())]
        if len(inputs) != 1:
            return False
        net = inputs[0]
    return False


gates = [(name, pins) for master, name, pins in instances if CLOCK_GATE.match(master)]
stuck_gates = [name for name, pins in gates if not reaches_port(pins.get("SE", ""), arguments.test_mode)]
flops = [(name, pins) for master, name, pins in instances if SCAN_FLOP.match(master)]
stuck_flops = [name for name, pins in flops if not reaches_port(pins.get("SE", ""), arguments.scan_enable)]
if stuck_flops:
    print(f"scan chains: FAIL ({len(stuck_flops)} of {len(flops)} scan flops have a scan enable that "
          f"{arguments.scan_enable} does not drive, such as {sorted(stuck_flops)[0]})")
else:
    print(f"scan chains: all {len(flops)} scan flops take {arguments.scan_enable} as scan enable PASS")
if stuck_gates:
    print(f"scan chains: FAIL ({len(stuck_gates)} of {len(gates)} clock gates have a test enable that "
          f"{arguments.test_mode} does not drive, such as {sorted(stuck_gates)[0]})")
else:
    print(f"scan chains: all {len(gates)} clock gates take {arguments.test_mode} as test enable PASS")
sys.exit(1 if stuck_flops or stuck_gates else 0)
