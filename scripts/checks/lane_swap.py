#!/usr/bin/env python3
"""Lane swap into a routed top"""

import argparse
import re
import sys

LOW_LAYERS = {"M1", "M2", "M3", "M4", "M5"}


def say(text):
    print(f"lane_swap: {text}", flush=True)


def item(name, passed, figure, limit):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {figure} (limit: {limit})", flush=True)
    return passed


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        say(f"cannot read {path}: {error}")
        sys.exit(2)


# Cut a LEF before its obstructions, which follow the lane's own wires
def lef_abstract(text, path):
    match = re.search(r"^\s*OBS\b", text, re.M)
    if not match:
        say(f"{path} has no OBS section")
        sys.exit(2)
    return text[:match.start()]


# Read the obstruction rectangles of a LEF, by layer
def lef_obstructions(text):
    rects = {}
    layer = None
    for line in text[re.search(r"^\s*OBS\b", text, re.M).end():].splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer:
            rects.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
        elif words[:1] == ["END"]:
            break
    return rects


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        say(f"{path} has no {name} section")
        sys.exit(2)
    return match.group(1)


# Place the four lanes of the top
def lane_boxes(text, width, height, path):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = {}
    for match in re.finditer(r"- (\S+) rxfe_lane \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text):
        x, y = int(match.group(2)), int(match.group(3))
        turned = match.group(4) in ("E", "W", "FE", "FW")
        dx, dy = (height, width) if turned else (width, height)
        boxes[match.group(1)] = (x, y, x + dx * units, y + dy * units)
    if len(boxes) != 4:
        say(f"{path} places {len(boxes)} lanes, 4 expected")
        sys.exit(2)
    return units, boxes


# Yield every wire and via point of the top's signal nets
def segments(nets):
    for statement in nets.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        for match in re.finditer(r"(?:ROUTED|NEW) (M\d+)\s+((?:\( [^)]*\)\s*(?:\S+\s*)?)+)", statement):
            x = y = None
            points = []
            for px, py in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", match.group(2)):
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                points.append((x, y))
            if points:
                yield words[1], match.group(1), points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old-lef", required=True)
    parser.add_argument("--new-lef", required=True)
    parser.add_argument("--old-lane-def", required=True)
    parser.add_argument("--new-lane-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--edge-um", type=float, default=0.1)
    parser.add_argument("--wire-um", type=float, default=0.03)
    args = parser.parse_args()

    passed = True

    # Compare the abstracts up to their obstructions
    say(f"abstract of {args.new_lef} against {args.old_lef}")
    old_abstract = lef_abstract(read(args.old_lef), args.old_lef)
    new_abstract = lef_abstract(read(args.new_lef), args.new_lef)
    differing = [number for number, (old, new) in
                 enumerate(zip(old_abstract.splitlines(), new_abstract.splitlines()), 1) if old != new]
    if len(old_abstract.splitlines()) != len(new_abstract.splitlines()):
        differing.append(min(len(old_abstract.splitlines()), len(new_abstract.splitlines())) + 1)
    passed &= item("size and pins", not differing,
                   "equal" if not differing else f"{len(differing)} lines differ, first at line {differing[0]}",
                   "equal to the placed lane's")

    # Compare the power grids
    say(f"power grid of {args.new_lane_def} against {args.old_lane_def}")
    old_grid = section(read(args.old_lane_def), "SPECIALNETS", args.old_lane_def)
    new_grid = section(read(args.new_lane_def), "SPECIALNETS", args.new_lane_def)
    passed &= item("power grid", old_grid == new_grid, "equal" if old_grid == new_grid else "different",
                   "equal to the placed lane's")

    # Measure how far the top's low wires reach into each lane
    size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", new_abstract)
    width, height = float(size.group(1)), float(size.group(2))
    top = read(args.top_def)
    units, boxes = lane_boxes(top, width, height, args.top_def)
    say(f"wires of {args.top_def} on M1 to M5 over {len(boxes)} lanes of {width} x {height} um")
    deepest = (0.0, "", "", "")
    count = 0
    inside = []
    for net, layer, points in segments(section(top, "NETS", args.top_def)):
        if layer not in LOW_LAYERS:
            continue
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        for lane, (x0, y0, x1, y1) in boxes.items():
            left, right = max(min(xs), x0), min(max(xs), x1)
            bottom, top_edge = max(min(ys), y0), min(max(ys), y1)
            if left > right or bottom > top_edge:
                continue
            count += 1
            inside.append((lane, layer, net, (left - x0) / units, (bottom - y0) / units,
                           (right - x0) / units, (top_edge - y0) / units))
            depth = min(left - x0, x1 - right, bottom - y0, y1 - top_edge) / units
            if depth > deepest[0]:
                deepest = (depth, lane, layer, net)
    say(f"{count} wire pieces touch a lane")
    pieces_inside = inside
    depth, lane, layer, net = deepest
    figure = f"{depth:.3f} um" + (f" ({net} on {layer} in {lane})" if net else "")
    passed &= item("top wires on M1 to M5 inside a lane", depth <= args.edge_um, figure,
                   f"{args.edge_um} um from the lane's edge, at its pins")

    # Find the top's wires that cross the new lane's obstructions
    # Each piece is a centre line or a via's centre, so it is widened by
    # half a wire and a via's enclosure.
    obstructions = lef_obstructions(read(args.new_lef))
    crossing = []
    reach = args.wire_um
    for lane, layer, net, left, bottom, right, top_edge in pieces_inside:
        for ox0, oy0, ox1, oy1 in obstructions.get(layer, []):
            if left - reach < ox1 and right + reach > ox0 and bottom - reach < oy1 and top_edge + reach > oy0:
                crossing.append((net, layer, lane, left, bottom))
                break
    figure = f"{len(crossing)} pieces" + (f", first {crossing[0][0]} on {crossing[0][1]} in {crossing[0][2]} at "
                                          f"{crossing[0][3]:.3f} {crossing[0][4]:.3f} um" if crossing else "")
    passed &= item("top wires inside the lane's obstructions", not crossing, figure, "none")

    say("every item passed" if passed else "an item failed")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
