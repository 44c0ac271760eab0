#!/usr/bin/env python3
# Writes far.def: one complete spare cluster, one register beside it and one 160 um away
cells = [("inv_small", "INVx1"), ("inv_large", "INVx3"), ("buf_small", "BUFx2"), ("buf_large", "BUFx4"),
         ("nand2_a", "NAND2x1"), ("nor2_a", "NOR2x1"), ("aoi21", "AOI21x1"), ("oai21", "OAI21x1"),
         ("xor2", "XOR2x1"), ("xnor2", "XNOR2x1"), ("flop", "SDFHx1"), ("tie", "TIELOx1")]
lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN spare_far ;",
         "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 100000 100000 ) ;",
         "ROW ROW_0 asap7sc7p5t 0 0 N DO 1800 BY 1 STEP 54 0 ;"]
components = ["- reg_near SDFHx1_ASAP7_75t_L + PLACED ( 82000 80000 ) N ;",
              "- reg_far SDFHx1_ASAP7_75t_L + PLACED ( 5000 5000 ) N ;"]
for index, (kind, master) in enumerate(cells):
    components.append(f"- spare_000_{kind} {master}_ASAP7_75t_L + PLACED ( {80000 + 1000 * index} 80000 ) N ;")
lines += [f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS", "PINS 0 ;", "END PINS"]
lines += ["NETS 1 ;", "- spare_000_low ( spare_000_tie L ) ( spare_000_inv_small A ) ;", "END NETS", "END DESIGN"]
open("far.def", "w").write("\n".join(lines) + "\n")
