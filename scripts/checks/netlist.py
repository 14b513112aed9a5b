# Flat netlist reader

import re

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.\s*([A-Za-z_][\w$]*)\s*\(\s*((?:\\\S+\s*)|\{[^}]*\}|[^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(.+?);", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


class Netlist:
    """One flat module: its ports, instances and the loads of every net."""

    def __init__(self, path, top=None):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        modules = re.findall(r"\bmodule\s+(\S+?)\s*\((.*?)\bendmodule", text, re.S)
        if not modules:
            raise ValueError(f"{path}: no module")
        chosen = None
        for name, body in modules:
            if top is None or clean(name) == top:
                chosen = (clean(name), body)
        if chosen is None:
            raise ValueError(f"{path}: no module {top}")
        self.name, body = chosen
        self.ports = {}
        for direction, msb, lsb, names in PORT.findall(body):
            for port in names.split(","):
                port = clean(port)
                width = abs(int(msb) - int(lsb)) + 1 if msb else 1
                self.ports[port] = (direction, width)
        self.instances = {}
        for master, name, connections in INSTANCE.findall(body):
            if master in KEYWORDS:
                continue
            pins = {}
            for pin, net in CONNECTION.findall(connections):
                net = net.strip()
                if net.startswith("{"):
                    # Split a bus, whose first element is its top bit
                    parts = [clean(part) for part in net.strip("{}").split(",")]
                    for position, part in enumerate(parts):
                        pins[f"{pin}[{len(parts) - 1 - position}]"] = part
                else:
                    pins[pin] = clean(net)
            self.instances[clean(name)] = (master, pins)
        if not self.instances:
            raise ValueError(f"{path}: no instance in {self.name}")

        # Join nets that an assign makes equal
        self.alias = {}
        for left, right in ASSIGN.findall(body):
            self.alias[clean(left)] = clean(right)
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                self.loads.setdefault(self.root(net), []).append((name, pin))

    def root(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def masters(self):
        return {master for master, pins in self.instances.values()}
