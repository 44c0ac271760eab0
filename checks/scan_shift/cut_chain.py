#!/usr/bin/env python3
# Netlist with one scan chain cut

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from chains import read_table  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Tie the scan input of one flop in the middle of a chain low.")
    parser.add_argument("netlist")
    parser.add_argument("table", help="chain table of the netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=5, help="row of the table whose chain is cut")
    options = parser.parse_args()

    # pick a chain with a flop of its own in this netlist
    rows = [row for row in read_table(options.table) if row["middle"] != "-"]
    if not rows:
        print("no chain has a flop in this netlist")
        return 1
    row = rows[options.chain % len(rows)]
    flop = row["middle"]

    # find the flop's instance and tie its scan input low
    text = Path(options.netlist).read_text()
    escaped = "\\" + flop + " " if re.search(r"[^\w]", flop) else flop + " "
    start = text.find(" " + escaped)
    if start < 0:
        print(f"no instance {flop} in {options.netlist}")
        return 1
    end = text.index(";", start)
    statement = text[start:end]
    cut, count = re.subn(r"\.SI\(([^()]*)\)", ".SI(1'b0)", statement)
    if count != 1:
        print(f"{flop} has {count} scan inputs")
        return 1
    Path(options.output).write_text(text[:start] + cut + text[end:])
    print(f"cut {row['input']} at {flop}, {row['length']} flops long, into {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
