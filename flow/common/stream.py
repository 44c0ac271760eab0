# Stream a routed layout to GDS

import re
import sys

import klayout.db as db

# The files come as variables of the command line: def_file, out_file,
# tech_file, and lef_files and gds_files as lists with spaces between, the
# technology LEF first.

# read the layer map and the LEF and DEF reader settings of the kit
technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config

# Name every LEF by its full path, because the technology file counts its
# paths from the DEF's folder, where vias then go missing with a warning
# alone. The cells take their layout from the GDS, not from the LEF.
lefdef.lef_files = lef_files.split()
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = gds_files.split()

print(f"reading {def_file}")
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# find the masters that the LEF files define and the GDS files lay out
masters = set()
for lef in lef_files.split():
    with open(lef) as text:
        masters.update(re.findall(r"^MACRO\s+(\S+)", text.read(), re.MULTILINE))
laid_out = set()
for gds in gds_files.split():
    library = db.Layout()
    library.read(gds)
    laid_out.update(cell.name for cell in library.each_cell())

# stop where a placed master has no layout, which would stream as an outline with pins
placed = {instance.cell.name for instance in top.each_inst()}
without = sorted(name for name in placed if name in masters and name not in laid_out)
if without:
    print(f"error: no GDS layout for {' '.join(without)}")
    sys.exit(1)
print(f"{len(placed & masters)} masters placed, each with its GDS layout")

layout.write(out_file)
print(f"wrote {out_file}, top cell {top.name}")
