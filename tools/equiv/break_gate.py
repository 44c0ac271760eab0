#!/usr/bin/env python3
# Break one gate of a netlist

import argparse
import re
import sys
from collections import deque

parser = argparse.ArgumentParser(
    description="Change the logic gate nearest to an output port of a flat "
    "netlist into its opposite, to see the equivalence check fail.")
parser.add_argument("netlist", help="netlist, changed in place")
parser.add_argument("port", help="output port whose logic is broken")
args = parser.parse_args()

# each gate and the gate it becomes, with the same pins
OPPOSITES = [
    ("AND2", "OR2x2"), ("OR2", "AND2x2"),
    ("NAND2", "NOR2xp33"), ("NOR2", "NAND2xp33"),
    ("AND3", "OR3x1"), ("OR3", "AND3x1"),
    ("XOR2", "XNOR2xp5"), ("XNOR2", "XOR2xp5"),
    ("INV", "BUFx2"),
]
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
CELL = re.compile(r"^([A-Za-z0-9]+?)(x[0-9a-z]+)?_ASAP7_75t_(\w+)$")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")

with open(args.netlist) as source:
    text = source.read()

# read the instances, statement by statement, with the place of each
drivers = {}
instances = []
body = text[text.index(");") + 2:]
offset = text.index(");") + 2
for statement in re.finditer(r"[^;]*;", body):
    match = INSTANCE.match(statement.group(0)[:-1])
    if not match or match.group(1) in ("input", "output", "wire", "inout", "assign", "endmodule"):
        continue
    master, name, pins = match.groups()
    connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
    start = offset + statement.start() + statement.group(0).index(master)
    instances.append((master, name, connections, start))
    for pin, net in connections.items():
        if pin in OUTPUT_PINS:
            drivers[net] = len(instances) - 1

if args.port not in drivers:
    sys.exit(f"break_gate: no cell drives the port {args.port}")


def opposite(master):
    cell = CELL.match(master)
    if not cell:
        return None
    for gate, other in OPPOSITES:
        if cell.group(1) == gate:
            return f"{other}_ASAP7_75t_{cell.group(3)}"
    return None


# Walk back from the port through the logic before it, and through flops by
# their data pin, stopping at clock gates and macros. Take the nearest gate
# of two or more inputs that has an opposite, else the nearest inverter.
chosen = None
inverter = None
queue = deque([drivers[args.port]])
seen = set()
while queue and chosen is None:
    index = queue.popleft()
    if index in seen:
        continue
    seen.add(index)
    master, name, connections, start = instances[index]
    if master.startswith("ICG") or not CELL.match(master):
        continue
    if opposite(master):
        if not master.startswith("INV"):
            chosen = index
        elif inverter is None:
            inverter = index
    flop = re.match(r"^(DFF|SDF)", master)
    for pin, net in connections.items():
        if (pin == "D" or not flop) and pin not in OUTPUT_PINS and net in drivers:
            queue.append(drivers[net])

if chosen is None:
    chosen = inverter
if chosen is None:
    sys.exit(f"break_gate: no gate with an opposite before the port {args.port}")

master, name, connections, start = instances[chosen]
other = opposite(master)
text = text[:start] + other + text[start + len(master):]
with open(args.netlist, "w") as target:
    target.write(text)
print(f"break_gate: {name} before {args.port} changed from {master} to {other}")
