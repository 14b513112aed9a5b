#!/usr/bin/env python3
# Scan shift through every chain

import argparse
import fnmatch
import os
import random
import re
import shlex
import subprocess
import sys

from netlist import Netlist
from report import Check

PASS_THROUGH = re.compile(r"^(BUF|HB\d|INV|CKINV)")
EXTRA_CYCLES = 96


# Collect the nets behind buffers and inverters, with their inversion
def spread(netlist, net):
    reached = {net: 0}
    queue = [net]
    while queue:
        current = queue.pop()
        for name, pin in netlist.loads.get(current, []):
            master, pins = netlist.instances[name]
            if pin != "A" or not PASS_THROUGH.match(master) or "Y" not in pins:
                continue
            output = netlist.root(pins["Y"])
            if output not in reached:
                reached[output] = reached[current] ^ (1 if master.startswith(("INV", "CKINV")) else 0)
                queue.append(output)
    return reached


# Follow one chain from its input port to its output port
# A hardened block's chain counts with the length and inversion that its own
# netlist gives. Returns the flop count, the inversion and an error or None.
def trace(netlist, index, blocks):
    start = netlist.root(f"scan_in[{index}]")
    end = netlist.root(f"scan_out[{index}]")
    count = 0
    seen = set()
    parity = 0
    net = start
    while True:
        reached = spread(netlist, net)
        steps = set()
        for load in reached:
            for name, pin in netlist.loads.get(load, []):
                master = netlist.instances[name][0]
                if pin == "SI":
                    steps.add((name, None, reached[load]))
                elif master in blocks and pin.startswith("scan_in["):
                    steps.add((name, int(pin[8:-1]), reached[load]))
        if len(steps) > 1:
            return count, parity, f"branches to {len(steps)} scan inputs after {count} flops"
        if steps:
            name, block_chain, inversion = steps.pop()
            if (name, block_chain) in seen:
                return count, parity, f"loops back to {name}"
            seen.add((name, block_chain))
            pins = netlist.instances[name][1]
            if block_chain is not None:
                length, block_parity = blocks[netlist.instances[name][0]][block_chain]
                count += length
                parity ^= inversion ^ block_parity
                output = f"scan_out[{block_chain}]"
            else:
                count += 1
                output = "QN" if "QN" in pins else "Q"
                parity ^= inversion ^ (1 if output == "QN" else 0)
            if output not in pins:
                return count, parity, f"{name} has no connected {output}"
            net = netlist.root(pins[output])
            continue
        if end in reached:
            parity ^= reached[end]
            if count == 0:
                return count, parity, "holds no flop"
            return count, parity, None
        return count, parity, f"stops after {count} flops"


def write_bench(path, netlist, chains, patterns, cycles):
    lines = ["`timescale 1ns/1ps", "module scan_shift_bench;"]
    for port, (direction, width) in sorted(netlist.ports.items()):
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            value = "1" if port in ("scan_mode", "scan_en") or "rst_n" in port else "0"
            fill = f"{{{width}{{1'b{value}}}}}" if width > 1 else f"1'b{value}"
            lines.append(f"  reg {vector}{port} = {fill};")
        else:
            lines.append(f"  wire {vector}{port};")
    lines.append(f"  {netlist.name} dut (")
    lines.append(",\n".join(f"    .{port}({port})" for port in sorted(netlist.ports)))
    lines.append("  );")
    for index in chains:
        bits = "".join(str(bit) for bit in reversed(patterns[index]))
        lines.append(f"  localparam [{cycles - 1}:0] PATTERN{index} = {cycles}'b{bits};")
    outputs = ", ".join(f"scan_out[{index}]" for index in chains)
    lines += [
        "  integer cycle;",
        "  initial begin",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      #2;",
    ]
    for index in chains:
        lines.append(f"      scan_in[{index}] = PATTERN{index}[cycle];")
    lines += [
        "      #3 scan_clk = 1'b1;",
        f"      #3 $display(\"SHIFT %0d {'%b' * len(chains)}\", cycle, {outputs});",
        "      #2 scan_clk = 1'b0;",
        "    end",
        "    $display(\"SHIFT DONE\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Find the delay at which the pattern comes out
def measure(pattern, seen, parity):
    cycles = len(pattern)
    for delay in range(cycles - EXTRA_CYCLES // 2):
        if all(seen[cycle] == str(pattern[cycle - delay] ^ parity) for cycle in range(delay, cycles)):
            return delay
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--block", nargs="*", default=[], help="MASTER=NETLIST of a hardened block")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--keep-out", nargs="*", default=[], help="patterns of flops kept off the chains")
    args = parser.parse_args()
    check = Check("scan_shift")

    check.say(f"{args.level}, {args.chains} chains")
    block_files = dict(item.split("=", 1) for item in args.block)
    check.inputs(args.netlist, args.cells, *args.models, *block_files.values())
    try:
        netlist = Netlist(args.netlist, args.top)
    except (OSError, ValueError) as error:
        check.stop(f"netlist unreadable: {error}")
    for port in ("scan_in", "scan_out", "scan_clk", "scan_en", "scan_mode"):
        if port not in netlist.ports:
            check.stop(f"{args.netlist} has no port {port}")
    check.say(f"read {len(netlist.instances)} instances of {netlist.name}")

    # Trace the hardened blocks' chains
    blocks = {}
    block_flops = {}
    for master, path in block_files.items():
        try:
            block = Netlist(path, master)
        except (OSError, ValueError) as error:
            check.stop(f"block netlist unreadable: {error}")
        blocks[master] = {}
        block_flops[master] = sum(1 for name, pins in block.instances.values() if "SI" in pins)
        width = block.ports.get("scan_in", ("input", 0))[1]
        for index in range(width):
            length, parity, error = trace(block, index, {})
            if error:
                check.stop(f"{master} chain {index} {error}")
            blocks[master][index] = (length, parity)
        check.say(f"{master}: {width} chains of {sorted({length for length, _ in blocks[master].values()})} flops")

    # Trace the chains in the netlist
    chains = list(range(args.chains))
    traced = {}
    for index in chains:
        length, parity, error = trace(netlist, index, blocks)
        if error:
            check.item(f"{args.level} chain {index} traced", False, error, "scan_in to scan_out")
            continue
        traced[index] = (length, parity)
        check.say(f"chain {index}: {length} flops, {'inverting' if parity else 'not inverting'}")
    # Leave out the flops that the flow keeps off the chains on purpose, when
    # their scan input is their own data input, so that they shift nothing
    kept = []
    for name, (master, pins) in netlist.instances.items():
        if "SI" in pins and any(fnmatch.fnmatchcase(name, pattern) for pattern in args.keep_out):
            if netlist.root(pins["SI"]) != netlist.root(pins.get("D", "")):
                check.item(f"{args.level} {name} kept off the chains", False,
                           "its scan input is not its data input", "SI tied to D")
                continue
            kept.append(name)
    if kept:
        check.say(f"kept off the chains, scan input on their data input: {' '.join(kept)}")
    scan_flops = sum(1 for master, pins in netlist.instances.values() if "SI" in pins) - len(kept)
    scan_flops += sum(block_flops[master] for master, pins in netlist.instances.values() if master in blocks)
    on_chains = sum(length for length, parity in traced.values())
    check.item(f"{args.level} scan flops on chains", on_chains == scan_flops,
               f"{on_chains} on the traced chains", f"all {scan_flops} scan flops of the netlist")
    if not traced:
        check.finish()

    # Shift a random pattern through every chain at once
    cycles = max(length for length, parity in traced.values()) + EXTRA_CYCLES
    generator = random.Random(args.seed)
    patterns = {index: [generator.randint(0, 1) for _ in range(cycles)] for index in chains}
    os.makedirs(args.work, exist_ok=True)
    bench = os.path.join(args.work, "scan_shift_bench.v")
    write_bench(bench, netlist, chains, patterns, cycles)
    files = os.path.join(args.work, "files.f")
    with open(files, "w") as handle:
        for path in [args.cells, *args.models, *block_files.values(), args.netlist, bench]:
            handle.write(os.path.abspath(path) + "\n")
    command = args.simulator.format(files=shlex.quote(files), top="scan_shift_bench")
    log = os.path.join(args.work, "simulation.log")
    check.say(f"simulating {cycles} shift cycles, log in {log}")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT)
    except OSError as error:
        check.stop(f"the simulator did not start: {error}")
    with open(log) as handle:
        lines = handle.read().splitlines()
    if result.returncode != 0 or "SHIFT DONE" not in lines:
        print("\n".join(lines[-20:]))
        check.stop(f"the simulation failed (exit {result.returncode})")

    # Judge each chain's output
    seen = {index: [] for index in chains}
    for line in lines:
        match = re.match(r"SHIFT (\d+) ([01xXzZ]+)$", line.strip())
        if not match:
            continue
        values = match.group(2).lower()
        if len(values) != len(chains):
            check.stop(f"unreadable line in {log}: {line}")
        for position, index in enumerate(chains):
            seen[index].append(values[position])
    if any(len(values) != cycles for values in seen.values()):
        check.stop(f"{log} holds {len(seen[0])} shift cycles, {cycles} expected")
    for index, (length, parity) in traced.items():
        delay = measure(patterns[index], seen[index], parity)
        if delay is None:
            inverted = measure(patterns[index], seen[index], parity ^ 1)
            figure = ("the pattern never comes out" if inverted is None
                      else f"the pattern comes out inverted after {inverted + 1} flops")
            check.item(f"{args.level} chain {index}", False, figure, f"{length} flops as traced")
            continue
        check.item(f"{args.level} chain {index}", delay + 1 == length,
                   f"the pattern comes out after {delay + 1} flops, {cycles - delay} bits compared",
                   f"{length} flops as traced")
    check.finish()


if __name__ == "__main__":
    sys.exit(main())
