#!/usr/bin/env python3
# Clock gate views for the open timer

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--output", required=True, type=pathlib.Path)
parser.add_argument("libraries", nargs="+", type=pathlib.Path)
args = parser.parse_args()

# Drop the condition on each clock gate's clock arc
# The kit conditions the gate's CLK to GCLK arc on "ENA + !ENA * SE". With
# scan_en held at 1 in shift, the open timer then passes no clock through
# the gate, and every register behind it goes untimed. The gate is
# transparent to the clock whenever either input is 1, so the arc holds
# without its condition.
condition = re.compile(r'^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n', re.MULTILINE)
args.output.mkdir(parents=True, exist_ok=True)
for library in args.libraries:
    text = library.read_text()
    text, count = condition.subn("", text)
    if count == 0:
        sys.exit(f"FAIL gate_libs: no clock gate condition found in {library}")
    (args.output / library.name).write_text(text)
    print(f"gate_libs: {library.name}: {count} clock gate arcs made unconditional")
