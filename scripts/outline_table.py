#!/usr/bin/env python3
# Lane outline table

import argparse
import hashlib
import os
import re
import subprocess
import sys
import tomllib

NAME = "outline_table"


def say(text):
    print(f"{NAME}: {text}", flush=True)


def stop(text):
    print(f"FAIL {NAME}: {text}", flush=True)
    print(f"{NAME}: FAIL, no table written", flush=True)
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        stop(f"input {path} is missing")
    with open(path, errors="replace") as handle:
        text = handle.read()
    say(f"input {path} ({os.path.getsize(path)} bytes)")
    return text


def one_match(pattern, text, what, source):
    found = re.findall(pattern, text, re.MULTILINE)
    if len(found) != 1:
        stop(f"{what}: {len(found)} lines in {source} match, exactly 1 expected")
    return found[0]


def number(value, what):
    try:
        return float(value)
    except ValueError:
        stop(f"{what}: '{value}' is not a number")


# Figures that the floorplan stage prints
def floorplan_figures(path):
    text = read_text(path)
    figures = {}
    figures["netlist"] = one_match(r"^floorplan: reading (\S+)\s*$", text, "netlist read", path)

    cells = one_match(r"^floorplan: (\S+) cells, (\S+) um2, (\S+) um2 more with scan\s*$", text,
                      "cell count and area", path)
    figures["cells"] = int(number(cells[0], "cell count"))
    figures["cell_area"] = number(cells[1], "cell area")
    figures["scan_area"] = number(cells[2], "scan area")

    outline = one_match(r"^floorplan: core (\S+) x (\S+) um \((\S+) rows of (\S+) sites\), die (\S+) x (\S+) um\s*$",
                        text, "core and die", path)
    for key, value in zip(["core_width", "core_height", "rows", "sites", "die_width", "die_height"], outline):
        figures[key] = number(value, key.replace("_", " "))

    taps = one_match(r"^floorplan: (\S+) taps, utilization with scan (\S+)%\s*$", text, "taps and utilization", path)
    figures["taps"] = int(number(taps[0], "tap count"))
    figures["utilization"] = number(taps[1], "utilization")

    # Check the figures against each other
    if abs(figures["die_width"] - figures["core_width"] - (figures["die_height"] - figures["core_height"])) > 0.0005:
        stop("the die margin differs between width and height")
    rows_added = re.findall(r"Added (\d+) rows of (\d+) site", text)
    if rows_added and (int(rows_added[-1][0]), int(rows_added[-1][1])) != (figures["rows"], figures["sites"]):
        stop(f"rows were added as {rows_added[-1][0]} of {rows_added[-1][1]} sites, not as the core line gives")
    figures["written"] = dict(re.findall(r"^wrote (\S+) sha256=([0-9a-f]{64})", text, re.MULTILINE))
    return figures


def scan_registers(path):
    text = read_text(path)
    count = one_match(r"^scan: swapped (\S+) flops for scan flops\s*$", text, "scan swap", path)
    return int(number(count, "swapped flops"))


# Count the cells of a flat netlist and the taps of its filter
def netlist_figures(path, design):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"^\s*module\s+(\S+?)\s*[(;]", text, re.MULTILINE)
    if modules != [design]:
        stop(f"{path} holds modules {modules}, the flat module {design} alone expected")

    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
    cells = 0
    for statement in text.split(";"):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if match and match.group(1) not in keywords:
            cells += 1
    if cells == 0:
        stop(f"{path} holds no cell")

    taps = {int(index) for index in re.findall(r"u_dp\.u_fir\.g_tap\[(\d+)\]", text)}
    if not taps or taps != set(range(len(taps))):
        stop(f"{path}: the filter taps u_dp.u_fir.g_tap[*] are missing or not numbered from 0")
    return cells, len(taps)


def def_die_area(path):
    text = read_text(path)
    units = number(one_match(r"^UNITS DISTANCE MICRONS (\S+)\s*;", text, "DEF units", path), "DEF units")
    corners = one_match(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \) ;", text, "DIEAREA", path)
    x0, y0, x1, y1 = (number(value, "DIEAREA") / units for value in corners)
    return x1 - x0, y1 - y0


def die_goal(path):
    read_text(path)
    with open(path, "rb") as handle:
        try:
            limits = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            stop(f"{path} is unreadable: {error}")
    goals = [goal for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    if len(goals) != 1 or not isinstance(goals[0].get("max"), (int, float)):
        stop(f"{path} gives no single die_area_um2 goal with a maximum")
    return float(goals[0]["max"])


def checkout_state(checkout):
    try:
        commit = subprocess.run(["git", "-C", checkout, "rev-parse", "--short", "HEAD"], check=True,
                                capture_output=True, text=True).stdout.strip()
        status = subprocess.run(["git", "-C", checkout, "status", "--porcelain"], check=True,
                                capture_output=True, text=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        stop(f"no commit for {checkout}: {error}")
    changed = [line[3:] for line in status.splitlines() if line.strip()]
    return commit, changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--scan-log", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--def", dest="defs", action="append", default=[])
    parser.add_argument("--limits", required=True)
    parser.add_argument("--run", default="")
    parser.add_argument("--checkout", default=".")
    parser.add_argument("--command", default="")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # Read the stage's figures
    figures = floorplan_figures(arguments.log)
    registers = scan_registers(arguments.scan_log)
    if os.path.normpath(figures["netlist"]) != os.path.normpath(arguments.netlist):
        stop(f"the floorplan read {figures['netlist']}, not {arguments.netlist}")
    say(f"floorplan: {figures['cells']} cells, die {figures['die_width']:.3f} x {figures['die_height']:.3f} um")

    # Tie the figures to the netlist
    cells, taps = netlist_figures(arguments.netlist, "rxfe_lane")
    if cells != figures["cells"]:
        stop(f"{arguments.netlist} holds {cells} cells, the floorplan counted {figures['cells']}")
    say(f"netlist: {cells} cells, TAPS = {taps}")

    # Compare the die with each layout
    for path in arguments.defs:
        width, height = def_die_area(path)
        if abs(width - figures["die_width"]) > 0.0005 or abs(height - figures["die_height"]) > 0.0005:
            stop(f"{path} has a die of {width:.3f} x {height:.3f} um, the floorplan printed "
                 f"{figures['die_width']:.3f} x {figures['die_height']:.3f} um")
        written = figures["written"].get(os.path.normpath(path))
        if written:
            with open(path, "rb") as handle:
                if hashlib.sha256(handle.read()).hexdigest() != written:
                    stop(f"{path} is not the DEF that the floorplan stage wrote")
            say(f"{path}: the DEF that the floorplan stage wrote")
        say(f"{path}: DIEAREA {width:.3f} x {height:.3f} um agrees")

    # Name the run and the commit
    stamp = read_text(arguments.stamp).strip()
    if not re.fullmatch(r"[0-9a-f]{64}", stamp):
        stop(f"{arguments.stamp} holds no content stamp")
    commit, changed = checkout_state(arguments.checkout)
    if changed:
        listed = ", ".join(f"``{path}``" for path in changed[:6])
        more = f" and {len(changed) - 6} more" if len(changed) > 6 else ""
        tree = f"{len(changed)} paths changed or untracked in the checkout ({listed}{more})"
    else:
        tree = "a clean tree"
    if arguments.run:
        source = f"the floorplan stage in the run {arguments.run} (content stamp ``{stamp[:12]}``)"
    else:
        source = f"the floorplan stage run of content stamp ``{stamp[:12]}``"
    say(f"commit {commit}, {len(changed)} paths changed, floorplan stamp {stamp[:12]}")

    # Write the table
    goal = die_goal(arguments.limits)
    die_area = figures["die_width"] * figures["die_height"]
    verdict = "within" if die_area <= goal else "over"
    if verdict == "over":
        say(f"die area {die_area:.2f} um2 is over the goal of {goal:,.0f} um2")
    names = [f"``{os.path.basename(path)}``" for path in arguments.defs]
    if names:
        layouts = f"The die agrees with the ``DIEAREA`` of {' and '.join(names)} in the same build."
    else:
        layouts = "No layout was read, so the die was not compared with a ``DIEAREA``."
    command = arguments.command or " ".join(["python3"] + sys.argv)
    lines = [
        f".. Generated by {NAME}.py. Do not edit: run",
        f"   {command}",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Item",
        f"     - Value at ``TAPS`` = {taps}",
        "   * - Synthesized cell area",
        f"     - {figures['cell_area']:,.1f} um2 ({figures['cells']:,} cells, {registers:,} registers)",
        "   * - Added by the scan swap",
        f"     - {figures['scan_area']:,.1f} um2",
        "   * - Core",
        f"     - {figures['core_width']:.3f} x {figures['core_height']:.3f} um "
        f"({figures['rows']:,.0f} rows of {figures['sites']:,.0f} sites)",
        "   * - Die",
        f"     - {figures['die_width']:.3f} x {figures['die_height']:.3f} um ({die_area:,.2f} um2, "
        f"{verdict} the goal of {goal:,.0f} um2)",
        "   * - Taps",
        f"     - {figures['taps']:,}",
        "   * - Utilization at the floorplan, taps included",
        f"     - {figures['utilization']:.1f}%",
        "",
        f"The figures are those printed by {source}, read at commit ``{commit}`` with {tree}. " + layouts,
        "",
    ]
    temporary = arguments.output + ".partial"
    os.makedirs(os.path.dirname(arguments.output) or ".", exist_ok=True)
    with open(temporary, "w") as handle:
        handle.write("\n".join(lines))
    os.replace(temporary, arguments.output)
    say(f"wrote {arguments.output}")


if __name__ == "__main__":
    main()
