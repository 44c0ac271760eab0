#!/usr/bin/env python3
# Layers of a metal-only change

import argparse
import re
import sys
from pathlib import Path

STATEMENT = re.compile(r"^\s*-\s+(\S+)(.*)$")


def read_vias(lef_files, def_text):
    """Layers of each via that the layouts may use."""
    vias = {}
    for path in lef_files:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                name = words[1]
                vias[name] = set()
            elif name and len(words) >= 2 and words[0] == "LAYER":
                vias[name].add(words[1])
            elif name and words[:1] == ["END"]:
                name = None
    section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", def_text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            match = STATEMENT.match(entry.strip().replace("\n", " "))
            if not match:
                continue
            name, body = match.groups()
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
            if layers:
                vias[name] = set(layers.groups())
            else:
                vias[name] = set(re.findall(r"\+ RECT (\S+)", body))
    return vias


def read_nets(text, path):
    """Each signal net's statement, by name."""
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path} has no NETS section")
    nets = {}
    for entry in section.group(1).split(";\n"):
        entry = entry.strip()
        if not entry:
            continue
        match = STATEMENT.match(entry.split("\n", 1)[0])
        if not match:
            raise ValueError(f"{path}: unread net statement '{entry[:60]}'")
        nets[match.group(1)] = entry
    return nets


def wiring_layers(entry, vias):
    """Metal and cut layers of a net's routes, and any via of unknown layers."""
    layers = set()
    unknown = set()
    for route in re.findall(r"(?:ROUTED|NEW)\s+(\S+)([^+]*?)(?=\bNEW\b|\+|$)", entry, re.S):
        layer, points = route
        layers.add(layer)
        for via in re.findall(r"\)\s+(\S+)", points):
            if via in vias:
                layers |= vias[via]
            elif via not in ("RECT", "MASK", "VIRTUAL") and not via.startswith(("(", "*")):
                unknown.add(via)
    return layers, unknown


def main():
    parser = argparse.ArgumentParser(description="List the layers whose shapes a metal-only change moved.")
    parser.add_argument("base_def")
    parser.add_argument("changed_def")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF with the fixed vias")
    parser.add_argument("--out", help="report to write")
    options = parser.parse_args()

    # nets of both layouts
    try:
        base_text = Path(options.base_def).read_text()
        changed_text = Path(options.changed_def).read_text()
        base = read_nets(base_text, options.base_def)
        changed = read_nets(changed_text, options.changed_def)
        vias = read_vias(options.lef, base_text)
        vias.update(read_vias([], changed_text))
    except (OSError, ValueError) as error:
        print(f"FAIL  layers of the change: {error}")
        return 1

    # layers of every net whose statement differs, before and after
    moved = sorted(name for name in set(base) | set(changed) if base.get(name) != changed.get(name))
    layers = set()
    unknown = set()
    for name in moved:
        for entry in (base.get(name, ""), changed.get(name, "")):
            found, missing = wiring_layers(entry, vias)
            layers |= found
            unknown |= missing
    if unknown:
        print(f"FAIL  layers of the change: vias of unknown layers {sorted(unknown)[:5]}")
        return 1
    front = sorted(layer for layer in layers if not re.match(r"^(M|V)\d+$", layer))
    if front:
        print(f"FAIL  layers of the change: the changed nets have shapes on {front}, which are not metal or via layers")
        return 1

    order = sorted(layers, key=lambda layer: (int(layer[1:]), layer[0] == "V"))
    lines = [f"nets whose wiring differs: {len(moved)} of {len(changed)}",
             f"layers with changed shapes: {' '.join(order)}"]
    if options.out:
        Path(options.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
