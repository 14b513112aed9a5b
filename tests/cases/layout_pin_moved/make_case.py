#!/usr/bin/env python3
# Layout check case: uplink valid pin on the south edge

import re
import sys

source, target = sys.argv[1], sys.argv[2]
print(f"make_case: moving up_valid to the south edge, {source} -> {target}")

moved = False
in_pin = False
lines = []
with open(source) as layout:
    for line in layout:
        if re.match(r"\s*- up_valid \+ NET", line):
            in_pin = True
        elif in_pin and re.match(r"\s*- ", line):
            in_pin = False
        # Move the pin's placement down to y = 0, keeping its x
        if in_pin and "PLACED" in line:
            line = re.sub(r"PLACED \( (-?\d+) (-?\d+) \)", r"PLACED ( \1 0 )", line)
            moved = True
            in_pin = False
        lines.append(line)

if not moved:
    sys.exit("make_case: no placed up_valid pin found")
with open(target, "w") as layout:
    layout.writelines(lines)
print("make_case: written")
