#!/usr/bin/env python3
# Idle against full-load standard-cell power

import argparse
import os
import re
import shlex
import shutil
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
def trim_activity(check, path, text):
    match = re.search(rf"tracing from tick (\d+) \([^)]*\) into {re.escape(path)}$", text, re.M)
    if not match or not os.path.isfile(path):
        check.stop(f"no activity written to {path}")
    start = int(match.group(1))
    with open(path) as handle:
        activity = handle.read()
    duration = re.search(r"\(DURATION (\d+)\)", activity)
    if not duration or int(duration.group(1)) <= start:
        check.stop(f"{path} has no duration past tick {start}")
    activity = activity.replace(duration.group(0), f"(DURATION {int(duration.group(1)) - start})", 1)
    activity = re.sub(r"\(T0 (\d+)\)", lambda low: f"(T0 {max(0, int(low.group(1)) - start)})", activity)
    with open(path, "w") as handle:
        handle.write(activity)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--bench-top", required=True)
    parser.add_argument("--sources", nargs="+", required=True, help="bench, netlists and models to simulate")
    parser.add_argument("--plusargs", default="")
    parser.add_argument("--design", required=True, help="the netlist's top module")
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--libs", nargs="*", default=[], help="Liberty of macros and blocks")
    parser.add_argument("--sdc")
    parser.add_argument("--spef", nargs="*", default=[], help="FILE, or INSTANCE=FILE for a block")
    parser.add_argument("--scope", required=True, help="the design's instance in the bench, with /")
    parser.add_argument("--corner", default="typical")
    parser.add_argument("--figures", default="load_start_ns load_end_ns idle_start_ns idle_end_ns")
    parser.add_argument("--work", required=True)
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--timer", default="sta -no_splash")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--window-sources", nargs="*", default=[],
                        help="bench and RTL of a quicker run that finds the windows")
    args = parser.parse_args()
    check = Check("idle_power")

    check.say(f"{args.level}, standard-cell power at the {args.corner} corner")
    check.inputs(*args.sources, *args.netlists, *args.libs, *([args.sdc] if args.sdc else []),
                 *[entry.split("=")[-1] for entry in args.spef])
    os.makedirs(args.work, exist_ok=True)
    work = os.path.abspath(args.work)

    # Build the bench with the activity harness
    # Cells stay modules of their own, because inlining a full netlist took
    # over 14 GB. Their pins carry the activity, so nets inside the cell
    # models and the netlist's numbered nets are not traced. A hierarchical
    # build of the lane fitted in 2.9 GB, but it traces a lane only at its
    # ports (28% of the pins), so each lane is built in full.
    def build(name, sources):
        model = f"V{name}"
        binary = os.path.join(work, f"{name}_run")
        # Start from an empty model folder, because the dependency files of
        # a build in another checkout name that checkout's sources
        shutil.rmtree(os.path.join(work, f"{name}_model"), ignore_errors=True)
        command = [*shlex.split(args.verilator), "--cc", "--exe", "--build", "--timing", "-fno-inline",
                   "--trace-saif", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--top-module", args.bench_top, "--prefix", model, "-Mdir", os.path.join(work, f"{name}_model"),
                   "-o", binary, "-j", str(args.threads),
                   "-CFLAGS", f"-DPOWER_MODEL_HEADER={model}.h -DPOWER_MODEL={model}",
                   *[os.path.abspath(path) for path in sources], os.path.join(HERE, "power_main.cpp")]
        run(check, command, os.path.join(work, f"{name}_build.log"))
        return binary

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
    # netlists, and the netlists' run must then print the same times.
    plusargs = shlex.split(args.plusargs)
    netlist_binary = build("power", args.sources)
    if args.window_sources:
        finder = build("windows", args.window_sources)
    else:
        finder = netlist_binary
    times = windows_of(run(check, [finder, *plusargs], os.path.join(work, "windows.log")))
    load_start, load_end, idle_start, idle_end = times
    if not (load_start < load_end <= idle_start < idle_end):
        check.stop(f"the windows are out of order: {times}")
    check.say(f"load window {load_start:.1f} to {load_end:.1f} ns, idle window {idle_start:.1f} to {idle_end:.1f} ns")

    # Trace both windows in one run of the netlists
    saifs = {window: os.path.join(work, f"{window}.saif") for window in ("load", "idle")}
    spans = f"{load_start} {load_end} {saifs['load']} {idle_start} {idle_end} {saifs['idle']}"
    text = run(check, [netlist_binary, *plusargs], os.path.join(work, "trace_run.log"), {"POWER_WINDOWS": spans})
    traced = windows_of(text)
    if any(abs(first - second) > 0.05 for first, second in zip(times, traced)):
        check.stop(f"the netlists' run gave other windows than the run that found them: {traced} against {times}")

    # Take each window's power
    powers = {}
    for window in ("load", "idle"):
        saif = saifs[window]
        trim_activity(check, saif, text)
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
