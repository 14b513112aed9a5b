#!/usr/bin/env python3
# Scan chain lengths of the top

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from netlist import Netlist
from scan_shift import trace


def fail(text):
    print(f"chain_lengths: FAIL, {text}")
    sys.exit(2)


parser = argparse.ArgumentParser()
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--lane-netlist", required=True)
arguments = parser.parse_args()

# Trace the lane's chains first, since the top counts through them
try:
    lane = Netlist(arguments.lane_netlist, "rxfe_lane")
    top = Netlist(arguments.top_netlist, "rxfe_top")
except (OSError, ValueError) as error:
    fail(f"netlist unreadable: {error}")
print(f"chain_lengths: read {arguments.lane_netlist} and {arguments.top_netlist}")
lane_chains = {}
for index in range(8):
    length, parity, error = trace(lane, index, {})
    if error:
        fail(f"lane chain {index} {error}")
    lane_chains[index] = (length, parity)

# Trace the top's 40 chains
for index in range(40):
    length, parity, error = trace(top, index, {"rxfe_lane": lane_chains})
    if error:
        fail(f"chain {index} {error}")
    owner = "top" if index < 8 else f"u_lane{(index - 8) // 8} chain {(index - 8) % 8}"
    state = "inverting" if parity else "not inverting"
    print(f"FIGURE chain {index:2d} {owner:18s} {length:5d} flops, {state}")
print("chain_lengths: done")
