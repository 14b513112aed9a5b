#!/usr/bin/env python3
# Top clock tree with one long branch among its own registers

import os
import sys

from case_layout import CaseLayout

# Write a stand-in lane and a top with one long branch
# core_clk reaches one top register straight and another through twelve
# buffers, which puts well over 60 ps of skew among the top's own registers.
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
    handle.write("core_clk {100.0 110.0 2} cfg_clk {90.0 100.0 2} adc_clk {80.0 90.0 2}\n")

# Top: the lane, a twelve-buffer branch and four registers
layout = CaseLayout()
layout.components.append("    - u_lane0 rxfe_lane + PLACED ( 40000 20000 ) N ;")
for clock in ("core_clk", "cfg_clk", "adc_clk0"):
    layout.port(clock)
layout.connect("core_clk", "u_lane0", "core_clk")
layout.connect("cfg_clk", "u_lane0", "cfg_clk")
layout.connect("adc_clk0", "u_lane0", "adc_clk")
far = layout.branch("core_clk", 12)
layout.registers([("u_near", "core_clk"), ("u_far", far), ("u_config0", "cfg_clk"), ("u_config1", "cfg_clk")])
layout.port("data")
layout.write(os.path.join(folder, "top_case.def"), "clock_top_case", (60000, 40000))
print(f"make_top_case: wrote the top case into {folder}, core_clk with a twelve-buffer branch among the top's registers")
