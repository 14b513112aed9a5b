#!/usr/bin/env python3
# Clock tree with one long branch

import sys

# Write a lane-like DEF with three clocks
# core_clk reaches one flop straight and another through twelve buffers,
# which puts well over 60 ps of skew between them.
components = []
nets = {}


def connect(net, instance, pin):
    nets.setdefault(net, []).append(f"( {instance} {pin} )")


for clock in ("core_clk", "cfg_clk", "adc_clk"):
    nets.setdefault(clock, []).append(f"( PIN {clock} )")
previous = "core_clk"
for index in range(12):
    name = f"u_branch{index}"
    components.append(f"    - {name} BUFx2_ASAP7_75t_R + PLACED ( {2160 * index} 10800 ) N ;")
    connect(previous, name, "A")
    previous = f"branch{index}"
    connect(previous, name, "Y")
flops = [("u_near", "core_clk"), ("u_far", previous), ("u_config", "cfg_clk"), ("u_converter", "adc_clk")]
for index, (name, clock) in enumerate(flops):
    components.append(f"    - {name} DFFHQNx1_ASAP7_75t_R + PLACED ( {4320 * index} 2160 ) N ;")
    connect(clock, name, "CLK")
    connect("data", name, "D")
nets.setdefault("data", []).append("( PIN data )")

lines = [
    "VERSION 5.8 ;",
    'DIVIDERCHAR "/" ;',
    'BUSBITCHARS "[]" ;',
    "DESIGN clock_case ;",
    "UNITS DISTANCE MICRONS 1000 ;",
    "DIEAREA ( 0 0 ) ( 30000 20000 ) ;",
    f"COMPONENTS {len(components)} ;",
    *components,
    "END COMPONENTS",
    "PINS 4 ;",
]
for index, pin in enumerate(("core_clk", "cfg_clk", "adc_clk", "data")):
    lines.append(f"    - {pin} + NET {pin} + DIRECTION INPUT + USE SIGNAL "
                 f"+ LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 {2160 * (index + 1)} ) N ;")
lines += ["END PINS", f"NETS {len(nets)} ;"]
for net, pins in nets.items():
    lines.append(f"    - {net} {' '.join(pins)} ;")
lines += ["END NETS", "END DESIGN"]

with open(sys.argv[1], "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"make_case: wrote {sys.argv[1]}, core_clk with a twelve-buffer branch")
