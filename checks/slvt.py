#!/usr/bin/env python3
# SLVT share over both levels
"""Count the cells of each threshold flavour in the tile's and the top's
netlists, the tile's sixteen times, and hold the SLVT share (cells whose
names end in _SL) to the specification's limit.

Usage: slvt.py SOURCES

SOURCES is the table that checks/sources.tcl writes. Cells without a
connection (taps and fillers) are left out, and so are the instances of
the tile and the SRAM, whose cells the tile's netlist gives or which have
none of the kit's.
"""

import re
import sys
from collections import Counter
from pathlib import Path

LIMIT_PCT = 28.0
TILES = 16
INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\S+) \((.*?)\);$", re.M | re.S)
FLAVOUR = re.compile(r"_ASAP7_75t_([A-Z]+)$")


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def result(self, passed, text):
        if passed:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{'PASS' if passed else 'FAIL'}  {text}", flush=True)

    def close(self):
        print(f"{self.passed} passed, {self.failed} failed")
        return 1 if self.failed else 0


def read_sources(path):
    sources = {}
    for line in Path(path).read_text().splitlines():
        key, _, value = line.partition(" ")
        if key:
            sources[key] = value
    return sources


def count_cells(path):
    """Flavour counts of a netlist's connected cells, and the count left out."""
    text = Path(path).read_text()
    flavours = Counter()
    unconnected = 0
    for match in INSTANCE.finditer(text):
        master, connections = match.group(1), match.group(3)
        found = FLAVOUR.search(master)
        if not found:
            continue
        if not connections.strip():
            unconnected += 1
            continue
        flavours[found.group(1)] += 1
    return flavours, unconnected


def share_text(flavours):
    total = sum(flavours.values())
    parts = ", ".join(f"{name} {count}" for name, count in sorted(flavours.items()))
    return total, parts


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    checks = Checks()
    try:
        sources = read_sources(sys.argv[1])
        print(f"note: tile from {sources['tile_from']}")
        print(f"note: top from {sources['top_from']}")
        levels = {}
        for level in ("tile", "top"):
            flavours, unconnected = count_cells(sources[f"{level}_netlist"])
            total, parts = share_text(flavours)
            slvt = flavours.get("SL", 0)
            levels[level] = flavours
            checks.result(total > 0, f"{level}: {total} cells ({parts}), {slvt} SLVT, "
                          f"{unconnected} cells without a connection left out")
        whole = Counter()
        for _ in range(TILES):
            whole.update(levels["tile"])
        whole.update(levels["top"])
        total = sum(whole.values())
        slvt = whole.get("SL", 0)
        share = 100.0 * slvt / total if total else 100.0
        checks.result(share <= LIMIT_PCT,
                      f"both levels: {TILES} x {sum(levels['tile'].values())} + {sum(levels['top'].values())} "
                      f"= {total} cells, {slvt} SLVT, {share:.2f}% (limit {LIMIT_PCT:g}%)")
    except (OSError, KeyError, ValueError) as error:
        checks.result(False, f"SLVT share could not be counted: {error}")
    return checks.close()


if __name__ == "__main__":
    sys.exit(main())
