# Clock tree case layouts


class CaseLayout:
    def __init__(self):
        self.components = []
        self.nets = {}
        self.ports = []

    def connect(self, net, instance, pin):
        self.nets.setdefault(net, []).append(f"( {instance} {pin} )")

    def port(self, name):
        self.ports.append(name)
        self.nets.setdefault(name, []).append(f"( PIN {name} )")

    def branch(self, start, length):
        """A chain of BUFx2 cells from the net start; returns the last net."""
        previous = start
        for index in range(length):
            name = f"u_branch{index}"
            self.components.append(f"    - {name} BUFx2_ASAP7_75t_R + PLACED ( {2160 * index} 10800 ) N ;")
            self.connect(previous, name, "A")
            previous = f"branch{index}"
            self.connect(previous, name, "Y")
        return previous

    def registers(self, flops):
        """One DFFHQNx1 for each (name, clock net), all on the net data."""
        for index, (name, clock) in enumerate(flops):
            self.components.append(f"    - {name} DFFHQNx1_ASAP7_75t_R + PLACED ( {4320 * index} 2160 ) N ;")
            self.connect(clock, name, "CLK")
            self.connect("data", name, "D")

    def write(self, path, design, die):
        lines = [
            "VERSION 5.8 ;",
            'DIVIDERCHAR "/" ;',
            'BUSBITCHARS "[]" ;',
            f"DESIGN {design} ;",
            "UNITS DISTANCE MICRONS 1000 ;",
            f"DIEAREA ( 0 0 ) ( {die[0]} {die[1]} ) ;",
            f"COMPONENTS {len(self.components)} ;",
            *self.components,
            "END COMPONENTS",
            f"PINS {len(self.ports)} ;",
        ]
        for index, pin in enumerate(self.ports):
            lines.append(f"    - {pin} + NET {pin} + DIRECTION INPUT + USE SIGNAL "
                         f"+ LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 {2160 * (index + 1)} ) N ;")
        lines += ["END PINS", f"NETS {len(self.nets)} ;"]
        for net, pins in self.nets.items():
            lines.append(f"    - {net} {' '.join(pins)} ;")
        lines += ["END NETS", "END DESIGN"]
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
