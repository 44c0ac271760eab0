#!/usr/bin/env python3
# Tile with one chain of 501 flops

import sys
from pathlib import Path

FLOPS = 501
SITES = 2050
ROWS = 9

folder = Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)
lines = [
    "VERSION 5.8 ;",
    'DIVIDERCHAR "/" ;',
    'BUSBITCHARS "[]" ;',
    "DESIGN drx_tile ;",
    "UNITS DISTANCE MICRONS 1000 ;",
    f"DIEAREA ( 0 0 ) ( {SITES * 54 + 2160} {ROWS * 270 + 2160} ) ;",
]

# rows, then the flops packed along them
for row in range(ROWS):
    orient = "N" if row % 2 == 0 else "FS"
    lines.append(f"ROW ROW_{row} asap7sc7p5t 1080 {1080 + 270 * row} {orient} DO {SITES} BY 1 STEP 54 0 ;")
lines.append(f"COMPONENTS {FLOPS} ;")
per_row = FLOPS // ROWS + 1
for flop in range(FLOPS):
    row, slot = divmod(flop, per_row)
    orient = "N" if row % 2 == 0 else "FS"
    lines.append(f"    - chain_{flop} SDFHx1_ASAP7_75t_L + PLACED ( {1080 + slot * 1350} {1080 + 270 * row} ) {orient} ;")
lines.append("END COMPONENTS")

# ports on the south edge, clock on the north
die_height = ROWS * 270 + 2160
ports = [("clk", "INPUT", 3000, die_height - 42), ("scan_en", "INPUT", 5000, 42),
         ("scan_in[0]", "INPUT", 1000, 42), ("scan_out[0]", "OUTPUT", 2000, 42)]
lines.append(f"PINS {len(ports)} ;")
for name, direction, x, y in ports:
    lines += [f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL",
              "      + PORT", "        + LAYER M5 ( -12 -42 ) ( 12 42 )", f"        + FIXED ( {x} {y} ) N ;"]
lines.append("END PINS")

# link every flop to the next
nets = []
nets.append("    - clk ( PIN clk ) " + " ".join(f"( chain_{flop} CLK )" for flop in range(FLOPS)) + " + USE SIGNAL ;")
nets.append("    - scan_en ( PIN scan_en ) " + " ".join(f"( chain_{flop} SE )" for flop in range(FLOPS)) + " + USE SIGNAL ;")
nets.append("    - scan_in[0] ( PIN scan_in[0] ) ( chain_0 SI ) + USE SIGNAL ;")
for flop in range(FLOPS - 1):
    nets.append(f"    - link_{flop} ( chain_{flop} QN ) ( chain_{flop + 1} SI ) ( chain_{flop + 1} D ) + USE SIGNAL ;")
nets.append(f"    - scan_out[0] ( chain_{FLOPS - 1} QN ) ( PIN scan_out[0] ) + USE SIGNAL ;")
lines += [f"NETS {len(nets)} ;"] + nets + ["END NETS", "END DESIGN"]

(folder / "design.def").write_text("\n".join(lines) + "\n")
print(f"wrote {folder / 'design.def'} with a chain of {FLOPS} flops")
