#!/usr/bin/env python3
# Changed registers of an ECO and their cones

import argparse
import json
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from gates import (  # noqa: E402
    CLONE, REVISION, WIDTH, Design, EcoError, Netlist, evaluate, parse_function, prove, read_liberty, verilog_expression,
)

SPARE = re.compile(r"^spare_\d+_")


def log(text):
    print(text, flush=True)


# instance places of a DEF, in database units
def read_places(path):
    places = {}
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = component.match(line)
                if match:
                    name = re.sub(r"\\(.)", r"\1", match.group(1))
                    places[name] = (int(match.group(3)), int(match.group(4)))
    return places


# The pair of tie cells that drives each metal revision bit, and the one of
# them that has loads.
def revision_drivers(netlist):
    bits = {}
    for name, instance in netlist.instances.items():
        match = REVISION.match(name)
        if match:
            pins = list(instance.pins.values())
            loaded = bool(pins and netlist.loads.get(pins[0]))
            bits.setdefault(match.group(1), {})[match.group(2)] = (name, loaded)
    drivers = {}
    for bit, pair in bits.items():
        loaded = [side for side, (_, used) in pair.items() if used]
        if len(loaded) > 1:
            raise EcoError(f"{netlist.path}: both tie cells of {bit} have loads")
        drivers[bit] = loaded[0] if loaded else None
    return drivers


def main():
    parser = argparse.ArgumentParser(description="Find the registers that an RTL change alters, and their cones.")
    parser.add_argument("--lib", action="append", required=True, help="Liberty of the cells, once a file")
    parser.add_argument("--base-synth", required=True, help="the base's synthesized netlist")
    parser.add_argument("--new-synth", required=True, help="the changed RTL's synthesized netlist")
    parser.add_argument("--base-netlist", required=True, help="the base's final netlist")
    parser.add_argument("--base-def", required=True, help="the base's final DEF, for the places of cells")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in functional mode")
    parser.add_argument("--abc", required=True, help="command that runs ABC")
    parser.add_argument("--out", required=True, help="folder for the changes and cones")
    options = parser.parse_args()
    started = time.time()
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    held = {}
    for item in options.hold:
        port, value = item.split("=")
        held[f"port:{port}"] = int(value)

    # read the cells and the three netlists
    log("reading the cells' Liberty")
    cells = read_liberty(options.lib)
    log(f"reading {options.base_synth}, {options.new_synth} and {options.base_netlist}")
    base = Design(Netlist(options.base_synth, cells), held)
    new = Design(Netlist(options.new_synth, cells), held)
    final_netlist = Netlist(options.base_netlist, cells)
    places = read_places(options.base_def)

    # compare every endpoint of the new netlist with the base's
    base_points = base.endpoints()
    new_points = new.endpoints()
    added = sorted(key for key in new_points if key not in base_points)
    removed = sorted(key for key in base_points if key not in new_points)
    candidates = []
    changed = set()
    for key, net in new_points.items():
        if key not in base_points:
            continue
        if new.value(net) != base.value(base_points[key]):
            changed.add(key)
        else:
            candidates.append((key, base_points[key], net, False))
    log(f"{len(new_points)} endpoints, {len(changed)} differ in simulation, {len(added)} new, {len(removed)} gone")
    changed |= prove(options.abc, out, "endpoints", candidates, base, new)

    # A moved revision bit counts as a change of its tie cells. Its loads
    # in the base's netlist move to the other tie cell of the pair, found
    # by their pins, since the layout may have joined tie nets.
    moves = []
    base_revision = revision_drivers(base.netlist)
    for bit, side in revision_drivers(new.netlist).items():
        if bit not in base_revision or base_revision[bit] == side:
            continue
        source = f"{bit}.u_tie_{base_revision[bit]}"
        target = f"{bit}.u_tie_{side}"
        net = next(iter(base.netlist.instances[source].pins.values()))
        loads = [list(load) for load in base.netlist.loads.get(net, [])]
        if target not in final_netlist.instances:
            raise EcoError(f"revision bit {bit}: the tie cell {target} is not in the base's layout")
        for instance, pin in loads:
            placed = final_netlist.instances.get(instance)
            if placed is None or pin not in placed.pins:
                raise EcoError(f"revision bit {bit}: load {instance}/{pin} is not in the base's layout")
            driver = final_netlist.driver.get(placed.pins[pin])
            if driver is None or driver[0] == "port" or not final_netlist.cell(driver[0]).is_tie:
                raise EcoError(f"revision bit {bit}: load {instance}/{pin} is not on a tie cell in the base's layout")
            if driver[0] != source:
                log(f"note: revision bit {bit}: load {instance}/{pin} hangs on {driver[0]}, not {source}, in the layout")
        moves.append({"bit": bit, "from": source, "to": target, "loads": loads})
        log(f"revision bit {bit} moves from {source} to {target}, {len(loads)} loads")

    # Only register data pins can be rewired in metal; every other change
    # stops the stage.
    registers = new.netlist.registers()
    unsupported = []
    work = []
    for key in sorted(changed) + added:
        instance, _, pin = key.rpartition("/")
        if key.startswith("out:"):
            unsupported.append(f"output {key[4:]} changes")
            continue
        if instance not in registers or pin != "D":
            unsupported.append(f"{key} changes, and only register data pins are rewired")
            continue
        if key in added:
            root = new.clock_root(instance)
            work.append({"endpoint": key, "register": instance, "new": True, "clock": root})
        else:
            if new.clock_root(instance) != base.clock_root(instance):
                unsupported.append(f"the clock of {instance} changes")
            work.append({"endpoint": key, "register": instance, "new": False})
    for key in removed:
        if not key.startswith("out:"):
            log(f"note: {key} is gone from the new netlist; the cell stays in the layout")
    for item in unsupported:
        log(f"error: {item}")
    if unsupported:
        raise EcoError(f"{len(unsupported)} changes cannot be made by rewiring")
    if not work and not moves:
        raise EcoError("the new netlist changes no register: check the patch")
    for item in work:
        kind = "new register" if item["new"] else "changed register"
        log(f"{kind} {item['register']}")

    # Match cut nets with the revision ties as constants, the new netlist's
    # at their new values. A final net that reads a moved bit then differs
    # from the new netlist's net and is refused as a cut.
    new = Design(new.netlist, held, revision_leaves=False)
    final = Design(final_netlist, held, clones=True, revision_leaves=False)

    # Every register of the base keeps its name in the final netlist, and
    # its clones there take the same data.
    final_instances = final.netlist.instances
    for item in work:
        if item["new"]:
            continue
        name = item["register"]
        if name not in final_instances:
            raise EcoError(f"register {name} is not in the base's final netlist")
        clones = sorted(other for other in final_instances if CLONE.match(other) and CLONE.match(other).group(1) == name)
        item["instances"] = [name] + clones

    # nets of the final netlist by their patterns, with the drivers' places
    mask = (1 << WIDTH) - 1
    by_value = {}
    clock_nets = set()
    for name, instance in final_instances.items():
        cell = final.netlist.cells.get(instance.master)
        if cell is not None:
            for pin in cell.clocks:
                if pin in instance.pins:
                    clock_nets.add(instance.pins[pin])
    for net, driver in final.netlist.driver.items():
        if net in clock_nets or SPARE.match(driver[0]):
            continue
        if not final.netlist.loads.get(net):
            continue
        by_value.setdefault(final.value(net), []).append(net)

    def place_of(net):
        driver = final.netlist.driver.get(net)
        if driver is None or driver[0] == "port":
            return None
        return places.get(driver[0])

    def distance(net, target):
        place = place_of(net)
        if place is None or target is None:
            return 0
        return abs(place[0] - target[0]) + abs(place[1] - target[1])

    # Take an internal net before a port's own, so that an output port
    # gets no load and an input keeps its buffer.
    port_nets = set(final.netlist.inputs) | set(final.netlist.outputs)
    new_registers = {item["register"] for item in work if item["new"]}
    changed_places = [places[item["register"]] for item in work if not item["new"] and item["register"] in places]
    middle = None
    if changed_places:
        middle = (sum(x for x, _ in changed_places) // len(changed_places), sum(y for _, y in changed_places) // len(changed_places))
    refused = set()

    # Walk each cone of the new netlist back to nets that the final netlist
    # already has, to new registers and to constants.
    def cones():
        cuts = {}
        gates = {}
        order = []

        def visit(net, target):
            if net in cuts or net in gates:
                return
            leaf = new.leaf_of(net)
            value = new.value(net)
            if leaf is not None:
                register = leaf.rpartition("/")[0]
                if register in new_registers:
                    cuts[net] = {"kind": "register", "name": register}
                    return
            if net not in refused:
                if value == 0 or value == mask:
                    cuts[net] = {"kind": "const", "value": 1 if value else 0}
                    return
                for invert, pattern in ((False, value), (True, ~value & mask)):
                    if pattern in by_value:
                        best = min(by_value[pattern], key=lambda other: (other in port_nets, distance(other, target), other))
                        cuts[net] = {"kind": "net", "name": best, "invert": invert}
                        return
            if leaf is not None:
                raise EcoError(f"{leaf} has no net in the base's final netlist")
            driver = new.netlist.driver.get(net)
            if driver is None or driver[0] == "port":
                raise EcoError(f"net {net} of the new netlist has no driver")
            instance = new.netlist.instances[driver[0]]
            cell = new.netlist.cells[instance.master]
            gates[net] = (instance, driver[1])
            for pin in cell.inputs:
                if pin in instance.pins:
                    visit(instance.pins[pin], target)
            order.append(net)

        for item in work:
            register = item["register"]
            target = places.get(register) if not item["new"] else middle
            visit(new.netlist.instances[register].pins["D"], target)
        return cuts, gates, order

    while True:
        cuts, gates, order = cones()
        pairs = []
        for net, cut in cuts.items():
            if cut["kind"] == "net":
                pairs.append((net, cut["name"], net, cut["invert"]))
            elif cut["kind"] == "const":
                pairs.append((net, ("const", cut["value"]), net, False))
        bad = prove(options.abc, out, "cuts", pairs, final, new)
        if not bad:
            break
        refused |= bad
        log(f"  {len(bad)} cut nets refused, walking the cones again")

    # Where the new data only narrows or widens the old (new = old & f, or
    # new = old | f), keep the old data net and add f, whose inputs that the
    # old data already fixes fall away. The old path and its hold padding
    # then stay as they are. Take the form with the fewer inputs.
    functions = {}

    def cone_nodes(net):
        seen = set()
        stack = [net]
        while stack:
            other = stack.pop()
            if other in seen or other not in gates:
                continue
            seen.add(other)
            instance, _ = gates[other]
            stack.extend(instance.pins[pin] for pin in new.netlist.cells[instance.master].inputs if pin in instance.pins)
        return [node for node in order if node in seen]

    def cone_cuts(net):
        found = set()
        for node in cone_nodes(net) or []:
            instance, _ = gates[node]
            for pin in new.netlist.cells[instance.master].inputs:
                if instance.pins.get(pin) in cuts:
                    found.add(instance.pins[pin])
        if net in cuts:
            found.add(net)
        return found

    def cone_value(net, fixed):
        values = {}
        for cut in cone_cuts(net):
            values[cut] = fixed.get(cut, new.value(cut))
        for node in cone_nodes(net):
            instance, pin = gates[node]
            cell = new.netlist.cells[instance.master]
            key = (cell.name, pin)
            if key not in functions:
                functions[key] = parse_function(cell.functions[pin])
            inputs = {name: values.get(instance.pins.get(name), 0) for name in cell.inputs}
            values[node] = evaluate(functions[key], inputs, mask)
        return values[net]

    forms = {}
    for item in work:
        if item["new"]:
            continue
        old = final_instances[item["register"]].pins.get("D")
        data = new.netlist.instances[item["register"]].pins["D"]
        if old is None:
            continue
        old_value = final.value(old)
        new_value = new.value(data)
        for form, care in (("and", old_value), ("or", ~old_value & mask)):
            if (form == "and" and new_value & ~old_value & mask) or (form == "or" and old_value & ~new_value & mask):
                continue
            fixed = {}
            for cut in cone_cuts(data):
                value = new.value(cut)
                if care & ~value & mask == 0:
                    fixed[cut] = mask
                elif care & value == 0:
                    fixed[cut] = 0
            rest = cone_value(data, fixed)
            joined = old_value & rest if form == "and" else old_value | rest
            left = len(cone_cuts(data)) - len(fixed) + 1
            if joined == new_value and left < len(cone_cuts(data)):
                forms[item["register"]] = (form, old, fixed)
                log(f"{item['register']}: new data = old data {form} {left - 1} more inputs, old data on {old}")
                break

    # write the cones as one module for the mapping onto spare cells, a
    # copy of its cone for each register
    names = {}
    ports = []
    for net, cut in sorted(cuts.items()):
        if cut["kind"] in ("net", "register"):
            names[net] = f"cut_{len(ports)}"
            ports.append({"port": f"cut_{len(ports)}", **cut})
        else:
            names[net] = "1'b1" if cut["value"] else "1'b0"
    for register, (form, old, fixed) in forms.items():
        names[f"old:{register}"] = f"cut_{len(ports)}"
        ports.append({"port": f"cut_{len(ports)}", "kind": "net", "name": old, "invert": False})
    for net, cut in cuts.items():
        if cut["kind"] == "net" and cut["invert"]:
            names[net] = f"~{names[net]}"
    endpoints = [{"port": f"end_{index}", **item} for index, item in enumerate(work)]
    lines = ["module eco_cones ("]
    lines.append("  " + ",\n  ".join([port["port"] for port in ports] + [item["port"] for item in endpoints]))
    lines.append(");")
    lines += [f"  input {port['port']};" for port in ports]
    lines += [f"  output {item['port']};" for item in endpoints]
    gate_count = 0
    for index, item in enumerate(endpoints):
        data = new.netlist.instances[item["register"]].pins["D"]
        local = dict(names)
        form = forms.get(item["register"])
        if form:
            for cut, value in form[2].items():
                local[cut] = "1'b1" if value else "1'b0"
            item["form"] = form[0]
            item["old_data"] = form[1]
        for number, node in enumerate(cone_nodes(data)):
            local[node] = f"node_{index}_{number}"
            instance, pin = gates[node]
            cell = new.netlist.cells[instance.master]
            signals = {name: local.get(instance.pins.get(name), "1'b0") for name in cell.inputs}
            lines.append(f"  wire {local[node]};")
            lines.append(f"  assign {local[node]} = {verilog_expression(parse_function(cell.functions[pin]), signals)};")
            gate_count += 1
        result = local[data]
        if form:
            operator = "&" if form[0] == "and" else "|"
            result = f"{names['old:' + item['register']]} {operator} {result}"
        lines.append(f"  assign {item['port']} = {result};")
    lines.append("endmodule")
    (out / "cones.v").write_text("\n".join(lines) + "\n")

    changes = {"cuts": ports, "endpoints": endpoints, "revision": moves, "gates_before_mapping": gate_count}
    (out / "changes.json").write_text(json.dumps(changes, indent=2) + "\n")
    log(f"{len(endpoints)} registers to rewire, {gate_count} gates of the new netlist in their cones, "
        f"{len(ports)} cut nets, {len(moves)} revision bits; {time.time() - started:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except EcoError as error:
        print(f"error: {error}", file=sys.stderr)
        sys.exit(1)
