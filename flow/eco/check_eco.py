#!/usr/bin/env python3
# Equivalence of an ECO's final netlist with the new netlist

import argparse
import fnmatch
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from gates import CLONE, Design, EcoError, Netlist, prove, read_liberty  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Prove every register, clock gate and output of an ECO's "
                                     "final netlist equal to the new netlist's.")
    parser.add_argument("--lib", action="append", required=True, help="Liberty of the cells, once a file")
    parser.add_argument("--new-synth", required=True, help="the changed RTL's synthesized netlist")
    parser.add_argument("--eco-netlist", required=True, help="the ECO's final netlist")
    parser.add_argument("--registers", help="table of spare flops and the new registers that they hold")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in functional mode")
    parser.add_argument("--skip-output", action="append", default=[], help="outputs not compared, such as scan_out*")
    parser.add_argument("--abc", required=True, help="command that runs ABC")
    parser.add_argument("--out", required=True, help="folder for the proof's files")
    options = parser.parse_args()
    started = time.time()
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    held = {}
    for item in options.hold:
        port, value = item.split("=")
        held[f"port:{port}"] = int(value)
    renames = {}
    if options.registers:
        for line in Path(options.registers).read_text().splitlines():
            if line.strip():
                spare, register = line.split("\t")
                renames[spare] = register

    # both netlists, with the spare flops named as their registers
    cells = read_liberty(options.lib)
    new = Design(Netlist(options.new_synth, cells), held, revision_leaves=False)
    eco = Design(Netlist(options.eco_netlist, cells), held, clones=True, revision_leaves=False, renames=renames)
    print(f"comparing {options.eco_netlist} with {options.new_synth}, {len(renames)} spare flops renamed", flush=True)

    # every endpoint of the new netlist, and each register clone of the ECO's
    new_points = {
        key: net for key, net in new.endpoints().items()
        if not any(fnmatch.fnmatchcase(key[4:], pattern) for pattern in options.skip_output if key.startswith("out:"))
    }
    eco_points = {}
    for key, net in eco.endpoints().items():
        instance, _, pin = key.rpartition("/")
        match = CLONE.match(instance)
        name = renames.get(instance, match.group(1) if match else instance)
        eco_points.setdefault(f"{name}/{pin}" if not key.startswith("out:") else key, []).append(net)
    missing = sorted(key for key in new_points if key not in eco_points)
    for key in missing:
        print(f"FAIL  {key} of the new netlist is not in the ECO's netlist")
    pairs = []
    different = []
    for key, net in sorted(new_points.items()):
        for index, eco_net in enumerate(eco_points.get(key, [])):
            pair = f"{key}#{index}"
            if eco.value(eco_net) != new.value(net):
                different.append(pair)
            else:
                pairs.append((pair, eco_net, net, False))
    unequal = sorted(prove(options.abc, out, "check", pairs, eco, new)) if pairs else []
    for key in different + unequal:
        print(f"FAIL  {key.rpartition('#')[0]} differs from the new netlist")
    failed = len(missing) + len(different) + len(unequal)
    compared = len(pairs) + len(different)
    if failed:
        print(f"FAIL  {failed} of {compared + len(missing)} endpoints differ or are missing, {time.time() - started:.0f} s")
        return 1
    if compared == 0:
        print("FAIL  nothing was compared")
        return 1
    print(f"PASS  {compared} endpoints of the ECO's netlist proved equal to the new netlist's, {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except EcoError as error:
        print(f"FAIL  {error}")
        sys.exit(1)
