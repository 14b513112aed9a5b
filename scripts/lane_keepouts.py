#!/usr/bin/env python3
"""Lane keep-outs from a routed top"""

import argparse
import re
import sys

LOW_LAYERS = ("M1", "M2", "M3", "M4", "M5")


def say(text):
    print(f"lane_keepouts: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--half-width-um", type=float, default=0.012)
    parser.add_argument("--reach-um", type=float, default=0.05)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    top = open(args.top_def).read()
    lane = open(args.lane_def).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", top).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", lane)
    width, height = int(die.group(3)), int(die.group(4))

    # Read the lane's pin shapes
    pins = []
    pin_section = re.search(r"^PINS \d+ ;(.*?)^END PINS", lane, re.S | re.M).group(1)
    for match in re.finditer(r"- (\S+) \+ NET \S+[^;]*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                             r"\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) \S+ ;", pin_section):
        x, y = int(match.group(7)), int(match.group(8))
        pins.append((match.group(2), x + int(match.group(3)), y + int(match.group(4)),
                     x + int(match.group(5)), y + int(match.group(6))))
    say(f"{len(pins)} pins of the lane, die {width / units} x {height / units} um")

    # Place the lanes of the top
    lanes = []
    for match in re.finditer(r"- (u_lane\d) rxfe_lane \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", top):
        if match.group(4) != "N":
            say(f"{match.group(1)} stands {match.group(4)}, only N is handled")
            return 2
        lanes.append((match.group(1), int(match.group(2)), int(match.group(3))))
    if not lanes:
        say(f"{args.top_def} places no lane")
        return 2

    # Keep out every piece of the top's wire inside a lane and off its pins
    # A piece is a centre line or a via's centre. It is widened by half the
    # wire across it and along it by the reach of a via's enclosure and the
    # patches that the router adds, so that the keep-out covers the top's
    # metal and the lane's router keeps its own spacing from it.
    half_width = int(round(args.half_width_um * units))
    reach = int(round(args.reach_um * units))
    rects = set()
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", top, re.S | re.M).group(1)
    for statement in nets.split(";"):
        for match in re.finditer(r"(?:ROUTED|NEW) (M\d+)\s+(?:\d+\s+)?((?:\( [^)]*\)\s*(?:\S+\s*)?)+)", statement):
            layer = match.group(1)
            if layer not in LOW_LAYERS:
                continue
            x = y = None
            points = []
            for px, py in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", match.group(2)):
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                points.append((x, y))
            for name, lane_x, lane_y in lanes:
                x0 = min(p[0] for p in points) - lane_x
                x1 = max(p[0] for p in points) - lane_x
                y0 = min(p[1] for p in points) - lane_y
                y1 = max(p[1] for p in points) - lane_y
                if x1 < 0 or x0 > width or y1 < 0 or y0 > height:
                    continue
                on_pin = any(pin[0] == layer and pin[1] <= x0 and x1 <= pin[3] and pin[2] <= max(y0, 0)
                             and min(y1, height) <= pin[4] for pin in pins)
                if on_pin:
                    continue
                rects.add((layer, max(x0 - half_width, 0), max(y0 - reach, 0),
                           min(x1 + half_width, width), min(y1 + reach, height)))
    with open(args.output, "w") as handle:
        handle.write("# Keep-outs of the lane's routers, written by scripts/lane_keepouts.py; do not edit\n")
        handle.write("set keepout_rects {\n")
        for layer, x0, y0, x1, y1 in sorted(rects):
            handle.write(f"    {{{layer} {x0 / units:.3f} {y0 / units:.3f} {x1 / units:.3f} {y1 / units:.3f}}}\n")
        handle.write("}\n")
    say(f"{len(rects)} keep-outs written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
