# Merge the top's layout with its cells and blocks into one GDS

import os
import re
import sys

import klayout.db as db

# read the layer map and the LEF and DEF reader settings of the kit
technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config

# Name every LEF and GDS by its full path, since the reader counts paths
# from the DEF's folder, where vias and blocks then go missing with a
# warning alone. Cells and blocks take their layout from the GDS files.
lef_paths = [os.path.abspath(path) for path in lef_files.split()]
gds_paths = [os.path.abspath(path) for path in gds_files.split()]
lefdef.lef_files = lef_paths
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = gds_paths

print(f"reading {def_file}")
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# find the masters that the LEF files define and the GDS files lay out
masters = set()
blocks = set()
for lef in lef_paths:
    with open(lef) as text:
        lines = text.read()
    masters.update(re.findall(r"^MACRO\s+(\S+)", lines, re.MULTILINE))
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", lines, re.MULTILINE | re.DOTALL):
        if re.search(r"^\s*CLASS\s+BLOCK", body, re.MULTILINE):
            blocks.add(name)
laid_out = set()
sizes = {}
for gds in gds_paths:
    library = db.Layout()
    library.read(gds)
    for cell in library.each_cell():
        laid_out.add(cell.name)
    for cell in library.top_cells():
        sizes[cell.name] = cell.dbbox()

# Stop where a placed master has no layout, which would stream as an
# outline with pins, unless it is named as a cell the kit has no layout of.
# Such a cell is cleared, so that it stands as an empty cell at its place.
empty = set(empty_cells.split())
placed = {}
for instance in top.each_inst():
    placed.setdefault(instance.cell.name, []).append(instance)
without = sorted(name for name in placed if name in masters and name not in laid_out and name not in empty)
if without:
    print(f"error: no GDS layout for {' '.join(without)}")
    sys.exit(1)
for name in sorted(empty & set(placed)):
    layout.cell(name).clear()
    print(f"{name}: {len(placed[name])} instances, left empty since the kit has no layout of it")

# report each block that comes from a GDS of its own
for name in sorted(set(placed) & set(sizes) & blocks):
    box = sizes[name]
    print(f"{name}: {len(placed[name])} instances of its own GDS, {box.width():.3f} by {box.height():.3f} um")
print(f"{len(set(placed) & masters)} masters placed, each with its layout or left empty as named")

# stop where a block that has a GDS came out empty, as a path that the reader missed
hollow = sorted(name for name in set(placed) & blocks if name not in empty and layout.cell(name).is_empty())
if hollow:
    print(f"error: {' '.join(hollow)} came out empty")
    sys.exit(1)

layout.write(out_file)
print(f"wrote {out_file}, top cell {top.name}")
