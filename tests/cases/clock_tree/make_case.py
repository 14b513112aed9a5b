#!/usr/bin/env python3
# Clock tree with one long branch

import sys

from case_layout import CaseLayout

# Write a lane-like DEF with three clocks
# core_clk reaches one flop straight and another through twelve buffers,
# which puts well over 60 ps of skew between them.
layout = CaseLayout()
for clock in ("core_clk", "cfg_clk", "adc_clk"):
    layout.port(clock)
far = layout.branch("core_clk", 12)
layout.registers([("u_near", "core_clk"), ("u_far", far), ("u_config", "cfg_clk"), ("u_converter", "adc_clk")])
layout.port("data")
layout.write(sys.argv[1], "clock_case", (30000, 20000))
print(f"make_case: wrote {sys.argv[1]}, core_clk with a twelve-buffer branch")
