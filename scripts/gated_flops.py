#!/usr/bin/env python3
import argparse
import collections
import re
import sys

from netlist import NetlistError, default_lefs, read_instances, read_output_pins

FLOP = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|HB\d|CKINV|CKBUF)")
TIE_HIGH = re.compile(r"^TIEHI")
CONSTANT_HIGH = re.compile(r"^1'[bh]1$")

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--level", default=None, help="name printed with the figure")
parser.add_argument("--min-share", type=float, default=92.0, help="smallest gated share in percent")
parser.add_argument("--lef", action="append", help="cell LEF files (default: the ASAP7 R, L and SL cells)")
arguments = parser.parse_args()
level = arguments.level or arguments.netlist

try:
    outputs = read_output_pins(arguments.lef or default_lefs())
    instances = read_instances(arguments.netlist)
except NetlistError as error:
    print(f"gated flops {level}: FAIL ({error})")
    sys.exit(1)

# driver of every net
driver = {}
for master, name, pins in instances:
    for pin in outputs.get(master, ()):
        if pin in pins and pins[pin]:
            driver[pins[pin]] = (master, name, pins)


def tied_high(net):
    """True where an enable is a constant 1: a tie-high cell, through buffers and an even number of inverters."""
    inversions = 0
    seen = set()
    while net not in seen:
        seen.add(net)
        if CONSTANT_HIGH.match(net):
            return inversions % 2 == 0
        if net not in driver:
            return False
        master, name, pins = driver[net]
        if TIE_HIGH.match(master):
            return inversions % 2 == 0
        if not BUFFER.match(master):
            return False
        if master.startswith(("INV", "CKINV")):
            inversions += 1
        inputs = [pins[pin] for pin in pins if pin not in outputs.get(master, ())]
        if len(inputs) != 1:
            return False
        net = inputs[0]
    return False


def clock_source(net):
    """Follows a clock net back through buffers and inverters to the first other driver."""
    seen = set()
    while net not in seen:
        seen.add(net)
        if net not in driver:
            return "port or undriven", net
        master, name, pins = driver[net]
        # a gate whose enable is tied high passes every edge, so it gates nothing
        if CLOCK_GATE.match(master):
            if tied_high(pins.get("ENA", "")):
                return "clock gate with its enable tied high", name
            return "clock gate", name
        if BUFFER.match(master):
            inputs = [pins[pin] for pin in pins if pin not in outputs.get(master, ())]
            if len(inputs) != 1:
                return f"{master}", name
            net = inputs[0]
            continue
        return f"{master}", name
    return "loop", net


flops = 0
gated = 0
ungated_by_source = collections.Counter()
for master, name, pins in instances:
    if not FLOP.match(master):
        continue
    if "CLK" not in pins:
        print(f"gated flops {level}: FAIL (flop {name} has no CLK connection)")
        sys.exit(1)
    flops += 1
    kind, source = clock_source(pins["CLK"])
    if kind == "clock gate":
        gated += 1
    else:
        ungated_by_source[f"{kind} {source}"] += 1

if flops == 0:
    print(f"gated flops {level}: FAIL (no flops in {arguments.netlist})")
    sys.exit(1)

share = 100.0 * gated / flops
for source, count in ungated_by_source.most_common(8):
    print(f"  ungated: {count} flops clocked from {source}")
verdict = "PASS" if share >= arguments.min_share else "FAIL"
print(f"gated flops {level}: {gated} of {flops} flops behind a clock gate ({share:.1f}%, limit {arguments.min_share:.0f}%) {verdict}")
sys.exit(0 if verdict == "PASS" else 1)
