#!/usr/bin/env python3
# Changed registers of an ECO and their cones

import argparse
import copy
import json
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from gates import (  # noqa: E402
    CLONE, REVISION, WIDTH, Design, EcoError, Instance, Netlist, evaluate, parse_function, prove, read_liberty,
    verilog_expression,
)

SPARE = re.compile(r"^spare_\d+_")
WEAK_DRIVER = re.compile(r"^(HB|\w+xp\d)")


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


# The rewire takes a pin behind a changed register's data to a function of
# its old net and one or two sources (cut nets or new registers). The form
# joins the old net and g, a function of the sources given by its truth
# table, bit 2a+b for sources a and b.
REWIRE_FORMS = ("same", "or", "and")
REWIRE_CELLS = {"and": "AND2x2_ASAP7_75t_L", "or": "OR2x2_ASAP7_75t_L", "not": "INVx1_ASAP7_75t_L"}
REWIRE_CONE_LIMIT = 4000
REWIRE_TRIES = 8


def table_cost(table, inputs):
    """Rough count of spare gates of a function of one or two inputs."""
    size = 1 << inputs
    ones = bin(table).count("1")
    if ones in (0, size):
        return 0
    if inputs == 1:
        return 0 if table == 0b10 else 1
    if table in (0b0110, 0b1001):
        return 1
    if ones in (1, 3):
        return 1 + (table not in (0b0111, 0b0001, 0b1110, 0b1000))
    return 9


def best_table(on_sets, off_sets):
    """The cheapest truth table that is 1 on every on-set and 0 on every
    off-set of its minterms, or None."""
    fixed = {}
    for index, (on, off) in enumerate(zip(on_sets, off_sets)):
        if on and off:
            return None
        if on:
            fixed[index] = 1
        elif off:
            fixed[index] = 0
    free = [index for index in range(len(on_sets)) if index not in fixed]
    best = None
    for choice in range(1 << len(free)):
        table = sum(1 << index for index, bit in fixed.items() if bit)
        table |= sum(1 << index for position, index in enumerate(free) if choice >> position & 1)
        cost = table_cost(table, 1 if len(on_sets) == 2 else 2)
        if best is None or cost < best[0]:
            best = (cost, table)
    return best


def fanin_cone(netlist, net, leaf_of, limit):
    """The combinational instances behind a net, up to its leaves."""
    found = set()
    stack = [net]
    seen = set()
    while stack:
        other = stack.pop()
        if other in seen or leaf_of(other) is not None:
            continue
        seen.add(other)
        driver = netlist.driver.get(other)
        if driver is None or driver[0] == "port":
            continue
        instance = netlist.instances[driver[0]]
        cell = netlist.cells[instance.master]
        if cell.sequential:
            continue
        found.add(driver[0])
        if len(found) > limit:
            raise EcoError(f"the cone behind {net} has over {limit} cells")
        stack.extend(instance.pins[pin] for pin in cell.inputs if pin in instance.pins)
    return found


def exclusive_cells(netlist, cone, allowed):
    """The cells of a cone whose every path forward ends at an allowed
    register pin, so that a change of their inputs reaches nothing else."""
    result = {}

    def reaches_only(name):
        if name in result:
            return result[name]
        result[name] = False
        instance = netlist.instances[name]
        cell = netlist.cells[instance.master]
        ok = True
        for pin in cell.outputs:
            net = instance.pins.get(pin)
            if net is None:
                continue
            for load, load_pin in netlist.loads.get(net, []):
                if load == "port":
                    ok = False
                    break
                load_cell = netlist.cell(load)
                if load_cell.sequential:
                    if (load, load_pin) not in allowed:
                        ok = False
                        break
                elif load not in cone or not reaches_only(load):
                    ok = False
                    break
            if not ok:
                break
        result[name] = ok
        return ok

    for name in sorted(cone):
        reaches_only(name)
    return {name for name, ok in result.items() if ok}


def reads_revision(netlist, net, limit):
    """The revision tie cell that a net's combinational cone reads, if any.
    Rewiring such a net would sweep the bit's only load, and the next
    metal-only change could no longer move that bit."""
    stack = [net]
    seen = set()
    while stack:
        other = stack.pop()
        if other in seen:
            continue
        seen.add(other)
        if len(seen) > limit:
            raise EcoError(f"the cone behind {net} has over {limit} nets")
        driver = netlist.driver.get(other)
        if driver is None or driver[0] == "port":
            continue
        if REVISION.match(driver[0]):
            return driver[0]
        instance = netlist.instances[driver[0]]
        cell = netlist.cells[instance.master]
        if cell.sequential:
            continue
        stack.extend(instance.pins[pin] for pin in cell.inputs if pin in instance.pins)
    return None


def rewire_candidates(design, register_names, data_net, target, sources, log):
    """Pins behind a changed register's data whose net, taken to a small
    function of itself and one or two sources, gives the new data. Each
    candidate is (cost, depth, instance, pin, form, table, source keys)."""
    netlist = design.netlist
    mask = (1 << WIDTH) - 1
    allowed = {(name, "D") for name in register_names}
    cone = fanin_cone(netlist, data_net, design.leaf_of, REWIRE_CONE_LIMIT)
    usable = exclusive_cells(netlist, cone, allowed)
    order = [name for name in netlist.order() if name in cone]
    functions = {}
    depth = {}

    # depth of each cell below the data pin
    for name in reversed(order):
        instance = netlist.instances[name]
        cell = netlist.cells[instance.master]
        below = [depth[load] for pin in cell.outputs for load, _ in netlist.loads.get(instance.pins.get(pin), [])
                 if load in depth]
        depth[name] = 1 + min(below, default=0)

    def evaluate_from(start, pin, forced):
        values = {}

        def value(net):
            return values[net] if net in values else design.value(net)

        for name in order[order.index(start):]:
            instance = netlist.instances[name]
            cell = netlist.cells[instance.master]
            if name != start and not any(instance.pins.get(other) in values for other in cell.inputs):
                continue
            inputs = {}
            for other in cell.inputs:
                inputs[other] = forced if (name == start and other == pin) else value(instance.pins.get(other))
            for output in cell.outputs:
                net = instance.pins.get(output)
                if net is None:
                    continue
                key = (cell.name, output)
                if key not in functions:
                    functions[key] = parse_function(cell.functions[output])
                values[net] = evaluate(functions[key], inputs, mask)
        return value(data_net)

    def fits(low, high):
        """The values that the pin must take, or None where none gives the new data."""
        wrong = (low ^ target) & (high ^ target) & mask
        if wrong:
            return None
        need_high = (low ^ target) & mask
        need_low = (high ^ target) & mask
        return need_low, need_high

    pins = [(None, "D", data_net, fits(0, mask))]
    for name in sorted(usable):
        instance = netlist.instances[name]
        cell = netlist.cells[instance.master]
        for pin in cell.inputs:
            net = instance.pins.get(pin)
            if net is None:
                continue
            need = fits(evaluate_from(name, pin, 0), evaluate_from(name, pin, mask))
            pins.append((name, pin, net, need))

    # For each pin that can give the new data, the set where g must be 1
    # and where it must be 0 in each form, and the cheapest g of one
    # source, else of two.
    keys = sorted(sources)
    found = []
    for name, pin, net, need in pins:
        if need is None:
            continue
        need_low, need_high = need
        old = design.value(net)
        for form in REWIRE_FORMS:
            if form == "same":
                on, off = need_high, need_low
            elif form == "or":
                if old & need_low:
                    continue
                on, off = need_high & ~old & mask, need_low
            else:
                if need_high & ~old & mask:
                    continue
                on, off = need_high, need_low & old
            extra = 0 if form == "same" else 1
            single = []
            for key in keys:
                value = sources[key]
                best = best_table([on & ~value & mask, on & value], [off & ~value & mask, off & value])
                if best:
                    single.append((best[0] + extra, depth.get(name, 0), name, pin, form, best[1], (key,)))
            if single:
                found.extend(single)
                continue
            for first_index, first in enumerate(keys):
                a = sources[first]
                for second in keys[first_index + 1:]:
                    b = sources[second]
                    minterms = [~a & ~b & mask, ~a & b & mask, a & ~b & mask, a & b]
                    best = best_table([on & term for term in minterms], [off & term for term in minterms])
                    if best and best[0] < 9:
                        found.append((best[0] + extra + 1, depth.get(name, 0), name, pin, form, best[1], (first, second)))
    log(f"  {len(cone)} cells behind the data, {len(usable)} reach only it, {len(found)} ways to rewire one pin")
    return sorted(found, key=lambda entry: (entry[0], entry[1], entry[2] or "", entry[3], entry[4], entry[6]))


def table_expression(table, names):
    """A sum of products of a truth table over one or two signal names."""
    terms = []
    for index in range(1 << len(names)):
        if table >> index & 1:
            bits = [(index >> (len(names) - 1 - position)) & 1 for position in range(len(names))]
            terms.append(" & ".join(name if bit else f"~({name})" for name, bit in zip(names, bits)))
    if not terms:
        return "1'b0"
    return " | ".join(f"({term})" for term in terms)


def patched_netlist(netlist, targets, form, table, inputs, cells):
    """A copy of the final netlist with the target pins taken to the
    rewire's function of their old net. inputs gives each source as
    ("net", name, inverted) or ("register", name, master, output pin); a new
    register stands in as a bare leaf."""
    patched = copy.copy(netlist)
    patched.instances = dict(netlist.instances)
    count = [0]

    def gate(master, pins):
        count[0] += 1
        name = f"eco_proof_{count[0]}"
        output = f"eco_proof_net_{count[0]}"
        patched.instances[name] = Instance(name, master, {**pins, "Y": output})
        return output

    signals = []
    for source in inputs:
        if source[0] == "register":
            _, register, master, output = source
            patched.instances[register] = Instance(register, master, {output: f"eco_proof_leaf_{len(signals)}"})
            signals.append(f"eco_proof_leaf_{len(signals)}")
        else:
            _, name, inverted = source
            signals.append(gate(REWIRE_CELLS["not"], {"A": name}) if inverted else name)

    # g as a sum of products of its sources
    terms = []
    for index in range(1 << len(signals)):
        if not table >> index & 1:
            continue
        term = None
        for position, signal in enumerate(signals):
            bit = (index >> (len(signals) - 1 - position)) & 1
            literal = signal if bit else gate(REWIRE_CELLS["not"], {"A": signal})
            term = literal if term is None else gate(REWIRE_CELLS["and"], {"A": term, "B": literal})
        terms.append(term)
    if not terms:
        raise EcoError("the rewire's function is constant 0")
    result = terms[0]
    for term in terms[1:]:
        result = gate(REWIRE_CELLS["or"], {"A": result, "B": term})

    first, first_pin = targets[0]
    old = netlist.instances[first].pins[first_pin]
    if form != "same":
        result = gate(REWIRE_CELLS[form], {"A": old, "B": result})
    for instance, pin in targets:
        target = patched.instances[instance]
        patched.instances[instance] = Instance(target.name, target.master, {**target.pins, pin: result})
    for master in REWIRE_CELLS.values():
        if master not in cells:
            raise EcoError(f"no Liberty for {master}, which the rewire's proof needs")
    patched.index()
    return patched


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
    # gets no load and an input keeps its buffer. Take a strong driver
    # before a hold buffer or a cell under x1: one spare gate more with its
    # wire on a hold buffer's net slowed a setup path through it by 180 ps.
    port_nets = set(final.netlist.inputs) | set(final.netlist.outputs)

    def weak(net):
        driver = final.netlist.driver.get(net)
        if driver is None or driver[0] == "port":
            return False
        return bool(WEAK_DRIVER.match(final_instances[driver[0]].master))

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
                        best = min(by_value[pattern],
                                   key=lambda other: (other in port_nets, weak(other), distance(other, target), other))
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

    # Where one pin behind a changed register's data, taken through at most
    # one small gate with a cut net or a new register, gives the new data,
    # rewire that pin alone. The rest of the old cone, its wires and its
    # hold padding then stay as they are.
    rewires = {}
    sources = {net: new.value(net) for net, cut in cuts.items() if cut["kind"] in ("net", "register")}
    for item in work:
        if item["new"]:
            continue
        name = item["register"]
        data = final_instances[name].pins.get("D")
        if data is None or any(final_instances[other].pins.get("D") != data for other in item["instances"]):
            continue
        target = new.value(new.netlist.instances[name].pins["D"])
        log(f"looking for one pin to rewire behind {name}")
        candidates = rewire_candidates(final, item["instances"], data, target, sources, log)
        for cost, depth, instance, pin, form, table, keys in candidates[:REWIRE_TRIES]:
            targets = [(instance, pin)] if instance else [(other, "D") for other in item["instances"]]
            inputs = []
            for key in keys:
                cut = cuts[key]
                if cut["kind"] == "register":
                    register, _, output = new.leaf_of(key).rpartition("/")
                    inputs.append(("register", register, new.netlist.instances[register].master, output))
                else:
                    inputs.append(("net", cut["name"], cut["invert"]))
            described = f"{instance or name}/{pin} {form} g{table:0{1 << len(keys)}b}({', '.join(keys)})"
            tie = reads_revision(final.netlist, final.netlist.instances[targets[0][0]].pins[targets[0][1]],
                                 REWIRE_CONE_LIMIT) if form == "same" else None
            if tie:
                log(f"  passed over: {described}, whose old net reads {tie}")
                continue
            patched = Design(patched_netlist(final.netlist, targets, form, table, inputs, final.netlist.cells),
                             held, clones=True, revision_leaves=False)
            pairs = [(f"{other}/D", patched.netlist.instances[other].pins["D"],
                      new.netlist.instances[name].pins["D"], False) for other in item["instances"]]
            described = f"{instance or name}/{pin} {form} g{table:0{1 << len(keys)}b}({', '.join(keys)})"
            if prove(options.abc, out, "rewire", pairs, patched, new):
                log(f"  refused: {described}")
                continue
            old_net = final.netlist.instances[targets[0][0]].pins[targets[0][1]]
            rewires[name] = {"instance": instance, "pin": pin, "form": form, "table": table, "sources": list(keys),
                             "old": old_net}
            log(f"{name}: rewire {described}, old net {old_net}, proved")
            break
        else:
            log(f"  no single pin rewires {name}, the whole cone is mapped")

    forms = {}
    for item in work:
        if item["new"]:
            continue
        if item["register"] in rewires:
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
    # copy of its cone for each register, or the rewire's one gate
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
    for register, rewire in sorted(rewires.items()):
        names[f"old:{register}"] = f"cut_{len(ports)}"
        ports.append({"port": f"cut_{len(ports)}", "kind": "net", "name": rewire["old"], "invert": False})
    for net, cut in cuts.items():
        if cut["kind"] == "net" and cut["invert"]:
            names[net] = f"~{names[net]}"
    endpoints = [{"port": f"end_{index}", **item} for index, item in enumerate(work)]
    body = []
    gate_count = 0
    for index, item in enumerate(endpoints):
        rewire = rewires.get(item["register"])
        if rewire:
            old = names["old:" + item["register"]]
            function = table_expression(rewire["table"], [names[key] for key in rewire["sources"]])
            result = {"same": function, "and": f"{old} & ({function})", "or": f"{old} | ({function})"}[rewire["form"]]
            item["rewire"] = {"instance": rewire["instance"], "pin": rewire["pin"], "form": rewire["form"],
                              "old": rewire["old"]}
            body.append(f"  assign {item['port']} = {result};")
            continue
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
            body.append(f"  wire {local[node]};")
            body.append(f"  assign {local[node]} = {verilog_expression(parse_function(cell.functions[pin]), signals)};")
            gate_count += 1
        result = local[data]
        if form:
            operator = "&" if form[0] == "and" else "|"
            result = f"{names['old:' + item['register']]} {operator} {result}"
        body.append(f"  assign {item['port']} = {result};")

    # keep the cut nets that some cone reads
    used = set(re.findall(r"\bcut_\d+\b", "\n".join(body)))
    ports = [port for port in ports if port["port"] in used]
    lines = ["module eco_cones ("]
    lines.append("  " + ",\n  ".join([port["port"] for port in ports] + [item["port"] for item in endpoints]))
    lines.append(");")
    lines += [f"  input {port['port']};" for port in ports]
    lines += [f"  output {item['port']};" for item in endpoints]
    lines += body
    lines.append("endmodule")
    (out / "cones.v").write_text("\n".join(lines) + "\n")

    changes = {"cuts": ports, "endpoints": endpoints, "revision": moves, "gates_before_mapping": gate_count}
    (out / "changes.json").write_text(json.dumps(changes, indent=2) + "\n")
    log(f"{len(endpoints)} registers to rewire, {gate_count} gates of the new netlist in their cones, "
        f"{len(rewires)} single pins rewired, {len(ports)} cut nets, {len(moves)} revision bits; "
        f"{time.time() - started:.0f} s")

if __name__ == "__main__":
    try:
        main()
    except EcoError as error:
        print(f"error: {error}", file=sys.stderr)
        sys.exit(1)
