# Layout readers for the checks

import gzip
import os
import re
from pathlib import Path

ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_")
INVERTER = re.compile(r"^(INV|CKINVDC)\w*_ASAP7_")


class ParseError(Exception):
    pass


def platform_dir():
    folder = os.environ.get("PLATFORM_DIR")
    if not folder and os.environ.get("FLOW_HOME"):
        folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    if not folder or not os.path.isdir(folder):
        raise ParseError("no ASAP7 platform: set PLATFORM_DIR or FLOW_HOME")
    return Path(folder)


def repeater_kind(master):
    if BUFFER.match(master):
        return "buffer"
    if INVERTER.match(master):
        return "inverter"
    return ""


class Lef:
    def __init__(self):
        self.masters = {}
        self.sites = {}

    def read(self, path):
        path = Path(path)
        if not path.is_file():
            raise ParseError(f"LEF {path} is missing")
        macro = None
        pin = None
        site = None
        properties = False
        count = len(self.masters)
        for line in path.read_text(errors="replace").splitlines():
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            if properties:
                properties = key != "END"
                continue
            if macro is None and site is None:
                if key == "PROPERTYDEFINITIONS":
                    properties = True
                elif key == "MACRO" and len(words) > 1:
                    macro = {"name": words[1], "class": "", "width": 0.0, "height": 0.0, "pins": {}}
                elif key == "SITE" and len(words) > 1 and words[-1] != ";":
                    site = words[1]
                continue
            if site is not None:
                if key == "SIZE" and len(words) >= 4:
                    self.sites[site] = (float(words[1]), float(words[3]))
                elif key == "END":
                    site = None
                continue
            if pin is not None:
                if key == "DIRECTION" and len(words) > 1:
                    macro["pins"][pin]["direction"] = words[1]
                elif key == "USE" and len(words) > 1:
                    macro["pins"][pin]["use"] = words[1]
                elif key == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                continue
            if key == "CLASS" and len(words) > 1:
                macro["class"] = " ".join(word for word in words[1:] if word != ";")
            elif key == "SIZE" and len(words) >= 4:
                macro["width"] = float(words[1])
                macro["height"] = float(words[3])
            elif key == "PIN" and len(words) > 1:
                pin = words[1]
                macro["pins"][pin] = {"direction": "", "use": "SIGNAL"}
            elif key == "END" and len(words) > 1 and words[1] == macro["name"]:
                self.masters[macro["name"]] = macro
                macro = None
        if len(self.masters) == count:
            raise ParseError(f"LEF {path} holds no macro")

    def read_kit(self):
        folder = platform_dir() / "lef"
        for name in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
                     "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef"):
            self.read(folder / name)

    def is_block(self, master):
        return self.masters[master]["class"].startswith("BLOCK")

    def is_tap(self, master):
        return self.masters[master]["class"] in ("CORE WELLTAP", "ENDCAP", "CORE ENDCAP")

    def output_pins(self, master):
        pins = self.masters[master]["pins"]
        return [name for name, pin in pins.items() if pin["direction"] == "OUTPUT"]


def kit_flops():
    """Names of the kit's cells that hold an ff group in their Liberty."""
    folder = platform_dir() / "lib" / "NLDM"
    flops = set()
    files = sorted(folder.glob("asap7sc7p5t_SEQ_*_SS_nldm_*.lib*"))
    if not files:
        raise ParseError(f"no sequential Liberty in {folder}")
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        cell = None
        with opener(path, "rt", errors="replace") as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                elif cell and re.match(r"\s*ff\s*\(", line):
                    flops.add(cell)
    return flops


def transform(rect, orient, origin):
    x1, y1, x2, y2 = rect
    corners = [(x1, y1), (x2, y2)]
    turned = []
    for x, y in corners:
        if orient == "N":
            point = (x, y)
        elif orient == "S":
            point = (-x, -y)
        elif orient == "W":
            point = (-y, x)
        elif orient == "E":
            point = (y, -x)
        elif orient == "FN":
            point = (-x, y)
        elif orient == "FS":
            point = (x, -y)
        elif orient == "FW":
            point = (y, x)
        else:
            point = (-y, -x)
        turned.append((point[0] + origin[0], point[1] + origin[1]))
    (a, b), (c, d) = turned
    return (min(a, c), min(b, d), max(a, c), max(b, d))


class Def:
    """The parts of a DEF that the checks read, in database units."""

    SECTIONS = ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "SPECIALNETS", "REGIONS",
                "GROUPS", "VIAS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "SCANCHAINS",
                "FILLS", "STYLES")

    def __init__(self, path):
        self.path = Path(path)
        if not self.path.is_file():
            raise ParseError(f"{self.path} is missing")
        self.design = ""
        self.dbu = 0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.blockages = []
        self.found = set()
        self.errors = []
        self._read()
        for section in ("DIEAREA", "ROW", "COMPONENTS", "PINS", "NETS"):
            if section not in self.found:
                self.errors.append(f"no {section} section")
        if self.dbu <= 0:
            self.errors.append("no UNITS DISTANCE")
        if self.errors:
            raise ParseError(f"{self.path}: " + "; ".join(self.errors[:5]))
        self.inst_pins = {}
        for net, connections in self.nets.items():
            for inst, pin in connections:
                if inst != "PIN":
                    self.inst_pins.setdefault(inst, {})[pin] = net

    def _read(self):
        section = None
        statement = []
        with open(self.path, errors="replace") as stream:
            for line in stream:
                text = line.split("#", 1)[0] if "#" in line else line
                words = text.replace(";", " ; ").split()
                if not words:
                    continue
                if section is None:
                    key = words[0]
                    if key in self.SECTIONS:
                        section = key
                        self.found.add(key)
                        statement = []
                    elif key == "DESIGN" and len(words) > 1:
                        self.design = words[1]
                    elif key == "UNITS" and len(words) >= 4:
                        self.dbu = int(words[3])
                    elif key == "DIEAREA":
                        self.found.add(key)
                        numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                        if len(numbers) < 4:
                            self.errors.append("unreadable DIEAREA")
                        else:
                            xs, ys = numbers[0::2], numbers[1::2]
                            self.die = (min(xs), min(ys), max(xs), max(ys))
                    elif key == "ROW":
                        self.found.add(key)
                        self.rows.append(words)
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                if section == "SPECIALNETS":
                    continue
                statement.extend(words)
                if statement[-1] == ";":
                    self._statement(section, statement)
                    statement = []

    def _statement(self, section, words):
        if words[0] != "-" or len(words) < 2:
            return
        try:
            if section == "COMPONENTS":
                self._component(words)
            elif section == "PINS":
                self._pin(words)
            elif section == "NETS":
                self._net(words)
            elif section == "BLOCKAGES":
                self._blockage(words)
        except (ValueError, IndexError):
            self.errors.append(f"unreadable {section} entry {' '.join(words[:4])}")

    def _component(self, words):
        name, master = words[1], words[2]
        entry = {"master": master, "status": "UNPLACED", "x": 0, "y": 0, "orient": "N", "halo": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                entry["status"] = word
                entry["x"] = int(words[index + 2])
                entry["y"] = int(words[index + 3])
                entry["orient"] = words[index + 5]
            elif word == "HALO":
                values = [int(value) for value in words[index + 1:index + 6] if re.fullmatch(r"-?\d+", value)]
                entry["halo"] = tuple(values[:4])
        self.components[name] = entry

    def _pin(self, words):
        name = words[1]
        entry = {"net": name, "direction": "", "use": "SIGNAL", "layer": "", "shape": None,
                 "status": "UNPLACED", "origin": (0, 0), "orient": "N"}
        index = 2
        while index < len(words):
            word = words[index]
            if word == "NET":
                entry["net"] = words[index + 1]
            elif word == "DIRECTION":
                entry["direction"] = words[index + 1]
            elif word == "USE":
                entry["use"] = words[index + 1]
            elif word == "LAYER" and entry["shape"] is None:
                entry["layer"] = words[index + 1]
                numbers = [int(value) for value in words[index + 2:index + 10] if re.fullmatch(r"-?\d+", value)]
                entry["shape"] = tuple(numbers[:4])
            elif word in ("PLACED", "FIXED", "COVER") and entry["status"] == "UNPLACED":
                entry["status"] = word
                entry["origin"] = (int(words[index + 2]), int(words[index + 3]))
                entry["orient"] = words[index + 5]
            index += 1
        entry["rect"] = None
        if entry["shape"] and len(entry["shape"]) == 4 and entry["status"] != "UNPLACED":
            entry["rect"] = transform(entry["shape"], entry["orient"], entry["origin"])
        self.pins[name] = entry

    def _net(self, words):
        name = words[1]
        connections = []
        index = 2
        while index < len(words) and words[index] != "+" and words[index] != ";":
            if words[index] == "(":
                connections.append((words[index + 1], words[index + 2]))
                while words[index] != ")":
                    index += 1
            index += 1
        self.nets[name] = connections

    def _blockage(self, words):
        kind = "PLACEMENT" if "PLACEMENT" in words else "LAYER"
        numbers = []
        for index, word in enumerate(words):
            if word == "RECT":
                numbers = [int(value) for value in words[index + 1:index + 7] if re.fullmatch(r"-?\d+", value)]
                self.blockages.append((kind, tuple(numbers[:4])))

    # geometry in microns
    def um(self, value):
        return value / self.dbu

    def row_boxes(self, site_sizes):
        boxes = []
        for words in self.rows:
            text = " ".join(words)
            match = re.match(r"ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+"
                             r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?", text)
            if match is None:
                raise ParseError(f"unreadable row: {text}")
            site = match.group(2)
            x, y = int(match.group(3)), int(match.group(4))
            count_x, count_y = int(match.group(5) or 1), int(match.group(6) or 1)
            step_x, step_y = int(match.group(7) or 0), int(match.group(8) or 0)
            if site not in site_sizes:
                raise ParseError(f"row {match.group(1)} has site {site}, which no LEF defines")
            width, height = (round(size * self.dbu) for size in site_sizes[site])
            x2 = x + (count_x - 1) * step_x + width if count_x > 1 else x + width
            y2 = y + (count_y - 1) * step_y + height if count_y > 1 else y + height
            boxes.append((x, y, x2, y2))
        return boxes

    def box(self, name, lef):
        entry = self.components[name]
        master = lef.masters[entry["master"]]
        width = round(master["width"] * self.dbu)
        height = round(master["height"] * self.dbu)
        if entry["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (entry["x"], entry["y"], entry["x"] + width, entry["y"] + height)

    def edge_of(self, rect):
        x1, y1, x2, y2 = self.die
        edges = []
        if rect[1] <= y1:
            edges.append("south")
        if rect[3] >= y2:
            edges.append("north")
        if rect[0] <= x1:
            edges.append("west")
        if rect[2] >= x2:
            edges.append("east")
        return edges

    # connectivity
    def driver(self, net, lef):
        """The instance and pin that drive a net, or ('PIN', port) for an input port."""
        for inst, pin in self.nets.get(net, []):
            if inst == "PIN":
                if self.pins.get(pin, {}).get("direction") == "INPUT":
                    return inst, pin
                continue
            master = self.components.get(inst, {}).get("master")
            if master in lef.masters and lef.masters[master]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                return inst, pin
        return None

    def source_through_repeaters(self, net, lef, depth=8):
        """Follow a net back through buffers and inverters to its first other driver."""
        for _ in range(depth):
            found = self.driver(net, lef)
            if found is None or found[0] == "PIN":
                return found
            master = self.components[found[0]]["master"]
            if not repeater_kind(master):
                return found
            net = self.inst_pins[found[0]].get("A")
            if net is None:
                return None
        return None


class ChainError(Exception):
    pass


def scan_loads(design, lef, net, tile_master=None):
    """The scan inputs, scan output ports and tile scan pins that a net
    reaches through buffers and inverters, each with its inversions."""
    found = []
    todo = [(net, 0)]
    seen = set()
    while todo:
        net, inversions = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in design.nets.get(net, []):
            if inst == "PIN":
                if design.pins.get(pin, {}).get("direction") == "OUTPUT" and pin.startswith("scan_out"):
                    found.append(("port", pin, inversions))
                continue
            master = design.components[inst]["master"]
            if master == tile_master and pin.startswith("scan_in"):
                found.append(("tile", (inst, pin), inversions))
                continue
            kind = repeater_kind(master)
            if pin == "SI":
                found.append(("flop", inst, inversions))
            elif kind and pin == "A":
                output = design.inst_pins[inst].get("Y")
                if output:
                    todo.append((output, inversions + (kind == "inverter")))
    return found


def trace_chain(design, lef, start_net, tile_master=None):
    """Follow one chain from a net to its end. Returns the flops in order, the
    inversions on its wires and in its flops, and where it ends (a port, or a
    tile pin)."""
    flops = []
    inversions = 0
    flop_inversions = 0
    net = start_net
    visited = set()
    while True:
        loads = scan_loads(design, lef, net, tile_master)
        if len(loads) != 1:
            where = f"after {len(flops)} flops" if flops else "at its start"
            what = "branches to " + ", ".join(str(load[1]) for load in loads[:3]) if loads else "stops"
            raise ChainError(f"{what} {where}")
        kind, target, wire = loads[0]
        inversions += wire
        if kind != "flop":
            return flops, inversions, flop_inversions, (kind, target)
        if target in visited:
            raise ChainError(f"loops back to {target}")
        visited.add(target)
        flops.append(target)
        outputs = design.inst_pins[target]
        net = outputs.get("QN")
        if net is not None:
            flop_inversions += 1
        else:
            net = outputs.get("Q")
        if net is None:
            raise ChainError(f"stops at {target}, whose output drives nothing")
