#!/usr/bin/env python3
# Bad inputs of the integration checks
"""Write a copy of one level's netlist or parasitics with a fault, and a
table of sources that names the copy in place of the original.

Usage: bad_input.py SOURCES CASE OUT [options]

  heavy-nets      multiply the ground capacitance of nets in a level's parasitics
  merge-registers join registers whose names match into the first of them
  swap-flavour    give every cell of a level's netlist another threshold flavour

The table of sources is the one that checks/sources.tcl writes.
"""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^ (\S+) (\\\S+ |\S+) \((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def read_sources(path):
    sources = {}
    for line in Path(path).read_text().splitlines():
        key, _, value = line.partition(" ")
        if key:
            sources[key] = value
    return sources


def write_sources(sources, out):
    text = "".join(f"{key} {value}\n" for key, value in sources.items())
    (out / "sources.txt").write_text(text)


def plain(name):
    return name.replace("\\", "").strip()


def matches(name, pattern):
    """A name against a pattern whose only wildcard is '*'."""
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def instance_net(netlist, instance, pin):
    for match in INSTANCE.finditer(netlist):
        if plain(match.group(2)) == instance:
            for name, net in PIN.findall(match.group(3)):
                if name == pin:
                    return plain(net)
            raise SystemExit(f"{instance} has no pin {pin}")
    raise SystemExit(f"no instance {instance} in the netlist")


def heavy_nets(sources, out, args):
    level = args.level
    patterns = list(args.nets)
    if args.pin_net:
        netlist = Path(sources[f"{level}_netlist"]).read_text()
        instance, pin = args.pin_net.rsplit(" ", 1)
        net = instance_net(netlist, instance, pin)
        print(f"bad input: {instance}/{pin} is on net {net}")
        patterns.append(net)
    spef = Path(sources[f"{level}_spef_SS"])
    names = {}
    indices = set()
    lines = spef.read_text().splitlines(keepends=True)
    in_map = False
    for line in lines:
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            words = line.split()
            if len(words) == 2 and words[0].startswith("*"):
                names[words[0]] = plain(words[1])
                continue
            if words:
                in_map = False
    for index, name in names.items():
        if any(matches(name, pattern) for pattern in patterns):
            indices.add(index)
    scaled = 0
    result = []
    net = None
    section = ""
    for line in lines:
        words = line.split()
        if line.startswith("*D_NET"):
            net = words[1] if words[1] in indices or plain(words[1]) in patterns else None
            section = ""
            if net:
                scaled += 1
                line = f"*D_NET {words[1]} {float(words[2]) * args.factor:g}\n"
        elif line.startswith("*CAP"):
            section = "cap"
        elif line.startswith("*RES") or line.startswith("*END"):
            section = ""
        elif net and section == "cap" and len(words) == 3:
            line = f"{words[0]} {words[1]} {float(words[2]) * args.factor:g}\n"
        result.append(line)
    if not scaled:
        raise SystemExit(f"no net of {spef} matches {', '.join(patterns)}")
    copy = out / f"{level}_heavy.spef"
    copy.write_text("".join(result))
    sources[f"{level}_spef_SS"] = str(copy)
    sources[f"{level}_spef_FF"] = str(copy)
    print(f"bad input: {scaled} nets of the {level} at {args.factor:g} times their capacitance in {copy}")


def merge_registers(sources, out, args):
    level = args.level
    path = Path(sources[f"{level}_netlist"])
    netlist = path.read_text()
    pattern = re.compile(args.pattern)
    matches = [m for m in INSTANCE.finditer(netlist) if pattern.search(plain(m.group(2)))]
    # the clones' parity inverters share the registers' names, and stay as they are
    matches = [m for m in matches if {"Q", "QN"} & set(dict(PIN.findall(m.group(3))))]
    if len(matches) < 2:
        raise SystemExit(f"fewer than two registers match {args.pattern}")
    outputs = []
    for match in matches:
        pins = dict(PIN.findall(match.group(3)))
        output = pins.get("QN") or pins.get("Q")
        if not output:
            raise SystemExit(f"{plain(match.group(2))} has no output")
        outputs.append(output.strip())
    survivor = outputs[0]
    joined = set(outputs[1:])
    pieces = []
    last = 0
    for match in matches[1:]:
        pieces.append(netlist[last:match.start()])
        last = match.end()
    pieces.append(netlist[last:])
    text = "".join(pieces)

    def rewire(found):
        net = found.group(2).strip()
        if net in joined:
            return f".{found.group(1)}({survivor})"
        return found.group(0)

    text = PIN.sub(rewire, text)
    copy = out / f"{level}_merged.v"
    copy.write_text(text)
    sources[f"{level}_netlist"] = str(copy)
    print(f"bad input: {len(matches)} registers matching {args.pattern} joined into {plain(matches[0].group(2))} in {copy}")


def swap_flavour(sources, out, args):
    level = args.level
    path = Path(sources[f"{level}_netlist"])
    text, count = re.subn(r"^(\s*\w+_ASAP7_75t_)[A-Z]+(\s)", rf"\g<1>{args.to}\2", path.read_text(), flags=re.M)
    copy = out / f"{level}_{args.to}.v"
    copy.write_text(text)
    sources[f"{level}_netlist"] = str(copy)
    print(f"bad input: {count} cells of the {level} given flavour {args.to} in {copy}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("sources")
    parser.add_argument("case", choices=["heavy-nets", "merge-registers", "swap-flavour"])
    parser.add_argument("out")
    parser.add_argument("--level", choices=["tile", "top"], default="tile")
    parser.add_argument("--nets", action="append", default=[], help="net name pattern")
    parser.add_argument("--pin-net", help="'INSTANCE PIN' whose net to scale")
    parser.add_argument("--factor", type=float, default=40.0)
    parser.add_argument("--pattern", help="regular expression of register names")
    parser.add_argument("--to", default="SL", help="flavour suffix")
    args = parser.parse_args()
    sources = read_sources(args.sources)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    {"heavy-nets": heavy_nets, "merge-registers": merge_registers, "swap-flavour": swap_flavour}[args.case](sources, out, args)
    write_sources(sources, out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
