#!/usr/bin/env python3
# Unknown control outputs after reset

import argparse
import os
import re
import shlex
import subprocess
import sys

from report import Check

MINIMUM_SAMPLES = 300


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="label, such as lane-rtl")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--top", required=True, help="the bench's module")
    parser.add_argument("--sources", nargs="+", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    args = parser.parse_args()
    check = Check("reset_unknowns")

    check.say(f"{args.level}, four-state run from unknown registers")
    check.inputs(args.bench, args.cells, *args.sources)
    os.makedirs(args.work, exist_ok=True)
    files = os.path.join(args.work, "files.f")
    with open(files, "w") as handle:
        for path in [args.cells, *args.sources, args.bench]:
            handle.write(os.path.abspath(path) + "\n")

    # Run the bench
    command = args.simulator.format(files=shlex.quote(files), top=args.top)
    log = os.path.join(args.work, "simulation.log")
    check.say(f"simulating, log in {log}")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT)
    except OSError as error:
        check.stop(f"the simulator did not start: {error}")
    with open(log) as handle:
        lines = [line.strip() for line in handle]
    if result.returncode != 0 or "RESET DONE" not in lines:
        print("\n".join(lines[-20:]))
        check.stop(f"the simulation failed (exit {result.returncode})")

    # Read the samples
    signals = None
    phase = "core_reset"
    unknown = {}
    samples = 0
    for line in lines:
        if line.startswith("SIGNALS "):
            signals = line.split()[1:]
            unknown = {name: [] for name in signals}
        elif line.startswith("PHASE "):
            phase = line.split()[1]
        elif line.startswith("SAMPLE "):
            fields = line.split()
            if signals is None or len(fields) != len(signals) + 2 or not fields[1].isdigit():
                check.stop(f"unreadable line in {log}: {line}")
            samples += 1
            for name, value in zip(signals, fields[2:]):
                if not re.fullmatch(r"[01xXzZ]+", value):
                    check.stop(f"unreadable value in {log}: {line}")
                if re.search(r"[xXzZ]", value):
                    unknown[name].append((int(fields[1]), phase, value))
    if signals is None or samples < MINIMUM_SAMPLES:
        check.stop(f"{log} holds {samples} samples, {MINIMUM_SAMPLES} expected")

    # Judge each output
    check.say(f"{samples} samples at the falling core_clk edges from edge 16 of the core reset on")
    for name in signals:
        found = unknown[name]
        if found:
            edge, where, value = found[0]
            figure = f"unknown in {len(found)} of {samples} samples, first at edge {edge} ({where}, {value})"
        else:
            figure = f"0 or 1 in all {samples} samples"
        check.item(f"{args.level} {name}", not found, figure, "never unknown")
    check.finish()


if __name__ == "__main__":
    sys.exit(main())
