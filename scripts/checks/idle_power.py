#!/usr/bin/env python3
# Idle against full-load standard-cell power

import argparse
import os
import re
import shlex
import subprocess
import sys

from report import Check

IDLE_LIMIT = 0.15
MINIMUM_ANNOTATION = 0.90
HERE = os.path.dirname(os.path.abspath(__file__))


def run(check, command, log, environment=None):
    check.say(f"running {' '.join(command[:3])} ..., log in {log}")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    env=dict(os.environ, **(environment or {})))
    except OSError as error:
        check.stop(f"{command[0]} did not start: {error}")
    with open(log) as handle:
        text = handle.read()
    if result.returncode != 0:
        print(text[-3000:])
        check.stop(f"{command[0]} failed (exit {result.returncode}), see {log}")
    return text


# Read the standard-cell power of one window from the timer's report
# The Total row holds internal, switching, leakage and total power in
# watts. Macros and pads are taken off, because only standard cells count.
def window_power(check, text, log):
    rows = {}
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        match = re.search(rf"^\s*{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
        if not match:
            check.stop(f"no {group} row in the power report of {log}")
        try:
            rows[group] = [float(value) for value in match.groups()]
        except ValueError:
            check.stop(f"unreadable {group} row in {log}")
    annotated = re.search(r"^saif\s+(\d+)$", text, re.M)
    missing = re.search(r"^unannotated\s+(\d+)$", text, re.M)
    if not annotated or not missing:
        check.stop(f"no activity annotation figures in {log}")
    pins = int(annotated.group(1)) + int(missing.group(1))
    share = int(annotated.group(1)) / pins if pins else 0.0
    standard = rows["Total"][3] - rows["Macro"][3] - rows["Pad"][3]
    return standard * 1e3, rows["Macro"][3] * 1e3, share


# Count a window's activity from its own start
# The activity file counts every net as low from time 0 until tracing began,
# so that time comes off its duration and off each low time.
def write_list(path, files):
    with open(path, "w") as handle:
        handle.write("".join(os.path.abspath(name) + "\n" for name in files))
    return path


# Check that a window's run ended at the window's end
# The simulator writes the activity from the window's start and stops at its
# end by a time-out, or by the bench's own finish, which it reports in its
# status file with the time of its last step. That step must lie within
# 1 ns of the window's end, and the activity must span the run from the
# window's start to it. Any other end is a failure of the run.
def window_ended(check, status_path, activity_path, start_ticks, end_ticks, tick_ps):
    if not os.path.isfile(status_path):
        check.stop(f"the simulator wrote no status to {status_path}")
    with open(status_path) as handle:
        status = handle.read()
    ended = re.search(r"^(timeout|finish) (\d+)$", status, re.M)
    last = int(ended.group(2)) if ended else -1
    if not ended or not end_ticks - 1000.0 / tick_ps <= last <= end_ticks:
        check.stop(f"the window's run did not end at {end_ticks}: {status.strip()}")
    if not os.path.isfile(activity_path):
        check.stop(f"no activity written to {activity_path}")
    with open(activity_path) as handle:
        header = handle.read(4096)
    duration = re.search(r"\(DURATION (\d+)\)", header)
    if not duration or int(duration.group(1)) != last - start_ticks:
        check.stop(f"{activity_path} does not span the run from {start_ticks} to {last}")


# Write names as the timer reads them
# The simulator escapes every special character of a flattened name, where
# the timer takes only escaped brackets, and read none of the registers'
# pins otherwise (78% of the pins annotated).
def timer_names(path):
    with open(path) as handle:
        text = handle.read()
    with open(path, "w") as handle:
        handle.write(re.sub(r"\\([^\[\]])", r"\1", text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--bench-top", required=True)
    parser.add_argument("--sources", nargs="+", required=True, help="bench, netlists and models to simulate")
    parser.add_argument("--window-sources", nargs="*", default=[],
                        help="bench and RTL of a quicker run that finds the windows")
    parser.add_argument("--plusargs", default="")
    parser.add_argument("--design", required=True, help="the netlist's top module")
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--libs", nargs="*", default=[], help="Liberty of macros and blocks")
    parser.add_argument("--sdc")
    parser.add_argument("--spef", nargs="*", default=[], help="FILE, or INSTANCE=FILE for a block")
    parser.add_argument("--scope", required=True, help="the design's instance in the bench, with /")
    parser.add_argument("--corner", default="typical")
    parser.add_argument("--figures", default="load_start_ns load_end_ns idle_start_ns idle_end_ns")
    parser.add_argument("--tick-ps", type=float, default=1.0, help="the bench's time precision")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--activity-simulator", required=True,
                        help="command with {files}, {top}, {activity}, {scope}, {start}, {end} and {status}")
    parser.add_argument("--timer", default="sta -no_splash")
    args = parser.parse_args()
    check = Check("idle_power")

    check.say(f"{args.level}, standard-cell power at the {args.corner} corner")
    check.inputs(*args.sources, *args.window_sources, *args.netlists, *args.libs, *([args.sdc] if args.sdc else []),
                 *[entry.split("=")[-1] for entry in args.spef])
    os.makedirs(args.work, exist_ok=True)
    work = os.path.abspath(args.work)
    plusargs = shlex.split(args.plusargs)

    def windows_of(text):
        if "BENCH PASS" not in text or "BENCH FAIL" in text:
            check.stop("the workload run did not pass")
        times = []
        for name in args.figures.split():
            match = re.search(rf"^FIGURE {name} ([\d.]+)", text, re.M)
            if not match:
                check.stop(f"the workload printed no FIGURE {name}")
            times.append(float(match.group(1)))
        return times

    # Find the windows
    # A run of the RTL, where given, finds them far sooner than one of the
    # netlists, which print no figures, because each stops at its window's end.
    netlist_files = write_list(os.path.join(work, "netlists.f"), args.sources)
    window_files = write_list(os.path.join(work, "windows.f"), args.window_sources or args.sources)
    finder = args.simulator.format(files=window_files, top=args.bench_top)
    times = windows_of(run(check, [*shlex.split(finder), *plusargs], os.path.join(work, "windows.log")))
    load_start, load_end, idle_start, idle_end = times
    if not (load_start < load_end <= idle_start < idle_end):
        check.stop(f"the windows are out of order: {times}")
    check.say(f"load window {load_start:.1f} to {load_end:.1f} ns, idle window {idle_start:.1f} to {idle_end:.1f} ns")

    # Trace each window in a run of the netlists and take its power
    powers = {}
    for window, start, end in (("load", load_start, load_end), ("idle", idle_start, idle_end)):
        saif = os.path.join(work, f"{window}.saif")
        status = os.path.join(work, f"{window}.status")
        for stale in (saif, status):
            if os.path.exists(stale):
                os.remove(stale)
        start_ticks = round(start * 1000.0 / args.tick_ps)
        end_ticks = round(end * 1000.0 / args.tick_ps)
        tracer = args.activity_simulator.format(files=netlist_files, top=args.bench_top, activity=saif,
                                                scope=args.scope.replace("/", "."), start=start_ticks,
                                                end=end_ticks, status=status)
        log = os.path.join(work, f"{window}_run.log")
        check.say(f"running the netlists' {window} window, log in {log}")
        with open(log, "w") as handle:
            subprocess.run([*shlex.split(tracer), *plusargs], stdout=handle, stderr=subprocess.STDOUT)
        window_ended(check, status, saif, start_ticks, end_ticks, args.tick_ps)
        timer_names(saif)
        environment = {
            "POWER_NETLISTS": " ".join(args.netlists),
            "POWER_DESIGN": args.design,
            "POWER_SAIF": saif,
            "POWER_SCOPE": args.scope,
            "POWER_CORNER": args.corner,
            "POWER_LIBS": " ".join(args.libs),
        }
        if args.sdc:
            environment["POWER_SDC"] = args.sdc
        if args.spef:
            environment["POWER_SPEF"] = " ".join(entry if "=" in entry else f"={entry}" for entry in args.spef)
        log = os.path.join(work, f"{window}_power.log")
        text_power = run(check, [*shlex.split(args.timer), "-exit", os.path.join(HERE, "window_power.tcl")],
                         log, environment)
        standard, macro, share = window_power(check, text_power, log)
        check.say(f"{window}: {standard:.4f} mW of standard cells, {macro:.4f} mW of macros, "
                  f"{100 * share:.1f}% of pins annotated")
        if share < MINIMUM_ANNOTATION:
            check.stop(f"only {100 * share:.1f}% of the pins have activity in the {window} window")
        powers[window] = standard

    # Judge the idle share
    if powers["load"] <= 0:
        check.stop("the load window shows no power")
    ratio = powers["idle"] / powers["load"]
    check.item(f"{args.level} idle power", ratio <= IDLE_LIMIT,
               f"{100 * ratio:.1f}% of full load ({powers['idle']:.4f} of {powers['load']:.4f} mW)",
               f"{100 * IDLE_LIMIT:.0f}%")
    check.finish()


if __name__ == "__main__":
    sys.exit(main())
