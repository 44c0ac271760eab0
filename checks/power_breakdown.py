#!/usr/bin/env python3
# Power by unit and cell class

import argparse
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# units by instance name, the first match wins
TILE_UNITS = [
    (r"g_lane\[\d+\]\.u_lane\.u_nco\.", "NCO"),
    (r"g_lane\[\d+\]\.u_lane\.u_cordic\.", "CORDIC"),
    (r"g_lane\[\d+\]\.u_lane\.u_cic\.", "CIC"),
    (r"g_lane\[\d+\]\.u_lane\.u_farrow\.", "resampler"),
    (r"g_lane\[\d+\]\.u_lane\.", "lane control"),
    (r"u_coef_hold\.", "coefficient hold"),
    (r"u_word_port\.", "word port"),
    (r"u_reset_tree\.", "reset tree"),
]
TOP_UNITS = [
    (r"g_buffer\[\d+\]\.", "sample buffers"),
    (r"u_broadcast\.", "broadcast"),
    (r"u_coef_store\.", "coefficient store"),
    (r"u_out_gather\.", "output gather"),
    (r"u_seq_timing\.", "sequence timing"),
    (r"u_regs\.|u_axi_slave\.", "registers and AXI"),
    (r"u_clock_div\.", "clock divider"),
    (r"u_\w+_reset_sync\.|(tile|top)_reset_\w|core_ready|ready_delay\[", "reset"),
]

CLASSES = ["flops", "clock gates", "clock tree", "hold buffers", "repair buffers", "other buffers and inverters",
           "combinational", "macro", "macro, stated", "leakage", "fill and taps"]

# Clock tree cells are named by the tree builder (clkbuf_, clkinv_, clkload) or,
# at the top, by the flow's own trunk and branch script (clk_).
CLOCK_TREE = re.compile(r"(clkbuf_|clkinv_|clkload|clk_)[^.]*")
HOLD = re.compile(r"hold\d+")
REPAIR = re.compile(r"(rebuffer|load_slew|max_length|split|wire)\d+")
FLOP = re.compile(r"(A?SYNC_)?S?(DFF|DHL|DLL|DF[HL])")
BUFFER = re.compile(r"(BUF|INV|CKINV|HB)")
PHYSICAL = re.compile(r"(FILLER|TAPCELL|DECAP)")
KIT_CELL = re.compile(r"\w+_ASAP7_75t_[A-Z]+")


def fail(text):
    sys.exit(f"FAIL  {text}")


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")
    if not math.isfinite(value) or value < 0:
        fail(f"{where}: '{text}' is not a power")
    return value


def read_netlist(path):
    masters = {}
    text = read_text(path)
    for master, name in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
        if master not in ("module", "input", "output", "inout", "wire", "assign"):
            masters[name.lstrip("\\")] = master
    if not masters:
        fail(f"{path}: no cell instances in the netlist")
    return masters


def read_text(path):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")


def read_table(path, netlist):
    lines = read_text(path).splitlines()
    if not lines:
        fail(f"{path} is empty")
    header = lines[0].split("\t")
    wanted = COLUMNS if "cell" in header or not netlist else [name for name in COLUMNS if name != "cell"]
    if missing := [name for name in wanted if name not in header]:
        fail(f"{path}: no column {', '.join(missing)} in the header ({', '.join(header)})")
    index = {name: header.index(name) for name in wanted}
    masters = read_netlist(netlist) if "cell" not in index else {}

    # parse every line, none may be left out
    rows, seen = [], set()
    for line_number, line in enumerate(lines[1:], 2):
        where = f"{path} line {line_number}"
        fields = line.split("\t")
        if len(fields) != len(header) or not fields[index["instance"]]:
            fail(f"{where}: {len(fields)} fields where the header has {len(header)}: '{line[:80]}'")
        name = fields[index["instance"]]
        if name in seen:
            fail(f"{where}: instance {name} is listed twice")
        seen.add(name)
        master = fields[index["cell"]] if "cell" in index else masters.get(name)
        if master == "":
            fail(f"{where}: {name} has no cell")
        watts = {part: number(fields[index[part]], where) for part in ("internal_w", "switching_w", "leakage_w", "total_w")}
        parts = watts["internal_w"] + watts["switching_w"] + watts["leakage_w"]
        if abs(parts - watts["total_w"]) > 1e-6 * watts["total_w"] + 1e-15:
            fail(f"{where}: internal, switching and leakage power add up to {parts:.6g} W, not to the total {watts['total_w']:.6g} W")
        if master is None and watts["total_w"] > 0:
            fail(f"{where}: {name} draws power but is not in the netlist {netlist}")
        rows.append((name, master, watts))
    if not rows:
        fail(f"{path} holds no instances")
    return rows


def cell_class(name, master):
    if master is None or PHYSICAL.match(master):
        return "fill and taps"
    if not KIT_CELL.fullmatch(master):
        return "macro"
    if FLOP.match(master):
        return "flops"
    if master.startswith("ICG"):
        return "clock gates"
    if not BUFFER.match(master):
        return "combinational"
    if CLOCK_TREE.fullmatch(name):
        return "clock tree"
    if HOLD.fullmatch(name):
        return "hold buffers"
    if REPAIR.fullmatch(name):
        return "repair buffers"
    if master.startswith("HB"):
        return "hold buffers"
    return "other buffers and inverters"


def unit_of(level, name, cell):
    if level == "top" and cell == "macro":
        return "tiles" if name.startswith("g_tile[") else "SRAMs"
    for pattern, unit in TILE_UNITS if level == "tile" else TOP_UNITS:
        if re.match(pattern, name):
            return unit
    return "rest"


def stated_power(texts, config):
    """{master: mW} from MASTER=MW or MASTER=report.json, and the macro powers of a sign-off configuration."""
    stated = {}
    if config:
        files, power, read = [Path(config)], {}, set()
        while files:
            path = files.pop()
            if path in read:
                continue
            read.add(path)
            try:
                data = tomllib.loads(read_text(path))
            except tomllib.TOMLDecodeError as error:
                fail(f"{path}: {error}")
            power |= data.get("power", {}).get("macro_mw", {})
            included = data.get("include", [])
            files += [Path(name) for name in ([included] if isinstance(included, str) else included)]
        for master, milliwatts in power.items():
            stated[master] = number(str(milliwatts), f"{config}: power.macro_mw.{master}")
    for text in texts:
        master, _, value = text.partition("=")
        if not master or not value:
            fail(f"--stated {text}: give MASTER=MW or MASTER=report.json")
        stated[master] = report_total(value) if value.endswith(".json") else number(value, f"--stated {text}")
    return stated


def report_total(path):
    try:
        report = json.loads(read_text(path))
        figure = report["checks"]["power"]["figures"]["power_mw"]["value"]
    except (ValueError, KeyError, TypeError):
        fail(f"{path} gives no power figure (checks.power.figures.power_mw)")
    return number(str(figure), path)


def tolerance(text):
    """Half a step of the last digit given, so that 17.84 stands for 17.835 to 17.845."""
    digits = len(text.partition(".")[2]) if "." in text and "e" not in text.lower() else 0
    return 0.5 * 10 ** -digits


def breakdown(level, rows, stated):
    cells, power, macros = defaultdict(int), defaultdict(float), defaultdict(float)
    masters_seen = {master for _, master, _ in rows}
    if absent := sorted(set(stated) - masters_seen):
        fail(f"stated power for {', '.join(absent)}, which the table does not hold")
    for name, master, watts in rows:
        cell = cell_class(name, master)
        unit = unit_of(level, name, cell)
        cells[unit, cell] += 1
        power[unit, cell] += (watts["internal_w"] + watts["switching_w"]) * 1e3
        power[unit, "leakage"] += watts["leakage_w"] * 1e3
        if master in stated:
            power[unit, "macro, stated"] += stated[master]
        if cell == "macro":
            macros[master] += watts["total_w"] + stated.get(master, 0.0)
    silent = sorted(master for master, watts in macros.items() if watts == 0)
    return cells, power, silent


def table_lines(level, cells, power, total):
    units = [unit for _, unit in (TILE_UNITS if level == "tile" else TOP_UNITS)]
    units = (["tiles", "SRAMs"] if level == "top" else []) + units + ["rest"]
    lines = []

    def add(unit, cell, count, milliwatts):
        lines.append((unit, cell, "-" if count is None else str(count), f"{milliwatts:.3f}", f"{100 * milliwatts / total:.1f}%"))

    # by unit, each with its classes
    for unit in units:
        present = [cell for cell in CLASSES if (unit, cell) in cells or power.get((unit, cell), 0) > 0]
        if not present:
            continue
        for cell in present:
            add(unit, cell, None if cell in ("leakage", "macro, stated") else cells[unit, cell], power[unit, cell])
        unit_cells = sum(count for (name, _), count in cells.items() if name == unit)
        unit_power = sum(value for (name, _), value in power.items() if name == unit)
        add(unit, "all", unit_cells, unit_power)
        if unit == "tiles":
            add("tile, each", "all", 1, unit_power / unit_cells)

    # by class over all units
    for cell in CLASSES:
        count = sum(value for (_, name), value in cells.items() if name == cell)
        milliwatts = sum(value for (_, name), value in power.items() if name == cell)
        if count or milliwatts:
            add("all", cell, None if cell in ("leakage", "macro, stated") else count, milliwatts)
    add("total", "all", sum(cells.values()), total)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Break the power of a sign-off run down by unit and cell class.")
    parser.add_argument("level", choices=["tile", "top"])
    parser.add_argument("table", help="power/instances.tsv of the sign-off run")
    parser.add_argument("--netlist", help="final netlist, for a table without the cell column")
    parser.add_argument("--stated", action="append", default=[], metavar="MASTER=MW|report.json",
                        help="power added to every instance of a macro, as the sign-off adds it")
    parser.add_argument("--config", help="sign-off configuration whose power.macro_mw is added")
    parser.add_argument("--total", metavar="MW", help="the power figure that the breakdown must add up to")
    parser.add_argument("--report", help="report.json whose power figure the breakdown must add up to")
    parser.add_argument("--out", help="write the breakdown as TSV")
    parser.add_argument("--rst", help="write the breakdown as a reStructuredText table")
    options = parser.parse_args()

    rows = read_table(options.table, options.netlist)
    stated = stated_power(options.stated, options.config)
    cells, power, silent = breakdown(options.level, rows, stated)
    table_mw = sum(watts["total_w"] for _, _, watts in rows) * 1e3
    added_mw = sum(stated.get(master, 0.0) for _, master, _ in rows)
    total = table_mw + added_mw
    if total <= 0:
        fail(f"{options.table}: every instance draws zero power")

    # check the sums and the figure to meet
    if abs(sum(power.values()) - total) > 1e-6 * total:
        fail(f"the classes add up to {sum(power.values()):.6f} mW, not to the table's {total:.6f} mW")
    figures = []
    if options.total is not None:
        figures.append((f"--total {options.total}", number(options.total, "--total"), tolerance(options.total)))
    if options.report:
        figure = report_total(options.report)
        figures.append((options.report, figure, 1e-6 * figure))
    for source, figure, allowed in figures:
        if abs(total - figure) > allowed:
            said = ", ".join(f"{master} {value:.4g} mW each" for master, value in stated.items()) or "none"
            fail(f"the breakdown adds up to {total:.3f} mW ({table_mw:.3f} mW in the table and {added_mw:.3f} mW stated: {said}), "
                 f"but {source} gives {figure:.3f} mW")

    lines = table_lines(options.level, cells, power, total)
    widths = [max(len(line[column]) for line in lines + [("unit", "class", "cells", "mW", "share")]) for column in range(5)]
    print(f"Power of drx_{options.level} by unit and cell class, from {options.table}")
    if added_mw:
        print(f"{table_mw:.3f} mW in the table and {added_mw:.3f} mW stated for " +
              ", ".join(f"{master} ({value:.4g} mW each)" for master, value in stated.items()))
    print(f"{'unit':<{widths[0]}}  {'class':<{widths[1]}}  {'cells':>{widths[2]}}  {'mW':>{widths[3]}}  {'share':>{widths[4]}}")
    previous = None
    for unit, cell, count, milliwatts, share in lines:
        shown = unit if unit != previous else ""
        print(f"{shown:<{widths[0]}}  {cell:<{widths[1]}}  {count:>{widths[2]}}  {milliwatts:>{widths[3]}}  {share:>{widths[4]}}")
        previous = unit
    for source, figure, _ in figures:
        print(f"total {total:.3f} mW agrees with {figure:.3f} mW from {source}")
    for master in silent:
        print(f"note: {master} draws no power in the table and none is stated for it")

    # write the files
    files = {}
    if options.out:
        files[options.out] = ["unit\tclass\tcells\tpower_mw\tshare"] + ["\t".join(line) for line in lines]
    if options.rst:
        rules = "  ".join("=" * width for width in widths)
        titles = ("Unit", "Class", "Cells", "mW", "Share")
        text = [rules, "  ".join(f"{title:<{width}}" for title, width in zip(titles, widths)).rstrip(), rules]
        # A lone dash would start a list in a table cell, so such cells stay empty.
        text += ["  ".join(f"{'' if field == '-' else field:<{width}}" for field, width in zip(line, widths)).rstrip() for line in lines]
        files[options.rst] = text + [rules]
    for path, text in files.items():
        try:
            Path(path).write_text("\n".join(text) + "\n")
        except OSError as error:
            fail(f"cannot write {path}: {error}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
