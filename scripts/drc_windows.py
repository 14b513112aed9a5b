#!/usr/bin/env python3
# Windows drawn by the sign-off deck's runs

import argparse
import glob
import math
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("runs", nargs="+", help="sign-off output folders, each with drc/window*.gds")
parser.add_argument("--def", dest="def_file", help="layout whose changed windows must all be drawn")
parser.add_argument("--cells", help="file of changed cells, one a line")
parser.add_argument("--nets", help="file of rerouted nets, one a line")
parser.add_argument("--window-um", type=float, default=10.0, help="side of the deck's windows")
parser.add_argument("--macros", help="file of block instances, one a line, whose windows are counted (with --def)")
parser.add_argument("--macro-def", help="the blocks' own DEF, whose die area gives their outline")
args = parser.parse_args()
if args.def_file and not (args.cells and args.nets):
    sys.exit("drc_windows: --def needs --cells and --nets")
if args.macros and not (args.def_file and args.macro_def):
    sys.exit("drc_windows: --macros needs --def and --macro-def")


# Name a window by the centre of its smallest layer
# Every window file holds the whole die's outline on 235/0, and long wires
# keep their full length, so the smallest extent is the window's own.
def window_key(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    best = None
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == (235, 0):
            continue
        box = top.dbbox_per_layer(index)
        if box.empty():
            continue
        area = box.width() * box.height()
        if best is None or area < best[0]:
            best = (area, box)
    if best is None:
        sys.exit(f"drc_windows: {path} holds no shape")
    return (round(best[1].center().x), round(best[1].center().y))


# Find the middle of a window from the top's straps
# Every window holds the M9 straps that cross it at their full height and
# the M8 straps at their full width, so the M9 straps' extent gives the
# window's columns and the M8 straps' its rows. A window without them falls
# back to the centre of its smallest layer.
STRAPS_ACROSS = (90, 0)
STRAPS_ALONG = (80, 0)


def window_middle(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    extents = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        box = top.dbbox_per_layer(index)
        if not box.empty():
            extents[(info.layer, info.datatype)] = box
    key = window_key(path)
    x = extents[STRAPS_ACROSS].center().x if STRAPS_ACROSS in extents else key[0]
    y = extents[STRAPS_ALONG].center().y if STRAPS_ALONG in extents else key[1]
    return (x, y)


# Count each run's windows and their union
union = set()
middles = set()
for run in args.runs:
    files = sorted(glob.glob(f"{run}/drc/window*.gds"))
    if not files:
        sys.exit(f"drc_windows: {run} has no window files")
    keys = {window_key(path) for path in files}
    if args.def_file:
        middles |= {window_middle(path) for path in files}
    union |= keys
    print(f"drc_windows: {run}: {len(files)} windows, {len(keys)} told apart")
print(f"drc_windows: {len(union)} windows told apart in {len(args.runs)} runs")


# Windows that hold a changed cell or a rerouted net's wire
# The deck's windows split the die evenly into columns and rows of at most
# the window's side, so a window is known by its column and row.
if args.def_file:
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    columns = math.ceil((die[2] - die[0]) / (args.window_um * units))
    rows = math.ceil((die[3] - die[1]) / (args.window_um * units))
    width = (die[2] - die[0]) / columns
    height = (die[3] - die[1]) / rows

    def tile(x, y):
        column = min(max(int((x - die[0]) // width), 0), columns - 1)
        row = min(max(int((y - die[1]) // height), 0), rows - 1)
        return (column, row)

    def tiles_of_box(x1, y1, x2, y2):
        (c1, r1), (c2, r2) = tile(x1, y1), tile(x2, y2)
        return {(c, r) for c in range(c1, c2 + 1) for r in range(r1, r2 + 1)}

    changed = set()
    cells = [line.strip() for line in open(args.cells) if line.strip()]
    for name in cells:
        found = re.search(rf"^\s*- {re.escape(name)} \S+ .*?PLACED \( (-?\d+) (-?\d+) \)", text, re.M)
        if not found:
            sys.exit(f"drc_windows: cell {name} is not placed in {args.def_file}")
        x, y = int(found.group(1)), int(found.group(2))
        changed |= tiles_of_box(x, y, x + units, y + units)
    nets = {line.strip() for line in open(args.nets) if line.strip()}
    body = text[text.index("\nNETS "):text.index("END NETS")]
    seen = 0
    for entry in body.split(";\n"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-" or words[1] not in nets:
            continue
        seen += 1
        routing = re.sub(r"RECT \([^)]*\)", "", entry.split("+ ROUTED", 1)[-1] if "+ ROUTED" in entry else "")
        for statement in routing.split("NEW"):
            coordinates = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)", statement)
            last = None
            for x, y in coordinates:
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if last is not None:
                    changed |= tiles_of_box(min(last[0], x), min(last[1], y), max(last[0], x), max(last[1], y))
                else:
                    changed |= tiles_of_box(x, y, x, y)
                last = (x, y)
    if seen != len(nets):
        sys.exit(f"drc_windows: {len(nets) - seen} rerouted nets are not in {args.def_file}")
    drawn = {tile(x * units, y * units) for x, y in middles}
    missing = sorted(changed - drawn)
    print(f"drc_windows: {columns * rows} windows of {args.window_um:g} um, {len(drawn)} drawn, "
          f"{columns * rows - len(drawn)} not drawn")
    print(f"drc_windows: {len(changed)} windows hold one of {len(cells)} changed cells or {len(nets)} rerouted nets, "
          f"{len(changed) - len(missing)} of them drawn")

    # Windows over whole blocks are counted, not required: a block is
    # checked inside by its own sign-off, and the deck's draws at this level
    # reach only some of its windows.
    if args.macros:
        outline = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", open(args.macro_def).read())
        if not outline:
            sys.exit(f"drc_windows: no die area in {args.macro_def}")
        x1, y1, x2, y2 = (int(value) for value in outline.groups())
        macro_units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(args.macro_def).read()).group(1))
        scale = units / macro_units
        size = ((x2 - x1) * scale, (y2 - y1) * scale)
        macros = [line.strip() for line in open(args.macros) if line.strip()]
        over = set()
        for name in macros:
            found = re.search(rf"^\s*- {re.escape(name)} \S+ .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M)
            if not found:
                sys.exit(f"drc_windows: block {name} is not placed in {args.def_file}")
            x, y = int(found.group(1)), int(found.group(2))
            width_now, height_now = size if found.group(3) in ("N", "S", "FN", "FS") else size[::-1]
            # a window that the outline only touches at its edge is not over it
            over |= tiles_of_box(x, y, x + width_now - 1, y + height_now - 1)
        print(f"drc_windows: {len(over)} windows lie over {len(macros)} blocks, {len(over & drawn)} of them drawn")
    if missing:
        print("drc_windows: not drawn yet: " + " ".join(
            f"({c * width / units:.1f}, {r * height / units:.1f})" for c, r in missing))
        sys.exit(1)
