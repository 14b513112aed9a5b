#!/usr/bin/env python3
# Top clock tree with one long branch among its own registers
#
# Writes a top-like layout into the folder given: a stand-in lane (LEF and
# Liberty of a block named rxfe_lane with the three clock pins), a DEF that
# holds one such lane and four of the top's own registers, and the lane's
# arrivals as the lane check writes them. core_clk reaches one top register
# straight and another through twelve buffers, which puts well over 60 ps
# of skew among the top's own registers while the lane and the block stay
# within their limits.

import os
import sys

folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
lane_pins = ("core_clk", "cfg_clk", "adc_clk")

# Stand-in lane: a 10 x 10 um block with its clock pins on M4
lef = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;',
       "MACRO rxfe_lane", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", "  SIZE 10 BY 10 ;"]
for index, pin in enumerate(lane_pins):
    y = 2 + 2 * index
    lef += [f"  PIN {pin}", "    DIRECTION INPUT ;", "    USE CLOCK ;", "    PORT",
            "      LAYER M4 ;", f"        RECT 0 {y} 0.1 {y + 0.024} ;", "    END", f"  END {pin}"]
lef += ["END rxfe_lane", "END LIBRARY"]
with open(os.path.join(folder, "lane_case.lef"), "w") as handle:
    handle.write("\n".join(lef) + "\n")

lib = ["library (lane_case) {", '  time_unit : "1ps" ;', "  capacitive_load_unit (1, ff) ;",
       '  voltage_unit : "1V" ;', '  current_unit : "1mA" ;', '  pulling_resistance_unit : "1kohm" ;',
       '  leakage_power_unit : "1nW" ;', "  nom_voltage : 0.63 ;", "  nom_temperature : 100 ;",
       "  nom_process : 1 ;", "  delay_model : table_lookup ;", "  cell (rxfe_lane) {", "    area : 100 ;"]
for pin in lane_pins:
    lib += [f"    pin ({pin}) {{", "      direction : input ;", "      clock : true ;",
            "      capacitance : 1 ;", "    }"]
lib += ["  }", "}"]
with open(os.path.join(folder, "lane_case.lib"), "w") as handle:
    handle.write("\n".join(lib) + "\n")

# The lane's own arrivals, 10 ps apart, as the lane check writes them
with open(os.path.join(folder, "lane_arrivals.txt"), "w") as handle:
    handle.write("core_clk {100.0 110.0} cfg_clk {90.0 100.0} adc_clk {80.0 90.0}\n")

# Top: the lane, a twelve-buffer branch and four registers
components = ["    - u_lane0 rxfe_lane + PLACED ( 40000 20000 ) N ;"]
nets = {}


def connect(net, instance, pin):
    nets.setdefault(net, []).append(f"( {instance} {pin} )")


for clock in ("core_clk", "cfg_clk", "adc_clk0"):
    nets.setdefault(clock, []).append(f"( PIN {clock} )")
connect("core_clk", "u_lane0", "core_clk")
connect("cfg_clk", "u_lane0", "cfg_clk")
connect("adc_clk0", "u_lane0", "adc_clk")
previous = "core_clk"
for index in range(12):
    name = f"u_branch{index}"
    components.append(f"    - {name} BUFx2_ASAP7_75t_R + PLACED ( {2160 * index} 10800 ) N ;")
    connect(previous, name, "A")
    previous = f"branch{index}"
    connect(previous, name, "Y")
flops = [("u_near", "core_clk"), ("u_far", previous), ("u_config0", "cfg_clk"), ("u_config1", "cfg_clk")]
for index, (name, clock) in enumerate(flops):
    components.append(f"    - {name} DFFHQNx1_ASAP7_75t_R + PLACED ( {4320 * index} 2160 ) N ;")
    connect(clock, name, "CLK")
    connect("data", name, "D")
nets.setdefault("data", []).append("( PIN data )")

ports = ("core_clk", "cfg_clk", "adc_clk0", "data")
lines = [
    "VERSION 5.8 ;",
    'DIVIDERCHAR "/" ;',
    'BUSBITCHARS "[]" ;',
    "DESIGN clock_top_case ;",
    "UNITS DISTANCE MICRONS 1000 ;",
    "DIEAREA ( 0 0 ) ( 60000 40000 ) ;",
    f"COMPONENTS {len(components)} ;",
    *components,
    "END COMPONENTS",
    f"PINS {len(ports)} ;",
]
for index, pin in enumerate(ports):
    lines.append(f"    - {pin} + NET {pin} + DIRECTION INPUT + USE SIGNAL "
                 f"+ LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 {2160 * (index + 1)} ) N ;")
lines += ["END PINS", f"NETS {len(nets)} ;"]
for net, pins in nets.items():
    lines.append(f"    - {net} {' '.join(pins)} ;")
lines += ["END NETS", "END DESIGN"]
with open(os.path.join(folder, "top_case.def"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"make_top_case: wrote the top case into {folder}, core_clk with a twelve-buffer branch among the top's registers")
