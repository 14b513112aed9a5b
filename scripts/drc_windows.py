#!/usr/bin/env python3
# Windows drawn by the sign-off deck's runs

import argparse
import glob
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("runs", nargs="+", help="sign-off output folders, each with drc/window*.gds")
args = parser.parse_args()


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


# Count each run's windows and their union
union = set()
for run in args.runs:
    files = sorted(glob.glob(f"{run}/drc/window*.gds"))
    if not files:
        sys.exit(f"drc_windows: {run} has no window files")
    keys = {window_key(path) for path in files}
    union |= keys
    print(f"drc_windows: {run}: {len(files)} windows, {len(keys)} told apart")
print(f"drc_windows: {len(union)} windows told apart in {len(args.runs)} runs")
