#!/usr/bin/env python3
"""Bad inputs for the lane swap check"""

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--top-def", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

# Move the first pin shape of the abstract by one track
lef = open(args.lef).read()
match = re.search(r"RECT\s+([0-9.]+)\s", lef)
moved = f"RECT {float(match.group(1)) + 0.144:.3f} "
open(f"{args.output}/moved_pin.lef", "w").write(lef[:match.start()] + moved + lef[match.end():])
print("make_cases: moved_pin.lef has its first pin shape 0.144 um to the right")

# Run one net of the top on M4 across the middle of the first lane
top = open(args.top_def).read()
lane = re.search(r"- u_lane0 rxfe_lane \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", top)
x, y = int(lane.group(1)), int(lane.group(2))
net = re.search(r"^NETS \d+ ;\s*\n\s*- (\S+)[^;]*?(\+ ROUTED )", top, re.M)
wire = f"+ ROUTED M4 ( {x + 20000} {y + 60000} ) ( {x + 40000} * )\n      NEW "
start = net.start(2)
open(f"{args.output}/deep_wire.def", "w").write(top[:start] + wire + top[start + len("+ ROUTED "):])
print(f"make_cases: deep_wire.def runs {net.group(1)} on M4 60 um inside u_lane0")
