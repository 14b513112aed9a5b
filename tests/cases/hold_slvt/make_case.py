#!/usr/bin/env python3
# Layout with too many hold buffers and SLVT cells

import sys

# Write a DEF of twenty cells
# Four of them are hold buffers, nearly a quarter of the area, and half of the
# cells are SLVT.
lines = [
    "VERSION 5.8 ;",
    'DIVIDERCHAR "/" ;',
    'BUSBITCHARS "[]" ;',
    "DESIGN hold_case ;",
    "UNITS DISTANCE MICRONS 1000 ;",
    "DIEAREA ( 0 0 ) ( 20000 20000 ) ;",
    "COMPONENTS 20 ;",
]
for index in range(4):
    lines.append(f"    - hold{index} BUFx2_ASAP7_75t_R + PLACED ( {1080 * index} 0 ) N ;")
for index in range(16):
    flavour = "SL" if index < 10 else "R"
    lines.append(f"    - u_gate{index} NAND2xp5_ASAP7_75t_{flavour} + PLACED ( {1080 * index} 270 ) FS ;")
lines += ["END COMPONENTS", "END DESIGN"]

with open(sys.argv[1], "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"make_case: wrote {sys.argv[1]}, 4 hold buffers and 10 SLVT cells among 20")
