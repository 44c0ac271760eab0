#!/usr/bin/env python3
# Summary of a metal-only ECO: cells, nets and timing

import argparse
import math
import sys
from pathlib import Path

REPORT_LINES = ("spare cluster", "free spare cells", "clock of", "scan of", "scan chain", "swept ", "hold of",
                "nets with changed pins", "nets rerouted", "detailed route", "revision load", "pin ")


def read_timing(path):
    """The figures, worst ends, watched ends and nets of one timing report."""
    if not path.is_file():
        raise ValueError(f"{path} is missing")
    timing = {"figures": {}, "worst": [], "watch": {}, "nets": {}, "others": []}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) > 2 and words[1] == "setup_ss_ps":
            timing["figures"].update(zip(words[1::2], (float(value) for value in words[2::2])))
        elif len(words) == 5 and words[1] == "worst":
            timing["worst"].append((words[2], words[3], float(words[4])))
        elif len(words) == 5 and words[1] == "watch":
            timing["watch"][(words[2], words[3])] = float(words[4])
        elif len(words) == 8 and words[1] == "net":
            timing["nets"][words[3]] = (words[2], float(words[5]), float(words[7]))
        elif words:
            timing["others"].append(line)
    if "setup_ss_ps" not in timing["figures"]:
        raise ValueError(f"{path} has no line of worst slacks")
    return timing


def number(value):
    return "-" if value is None else ("inf" if math.isinf(value) else f"{value:.1f}")


def main():
    parser = argparse.ArgumentParser(description="Summarize a metal-only ECO.")
    parser.add_argument("--folder", required=True, help="the ECO's build folder")
    parser.add_argument("--modes", required=True, help="the modes, with spaces between")
    options = parser.parse_args()
    folder = Path(options.folder)
    reports = folder / "reports"
    report = (reports / "12_metal_eco.txt").read_text().splitlines()

    # spare cells taken, from the stage's table
    print("spare cells used")
    rows = (reports / "12_metal_eco_spares.tsv").read_text().splitlines()[1:]
    for row in rows:
        instance, master, cluster, use = row.split("\t")
        print(f"  {instance:24} {master:22} {use}")
    for line in report:
        if line.startswith(REPORT_LINES):
            print(line)

    # worst slacks before and after, each mode
    timings = {}
    for mode in options.modes.split():
        timings[mode] = (read_timing(reports / f"timing_before_{mode}.txt"),
                         read_timing(reports / f"timing_after_{mode}.txt"))
    print(f"{'timing (ps)':34} {'before':>8} {'after':>8}")
    labels = [("setup_ss_ps", "worst setup at SS"), ("setup_tns_ss_ps", "setup TNS at SS"),
              ("hold_ff_ps", "worst hold at FF"), ("hold_tns_ff_ps", "hold TNS at FF")]
    for mode, (before, after) in timings.items():
        for key, label in labels:
            print(f"{mode + ' ' + label:34} {before['figures'][key]:8.1f} {after['figures'][key]:8.1f}")

    # the base's ten worst ends of each side, and the ECO's slack at each
    missing = 0
    for mode, (before, after) in timings.items():
        print(f"{mode}: the base's worst ends, before and after (ps)")
        for kind, end, slack in before["worst"]:
            late = after["watch"].get((kind, end))
            missing += late is None
            print(f"  {kind:5} {end:60} {slack:8.1f} {number(late):>8}")
        for kind, end, slack in after["worst"][:1] + [entry for entry in after["worst"] if entry[0] == "hold"][:1]:
            print(f"  the ECO's worst {kind} end: {end} {slack:.1f}")

    # rewired registers and pins, clock leaves
    for mode, (before, after) in timings.items():
        for side, timing in (("before", before), ("after", after)):
            for line in timing["others"]:
                if line.split()[1:2] != ["setup_ss_ps"]:
                    print(f"{side:6} {line}")

    # the worst slack through each net whose pins changed
    for mode, (before, after) in timings.items():
        print(f"{mode}: worst slack through each net whose pins changed (ps), setup at SS and hold at FF")
        print(f"  {'net':40} {'setup before':>12} {'after':>8} {'hold before':>12} {'after':>8}")
        for name, (kind, setup, hold) in sorted(after["nets"].items()):
            if kind != "changed":
                continue
            old = before["nets"].get(name)
            print(f"  {name:40} {number(old and old[1]):>12} {number(setup):>8} {number(old and old[2]):>12} "
                  f"{number(hold):>8}")

    # the nets that the router moved without a change of their pins
    for mode, (before, after) in timings.items():
        moved = [name for name, entry in after["nets"].items() if entry[0] == "moved"]
        if not moved:
            print(f"{mode}: no net moved without a change of its pins")
            continue
        worst = {}
        for side, timing in (("before", before), ("after", after)):
            worst[side] = (min(timing["nets"][name][1] for name in moved if name in timing["nets"]),
                           min(timing["nets"][name][2] for name in moved if name in timing["nets"]))
        setup_worse = sum(1 for name in moved if after["nets"][name][1] < before["nets"][name][1] - 1.0)
        hold_worse = sum(1 for name in moved if after["nets"][name][2] < before["nets"][name][2] - 1.0)
        print(f"{mode}: {len(moved)} nets moved without a change of their pins, worst setup through them "
              f"{number(worst['before'][0])} before and {number(worst['after'][0])} after, worst hold "
              f"{number(worst['before'][1])} before and {number(worst['after'][1])} after; {setup_worse} lost "
              f"over 1 ps of setup and {hold_worse} over 1 ps of hold")
    if missing:
        print(f"FAIL  {missing} of the base's worst ends have no slack in the ECO's timing")
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL  ECO summary: {error}")
        sys.exit(1)
