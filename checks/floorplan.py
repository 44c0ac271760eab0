#!/usr/bin/env python3
# Floorplan and scan targets

import argparse
import re
import sys
from pathlib import Path

from layout_db import ChainError, Def, Lef, ParseError, kit_flops, trace_chain

ROOT = Path(__file__).resolve().parent.parent

# targets of the specification
TILE_UTILIZATION = 68.0
UTILIZATION_TOLERANCE = 1.0
CHANNEL_LIMIT_UM = 10.0
CHAIN_LIMIT = 500
TILES = 16
TILE_CHAINS = 32
TOP_CHAINS = 24
SAMPLE_BUFFERS = 8
COEFFICIENT_SRAMS = 2
SRAM_MASTER = "fakeram_256x64"
TILE_MASTER = "drx_tile"
MAX_LAYER = {"tile": 6, "top": 7}
ASYNC_RESETS = {"tile": (), "top": ("rst_n", "arst_n")}
FIRST_STAGE = re.compile(r"reset_sync\.first_stage")

# R0, R180, MY and MX in DEF's names
UNROTATED = ("N", "S", "FN", "FS")

# A port "at the centre" of an edge lies in its middle tenth.
CENTRE_BAND = 0.10

# ports of each level by name, with their side (Interface specification, Ports)
TILE_SIDES = [
    (r"clk|rst_n", "north"),
    (r"adc_data\[\d+\]|adc_frame\[\d+\]", "south"),
    (r"strobe|gate_apply|cic_rate_shift\[\d+\]|cic_rate_tick", "north"),
    (r"cfg_valid|cfg_addr\[\d+\]|cfg_data\[\d+\]|cfg_rdata\[\d+\]", "north"),
    (r"rsm_valid|rsm_frac\[\d+\]|coef_valid|coef_addr\[\d+\]|coef_data\[\d+\]", "north"),
    (r"word_valid|word_data\[\d+\]|word_ready", "north"),
    (r"scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\]", "south"),
]
TOP_SIDES = [
    (r"clk|rst_n", "north centre"),
    (r"arst_n", "west"),
    (r"adc_data\[\d+\]|adc_frame\[\d+\]", "south lane"),
    (r"seq_strobe|seq_gate|seq_tag\[\d+\]", "west"),
    (r"aclk_out|axi_\w+(\[\d+\])?", "west"),
    (r"out_valid|out_data\[\d+\]|out_ready", "north centre"),
    (r"scan_en|test_mode", "south"),
    (r"scan_in\[\d+\]|scan_out\[\d+\]", "scan"),
]


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def result(self, ok, name, text):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {text}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def info(self, name, text):
        print(f"INFO  {name}: {text}", flush=True)


def listing(items, count=6):
    items = list(items)
    text = ", ".join(items[:count])
    if len(items) > count:
        text += f" and {len(items) - count} more"
    return text


def faults(problems):
    return f"{len(problems)} fault" + ("s" if len(problems) != 1 else "")


def index_of(name):
    match = re.search(r"\[(\d+)\]", name.replace("\\", ""))
    return int(match.group(1)) if match else None


def lanes():
    package = ROOT / "rtl" / "tile" / "drx_tile_pkg.sv"
    match = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)", package.read_text())
    if not match:
        raise ParseError(f"no LANES in {package}")
    return int(match.group(1))


def flow_text(folder):
    scripts = sorted(Path(folder).glob("*.tcl"))
    if not scripts:
        raise ParseError(f"no flow scripts in {folder}")
    text = {}
    for script in scripts:
        lines = []
        for line in script.read_text().splitlines():
            code = line.split("#", 1)[0] if line.lstrip().startswith("#") else line
            lines.append(code)
        text[script.name] = "\n".join(lines).replace("\\\n", " ")
    return text


class Level:
    def __init__(self, level, folder, flow, lef_files, floorplan, placed, placed_def=None):
        self.level = level
        self.folder = Path(folder)
        self.flow = Path(flow) if flow else ROOT / "flow" / level
        self.report = Report()
        self.lef = Lef()
        self.lef.read_kit()
        # take the tile flow's abstract where it stands, else the top's provisional one, as the flow does
        macro_lefs = lef_files
        if not macro_lefs and level == "top":
            candidates = [self.folder.parent / "drx_tile" / "views" / "drx_tile.lef",
                          self.folder / "views" / "drx_tile.lef"]
            macro_lefs = [path for path in candidates if path.is_file()][:1]
            if not macro_lefs:
                raise ParseError(f"no abstract of the tile: give --lef, or write {candidates[1]}")
        self.macro_lefs = [str(path) for path in macro_lefs]
        for path in macro_lefs:
            self.lef.read(path)
        self.flops = kit_flops()
        self.floorplan_name = floorplan
        self.placed_name = placed
        self.paths = {stage: self.folder / f"{stage}.def" for stage in (floorplan, placed)}
        if placed_def:
            self.placed_name = Path(placed_def).stem
            self.paths[self.placed_name] = Path(placed_def)
        self.designs = {}

    def design(self, stage):
        if stage not in self.designs:
            try:
                self.designs[stage] = Def(self.paths.get(stage, self.folder / f"{stage}.def"))
            except ParseError as error:
                self.designs[stage] = error
        found = self.designs[stage]
        if isinstance(found, ParseError):
            raise found
        return found

    def run(self):
        checks = [
            ("files", self.check_files),
            ("utilization", self.check_utilization),
            ("keep-outs", self.check_keepouts),
            ("pin sides", self.check_pin_sides),
            ("macros", self.check_macros),
            ("scan chains", self.check_chains),
            ("routing layers", self.check_layers),
        ]
        if self.level == "top":
            checks.insert(3, ("channels", self.check_channels))
        for name, check in checks:
            try:
                check(name)
            except (ParseError, ChainError, OSError) as error:
                self.report.result(False, name, f"cannot run: {error}")
            except Exception as error:
                self.report.result(False, name, f"cannot run: {type(error).__name__} {error}")
        print(f"{self.report.passed} passed, {self.report.failed} failed")
        return 0 if self.report.failed == 0 else 1

    # DEF files and their masters
    def check_files(self, name):
        problems = []
        for stage in sorted({self.floorplan_name, self.placed_name}):
            try:
                design = self.design(stage)
            except ParseError as error:
                problems.append(str(error))
                continue
            if design.design != self.expected_design():
                problems.append(f"{stage}.def holds {design.design}, not {self.expected_design()}")
            unknown = sorted({entry["master"] for entry in design.components.values()} - set(self.lef.masters))
            if unknown:
                problems.append(f"{stage}.def uses masters that no LEF defines: {listing(unknown)}")
            unplaced = [inst for inst, entry in design.components.items() if entry["status"] == "UNPLACED"]
            if unplaced and stage == self.placed_name:
                problems.append(f"{len(unplaced)} unplaced instances in {stage}.def: {listing(unplaced)}")
        ok = not problems
        text = f"{self.floorplan_name}.def and {self.placed_name}.def of {self.expected_design()} read"
        if self.macro_lefs:
            text += ", macros from " + ", ".join(self.macro_lefs)
        self.report.result(ok, name, "; ".join(problems) if problems else text)

    def expected_design(self):
        return "drx_tile" if self.level == "tile" else "drx_top"

    def areas(self, design):
        dbu2 = design.dbu * design.dbu
        cells = taps = macros = 0.0
        for entry in design.components.values():
            master = self.lef.masters[entry["master"]]
            area = master["width"] * master["height"]
            if self.lef.is_block(entry["master"]):
                macros += area
            elif self.lef.is_tap(entry["master"]):
                taps += area
            else:
                cells += area
        boxes = design.row_boxes(self.lef.sites)
        x1 = min(box[0] for box in boxes)
        y1 = min(box[1] for box in boxes)
        x2 = max(box[2] for box in boxes)
        y2 = max(box[3] for box in boxes)
        core = (x2 - x1) * (y2 - y1) / dbu2
        return cells, taps, macros, core

    # cell area over core area
    def check_utilization(self, name):
        design = self.design(self.floorplan_name)
        unswapped = [inst for inst, entry in design.components.items()
                     if entry["master"] in self.flops and not entry["master"].startswith("SDF")]
        cells, taps, macros, core = self.areas(design)
        if self.level == "tile":
            utilization = 100 * cells / core
            ok = abs(utilization - TILE_UTILIZATION) <= UTILIZATION_TOLERANCE and not unswapped
            text = (f"{utilization:.1f}% at the floorplan ({cells:.1f} um2 of cells with scan flops over "
                    f"{core:.1f} um2 of core), target {TILE_UTILIZATION:.0f} +- {UTILIZATION_TOLERANCE:.0f}")
            if unswapped:
                text += f"; {len(unswapped)} flops are not yet scan flops: {listing(unswapped)}"
            self.report.result(ok, name, text)
        else:
            self.report.info(name, f"{100 * (cells + macros) / core:.1f}% of the core at the floorplan "
                                   f"({cells:.1f} um2 of cells, {macros:.1f} um2 of macros, {core:.1f} um2 of core)")
        placed = self.design(self.placed_name)
        cells, taps, macros, core = self.areas(placed)
        self.report.info("placed utilization",
                         f"{100 * (cells + taps + macros) / core:.1f}% with taps and macros, "
                         f"{100 * cells / core:.1f}% of cells alone ({cells:.1f} um2 over {core:.1f} um2)")

    # halos and blockages around macros
    def flow_halo(self):
        text = flow_text(self.flow)
        halo_x = halo_y = None
        for script, code in text.items():
            for match in re.finditer(r"-halo_width_x\s+([\d.]+)", code):
                halo_x = max(halo_x or 0.0, float(match.group(1)))
            for match in re.finditer(r"-halo_width_y\s+([\d.]+)", code):
                halo_y = max(halo_y or 0.0, float(match.group(1)))
        blockages = sum(len(re.findall(r"^\s*(block_placement|create_blockage|odb::dbBlockage_create)\s", code, re.M))
                        for script, code in text.items() if not script.startswith("macros"))
        return halo_x, halo_y, blockages

    def check_keepouts(self, name):
        design = self.design(self.placed_name)
        macros = [inst for inst, entry in design.components.items() if self.lef.is_block(entry["master"])]
        if self.level == "tile":
            self.report.result(not macros, name, "the tile holds no macro, so it needs no keep-out" if not macros
                               else f"the tile is logic only, yet holds {listing(macros)}")
            return
        halo_x, halo_y, blockages = self.flow_halo()
        if halo_x is None or halo_y is None:
            self.report.result(False, name, f"the flow in {self.flow} sets no halo around its macros")
            return
        dx = round(halo_x * design.dbu)
        dy = round(halo_y * design.dbu)
        rows = design.row_boxes(self.lef.sites)
        cells = [(inst, design.box(inst, self.lef)) for inst, entry in design.components.items()
                 if not self.lef.is_block(entry["master"])]
        problems = []
        for macro in sorted(macros):
            x1, y1, x2, y2 = design.box(macro, self.lef)
            keepout = (x1 - dx, y1 - dy, x2 + dx, y2 + dy)
            crossing = [row for row in rows if overlaps(row, keepout)]
            intruders = [inst for inst, box in cells if overlaps(box, keepout)]
            if crossing:
                problems.append(f"{len(crossing)} rows reach within the halo of {macro}")
            if intruders:
                problems.append(f"{listing(intruders, 2)} inside the halo of {macro}")
        if blockages:
            placement = [rect for kind, rect in design.blockages if kind == "PLACEMENT"]
            if not placement:
                problems.append(f"the flow adds {blockages} placement blockages, and the DEF holds none")
        text = (f"rows and cells keep {halo_x:.2f} by {halo_y:.2f} um clear of all {len(macros)} macros"
                if not problems else listing(problems, 3))
        self.report.result(not problems, name, text)

    # tiles and SRAMs of the top
    def tiles(self, design):
        found = {}
        for inst, entry in design.components.items():
            if entry["master"] == TILE_MASTER:
                match = re.search(r"(\d+)", inst)
                if match is None:
                    raise ParseError(f"tile {inst} has no index in its name")
                found[int(match.group(1))] = inst
        return found

    def check_channels(self, name):
        design = self.design(self.placed_name)
        tiles = self.tiles(design)
        boxes = sorted(design.box(inst, self.lef) for inst in tiles.values())
        if len(boxes) < 2:
            self.report.result(False, name, f"{len(boxes)} tiles, so no channel to measure")
            return
        gaps = [design.um(right[0] - left[2]) for left, right in zip(boxes, boxes[1:])]
        wide = [f"{gap:.3f} um after the tile at x {design.um(left[0]):.2f} um"
                for gap, left in zip(gaps, boxes) if not 0 < gap <= CHANNEL_LIMIT_UM]
        text = (f"{len(gaps)} channels of {min(gaps):.3f} to {max(gaps):.3f} um between adjacent tiles, "
                f"limit {CHANNEL_LIMIT_UM:.0f} um")
        if wide:
            text = f"channels over {CHANNEL_LIMIT_UM:.0f} um or overlapping: {listing(wide, 3)}"
        self.report.result(not wide, name, text)

    def check_macros(self, name):
        design = self.design(self.placed_name)
        macros = {inst: entry for inst, entry in design.components.items() if self.lef.is_block(entry["master"])}
        if self.level == "tile":
            self.report.result(not macros, name, "none, as the tile is logic only" if not macros
                               else f"the tile holds {listing(sorted(macros))}")
            return
        problems = []

        # orientation
        rotated = [f"{inst} {entry['orient']}" for inst, entry in sorted(macros.items())
                   if entry["orient"] not in UNROTATED]
        if rotated:
            problems.append("rotated: " + listing(rotated, 3))
        unfixed = [inst for inst, entry in sorted(macros.items()) if entry["status"] not in ("FIXED", "COVER")]
        if unfixed:
            problems.append("not fixed: " + listing(unfixed, 3))

        # tiles in one row, in order west to east
        tiles = self.tiles(design)
        if sorted(tiles) != list(range(TILES)):
            problems.append(f"tiles {listing(map(str, sorted(tiles)), 20)}, expected 0 to {TILES - 1}")
        boxes = {index: design.box(inst, self.lef) for index, inst in tiles.items()}
        rows = {box[1] for box in boxes.values()}
        if len(rows) > 1:
            problems.append(f"tiles stand in {len(rows)} rows")
        order = [index for index, box in sorted(boxes.items(), key=lambda item: item[1][0])]
        if order != sorted(order):
            problems.append("tiles out of order west to east: " + listing(map(str, order), 16))
        tile_top = max((box[3] for box in boxes.values()), default=0)

        # sample buffers over their tiles, coefficient SRAMs at the centre
        buffers = {}
        coefficients = []
        for inst, entry in macros.items():
            if entry["master"] != SRAM_MASTER:
                continue
            if "coef" in inst:
                coefficients.append(inst)
            elif "buffer" in inst:
                buffers[index_of(inst)] = inst
            else:
                problems.append(f"{inst} is neither a sample buffer nor a coefficient SRAM")
        if sorted(buffers) != list(range(SAMPLE_BUFFERS)):
            problems.append(f"sample buffers {listing(map(str, sorted(buffers)), 10)}, expected 0 to {SAMPLE_BUFFERS - 1}")
        for index, inst in sorted(buffers.items()):
            box = design.box(inst, self.lef)
            west, east = boxes.get(2 * index), boxes.get(2 * index + 1)
            centre = (box[0] + box[2]) / 2
            if west is None or east is None or not west[0] <= centre <= east[2] or box[1] < tile_top:
                problems.append(f"sample buffer {index} is not above tiles {2 * index} and {2 * index + 1}")
        if len(coefficients) != COEFFICIENT_SRAMS:
            problems.append(f"{len(coefficients)} coefficient SRAMs, expected {COEFFICIENT_SRAMS}")
        middle_west, middle_east = boxes.get(TILES // 2 - 1), boxes.get(TILES // 2)
        for inst in sorted(coefficients):
            box = design.box(inst, self.lef)
            centre = (box[0] + box[2]) / 2
            if middle_west is None or middle_east is None or not middle_west[0] <= centre <= middle_east[2] \
                    or box[1] < tile_top:
                problems.append(f"{inst} is not at the centre, over tiles {TILES // 2 - 1} and {TILES // 2}")
        text = (f"{len(tiles)} tiles in one row west to east, {len(buffers)} sample buffers over their tiles, "
                f"{len(coefficients)} coefficient SRAMs at the centre, none rotated" if not problems
                else listing(problems))
        self.report.result(not problems, name, text)

    # pin sides of the interface specification
    def check_pin_sides(self, name):
        design = self.design(self.placed_name)
        table = TILE_SIDES if self.level == "tile" else TOP_SIDES
        die_width = design.die[2] - design.die[0]
        centre = (design.die[0] + design.die[2]) / 2
        tiles = {}
        if self.level == "top":
            tiles = {index: design.box(inst, self.lef) for index, inst in self.tiles(design).items()}
            lane_count = lanes()
        problems = []
        checked = 0
        for port, pin in sorted(design.pins.items()):
            if pin["use"] in ("POWER", "GROUND"):
                continue
            side = next((side for pattern, side in table if re.fullmatch(pattern, port)), None)
            if side is None:
                problems.append(f"{port} is not a port of the interface specification")
                continue
            if pin["rect"] is None:
                problems.append(f"{port} is not placed")
                continue
            checked += 1
            edges = design.edge_of(pin["rect"])
            x = (pin["rect"][0] + pin["rect"][2]) / 2
            bit = index_of(port)
            if side == "scan":
                if bit < TILES * TILE_CHAINS:
                    side, tile = "south tile", bit // TILE_CHAINS
                else:
                    side = "north"
            elif side == "south lane":
                lane = bit // 16 if port.startswith("adc_data") else bit
                tile = lane // lane_count
                side = "south tile"
                if tile >= TILES:
                    problems.append(f"{port} serves lane {lane}, which a block of {TILES * lane_count} lanes "
                                    f"does not have")
                    continue
            wanted = side.split()[0]
            if wanted not in edges:
                problems.append(f"{port} on the {' '.join(edges) or 'inside'} edge, expected {wanted}")
            elif side.endswith("centre") and abs(x - centre) > CENTRE_BAND * die_width / 2:
                problems.append(f"{port} at x {design.um(x):.2f} um, outside the centre of the edge")
            elif side.endswith("tile"):
                box = tiles.get(tile)
                if box is None:
                    problems.append(f"{port} belongs to tile {tile}, which the block does not have")
                elif not box[0] <= x <= box[2]:
                    problems.append(f"{port} at x {design.um(x):.2f} um, not under tile {tile}")
        text = (f"{checked} ports on the sides of the interface specification" if not problems
                else f"{faults(problems)} of {checked} placed ports: {listing(problems)}")
        self.report.result(not problems, name, text)

    # scan chains
    def first_stages(self, design, flops):
        stages = set()
        resets = ASYNC_RESETS[self.level]
        for inst in flops:
            if FIRST_STAGE.search(inst.replace("\\", "")):
                stages.add(inst)
                continue
            net = design.inst_pins.get(inst, {}).get("D")
            source = design.source_through_repeaters(net, self.lef) if net else None
            if source and source[0] == "PIN" and source[1] in resets:
                stages.add(inst)
        return stages

    def check_chains(self, name):
        design = self.design(self.placed_name)
        flops = {inst for inst, entry in design.components.items() if entry["master"] in self.flops}
        first_stages = self.first_stages(design, flops)
        resets = ASYNC_RESETS[self.level]
        tile_edge = "south" if self.level == "tile" else "north"
        inputs = sorted((port for port in design.pins if port.startswith("scan_in[")), key=index_of)
        own = [port for port in inputs if self.level == "tile" or index_of(port) >= TILES * TILE_CHAINS]
        expected = TILE_CHAINS if self.level == "tile" else TOP_CHAINS
        problems = []
        if len(own) != expected:
            problems.append(f"{len(own)} chains, expected {expected}")
        if len(first_stages) < len(resets):
            problems.append(f"found {len(first_stages)} synchronizer first stages for the {len(resets)} "
                            f"asynchronous resets")

        # the block's own chains
        chained = set()
        lengths = []
        for port in own:
            net = design.pins[port]["net"]
            try:
                members, _, _, end = trace_chain(design, self.lef, net, TILE_MASTER)
            except ChainError as error:
                problems.append(f"{port} {error}")
                continue
            output = f"scan_out[{index_of(port)}]"
            if end != ("port", output):
                problems.append(f"{port} ends at {end[1]}, not {output}")
            lengths.append(len(members))
            if len(members) > CHAIN_LIMIT:
                problems.append(f"{port} has {len(members)} flops, over {CHAIN_LIMIT}")
            if not members:
                problems.append(f"{port} holds no flop")
            elif members[-1] in first_stages:
                problems.append(f"{port} ends on the synchronizer first stage {members[-1]}")
            for end_port in (port, output):
                rect = design.pins.get(end_port, {}).get("rect")
                if rect is None or tile_edge not in design.edge_of(rect):
                    problems.append(f"{end_port} is not on the {tile_edge} edge")
            chained.update(members)

        # the tiles' chains from their ports straight to the tile pins
        if self.level == "top":
            tiles = self.tiles(design)
            straight = 0
            for port in inputs:
                bit = index_of(port)
                if bit >= TILES * TILE_CHAINS:
                    continue
                tile = tiles.get(bit // TILE_CHAINS)
                pin = f"scan_in[{bit % TILE_CHAINS}]"
                try:
                    members, _, _, end = trace_chain(design, self.lef, design.pins[port]["net"], TILE_MASTER)
                    if members or end != ("tile", (tile, pin)):
                        raise ChainError(f"reaches {end[1]} through {len(members)} flops, not {tile} {pin}")
                    net = design.inst_pins.get(tile, {}).get(f"scan_out[{bit % TILE_CHAINS}]")
                    if net is None:
                        raise ChainError(f"has no scan output net on {tile}")
                    members, _, _, end = trace_chain(design, self.lef, net, TILE_MASTER)
                    if members or end != ("port", f"scan_out[{bit}]"):
                        raise ChainError(f"comes back from {tile} at {end[1]}, not scan_out[{bit}]")
                    straight += 1
                except ChainError as error:
                    problems.append(f"{port} {error}")
            if straight != TILES * TILE_CHAINS:
                problems.append(f"{straight} of {TILES * TILE_CHAINS} tile chains go straight to their ports")

        # Unused spare flops are named as spares and have their clock tied
        # low. A spare flop that a metal-only change took has its clock on
        # the tree and belongs on a chain as any other flop.
        spares = set()
        used = set()
        for inst in flops:
            if not inst.startswith("spare_"):
                continue
            net = design.inst_pins.get(inst, {}).get("CLK")
            found = design.driver(net, self.lef) if net else None
            if found and found[0] != "PIN" and design.components[found[0]]["master"].startswith("TIELO"):
                spares.add(inst)
            else:
                used.add(inst)

        # every other flop on a chain
        loose_used = sorted(used - chained)
        if loose_used:
            problems.append(f"{len(loose_used)} of {len(used)} used spare flops on no chain: {listing(loose_used, 3)}")
        loose = sorted(flops - chained - spares - used)
        if loose:
            problems.append(f"{len(loose)} of {len(flops) - len(spares)} flops on no chain: {listing(loose, 3)}")
        if problems:
            self.report.result(False, name, f"{faults(problems)}: {listing(problems)}")
            return
        text = (f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops (limit {CHAIN_LIMIT}) "
                f"hold all {len(flops) - len(spares)} flops, both ends on the {tile_edge} edge")
        if first_stages:
            text += f", none ends on one of the {len(first_stages)} synchronizer first stages"
        if self.level == "top":
            text += f", and the {TILES * TILE_CHAINS} tile chains go straight to their ports"
        if used:
            text += f"; the {len(used)} used spare flops are on chains"
        text += f"; {len(spares)} spare flops with the clock tied low stand off the chains"
        self.report.result(True, name, text)

    # routing layers of the flow's settings
    def check_layers(self, name):
        text = flow_text(self.flow)
        wanted = MAX_LAYER[self.level]
        settings = []
        for script, code in sorted(text.items()):
            for match in re.finditer(r"set_routing_layers([^\n]*)", code):
                for option, low, high in re.findall(r"-(signal|clock)\s+M(\d+)\s*-\s*M(\d+)", match.group(1)):
                    settings.append((f"{script} -{option}", int(high)))
            for match in re.finditer(r"-top_routing_layer\s+M(\d+)", code):
                settings.append((f"{script} -top_routing_layer", int(match.group(1))))
        problems = [f"{where} goes to M{layer}" for where, layer in settings if layer != wanted]
        if not settings:
            problems.append(f"no routing layers set in {self.flow}")
        design = self.design(self.placed_name)
        high = [port for port, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")
                and re.fullmatch(r"M(\d+)", pin["layer"]) and int(pin["layer"][1:]) > wanted]
        if high:
            problems.append(f"{len(high)} signal pins above M{wanted}: {listing(sorted(high), 3)}")
        text = (f"signal and clock routing to M{wanted} in {len(settings)} settings, every signal pin at or below it"
                if not problems else listing(problems, 4))
        self.report.result(not problems, name, text)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to the floorplan and scan targets.")
    parser.add_argument("level", choices=("tile", "top"))
    parser.add_argument("folder", help="build folder of the level, holding its stage DEFs")
    parser.add_argument("--flow", help="folder of the level's flow scripts (default flow/LEVEL)")
    parser.add_argument("--lef", action="append", default=[],
                        help="abstract of a macro (default: the tile flow's abstract, else FOLDER/views/drx_tile.lef)")
    parser.add_argument("--floorplan", default="2_floorplan", help="stage of the floorplan DEF")
    parser.add_argument("--placed", default="6_detail", help="stage of the placed DEF")
    parser.add_argument("--placed-def", help="a DEF outside the folder to check as the placed design, such as "
                        "the final DEF of a metal-only change; it stands in for --placed")
    options = parser.parse_args()
    print(f"checking {options.level} in {options.folder}", flush=True)
    try:
        level = Level(options.level, options.folder, options.flow, options.lef, options.floorplan, options.placed,
                      options.placed_def)
    except ParseError as error:
        print(f"FAIL  setup: {error}")
        print("0 passed, 1 failed")
        return 1
    return level.run()


if __name__ == "__main__":
    sys.exit(main())
