#!/usr/bin/env python3
# Floorplan with a wide channel and sparse rows

import sys

# Write a top-like DEF
# Two frame banks stand 14 um apart with no rows between them, which is
# wider than a plain channel may be, and ten inverters on 146 um2 of rows
# give a utilization far below the target.
lines = [
    "VERSION 5.8 ;",
    'DIVIDERCHAR "/" ;',
    'BUSBITCHARS "[]" ;',
    "DESIGN floorplan_case ;",
    "UNITS DISTANCE MICRONS 1000 ;",
    "DIEAREA ( 0 0 ) ( 100000 60000 ) ;",
]
for index in range(20):
    orient = "FS" if index % 2 else "N"
    lines.append(f"ROW ROW_{index} asap7sc7p5t 60000 {2160 + 270 * index} {orient} DO 500 BY 1 STEP 54 0 ;")
lines.append("COMPONENTS 12 ;")
lines.append("    - u_bank0 fakeram_256x64 + FIXED ( 2000 2000 ) N ;")
lines.append("    - u_bank1 fakeram_256x64 + FIXED ( 32720 2000 ) N ;")
for index in range(10):
    lines.append(f"    - u_inverter{index} INVx1_ASAP7_75t_R + PLACED ( {60000 + 1080 * index} 2160 ) N ;")
lines += ["END COMPONENTS", "END DESIGN"]

with open(sys.argv[1], "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"make_case: wrote {sys.argv[1]}, a 14 um plain channel and sparse rows")
