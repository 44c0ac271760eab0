#!/usr/bin/env python3
# Summary of a metal-only ECO: cells, nets and timing

import argparse
import re
from pathlib import Path


def read_timing(path):
    figures = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) > 2 and words[1] == "setup_ss_ps":
            figures.update(zip(words[1::2], (float(value) for value in words[2::2])))
    return figures


def main():
    parser = argparse.ArgumentParser(description="Summarize a metal-only ECO.")
    parser.add_argument("--folder", required=True, help="the ECO's build folder")
    parser.add_argument("--modes", required=True, help="the modes, with spaces between")
    options = parser.parse_args()
    folder = Path(options.folder)
    report = (folder / "reports" / "12_metal_eco.txt").read_text().splitlines()

    # spare cells taken, from the stage's report
    print("spare cells used")
    for line in report:
        gate = re.match(r"gate (\S+): (\S+) \((\S+)\)", line)
        register = re.match(r"register (\S+) \((.*)\): (\S+) \((\S+)\)", line)
        hold = re.match(r"hold of (\S+) (\S+) ps: spare (\S+) \((\S+)\)", line)
        if gate:
            print(f"  {gate.group(2):24} {gate.group(3):22} gate {gate.group(1)}")
        elif register:
            print(f"  {register.group(3):24} {register.group(4):22} register {register.group(2)}")
        elif hold:
            print(f"  {hold.group(3):24} {hold.group(4):22} hold pad of {hold.group(1)} ({hold.group(2)} ps)")
    for line in report:
        if line.startswith(("clock of", "swept ", "nets with changed pins", "nets rerouted", "detailed route", "revision load")):
            print(line)

    # worst slacks before and after, each mode
    print(f"{'timing (ps)':28} {'before':>8} {'after':>8}")
    rows = [("setup_ss_ps", "worst setup at SS"), ("setup_tns_ss_ps", "setup TNS at SS"),
            ("hold_ff_ps", "worst hold at FF"), ("hold_tns_ff_ps", "hold TNS at FF")]
    for mode in options.modes.split():
        before = read_timing(folder / "reports" / f"timing_before_{mode}.txt")
        after = read_timing(folder / "reports" / f"timing_after_{mode}.txt")
        for key, label in rows:
            print(f"{mode + ' ' + label:28} {before[key]:8.1f} {after[key]:8.1f}")
    for mode in options.modes.split():
        for side in ("before", "after"):
            for line in (folder / "reports" / f"timing_{side}_{mode}.txt").read_text().splitlines()[1:]:
                print(f"{side:6} {line}")


if __name__ == "__main__":
    main()
