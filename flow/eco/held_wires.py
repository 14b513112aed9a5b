#!/usr/bin/env python3
# Held wires for the ECO's route

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(-?\d+)?\s*\)")


# Split a DEF into its head, the entries of one section and its tail
def section(text, name):
    start = re.search(rf"^{name} (\d+) ;[ \t]*$", text, re.M)
    end = re.search(rf"^END {name}[ \t]*$", text, re.M)
    if not start or not end:
        raise SystemExit(f"held_wires: no {name} section")
    body = text[start.end():end.start()]
    entries = [entry.strip() + " ;" for entry in re.split(r";\s*\n", body) if entry.strip()]
    return text[:start.start()], entries, text[end.end():]


def entry_name(entry):
    return entry.split()[1]


# Layers of every via: the DEF's own and the technology LEF's
def via_layers(def_text, lef_files):
    layers = {}
    head, vias, tail = section(def_text, "VIAS")
    for via in vias:
        found = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", via)
        names = [found.group(1), found.group(2)] if found else []
        if not found:
            names = sorted({layer for layer in re.findall(r"\+ RECT (\S+)", via) if layer.startswith("M")})
        layers[entry_name(via)] = names
    for path in lef_files:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                name = words[1]
                layers[name] = []
            elif name and len(words) >= 2 and words[0] == "LAYER" and words[1].startswith("M"):
                layers[name].append(words[1])
            elif name and words[:2] == ["END", name]:
                name = None
    return layers


def layer_widths(lef_files):
    widths = {}
    layer = None
    for path in lef_files:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif layer and len(words) >= 2 and words[0] == "WIDTH" and layer not in widths:
                widths[layer] = float(words[1])
            elif layer and words[:2] == ["END", layer]:
                layer = None
    return widths


# Turn one routed net into a special net with the same shapes
# A regular segment ends half its width past its points unless the point
# gives its own extension, while a special one ends at its points, so the
# points move out by the extension. A patch becomes a rectangle of the net.
def special_entry(entry, widths, vias, units, boxes=None):
    head, routing = entry.split("+ ROUTED", 1)
    routing = routing.rstrip(" ;")
    statements = []
    rectangles = []
    for statement in re.split(r"\bNEW\b", routing):
        words = statement.split()
        if not words:
            continue
        layer = words[0]
        rest = statement.split(None, 1)[1] if len(words) > 1 else ""
        rest = re.sub(r"\bTAPER\b", "", rest)
        if re.search(r"\b(TAPERRULE|STYLE|MASK|VIRTUAL)\b", rest):
            raise SystemExit(f"held_wires: unread wiring in {entry_name(entry)}: {statement.strip()}")
        width = round(widths[layer] * units)
        last = None
        last_layer = None
        tokens = re.findall(r"\([^)]*\)|RECT\s*\([^)]*\)|\S+", rest)
        for token in tokens:
            if token.startswith("RECT"):
                dx1, dy1, dx2, dy2 = (int(value) for value in re.findall(r"-?\d+", token))
                x, y = last
                rectangles.append(f"+ RECT {layer} ( {x + dx1} {y + dy1} ) ( {x + dx2} {y + dy2} )")
                if boxes is not None:
                    boxes.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
                continue
            point = POINT.fullmatch(token)
            if point:
                x = last[0] if point.group(1) == "*" else int(point.group(1))
                y = last[1] if point.group(2) == "*" else int(point.group(2))
                extension = int(point.group(3)) if point.group(3) else width // 2
                if last is not None and last_layer == layer:
                    (x0, y0, extension0) = last_full
                    if y0 == y:
                        low, high = sorted([(x0, extension0), (x, extension)])
                        statements.append(f"{layer} {width} ( {low[0] - low[1]} {y} ) ( {high[0] + high[1]} * )")
                        box = (layer, low[0] - low[1], y - width // 2, high[0] + high[1], y + width // 2)
                    elif x0 == x:
                        low, high = sorted([(y0, extension0), (y, extension)])
                        statements.append(f"{layer} {width} ( {x} {low[0] - low[1]} ) ( * {high[0] + high[1]} )")
                        box = (layer, x - width // 2, low[0] - low[1], x + width // 2, high[0] + high[1])
                    else:
                        raise SystemExit(f"held_wires: diagonal wire in {entry_name(entry)}")
                    if boxes is not None:
                        boxes.append(box)
                last = (x, y)
                last_full = (x, y, extension)
                last_layer = layer
                continue
            if token in vias:
                x, y = last
                statements.append(f"{layer} 0 ( {x} {y} ) {token}")
                if boxes is not None:
                    for via_layer in vias[token]:
                        boxes.append((via_layer, x, y, x, y))
                other = [name for name in vias[token] if name != layer]
                if len(other) != 1:
                    raise SystemExit(f"held_wires: via {token} does not leave {layer}")
                layer = other[0]
                width = round(widths[layer] * units)
                last_layer = layer
                last_full = (x, y, width // 2)
                continue
            raise SystemExit(f"held_wires: unread token '{token}' in {entry_name(entry)}")
    if not statements:
        raise SystemExit(f"held_wires: no shapes in {entry_name(entry)}")
    head = re.sub(r"\+ NONDEFAULTRULE \S+", "", head).rstrip()
    return (head + "\n      + ROUTED " + "\n      NEW ".join(statements)
            + "".join(f"\n      {rectangle}" for rectangle in rectangles) + " ;")


# Signal pin shapes of the new cells, widened by a margin
def pin_boxes(text, names, lef_files, units, margin):
    sizes = {}
    pins = {}
    macro = pin = layer = None
    for path in lef_files:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro, pin = words[1], None
                pins[macro] = []
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = None if words[1] in ("VDD", "VSS") else words[1]
            elif macro and pin and len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif macro and pin and len(words) >= 5 and words[0] == "RECT":
                pins[macro].append((layer, *(float(value) for value in words[1:5])))
            elif macro and pin and words[:2] == ["END", pin]:
                pin = None
    boxes = []
    for name in names:
        found = re.search(rf"^\s*- {re.escape(name)} (\S+) .*?PLACED \( (-?\d+) (-?\d+) \) (\S+)", text, re.M)
        if not found:
            raise SystemExit(f"held_wires: new cell {name} is not placed in the DEF")
        master, orient = found.group(1), found.group(4)
        width, height = sizes[master]
        x0, y0 = int(found.group(2)), int(found.group(3))
        if orient not in ("N", "S", "FN", "FS"):
            raise SystemExit(f"held_wires: {name} is turned ({orient})")
        if not pins.get(master):
            raise SystemExit(f"held_wires: no pin shapes of {master} in the LEF files")
        for layer, x1, y1, x2, y2 in pins[master]:
            if orient in ("S", "FN"):
                x1, x2 = width - x2, width - x1
            if orient in ("S", "FS"):
                y1, y2 = height - y2, height - y1
            boxes.append((layer, x0 + round(x1 * units) - margin, y0 + round(y1 * units) - margin,
                          x0 + round(x2 * units) + margin, y0 + round(y2 * units) + margin))
    return boxes


def hold(args):
    text = open(args.def_file).read()
    route = {line.strip() for line in open(args.route_nets) if line.strip()}
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    vias = via_layers(text, args.lef)
    widths = layer_widths(args.lef)
    new_cells = [line.strip() for line in open(args.new_cells) if line.strip()]
    sites = [box[1:] for box in pin_boxes(text, new_cells, args.lef, units, round(args.margin * units))]
    head, nets, tail = section(text, "NETS")
    kept = []
    held = []
    freed = []
    for entry in nets:
        if entry_name(entry) in route or "+ ROUTED" not in entry:
            kept.append(entry)
            continue
        boxes = []
        special = special_entry(entry, widths, vias, units, boxes)
        over = any(layer in args.access_layers and x1 <= sx2 and sx1 <= x2 and y1 <= sy2 and sy1 <= y2
                   for layer, x1, y1, x2, y2 in boxes for sx1, sy1, sx2, sy2 in sites)
        if over:
            freed.append(entry_name(entry))
            kept.append(entry.split("+ ROUTED", 1)[0].rstrip() + " ;")
        else:
            held.append(special)
    route |= set(freed)
    with open(args.route_out, "w") as out:
        out.write("\n".join(sorted(route)) + "\n")
    print(f"held_wires: {len(freed)} start nets have wire on {' '.join(args.access_layers)} over a new cell's pins "
          f"and are routed again: {' '.join(sorted(freed))}")
    missing = route - {entry_name(entry) for entry in nets}
    if missing:
        raise SystemExit(f"held_wires: nets to route that the DEF lacks: {sorted(missing)[:5]}")
    special_head, specials, special_tail = section(head, "SPECIALNETS")
    out = (special_head + f"SPECIALNETS {len(specials) + len(held)} ;\n" + "\n".join(specials + held)
           + "\nEND SPECIALNETS" + special_tail + f"NETS {len(kept)} ;\n" + "\n".join(kept) + "\nEND NETS" + tail)
    open(args.output, "w").write(out)
    print(f"held_wires: {len(held)} nets held as special wires, {len(kept)} left to the router "
          f"({len(route)} of them to route), written to {args.output}")


def splice(args):
    text = open(args.def_file).read()
    route = {line.strip() for line in open(args.route_nets) if line.strip()}
    routed = {entry_name(entry): entry for entry in section(open(args.routed).read(), "NETS")[1]}
    head, nets, tail = section(text, "NETS")
    out = []
    spliced = 0
    for entry in nets:
        name = entry_name(entry)
        if name in route:
            if name not in routed or "+ ROUTED" not in routed[name]:
                raise SystemExit(f"held_wires: {name} has no route in {args.routed}")
            entry = routed[name]
            spliced += 1
        out.append(entry)
    if spliced != len(route):
        raise SystemExit(f"held_wires: spliced {spliced} routes of {len(route)}")
    open(args.output, "w").write(head + f"NETS {len(out)} ;\n" + "\n".join(out) + "\nEND NETS" + tail)
    print(f"held_wires: {spliced} routed nets spliced into {args.output}, every other wire as it was")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    hold_parser = commands.add_parser("hold", help="write a DEF whose other routed nets are special")
    hold_parser.add_argument("--def", dest="def_file", required=True)
    hold_parser.add_argument("--route-nets", required=True)
    hold_parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    hold_parser.add_argument("--new-cells", required=True, help="names of the new cells, one a line")
    hold_parser.add_argument("--access-layers", nargs="+", default=["M1", "M2"])
    hold_parser.add_argument("--margin", type=float, default=0.05, help="um around each pin of a new cell")
    hold_parser.add_argument("--route-out", required=True, help="nets to route, the freed ones added")
    hold_parser.add_argument("--output", required=True)
    splice_parser = commands.add_parser("splice", help="put the routed nets back into the edited DEF")
    splice_parser.add_argument("--def", dest="def_file", required=True)
    splice_parser.add_argument("--route-nets", required=True)
    splice_parser.add_argument("--routed", required=True)
    splice_parser.add_argument("--output", required=True)
    args = parser.parse_args()
    hold(args) if args.command == "hold" else splice(args)


if __name__ == "__main__":
    sys.exit(main())
