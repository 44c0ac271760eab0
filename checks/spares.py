#!/usr/bin/env python3
# Spare cells of a routed level: amount, mix and reach

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from layout_db import Def, Lef, ParseError, kit_flops  # noqa: E402

# reach, spare flops and spare gate share of each level
LEVELS = {
    "tile": {"reach_um": 20.0, "flops": 16, "gate_pct": 1.0},
    "top": {"reach_um": 30.0, "flops": 32, "gate_pct": 1.0},
}

# every cluster holds two inverter and two buffer sizes and one of each other kind
KINDS = {
    "inverter": re.compile(r"^INVx\d+_"),
    "buffer": re.compile(r"^BUFx\d+f?_"),
    "nand2": re.compile(r"^NAND2x"),
    "nor2": re.compile(r"^NOR2x"),
    "aoi": re.compile(r"^AOI\d+x"),
    "oai": re.compile(r"^OAI\d+x"),
    "xor2": re.compile(r"^XOR2x"),
    "xnor2": re.compile(r"^XNOR2x"),
    "flop": re.compile(r"^SDFH"),
}
SIZES = {"inverter": 2, "buffer": 2}
SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
CLUSTER = re.compile(r"^(spare_\d+)_")
REVISION = re.compile(r"u_revision\.g_bit\[(\d+)\]\.u_tie_(high|low)$")
PARTNER_GAP = 3.0
PHYSICAL = ("CORE SPACER", "CORE WELLTAP", "ENDCAP", "CORE ENDCAP", "CORE ANTENNACELL")


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def kind_of(master):
    for kind, pattern in KINDS.items():
        if pattern.match(master):
            return kind
    return None


def in_use(design, lef, name):
    """A spare is free only while every signal input is on its cluster's tie
    net and no output is on a net, loaded or not. The metal ECO takes spares
    by this rule, so a cell that it would refuse is never counted free."""
    tie = CLUSTER.match(name.replace("\\", "")).group(1) + "_low"
    pins = design.inst_pins.get(name, {})
    for pin, entry in lef.masters[design.components[name]["master"]]["pins"].items():
        if entry["use"] in ("POWER", "GROUND"):
            continue
        net = pins.get(pin)
        if entry["direction"] in ("OUTPUT", "INOUT") and net:
            return True
        if entry["direction"] in ("INPUT", "INOUT") and net != tie:
            return True
    return False


def main():
    parser = argparse.ArgumentParser(description="Measure the spare cells of a routed level.")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as a partition's abstract")
    parser.add_argument("--map", help="spare map to write: each cluster's place and cells")
    parser.add_argument("--revision", help="table of the metal revision's tie cells to write; they must stand")
    options = parser.parse_args()
    limits = LEVELS[options.level]
    problems = []
    try:
        lef = Lef()
        lef.read_kit()
        for path in options.lef:
            lef.read(path)
        design = Def(options.def_file)
        flops = kit_flops()
    except (ParseError, OSError) as error:
        print(f"FAIL  spares of {options.def_file}: {error}")
        return 1

    # clusters, registers and the level's own standard cells
    clusters = {}
    registers = []
    cells = 0
    for name, entry in design.components.items():
        master = entry["master"]
        if master not in lef.masters:
            print(f"FAIL  spares: {name} is a {master}, which no LEF defines")
            return 1
        if lef.is_block(master):
            continue
        if lef.masters[master]["class"] in PHYSICAL or master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        cells += 1
        match = SPARE.match(name.replace("\\", ""))
        if match:
            clusters.setdefault(int(match.group(1)), []).append(name)
        elif master in flops:
            registers.append(name)

    # Mix and use of each cluster. A used cell counts as the level's own
    # logic, and a used flop as one of its registers.
    complete = {}
    used = {}
    used_up = {}
    gates = spare_flops = 0
    for index, members in sorted(clusters.items()):
        built = {}
        free = {}
        for name in members:
            master = design.components[name]["master"]
            kind = kind_of(master)
            if master.startswith("TIELO"):
                continue
            if kind is None:
                problems.append(f"spare {name} is a {master}, of no spare kind")
                continue
            built.setdefault(kind, set()).add(master)
            if in_use(design, lef, name):
                used.setdefault(index, []).append(name)
                if kind == "flop":
                    registers.append(name)
                continue
            free.setdefault(kind, set()).add(master)
            if kind == "flop":
                spare_flops += 1
            else:
                gates += 1
        missing = [kind for kind in KINDS if len(built.get(kind, ())) < SIZES.get(kind, 1)]
        if missing:
            problems.append(f"cluster {index} lacks {', '.join(missing)}")
            continue
        short = [kind for kind in KINDS if len(free.get(kind, ())) < SIZES.get(kind, 1)]
        if short:
            used_up[index] = short
        else:
            taken = used.get(index, [])
            complete[index] = [centre(design.box(name, lef)) for name in members if name not in taken]
    if not clusters:
        problems.append("no spare cells")

    # cells in use
    in_use_count = sum(len(names) for names in used.values())
    for index, names in sorted(used.items()):
        if index in complete:
            state = "still complete"
        elif index in used_up:
            state = f"no longer complete, no free {', '.join(used_up[index])}"
        else:
            state = "incomplete as built"
        print(f"cluster {index} has {len(names)} in use ({state}): {' '.join(sorted(names))}")

    # amount
    own = cells - sum(len(members) for members in clusters.values()) + in_use_count
    share = 100.0 * gates / own if own else 0.0
    if share < limits["gate_pct"]:
        problems.append(f"{gates} free spare gates are {share:.2f}% of {own} cells, under {limits['gate_pct']}%")
    if spare_flops < limits["flops"]:
        problems.append(f"{spare_flops} free spare flops, under {limits['flops']}")

    # Reach: the farthest cell of the nearest complete cluster, measured
    # as a wire runs, between the middles of the cells.
    reach = limits["reach_um"] * design.dbu
    worst = (0.0, "-")
    far = []
    if complete and registers:
        for name in registers:
            x, y = centre(design.box(name, lef))
            distance, nearest = min((max(abs(x - cx) + abs(y - cy) for cx, cy in places), index)
                                    for index, places in complete.items())
            if distance > worst[0]:
                worst = (distance, name)
            if distance > reach:
                far.append((distance, name, nearest))
    elif not registers:
        problems.append("no registers")
    elif not complete:
        problems.append("no complete cluster")
    for distance, name, nearest in sorted(far, reverse=True)[:20]:
        print(f"{name} lies {design.um(distance):.1f} um from its nearest complete cluster, {nearest}")
    if len(far) > 20:
        print(f"and {len(far) - 20} more registers over {limits['reach_um']:.0f} um")
    if far:
        problems.append(f"{len(far)} of {len(registers)} registers lie over {limits['reach_um']:.0f} um from "
                        f"a complete cluster, the farthest {worst[1]} at {design.um(worst[0]):.1f} um")

    # Spare map. A used cell gets a third field, so that each entry still
    # splits at its first colon into name and master.
    if options.map and clusters:
        lines = ["cluster\tx_um\ty_um\tcomplete\tused\tcells"]
        for index, members in sorted(clusters.items()):
            x = sum(centre(design.box(name, lef))[0] for name in members) / len(members)
            y = sum(centre(design.box(name, lef))[1] for name in members) / len(members)
            taken = used.get(index, [])
            listed = " ".join(f"{name}:{design.components[name]['master']}" + (":used" if name in taken else "")
                              for name in sorted(members))
            lines.append(f"{index}\t{design.um(x):.2f}\t{design.um(y):.2f}\t{'yes' if index in complete else 'no'}\t"
                         f"{len(taken)}\t{listed}")
        Path(options.map).write_text("\n".join(lines) + "\n")
        print(f"spare map in {options.map}")

    # The metal revision: two tie cells a bit, side by side, one of them
    # driving the bit.
    if options.revision:
        ties = {}
        for name, entry in design.components.items():
            match = REVISION.search(name.replace("\\", ""))
            if match:
                ties.setdefault(int(match.group(1)), {})[match.group(2)] = name
        lines = ["bit\tvalue\tcell\tmaster\tx_um\ty_um\tloads"]
        value = 0
        for bit in range(8):
            pair = ties.get(bit, {})
            if set(pair) != {"high", "low"}:
                problems.append(f"revision bit {bit} has the tie cells {sorted(pair) or 'none'}, not high and low")
                continue
            places = {side: centre(design.box(name, lef)) for side, name in pair.items()}
            gap = abs(places["high"][0] - places["low"][0]) + abs(places["high"][1] - places["low"][1])
            if gap > PARTNER_GAP * design.dbu:
                problems.append(f"revision bit {bit}: its tie cells stand {design.um(gap):.1f} um apart")
            driving = []
            for side, name in sorted(pair.items()):
                master = design.components[name]["master"]
                net = design.inst_pins.get(name, {}).get(lef.output_pins(master)[0])
                loads = len(design.nets.get(net, [])) - 1 if net else 0
                if loads > 0:
                    driving.append(side)
                x, y = places[side]
                lines.append(f"{bit}\t{1 if side == 'high' else 0}\t{name}\t{master}\t{design.um(x):.2f}\t"
                             f"{design.um(y):.2f}\t{loads}")
            if len(driving) != 1:
                problems.append(f"revision bit {bit} is driven by {len(driving)} of its tie cells")
            elif driving[0] == "high":
                value |= 1 << bit
        Path(options.revision).write_text("\n".join(lines) + "\n")
        print(f"metal revision 0x{value:02X}, its tie cells in {options.revision}")

    summary = (f"{len(clusters)} clusters, {gates} free spare gates ({share:.2f}% of {own} cells), {spare_flops} free "
               f"spare flops, {in_use_count} cells in use; every one of {len(registers)} registers within "
               f"{design.um(worst[0]):.1f} um of a complete cluster (limit {limits['reach_um']:.0f})")
    if problems:
        print(f"FAIL  spares of {design.design}: {'; '.join(problems[:6])}")
        print("0 passed, 1 failed")
        return 1
    print(f"PASS  spares of {design.design}: {summary}")
    print("1 passed, 0 failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
