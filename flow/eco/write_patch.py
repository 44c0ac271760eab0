#!/usr/bin/env python3
# Layout patch of mapped ECO cones

import argparse
import json
import sys
from pathlib import Path

# the spare master and pins of each mapped gate type, in the order of Yosys's pins
SPARE_GATES = {
    "$_NOT_": ("INVx1_ASAP7_75t_L", {"A": "A"}),
    "$_BUF_": ("BUFx2_ASAP7_75t_L", {"A": "A"}),
    "$_NAND_": ("NAND2x1_ASAP7_75t_L", {"A": "A", "B": "B"}),
    "$_NOR_": ("NOR2x1_ASAP7_75t_L", {"A": "A", "B": "B"}),
    "$_XOR_": ("XOR2x1_ASAP7_75t_L", {"A": "A", "B": "B"}),
    "$_XNOR_": ("XNOR2x1_ASAP7_75t_L", {"A": "A", "B": "B"}),
    "$_AOI3_": ("AOI21x1_ASAP7_75t_L", {"A": "A1", "B": "A2", "C": "B"}),
    "$_OAI3_": ("OAI21x1_ASAP7_75t_L", {"A": "A1", "B": "A2", "C": "B"}),
}


def braced(text):
    if any(character in text for character in "{}\\"):
        raise ValueError(f"cannot quote {text!r} for Tcl")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="Write the layout patch of mapped ECO cones.")
    parser.add_argument("--changes", required=True, help="changes.json of find_changes.py")
    parser.add_argument("--mapped", required=True, help="the cones mapped onto spare gates, as Yosys JSON")
    parser.add_argument("--out", required=True, help="the patch, a Tcl file of ECO steps")
    options = parser.parse_args()
    changes = json.loads(Path(options.changes).read_text())
    module = json.loads(Path(options.mapped).read_text())["modules"]["eco_cones"]

    # where each bit comes from
    sources = {}
    cuts = {cut["port"]: cut for cut in changes["cuts"]}
    registers = {}
    for index, item in enumerate(item for item in changes["endpoints"] if item["new"]):
        registers[item["register"]] = f"r{index}"
    for name, port in module["ports"].items():
        if port["direction"] != "input":
            continue
        cut = cuts[name]
        # an inverted cut is inverted inside the mapped cones
        if cut["kind"] == "net":
            sources[port["bits"][0]] = f"net {braced(cut['name'])}"
        else:
            sources[port["bits"][0]] = f"register {registers[cut['name']]}"
    gates = []
    for index, (name, cell) in enumerate(sorted(module["cells"].items())):
        if cell["type"] not in SPARE_GATES:
            raise ValueError(f"mapped cell {name} is a {cell['type']}, which no spare gate does")
        gates.append((f"g{index}", cell))
        sources[cell["connections"]["Y"][0]] = f"gate g{index}"

    def source(bit):
        if bit == "0":
            return "const 0"
        if bit == "1":
            # a spare inverter on the cluster's low tie gives a high input
            if "one" not in sources:
                sources["one"] = f"gate g{len(gates)}"
                gates.append((f"g{len(gates)}", {"type": "$_NOT_", "connections": {"A": ["0"], "Y": ["one"]}}))
            return sources["one"]
        return sources[bit]

    lines = ["# ECO patch written by flow/eco/write_patch.py from the mapped cones", ""]
    lines.append("# revision bits")
    for move in changes["revision"]:
        loads = " ".join("{" + f"{braced(instance)} {pin}" + "}" for instance, pin in move["loads"])
        lines.append(f"eco_move_revision {braced(move['to'])} {{{loads}}}")
    lines += ["", "# new registers on spare flops"]
    for item in changes["endpoints"]:
        if item["new"]:
            kind, root, inverted = item["clock"]
            if inverted or kind not in ("port", "cell"):
                raise ValueError(f"the clock of {item['register']} comes from {kind} {root}, inverted {inverted}")
            lines.append(f"eco_new_register {registers[item['register']]} {braced(item['register'])} {kind} {braced(root)}")
    lines += ["", "# gates on spare cells"]
    for identifier, cell in gates:
        master, pins = SPARE_GATES[cell["type"]]
        connections = " ".join(f"{pins[pin]} {{{source(cell['connections'][pin][0])}}}" for pin in pins)
        lines.append(f"eco_gate {identifier} {master} {{{connections}}}")
    lines += ["", "# register data, or the one pin behind it"]
    for item in changes["endpoints"]:
        bit = module["ports"][item["port"]]["bits"][0]
        rewire = item.get("rewire")
        if item["new"]:
            lines.append(f"eco_connect_data {{register {registers[item['register']]}}} {{{source(bit)}}}")
        elif rewire and rewire["instance"]:
            lines.append(f"eco_connect_pin {{instance {braced(rewire['instance'])}}} {rewire['pin']} "
                         f"{{{source(bit)}}} {braced(item['register'])}")
        else:
            for instance in item["instances"]:
                lines.append(f"eco_connect_data {{instance {braced(instance)}}} {{{source(bit)}}}")
    Path(options.out).write_text("\n".join(lines) + "\n")
    print(f"patch of {len(gates)} spare gates, {len(registers)} spare flops and "
          f"{len(changes['revision'])} revision bits in {options.out}")


if __name__ == "__main__":
    try:
        main()
    except (ValueError, KeyError) as error:
        print(f"error: {error}", file=sys.stderr)
        sys.exit(1)
