#!/usr/bin/env python3
# Hand-off view checks and manifest

import argparse
import csv
import gzip
import hashlib
import os
import re
import sys

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}


class ViewError(Exception):
    pass


def fail(message):
    raise ViewError(message)


# Liberty reader

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    pattern = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))')
    position = 0
    while position < len(text):
        match = pattern.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                return
            fail(f"unparsed Liberty text near: {text[position:position + 40]!r}")
        position = match.end()
        if match.group(1) is not None:
            yield match.group(1)[1:-1]
        elif match.group(2) is not None:
            yield match.group(2)
        elif match.group(3) is not None:
            yield match.group(3)


def liberty_parse(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        tokens = list(liberty_tokens(handle.read()))
    position = 0

    def group():
        nonlocal position
        name = tokens[position]
        if tokens[position + 1] != "(":
            fail(f"{path}: group {name} has no arguments")
        position += 2
        arguments = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(tokens[position])
            position += 1
        position += 1
        node = {"type": name, "args": arguments, "attrs": {}, "groups": []}
        if tokens[position] == ";":
            position += 1
            return node
        if tokens[position] != "{":
            fail(f"{path}: group {name} has no body")
        position += 1
        while tokens[position] != "}":
            if tokens[position + 1] == ":":
                key = tokens[position]
                value = []
                position += 2
                while tokens[position] not in (";", "}"):
                    value.append(tokens[position])
                    position += 1
                if tokens[position] == ";":
                    position += 1
                node["attrs"][key] = " ".join(value)
            elif tokens[position + 1] == "(":
                node["groups"].append(group())
            else:
                fail(f"{path}: unparsed statement at {tokens[position]}")
        position += 1
        return node

    try:
        library = group()
    except IndexError:
        fail(f"{path}: the file ends inside a group")
    if library["type"] != "library":
        fail(f"{path}: no library group")
    return library


def liberty_cell(path, design):
    library = liberty_parse(path)
    cells = [node for node in library["groups"] if node["type"] == "cell"]
    if [cell["args"] for cell in cells] != [[design]]:
        fail(f"{path}: holds cells {[cell['args'] for cell in cells]}, not {design} alone")
    if library["attrs"].get("time_unit") != "1ps":
        fail(f"{path}: time unit {library['attrs'].get('time_unit')}, 1ps expected")
    cell = cells[0]
    pins = {}
    for node in cell["groups"]:
        members = [node] if node["type"] == "pin" else [g for g in node["groups"] if g["type"] == "pin"]
        if node["type"] == "bus" and not members:
            fail(f"{path}: bus {node['args']} has no bit pins")
        for pin in members:
            pins[pin["args"][0]] = pin
    supplies = {node["args"][0]: node["attrs"].get("pg_type") for node in cell["groups"] if node["type"] == "pg_pin"}
    return pins, supplies


# Verilog, LEF and SDC readers

def verilog_ports(path, design):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^module\s+\\?" + re.escape(design) + r"\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"{path}: no module {design}")
    body = match.group(1)
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        fail(f"{path}: module {design} has no ports")
    return ports


def verilog_tied(path):
    with open(path) as handle:
        text = handle.read()
    nets = set(re.findall(r"^\s*TIE(?:HI|LO)\w*\s+\S+\s*\(\s*\.[HL]\(\s*\\?([^\s()]+)\s*\)\s*\)\s*;", text, re.M))
    nets |= set(re.findall(r"^\s*assign\s+\\?(\S+)\s*=\s*1'b[01]\s*;", text, re.M))
    return nets


def lef_pins(path, design):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^MACRO\s+" + re.escape(design) + r"\s*$(.*?)^END\s+" + re.escape(design) + r"\s*$", text, re.S | re.M)
    if not match:
        fail(f"{path}: no macro {design}")
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", match.group(1), re.S | re.M):
        use = re.search(r"USE\s+(\w+)\s*;", body)
        layers = set(re.findall(r"LAYER\s+(\S+)\s*;", body))
        if not layers:
            fail(f"{path}: pin {name} has no shape")
        pins[name] = (use.group(1) if use else "SIGNAL", layers)
    obstructions = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", match.group(1), re.S | re.M)
    blocked = set(re.findall(r"LAYER\s+(\S+)\s*;", obstructions.group(1))) if obstructions else set()
    return pins, blocked


def sdc_clocks(path):
    with open(path) as handle:
        text = handle.read()
    periods = {}
    for name, period, port in re.findall(
            r"^create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)(?:\s+-waveform\s+\{[^}]*\})?\s+\[get_ports\s+\{?([^}\]]+)\}?\]",
            text, re.M):
        periods[port.strip()] = (name, float(period))
    if not periods:
        fail(f"{path}: no clock on a port")
    return periods


# Checks

def check_level(args, files):
    design = args.design
    ports = verilog_ports(files["netlist"], design)
    print(f"handoff: {design} netlist has {len(ports)} port bits")

    supply_ports = verilog_ports(files["supply_netlist"], design)
    extra = set(supply_ports) - set(ports)
    if set(ports) - set(supply_ports) or extra != {"VDD", "VSS"}:
        fail(f"the supply netlist's ports differ from the netlist's by more than VDD and VSS "
             f"({sorted(set(ports) ^ set(supply_ports))[:6]})")
    print(f"handoff: {design} supply netlist adds VDD and VSS")

    lef, blocked = lef_pins(files["lef"], design)
    signals = {name for name, (use, _) in lef.items() if use == "SIGNAL"}
    if signals != set(ports):
        fail(f"LEF pins and netlist ports differ: {sorted(signals ^ set(ports))[:6]}")
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if supply not in lef or lef[supply][0] != use:
            fail(f"the LEF has no {supply} pin of use {use}")
    layers = sorted(set().union(*(lef[name][1] for name in signals)))
    supply_layers = sorted(lef["VDD"][1] | lef["VSS"][1])
    if args.pin_layers and set(layers) - set(args.pin_layers):
        fail(f"signal pins on {layers}, only {args.pin_layers} expected")
    if args.supply_layers and set(supply_layers) != set(args.supply_layers):
        fail(f"supply pins on {supply_layers}, {args.supply_layers} expected")
    print(f"handoff: {design} LEF has {len(signals)} signal pins on {' '.join(layers)}, "
          f"VDD and VSS on {' '.join(supply_layers)}, blockages on {len(blocked)} layers")

    tied = verilog_tied(files["netlist"]) & set(ports)
    if tied:
        print(f"handoff: {design} outputs tied off in the netlist, so without arcs: {' '.join(sorted(tied))}")
    if args.constant_outputs is not None:
        constant = set(args.constant_outputs)
        if tied - constant:
            fail(f"outputs {' '.join(sorted(tied - constant))} are tied off in the netlist, "
                 f"only {' '.join(sorted(constant)) or 'none'} may be")
        if constant - tied:
            fail(f"outputs {' '.join(sorted(constant - tied))} are not tied off in the netlist, but listed as constant")
        print(f"handoff: {design} ties off exactly the outputs listed as constant: {' '.join(sorted(constant)) or 'none'}")
    clocks = {mode: sdc_clocks(files[f"sdc_{mode}"]) for mode in ("func", "shift")}
    for path, mode, corner in files["liberty"]:
        pins, supplies = liberty_cell(path, design)
        name = os.path.basename(path)
        if set(pins) != set(ports):
            fail(f"{name}: pins and netlist ports differ: {sorted(set(pins) ^ set(ports))[:6]}")
        if supplies.get("VDD") != "primary_power" or supplies.get("VSS") != "primary_ground":
            fail(f"{name}: supply pins {supplies}, VDD and VSS expected")
        arcs = {}
        for pin_name, pin in pins.items():
            for timing in (g for g in pin["groups"] if g["type"] == "timing"):
                related = timing["attrs"].get("related_pin")
                if timing["attrs"].get("timing_type") in ("min_clock_tree_path", "max_clock_tree_path"):
                    related = pin_name
                if not related:
                    fail(f"{name}: a timing arc of {pin_name} has no related pin")
                arcs.setdefault(pin_name, []).append((related, timing))
        total = sum(len(found) for found in arcs.values())
        for pin_name, direction in ports.items():
            if direction == "output" and pin_name not in arcs and pin_name not in tied:
                fail(f"{name}: output {pin_name} has no arc")
        checked = 0
        for port, (clock, period) in sorted(clocks[mode].items()):
            pin = pins.get(port)
            if pin is None or pin["attrs"].get("clock") != "true":
                fail(f"{name}: {port} carries {clock} in {mode} but is no clock pin")
            if not any(related == port for found in arcs.values() for related, _ in found):
                if f"{mode}:{port}" in args.idle_clocks:
                    print(f"handoff: {name} {port} carries {clock} but no arc, listed as idle in {mode}")
                    continue
                fail(f"{name}: no arc refers to the clock pin {port}")
            for related, timing in arcs.get(port, []):
                if timing["attrs"].get("timing_type") != "min_pulse_width":
                    continue
                values = [float(value) for group in timing["groups"] if group["type"] in ("rise_constraint", "fall_constraint")
                          for text in group_values(group) for value in text.replace(" ", "").split(",") if value]
                if not values:
                    fail(f"{name}: the pulse width of {port} has no values")
                widest = max(values)
                print(f"handoff: {name} {port} needs a pulse of {widest:.1f} ps, half its period is {period / 2:.1f} ps")
                if widest > period / 2:
                    fail(f"{name}: the minimum pulse width of {port} is over half the period of {clock}")
                checked += 1
        if checked == 0:
            fail(f"{name}: no pulse width of a clock pin found")
        print(f"handoff: {name} has {len(pins)} pins, {total} arcs, clock pins "
              f"{' '.join(sorted(clocks[mode]))}")


def group_values(group):
    for child in group["groups"]:
        if child["type"] == "values":
            yield from child["args"]


# Manifest

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def describe(name, args):
    design = args.design
    stage = args.stage
    rules = [
        (rf"{design}\.gds$", "layout", "final_gds", "all", "all", f"copy of the merged GDS of {stage}"),
        (rf"{design}\.lef$", "abstract", stage, "all", "all", args.lef_note),
        (rf"{design}\.v$", "netlist", stage, "all", "all", f"routed netlist written with {stage}"),
        (rf"{design}\.pg\.v$", "supply netlist", stage, "all", "all",
         "write_verilog -include_pwr_gnd from the routed database, for LVS"),
        (rf"{design}\.(func|shift)\.sdc$", "constraints", stage, None, "SS",
         "write_sdc after reading the mode's constraints on the routed database at the slow corner, "
         "with propagated clocks and extracted wires, so port budgets name their reference pin"),
        (rf"{design}\.(slow|typical|fast)\.spef$", "parasitics", stage, "all", None,
         "extraction of the routed database, one rule set for every corner"),
        (rf"{design}_(?:(shift)_)?(slow|typical|fast)\.lib$", "timing", stage, None, None,
         "write_timing_model in a session of this corner alone, from the mode's constraints without set_driving_cell"),
    ]
    for pattern, view, view_stage, mode, corner, note in rules:
        match = re.match(pattern, name)
        if not match:
            continue
        groups = match.groups()
        if view == "constraints":
            mode = groups[0]
        if view == "parasitics":
            corner = CORNERS[groups[0]]
        if view == "timing":
            mode = groups[0] or "func"
            corner = CORNERS[groups[1]]
        estimate = "yes" if args.estimate and view == "timing" else "no"
        if view == "timing" and args.timing_note:
            note = f"{note}. {args.timing_note}"
        if view in ("timing", "constraints") and mode == "func" and args.func_note:
            note = f"{note}. {args.func_note}"
        return view, view_stage, mode, corner, estimate, note
    fail(f"{name}: no view of the hand-off has this name")


def write_manifest(args):
    names = sorted(name for name in os.listdir(args.folder) if name != "manifest.csv")
    rows = []
    for name in names:
        path = os.path.join(args.folder, name)
        if os.path.getsize(path) == 0:
            fail(f"{name}: empty file")
        view, stage, mode, corner, estimate, note = describe(name, args)
        rows.append([name, view, stage, mode, corner, estimate, os.path.getsize(path), sha256(path), note])
        print(f"handoff: {name} {view} {mode} {corner}")
    # Name the release and its commit on the first line
    release = ["release", args.release, "commit", args.commit]
    if args.commit.endswith("-dirty"):
        release.append("the tree held changes that were not committed")
    with open(os.path.join(args.folder, "manifest.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(release)
        writer.writerow(["file", "view", "stage", "mode", "corner", "estimate", "bytes", "sha256", "made by"])
        writer.writerows(rows)
    print(f"handoff: wrote {args.folder}/manifest.csv, {len(rows)} files, release {args.release} at {args.commit}")


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views of one level and write its manifest")
    parser.add_argument("--design", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--pin-layers", nargs="*", default=[])
    parser.add_argument("--supply-layers", nargs="*", default=[])
    parser.add_argument("--release", help="release name, such as 1.3, for the manifest")
    parser.add_argument("--commit", help="short commit of the tree, with -dirty if it has changes")
    parser.add_argument("--lef-note", default="")
    parser.add_argument("--timing-note", default="")
    parser.add_argument("--func-note", default="", help="added to the notes of the functional constraints and timing")
    parser.add_argument("--constant-outputs", nargs="*",
                        help="the outputs that the netlist ties off, exactly; none when given without names")
    parser.add_argument("--estimate", action="store_true",
                        help="mark the timing views as estimates on the SRAMs' typical-only models")
    parser.add_argument("--liberty-views", nargs="+", required=True,
                        help="names of the Liberty views, such as slow or shift_fast")
    parser.add_argument("--idle-clocks", nargs="*", default=[],
                        help="MODE:PORT of clock ports that reach no register of the views in that mode")
    parser.add_argument("--check-only", action="store_true")
    args = parser.parse_args()

    folder, design = args.folder, args.design
    files = {
        "netlist": f"{folder}/{design}.v",
        "supply_netlist": f"{folder}/{design}.pg.v",
        "lef": f"{folder}/{design}.lef",
        "sdc_func": f"{folder}/{design}.func.sdc",
        "sdc_shift": f"{folder}/{design}.shift.sdc",
        "liberty": [],
    }
    try:
        if not args.check_only:
            if not re.fullmatch(r"\d+\.\d+(?:\.\d+)?", args.release or ""):
                fail(f"release {args.release!r} is no release number such as 1.3")
            if not re.fullmatch(r"[0-9a-f]{7,40}(?:-dirty)?", args.commit or ""):
                fail(f"commit {args.commit!r} is no short commit hash, with or without -dirty")
        for key in ("netlist", "supply_netlist", "lef", "sdc_func", "sdc_shift"):
            if not os.path.isfile(files[key]):
                fail(f"{files[key]} is missing")
        for name in sorted(os.listdir(folder)):
            match = re.match(rf"{re.escape(design)}_(?:(shift)_)?(slow|typical|fast)\.lib$", name)
            if match:
                files["liberty"].append((os.path.join(folder, name), match.group(1) or "func", match.group(2)))
        found = sorted(name for name in os.listdir(folder) if name != "manifest.csv")
        expected = sorted([f"{design}.gds", f"{design}.lef", f"{design}.v", f"{design}.pg.v",
                           f"{design}.func.sdc", f"{design}.shift.sdc"]
                          + [f"{design}.{corner}.spef" for corner in CORNERS]
                          + [f"{design}_{view}.lib" for view in args.liberty_views])
        if found != expected:
            fail(f"{folder} lacks {sorted(set(expected) - set(found))} and has {sorted(set(found) - set(expected))} over")
        check_level(args, files)
        if not args.check_only:
            write_manifest(args)
    except ViewError as error:
        print(f"FAIL {design}: {error}")
        return 1
    print(f"PASS {design}: {len(files['liberty'])} Liberty views, LEF, netlists and constraints agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
