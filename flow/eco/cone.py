#!/usr/bin/env python3
# Changed cones of a functional ECO

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "checks"))
from netlist import Netlist  # noqa: E402

REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)")
TIE = re.compile(r"^TIE(HI|LO)")
CONSTANT = {"1'b0": "TIELOx1_ASAP7_75t_R", "1'h0": "TIELOx1_ASAP7_75t_R",
            "1'b1": "TIEHIx1_ASAP7_75t_R", "1'h1": "TIEHIx1_ASAP7_75t_R"}


# Read every pin's direction from the LEF files
def pin_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def is_output(directions, master, pin):
    base = re.sub(r"\[\d+\]$", "", pin)
    direction = directions.get((master, pin), directions.get((master, base)))
    if direction is None:
        raise SystemExit(f"cone: no direction for {master}/{pin} in the LEF files")
    return direction == "OUTPUT"


# Register names of a netlist
def registers(netlist):
    return {name for name, (master, pins) in netlist.instances.items() if REGISTER.match(master)}


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--start", required=True, help="netlist of the start layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True, help="patterns of the new registers")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    new = Netlist(args.netlist, args.top)
    start = Netlist(args.start, args.top)
    directions = pin_directions(args.lef)
    print(f"cone: {len(new.instances)} cells in {args.netlist}, {len(start.instances)} in {args.start}")

    # Check that only the named registers are new
    new_registers = registers(new)
    start_registers = registers(start)
    added = sorted(new_registers - start_registers)
    named = sorted(name for name in added if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.registers))
    if added != named or not named:
        raise SystemExit(f"cone: new registers {added}, expected those matching {args.registers}")
    gone = sorted(start_registers - new_registers)
    if gone:
        raise SystemExit(f"cone: registers of the start layout missing from the new netlist: {gone[:10]}")
    print(f"cone: new registers {named}")

    # Find each net's driver
    drivers = {}
    for name, (master, pins) in new.instances.items():
        for pin, net in pins.items():
            if is_output(directions, master, pin):
                drivers[new.root(net)] = (name, pin)
    known = {master for master, pin in directions}
    inputs = {port for port, (direction, width) in new.ports.items() if direction == "input"}

    def input_port(net):
        bit = re.match(r"^(.*)\[(\d+)\]$", net)
        return net in inputs or (bit is not None and bit.group(1) in inputs)

    # Walk back from the new registers' inputs
    # The walk stops at registers, macros and input ports, whose nets the start
    # layout already has. Clock pins of new registers are joined by the stage.
    cells = {}
    boundary = {}
    work = []
    for name in named:
        master, pins = new.instances[name]
        cells[name] = master
        for pin, net in pins.items():
            if not is_output(directions, master, pin) and pin != "CLK":
                work.append(new.root(net))
    seen = set()
    while work:
        net = work.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in CONSTANT:
            continue
        if net not in drivers:
            if not input_port(net):
                raise SystemExit(f"cone: net {net} has no driver")
            boundary[net] = ("port", net)
            continue
        name, pin = drivers[net]
        master = new.instances[name][0]
        if REGISTER.match(master) and name not in named:
            boundary[net] = ("pin", f"{name}/{pin}")
            continue
        if name in named:
            continue
        if master not in known:
            raise SystemExit(f"cone: {master} is in no LEF file")
        cells[name] = master
        for input_pin, input_net in new.instances[name][1].items():
            if not is_output(directions, master, input_pin):
                work.append(new.root(input_net))

    # Write the cells, their connections and the boundary nets
    ties = 0
    with open(args.output, "w") as out:
        out.write(f"# Generated by flow/eco/cone.py from {args.netlist}; do not edit\n")
        out.write(f"set eco_registers {tcl_word(' '.join(tcl_word(name) for name in named))}\n")
        out.write("set eco_cells {\n")
        for name in sorted(cells):
            master, pins = new.instances[name]
            connections = []
            for pin, net in sorted(pins.items()):
                net = new.root(net)
                if pin == "CLK" and name in named:
                    connections.append(f"{pin} clock:{new.root(net)}")
                elif net in CONSTANT:
                    connections.append(f"{pin} constant:{CONSTANT[net]}")
                    ties += 1
                elif net in boundary:
                    kind, reference = boundary[net]
                    connections.append(f"{pin} {kind}:{reference}")
                else:
                    connections.append(f"{pin} net:{net}")
            out.write(f"    {{{tcl_word(name)} {master} {{{' '.join(tcl_word(item) for item in connections)}}}}}\n")
        out.write("}\n")

        # Name the registers that share each new register's clock net
        out.write("set eco_clock_peers {\n")
        for name in named:
            clock = new.root(new.instances[name][1]["CLK"])
            peers = sorted(other for other, pin in new.loads.get(clock, [])
                           if pin == "CLK" and other not in named and REGISTER.match(new.instances[other][0]))
            if not peers:
                raise SystemExit(f"cone: {name} shares its clock net {clock} with no register")
            out.write(f"    {tcl_word(clock)} {{{' '.join(tcl_word(peer) for peer in peers)}}}\n")
        out.write("}\n")
    print(f"cone: {len(cells)} cells ({len(named)} registers), {len(boundary)} nets taken from the start layout, "
          f"{ties} constant pins, written to {args.output}")
    for net, (kind, reference) in sorted(boundary.items()):
        print(f"cone: input {net} from {kind} {reference}")


if __name__ == "__main__":
    main()
