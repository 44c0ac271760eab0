#!/usr/bin/env python3
"""Block abstract against a release's pin table"""

import argparse
import hashlib
import re
import sys


def read_lef(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL  pins: cannot read {path}: {error}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        sys.exit(f"FAIL  pins: {path} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        shape = re.search(r"LAYER\s+(\S+)\s*;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;",
                          match.group(2))
        if not shape:
            sys.exit(f"FAIL  pins: pin {match.group(1)} of {path} has no shape")
        layer = shape.group(1)
        x1, y1, x2, y2 = (float(value) for value in shape.groups()[1:])
        pins[match.group(1)] = (layer, x1, y1, x2, y2, edge_of(x1, y1, x2, y2, width, height))
    if not pins:
        sys.exit(f"FAIL  pins: {path} has no PIN")
    start = text.find("\n  OBS")
    if start < 0:
        start = text.find("\nOBS")
    if start < 0:
        sys.exit(f"FAIL  pins: {path} has no OBS section")
    obstructions = hashlib.sha256(text[start:].encode()).hexdigest()
    return width, height, pins, obstructions


def edge_of(x1, y1, x2, y2, width, height):
    if x1 <= 0.0:
        return "west"
    if x2 >= width:
        return "east"
    if y1 <= 0.0:
        return "south"
    if y2 >= height:
        return "north"
    return "inside"


# write the reference table of a release's abstract
def write_table(lef, table, source):
    width, height, pins, obstructions = read_lef(lef)
    with open(table, "w") as out:
        out.write(f"# Pins of {source}, written by checks/pins_compare.py --write.\n")
        out.write(f"# size {width} {height}\n")
        out.write(f"# obs {obstructions}\n")
        out.write("pin\tlayer\tx1\ty1\tx2\ty2\tedge\n")
        for name in sorted(pins):
            layer, x1, y1, x2, y2, edge = pins[name]
            out.write(f"{name}\t{layer}\t{x1}\t{y1}\t{x2}\t{y2}\t{edge}\n")
    print(f"wrote {len(pins)} pins of {lef} to {table}")


def read_table(path):
    size = obstructions = None
    pins = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL  pins: cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if line.startswith("# size "):
            size = tuple(float(value) for value in line.split()[2:4])
        elif line.startswith("# obs "):
            obstructions = line.split()[2]
        elif line.startswith("#") or line.startswith("pin\t"):
            continue
        else:
            fields = line.split("\t")
            if len(fields) != 7:
                sys.exit(f"FAIL  pins: {path} line {number} is not a pin row")
            pins[fields[0]] = (fields[1], *(float(value) for value in fields[2:6]), fields[6])
    if size is None or obstructions is None or not pins:
        sys.exit(f"FAIL  pins: {path} lacks its size, obstructions or pins")
    return size, pins, obstructions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("table")
    parser.add_argument("--write", metavar="SOURCE")
    parser.add_argument("--moved", metavar="TSV")
    args = parser.parse_args()
    if args.write:
        write_table(args.lef, args.table, args.write)
        return
    print(f"comparing the pins of {args.lef} with {args.table}")
    width, height, pins, obstructions = read_lef(args.lef)
    size, reference, reference_obstructions = read_table(args.table)
    faults = []
    if (width, height) != size:
        faults.append(f"size {width} by {height}, expected {size[0]} by {size[1]}")
    if obstructions != reference_obstructions:
        faults.append("obstructions differ")
    for name in sorted(set(reference) - set(pins)):
        faults.append(f"{name} is missing")
    for name in sorted(set(pins) - set(reference)):
        faults.append(f"{name} is new")
    moved = []
    for name in sorted(set(pins) & set(reference)):
        layer, x1, y1, x2, y2, edge = pins[name]
        old_layer, old_x1, old_y1, old_x2, old_y2, old_edge = reference[name]
        if layer != old_layer or edge != old_edge:
            faults.append(f"{name} on {layer} at the {edge} edge, expected {old_layer} at the {old_edge} edge")
        elif round(x2 - x1, 4) != round(old_x2 - old_x1, 4) or round(y2 - y1, 4) != round(old_y2 - old_y1, 4):
            faults.append(f"{name} changed its shape")
        elif (x1, y1) != (old_x1, old_y1):
            moved.append((name, edge, layer, old_x1, old_y1, x1, y1))
    if args.moved:
        with open(args.moved, "w") as out:
            out.write("pin\tedge\tlayer\tx_before\ty_before\tx_now\ty_now\n")
            for row in moved:
                out.write("\t".join(str(value) for value in row) + "\n")
    if faults:
        for fault in faults[:20]:
            print(f"  {fault}")
        print(f"FAIL  pins: {len(faults)} faults against {args.table}")
        sys.exit(1)
    print(f"PASS  pins: outline, obstructions, and the layer, edge and shape of all {len(pins)} pins "
          f"equal {args.table}; {len(moved)} pins moved along their edge")


if __name__ == "__main__":
    main()
