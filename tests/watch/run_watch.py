#!/usr/bin/env python3
# Bench runs with watch assertions
import argparse
import json
import os
import re
import subprocess
import sys
import time

WATCH_LINE = re.compile(r"^WATCH\s+(\S+)\s+(\S+)\s+(held|failed)\s+cycles\s+(\d+)(.*)$")


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design JSON with the bench and its plusargs")
    parser.add_argument("--models", nargs="*", default=[], help="cell and macro models")
    parser.add_argument("--watch", nargs="+", required=True, help="files with watch modules and their bind lines")
    parser.add_argument("--expect", nargs="+", required=True,
                        help="NAME=COUNT, the watch lines that each run must print")
    parser.add_argument("--replace", nargs="*", default=[], help="RTL=COPY, a design file to swap for a copy")
    parser.add_argument("--bench", nargs="*", default=[], help="bench files to use instead of the design's")
    parser.add_argument("--only", nargs="*", default=[], help="run names to keep, all if none")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=float, default=300.0)
    parser.add_argument("--simulator", required=True,
                        help="command that builds and runs a bench, with {files} and {top} in it")
    return parser.parse_args()


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def file_list(args, design, files):
    bench = design["bench"]
    listed = os.path.join(args.work, "files.f")
    with open(listed, "w") as out:
        for path in bench.get("inc", []) + design.get("inc", []):
            out.write(f"+incdir+{path}\n")
        for path in args.models + files + (args.bench or bench["files"]) + args.watch:
            out.write(path + "\n")
    print(f"files: {bench['top']} from {' '.join(args.bench or bench['files'])} with {' '.join(args.watch)}", flush=True)
    return listed


def check_run(name, log_lines, status, expected):
    problems = []
    watches = {}
    bench_lines = []
    for line in log_lines:
        match = WATCH_LINE.match(line)
        if match:
            watches.setdefault(match.group(1), []).append(match)
        elif line.startswith("WATCH FAIL"):
            problems.append(line)
        elif line.startswith("- ") or not line.strip():
            continue
        else:
            bench_lines.append(line)
    if status != 0:
        problems.append(f"exit status {status}")
    if any(line.startswith("BENCH FAIL") for line in bench_lines):
        problems.append(next(line for line in bench_lines if line.startswith("BENCH FAIL")))
    if any("%Error" in line for line in bench_lines):
        problems.append(next(line for line in bench_lines if "%Error" in line))
    if not bench_lines or bench_lines[-1] != "BENCH PASS":
        problems.append("the bench did not end with BENCH PASS")
    headline = []
    details = []
    for watch, count in expected.items():
        lines = watches.get(watch, [])
        if len(lines) != count:
            problems.append(f"{watch}: {len(lines)} watch lines, {count} expected")
        failed = [match for match in lines if match.group(3) != "held"]
        for match in failed:
            problems.append(f"{watch} failed in {match.group(2)}:{match.group(5)}")
        unwatched = [match for match in lines if int(match.group(4)) == 0]
        for match in unwatched:
            problems.append(f"{watch} watched no cycle in {match.group(2)}")
        if lines and not failed:
            cycles = min(int(match.group(4)) for match in lines)
            headline.append(f"{watch} held in {len(lines)} instances, at least {cycles} cycles each")
        for match in lines:
            details.append(f"  {match.group(2)}: cycles {match.group(4)}{match.group(5)}")
    return problems, headline, details


def main():
    args = parse_args()
    with open(args.design) as handle:
        design = json.load(handle)
    expected = {}
    for item in args.expect:
        watch, count = item.split("=")
        expected[watch] = int(count)

    # Swap design files for their copies
    files = list(design["files"])
    for item in args.replace:
        original, copy = item.split("=")
        if original not in files:
            print(f"FAIL {original} is not a design file")
            return 1
        files[files.index(original)] = copy
        print(f"replace: {original} by {copy}", flush=True)

    os.makedirs(args.work, exist_ok=True)
    listed = file_list(args, design, files)
    simulator = args.simulator.format(files=listed, top=design["bench"]["top"]).split()

    period = design["clocks"][0]["period_ns"]
    runs = design["bench"]["plusargs"]
    if args.only:
        runs = [plusargs for plusargs in runs if run_name(plusargs) in args.only]
        if len(runs) != len(args.only):
            print(f"FAIL only {len(runs)} of the runs {' '.join(args.only)} exist")
            print("0 passed, 1 failed")
            return 1

    # Run each entry as sign-off does, with the first clock's period last
    passed = 0
    failed = 0
    for plusargs in runs:
        name = run_name(plusargs)
        log = os.path.join(args.work, f"run.{name}.log")
        command = simulator + plusargs.split() + [f"+period_ns={period}"]
        start = time.time()
        try:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                    timeout=args.timeout, text=True, errors="replace")
            output = result.stdout
            status = result.returncode
        except subprocess.TimeoutExpired as expired:
            output = expired.stdout.decode(errors="replace") if expired.stdout else ""
            status = f"time-out after {args.timeout:.0f} s"
        elapsed = time.time() - start
        with open(log, "w") as out:
            out.write(" ".join(command) + "\n" + output)
        problems, headline, details = check_run(name, output.splitlines(), status, expected)
        if problems:
            failed += 1
            print(f"FAIL {name} ({elapsed:.1f} s): {problems[0]}")
            for problem in problems[1:]:
                print(f"  {problem}")
        else:
            passed += 1
            print(f"PASS {name} ({elapsed:.1f} s): BENCH PASS, {', '.join(headline)}")
        for line in details:
            print(line)
        sys.stdout.flush()

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
