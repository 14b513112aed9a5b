#!/usr/bin/env python3
# Named risk path tables

import argparse
import fnmatch
import os
import re
import sys

NAME = "risk_path_table"

# Rows in the order of the table: path and segment as the timing script
# names them, then the row's title and the registers it covers
ROWS = [
    ("coefficient accumulate", "row write", "lane", "Coefficient accumulate, row write",
     "``u_dp.u_dlms.row_old``, ``step`` to ``u_dp.u_fir.g_row[*].bank``"),
    ("coefficient accumulate", "row read", "lane", "Coefficient accumulate, row read",
     "``g_row[*].bank``, ``u_dp.u_dlms.read_select`` to ``row_old``"),
    ("coefficient row fan-out", "row select", "lane", "Coefficient row fan-out, row select",
     "``u_dp.u_seq.row_select``, ``g_row[*].bank`` to ``u_dp.u_fir.row_hold``"),
    ("coefficient row fan-out", "digit copies", "lane", "Coefficient row fan-out, digit copies",
     "``row_hold`` to ``digits_a``, ``digits_b``"),
    ("coefficient row fan-out", "first multiplier stage", "lane", "Coefficient row fan-out, {multipliers} multipliers",
     "``digits_a``, ``digits_b`` to the first stage of ``g_tap[*].u_product_a``, ``u_product_b``"),
    ("adaptation loop", "error from the filter output", "lane", "Adaptation loop, filter output to error",
     "``u_dp.u_fir.round_a`` to ``u_dp.u_dlms.difference``"),
    ("adaptation loop", "error, products and step", "lane", "Adaptation loop, error, products and step",
     "``u_dp.u_dlms`` pipeline (``desired``, ``error``, ``g_tap[*]``, ``step``)"),
    ("corner-turn read to frame bank", "same-cycle copy", "top", "Corner-turn read to frame bank, same-cycle copy",
     "``u_ctram{k}.u_ram`` to ``u_fbank{n}.u_ram`` write data"),
    ("corner-turn read to frame bank", "copy control", "top", "Corner-turn read, copy control",
     "``u_xbar{k}`` copy and capture registers to ``u_ctram{k}.u_ram``"),
    ("frame read to uplink", "bank address", "top", "Frame read to uplink, bank address",
     "``u_xbar{k}.read_*`` to ``u_fbank{n}.u_ram``"),
    ("frame read to uplink", "bank read to beat", "top", "Frame read to uplink, bank read",
     "``u_fbank{n}.u_ram`` (218 ps access) to ``u_xbar{k}.beat``"),
    ("frame read to uplink", "column mux", "top", "Frame read to uplink, column mux",
     "``u_xbar{k}.beat`` to ``u_rdseq.mid_data``"),
    ("frame read to uplink", "uplink register", "top", "Frame read to uplink, output register",
     "``up_ready`` port, ``u_rdseq.queue`` and ``mid_data`` to ``u_rdseq.up_data``"),
    ("frame read to uplink", "up_data port", "top", "Frame read to uplink, port",
     "``u_rdseq.up_data`` to port ``up_data``"),
    ("root clock gates", "gate enables", "top", "Root clock gates, enables",
     "``u_clk_rst`` enable registers to ``u_clk_rst.u_*_gate.u_icg``"),
]

SESSIONS = [("flat", "slow"), ("flat", "fast"), ("lane", "slow"), ("lane", "fast")]


def say(text):
    print(f"{NAME}: {text}", flush=True)


def stop(text):
    print(f"FAIL {NAME}: {text}", flush=True)
    print(f"{NAME}: FAIL, no table written", flush=True)
    sys.exit(1)


def number(value, what):
    try:
        return float(value)
    except ValueError:
        stop(f"{what}: '{value}' is not a number")


# Read one session's figures
def read_session(folder, level, corner):
    path = os.path.join(folder, f"{level}_{corner}.log")
    if not os.path.isfile(path):
        stop(f"input {path} is missing")
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()
    say(f"input {path} ({len(lines)} lines)")
    if f"risk_paths: {level} paths reported" not in lines:
        stop(f"{path} does not end with its paths reported, so the session did not finish")
    failures = [line for line in lines if line.startswith("FAIL")]
    if failures:
        stop(f"{path}: {failures[0]}")

    sense = {"slow": "setup", "fast": "hold"}[corner]
    session = {"paths": {}, "gates": {}, "build": {}}
    for line in lines:
        if not line.startswith("FIGURE "):
            continue
        fields = [field.strip() for field in line[len("FIGURE "):].split("|")]
        if fields[0] == "build" and len(fields) == 3:
            session["build"][fields[1]] = fields[2]
        elif fields[0] == "root gate" and len(fields) == 3:
            match = re.fullmatch(rf"{corner} gate delay (\S+) ps, clock pin at \S+ ps, (\d+) registers at mean (\S+) ps, "
                                 r"latest (\S+) ps, share (\S+)%", fields[2])
            if not match:
                stop(f"{path}: unparsable root gate line: {line}")
            session["gates"][fields[1]] = {
                "delay": number(match.group(1), "gate delay"), "registers": int(match.group(2)),
                "mean": number(match.group(3), "mean insertion"), "latest": number(match.group(4), "latest arrival"),
                "share": number(match.group(5), "share")}
        elif len(fields) == 4:
            match = re.fullmatch(rf"{corner} {sense} (\S+) ps(?:, (\S+) ps with the chain links)?(, estimate)?", fields[2])
            if not match:
                stop(f"{path}: unparsable figure: {line}")
            ends = [re.sub(r" \(\S+\)$", "", end.strip()) for end in fields[3].split(" to ")]
            session["paths"][(fields[0], fields[1])] = {
                "slack": number(match.group(1), "slack"),
                "links": number(match.group(2), "chain link slack") if match.group(2) else None,
                "estimate": bool(match.group(3)), "ends": [end for end in ends if end]}
        else:
            stop(f"{path}: unparsable figure: {line}")
    if "commit" not in session["build"]:
        stop(f"{path} does not name the commit of its build")
    return session


def signed(value):
    return f"{value:+.1f}"


def read_schedule(path):
    if not os.path.isfile(path):
        stop(f"input {path} is missing")
    offsets = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 2:
                stop(f"{path}: unparsable line '{line}'")
            offsets.append((fields[0], number(fields[1], "scheduled offset")))
    say(f"input {path} ({len(offsets)} offsets)")
    return offsets


# Find the scheduled offset on a row's worst paths
# Only the registers at the ends of the worst paths are compared, so an
# offset on another register of the same stage would not show here.
def row_offset(ends, offsets):
    found = set()
    for end in ends:
        instance = re.sub(r"^u_lane\d/", "", end.rsplit("/", 1)[0] if "/" in end else end)
        for pattern, offset in offsets:
            if fnmatch.fnmatch(instance, pattern):
                found.add(f"{offset:+.0f} ps")
    return ", ".join(sorted(found)) or "none"


def name_build(sessions, run):
    commits, changed = set(), 0
    for (level, corner), session in sessions.items():
        match = re.fullmatch(r"([0-9a-f]{7,40}), (tree clean|tree not clean, (\d+) paths changed or untracked)",
                             session["build"]["commit"])
        if not match:
            stop(f"{level} {corner}: the commit of the build is unparsable")
        commits.add(match.group(1))
        changed = max(changed, int(match.group(3) or 0))
    if len(commits) != 1:
        stop(f"the sessions name different commits: {sorted(commits)}")
    commit = commits.pop()
    stages = {}
    for (level, corner), session in sessions.items():
        for key, value in session["build"].items():
            if key == "commit":
                continue
            part = key.split()[0]
            if not re.fullmatch(r"\S+ [0-9a-f]{12}", value):
                stop(f"{level} {corner}: unparsable stage of the {part}: {value}")
            if stages.setdefault(part, value) != value:
                stop(f"the sessions disagree on the {part}'s stage run: {stages[part]}, {value}")
    for part in ("lane", "top"):
        if part not in stages:
            stop(f"no session names the {part}'s stage run")
    tree = f"{changed} paths changed or untracked in the checkout" if changed else "a clean tree"
    label = f" in the run {run}" if run else ""
    return (f"The figures come from ``make risk-paths``{label}, on the routed layouts of the top's ECO stage run "
            f"(content stamp ``{stages['top'].split()[1]}``) and the lane's (``{stages['lane'].split()[1]}``), "
            f"timed at commit ``{commit}`` with {tree}.")


def risk_table(sessions, offsets):
    flat_slow, flat_fast = sessions[("flat", "slow")], sessions[("flat", "fast")]
    multipliers = None
    lines = [
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 18 30 10 14 8",
        "",
        "   * - Path and stage",
        "     - Registers (launch to capture)",
        "     - Setup at SS (ps)",
        "     - Hold at FF (ps)",
        "     - Offset",
    ]
    for path, segment, scope, title, registers in ROWS:
        key = (path, segment)
        for session, what in ((flat_slow, "flat slow"), (flat_fast, "flat fast")):
            if key not in session["paths"]:
                stop(f"{what}: no figure for {path}, {segment}")
        setup, hold = flat_slow["paths"][key], flat_fast["paths"][key]
        if "{multipliers}" in title:
            taps = {int(index) for figure in (setup, hold) for end in figure["ends"]
                    for index in re.findall(r"g_tap\[(\d+)\]", end)}
            if not taps:
                stop(f"{path}, {segment}: no filter tap named on the worst paths")
            multipliers = 2 * (max(taps) + 1)
            title = title.format(multipliers=multipliers)
        setup_text = signed(setup["slack"]) + (" (est.)" if setup["estimate"] else "")
        hold_text = signed(hold["slack"])
        if hold["links"] is not None and hold["links"] < hold["slack"]:
            hold_text += f" ({signed(hold['links'])})"
        if hold["estimate"]:
            hold_text += " (est.)"
        lines += [
            f"   * - {title}",
            f"     - {registers}",
            f"     - {setup_text}",
            f"     - {hold_text}",
            f"     - {row_offset(setup['ends'] + hold['ends'], offsets)}",
        ]
    return lines


# Compare the lane's paths, timed alone, with the flat figures
def lane_comparison(sessions):
    differences = []
    for path, segment, scope, title, registers in ROWS:
        if scope != "lane":
            continue
        for corner in ("slow", "fast"):
            flat = sessions[("flat", corner)]["paths"][(path, segment)]
            alone = sessions[("lane", corner)]["paths"].get((path, segment))
            if alone is None:
                stop(f"lane {corner}: no figure for {path}, {segment}")
            for field in ("slack", "links"):
                if flat[field] is not None and alone[field] is not None and abs(flat[field] - alone[field]) > 0.05:
                    differences.append(f"{path}, {segment} at the {corner} corner ({signed(alone[field])} ps alone, "
                                       f"{signed(flat[field])} ps flat)")
    if not differences:
        return ("The lane's paths give the same figures, to the tenth of a picosecond, when the lane is "
                "timed alone with its own SPEF and SDC, because launch and capture share the lane's tree and "
                "the top only shifts both by the same latency.")
    return "\n".join(["Timed alone with its own SPEF and SDC, the lane gives other figures on these paths:", ""]
                     + [f"* {difference}" for difference in differences])


def gate_table(sessions):
    slow, fast = sessions[("flat", "slow")]["gates"], sessions[("flat", "fast")]["gates"]
    if not slow or set(slow) != set(fast):
        stop("the slow and fast sessions report different root gates, or none")
    groups = [("``u_fb_gate``", ["u_clk_rst.u_fb_gate.u_icg"]),
              ("``u_lane0_core_gate`` to ``u_lane3_core_gate``",
               [f"u_clk_rst.u_lane{index}_core_gate.u_icg" for index in range(4)]),
              ("``u_lane0_cfg_gate`` to ``u_lane3_cfg_gate``",
               [f"u_clk_rst.u_lane{index}_cfg_gate.u_icg" for index in range(4)])]
    listed = {gate for _, gates in groups for gate in gates}
    if listed != set(slow):
        stop(f"root gates differ from the expected ones: {sorted(set(slow) ^ listed)}")

    def spread(values, unit=""):
        low, high = min(values), max(values)
        return f"{low:.1f}{unit}" if low == high else f"{low:.1f}{unit} to {high:.1f}{unit}"

    lines = [
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Gate",
        "     - Registers behind it",
        "     - Gate delay at SS / FF (ps)",
        "     - Mean insertion at SS / FF (ps)",
        "     - Share at SS",
    ]
    latest = 0.0
    for title, gates in groups:
        counts = {slow[gate]["registers"] for gate in gates} | {fast[gate]["registers"] for gate in gates}
        if len(counts) == 1:
            count = f"{counts.pop():,}" + (" each" if len(gates) > 1 else "")
        else:
            count = f"{min(counts):,} to {max(counts):,}"
        latest = max([latest] + [slow[gate]["latest"] for gate in gates])
        lines += [
            f"   * - {title}",
            f"     - {count}",
            f"     - {spread([slow[gate]['delay'] for gate in gates])} / {spread([fast[gate]['delay'] for gate in gates])}",
            f"     - {spread([slow[gate]['mean'] for gate in gates])} / {spread([fast[gate]['mean'] for gate in gates])}",
            f"     - {spread([slow[gate]['share'] for gate in gates], '%')}",
        ]
    return lines, latest


def write(path, command, lines):
    header = [f".. Generated by {NAME}.py. Do not edit: run", f"   {command}", ""]
    temporary = path + ".partial"
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(temporary, "w") as handle:
        handle.write("\n".join(header + lines) + "\n")
    os.replace(temporary, path)
    say(f"wrote {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", required=True)
    parser.add_argument("--schedule", required=True)
    parser.add_argument("--run", default="")
    parser.add_argument("--command", default="")
    parser.add_argument("--output", required=True)
    parser.add_argument("--gates-output")
    arguments = parser.parse_args()
    command = arguments.command or " ".join(["python3"] + sys.argv)

    # Read the four sessions
    sessions = {(level, corner): read_session(arguments.logs, level, corner) for level, corner in SESSIONS}
    offsets = read_schedule(arguments.schedule)
    build = name_build(sessions, arguments.run)
    say(build)

    # Write the tables
    table = risk_table(sessions, offsets)
    write(arguments.output, command, table + ["", lane_comparison(sessions), "", build])
    if arguments.gates_output:
        gates, latest = gate_table(sessions)
        write(arguments.gates_output, command,
              gates + ["", f"The latest register behind any root gate clocks {latest:.1f} ps after the "
                           "``core_clk`` port at SS."])


if __name__ == "__main__":
    main()
