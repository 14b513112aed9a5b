#!/usr/bin/env python3
# Hand-off folders with one bad view each

import argparse
import os
import re
import shutil

parser = argparse.ArgumentParser(description="Hand-off folders with one bad view each")
parser.add_argument("--folder", required=True)
parser.add_argument("--design", required=True)
parser.add_argument("--cases", required=True)
args = parser.parse_args()


# Link every file of the good folder but one, which is written changed
def make_case(name, changed_file, change):
    case = os.path.join(args.cases, name)
    shutil.rmtree(case, ignore_errors=True)
    os.makedirs(case)
    for file in os.listdir(args.folder):
        source = os.path.abspath(os.path.join(args.folder, file))
        if file != changed_file:
            os.symlink(source, os.path.join(case, file))
    with open(os.path.join(args.folder, changed_file)) as handle:
        text = handle.read()
    changed = change(text)
    if changed == text:
        raise SystemExit(f"make_case: {name} left {changed_file} as it was")
    with open(os.path.join(case, changed_file), "w") as handle:
        handle.write(changed)
    print(f"make_case: wrote {case}")


# Raise core_clk's minimum pulse width in the slow view to 500 ps, over half
# of its 740.7 ps period
def widen_pulse(text):
    pattern = re.compile(r'(related_pin : "core_clk";\s*timing_type : min_pulse_width;\s*'
                         r'rise_constraint\([^)]*\) \{\s*values\(")([^"]*)(")')
    return pattern.sub(lambda match: match.group(1) + ",".join("500" for _ in match.group(2).split(",")) + match.group(3),
                       text, count=1)


# Drop the VSS pin from the abstract
def drop_ground(text):
    return re.sub(r"^  PIN VSS\s*$.*?^  END VSS\s*$\n", "", text, count=1, flags=re.S | re.M)


make_case("pulse_width", f"{args.design}_slow.lib", widen_pulse)
make_case("lef_supply", f"{args.design}.lef", drop_ground)
