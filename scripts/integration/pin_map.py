#!/usr/bin/env python3
# Pin map of a placed DEF

import argparse
import re
import sys
from collections import defaultdict


def fail(text):
    print(f"pin_map: FAIL, {text}")
    sys.exit(2)


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
arguments = parser.parse_args()

try:
    with open(arguments.def_file) as handle:
        text = handle.read()
except OSError as error:
    fail(f"cannot read {arguments.def_file}: {error}")
print(f"pin_map: reading {arguments.def_file}")

# Read the units and the die
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
if not units or not die or not section:
    fail("no UNITS, DIEAREA or PINS section")
scale = float(units.group(1))
left, bottom, right, top = (int(value) / scale for value in die.groups())
print(f"FIGURE die {right - left:.3f} x {top - bottom:.3f} um")

# Read every pin
# A pin has one port with one shape here, placed FIXED or PLACED.
pins = []
for entry in section.group(2).split(";\n"):
    entry = entry.strip()
    if not entry.startswith("-"):
        continue
    name = entry.split()[1]
    layer = re.search(r"\+ LAYER (\S+)", entry)
    place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
    direction = re.search(r"\+ DIRECTION (\S+)", entry)
    if not layer or not place or not direction:
        fail(f"pin {name} has no layer, placement or direction")
    pins.append((name, direction.group(1), layer.group(1), int(place.group(1)) / scale, int(place.group(2)) / scale))
if len(pins) != int(section.group(1)):
    fail(f"read {len(pins)} pins, the section declares {section.group(1)}")
print(f"pin_map: {len(pins)} pins")

# Sort each pin to its edge and its port group
# A bus and its index-free members (adc_clk0 and adc_data0[5]) group by the
# name without the bit index.
groups = defaultdict(list)
for name, direction, layer, x, y in pins:
    gaps = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
    edge = min(gaps, key=gaps.get)
    if gaps[edge] > 1.0:
        fail(f"pin {name} lies {gaps[edge]:.3f} um inside the die")
    group = re.sub(r"\[\d+\]$", "", name)
    position = x if edge in ("south", "north") else y
    groups[(edge, group)].append((position, layer, direction))

# Print one line per group, in edge order and along the edge
order = {"south": 0, "west": 1, "north": 2, "east": 3}
totals = defaultdict(int)
for (edge, group), members in sorted(groups.items(), key=lambda item: (order[item[0][0]], min(p for p, _, _ in item[1]))):
    layers = ",".join(sorted({layer for _, layer, _ in members}))
    directions = ",".join(sorted({direction.lower() for _, _, direction in members}))
    low = min(position for position, _, _ in members)
    high = max(position for position, _, _ in members)
    totals[edge] += len(members)
    print(f"FIGURE pins {edge:5s} {group:18s} {directions:6s} {layers:6s} {len(members):4d}  {low:8.3f} to {high:8.3f} um")
for edge in sorted(totals, key=order.get):
    print(f"FIGURE edge {edge} {totals[edge]} pins")

# Print one line per interface and edge, with the pins on each layer
interfaces = [
    (r"^adc_\w+?(\d)$", "converter {0}"),
    (r"^up_", "uplink"),
    (r"^s_axil_", "register port"),
    (r"^scan_", "scan"),
    (r"", "clocks, resets, window"),
]
summary = defaultdict(list)
for (edge, group), members in groups.items():
    for pattern, label in interfaces:
        match = re.search(pattern, group)
        if match:
            summary[(edge, label.format(*match.groups()))].extend(members)
            break
for (edge, label), members in sorted(summary.items(), key=lambda item: (order[item[0][0]], min(p for p, _, _ in item[1]))):
    layers = defaultdict(int)
    for _, layer, _ in members:
        layers[layer] += 1
    spread = " ".join(f"{layer}:{count}" for layer, count in sorted(layers.items()))
    low = min(position for position, _, _ in members)
    high = max(position for position, _, _ in members)
    print(f"FIGURE interface {edge:5s} {label:24s} {len(members):4d}  {spread:12s} {low:8.3f} to {high:8.3f} um")
print("pin_map: done")
