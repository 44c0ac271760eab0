#!/usr/bin/env python3
# Bad input of the views check
"""Write a copy of a Liberty view with the values of one table of one pin's
timing group shifted, such as the rise constraint of a setup check.

Usage: shift_arc.py LIB OUT --pin PIN --timing-type TYPE --table TABLE --shift PS
"""

import argparse
import re
import sys
from pathlib import Path

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def block_end(lines, start):
    """The index of the line that closes the group opened on line start."""
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    raise ValueError(f"the group on line {start + 1} is not closed")


def shift_values(line, shift):
    return NUMBER.sub(lambda match: f"{float(match.group()) + shift:g}", line)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("lib", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--timing-type", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--shift", type=float, required=True)
    options = parser.parse_args()

    lines = options.lib.read_text().splitlines(keepends=True)
    pin_line = next((index for index, line in enumerate(lines)
                     if line.strip() == f'pin("{options.pin}") {{'), None)
    if pin_line is None:
        sys.exit(f"{options.lib} has no pin {options.pin}")
    pin_end = block_end(lines, pin_line)

    # find the timing group of the type, then its table
    changed = 0
    index = pin_line
    while index < pin_end:
        if lines[index].strip() == "timing() {":
            end = block_end(lines, index)
            group = lines[index:end]
            if any(line.strip() == f"timing_type : {options.timing_type};" for line in group):
                for table in range(index, end):
                    if lines[table].strip().startswith(f"{options.table}("):
                        row = table + 1
                        while True:
                            lines[row] = shift_values(lines[row], options.shift)
                            changed += 1
                            if lines[row].rstrip().endswith(");"):
                                break
                            row += 1
            index = end
        index += 1
    if not changed:
        sys.exit(f"{options.pin} has no {options.table} in a {options.timing_type} group")

    options.out.parent.mkdir(parents=True, exist_ok=True)
    options.out.write_text("".join(lines))
    print(f"{options.out}: {options.table} of {options.timing_type} at {options.pin} "
          f"{options.shift:+g} ps, {changed} lines")


if __name__ == "__main__":
    main()
